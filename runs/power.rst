Power of release 2.0
====================

Power is sign-off's ``power_mw``: the final netlist with its extracted
parasitics at TT, with the activity of every pin from the workload run of
the locked testbench, plus the locked macro power (3.0 mW a tone bank,
1.5 mW a survivor bank, 0.8 mW an estimate bank, 16.6 mW in all) added to
every macro whatever it does. Two windows of the same run are measured.
The search window runs from the first beat to the last done record
(11,341.029 to 73,353.517 ns, ``signoff/epdcch_bd.toml``), and the idle
window from 200 cycles after the STALLS read that follows the last done
record to the end of the drain (73,761.667 to 75,596.171 ns,
``signoff/epdcch_bd_idle.toml``). ``scripts/power_windows.py`` reads both
from the workload run, which gives the same times on the rolled-in RTL
with and without the measures. ``scripts/power_breakdown.py`` splits a
run's figure into the parts below from its ``power/instances.tsv``; the
parts sum to ``power_mw`` to 0.01 mW, and the script fails otherwise.

Baseline
--------

The baseline is release 1.1's change rolled into the RTL with no power
measure (``3509feb``: the roll-in, the two windows, and the outline and
pins frozen at release 1.0's). It was built once from a clone with an
empty build folder, ``make gds FLOW_CORES=10`` (22:50 to 00:56, detailed
route 1 h 40 min), and signed off with both configurations side by side
at ``-j 4`` (47 min). Both runs end SIGNOFF FAIL on the same four checks,
none of which is about power:

- ``goals``: ``power_mw`` 59.452 mW against 43.0 in the search window,
  53.386 against 22.6 in idle, as expected before any measure.
- ``clocks``: clock slew 61.471 ps against 60 at TT, at
  ``u_decoder/u_result_out/g_slot[1].slot_q[58]`` (4 of 12,872 pins).
- ``electrical``: slew 0.3254 ns against 0.32 at FF on 12 pins of one
  net in ``u_gather`` (``net6645``, a BUFx10 driving 80 loads), which the
  flow repairs at SS only.
- ``record``: the figures differ from release 1.0's rows in
  ``runs/signoff.csv``, and the idle variant has no row yet.

Timing passed in every mode and corner: setup +15.5 ps (func, SS), hold
+3.1 ps (FF), port skew 47.1 ps against 50.9, mean clock arrival 428 ps at
SS; 656,445 um of wire and 0 router markers; bench, gatesim, equiv, lvs,
drc, coverage (99.94/99.42%) and mutants (28 of 30, 19 of 20) pass.

.. list-table:: Baseline breakdown, mW
   :header-rows: 1

   * - part
     - release 1.1, whole run (``clean5``)
     - baseline, search window
     - baseline, idle window
   * - fixed macro power (locked limits)
     - 16.60
     - 16.60
     - 16.60
   * - macro clock pins and inputs
     - 21.16
     - 21.16
     - 21.14
   * - macro leakage
     - 1.03
     - 1.03
     - 1.03
   * - registers (internal and output switching)
     - 6.19
     - 6.47
     - 5.44
   * - clock network (buffers, inverters, gates)
     - 8.64
     - 8.85
     - 7.48
   * - other logic
     - 4.21
     - 5.05
     - 1.32
   * - standard-cell leakage
     - 0.29
     - 0.29
     - 0.37
   * - sign-off ``power_mw``
     - 58.12
     - 59.45
     - 53.39
   * - window
     - 75,596 ns
     - 62,012 ns
     - 1,835 ns

In idle the baseline draws 90% of its search power: the macros' clock
pins (21.14 mW), the registers' clock pins and the clock tree (12.9 mW)
run at full rate whatever the block does, and only the data logic falls
(5.05 to 1.32 mW). The search window is 1.3 mW above the whole run,
because the run's first 11 us (APB configuration) and last 2 us are
quieter than the search.

Energy per subframe, with the search taking ``search_cycles`` (60,916
cycles, 61.967 us) and the block idle for the rest of 1 ms: 59.452 mW x
61.967 us + 53.386 mW x 938.033 us = 53.76 uJ, or 37.16 uJ without the
fixed macro power. Idle is 93% of it.

Measures and estimates
----------------------

The measures, their reasons and their estimated savings (19.95 mW in the
search window and 25.38 mW in idle, from flop counts and enable duty
cycles) are in ``rtl_freeze.rst`` (Release 2.0 power measures). The
macro clock gates are most of it: the breakdown shows 21.16 mW in the
macro clock pins, and the workload accesses a tone bank in about 7% of
the cycles, an estimate bank in 3% and a survivor bank in 68%. Taken from
the baseline, the estimate gives about 39.5 mW for the search (target
43.0) and about 28.0 mW for idle (target 22.6). The idle estimate counts
clock pins only; the clock tree below each closed gate (7.48 mW of
clock network in idle, mostly below the unit gates) stops too, which the
estimate leaves out and which the idle target needs.

Trial of the measures
---------------------

Trial ``trial20`` took ``8283fbf`` (all RTL measures, the tree scripts
that keep each macro gate, spare cells) from a clone with an empty build
folder towards ``make gds FLOW_CORES=8``. It was stopped in the first pass of
the detailed route, so it gives no sign-off power figure. The tree step
showed that the unit gates break the clock tree's balance:

- The tree builder takes every ICG clock pin as a macro sink, builds a
  tree of its own below each gate and does not balance the gated leaves
  against the free ones. The unit gates' clock pins arrive at about
  224 ps at SS and the registers behind them at about 830 ps, so a unit
  gate's enable, launched from those registers, has 637 ps less than a
  cycle (``u_decoder_clock_gate``). Setup before repair was -429.1 ps.
- Hold failed where data crosses between gated and free leaves
  (-148.4 ps at FF before repair), the port registers sat 97.5 ps from
  the mean arrival (limit 50.9), and an ICGx1 unit gate drove its
  subtree's root net at 133.4 ps of slew.
- Repair left setup at -61.5 ps and hold at -25.8 ps (FF), with hold
  buffers on the tone inputs (about 350 ps of delay cells, so the tone
  input paths miss setup by up to 135.6 ps on placement estimates).

A tree step with ``-balance_levels`` from the same placement gave the
same setup before repair (-429.1 ps) and was stopped. The gated design
therefore does not close with the unit gates at the root of their
subtrees. Two changes follow from the paths: the unit gates' enables
must be formed a cycle earlier (a registered enable, which the locked
bench and the gating bench then check), and each unit gate must sit
where its clock arrives with its leaves' (a gate cloned to each leaf
cluster of its group, or the gate's clock pin hung from the net above
the group's leaves, as the macro gates are), so that gated and free
leaves balance. Neither is done yet.

The nesting adds to the spread. The baseline's deepest leaves were at
517 ps at SS behind one level of gates (``u_traceback_gate`` at 243 ps),
while in the trial the registers behind a unit gate and a gate of their
own inside it (for example the add-compare-select gates inside
``viterbi`` inside ``decoder``) sit at about 830 ps. A gate whose enable
is the AND of its unit's enable and its own, with one ICG level under
the free tree, would keep the tree as shallow as the baseline's.

Trial ``trial21`` took the RTL with registered enables (``64d2097``, same
flow inputs as ``trial20``) from a clone with an empty build folder
through the tree step (``make cts FLOW_CORES=10``). The enables are no
longer the worst paths, and the rest of the picture is the tree's depth:

.. list-table:: Tree step, SS and FF on placement estimates
   :header-rows: 1

   * - figure
     - baseline (``3509feb``)
     - ``trial20`` (``8283fbf``)
     - ``trial21`` (``64d2097``)
   * - setup before repair
     - -56.8 ps
     - -429.1 ps
     - -333.1 ps
   * - setup after repair
     - +0.2 ps
     - -61.5 ps
     - -49.6 ps
   * - hold at FF after repair
     - +4.1 ps
     - -25.8 ps
     - -20.7 ps
   * - port skew at SS (limit 50.9)
     - not in this stage's report (47.1 ps at sign-off)
     - 97.5 ps
     - 105.7 ps

Mean clock arrival at SS by unit in ``trial21``: ``u_config`` 885 ps
(4,385 registers), ``u_tone_in`` 889, ``u_pilot`` 887, ``u_decoder``
817, ``u_gather`` 771, the tone bank read registers 919 to 952 ps, against
428 ps over the whole baseline. The tree builder does balance the free
leaves against the gated ones, but only by delaying every free leaf to
the depth of the gated subtrees (the unit gates' clock pins sit at 352 to
704 ps, each ICGx1 driving its subtree's root), and it leaves ``u_gather``
about 110 ps early. Hold then fails where ``u_gather`` launches into
``u_pilot`` (-62.9 ps at FF on ``u_pilot/written_count[4]`` before the
tone inputs' delay cells), setup on the tone inputs and on
``decoder_clock_enable_q`` (-79.6 and -57.8 ps), and a depth of 880 ps
costs 5% OCV on twice the baseline's latency. The tree must be made as
shallow as the baseline's: each gated register one ICG level below the
free tree (enables ANDed instead of gates nested), unit gates strong
enough to drive their subtree roots, and the tone inputs' budget kept
against a mean arrival that no longer moves by 450 ps.

``trial21`` went on through global route with no overflow (842,235 um):
setup -36.6 ps at SS and hold -23.1 ps at FF after the stage's repair,
130 tone inputs with a delay cell, port skew 100.8 ps. The clock pin of
an estimate bank's macro gate saw 123.7 ps of slew at SS: the gate hangs
on the net above a register leaf, and the post-tree sizing does not count
that pin among the sinks it sizes for.

A tree step from ``trial21``'s placement with the eleven unit gates sized
up to ICGx5 before the tree builder (a copy of ``flow/cts.tcl`` in the
build folder, not committed) gave setup -26.3 ps and hold -12.6 ps after
repair, and port skew 77.2 ps at SS (39.4 at FF), against -49.6 ps,
-20.7 ps and 105.7 ps with ICGx1. A stronger unit gate shortens its
subtree, but does not by itself bring the tree back to the baseline's
depth.

One gate level
~~~~~~~~~~~~~~

At ``4803649`` every gate inside a unit takes the free clock with its
unit's enable ANDed into its own (``runs/rtl_freeze.rst``, One gate
level), so no register is behind more than one gate. Run ``clean6``, a
clean-checkout ``make signoff FLOW_CORES=12`` of that commit, showed the
tree back at the baseline's depth:

.. list-table:: Tree step and global route, SS and FF on estimates
   :header-rows: 1

   * - figure
     - ``trial21`` (``64d2097``), tree step
     - ``clean6`` (``4803649``), tree step
     - ``clean6``, global route
   * - setup before repair
     - -333.1 ps
     - -268.4 ps
     -
   * - setup after repair
     - -49.6 ps
     - -0.2 ps
     - -0.1 ps
   * - hold at FF after repair
     - -20.7 ps
     - +4.3 ps
     - +4.9 ps
   * - port skew at SS (limit 50.9)
     - 105.7 ps
     - 30.7 ps
     - 22.7 ps
   * - worst clock pin slew at SS
     - 140.4 ps
     - 209.7 ps
     - 169.2 ps

The slew came from a change made with the gate level: a fixed cluster
diameter of 30 um (``-sink_clustering_max_diameter``), meant to shorten
the baseline's 63 um leaf. It turns off the tree builder's own choice of
cluster size, which then took clusters of up to 30 sinks, and left a
leaf 57 x 102 um wide under a configuration table's gate. ``clean6`` was
stopped at the start of detailed route and the option removed.

Tree-step trials then ran from ``clean6``'s placement (its ``3_place``
database, each trial in a build folder of its own, ``do-cts`` with the
flow files of the working tree), to choose where a macro gate joins the
tree and how a leaf that is too long for a BUFx16f is split:

.. list-table:: Tree-step trials on ``clean6``'s placement, after repair
   :header-rows: 1

   * - trial
     - macro gate's tap
     - long clock nets
     - setup SS
     - hold FF
     - worst clock slew SS
   * - A
     - nearest register's tap (as ``clean6``)
     - any net split, new buffer at its half's centre
     - -5.0 ps
     - -1.1 ps
     - 204.6 ps (input of a new buffer)
   * - B
     - nearest free net with a register or gate sink
     - leaves split, new buffer beside the first
     - -0.6 ps
     - +4.7 ps
     - 96.4 ps (a leaf buffer's input on an upper net)
   * - C
     - nearest free net with only register and gate sinks
     - leaves split, beside
     - -62.8 ps
     - -44.3 ps
     - 93.7 ps
   * - D
     - as C
     - any net split, beside
     - -62.8 ps
     - -43.3 ps
     - 84.2 ps
   * - E
     - as A
     - leaves split, beside
     - -62.8 ps
     - -40.7 ps
     - 117.4 ps (a macro gate's clock pin)
   * - F
     - as B, 12 threads instead of 3
     - as B
     - -0.6 ps
     - +4.7 ps
     - 96.4 ps

Port skew stayed between 21.8 and 23.9 ps at SS in every trial. In C, D
and E hold repair stalled on one endpoint for all its passes (RSZ-0064:
a tone bank's ``ce_in`` at -56.4 ps in C, a configuration table's scan
input at -53.8 ps in E) and left hold short across the block, with
setup at -62.8 ps on ``u_config/reg_read_data``. B repeats exactly at
another thread count (F), and ``9eb51d2`` committed it, with a delay
cell for every scan input that hold repair leaves under the flow's margin
(``flow/hold_cells.tcl``), after the tree and after global route, and a
report of the twenty worst clock pins after the tree's sizing.

Trial G, that commit from the same placement, stalled like C, D and E
(setup -62.8 ps, hold repair stopped at -69.7 ps on an estimate bank's
``wd_in[3]``; 678 scan inputs then took a delay cell). The one thing
that C, D, E and G share and B and F lack is that report: its slew
queries on every clock pin, placed between the sizing and
``repair_timing``, change what the repair finds, though they change no
cell. It now runs at the end of the tree step. So the failures of C, D
and E say nothing about their taps and splits, except for E's 117.4 ps
at a macro gate, which is a slew of the net itself; ``clean6``'s tap is
not used for that reason. Run ``clean8`` of ``9eb51d2`` was stopped in
placement.

The pins over 48 ps after the sizing (report of trial C, the same tree
but for the macro taps) are the clock port's own net (114.9 ps, set by
the port's driving cell), leaf buffers' inputs on the tree builder's
upper nets and about ten register clock pins on upper nets (up to
87.0 ps on a configuration table register), which the post-tree sizing
cannot help since their drivers are BUFx16f already.

Release run ``clean9``
----------------------

Run ``clean9`` is one clean-checkout ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record`` of ``4bb2e0f`` (05:08 to 08:26, the checkout
untouched and no stage by hand; detailed route 6,414 s, 7 passes, 0
markers). Both configurations end SIGNOFF FAIL on one check, ``clocks``:
five register clock pins see 66.741 ps of slew at TT against 60
(``u_config/active_table[0].value[808]`` the worst, on an upper net of
the tree driven by a BUFx16f). Every other check passes, the power goals
included, and ``record`` wrote its rows (not compared, as ``--record``
does). The project's own checks in the same make: ``scan_shift`` (9
chains, 12,887 flops), ``four_state``, ``slvt_share`` (22.19%) and
``utilization`` (45.76% at floorplan, 48.70% final) pass;
``gating_netlist`` failed on a fault of the check itself (the flow's
spare flops drive nothing, and the netlist names ``gold_seq``'s flag
after its port ``busy``). Fixed at ``515be84``, it passes on ``clean9``'s
final netlist (11 groups, the stream after 6,000 idle cycles and the held
record exact), run from that commit after the make. So release 2.0 is not
signed off by this run.

.. list-table:: Release 2.0 against the baseline
   :header-rows: 1

   * - figure
     - baseline (``3509feb``)
     - release 2.0 (``clean9``, ``4bb2e0f``)
     - target
   * - ``power_mw``, search window
     - 59.452 mW
     - 35.794 mW
     - at most 43.0
   * - ``power_mw``, idle window
     - 53.386 mW
     - 21.536 mW
     - at most 22.6
   * - ``power_mw``, whole workload run (``make power_whole``)
     - 58.228 mW
     - 33.300 mW
     -
   * - energy a subframe (search 61.967 us, idle 938.033 us)
     - 53.76 uJ
     - 22.42 uJ
     -
   * - the same without the fixed macro power
     - 37.16 uJ
     - 5.82 uJ
     -
   * - setup, func, SS
     - +15.5 ps
     - +5.9 ps (``u_gather/u_search_space/plan_ereg_high[25]``)
     - at least 0
   * - hold, FF
     - +3.1 ps
     - +3.0 ps (``u_tone_bank[2]`` ``wd_in[43]``)
     - at least 0
   * - port skew, SS (clk)
     - 47.1 ps
     - 25.3 ps
     - at most 50.9
   * - mean clock arrival, SS
     - 428 ps
     - 421 ps
     -
   * - clock slew, TT
     - 61.5 ps (fail)
     - 66.7 ps on 5 pins (fail)
     - at most 60
   * - data slew, FF
     - 0.3254 ns (fail)
     - pass
     - at most 0.32
   * - static drop
     - not recorded here
     - 0.42%
     - at most 2%
   * - wire, vias
     - 656,445 um
     - 742,412 um, 1,023,290
     -
   * - placed cells, utilization
     -
     - 94,110, 48.70%
     -
   * - ``candidate_cycles``, ``search_cycles``
     - 235.2, 60,916
     - 235.2, 60,916
     - no more than 1% above 1.1's
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.94/99.42%
     - 26 of 30, 20 of 20; 99.94/99.42%
     - 26 of 30, 14 of 20; 90%

.. list-table:: Breakdown, search window, mW
   :header-rows: 1

   * - part
     - baseline
     - release 2.0
     - saved
   * - fixed macro power (locked limits)
     - 16.60
     - 16.60
     - 0
   * - macro clock pins and inputs
     - 21.16
     - 3.52
     - 17.64
   * - macro leakage
     - 1.03
     - 1.03
     - 0
   * - registers (internal and output switching)
     - 6.47
     - 3.39
     - 3.08
   * - clock network (buffers, inverters, gates)
     - 8.85
     - 6.08
     - 2.77
   * - other logic
     - 5.05
     - 4.85
     - 0.20
   * - standard-cell leakage
     - 0.29
     - 0.32
     - -0.03
   * - sign-off ``power_mw``
     - 59.45
     - 35.79
     - 23.66

.. list-table:: Breakdown, idle window, mW
   :header-rows: 1

   * - part
     - baseline
     - release 2.0
     - saved
   * - fixed macro power (locked limits)
     - 16.60
     - 16.60
     - 0
   * - macro clock pins and inputs
     - 21.14
     - 0.00
     - 21.14
   * - macro leakage
     - 1.03
     - 1.03
     - 0
   * - registers (internal and output switching)
     - 5.44
     - 0.26
     - 5.18
   * - clock network (buffers, inverters, gates)
     - 7.48
     - 2.08
     - 5.40
   * - other logic
     - 1.32
     - 1.16
     - 0.16
   * - standard-cell leakage
     - 0.37
     - 0.40
     - -0.03
   * - sign-off ``power_mw``
     - 53.39
     - 21.54
     - 31.85

In idle the block draws 3.91 mW beyond the fixed macro power and the
macro leakage: 2.08 mW in the clock network (the free tree down to the
206 always-clocked flops and 495 gate clock pins, and the gates
themselves), 1.16 mW of other logic, 0.40 mW of leakage and 0.26 mW in
the registers. The idle target leaves 1.06 mW of margin.

The macro clock gates measure what was estimated for them (17.64 mW
against 17.63). The registers and the clock network together give 5.85
mW against 2.30 mW estimated for the read-register, unit, hold-register
and lane-input gates, since the estimate counted clock pins only and left
out the clock buffers below each closed gate. The other logic falls by
0.20 mW (the lane-input and read-register toggle cuts), and leakage rises
with the 1.5% more cells (spares, delay cells, split buffers).

Gates on timing paths, from ``clean9``'s sign-off reports: the worst
setup at a gate's enable is +22.0 ps at SS
(``u_config/shadow_table[4].shadow_register[21]``, from
``u_apb/reg_address[10]``, a configuration table gate of release 1.0),
then +28.8 ps at the result port's load gate from ``res_ready`` and
+49.3 ps at tone bank 3's macro gate from ``u_config/current_select[3]``;
the worst hold at a gate's enable is +56.4 ps at FF (a register-file
entry). The macros' clock edges at SS come 462 to 616 ps after the
source, 6 to 129 ps after their read registers' (tree step report
``4_cts_macro_clocks.rpt``), and the macro inputs close hold at +3.0 ps
at FF, the block's worst.

