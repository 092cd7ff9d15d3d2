# epdcch_bd

`epdcch_bd` is the LTE EPDCCH blind decoder of a handset modem. It takes
one carrier's EPDCCH PRB pairs from the symbol buffer after each subframe,
estimates the channel from the demodulation pilots, tries every candidate
of the carrier's search space (gather, two-antenna combining, soft bits,
descrambling, rate dematching, tail-biting Viterbi, CRC against up to four
RNTIs and, from release 1.1, their antenna selection masks) and posts the
hits on its result port. One instance serves up to five aggregated
carriers in turn. It is one flat ASAP7 macro clocked at 983.04 MHz, with
eight SRAM macros, written in SystemVerilog and implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

**Release 2.0 is signed off** in both configurations on the layout of run
`clean10` plus a scripted hold stage: `signoff run
signoff/epdcch_bd_hold.toml --release` ended **SIGNOFF PASS** (30 checks,
record 18 of 18), and `make handoff_hold` wrote its views (both hand-off
checks pass). It is not yet the output of one clean-checkout make (see
open items). Release 2.0 takes
release 1.1's antenna selection mask into the RTL, cuts the power of the
search and of idle with clock gating, adds spare cells, and mends two
faults of the tone port's hold register (`04f6062`,
`runs/hold_register.rst`), at the same locked limits, outline and pins.
Its power targets are sign-off's `power_mw` on the workload run at TT in
two windows: at most 43.0 mW over the search and at most 22.6 mW in
idle. Run `clean10`, one clean-checkout `make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record` of `04f6062` (16:49 to 20:47 on 2026-12-26),
closed the clock slew of `clean9` (37.7 ps at TT against 60) and met
every sign-off check of `signoff/epdcch_bd.toml` but one: hold at FF,
-3.751 ps on four inputs of tone bank 0 that the routing step's own
repair left short after its incremental route (SIGNOFF FAIL). Its idle
sign-off was killed by the out-of-memory killer when other runs were
started beside it. The scripted stage `make hold_eco`, run from `cf24d4a`
(its scan chain report copied by hand, which `d91de13` now does), then
repaired hold on that routed database: four delay cells and one slower flavour, 9 nets routed
again in a scratch design, no start cell moved. On that layout,
`signoff run signoff/epdcch_bd_hold.toml` and
`signoff/epdcch_bd_hold_idle.toml` both ended **SIGNOFF PASS** (29 checks
each; 35.384 mW over the search and 21.377 mW in idle, setup +22.0 ps at
SS, hold +0.1 ps at FF, clock slew 37.7 ps) with the project's own checks
passing. So the
2.0 layout is not the output of one clean-checkout make: it is
`clean10`'s routed database plus the hold stage, run by hand from a
later commit. Figures are in `runs/power.rst` (Release run `clean10`,
Hold repair of `clean10`) and under Targets of release 2.0 below.

**Release 1.1 is signed off**, as a functional ECO on the routed database
of release 1.0: run `clean5`, one uninterrupted
`make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record` from a fresh clone of
commit `ac4ec1d` with an empty build folder (2 h 49 min), built release
1.0, signed it off (**SIGNOFF PASS**, 28 checks), ran the ECO on that
database and signed it off with the ECO's configuration of that commit,
`signoff/epdcch_bd_eco.toml` (**SIGNOFF PASS**, 29 checks), with the
project's own checks passing on both layouts. On that layout
`signoff run signoff/epdcch_bd_eco.toml --release` ended **SIGNOFF PASS**
(30 checks) and `make handoff_eco` wrote release 1.1's views. Figures of
release 1.1 below are from `clean5` (`runs/eco.rst`, Release run
`clean5`).

**Release 1.0 is signed off**: run `clean4`, one uninterrupted
`make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record` from a fresh clone of
commit `43fcd3c`, ended **SIGNOFF PASS** (28 checks) with the project's
own checks passing (`runs/closure.rst`, Repeat clean-checkout run). The
released layout of 1.0 is that of commit `eb57116` (run `clean3`, passed
by `signoff run --release`); `43fcd3c` reads the same flow inputs, and
the detailed router on 12 threads does not repeat its passes exactly, so
a rebuild differs in its routing by a few picoseconds of slack.

