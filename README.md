# epdcch_bd

`epdcch_bd` is the LTE EPDCCH blind decoder of a handset modem. It takes
one carrier's EPDCCH PRB pairs from the symbol buffer after each subframe,
estimates the channel from the demodulation pilots, tries every candidate
of the carrier's search space (gather, two-antenna combining, soft bits,
descrambling, rate dematching, tail-biting Viterbi, CRC against up to four
RNTIs) and posts the hits on its result port. One instance serves up to
five aggregated carriers in turn. It is one flat ASAP7 macro clocked at
983.04 MHz, with eight SRAM macros, written in SystemVerilog and
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

**Release 1.1** adds the antenna selection mask (`RNTI_ENABLE` bit 8,
`ant_sel`; interface and decoding algorithm chapters of the
specification) as a functional ECO on the routed database of release 1.0.
It is **not signed off yet**: the release needs one `make signoff` from a
clean checkout that builds release 1.0 and then the ECO, and that run has
not been made. The ECO stage runs end to end from `make`
(`Makefile.eco`, `runs/eco.rst`), so far on the routed database of run
`clean4`, by `make eco_layout` from the working tree. Its fifth trial
(scripts of `a1cca56`) ends **SIGNOFF PASS** with the ECO's configuration
(`signoff/epdcch_bd_eco.toml`, the same locked limits): 29 checks pass,
`equiv` and `rtl` (the final netlist equals the patched RTL), the patched
bench on the RTL and both netlists, coverage and mutants at the same
bars, `slack` (setup +7.8 ps at SS, hold +3.0 ps at FF), `clocks`,
`electrical`, `lvs`, `drc`, `routing`, `frozen` and the ECO's own
targets (189 cells added, none moved or removed, 720 nets rerouted
against at most 850). The project's own checks (scan shift through every
chain of the ECO netlist, four-state on the patched RTL, SLVT share,
utilization, pin sides and the flow check) pass on the same layout, and
on it `signoff run --release` with the ECO's configuration also ends
SIGNOFF PASS (30 checks) and `make handoff_eco` writes the views of 1.1
with both of its checks passing. None of these views is issued.

![release 1.1: the ECO's new cells](runs/eco_cells.png)

**Release 1.0** is signed off: run `clean4`, one uninterrupted
`make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record` from a fresh clone of
commit `43fcd3c` with an empty build folder, ends **SIGNOFF PASS** with
the locked limits (28 checks pass; frozen, antenna, rebuilt, levels and
faults have nothing to judge, and record was written by that run), and
the project's own checks pass in the same make (`runs/closure.rst`,
Repeat clean-checkout run). It took 2 h 50 min. The RTL, constraints and
flow scripts of release 1.0 are unchanged since `43fcd3c`; later commits
add release 1.1 (`eco/`, `Makefile.eco`, `signoff/epdcch_bd_eco.toml`),
records and documents, and extend one of the project's checks in a way
that leaves the release 1.0 database as it is (`scripts/flow_check.tcl`
now reads a routed database's wires). Figures of release 1.0 are from run `clean4` unless a row
names another. The RTL was frozen at `27a579e` and changed once since, at
`c70f377` (`runs/rtl_freeze.rst`).

The released layout of 1.0 is that of commit `eb57116`, signed off by the
earlier run `clean3` and passed by `signoff run --release` on the same
layout (SIGNOFF PASS, 29 checks). That run's checkout moved from
`6bb0bb4` to `eb57116` during its detailed route and its sign-off came
from a second make, which is why `clean4` was run. `43fcd3c` reads the
same flow inputs as `eb57116` (two comment lines differ), and every stage
up to global route printed the same figures in both runs; the detailed
router on 12 threads does not repeat its passes exactly, so a rebuild
gives a layout that differs in its routing by a few picoseconds of slack
(`clean3` against `clean4` in the record). The hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist with and without supplies, SPEF,
standalone constraints and corner reports) are rebuilt by
`make signoff FLOW_CORES=12` and then `make handoff`, and described with
`clean3`'s figures in `doc/integration.rst`. On `clean4`'s layout the
same gate passed again: `signoff run --release` (SIGNOFF PASS, 29 checks,
1,170 s) and `make handoff` with both its checks (863 s).