Spare cells: 102 groups of nine cells and two ties, 918 cells or 1.07%
of the 86,088 cells placed before them, 23.8 to 32.6 a 1,000 um2 of rows
in each tenth of the core (``spares.rpt``); ``runs/routed_2_0.png``
marks each group with a box.

The clock slew is the one miss. The post-tree sizing steps a driver up
until its loads see 48 ps at SS on estimates, but on the tree builder's
upper nets, driven by BUFx16f already, about ten register clock pins
stayed at 75 to 87 ps, and the leaf-only split of ``4bb2e0f`` did not
touch them; routed, the worst read 66.7 ps at TT. ``33dc630`` splits
every clock net on which a register, gate or macro clock pin is over the
target, the new buffer at the far half's centre. A tree-step trial of it
on ``clean9``'s placement (trial J; the placement is the same database
as ``clean6``'s) gave a worst register clock pin of 71.7 ps at SS on
estimates and the same setup and hold after repair (-0.6 ps and +4.3 ps
against -0.6 and +4.7). At ``clean9``'s ratio between the two (87.0 ps
at SS on estimates to 66.7 ps at TT routed) that is about 55 ps at TT,
not yet shown by a routed run. The same trial taken on through global
route (``do-5_1_grt`` in its build folder) read setup +0.4 ps, hold
+5.0 ps, port skew 22.8 ps, and a worst clock slew of 78.6 ps at SS over
all clock pins, a leaf buffer's input (``clean9``: -0.4 ps, +5.0 ps,
24.3 ps and 87.6 ps). The next clean-checkout run is of that commit or
a later one.

