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

*Routed layout of release 1.1 (ECO database of commit 09f4fb4). History
memories of clusters 0 and 1 and of the search stand along the north edge,
cluster 2's and the extension head memory along the south edge, the rank
memory lies in the band. The cells that the release 1.1 ECO added are marked in
magenta near the FIFO read side.*

**Status: release 1.1, signed off.** Release 1.1 adds the register `FIFO_CMD`
(0x0A), with which firmware restarts the FIFO read side after a slip. It is an
ECO on the signed-off release 1.0 database: the patch in `eco/` is applied to a
copy of the RTL and bench, the changed logic is copied into the release
database, and only the 246 nets that the patch touches are routed again, on
Metal2 to Metal4. `signoff run signoff/rxfe_eco1.toml` on the ECO database of
commit 09f4fb4 gave SIGNOFF PASS for `rxfe-eco1` (30 checks passed, 3 not
applicable), with its frozen check against release 1.0 (0 cells moved, 0
resized, 55 swept gates listed, 246 nets rerouted against a goal of 246,
ports, pins, outline, placement, clock tree and Metal5 and above unchanged).
One `make signoff` from a clean checkout of commit 82fd592 (64 minutes on
15 cores) rebuilt release 1.0 and the ECO with final DEFs identical byte for
byte to those above, and ended in SIGNOFF PASS for `rxfe` (30 passed) and
`rxfe-eco1` (31 passed, its record included), with the project's own checks on
the ECO database and every view check passing. The figures come from the ECO
run record (ECO 1 in `runs/`).

Still open:

- The worst setup path is now the patch's (`u_cdc_fifo.read_pointer[9]`,
  +0.090 ns at sign-off), with less margin than release 1.0's +0.127 ns.
- Three wires of the kept nets are carried a track on to their terminal by
  the splice, because the router stops short of a terminal inside the core.
  They are judged by sign-off's DRC and LVS, which pass, and not by the router.
- The core clock insertion of 2.579 ns (shift, slow) meets the 2.7 ns limit
  but misses our aim of 2.5 ns, as in release 1.0.
