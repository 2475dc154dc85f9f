# Cochabamba-RXFE

Cochabamba-RXFE is the receive front end and reflection canceller of one coax
port of a G.fast in-building distribution chip. It takes four 12-bit AFE
samples per `adc_clk` cycle, halves the rate in a 31-tap half-band decimator,
crosses into `clk_core` through an elastic FIFO, subtracts the reflections of
the port's own transmit signal with three clusters of three taps and an LMS
tracker, ranks reflection delays with a sign-correlation search, folds the
cyclic-extension head into the symbol tail and streams two 16-bit samples per
cycle to the FFT block. It is one hardened block, `rxfe`, on IHP SG13G2 at
105.984 MHz, with six SRAMs, placed four times on the chip.

![rxfe layout](doc/layout.png)

*Routed layout, run route-2 (flow scripts of commit 5dc1393 on the netlist
synthesized from the RTL of commit 78f9a41). History memories of clusters 0
and 1 and of the search stand along the north edge, cluster 2's and the
extension head memory along the south edge, the rank memory lies in the band.*

**Status: not signed off.** The whole `signoff` run on route-2 ended in SIGNOFF
FAIL; with the pending list as it now stands, every remaining miss is listed.
DRC, LVS, IR drop, equivalence, crossings, bench, coverage and mutants pass.
Func and capture miss setup by 0.030 ns on one endpoint and hold by 0.015 ns on
two, and shift misses hold by up to 0.654 ns. Every open item stands in
`signoff/pending` with its figure; the run records are `runs/route_1.rst` and
`runs/route_2.rst`.

## Targets

Measured on route-2 by `signoff run signoff/rxfe.toml -D flow=build/flow2` and
the project's own scripts, unless the row says otherwise.

| Target | Limit | Measured | |
| --- | --- | --- | --- |
| Setup, func and capture, slow with 5% OCV | >= 0 | -0.030 ns, one endpoint | open |
| Hold, func and capture, every corner | >= 0 | -0.015 ns (fast), two endpoints | open |
| Setup, shift | >= 0 | +3.123 ns | met |
| Hold, shift | >= 0 | -0.654 ns (slow), output hold -0.503 ns | open |
| Core clock insertion, every mode, OCC included | <= 2.7 ns | 2.676 ns (shift, slow) | met |
| Core clock skew | <= 0.6 ns | 0.506 ns | met |
| ADC clock insertion and skew | 2.7 / 0.6 ns | 2.145 / 0.076 ns (shift, slow) | met |
| Static IR drop per rail | <= 3% | 0.13% (1.59 mV) | met |
| Outline near 3:2, 56% at start | 56% | 2248.32 x 1508.22 um die, 56.11% | met |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | 0 shapes | 0 TopMetal2 shapes | met |
| Output samples per cycle (bench) | >= 2.0 | 2.000 | met |
| AFE pin to output port (bench) | <= 18 cycles | 16 | met |
| Shortest cancelled echo (bench) | <= 24 samples | 22 | met |
| OCC: two full-width pulses per capture, none under 45% | pass | passes at gate level, slow and fast | met |
| Slew, capacitance and fanout | 0 misses | one SRAM output at 66.5 fF, 123 ports unbuffered | open |
| DRC, LVS, antennas | 0 | 0, clean, 0 | met |

## Building

`signoff` (the machine's sign-off command) is a tool this project needs, like
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model tests, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off |
| `make final` | synthesis to GDS in `build/flow/`, each stage redone when its inputs' content changes |
| `make signoff` | the whole flow, the `signoff` command and the project's own checks |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `doc/verification.rst`: model, bench runs, coverage, mutants, own checks.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the run table and a record of each run that decided something.

RTL freeze: the RTL of commit 29345cb (no change to `rtl/` since).