Trial J was then taken into detailed route in its build folder (10
threads, from 08:45). At 10:39 it was in its fourth pass with 55 markers
(26,036 after the first); it was stopped there for the end of the session,
so no routed or extracted figure of ``33dc630`` exists.

The whole-run figures (``make power_whole``, after the make: the
workload run of 75,596 ns at TT) are 58.228 mW for the baseline and
33.300 mW for ``clean9``.

Release run ``clean10``
-----------------------

Run ``clean10`` is one clean-checkout ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record`` of ``04f6062`` (the split of every slow clock net
of ``33dc630`` and the mends at the tone port's hold register,
``runs/hold_register.rst``), 16:49 to 20:47 on 2026-12-26 with the
checkout untouched. Synthesis took 4.0 min, global placement 7.6 min,
the tree step 4.0 min, global route 7.5 min and the routing step 2 h 23
min (detailed route 4,851 s to 0 markers, then its own repair: 55 cells
faster, 166 slower, 10 delay cells at the inputs of tone banks 1 and 3
and an incremental route of 3,672 s to 0 markers). The project's own
checks all pass: ``scan_shift`` (9 chains, 12,890 flops),
``four_state``, ``slvt_share`` (21.70% of 94,256 cells), ``utilization``
(45.79% at floorplan, 48.65% final) and ``gating_netlist`` (11 groups,
on the final netlist).

