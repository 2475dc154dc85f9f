# Cochabamba-RXFE

Cochabamba-RXFE is the receive front end and reflection canceller of one coax
port of a G.fast in-building distribution chip. It takes four 12-bit AFE
samples per `adc_clk` cycle, halves the rate in a 31-tap half-band decimator,
crosses into `clk_core` through an elastic FIFO, subtracts the reflections of
the port's own transmit signal with clusters of three taps and an LMS tracker,
ranks reflection delays with a sign-correlation search, folds the
cyclic-extension head into the symbol tail and streams two 16-bit samples per
cycle to the FFT block. It is hardened on IHP SG13G2 at 105.984 MHz as two
blocks, each placed four times on its chip: `rxfe`, with three clusters and six
SRAMs, and `rxfe4`, with four clusters and seven SRAMs.

![rxfe4 layout](runs/rxfe4_route_1.png)

*Routed layout of `rxfe4`, release 2.0 (run rxfe4-route-1, flow of commit
b0c69d1, rebuilt byte for byte by the flow of the release commit). History
memories of clusters 0 and 1 and of the search along the north edge, of
clusters 2 and 3 and the extension head along the south edge, the rank memory
in the band.*

**Status: release 2.3, built and checked, not yet signed off.** The release
commit is 4abf66d. One `make signoff` from a clean checkout of it rebuilt all
seven configurations to GDS, every final DEF matching
`signoff/release_defs.md5`, and gave SIGNOFF PASS for `rxfe` (30 passed),
`rxfe-eco1` (31), `rxfe4` (30), `rxfe4-lp` (30), `rxfe-eco2` (31) and
`rxfe4-eco2` (31), and 29 of its 30 parts passed, every own check, view,
view comparison and the stricter antenna deck on `rxfe4-lp` and
`rxfe4-lp-eco2` among them (run record rxfe4-lp memory input
diodes). `rxfe4-lp-eco2` failed one check, `record`, with the other 30
passed: 4abf66d's `runs/signoff.csv` still held release 2.2's figures of that
level (16,812 excepted endpoints against 16,804 now). The rows of its
development sign-off (SIGNOFF PASS, 30 passed, `--record`) were committed
after it, and no clean run of a commit that holds them has been made. The
final DEFs of release 1.0 (1d34be9f), 1.1 (519f9694), 2.0 (f5c92a18) and of
`rxfe-eco2` (f83a65c7) and `rxfe4-eco2` (e9f019ca) are byte for byte those
signed off before, although the release 1.1 patch script and `rxfe4`'s ECO
round script changed (settings that only `rxfe4-lp` sets). `rxfe4-lp`'s final
DEF is now 0ffd6a1b and `rxfe4-lp-eco2`'s 4864b6db (release 2.1 and 2.2:
035f24fd and 37a5a5c0). `signoff/pending` is empty, since the current
commit holds the level's new figures.

**Release 2.3: antenna diodes at the memories of `rxfe4-lp`.** The stricter
antenna deck counts the metal inside the SRAMs and counts a driver or diode
only from the metal that joins it. On release 2.1's GDS it read 223.8 against
200 on Metal3 at the extension head memory's `A_ADDR[5]`, and a run of the
deck on a clean checkout of f9a992d found the same net over the rule in
`rxfe4-lp-eco2` (225). `check_antennas`, in the flow and in
sign-off, does not count the macro's metal and found nothing. The variant's
shift round now puts a diode beside every SRAM input pin that logic drives
(349), and ECO 2 is made again on the new database, where the patch gives a
new driver of a net that must go round a macro a larger drive and each load
across the macro a diode (for `rxfe4-lp` only). The deck runs in
`make signoff` on both GDS files and leaves two gates of one flip-flop at
201.8, which its rule lets stand up to 220. Setup improved to +0.180 ns and
hold to +0.099 ns, power is 93.73 mW against 93.71 mW, and function, ports
and abstract are unchanged (run record rxfe4-lp memory input diodes).