To rebuild releases 1.0 and 1.1: check out `ac4ec1d` in a fresh clone
with an empty build folder and run `make signoff FLOW_CORES=12`, which
builds and signs off 1.0 and then runs 1.1's ECO and its sign-off; then
`make handoff` (1.0's views),
`signoff run signoff/epdcch_bd_eco.toml --release --out build/signoff/eco_release`
and `make handoff_eco` (1.1's views). At that commit the antenna change is
a patch (`eco/antenna_selection.patch`) applied to a copy of the sources.
Since release 2.0 it is in `rtl/`, `model/`, `tb/` and `tests/cases`
(commit `43204fd`); the patch, the ECO's netlist change and its sign-off
configuration left the head, and the ECO stage (`Makefile.eco`, `eco/`)
stays for later changes.

## Targets and results of release 1.0

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz, WNS >= 0 | met in both modes at every corner; worst setup +9.5 ps (func, SS) | sign-off `clean4`, `43fcd3c` |
| hold at every corner, both modes | >= 0 | +3.0 ps at FF, +9.2 ps at TT, +17.0 ps at SS | sign-off `clean4`, `43fcd3c` |
| APB clock | 100 MHz, asynchronous | constrained; crossings listed and passing | sign-off `clean4`, `43fcd3c` |
| uncertainty | 30 ps setup, 8 ps hold | in the constraints; `sdc` check passes | sign-off `clean4`, `43fcd3c` |
| tone port | 660 ps in and out | timed in the slack check; port registers within 25.3 ps of the mean arrival (limit 50.9) | sign-off `clean4`, `43fcd3c` |
| result port | 460 ps | timed in the slack check | sign-off `clean4`, `43fcd3c` |
| APB ports | 5 ns | timed in the slack check | sign-off `clean4`, `43fcd3c` |
| data slew | sign-off's limits | worst 0.291 ns against 0.32 at SS | sign-off `clean4`, `43fcd3c` |
| clock slew | 60 ps at TT | worst 57.4 ps (`u_decoder/traceback_context_q[44]`) | sign-off `clean4`, `43fcd3c` |
| outline | 3:2, 46% starting utilization; die at most 43,128 um2 | die 253.342 x 170.236 um (43,127.9 um2), 46.07% at floorplan, 48.30% final | sign-off `clean4`, `43fcd3c` |
| pins | tone west, result and APB east | as placed, held by `scripts/flow_check.tcl` | sign-off `clean4`, `43fcd3c` |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 672,481 um, 986,983 vias; `routing`, `drc`, `lvs` pass | sign-off `clean4`, `43fcd3c` |
| SLVT share | at most 28% of cells | 19.46% (`make checks`) | `clean4`, `43fcd3c` |
| static IR drop | at most 2% per rail | 0.62% on VDD, 0.85% on VSS | sign-off `clean4`, `43fcd3c` |
| power | reported | 58.10 mW (workload, TT), 38.79 mW of it in the SRAMs | sign-off `clean4`, `43fcd3c` |
| exceptions on register file and ACS | none | none | sign-off `clean4`, `43fcd3c` |
| throughput: one candidate at level 4 or below, longest payload, every 288 cycles | `level4_candidate_cycles` at most 288 | 279.5 | bench run `level4_1_0`: the `level4` case on `ac4ec1d`'s RTL (`runs/hold_register.rst`) |
| workload `candidate_cycles` (averages three level-1, three level-2 and two level-4 candidates a set, less STALLS) | at most 288 | 235.2 | sign-off `clean4`, `43fcd3c` |
| five carriers, `search_cycles` | at most 98,304 (100 us) | 60,916 | sign-off `clean4`, `43fcd3c` |
| bench on the RTL | 12 runs pass | 16 of 16 items | sign-off `clean4`, `43fcd3c` |
| equality with the RTL | proved | `rtl` and `equiv` pass; 5 of 15,821 register next states rest on 64 random runs of 20,000 cycles | sign-off `clean4`, `43fcd3c` |
| coverage | 90% lines and branches | 99.94% lines, 99.41% branches | sign-off `clean4`, `43fcd3c` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off `clean4`, `43fcd3c` |
| scan | 8 chains on `clk`, 1 on `pclk` | 9 chains, 12,852 flops, flushed by `scan_shift` on the final netlist | `clean4`, `43fcd3c` |
| size | about 50,000 placed cells plus eight SRAM macros | **missed**: 92,585 placed cells and 88,923 synthesized (sign-off's count) in `clean5`'s build of 1.0; two lanes for 288 cycles, the register file and ten 414-bit tables | `clean5`, `ac4ec1d`; `runs/first_synthesis.rst` |

## Targets of release 2.0

From the sign-off of `signoff/epdcch_bd_hold.toml` (search window) and
`signoff/epdcch_bd_hold_idle.toml` (idle window) on the layout of run
`clean10` (`04f6062`) after `make hold_eco` (`cf24d4a`), against release
1.1's sign-off (`clean5`) and run `clean9`. The layout, with each spare
group boxed, is `runs/routed_2_0.png` (the hold stage's final database,
drawn by `scripts/layout_picture.tcl`).

| target | limit | release 1.1 (`clean5`) | `clean9` (`4bb2e0f`) | release 2.0 (`clean10` and hold stage) |
|---|---|---|---|---|
| power, search window (workload, TT) | at most 43.0 mW | baseline 59.452 mW | 35.794 mW | 35.384 mW, met |
| power, idle window | at most 22.6 mW | baseline 53.386 mW | 21.536 mW | 21.377 mW, met |
| power, whole workload run | reported | 58.12 mW; baseline 58.228 mW | 33.300 mW | 32.932 mW (`make power_whole` on `clean10`'s layout before the hold stage) |
| energy a subframe (61.967 us of search, the rest idle) | reported | baseline 53.76 uJ (37.16 without the fixed macro power) | 22.42 uJ (5.82) | 22.25 uJ (5.65) |
| core clock at SS, 5% OCV | WNS >= 0 | +9.7 ps | +5.9 ps | +22.0 ps (func, SS, `tone_data[16]`) |
| hold, every corner | >= 0 | +3.1 ps at FF | +3.0 ps at FF | +0.1 ps at FF (tone bank 1 `wd_in[119]`); `clean10` before the hold stage -3.751 ps, missed |
| port registers against the mean arrival | within 50.9 ps | 25.6 ps | 25.3 ps | 28.5 ps |
| clock slew | 60 ps at TT | 57.3 ps | 66.7 ps, missed | 37.7 ps |
| data slew | sign-off's limits | 0.283 ns | pass | 0.2685 ns against 0.32 |
| outline, pins | as release 1.0 | unchanged | unchanged | unchanged: die 253.342 x 170.236 um, every pin from `flow/pins.txt`, 48.65% |
| signal routing | M1 to M7 | 0 markers | 0 markers | 0 markers, 642,229 um, 981,951 vias; `routing`, `drc`, `lvs` pass |
| static IR drop | at most 2% | 0.62% / 0.85% | 0.42% | 0.33% / 0.35% |
| throughput: one level-4 candidate of the longest payload every 288 cycles, `level4_candidate_cycles` | at most 288 | 279.5 (release 1.0's RTL, bench run `level4_1_0`) | not measured | 279.5 |
| workload `candidate_cycles` (three level-1, three level-2 and two level-4 candidates a set averaged, less STALLS); `search_cycles`; both within 1% of 1.1 | 288; 98,304 | 235.2; 60,916 | 235.2; 60,916 | 235.2; 60,916 |
| bench, equivalence | pass | pass | 16 of 16 | 16 of 16 (the 12 runs with 3 new cases chained); `rtl`, `equiv`, `gatesim` pass |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.94/99.42%; 28 of 30, 19 of 20 | 99.94/99.42%; 26 of 30, 20 of 20 | 99.94/99.42%; 26 of 30; 19 of 20 in the search configuration's draw, 20 of 20 in the idle one's |
| SLVT share | at most 28% | 19.45% | 22.19% | 21.70% |
| scan | 8 chains on `clk`, 1 on `pclk` | 9 chains, 12,868 flops | 9 chains, 12,887 flops | 9 chains, 12,890 flops (`scan_shift`) |
| spare cells | about 1%, spread, tied, fixed | none | 918 cells in 102 groups, 1.07% | 918 cells in 102 groups, 0.98% of 94,125 cells (flow check) |
| size | about 50,000 placed cells plus eight SRAM macros | 92,774 placed cells, **missed** | 94,110 placed cells, **missed** | **missed**: 94,260 standard cells placed, 88,486 synthesized (sign-off's counts); two lanes for 288 cycles, the register file, ten 414-bit tables, the clock gates and the spares |
| own gating bench | pass on RTL and netlist | none | RTL only | passes on the RTL and on both final netlists |

## Release 1.1

The change is specified in the interface and decoding algorithm chapters
and reviewed as DR16 to DR19 (`doc/design_review.rst`). At `ac4ec1d` the
ECO stage started from the database that the same `make signoff` had just
signed off with the release 1.0 configuration, and saved a database
after each of its steps.

Targets of release 1.1, all from sign-off run `clean5` of `ac4ec1d`
with `signoff/epdcch_bd_eco.toml` unless the row says otherwise:

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz, WNS >= 0 | met in both modes at every corner; worst setup +9.7 ps (func, SS, `tone_data[42]`) |
| hold at every corner, both modes | >= 0 | +3.1 ps at FF, +8.8 ps at TT, +16.6 ps at SS |
| APB clock, crossings | 100 MHz, asynchronous | constrained; crossings listed and passing |
| tone, result and APB port budgets | 660, 460 ps; 5 ns | timed in the slack check; port registers within 25.6 ps of the mean arrival (limit 50.9) |
| data slew | sign-off's limits | worst 0.283 ns against 0.32 at SS |
| clock slew | 60 ps at TT | worst 57.3 ps (`u_decoder/traceback_context_q[44]`) |
| outline, pins | as release 1.0 | unchanged (`frozen`: ports, placement, pins, pin order, outline); 92,774 placed cells, 48.37% |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 677,239 um, 996,396 vias; `routing`, `drc`, `lvs` pass |
| SLVT share | at most 28% of cells | 19.45% (`make eco_checks`) |
| static IR drop | at most 2% per rail | 0.62% on VDD, 0.85% on VSS |
| power | reported | 58.12 mW (workload, TT) |
| throughput, five carriers | 288 cycles a candidate; 98,304 cycles | 235.2; 60,916 |
| bench | 12 runs pass on RTL and netlists | 16 of 16 items; the patched bench, with the antenna case twice |
| equality with the patched RTL | proved | `rtl` and `equiv` pass |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.94% lines, 99.42% branches; 28 of 30, 19 of 20 |
| scan | every new register on a chain of its own leaf | 9 chains, 12,868 flops, flushed by `scan_shift` on the ECO netlist |
| cells added | at most 260 (ECO target) | 189 |
| cells moved, removed | 0 (ECO target) | 0, 0 (fillers are not counted) |
| nets rerouted | at most 850 (ECO target) | 713 |
| cells resized | no target | 91 threshold-voltage swaps |

Before and after the ECO, both from run `clean5`:

| figure | release 1.0 (start) | after the ECO |
|---|---|---|
| setup, `func`, SS | +5.2 ps | +9.7 ps |
| setup, `shift`, SS | +741.1 ps | +736.3 ps |
| hold, `func` and `shift`, FF | +3.0 ps | +3.1 ps |
| hold, both modes, TT and SS | +9.4 ps, +17.3 ps | +8.8 ps, +16.6 ps |
| clock slew, TT | 57.3 ps | 57.3 ps |
| data slew, SS | 0.282 ns | 0.283 ns |
| static IR drop | 0.62% VDD, 0.85% VSS | 0.62%, 0.85% |
| power (workload, TT) | 58.10 mW | 58.12 mW |
| wire, vias | 672,491 um, 986,611 | 677,239 um, 996,396 |
| placed cells, utilization | 92,585, 48.30% | 92,774, 48.37% |

The hand-off views of release 1.1 (`make handoff_eco`, in
`build/handoff_eco`) are the full set of release 1.0's, built from the
ECO layout: GDS, LEF checked against the GDS, Liberty at SS, TT and FF,
netlist with and without supplies, SPEF, standalone constraints and
corner reports with insertion delay and skew. They replace those of 1.0
(`doc/integration.rst`, Release 1.1).

## What is closed and what is open

Release 2.0, done so far (figures from the runs named, records in
`runs/power.rst`, `runs/rtl_freeze.rst` and
`runs/macro_gates_and_spares.rst`):

- Roll-in of release 1.1: the locked testbench and its cases pass on the
  RTL unchanged, 16 of 16 items, `candidate_cycles` 235.2 and
  `search_cycles` 60,916 (as in 1.1) with every measure in; `signoff
  lock` passes; `tb/pending` is the open-items list and `signoff/pending`
  is gone. The outline and the pins are frozen at release 1.0's (the
  floorplan takes its die and core boxes, and every pin is placed from
  `flow/pins.txt`), because the rolled-in RTL gave a wider die and the
  pin placer moved 251 of 320 pins.
- Power windows (`scripts/power_windows.py`) and the idle variant
  (`signoff/epdcch_bd_idle.toml`), both run by `make signoff`; the
  breakdown script (`scripts/power_breakdown.py`).
- Baseline of the rolled-in design with no measure (`3509feb`, one build
  and both sign-off runs): 59.452 mW in the search window and 53.386 mW in
  idle, 53.76 uJ a subframe (37.16 uJ without the fixed macro power), with
  the breakdown in `runs/power.rst` (DR20, DR24).
- RTL measures: each macro clocked through a gate enabled by its access,
  each read register loaded only after a read, eleven unit gates named by
  instance path with enables that cover children, handshakes and pulse
  outputs (DR21 to DR23), a gate on `tone_in`'s hold register and on the
  lane inputs; each unit enable registered a cycle early (`64d2097`); and
  one gate level (`4803649`): every gate inside a unit takes the free
  clock with its unit's enable ANDed into its own, so no register is
  behind two gates and the tree is as shallow as the baseline's.
  Estimated savings 19.92 mW in the search and 25.07 mW in idle (clock
  pins only, `scripts/gate_activity.py`). The specification has a power
  management chapter; the review table has DR20 to DR24.
- The own gating bench (`make gating`, in CI; `gating_netlist` on the
  final netlist in `make signoff`): a stream after 6,000 idle cycles taken
  from its first beat and decoded exactly, every listed valid, last or
  pulse output at rest while its gate is closed (11 groups, all closing),
  and the last done record held 1,000 cycles by `res_ready` and taken
  once. `make gating_fails` fails it on three planted faults. The
  four-state check passes on the new RTL.
- Flow: the tree scripts keep each macro gate in the clock path and drive
  the macro pin through its own BUFx12 beside it, hung on the nearest free
  net with a register or gate sink; clock-driver sizing covers gate
  outputs, and a clock net whose register, gate or macro clock pins are
  still over the target behind a BUFx16f is split between two, the new
  buffer at the far half's centre (`33dc630`; `clean9`'s `4bb2e0f` split
  leaf nets only, with the new buffer beside the first); macro, port and
  scan inputs get hold delay cells where repair stops short; 102 spare
  groups (918 LVT cells and 204 tie cells, 1.07% of the cells placed
  before them in `clean9`) placed after global placement and fixed; the
  flow check covers
  the macro clock path and the spares. The choices come from tree-step
  trials on run `clean6`'s placement (`runs/power.rst`, One gate level).
- Mends at the tone port's hold register (`04f6062`): a stream takes the
  commit pending when its first beat is taken, so a commit accepted while
  that beat waits applies to the carrier's next stream, and `tone_ready`
  stays low after a one-beat stream that waited. The locked testbench's
  `tone_ready` check and the cases `heldcommit` and `heldlast` failed
  before the mends and pass after (`runs/hold_register.rst`).
- The throughput requirement's worst case is measured by the case
  `level4` (`FIGURE level4_candidate_cycles`, 279.5 against 288), and the
  size miss is listed in both target tables.
- Clock slew closed by splitting every clock net whose register, gate or
  macro clock pins were over the target (`33dc630`): 37.7 ps at TT in
  `clean10`, against 66.7 in `clean9`.
- Hold stage on the routed database (`make hold_eco`, `make hold_signoff`,
  `signoff/epdcch_bd_hold.toml` and `_hold_idle.toml`) with the ECO's
  scratch route; its repair crashed on its first insertion (`cf24d4a`
  fixes it).
- Mutants: 26 of 30 over all modules and 19 or 20 of 20 in control logic
  on `04f6062`, depending on the draw (`doc/verification.rst`);
  `tb/pending` is empty. CI also runs the flow check's three planted
  faults (`3d912f2`).

Release 2.0, open:

- Not signed off from one clean-checkout make. The signed-off layout is
  run `clean10`'s routed database plus `make hold_eco`, started by hand
  from `cf24d4a` in a clone whose build folder was `clean10`'s. The cause
  is in the routing step: its repair inserts delay cells and routes them
  incrementally, but does not time the block again after that route, and
  in `clean10` the route moved other wires enough to leave four inputs of
  tone bank 0 at -3.8 ps. `make signoff` does not yet run the hold stage
  or time again after the repair's route; a clean run with either has not
  been made.
- Hold at FF is +0.1 ps on the hold-repaired layout (tone bank 1
  `wd_in[119]`), inside sign-off's 8 ps hold uncertainty but with no
  further margin: the stage inserts cells only below 0 ps. The chip-level
  margin of a few picoseconds that flat timing can take from a block's
  hold is not left.
- The idle configuration's sign-off of `clean10`'s own layout has no
  verdict (killed for memory); the idle figure above is of the
  hold-repaired layout, and the whole-run figure of `clean10`'s layout
  before the hold stage.
- Tree-step trials showed that slew queries placed between the tree's
  sizing and `repair_timing` changed what repair found (setup -62.8 ps and
  a stalled hold repair with them, -0.6 ps and +4.7 ps without); the
  report that made them now runs last. The cause inside OpenSTA's
  incremental timing was not traced.
- The size target (about 50,000 placed cells) is missed, as in every
  release: 94,260 standard cells (table above).

Closed: the specification (`doc/`), the reference model and its cases,
the RTL at full size, frozen, the self-checking testbench, mutants and
coverage above their bars, constraints for `func` and `shift`, and the
flow to GDS from a clean checkout. The three misses of run `clean2` were
fixed at their causes (`runs/closure.rst`): each SRAM clock pin has its
own buffer instead of loading a register leaf, slew is repaired after the
scan reorder and before global route with 10% margins, and port inputs
are repaired for hold against a 15 ps flow margin, with delay cells after
the tree and after global route where repair stops short. The placement
now covers the core (density 0.45). The routing step's ECO swaps
threshold voltages on extracted parasitics and, for an endpoint that
still misses hold, inserts a delay cell and routes it incrementally (it
had nothing to do in `clean3` or `clean4`). One uninterrupted
`make signoff` from a clean checkout of `43fcd3c` (run `clean4`) signs
the block off. `signoff/pending` and `tb/pending` are empty.

Release 1.1, closed: the specification of the change, DR16 to DR19, the
patched model, cases, bench and RTL, the ECO stage from `make`, its
sign-off configuration with its own targets, and one clean-checkout
`make signoff` that signs off release 1.0 and the ECO (run `clean5`),
with the release run and `make handoff_eco` on its layout.

Release 1.1, open and weak points:

- The detailed route of the ECO runs in a scratch design where the start
  layout's nets are held as special nets. The router does not report
  shorts between a held wire and a new cell, so held nets with M1 or M2
  within 72 nm of a new cell are routed again (380 in `clean5`), and the
  legaliser keeps new cells off clock wires; that nothing else touches a
  new cell rests on sign-off's `lvs`, `routing` and `drc`, which passed.
- A stop of the router on DRT-1231 is handled by releasing the held nets
  around the pin and routing again. The reading of the router's log is
  tested on a small block (`make eco_route_blocked_check`), but no ECO
  route has met DRT-1231, so the release and second route have not run
  on the design; two probes that laid an M1 wire of a held net, and then
  an M1 blockage, over a new cell's pin did not stop the router
  (`runs/eco.rst`, Detailed route). Before `ac4ec1d` the handler read the
  pin from the caught error, which carries only `DRT-1231`, and would have
  stopped the step.
- The second route after a release does not stop on markers that it
  leaves; only sign-off's `routing` and `drc` would judge them.
- The repair's own summary after its swaps reads setup -5,345.3 ps at SS
  in `clean5` (and in trial 5), while the final report on the same
  database reads +5.7 ps and sign-off +9.7 ps. A rerun of the repair on
  `clean5`'s routed ECO database found the cause: OpenSTA's incremental
  worst slack goes stale after the swaps (`report_wns` gives the same
  -5,345.3 ps), while every path that `find_timing_paths` returns is
  positive (worst +5.7 ps), and after `sta::delays_invalid` the worst
  slack reads +5.7 ps. The swap decisions read path and pin slacks, not
  that figure, and no later step uses the line. `eco/repair.tcl` is left
  as released; it should invalidate the delays before its summary.
- Hold at FF stays at +3.0 to +3.1 ps, as in release 1.0. Setup at SS
  depends on the routing of the start: in trial 5 on `clean4`'s database
  the ECO took it from +9.5 to +7.8 ps (worst path from
  `u_config/current_select[3]`, which also drives `cur_ant_sel`); in
  `clean5` its repair took it from +5.2 to +9.7 ps.
- The ECO leaves the 8 tie cells that fed the FIFO's bits 56 and 57 in
  place, unloaded.

Release 1.0, open and weak points:

- Margins are thin: hold +3.0 ps at FF, setup +9.5 ps at SS, clock slew
  57.4 ps against 60 at TT (run `clean4`; `clean3` gave +3.0, +7.3 and
  57.4 on the same flow inputs).
- The detailed router on 12 threads does not repeat its passes exactly:
  runs `clean3`, `clean4` and `clean5` printed the same figures at every
  stage up to global route and then differ in their routing: setup at SS
  +7.3, +9.5 and +5.2 ps, wire 672,414, 672,481 and 672,491 um. A rebuild
  of release 1.0 therefore matches its figures only to that degree.
- Detailed routing took 1 h 52 min and 39.9 GB in `clean4`, and 1 h 20 min
  and 40.5 GB in `clean5` on the same flow inputs; the spread placement
  carries 11% more wire than at density 0.55.
- There is no SDC limit on clock slew, so there is no project check of
  clock slew at every corner; sign-off judges it at TT only.
- The routed ECO's incremental detailed route was tried once, on `clean2`,
  and was stopped unconverged (1,015 markers at 40% of its first pass).
- CI (`.ci/run` on a fresh clone, empty HOME) passed on `fbb98db` in
  1,258 s with nothing else running (the last commit changes the README
  only), on `1ebaafc` in 1,258 s with nothing else running, on `7079f04` in 1,424 s beside sign-off runs, on `3d912f2` in
  1,361 s beside run `clean10`'s final report and sign-off (on a new
  machine; its first run, on `04f6062`, failed on the gating bench's stale
  planted-fault copy of `tone_in`, remade at `3d912f2`), and earlier on `50eaddb` in
  1,370 s with a global route, a power run and a detailed route of trials
  beside it, and on `72dfc42` in 1,187 s beside run `clean8`'s first
  stages (later commits change records and documents only). Before, it
  passed on `2b678ad` in
  1,117 s with nothing else running (later commits change the README
  only), on `679c2aa` in 1,273 s with a tree step of the flow on 10
  threads beside it, and on `a6bc6d9` in 1,610 s beside a detailed route; it now also
  runs the own gating bench and its fail demonstrations. Earlier it
  passed on `d6891c4` in
  1,204 s with nothing else running, on `6eeee36` in 1,235 s (a
  two-minute database comparison ran beside it), on `3a01921` in 1,055 s
  and on `2b389ce` in 1,225 s: around the 20-minute aim, not reliably
  under it. It also checks release 1.1's patched cases and runs
  its bench, and from `ac4ec1d` the ECO route's pin-stop test. Synthesis
  (3.5 min) and placement (about 9 min on 4 threads) are its longest
  part; the checks before them take 14 s.

Four mutants over all modules and, in some draws, one in control logic
survive; each changes nothing that the specification defines at the
ports (`doc/verification.rst`). Synthesis gives 88,486 cells in release
2.0 (`clean10`, sign-off's count), against the plan's 50,000
(`runs/first_synthesis.rst`). The design is one flat level, so sign-off's
timing is flat timing.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, generated cases up to date, `signoff` lock, design, bench and mutants, the flow through placement with its check, `signoff run --early` on the placed database, and the project's own checks and the flow check on the placed design, each also on a planted bad input, the own clock gating bench on the RTL, and the ECO route's pin-stop test |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make gating` | the own clock gating bench on the RTL (`gating_netlist NETLIST=...` on a netlist, `gating_fails` on planted bad inputs); `make signoff` runs it on the final netlist |
| `make power_whole` | after `make signoff`: sign-off's power over the whole workload run (`signoff/epdcch_bd_whole.toml`), beside the two windows |
| `python3 scripts/power_windows.py` | the search and idle windows of the workload run, in ns, for the sign-off configurations |
| `python3 scripts/power_breakdown.py LABEL=build/signoff/NAME ...` | sign-off's power split into fixed macro power, macro clock pins, macro leakage, registers, clock network, other logic and leakage |
| `python3 scripts/gate_activity.py` | flops below each clock gate and each gate's duty cycle in the workload run, with the estimated savings |
| `make synth floorplan place` | implementation stages, each saving its database under `build/flow` |
| `make cases` | regenerate `tests/cases` from the model |
| `make checks` | the project's own checks on the final layout (`make checks_placed` on the placed design) |
| `make signoff FLOW_CORES=12` | the flow to GDS (detailed routing takes 1 h 20 min to 1 h 52 min on 12 threads and 40 GB), the project's own checks and full `signoff` runs of the block (search power) and of its idle variant; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`: GDS, LEF abstract checked against the GDS, Liberty at SS, TT and FF, netlist with and without supplies, SPEF, standalone constraints and timing reports by mode and corner, in `build/handoff` (`doc/integration.rst`) |
| `make eco_route_blocked_check` | the ECO route's reading of a router stop on an unreachable pin (DRT-1231, DRT-0073), on a small block built from the platform's LEFs and the router logs in `tests/cases/eco` (in `make ci`) |
| `make eco_signoff ECO_CHANGE=... ECO_CONFIG=...` | a functional ECO (a Tcl netlist change) on the final layout, the project's own checks on the ECO layout and a full `signoff` run of its configuration |
| `make handoff_eco` | after `make eco_signoff`: the hand-off views of the ECO layout in `build/handoff_eco`, by the targets of `make handoff` |
| `make hold_signoff` | after `make signoff`: the hold stage on the routed database (`make hold_eco`: flavour swaps and delay cells by `eco/repair.tcl`, scratch route, fill, final report and GDS in the `eco` variant), the project's own checks on it and `signoff` runs of `signoff/epdcch_bd_hold.toml` and `signoff/epdcch_bd_hold_idle.toml`; release 2.0's layout |
| `make handoff_hold` | after `make hold_signoff`: the hand-off views of that layout in `build/handoff_eco` |

`build/` may be a link to a cache folder. The project needs these tools,
all installed on the build machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, decoding algorithm, interface, design review, verification, model |
| `rtl/` | RTL, one module per file |
| `views/` | simulation model of the `fakeram7_128x64` macro |
| `model/` | bit-exact reference model and case generator |
| `tb/` | testbench and its open items |
| `tests/cases/` | generated bench cases; planted bad inputs of the own checks (`checks/`); router logs for the ECO route's test (`eco/`) |
| `constraints/` | sign-off constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration, hooks and checks |
| `signoff/` | `signoff` configurations (the block with its search window, its idle variant, and their common part) and the specification's limits |
| `eco/` | the functional ECO stage's scripts |
| `runs/` | run table, run records and layout pictures |