The clock split works: the worst register clock pin sees 37.7 ps of slew
at TT (``u_config/shadow_table[0]...value[13]``), against 66.7 ps in
``clean9`` and the limit of 60. The sign-off of ``signoff/epdcch_bd.toml``
ends SIGNOFF FAIL on one check, ``slack``: hold at FF misses by 3.751 ps
on four data inputs of tone bank 0 (7.8 ps in all), in both modes.

.. code-block:: text

   fail hold/func/FF: -0.003751 ns (at least 0), u_tone_in/tone_write_data[111]$_DFF_P_/QN to
        u_tone_bank[0].u_sram/u_macro/wd_in[111]; 4 of 26944 endpoints miss, by 0.007777 ns in all

The routing step's repair timed the inputs of tone bank 0 at or above 0
ps before its incremental route, and its last report after it reads the
same -3.8 ps as sign-off (``6_report``). The repair does not time the
block again after that route, which on this run took up nets beyond its
ten new cells (1,106 markers after the first pass). Every cell of the
worst path is already of the slowest flavour, so no swap mends it. Every
other check passes, the power goal included, and ``record`` wrote the
rows of ``runs/signoff.csv`` (not compared, as ``--record`` does).

The idle configuration's sign-off in the same make was killed by the
kernel's out-of-memory killer at 20:47, 21 minutes in, when the hold
repair below and two sign-off runs were started beside it (its process
held 12.6 GB). It has no verdict, and the idle figure of this layout is
not measured. Starting them beside it was a fault of the run's handling,
not of the make.