## Targets and results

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
| throughput, `candidate_cycles` | at most 288 | 235.2 | sign-off `clean4`, `43fcd3c` |
| five carriers, `search_cycles` | at most 98,304 (100 us) | 60,916 | sign-off `clean4`, `43fcd3c` |
| bench on the RTL | 12 runs pass | 16 of 16 items | sign-off `clean4`, `43fcd3c` |
| equality with the RTL | proved | `rtl` and `equiv` pass; 5 of 15,821 register next states rest on 64 random runs of 20,000 cycles | sign-off `clean4`, `43fcd3c` |
| coverage | 90% lines and branches | 99.94% lines, 99.41% branches | sign-off `clean4`, `43fcd3c` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off `clean4`, `43fcd3c` |
| scan | 8 chains on `clk`, 1 on `pclk` | 9 chains, 12,852 flops, flushed by `scan_shift` on the final netlist | `clean4`, `43fcd3c` |

## Release 1.1

The change is specified in the interface and decoding algorithm chapters
and reviewed as DR16 to DR19 (`doc/design_review.rst`). The patch
`eco/antenna_selection.patch` holds the RTL, model, cases and bench of
1.1; `make eco_sources` applies it to a copy in `build/eco/src`, where the
patched bench passes its 12 runs (`make eco_bench`) and the patched cases
equal what the patched generator writes (`make eco_cases_check`). The
release 1.0 bench still passes on the release 1.0 RTL (`make bench`, in
CI). The ECO stage starts from the database that the same
`make signoff` has just signed off with the release 1.0 configuration.

Before and after the ECO, on `clean4`'s database (sign-off's figures;
trial 5, `runs/eco.rst`):

| figure | start (`clean4`) | after the ECO (trial 5) |
|---|---|---|
| setup, `func`, SS | +9.5 ps | +7.8 ps |
| setup, `shift`, SS | +741.1 ps | +735.1 ps |
| hold, `func` and `shift`, FF | +3.0 ps | +3.0 ps |
| hold, `func`, TT and SS | +9.2 ps, +17.0 ps | +8.7 ps, +16.4 ps |
| clock slew, TT | 57.4 ps | 57.3 ps |
| data slew, SS | 0.291 ns | 0.290 ns |
| static IR drop | 0.62% VDD, 0.85% VSS | 0.62%, 0.85% |
| power (workload, TT) | 58.10 mW | 58.12 mW |
| wire, vias | 672,481 um, 986,983 | 677,246 um, 996,778 |
| placed cells, utilization | 92,585, 48.30% | 92,774, 48.37% |

The ECO's own targets, set before each trial's sign-off run
(`signoff/epdcch_bd_eco.toml`):

| target | limit | trial 5 |
|---|---|---|
| cells added | at most 260 | 189 (16 scan flops, 1 buffer, 172 gates) |
| cells moved, cells removed | 0 | 0, 0 (fillers are not counted) |
| nets rerouted | at most 850 (300 before trial 1 showed that the route takes more) | 720 |
| cells resized | no target | 71 threshold-voltage swaps |

To rebuild release 1.0: `make signoff FLOW_CORES=12` from a clean
checkout, then `make handoff`. To rebuild release 1.1: the same
`make signoff`, which runs the ECO after release 1.0's sign-off
(`make eco_signoff`), then `make handoff_eco`.

## What is closed and what is open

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

Release 1.1, open:

- No `make signoff` from a clean checkout has built release 1.0 and the
  ECO in one run yet (about 4 h), so 1.1 has no sign-off, and the
  release run and `make handoff_eco` have run only on trial 5's layout,
  not on such a run's. The trials ran from the working tree
  on `clean4`'s database, one stage at a time where a stage changed.
- The detailed route of the ECO runs in a scratch design where the start
  layout's nets are held as special nets. The router does not report
  shorts between a held wire and a new cell, so held nets with M1 or M2
  within 72 nm of a new cell are routed again (386 in trial 5), and the
  legaliser keeps new cells off clock wires; that nothing else touches a
  new cell rests on sign-off's `lvs`, `routing` and `drc`, which passed.