**Release 2.2: ECO 2 on every shipped level.** A `STATUS` read at the edge
after a completing sweep returned `SWEEP_BUSY` and `SWEEP_DONE` both low, as
for a stopped sweep, because the busy level fell one edge before the sticky
done flag was set. `SWEEP_BUSY` now reads the busy level or the done pulse
(specification, Rank list and Release 2.2). The mend is an ECO on the
signed-off database of each shipped level, so floorplan, pins, clock trees
and closure carry over: six gates on read data bit 9, written into the
level's netlist and proved equal to the new synthesis, 18 to 20 touched nets
routed alone, no cell moved and no gate swept (run record ECO 2). The
hand-off of `rxfe` is now `rxfe-eco2` (on release 1.1), of `rxfe4`
`rxfe4-eco2` and of its low-power variant `rxfe4-lp-eco2`. Setup and hold in
func and capture, clocks, power and drop are those of each level's release
within 5 ps (table below).
The bench's search run now checks every `STATUS` read around the end of a
sweep and fails on each level's RTL without the mend. No earlier ECO is
retired: ECO 1 stays the base of `rxfe-eco2`.

**Release 2.1: `rxfe4-lp`.** A low-power variant of `rxfe4` for the same
chip slot: the same function cycle for cycle, the same abstract (but for six
antenna notes on scan and clock inputs), and at most
94.4 mW on the workload (5% below release 2.0's 99.354 mW). Its own clock
trees below every tap and gate, with `sg13g2_buf_2` leaves sized again on
the extracted wires in the func ECO round, and clock gates for registers that
load rarely bring it to 93.705 mW at sign-off (clock network 7.40 mW against
12.37 mW, registers 22.35 against 23.16 mW). It meets every locked limit and
every aim of release 2.1: setup +0.156 ns (aim +0.129), hold +0.093 ns (aim
+0.080), core skew 0.479 ns and insertion 2.294 / 2.328 ns (func / shift) at
the slow corner, adc 1.457 / 0.131 ns, clock slew 134.0 ps (run record
rxfe4-lp route 3). Three changes of its own closed the last faults over the
rank memory: its global routing gets half the TopMetal1 tracks there, each
ECO round gives nets routed round a memory a stronger driver, and the shift
round puts delay cells beside memory input pins still short of hold. Its
views keep release 2.0's abstract; its Liberty views differ in 1,382 arcs by
more than 0.10 ns, and its latest `clk_core`, `scan_clk` and `adc_clk` tree
paths are earlier, so a chip must time it and balance those clocks again
(integration notes, Low-power variant rxfe4-lp).

Release 2.0 adds to the first pass of `rxfe4`:

- its hand-off views (GDS, LEF abstract placed four times in R0 and MX,
  Liberty per mode and corner, netlist, SPEF, SDC), with the checks of `rxfe`
  and their bad inputs, and an `rxfe4` section in the integration notes;
- the stricter copy of the kit's antenna deck, run on `rxfe4`'s GDS (no item
  over the rule on run rxfe4-route-1);
- the `rxfe4` top refusing any cluster count but four at elaboration (its
  synthesis netlist is unchanged);
- one copy of each flow procedure (`flow/clock_procs.tcl`,
  `flow/route_procs.tcl`), and `make -n` that writes nothing;
- a wire estimate fitted to `rxfe4`'s own extraction for judging at
  placement and global route, whose worst 20 endpoints at global route agree
  with extraction within 0.091 ns;
- the cause of the late routing convergence over the rank memory, with a fix
  tried (run record rxfe4 route 2).

Still open:

- `rxfe4`'s clock margin. Core skew is 0.583 ns of the 0.6 ns limit, against
  our aim of 0.50 ns. Placement regions along the macros' pin edges and
  buffer trees built for them met the aim in three routed attempts (0.455 to
  0.497 ns, insertion 2.31 to 2.39 ns), but none closed setup after the ECO
  rounds (-0.026 to -0.402 ns), because long nets across the regions keep the
  weak drivers of placement and each ECO round routes every wire again (run
  records rxfe4 place 2 and rxfe4 route 2). Release 2.0 keeps the first
  pass's database and flow.
- Global routing over the rank memory gets every TopMetal1 track, although
  two wires need 3.28 um on a 2.28 um pitch; halving them there converged the
  route in 5 iterations instead of 18, but pushed the nets that cross the
  memory round its ends, so the release 2.0 flow does not use it. `rxfe4-lp`
  uses it, with stronger drivers for the nets that go round.
- The fitted wire estimate reads long nets across dense areas up to 0.57 ns
  optimistic (1.86 ns on the attempts' register port path), which per-layer
  values cannot correct.
- `rxfe4-lp`: its ECO rounds route every wire again, not only the touched
  nets as the release 1.1 method does. The closing downsizing
  stage, which saved 0.73 mW on release 2.0's database, routed only its nets
  that way and left 830 violations, mostly Metal2 shorts against kept wiring,
  so the variant's flow does not use it (run record rxfe4-lp route 1). A
  clock gate for each FIFO word (about 1.1 mW more) is not in the change set,
  because the testbench failed on the RTL as Yosys reads it. The two mutants
  that survive in `rxfe4` survive in it too.
- The stricter antenna deck runs in `make signoff` on the GDS of `rxfe4-lp`
  and `rxfe4-lp-eco2` only. It was not run on `rxfe`, its ECOs or
  `rxfe4-eco2` in release 2.3, and `rxfe4`'s last run was for release 2.0.
  Two gates of one scan flip-flop at the west edge read 201.8 against 200 on
  `rxfe4-lp` and `rxfe4-lp-eco2`, which the deck's rule lets stand up to 220.
- ECO 2 routes its touched nets on Metal2 to Metal4 only, and its patch
  repair reads the func and capture constraints, not shift's, as release
  1.1's does. Its gate-level change is written by a script for this one term
  and rests on the proof against the new synthesis.
- `rxfe`: the worst setup path is the release 1.1 patch's (+0.090 ns at
  sign-off), core insertion 2.579 ns in shift misses our aim of 2.5 ns, three
  wires of the kept nets reach their terminals on the splice's track, and one
  control mutant survives (the search's clock-gate enable stuck at 1).

## rxfe targets, release 1.1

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

## rxfe4 targets, release 2.0

`rxfe4` is release 1.1's function at four clusters, built from a copy of the
release sources with the release 1.1 patch and its own change set
(`rxfe4/rxfe4.patch`). The reference path gains a pair-sum stage, so the
cluster read lag is one word less than in `rxfe`, and the clock and scan
clock pins enter at the centre of the north edge on TopMetal1
(specification, Four-cluster derivative rxfe4). Its RTL is frozen at commit
39827ac and its outline at 2463.84 x 1651.86 um (4,069,919 um2). Figures from
run rxfe4-route-1 (flow of commit b0c69d1), whose final DEF the release
commit's flow rebuilds byte for byte.

| Target | Limit | rxfe4, release 2.0 | |
| --- | --- | --- | --- |
| Logic cells (buffers and ties not counted) | about 45,000, at most 90,000 | 44,521 (4,463 flip-flops) | met |
| Setup, func and capture, slow, 5% OCV, 0.3 ns uncertainty | >= 0 | +0.130 ns | met |
| Setup, shift (1.5 ns uncertainty) | >= 0 | +3.103 ns | met |
| Hold, every mode (50 ps uncertainty) | >= 0 | +0.080 ns (fast; +0.222 ns at slow) | met |
| Core clock insertion, every mode, OCC included, slow | <= 2.7 ns | 2.470 ns func and capture, 2.478 ns shift | met |
| Core clock skew, SRAM clock pins included | <= 0.6 ns | 0.583 ns (slow), 0.204 ns (fast) | met |
| ADC clock insertion and skew, slow | 2.7 / 0.6 ns | 1.535 / 0.187 ns func, 2.267 / 0.187 ns shift | met |
| Static IR drop per rail | <= 3% | 0.09% | met |
| Outline near 3:2, 56% at start, frozen area | 1.45 to 1.55, <= 4,070,000 um2 | 2463.84 x 1651.86 um (1.492, 4,069,919 um2), 56.12% at start | met |
| Slew, capacitance, fanout, a buffer at every switching port | 0 misses | 0 | met |
| Global-route overflow, DRC, LVS, antennas | 0 | 0, 0, clean, 0 | met |
| Stricter antenna deck on the block's GDS | ratio <= 220 | no item | met |
| Hand-off views: TopMetal2 free, SRAMs in the GDS, four copies, each SDC on the netlist with its SPEF | pass | pass (R0 and MX copies) | met |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | 0 shapes | 0 TopMetal2 shapes | met |
| Output samples per cycle, AFE pin to output, shortest echo (bench) | >= 2.0, <= 18, <= 24 | 2.000, 16, 22 | met |
| OCC: two full-width pulses per capture, none under 45% | pass | 754 captures at slow and at fast, narrowest phase 49.8% | met |
| Power, workload activity, typical | none | 99.4 mW | |

## rxfe4-lp targets, release 2.3

`rxfe4-lp` is `rxfe4` with its own change set (`rxfe4/rxfe4_lp.patch`: clock
gates for the coefficients, the rank memory's read register, the FIFO offset
and the register port's pulses), its own clock trees, and its own additions
to the route and ECO rounds (specification, Low-power variant rxfe4-lp). Its
sign-off configuration holds `rxfe4`'s limits and its power goal. Release 2.3
figures are from run rxfe4-lp-route-4 (flow of commit 4abf66d, run record
rxfe4-lp memory input diodes), whose final DEF (md5 0ffd6a1b) the clean
checkout rebuilt byte for byte; release 2.1's from rxfe4-lp-route-3 (run
record rxfe4-lp route 3, which also gives the two earlier passes). The power
breakdown by unit is in the run records rxfe4-lp breakdown and rxfe4-lp
route 3 and was not measured again.

| Target | Limit | rxfe4 2.0 | rxfe4-lp-route-3 (2.1) | rxfe4-lp-route-4 (2.3) | |
| --- | --- | --- | --- | --- | --- |
| Power, workload activity, typical | <= 94.4 mW | 99.354 mW | 93.705 mW (-5.7%) | 93.728 mW (-5.7%) | met |
| of which clock network / sequential / combinational / macros | | 12.37 / 23.16 / 17.88 / 45.94 mW | 7.40 / 22.35 / 18.02 / 45.94 mW | 7.40 / 22.35 / 18.03 / 45.94 mW | |
| Setup, func and capture, slow, 5% OCV | >= 0 (aim +0.129 ns) | +0.130 ns | +0.156 ns | +0.180 ns | met |
| Setup, shift | >= 0 | +3.103 ns | +2.848 ns | +2.869 ns (`rst_adc_n` to an adc register) | met |
| Hold, every mode | >= 0 (aim +0.080 ns) | +0.080 ns | +0.093 ns (fast) | +0.099 ns (fast) | met |
| Core clock insertion, every mode, slow | <= 2.7 ns (aim 2.6 ns) | 2.470 / 2.478 ns | 2.294 / 2.328 ns (func / shift) | 2.303 / 2.335 ns (func / shift) | met |
| Core clock skew, SRAM clock pins included | <= 0.6 ns (aim 0.583, open aim 0.50) | 0.583 ns | 0.479 ns (slow), 0.196 ns (fast) | 0.478 ns (slow), 0.193 ns (fast) | met |
| Clock slew at register clock pins, typical | <= 150 ps | met | 134.0 ps | 137.4 ps | met |
| Slew, capacitance, fanout | 0 misses | 0 | 0 | 0 | met |
| ADC clock insertion and skew, slow (aim: no worse than 2.0) | 2.7 / 0.6 ns | 1.535 / 0.187 func, 2.267 / 0.187 shift | 1.457 / 0.131 func, 2.166 / 0.131 shift | 1.458 / 0.132 func, 2.166 / 0.132 shift | met |
| Static IR drop per rail | <= 3% | 0.09% | 0.107% VDD, 0.078% VSS | 0.107% VDD, 0.078% VSS | met |
| Abstract equal to release 2.0's | no difference | | no difference (six antenna notes) | no difference (six antenna notes) | met |
| Liberty arcs moved over 0.10 ns (printed, not a limit) | | | 1,382, at most 1.149 ns | 1,373, at most 1.187 ns | |
| Stricter antenna deck on the block's GDS | ratio <= 220 | no item | 223.8 on Metal3, inside the extension head memory (not met) | 201.8 (two gates of one flip-flop) | met |
| Global-route overflow, DRC | 0 | 0, 0 | 0, 0 | 0, 0 | met |
| Routing shorts, LVS | 0, clean | 0, clean | 0, clean | 0, clean | met |

## ECO 2 targets, releases 2.2 and 2.3

Each ECO 2 level is signed off by its own configuration
(`signoff/rxfe_eco2.toml`, `signoff/rxfe4_eco2.toml`,
`signoff/rxfe4_lp_eco2.toml`) with its level's limits, its level's goals and a
frozen table against its level's final database, and by
`make LEVEL-eco2-own-checks`. Figures of `rxfe-eco2` and `rxfe4-eco2` are
from the sign-off runs with `--record` of commit f1d24bd's flow (run record
ECO 2), those of `rxfe4-lp-eco2` from run rxfe4-lp-eco2-2 of release 2.3
(flow of commit 4abf66d, run record rxfe4-lp memory input diodes). The clean
checkout rebuilt the same final DEFs.

| Target | Limit | rxfe-eco2 | rxfe4-eco2 | rxfe4-lp-eco2 | |
| --- | --- | --- | --- | --- | --- |
| Setup, func and capture, slow, 5% OCV | >= 0 | +0.090 ns | +0.130 ns | +0.180 ns | met |
| Setup, shift | >= 0 | +3.233 ns | +3.103 ns | +2.869 ns | met |
| Hold, every mode, fast | >= 0 | +0.077 ns | +0.080 ns | +0.099 ns | met |
| Core clock insertion func / shift, skew, slow | <= 2.7 / 0.6 ns | 2.565 / 2.579, 0.547 ns | 2.470 / 2.478, 0.583 ns | 2.303 / 2.335, 0.478 ns | met |
| Power, workload, typical | none, 94.4 mW for rxfe4-lp | 80.82 mW | 99.36 mW | 93.73 mW | met |
| Static IR drop, VDD | <= 3% | 0.091% | 0.090% | 0.107% | met |
| DRC, LVS, antennas, routing | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | met |
| Stricter antenna deck on the block's GDS | ratio <= 220 | not run | not run | 201.8 (225 at release 2.2) | met where run |
| Frozen: ports, pins, outline, placement, clock tree, Metal5 and above | unchanged | unchanged | unchanged | unchanged | met |
| Cells moved / nets rerouted | 0 / the touched nets | 0 / 20 | 0 / 19 | 0 / 18 | met |
| STATUS read at every edge around the end of a sweep (bench, search run) | busy or done | pass, fails without the mend | pass, fails without the mend | pass, fails without the mend | met |
| OCC: two full-width pulses per capture, none under 45% | pass | pass | pass | pass | met |

## Building

`signoff` (the machine's sign-off command) is a tool this project needs, like
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model tests, `signoff --only lock,design,bench` on release 1.0, `--only lock,design,bench,mutants,coverage` on the shipped design of each level (ECO 2 on release 1.1, on `rxfe4` and on `rxfe4-lp`), the `rxfe4` top elaborated with four clusters and refused with three, the flow of each level through global placement with its checks, and the early sign-off of each; two lanes run side by side and it prints how many of the twelve steps passed and failed |
| `make final` | release 1.0: synthesis to GDS in `build/flow/`, each stage redone when its inputs' content changes |
| `make eco-final` | release 1.1: the patched copy, its synthesis, the proven patch of the release 1.0 database, the route of the touched nets and the final views in `build/eco1/` |
| `make signoff` | every level to GDS (release 1.0, the release 1.1 ECO, `rxfe4`, `rxfe4-lp`, and ECO 2 on the last three), the `signoff` command on each of the seven, the project's own checks on every ECO, `rxfe4` and `rxfe4-lp` database, the stricter antenna deck on the GDS of `rxfe4-lp` and `rxfe4-lp-eco2`, the hand-off views of every block with their checks, the comparison of `rxfe4-lp`'s views with `rxfe4`'s and of each ECO 2 level's with its own level's, and the final DEFs of the releases against their signed-off checksums; two sign-offs run at a time, and the whole target took 203 minutes on 15 cores for release 2.2 (release 2.3's run, beside other work, took 246 minutes) |
| `make rxfe-eco2-final`, `make rxfe4-eco2-final`, `make rxfe4-lp-eco2-final` | release 2.2, ECO 2 on each shipped level: the patched copy and its synthesis, the gate-level change written into the level's netlist and proved equal to it, the proven patch of the level's final database, the route of the touched nets and the final views in `build/eco2/LEVEL/` |
| `make LEVEL-eco2-own-checks`, `make LEVEL-eco2-views`, `make LEVEL-eco2-compare` | on an ECO 2 level (`rxfe`, `rxfe4`, `rxfe4-lp`): the own checks below, the patch proved against the new synthesis, the frozen list, the wiring comparison and the bench failing without the mend; its hand-off views in `build/eco2/LEVEL/views/`; its abstract and Liberty views against its own level's |
| `make rxfe4-final` | `rxfe4`: the patched copy, its synthesis and the flow to GDS in `build/rxfe4/flow/` |
| `make rxfe4-own-checks` | the own checks below on the `rxfe4` database |
| `make rxfe4-lp-NAME` | `make rxfe4-NAME` on the low-power variant: its patched copy (the `rxfe4` change set and `rxfe4/rxfe4_lp.patch`), its flow settings (`flow/rxfe4_lp/`) and its folders in `build/rxfe4_lp/`, for example `rxfe4-lp-final`, `rxfe4-lp-own-checks`, `rxfe4-lp-views` |
| `make rxfe4-power-breakdown SIGNOFF_RUN=build/signoff/rxfe4` | the power of a sign-off run by group, unit, macro and clock tree; `rxfe4-power-levers` measures the sizing levers by cell swaps on it, and `rxfe4-power-breakdown-bad` shows the breakdown failing on its bad inputs |
| `make rxfe4-power-estimate RXFE4_POWER_STAGE=cts` | a stage's power at the typical corner with a sign-off run's workload toggle rates, for judging a lever before routing |
| `make rxfe4-layer-rc` | fits the wire estimate's layer and via values to the extraction of the `rxfe4` routed database and writes `flow/rxfe4/layer_rc.tcl` |
| `make rxfe4-rc-compare` | the worst 20 endpoints of setup (slow) and hold (fast) at global route against extraction, on `route.odb` and `droute.odb`; `RXFE4_LAYER_RC=` gives the platform's values |
| `make eco-own-checks` | the own checks below on the ECO database |
| `make own-checks` | scan shift simulation, OCC simulation (RTL and gate level, slow and fast), four-state reset run, TopMetal2 spacing, clock insertion and skew per mode and corner, floorplan and scan targets |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and SDC of release 1.1 in `build/views/`, with their checks |
| `make rxfe4-views` | the same views of `rxfe4` from its finished run in `build/rxfe4/views/`, with their checks; `make rxfe4-check-views-bad` shows each check failing on its bad input |
| `make rxfe4-lp-compare-abstract`, `make rxfe4-lp-compare-liberty` | the abstract and the Liberty views of `rxfe4-lp` in `build/rxfe4_lp/views/` against those of release 2.0 in `build/rxfe4/views/`; the `-bad` targets show each comparison on its bad inputs |
| `make rxfe4-antenna-strict` | the stricter copy of the kit's antenna deck on `rxfe4`'s GDS (about 12 minutes), failing on a ratio over 1.1 times its limit; `make rxfe4-lp-antenna-strict` and `make rxfe4-lp-eco2-antenna-strict` run it on the GDS of `rxfe4-lp` and `rxfe4-lp-eco2`, and `make rxfe4-antenna-strict-bad` shows it failing on its bad inputs |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

## Documents

The specification with its floorplan and clocking, the interface, the design
review, the verification notes and the integration notes for the chip team are
in `doc/`. `runs/` holds the run table and a record of each run that decided
something.

The release 1.1 change is specified in the interface document (FIFO restart)
and the specification (Release 1.1), and its review findings E1 to E4 are in
the design review. The release 2.2 change is in the specification (Rank list,
Release 2.2) and its test in the verification notes (STATUS at the end of a
sweep).

RTL freeze of `rxfe` was declared at commit 29345cb. One change followed, at commit
614fe38: the LMS step is registered ahead of the coefficient add, because
route-2 missed setup on that path (the LMS step pipeline record).