.. list-table:: ``clean10`` against ``clean9``
   :header-rows: 1

   * - figure
     - ``clean9`` (``4bb2e0f``)
     - ``clean10`` (``04f6062``)
     - target
   * - ``power_mw``, search window
     - 35.794 mW
     - 35.384 mW
     - at most 43.0
   * - setup, func, SS
     - +5.9 ps
     - +22.0 ps (``tone_data[16]`` to its capture flop)
     - at least 0
   * - hold, FF
     - +3.0 ps
     - -3.751 ps on 4 tone bank 0 inputs (fail)
     - at least 0
   * - clock slew, TT
     - 66.7 ps on 5 pins (fail)
     - 37.7 ps
     - at most 60
   * - port skew, SS (clk)
     - 25.3 ps
     - 28.5 ps
     - at most 50.9
   * - data slew, SS
     - pass
     - 0.2685 ns
     - at most 0.32
   * - static drop, VDD and VSS
     - 0.42%
     - 0.33%, 0.35%
     - at most 2%
   * - wire
     - 742,412 um
     - 642,226 um
     -
   * - synthesized cells (sign-off's count), final standard cells
     - not recorded, 94,110
     - 88,486, 94,256
     -
   * - ``candidate_cycles``, ``search_cycles``, ``level4_candidate_cycles``
     - 235.2, 60,916, not measured
     - 235.2, 60,916, 279.5
     - 288, 98,304, 288
   * - mutants, coverage
     - 26 of 30, 20 of 20; 99.94/99.42%
     - 26 of 30, 20 of 20; 99.94/99.42%
     - 85%, 70%; 90%

.. list-table:: Breakdown, search window, mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - part
     - ``clean9``
     - ``clean10``
   * - fixed macro power (locked limits)
     - 16.60
     - 16.60
   * - macro clock pins and inputs
     - 3.52
     - 3.52
   * - macro leakage
     - 1.03
     - 1.03
   * - registers (internal and output switching)
     - 3.39
     - 3.38
   * - clock network (buffers, inverters, gates)
     - 6.08
     - 5.81
   * - other logic
     - 4.85
     - 4.73
   * - standard-cell leakage
     - 0.32
     - 0.31
   * - sign-off ``power_mw``
     - 35.79
     - 35.38

Hold repair of ``clean10``
--------------------------

The routing step's repair (``flow/eco.tcl``) swaps flavours, inserts a
delay cell at each input below 0 ps and routes the new cells
incrementally, but does not time the block after that route. The stage
``make hold_eco`` does the rest on the routed database: it starts from
the route's database before fill (``5_2_route.odb``), runs
``eco/repair.tcl`` on the flow's extraction (flavour swaps within 3 ps,
then a delay cell at each input still below 0 ps), routes the touched
nets in a scratch design with every other net held, as the functional
ECO of release 1.1 does, and fills and writes the final database, report
and GDS of the ``eco`` variant. ``signoff/epdcch_bd_hold.toml`` and
``signoff/epdcch_bd_hold_idle.toml`` judge that layout in the two power
windows, with a ``[frozen]`` table against ``clean10``'s final database.