- A stop of the router on DRT-1231 is handled by releasing the held nets
  around the pin and routing again, but no trial met it, so that path
  has not run.
- Setup at SS fell from +9.5 to +7.8 ps: the worst path now starts at
  `u_config/current_select[3]`, which also drives `cur_ant_sel`.
- The ECO leaves the 8 tie cells that fed the FIFO's bits 56 and 57 in
  place, unloaded.

Release 1.0, open and weak points:

- Margins are thin: hold +3.0 ps at FF, setup +9.5 ps at SS, clock slew
  57.4 ps against 60 at TT (run `clean4`; `clean3` gave +3.0, +7.3 and
  57.4 on the same flow inputs).
- The detailed router on 12 threads does not repeat its passes exactly:
  runs `clean3` and `clean4` printed the same figures at every stage up
  to global route and then differ in their routing, by 2.2 ps of setup slack and 67 um of
  wire. A rebuild of release 1.0 therefore matches its figures only to
  that degree.
- Detailed routing took 1 h 52 min and 39.9 GB in `clean4`, longer than
  at density 0.55 (1 h 22 min); the spread placement carries 11% more
  wire.
- There is no SDC limit on clock slew, so there is no project check of
  clock slew at every corner; sign-off judges it at TT only.
- The routed ECO's incremental detailed route was tried once, on `clean2`,
  and was stopped unconverged (1,015 markers at 40% of its first pass).
- CI (`.ci/run` on a fresh clone, empty HOME) passed on `3a01921` in
  1,055 s, under the 20-minute aim; on `2b389ce` it took 1,225 s. It
  also checks release 1.1's patched cases and runs its bench, and from
  `ac4ec1d` the ECO route's pin-stop test. The flow through placement is
  its longest part.

Three mutants survive; each changes nothing that the specification
defines at the ports (`doc/verification.rst`). Synthesis gives 88,923
cells, against the plan's 50,000 (`runs/first_synthesis.rst`). The design
is one flat level, so sign-off's timing is flat timing.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, generated cases up to date, `signoff` lock, design, bench and mutants, the flow through placement with its check, `signoff run --early` on the placed database, and the project's own checks on the placed design, each also on a planted bad input; for release 1.1 the patched cases, the patched bench and the ECO route's pin-stop test |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make synth floorplan place` | implementation stages, each saving its database under `build/flow` |
| `make cases` | regenerate `tests/cases` from the model |
| `make checks` | the project's own checks on the final layout (`make checks_placed` on the placed design) |
| `make signoff FLOW_CORES=12` | the flow to GDS (detailed routing takes about 1 h 45 min on 12 threads and 40 GB), the project's own checks and a full `signoff` run; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`: GDS, LEF abstract checked against the GDS, Liberty at SS, TT and FF, netlist with and without supplies, SPEF, standalone constraints and timing reports by mode and corner, in `build/handoff` (`doc/integration.rst`) |
| `make eco_bench`, `make eco_cases_check` | release 1.1's patched sources in `build/eco/src`: `signoff` lock, design and bench checks, and the patched cases against the patched generator |
| `make eco_route_blocked_check` | the ECO route's reading of a router stop on an unreachable pin (DRT-1231, DRT-0073), on a small block built from the platform's LEFs and the router logs in `tests/cases/eco` (in `make ci`) |
| `make eco_signoff` | release 1.1's ECO on the routed database of release 1.0 (`make signoff` runs it last), the project's own checks on the ECO layout and a full `signoff` run of `signoff/epdcch_bd_eco.toml` |
| `make handoff_eco` | after `make signoff`: the hand-off views of release 1.1 in `build/handoff_eco`, by the targets of `make handoff` on the ECO layout |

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
| `tests/cases/` | generated bench cases |
| `constraints/` | sign-off constraints of the `func` and `shift` modes |
| `flow/`, `scripts/` | ORFS configuration, hooks and checks |
| `signoff/` | `signoff` configurations (release 1.0, and the ECO of release 1.1) and the specification's limits |
| `eco/` | release 1.1: the RTL and bench patch, the ECO's scripts |
| `runs/` | run table, run records and layout pictures |
