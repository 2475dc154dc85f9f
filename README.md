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

*Routed layout of route-4 (RTL of commit 614fe38, flow of commit 82726a9).
History memories of clusters 0 and 1 and of the search stand along the north
edge, cluster 2's and the extension head memory along the south edge, the rank
memory lies in the band.*

**Status: signed off, release 1.0.** A clean checkout of commit 82726a9
was built from synthesis to GDS with `make final`, brought to commit 673e2f7
(sign-off record and documents only, no input of a flow stage changed), and
`make signoff` there ended in SIGNOFF PASS for `rxfe` (30 checks passed, 4 not
applicable), with the project's own checks and the hand-off views passing on
the same database. Its netlist and layout are identical to route-4's, whose
record (route 4 in `runs/`) holds the reports. Still open, with their reasons
in the records:

- The ECO routes every signal wire again along its guides, not only the nets
  it touched, because the detailed router refuses its own stubs to the
  off-grid SRAM and port pins on an incremental run (route 3 in `runs/`).
- The core clock insertion of 2.581 ns (shift, slow) meets the 2.7 ns limit
  but misses our aim of 2.5 ns.
- One control mutant survives (the search's clock-gate enable stuck at 1),
  because nothing at the pins depends on it (verification notes).

## Targets

Measured on route-4 by `signoff run signoff/rxfe.toml` and the project's own
checks (`make own-checks`). Setup is at the slow corner (1.08 V, 125 C) with
5% OCV, hold at the corner where it is worst.

| Target | Limit | Measured | |
| --- | --- | --- | --- |
| Setup, func and capture, slow, 5% OCV, 0.3 ns uncertainty | >= 0 | +0.127 ns | met |
| Setup, shift (1.5 ns uncertainty) | >= 0 | +3.233 ns | met |
| Hold, every mode, fast (50 ps uncertainty) | >= 0 | +0.079 ns func and capture, +0.078 ns shift | met |
| Core clock insertion, every mode, OCC included, slow | <= 2.7 ns | 2.567 ns func and capture, 2.581 ns shift | met |
| Core clock skew, SRAM clock pins included | <= 0.6 ns | 0.547 ns (slow), 0.185 ns (fast) | met |
| ADC clock insertion and skew | 2.7 / 0.6 ns | 2.401 / 0.063 ns (shift, slow) | met |
| AFE bus, 1.2 to 5.2 ns after `adc_clk` at the pin | met | within the setup and hold figures above | met |
| Reference input delay 4.2 ns, FFT output delay 4.7 ns | met | within the setup and hold figures above | met |
| Register port and scan, 40% of their periods | met | within the setup and hold figures above | met |
| Static IR drop per rail | <= 3% | 0.09% VDD, 0.08% VSS | met |
| Outline near 3:2, 56% at start | 1.45 to 1.55, <= 3,391,000 um2 | 2248.32 x 1508.22 um (1.491, 3,390,961 um2), 56.05% at start | met |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | 0 shapes | 0 TopMetal2 shapes | met |
| Slew, capacitance, fanout, a buffer at every switching port | 0 misses | 0 | met |
| DRC, LVS, antennas | 0 | 0, clean, 0 | met |
| Output samples per cycle (bench workload) | >= 2.0 | 2.000 | met |
| AFE pin to output port (bench) | <= 18 cycles | 16 | met |
| Shortest cancelled echo (bench) | <= 24 samples | 22 | met |
| OCC: two full-width pulses per capture, none under 45% at any mode change | pass | 754 captures at slow and at fast, narrowest phase 49.9% | met |
| Power, workload activity, typical | none | 80.8 mW | |

## Building

`signoff` (the machine's sign-off command) is a tool this project needs, like
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model tests, `signoff --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off; prints how many steps passed and failed |
| `make final` | synthesis to GDS in `build/flow/`, each stage redone when its inputs' content changes |
| `make signoff` | the whole flow, the `signoff` command, the project's own checks and the hand-off views |
| `make own-checks` | scan shift simulation, OCC simulation (RTL and gate level, slow and fast), four-state reset run, TopMetal2 spacing, clock insertion and skew per mode and corner, floorplan and scan targets |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and SDC in `build/views/`, with their checks |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

## Documents

The specification with its floorplan and clocking, the interface, the design
review, the verification notes and the integration notes for the chip team are
in `doc/`. `runs/` holds the run table and a record of each run that decided
something.

RTL freeze was declared at commit 29345cb. One change followed, at commit
614fe38: the LMS step is registered ahead of the coefficient add, because
route-2 missed setup on that path (the LMS step pipeline record).
