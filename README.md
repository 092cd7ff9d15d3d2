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

![placed layout](runs/placed.png)

The block is **not signed off**. The design is placed (picture above,
commit `fc9cd84`), and the clock tree and global route are done with
setup and hold met in the flow's own timing (`8981b27`). Detailed routing
was stopped in its second iteration with 18,252 markers, mostly on M2
(`runs/detailed_route.rst`), so the GDS and the whole sign-off run are
open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz, WNS >= 0 | WNS +0.5 ps, TNS 0 after clock tree and global route (flow timing, not sign-off) | global route, `8981b27` |
| hold at SS and FF | >= 0 | +30.7 ps (SS), +14.9 ps (FF) after global route (flow timing) | global route, `8981b27` |
| APB clock | 100 MHz, asynchronous | constrained, no violation after placement | placement, `fc9cd84` |
| uncertainty | 30 ps setup, 8 ps hold | in the constraints, `signoff` sdc check passes | early run, `fc9cd84` |
| tone port | 660 ps in and out | in the constraints; every port path at least +39.7 ps after placement | placement, `fc9cd84` |
| result port | 460 ps | worst path +39.7 ps (`res_valid`) after placement | placement, `fc9cd84` |
| APB ports | 5 ns | in the constraints, no violation | placement, `fc9cd84` |
| outline | 3:2, 46% starting utilization | 249.4 x 166.1 um core, 46.1% | floorplan, `fc9cd84` |
| pins | tone west, result and APB east | as placed, held by `scripts/flow_check.tcl` | placement, `fc9cd84` |
| signal routing | M1 to M7 | global route on M2 to M7 with no overflow; detailed route unfinished | detailed route, `8981b27` |
| SLVT share | at most 28% of cells | 24.1% after placement | placement, `fc9cd84` |
| static IR drop | at most 2% per rail | not signed off; a vectorless estimate on the global-routed database gave 13% worst case | global route, `8981b27` |
| exceptions on register file and ACS | none | none; `signoff` exceptions check passes | early run, `fc9cd84` |
| throughput, `candidate_cycles` | at most 288 | 235.2 | bench, `27a579e` |
| five carriers, `search_cycles` | at most 98,304 (100 us) | 60,916 | bench, `27a579e` |
| bench on the RTL | 12 runs pass | 12 of 12 | bench, `1d8c8ac` |
| coverage | 90% lines and branches | 99.9% lines, 99.4% branches | coverage, `1d8c8ac` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants, `098e477` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the whole RTL at full size, the self-checking testbench with all twelve
runs passing, mutants and coverage above their bars, constraints for the
`func` and `shift` modes, and the flow through placement with timing met
at the slow corner with ideal clocks.

Also closed: the project's own scan-shift, four-state, SLVT and
utilization checks (`make checks`, on the placed design in CI), each seen
failing on a planted bad input.

Open: detailed routing, the GDS and the whole `signoff` run (listed in
`signoff/pending`), sign-off timing with extracted parasitics, IR drop,
and RTL freeze. Three mutants survive; each
changes nothing that the specification defines at the ports, as
`doc/verification.rst` explains. The planned size of about 50,000
cells does not hold: synthesis gives 89,221 cells (`runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, generated cases up to date, `signoff` lock, design, bench and mutants, the flow through placement with its check, `signoff run --early` on the placed database, and the project's own checks on the placed design, each also on a planted bad input |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make synth floorplan place` | implementation stages, each saving its database under `build/flow` |
| `make cases` | regenerate `tests/cases` from the model |
| `make checks` | the project's own checks on the final layout (`make checks_placed` on the placed design) |
| `make signoff` | the flow to GDS, the project's own checks and a full `signoff` run |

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
| `signoff/` | `signoff` configuration and the specification's limits |
| `runs/` | run table, run records and layout pictures |
