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

The block is **not signed off**. A clean checkout of `c70f377`, resumed at
`1ba67c3` after a fix to the routing step's ECO hook, was taken through
`make signoff` to GDS and a whole `signoff` run in both modes (`func`
and `shift`), run `clean2` (`runs/second_pass.rst`, Clean-checkout run).
It ends SIGNOFF FAIL with 26 checks passing and three failing, each by
one or two pins, all listed in `signoff/pending`: hold at two tone inputs
(-7.0 ps at FF), one data slew (0.3239 ns against 0.32) and one clock slew
(63.7 ps at TT against 60). Figures are from that run unless a row names
another. The RTL was frozen at `27a579e` and changed once since, at
`c70f377`, with its reason (`runs/rtl_freeze.rst`).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz, WNS >= 0 | met in both modes at SS, TT and FF; worst setup +16.5 ps (func, SS) | sign-off `clean2`, `1ba67c3` |
| hold at every corner, both modes | >= 0 | missed at FF by 7.0 ps at `tone_data[9]` and 4.1 ps at `tone_data[7]` (open); +13.8 ps at SS | sign-off `clean2`, `1ba67c3` |
| APB clock | 100 MHz, asynchronous | constrained; crossings listed and passing | sign-off `clean2`, `1ba67c3` |
| uncertainty | 30 ps setup, 8 ps hold | in the constraints; `signoff` sdc check passes | sign-off `clean2`, `1ba67c3` |
| tone port | 660 ps in and out | in the constraints; timed in the slack check | sign-off `clean2`, `1ba67c3` |
| result port | 460 ps | in the constraints; timed in the slack check | sign-off `clean2`, `1ba67c3` |
| APB ports | 5 ns | in the constraints; timed in the slack check | sign-off `clean2`, `1ba67c3` |
| slew, clock and data | sign-off's limits | one clock pin at 63.7 ps (TT, limit 60) and one scan input at 0.3239 ns (SS, limit 0.32): missed (open) | sign-off `clean2`, `1ba67c3` |
| outline | 3:2, 46% starting utilization | die 253.342 x 170.236 um, core 249.264 x 166.050 um, 46.07% | floorplan, `runs/rtl_freeze.rst` |
| pins | tone west, result and APB east | as placed, held by `scripts/flow_check.tcl` | placement, `c70f377` |
| signal routing | M1 to M7 | routed on M2 to M7, 0 router markers, 592,733 um; `routing`, `drc` and `lvs` pass | sign-off `clean2`, `1ba67c3` |
| SLVT share | at most 28% of cells | 19.59% (`make checks` on the final layout) | final, `1ba67c3` |
| static IR drop | at most 2% per rail | 0.67% on VDD, 0.67% on VSS | sign-off `clean2`, `1ba67c3` |
| power | reported | 57.77 mW (workload, TT) | sign-off `clean2`, `1ba67c3` |
| exceptions on register file and ACS | none | none | sign-off `clean2`, `1ba67c3` |
| throughput, `candidate_cycles` | at most 288 | 235.2 | sign-off `clean2`, `1ba67c3` |
| five carriers, `search_cycles` | at most 98,304 (100 us) | 60,916 | sign-off `clean2`, `1ba67c3` |
| bench on the RTL | 12 runs pass | every run passes (bench check, 16 of 16 items) | sign-off `clean2`, `1ba67c3` |
| equality with the RTL | proved | `rtl` passes; 5 of 42,481 points rest on random cycles | sign-off `clean2`, `1ba67c3` |
| coverage | 90% lines and branches | 99.94% lines, 99.41% branches | sign-off `clean2`, `1ba67c3` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off `clean2`, `1ba67c3` |
| scan | 8 chains on `clk`, 1 on `pclk` | 9 chains, 12,852 flops, flushed by `scan_shift` on the final netlist | final, `1ba67c3` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the whole RTL at full size, frozen (`runs/rtl_freeze.rst`), the
self-checking testbench, mutants and coverage above their bars,
constraints for the `func` and `shift` modes, the flow to GDS from a
clean checkout with scan chains reordered by clock leaf after the tree,
detailed routing with no marker, the routing step's threshold-voltage ECO,
the power grid (static drop 0.67%), equality with the RTL, DRC and LVS,
the hand-off views (`make handoff`, run in the `clean2` checkout: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC), and the project's own scan-shift,
four-state, SLVT and utilization checks (`make checks`, passing on the
final layout, each seen failing on a planted bad input).

Open (each in `signoff/pending` with its figure):

- `slack`: hold at FF, -7.0 ps at `tone_data[9]` and -4.1 ps at `tone_data[7]`, in both modes. Their hold buffers are already the slowest flavour, so this needs a routed ECO that adds or swaps cells.
- `electrical`: one scan input (`u_gather/job_rnti[55]` SI) at 0.3239 ns against 0.32 at SS.
- `clocks`: one clock pin (`u_pilot/estimate_shift[3][10]`) at 63.7 ps against 60 at TT.
- The placement fills the core unevenly: the top-left quarter holds fill only (`runs/routed.png`).
- CI passed on `c4a0dd5` (code, flow and tests as in `1ba67c3`); later commits change records only.

Three mutants survive; each changes nothing that the specification
defines at the ports, as `doc/verification.rst` explains. The planned size
of about 50,000 cells does not hold: synthesis gives 88,931 cells in run
`clean2` (89,221 at the first synthesis, `runs/first_synthesis.rst`). The design is one flat level, so sign-off's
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
