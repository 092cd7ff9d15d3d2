Closure of the first pass
=========================

Run ``clean2`` ended SIGNOFF FAIL on three checks, each by one or two pins:
hold at two tone inputs at FF, one data slew at a scan input and one clock
slew at TT (``second_pass.rst``, Clean-checkout run). This record gives the
cause of each, the change made for it, the trials that decided the changes
and the clean-checkout run that followed.

Hold at the tone inputs
-----------------------

The worst path, ``tone_data[9]`` into ``u_tone_in/capture_data[9]`` at FF,
was read on the global-route database of ``clean2`` with the router's
estimates and on its final database with the final SPEF, both with the
flow's constraints (``5_1_grt.sdc``, ``6_final.sdc``).

.. list-table::
   :header-rows: 1

   * - at FF, hold
     - global route (estimates)
     - final (extracted)
     - step
   * - reference register (mean arrival), early
     - 239.5 ps
     - 212.7 ps
     -
   * - capture register ``capture_data[9]``, late
     - 294.8 ps
     - 277.9 ps
     -
   * - capture after reference
     - 55.4 ps
     - 65.1 ps
     - +9.8 ps
   * - data path (port, ``HB4xp67``, ``BUFx2``, wire)
     - 75.8 ps
     - 68.6 ps
     - -7.3 ps
   * - of which the net into the register's D pin
     - 14.6 fF, 10.8 ps
     - 8.5 fF, 6.1 ps
     - -4.7 ps
   * - library hold time
     - 1.6 ps
     - 2.7 ps
     - +1.1 ps
   * - slack
     - +10.9 ps
     - -7.2 ps
     - -18.1 ps

Three things moved together. The capture registers of the tone port sit on
the ungated register tree, which arrives 34 ps (FF) to 46 ps (SS) after the
mean arrival that the port budgets count from, and with 5% OCV on both
clock paths the hold check needs about 70 ps of data delay at FF. That
offset grew by 9.8 ps once the clock wires were extracted. The router's
estimate of the input buffer's output net was 6 fF too high, which had
given the path 4.7 ps of delay that the routed net does not have. The
5 ps hold margin of the flow covered a third of the 18.1 ps step.

The same window limits the repair. One picosecond of hold delay at FF is
about 2.5 ps at SS, and the tone paths have about 120 ps of setup slack at
SS, so a hold target much above the specification's cannot be met without a
setup miss. A first trial that repaired every port input against an input
delay 20 ps earlier than the budget's left 1,791 endpoints failing the
flow's target at the tree step and 27.8 ps short on the worst tone input
(``RSZ-0064``), since repair_timing leaves an endpoint alone when it cannot
reach the margin.

The change has three parts. The flow's copy of the constraints starts
every port input (``tone_*``, ``res_ready``, ``apb_*``, ``scan_in*``) 15 ps
early (``FLOW_PORT_HOLD_MARGIN``), which sign-off's copy does not see.
After the tree step's repair, each port input still short of the flow's
5 ps margin takes one delay cell in front of its register (``HB1xp67`` to
``HB4xp67``, the smallest that reaches the margin while 30 ps of setup
slack remain at SS). The global-route step does the same on the router's
estimates and routes the new nets incrementally.

