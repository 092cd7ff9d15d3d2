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

The block is **not signed off**. It is routed with no router marker and
taken to GDS, and a whole `signoff` run has been made on it in both modes
(`func` and `shift`); what it still misses is listed in `signoff/pending`
and below. Figures are from commit `ccd067a` (`runs/second_pass.rst`,
sign-off run `full3`) unless a row names another run. The RTL is frozen at
`27a579e` (`runs/rtl_freeze.rst`).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz, WNS >= 0 | met in both modes at SS, TT and FF (slack check passes; flow's final step: +10.0 ps at SS) | sign-off `full3`, `ccd067a` |
| hold at every corner, both modes | >= 0 | met in both modes at every corner (slack check passes; flow's final step: +3.1 ps at FF) | sign-off `full3`, `ccd067a` |
| APB clock | 100 MHz, asynchronous | constrained; crossings listed and passing | sign-off `full3`, `ccd067a` |
| uncertainty | 30 ps setup, 8 ps hold | in the constraints; `signoff` sdc check passes | sign-off `full3`, `ccd067a` |
| tone port | 660 ps in and out | in the constraints; timed in the slack check | sign-off `full3`, `ccd067a` |
| result port | 460 ps | in the constraints; timed in the slack check | sign-off `full3`, `ccd067a` |
| APB ports | 5 ns | in the constraints; timed in the slack check | sign-off `full3`, `ccd067a` |
| outline | 3:2, 46% starting utilization | die 253.5 x 170.4 um, core 249.4 x 166.1 um, 46.1% | floorplan, `runs/rtl_freeze.rst` |
| pins | tone west, result and APB east | as placed, held by `scripts/flow_check.tcl` | placement, `fc9cd84` |
| signal routing | M1 to M7 | routed on M2 to M7, 0 router markers, 590,668 um | detailed route, `4b54fcd` |
| SLVT share | at most 28% of cells | 22.77% (`make checks` on the final layout) | final, `ccd067a` |
| static IR drop | at most 2% per rail | 2.87% on VDD, 2.63% on VSS: missed (open) | sign-off `full3`, `ccd067a` |
| power | reported | power check passes (figure in runs/signoff.csv) | sign-off `full3`, `ccd067a` |
| exceptions on register file and ACS | none | none | sign-off `full3`, `ccd067a` |
| throughput, `candidate_cycles` | at most 288 | 235.2 | bench, `27a579e` |
| five carriers, `search_cycles` | at most 98,304 (100 us) | 60,916 | bench, `27a579e` |
| bench on the RTL | 12 runs pass | 12 of 12 | bench, `27a579e` |
| coverage | 90% lines and branches | 99.9% lines, 99.4% branches | coverage, `1d8c8ac` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants, `098e477` |
| scan | 8 chains on `clk`, 1 on `pclk` | 9 chains, 12,859 flops, flushed by `scan_shift` on the final netlist | final, `ccd067a` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the whole RTL at full size, frozen (`runs/rtl_freeze.rst`), the
self-checking testbench with all twelve runs passing, mutants and
coverage above their bars, constraints for the `func` and `shift` modes,
the flow to GDS with scan chains reordered by clock leaf after the tree,
detailed routing with no marker, the routing step's threshold-voltage ECO
on extracted parasitics, and the project's own scan-shift, four-state,
SLVT and utilization checks (`make checks`, passing on the final layout,
each seen failing on a planted bad input).

Open (each in `signoff/pending` with its figure, or below):

- `ir`: the routed layout of `ccd067a` drops 2.87% (VDD) and 2.63% (VSS) against 2%, at the estimate banks. The grid of `b590f77` gives those banks their own M5 to M7 straps and puts M8 and M9 every 10.8 um; with only the grid rebuilt on that layout, sign-off's drop analysis reads 0.87% and 1.04% (`runs/second_pass.rst`, Static drop). A routed layout with this grid comes from the clean-checkout run, not yet finished.
- `rtl`: 1,359 next states and 41 SRAM inputs were not proved equal to the RTL in `full3`, because synthesis regrouped register arrays under other names, re-encoded an FSM and tied six always-1 register bits to a constant (`runs/second_pass.rst`, Comparison with the RTL). `c70f377` maps the arrays before synthesis, keeps the FSM encodings and removes those six bits from the RTL (`runs/rtl_freeze.rst`); the bench passes on the changed RTL, and a synthesis-only trial of the check passed. A routed layout of it comes from the second clean-checkout run, not yet finished, so the row has left `signoff/pending` ahead of that run.
- Last whole run `full3` on `ccd067a`: 25 checks pass; exceptions failed only on its stale pending row (since removed); open: rtl, ir.
- Clean-checkout runs: the one from `a36e357` (new grid, old synthesis) was stopped by hand in detailed routing, since two detailed routes do not fit in the machine's memory. The one from `c70f377` (new grid and the rtl fix) routed with 0 markers after 8 iterations (592,733 um, 976,328 vias), but the routing step then stopped in the ECO hook, which had never run inside the ORFS routing step before (a variable its procedures share was local there); the route was lost with it. `1ba67c3` fixes the hook, and the same checkout is routing again from its global route. The routed figures above come from the incremental build.
- CI passed on `e85fd3a`.

Three mutants survive; each changes nothing that the specification
defines at the ports, as `doc/verification.rst` explains. The planned size
of about 50,000 cells does not hold: synthesis gives 89,221 cells
(`runs/first_synthesis.rst`). The design is one flat level, so sign-off's
timing is flat timing (`doc/verification.rst`, Timing).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, generated cases up to date, `signoff` lock, design, bench and mutants, the flow through placement with its check, `signoff run --early` on the placed database, and the project's own checks on the placed design, each also on a planted bad input |
| `make bench` | `signoff` design and bench checks on the RTL |
| `make synth floorplan place` | implementation stages, each saving its database under `build/flow` |
| `make cases` | regenerate `tests/cases` from the model |
| `make checks` | the project's own checks on the final layout (`make checks_placed` on the placed design) |
| `make signoff FLOW_CORES=10` | the flow to GDS (detailed routing takes about 1 h 35 min on 10 threads and 36 GB), the project's own checks and a full `signoff` run |
| `make handoff` | after the flow: GDS, LEF abstract, Liberty timing views at the slow and fast corners, netlist, SPEF and the `func` and `shift` constraints in `build/handoff` |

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