It ran on ``clean10``'s build from a clone of ``cf24d4a`` whose build
folder was ``clean10``'s. The first attempt, from ``a97515f``, crashed
(signal 11 in ``sta::Properties::getProperty``) right after its first
delay cell: the loop read the next path end from a ``find_timing_paths``
result that the insertion had invalidated. Release 1.1's ECO had no cell
to insert, so that code had never run. ``cf24d4a`` lists the short
endpoints first. The second attempt:

.. code-block:: text

   [INFO FLW-0991] hold round 0: 23 endpoints short of 3 ps, 1 cells slower
   [INFO FLW-0958] u_tone_bank[0].u_sram/u_macro/wd_in[111]: hold -3.8 ps, ... (HB1xp67_ASAP7_75t_R) gives 17.8 ps, setup 528.3 ps
   [INFO FLW-0958] u_tone_bank[0].u_sram/u_macro/wd_in[1]: hold -1.7 ps, ... gives 19.3 ps, setup 533.8 ps
   [INFO FLW-0958] u_tone_bank[0].u_sram/u_macro/wd_in[113]: hold -1.3 ps, ... gives 22.0 ps, setup 515.9 ps
   [INFO FLW-0958] u_tone_bank[0].u_sram/u_macro/wd_in[0]: hold -1.0 ps, ... gives 19.7 ps, setup 534.6 ps
   [INFO FLW-0986] detailed route of 48 nets took 34 s
   [INFO FLW-0987] 0 router markers left