The trials decided the figures. With a 10 ps margin and cells after the
tree only (trial ``tree3``), 32 tone inputs took a cell (27 of them
``HB2xp67``) and the worst hold slack at FF on the flow's constraints went
from -2.7 ps to +3.2 ps. At global route, though, ``tone_data[101]`` read
-4.6 ps on the flow's constraints, +5.4 ps against the budget: the router's
estimates had taken about 10 ps from it, and ``clean2`` had lost another
18 ps to extraction on such a path. The margin went to 15 ps and the
global-route step got its own pass (trial ``tree4``, on ``tree3``'s tree).
There seven tone inputs took an ``HB2xp67`` (``tone_data[101]`` from
-4.7 ps to +6.3 ps on the flow's constraints, setup slack 71.7 ps at SS),
and the step ended with hold at +5.0 ps at FF and setup at +3.0 ps at SS.

The routing step also gained a second ECO stage (``flow/eco_insert.tcl``).
After the threshold-voltage swaps, any register or macro input that still
misses hold on the extracted parasitics takes a delay cell at its pin, the
new cells are legalised with every other cell locked, the changed nets lose
their wires, and the global and detailed routers run incrementally. Tried
on the routed database of ``clean2``, it found the four tone inputs below
3 ps and gave each an ``HB2xp67`` (-7.2 ps to +11.8 ps on the session's
timing, setup slack 73 ps). The detailed route after it did not behave as
an incremental one: it revisited the whole block, reached 40% of its first
pass after about 40 minutes on a shared machine with 1,015 markers open,
and was stopped there. The stage therefore acts only on endpoints that
actually miss (below 0 ps), as the last resort; the port margin above is
meant to leave it nothing to do.

The delay cells cost setup. In the clean-checkout run, the cells that the
global-route step put at the tone inputs (``HB3xp67`` on
``capture_data[2]`` and ``[4]``, chosen with 41 ps of setup slack on the
session's timing before legalisation) left those paths at -12.4 ps and
-11.0 ps at SS on the router's estimates, since the input buffer's net to
the legalised cell came out at 12.6 fF. The routed threshold-voltage ECO
can mend such a path by a faster flavour, but it refused any swap that
lowered hold slack below 3 ps on the flow's constraints, which are 15 ps
stricter on port inputs than the budget. From ``eb57116`` the ECO judges
the 372 buffers and delay cells that carry a port input alone, and the hold
endpoints of port paths, against the budget itself. The clean-checkout run
took that commit during its detailed route, before the ECO read it.

Clock slew at the SRAM leaves
-----------------------------

The failing pin, ``u_pilot/estimate_shift[3][10]``, sits on
``clknet_leaf_427_clk_regs``, the leaf that the SRAM ``u_est_bank[1]``
had joined after the tree. The flow holds the SRAM clock pins back from
the tree builder and hangs each on the leaf of its nearest register, but
the pin's 25 fF doubled that leaf's load (BUFx8, 33.6 fF in all), and no
step resized its driver. Read on ``clean2``'s final layout with the TT
SPEF, the leaves that took an SRAM were the three worst:

.. list-table::
   :header-rows: 1

   * - clock pin (run ``clean2``, final)
     - TT
     - SS
   * - ``u_pilot/estimate_shift[3][10]`` (leaf with ``u_est_bank[1]``)
     - 63.7 ps
     - 80.4 ps
   * - ``u_decoder/u_viterbi/survivor_data[26]`` (leaf with ``u_surv_bank[1]``)
     - 53.1 ps
     - 70.3 ps
   * - ``u_pilot/ring[0][54]`` (leaf with ``u_tone_bank[3]``)
     - 48.6 ps
     - 66.2 ps
   * - worst pin on a leaf without an SRAM (``u_decoder/traceback_bank_q``)
     - 44.8 ps
     - 50.0 ps
   * - pins over 60 ps, all on the leaves of SRAMs
     - 1 of 13,324
     - 48 of 13,324

Each SRAM now takes a BUFx12 of its own, driven from the net above its
register's leaf buffer and placed beside it, so that it arrives with that
leaf and loads no register leaf. After the tree, every buffer whose clock
sinks see more than 48 ps at the slow corner on the placement estimates is
sized up one step (BUFx4, BUFx8, BUFx12, BUFx16f): 4 of 2,154 drivers at
density 0.55 and 16 of 2,171 at 0.45. The specification's limit is 60 ps
at TT; the slow corner is reported but not bound by it, and its figures
on the final layout are in the clean-checkout run below.

Data slew at a scan input
-------------------------

The chains are reordered by clock leaf after the tree, and the tree step
then repaired timing only. The new shift nets were first repaired for slew
by the global-route step, on the router's estimates and to the limit
itself, and one (``u_gather/job_rnti[55]`` scan input) reached 0.3239 ns
against 0.32 once extracted. Electrical repair now runs at the start of
the global-route step, on the tree step's database as written, and
``SLEW_MARGIN`` and ``CAP_MARGIN`` of 10% apply to every repair. A first
try ran the repair in the tree step's own session, right after the
reorder, and the tool stopped there with signal 11 in
``dbModITerm::getParent`` under ``repair_design``; reading the database
afresh in the next step avoids it.

Placement density
-----------------

At ``PLACE_DENSITY`` 0.55 the placer packed the cells (40% of the free
area) into three quarters of the core and left its top-left quarter empty
(``placed_density_055.png``). At 0.45 the cells cover the core
(``placed_density_045.png``), with gaps only in the channels between the
west SRAM banks. The two were compared at global route with the same
closure changes and a port margin of 20 ps (trials ``tree1`` and
``tree2``); ``tree3`` is the final setting.

.. list-table::
   :header-rows: 1

   * - trial
     - density
     - setup at the tree step (SS)
     - setup at global route (SS)
     - wire (global route)
     - M2 / M3 use
     - overflow
   * - ``tree1``
     - 0.55
     - -2.6 ps
     - +0.3 ps
     - 761,135 um
     - 46.0% / 32.9%
     - 0
   * - ``tree2``
     - 0.45
     - +0.7 ps
     - +4.8 ps
     - 843,027 um
     - 53.7% / 37.4%
     - 0
   * - ``clean2`` (before the changes)
     - 0.55
     - -3.7 ps
     - +2.7 ps
     - 758,064 um
     - 45.3% / 32.0%
     - 0

The spread placement holds timing better, at 11% more wire, and its port
registers sit 13.6 ps (FF) and 25.0 ps (SS) from the mean arrival on the
router's estimates, against a limit of 50.9 ps. M2 carries more wire in
total but over the whole core, where the packed placement had put all of
the first route's markers in its dense region. Density 0.45 was taken.

Clean-checkout run ``clean3``
-----------------------------

A fresh clone of ``6bb0bb4`` with an empty build folder ran
``make signoff FLOW_CORES=12 SIGNOFF_ARGS="--record --release"``, started
at 23:09. During its detailed route the checkout was advanced to
``eb57116``, whose only changes that the run reads later are the routing
step's ECO scripts (``flow/eco.tcl`` and ``flow/eco_insert.tcl``, see
above) and the hand-off targets, which ``make signoff`` does not run;
every stage before the ECO
read the same files at both commits, so the layout is that of
``eb57116``. The make ended with the layout built and ``make checks``
passing, then stopped at the sign-off command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A second ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in the same
checkout found every flow stage up to date (only the GDS merge ran again),
passed ``make checks`` and ran ``signoff``::

    SIGNOFF PASS epdcch_bd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tree step
     - 47 port inputs took a delay cell; setup -4.4 ps, hold +3.2 ps (flow's constraints)
   * - global route
     - no overflow; 25 port inputs took a delay cell; setup -12.4 ps on the router's estimates (tone inputs behind ``HB3xp67`` cells), hold +5.0 ps
   * - detailed route
     - 24,786, 2,912, 1,659, 84 and 0 markers in five passes; 1 h 44 min with the ECO, 40.3 GB
   * - extracted, before the ECO
     - setup -17.5 ps, hold -3.3 ps (flow's constraints)
   * - routed ECO
     - 37 cells faster for setup (10 endpoints), 19 slower for hold (29 endpoints); no delay cell needed
   * - final (flow)
     - setup +6.0 ps, hold +2.3 ps at FF (flow's constraints)
   * - own checks
     - scan_shift 9 chains, 12,852 flops; four_state; SLVT 19.45%; utilization 46.07% / 48.30%
   * - sign-off
     - setup +7.3 ps (func, SS); hold +3.0 ps (FF), +8.5 ps (TT), +16.9 ps (SS); clock slew 57.4 ps at TT; data slew 0.286 ns at SS; port skew 25.8 ps (limit 50.9); drop 0.62% / 0.85%; 58.10 mW

Against ``clean2``, the three failing items now pass: hold at FF
(-7.0 ps to +3.0 ps), the data slew (0.3239 ns to 0.286 ns worst) and the
clock slew (63.7 ps to 57.4 ps worst). Setup at SS fell from +16.5 ps to
+7.3 ps, the cost of the delay cells on the tone inputs. The worst clock
pin is now an ordinary register leaf, 2.6 ps under the limit, so the
leaf sizing after the tree (threshold 48 ps at SS on estimates) leaves
less margin than its trial suggested. Detailed routing needed five passes
against eight, but each pass was longer, and the step took 22 minutes
more than ``clean2``'s.

The run's figures are in ``signoff.csv`` (written by this run with
``--record``), its worst paths by mode and corner in ``signoff_paths.txt``
and its layout in ``routed.png``.

Hand-off views and release run
------------------------------

In the ``clean3`` checkout (``eb57116``), after its sign-off run,
``make handoff`` found the layout in place and wrote the views in 897 s
(the flow did not run again). Its two checks passed::

    mode   corner     setup standalone      hold standalone  ports  largest
    func   SS         7.307      7.307    16.852     16.852    318    0.000
    func   FF       168.712    168.712     3.011      3.011    318    0.000
    shift  FF       884.523    884.523     3.011      3.011    318    0.000
    standalone constraints within 0.5 ps of the committed ones
    LEF agrees with the GDS: 320 signal pins on their floorplan sides, VDD 38 straps, VSS 39 straps on M8 and M9, M1 to M7 obstructed

The release run, ``signoff run signoff/epdcch_bd.toml --release --out
build/signoff/release -j 10`` on the same layout, compared its figures
with the record that the sign-off run had written and took 1,188 s::

    SIGNOFF PASS epdcch_bd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release checks ran on the same layout and record as the sign-off
run, and record passed within its 2% against them. The failing-input runs
of the two hand-off checks (``handoff_sdc_fails``, ``handoff_lef_fails``)
were first run on run ``clean2``'s views. On ``clean3``'s views, run later
from the ``eb57116`` checkout, ``handoff_lef_fails`` passed (the LEF with
``clk`` moved to M4 failed with two ``FAIL pin clk`` lines), and
``handoff_sdc_fails`` failed: the comparison did fail on the lowered hold
budget, but only on the port's own line::

    FAIL func FF tone_data[9] hold: 27.428 against 22.428 ps

while the target looked for the worst-hold line, which stays at 3.011 ps
on another path in this layout (on ``clean2`` the tone input was the worst
path, so both lines failed). The target now looks for the planted port's
line; run again with that recipe on the same views, it passed.

Repeat clean-checkout run ``clean4``
------------------------------------

Run ``clean3`` left one thing undone: its checkout moved during the run and
its sign-off came from a second make. Run ``clean4`` is one uninterrupted
make of one commit: a fresh clone of ``43fcd3c`` with an empty build
folder ran ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from 04:01
to 06:51 (2 h 50 min). The checkout was not touched; the only other job
on the machine, the hand-off fail demonstrations on ``clean3``'s views
(2 threads, 90 s), ran during synthesis, and nothing ran beside the
detailed route. ``43fcd3c`` reads the
same flow inputs as ``eb57116``: the two differ in records, the README and
two comment lines (``flow/config.mk``, ``flow/eco_insert.tcl``). The make
ended::

    SIGNOFF PASS epdcch_bd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rc=0

.. list-table::
   :header-rows: 1

   * - step
     - ``clean4``
     - ``clean3``
   * - synthesis to global route
     - 26 min; the tree step and global route print the same figures as ``clean3``
     - same figures
   * - tree step
     - 47 port inputs took a delay cell; setup -4.4 ps, hold +3.2 ps
     - same
   * - global route
     - no overflow; 25 port inputs took a delay cell; setup -12.4 ps, hold +5.0 ps
     - same
   * - detailed route
     - 24,917, 2,820, 1,502, 26, 1, 1 and 0 markers in seven passes; 6,713 s, 39.9 GB peak
     - 24,786, 2,912, 1,659, 84 and 0 in five passes
   * - extracted, before the ECO
     - setup -17.5 ps, hold -2.4 ps (flow's constraints)
     - -17.5 ps, -3.3 ps
   * - routed ECO
     - 52 cells faster (11 endpoints), 19 slower (28 endpoints); no delay cell needed
     - 37 faster, 19 slower
   * - final (flow)
     - setup +5.1 ps, hold +3.0 ps at FF
     - +6.0 ps, +2.3 ps
   * - own checks
     - scan_shift 9 chains, 12,852 flops; four_state; SLVT 19.46%; utilization 46.07% / 48.30%
     - same, SLVT 19.45%
   * - sign-off, timing
     - setup +9.5 ps (func, SS, ``tone_data[55]``); hold +3.0 ps (FF), +9.2 ps (TT), +17.0 ps (SS)
     - +7.3 ps; +3.0, +8.5, +16.9 ps
   * - sign-off, electrical and clocks
     - clock slew 57.4 ps at TT (same pin); data slew 0.291 ns at SS; port skew 25.3 ps (limit 50.9)
     - 57.4 ps; 0.286 ns; 25.8 ps
   * - sign-off, layout and power
     - 0 router markers, 672,481 um, 986,983 vias; drop 0.62% / 0.85%; 58.10 mW
     - 0; 672,414 um, 987,231 vias; same drop; 58.10 mW

Every stage up to global route printed the same figures in both runs; the
detailed router with 12 threads did not repeat its passes exactly, so the
two layouts differ in their routing and in what the routed ECO swapped,
by a few picoseconds of slack and under 0.1% of wire. The worst hold
path at FF is again a scan path inside ``u_config`` (+3.0 ps), and the
worst clock pin is again ``u_decoder/traceback_context_q[44]``, 2.6 ps
under the limit: both margins are as thin as in ``clean3``.

``signoff.csv`` is now this run's (written by it with ``--record``);
``signoff_paths.txt`` and ``routed.png`` come from this run's layout.

After the make, in the same checkout, the release run
``signoff run signoff/epdcch_bd.toml --release --out build/signoff/release -j 10``
compared its figures with the record that ``clean4`` had written and took
1,170 s::

    SIGNOFF PASS epdcch_bd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on the same layout took 863 s and both of its checks
passed (standalone constraints equal to the committed ones to 0.000 ps in
``func`` and ``shift`` at SS, TT and FF; worst hold +3.032 ps at FF, worst
setup +9.472 ps at SS; the LEF agrees with the GDS, 320 signal pins, VDD 38
and VSS 39 straps). The two failing-input targets, run with the recipe of
``Makefile.flow`` after ``2e55a7a`` on these views, both ended as they
must: the LEF with ``clk`` on M4 failed with two ``FAIL pin clk`` lines,
and the lowered budget failed with
``FAIL func FF tone_data[9] hold: 28.485 against 23.485 ps``.

Rebuild in run ``clean5``
-------------------------

Run ``clean5`` (``runs/eco.rst``, Release run ``clean5``) is the
clean-checkout ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` of
``ac4ec1d`` that builds release 1.1; it rebuilt release 1.0 first, from
the same flow inputs as ``43fcd3c``. Placement, the tree and global route
printed the same lines as ``clean4`` (the flow's and the project's figure
lines of those stages are identical). The detailed route took 1 h 20 min
(25,009, 2,835, 1,524, 24, 1, 1 and 0 markers, 40.5 GB peak) against
1 h 52 min in ``clean4``, and its routing differs:

==========================  ===================  ===================
figure                      ``clean5``           ``clean4``
==========================  ===================  ===================
setup, func, SS             +5.2 ps              +9.5 ps
hold at FF, TT, SS          +3.0, +9.4, +17.3    +3.0, +9.2, +17.0
clock slew, TT              57.3 ps              57.4 ps
data slew, SS               0.282 ns             0.291 ns
port skew, SS               25.3 ps              25.3 ps
wire, vias                  672,491 um, 986,611  672,481 um, 986,983
power                       58.10 mW             58.10 mW
==========================  ===================  ===================

Sign-off of the release 1.0 configuration passed (SIGNOFF PASS,
28 checks) and the project's own checks passed (SLVT 19.45%). The worst
setup path of ``clean5`` runs from ``u_config/current_select[4]`` into
``u_gather/u_search_space``. ``signoff.csv`` now holds ``clean5``'s rows
(written by its ``--record`` run); ``signoff_paths.txt`` and
``routed.png`` are still ``clean4``'s.