- One control mutant survives (the search's clock-gate enable stuck at 1),
  because nothing at the pins depends on it (verification notes).

Release 1.0 (commit 0e3dcf0) is still built by `make final`, and its
sign-off configuration is `signoff/rxfe.toml`.

## Targets

Measured on the release 1.1 ECO database by `signoff run
signoff/rxfe_eco1.toml` and the project's own checks (`make eco-own-checks`).
Setup is at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the corner
where it is worst.

| Target | Limit | Measured | |
| --- | --- | --- | --- |
| Setup, func and capture, slow, 5% OCV, 0.3 ns uncertainty | >= 0 | +0.090 ns | met |
| Setup, shift (1.5 ns uncertainty) | >= 0 | +3.23 ns (flow's extraction) | met |
| Hold, every mode (50 ps uncertainty) | >= 0 | +0.076 ns | met |
| Core clock insertion, every mode, OCC included, slow | <= 2.7 ns | 2.565 ns func and capture, 2.579 ns shift | met |
| Core clock skew, SRAM clock pins included | <= 0.6 ns | 0.547 ns (slow), 0.185 ns (fast) | met |
| ADC clock insertion and skew | 2.7 / 0.6 ns | 2.401 / 0.063 ns (shift, slow) | met |
| AFE bus, 1.2 to 5.2 ns after `adc_clk` at the pin | met | within the setup and hold figures above | met |
| Reference input delay 4.2 ns, FFT output delay 4.7 ns | met | within the setup and hold figures above | met |
| Register port and scan, 40% of their periods | met | within the setup and hold figures above | met |
| Static IR drop per rail | <= 3% | 0.09% VDD, 0.08% VSS | met |
| Outline near 3:2, 56% at start | 1.45 to 1.55, <= 3,391,000 um2 | 2248.32 x 1508.22 um (1.491, 3,390,961 um2), unchanged | met |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | 0 shapes | 0 TopMetal2 shapes | met |
| Slew, capacitance, fanout, a buffer at every switching port | 0 misses | 0 | met |
| DRC, LVS, antennas | 0 | 0, clean, 0 | met |
| Output samples per cycle (bench workload) | >= 2.0 | 2.000 | met |
| AFE pin to output port (bench) | <= 18 cycles | 16 | met |
| Shortest cancelled echo (bench) | <= 24 samples | 22 | met |
| OCC: two full-width pulses per capture, none under 45% at any mode change | pass | 754 captures at slow and at fast, narrowest phase 49.9% | met |
| ECO: cells moved / nets rerouted | 0 / <= 246 | 0 / 246 | met |
| Power, workload activity, typical | none | 80.8 mW | |

## rxfe4, the four-cluster derivative

`rxfe4` is release 1.1's function at four clusters and seven SRAMs, for chips
that need twelve taps. It is a second hardened level with its own outline,
floorplan, clock tree and sign-off configuration (`signoff/rxfe4.toml`), built
from a copy of the release sources with the release 1.1 patch and the
derivative's own change set (`rxfe4/rxfe4.patch`). The reference path gains a
pair-sum stage (clusters 0 and 1, clusters 2 and 3), so the cluster read lag
is one word less than in `rxfe`, and the clock pins enter at the centre of the
north edge on TopMetal1. The specification (Four-cluster derivative rxfe4)
and the interface document give what differs.

**Stage: first full pass, SIGNOFF PASS.** The flow of commit b0c69d1 (RTL of
commit 39827ac) takes `rxfe4` from synthesis to GDS. One `make signoff` from a
clean checkout of commit a1b0ca1 (74 minutes on 15 cores) rebuilt all three
levels and gave SIGNOFF PASS for `rxfe` (30 passed), `rxfe-eco1` (31 passed)
and `rxfe4` (30 passed, its record included), with the project's own checks
on the ECO and `rxfe4` databases and the view checks passing. The release
final DEFs came out byte for byte as signed off, and `rxfe4`'s final DEF as
on the development build. Nothing is pending. RTL freeze of `rxfe4` is declared at commit
39827ac: later RTL changes need a reason from a report, a review finding or a
failing test. Its outline is frozen with it at 2463.84 x 1651.86 um
(4,069,919 um2).

| Target | Limit | rxfe4, first full pass | |
| --- | --- | --- | --- |
| Logic cells (buffers and ties not counted) | about 45,000, at most 90,000 | 44,521 (4,463 flip-flops) | met |
| Setup, func and capture, slow, 5% OCV, 0.3 ns uncertainty | >= 0 | +0.130 ns | met |
| Setup, shift (1.5 ns uncertainty) | >= 0 | +3.103 ns | met |
| Hold, every mode (50 ps uncertainty) | >= 0 | +0.080 ns (fast; +0.222 ns at slow) | met |
| Core clock insertion, every mode, OCC included, slow | <= 2.7 ns | 2.470 ns func and capture, 2.478 ns shift | met |
| Core clock skew, SRAM clock pins included | <= 0.6 ns | 0.583 ns (slow), 0.204 ns (fast) | met |
| ADC clock insertion and skew, slow | 2.7 / 0.6 ns | 1.535 / 0.187 ns func, 2.267 / 0.187 ns shift | met |
| Static IR drop per rail | <= 3% | 0.09% | met |
| Outline near 3:2, 56% at start | 1.45 to 1.55 | 2463.84 x 1651.86 um (1.492), 56.12% at start | met |
| Global-route overflow, DRC, LVS, antennas | 0 | 0, 0, clean, 0 | met |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | 0 shapes | 0 TopMetal2 shapes | met |
| Output samples per cycle, AFE pin to output, shortest echo (bench) | >= 2.0, <= 18, <= 24 | 2.000, 16, 22 | met |
| OCC: two full-width pulses per capture, none under 45% | pass | 754 captures at slow and at fast, narrowest phase 49.8% | met |
| Power, workload activity, typical | none | 99.4 mW | |

Still open for `rxfe4`:

- Core skew is 0.583 ns, 17 ps inside the limit. It is set by the cluster 0
  history's clock against the latest product register of cluster 1, and a
  buffer on that SRAM clock would put it after its read registers.
- The leaves of each cluster's gated tree take 1.0 ns against a budget of
  0.4 ns. The single trunk stage to the band's centre makes up for it.
- Detailed routing converges last over the rank memory, where an earlier run
  with another tree ended with one Metal5 short to VDD.
- The multiplier arrays stand 200 to 300 um into the band rather than at
  their macros' pin edges, with timing and congestion met.
- The hand-off views of `rxfe4` pass their checks except the TopMetal1 tracks
  of the place-four check: the north-centre pins of a mirrored copy cannot
  land on the same TopMetal1 track grid as those of an unmirrored one
  (integration notes, Four-cluster derivative rxfe4). The stricter antenna
  deck finds nothing on the block's GDS.
- Closure margins and the release of `rxfe4` come in a later job.

## Building

`signoff` (the machine's sign-off command) is a tool this project needs, like
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model tests, `signoff --only lock,design,bench` on release 1.0, `--only lock,design,bench,mutants,coverage` on the patched design of release 1.1 and on `rxfe4`, the `rxfe4` top elaborated with four clusters and refused with three, the flow of both levels through global placement with its checks, and the early sign-off of each; the two levels run side by side and it prints how many steps passed and failed |
| `make final` | release 1.0: synthesis to GDS in `build/flow/`, each stage redone when its inputs' content changes |
| `make eco-final` | release 1.1: the patched copy, its synthesis, the proven patch of the release 1.0 database, the route of the touched nets and the final views in `build/eco1/` |
| `make signoff` | every level to GDS (release 1.0, the release 1.1 ECO and `rxfe4`), the `signoff` command on `rxfe`, `rxfe-eco1` and `rxfe4`, the project's own checks on the ECO and `rxfe4` databases, the hand-off views, and the release final DEFs against their signed-off checksums |
| `make rxfe4-final` | `rxfe4`: the patched copy, its synthesis and the flow to GDS in `build/rxfe4/flow/` |
| `make rxfe4-own-checks` | the own checks below on the `rxfe4` database |
| `make rxfe4-layer-rc` | fits the wire estimate's layer and via values to the extraction of the `rxfe4` routed database and writes `flow/rxfe4/layer_rc.tcl` |
| `make rxfe4-rc-compare` | the worst 20 endpoints of setup (slow) and hold (fast) at global route against extraction, on `route.odb` and `droute.odb`; `RXFE4_LAYER_RC=` gives the platform's values |
| `make eco-own-checks` | the own checks below on the ECO database |
| `make own-checks` | scan shift simulation, OCC simulation (RTL and gate level, slow and fast), four-state reset run, TopMetal2 spacing, clock insertion and skew per mode and corner, floorplan and scan targets |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and SDC of release 1.1 in `build/views/`, with their checks |
| `make rxfe4-views` | the same views of `rxfe4` from its finished run in `build/rxfe4/views/`, with their checks; `make rxfe4-check-views-bad` shows each check failing on its bad input |
| `make rxfe4-antenna-strict` | the stricter copy of the kit's antenna deck on `rxfe4`'s GDS (about 12 minutes), failing on a ratio over 1.1 times its limit |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

## Documents

The specification with its floorplan and clocking, the interface, the design
review, the verification notes and the integration notes for the chip team are
in `doc/`. `runs/` holds the run table and a record of each run that decided
something.

The release 1.1 change is specified in the interface document (FIFO restart)
and the specification (Release 1.1), and its review findings E1 to E4 are in
the design review.

RTL freeze of `rxfe` was declared at commit 29345cb. One change followed, at commit
614fe38: the LMS step is registered ahead of the coefficient add, because
route-2 missed setup on that path (the LMS step pipeline record).