The own checks on the repaired layout: ``eco_checks`` ran with
``scan_shift`` failing for want of the chain report in the variant's
reports (``d91de13`` now copies it), and ``scan_shift`` then passed when
run by hand with the copied report (9 chains, 12,890 flops);
``four_state``, ``slvt_share`` (21.70% of 94,260 cells), ``utilization``
(48.65%), the flow check and ``gating_netlist`` passed.

``signoff run signoff/epdcch_bd_hold.toml -j 5 --record`` ended SIGNOFF
PASS (29 checks): 4 cells added, 1 resized, 0 moved or removed, 9 nets
routed again, hold at FF +0.096 ps (tone bank 1 ``wd_in[119]``, not below
0 ps on the flow's extraction, so not repaired), setup at SS +22.0 ps,
clock slew 37.7 ps at TT, power 35.384 mW, the frozen ports, placement,
pins, pin order and outline unchanged. The 20 control mutants drew the
ACS unit's reset term, which survived (19 of 20, bar 70%).

``signoff run signoff/epdcch_bd_hold_idle.toml -j 8 --record``, run after
it, ended SIGNOFF PASS (29 checks) with 21.377 mW in the idle window
(target 22.6). Its control draw did not hold the ACS mutant: 20 of 20.
``make power_whole`` on ``clean10``'s layout before the hold stage gives
32.932 mW over the whole workload run (33.300 mW in ``clean9``). With
61.967 us of search and the rest of the 1 ms subframe idle, a subframe
takes 35.384 x 0.061967 + 21.377 x 0.938033 = 22.25 uJ, or 5.65 uJ
without the 16.6 mW of fixed macro power (``clean9``: 22.42 and 5.82 uJ;
baseline 53.76 and 37.16 uJ).

On the same layout, ``signoff run signoff/epdcch_bd_hold.toml --release
-j 6 --out build/signoff/hold_release`` ended SIGNOFF PASS (30 checks,
``record`` 18 of 18 against the rows that the first run wrote), and
``make handoff_hold`` wrote the views beside it, with both of its checks
passing (standalone constraints within 0.5 ps in every mode and corner,
hold at FF 0.096 ps both ways; the LEF agrees with the GDS).
