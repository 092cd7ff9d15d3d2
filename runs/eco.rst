Release 1.1: the antenna selection ECO
======================================

Release 1.1 adds the antenna selection mask (``RNTI_ENABLE`` bit 8) as a
functional ECO on the routed database of release 1.0. The RTL and bench
change is ``eco/antenna_selection.patch``; ``make`` applies it to a copy
of the sources in ``build/eco/src``. The ECO itself is
``eco/antenna_selection.tcl`` (the cells of the change) run by
``eco/eco.tcl`` (placement, clock, scan, sizing, global route),
``eco/route.tcl`` with ``eco/hold_nets.py`` and ``eco/splice_nets.py``
(detailed route of the touched nets), ``eco/repair.tcl`` (setup and hold
on extracted parasitics) and ``eco/fill.tcl``, in that order, from
``Makefile.eco``. Its sign-off configuration is
``signoff/epdcch_bd_eco.toml``. The patch, the netlist change and that
configuration are files of commit ``ac4ec1d``; from release 2.0 the change
is in the RTL and they are no longer in the head, where ``eco/eco.tcl``
sources the change named by ``ECO_CHANGE``.

Release 1.1 comes from run ``clean5`` (next section): one
``make signoff`` from a clean checkout that built release 1.0 and then
the ECO. The trials after it started from the routed database of run
``clean4`` (``43fcd3c``), since a whole ``make signoff`` takes about
three hours, and were run from the working tree.

Release run ``clean5``
----------------------

A fresh clone of ``ac4ec1d`` with an empty build folder ran
``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from 17:21 to 20:10
(2 h 49 min). It built release 1.0, signed it off, ran the project's own
checks on it, then ran the ECO on that database, the own checks on the
ECO layout and sign-off with the ECO's configuration. No stage ran by
hand and the checkout was not touched. Beside it, a route of trial 5's
scratch design with the new ``eco/route.tcl`` (3 threads, 13 GB, from
trial 5's files in a folder of its own) ran from synthesis into the
first minutes of the detailed route. The make ended::

    SIGNOFF PASS epdcch_bd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS epdcch_bd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rc=0

========================================  ===========  ============================================================
step                                      time         lines of the step
========================================  ===========  ============================================================
release 1.0: synthesis to global route    22 min       placement, tree and global route print the lines of ``clean4``
release 1.0: detailed route               1 h 20 min   25,009, 2,835, 1,524, 24, 1, 1 and 0 markers; 40.5 GB peak
release 1.0: final, own checks, sign-off  24 min       setup +5.2 ps at SS, hold +3.0 ps at FF (sign-off)
ECO: sources, synthesis of the patch      3 min        89,418 cells: sign-off's netlist of the patched RTL
ECO: ``eco/eco.tcl``                      2.5 min      188 cells, 16 registers; 41,363 placement blockages over clock wires;
                                                       ``u_decoder/_0116_`` 385.8 ps at SS: 1 new load behind ``eco_buffer_0``;
                                                       189 cells added, 178 start nets touched; setup -12.9 ps (estimate)
ECO: detailed route (scratch design)      7 min        91,887 nets held, 786 routed (380 released near new cells),
                                                       394 s, 0 markers, 15.4 GB; 736 nets spliced into the database
ECO: ``eco/repair.tcl``                   2 min        extracted: setup -30.1 ps, hold +2.6 ps at FF; 90 cells faster,
                                                       2 slower; no delay cell, so no second route
ECO: fill, final report, GDS              5 min        flow's final report: setup +5.7 ps at SS
ECO: own checks                           5 min        scan_shift 9 chains, 12,868 flops; four_state; SLVT 19.45%;
                                                       utilization 48.37%; flow check
ECO: sign-off                             18 min       SIGNOFF PASS, 29 checks
========================================  ===========  ============================================================

The repair's summary after its swaps reads setup -5,345.3 ps at SS
(trial 5 printed the same figure); the flow's final report on the same
database, with parasitics extracted again, reads +5.7 ps, and sign-off
+9.7 ps. The repair was run again on ``clean5``'s routed ECO database,
in a folder of its own, with a few queries after it: ``report_wns`` also
read -5,345.3 ps and ``report_tns`` -751,923.9 ps, while the worst paths
of ``find_timing_paths`` at SS, constrained or not, were all positive
(``tone_data[42]`` +5.7 ps first, the APB paths at +4,729 ps), and after
``sta::delays_invalid`` the worst slack read +5.7 ps. The figure is
OpenSTA's incremental worst slack gone stale after the swaps; the swaps
are decided on path and pin slacks, and no later step reads the line.
``eco/repair.tcl`` is left as released at ``ac4ec1d``; it should
invalidate the delays before its summary.

Sign-off before and after the ECO, both from this run (``func`` and
``shift`` share the clock tree, so clock slew, data slew, drop and power
are the same in both modes; ``shift`` has no port budget at the core
clock, so its setup slack is large):

==================================  ======================  ======================
figure                              release 1.0 (start)     after the ECO
==================================  ======================  ======================
setup, ``func``: SS, TT, FF         +5.2, +115.2, +169.9    +9.7, +115.9, +165.9
setup, ``shift``: SS, TT, FF        +741.1, +833.7, +884.2  +736.3, +830.6, +882.1
hold, ``func`` and ``shift``: FF    +3.0 ps                 +3.1 ps
hold, both modes: TT, SS            +9.4, +17.3 ps          +8.8, +16.6 ps
clock slew, TT (both modes)         57.3 ps                 57.3 ps
port skew, SS (limit 50.9 ps)       25.3 ps                 25.6 ps
data slew, SS (both modes)          0.282 ns                0.283 ns
static IR drop, VDD and VSS         0.62%, 0.85%            0.62%, 0.85%
power (workload, TT)                58.10 mW                58.12 mW
wire, vias                          672,491 um, 986,611     677,239 um, 996,396
placed cells, utilization           92,585, 48.30%          92,774, 48.37%
==================================  ======================  ======================

Setup figures are in ps. Release 1.0's worst setup path in this run runs
from ``u_config/current_select[4]`` to ``u_gather/u_search_space``
(+5.2 ps; ``clean4`` had +9.5 ps, at ``tone_data[55]``): the routing
differs from run to run. The ECO's repair made 90 cells faster on paths
short of 5 ps, so the ECO layout's worst setup path is the input
``tone_data[42]`` (+9.7 ps).

The ECO's targets (``signoff/epdcch_bd_eco.toml``), set before trial 5:

==========================  ==================  ===========================================
target                      limit               ``clean5``
==========================  ==================  ===========================================
cells added                 at most 260         189: 16 scan flops, 1 buffer, 172 gates
cells moved, removed        0, 0                0, 0 (fillers are not counted)
nets rerouted               at most 850         713
cells resized               no target           91 threshold-voltage swaps
==========================  ==================  ===========================================

The repair swapped 92 cells: 91 start cells and the new ``eco_cell_48``
(OR2, LVT to SLVT). Against the start database, read from both
databases' masters, 55 start cells went from RVT to LVT, 34 from LVT to
SLVT and 2 from LVT to RVT; ``eco/eco.tcl`` resized none.

The picture ``eco_cells.png`` marks the 189 new cells (red) on the
outline of the ECO layout with its eight SRAMs (grey). It is written by
``scripts/eco_picture.py`` from the ECO's GDS, its list of new cells
(``6_eco_grt_keepout.txt``), its DEF and the SRAMs' LEFs:

.. code-block:: text

   python3 scripts/eco_picture.py EcoResults/6_final.gds EcoResults/6_eco_grt_keepout.txt runs/eco_cells.png 1100 \
     EcoResults/6_final.def $PLATFORM/lef/fakeram_256x128.lef $PLATFORM/lef/fakeram_32x46.lef $PLATFORM/lef/fakeram7_128x64.lef

On the ECO layout of ``clean5``, from the same checkout,
``signoff run signoff/epdcch_bd_eco.toml --release --out
build/signoff/eco_release -j 10`` ran from 20:11 to 20:29 and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  frozen       5 of 5 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS epdcch_bd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compares with the rows that the ``--record`` run of the same
make wrote (``runs/signoff.csv``). Beside it, ``make handoff_eco`` ran
from 20:11 to 20:23 and wrote every view of release 1.0's set from the
ECO layout, with both of its checks passing:

.. code-block:: text

   mode   corner     setup standalone      hold standalone  ports  largest
   func   SS         9.723      9.723    16.583     16.583    318    0.000
   func   TT       115.907    115.907     8.772      8.772    318    0.000
   func   FF       165.866    165.866     3.094      3.094    318    0.000
   shift  SS       736.328    736.328    16.583     16.583    318    0.000
   shift  TT       830.633    830.633     8.772      8.772    318    0.000
   shift  FF       882.149    882.149     3.094      3.094    318    0.000
   standalone constraints within 0.5 ps of the committed ones
   LEF agrees with the GDS: 320 signal pins on their floorplan sides, VDD 38 straps, VSS 39 straps on M8 and M9,
   M1 to M7 obstructed

These are release 1.1's sign-off and views.

The change as cells
-------------------

The first attempt derived the change from the netlists: synthesize the
patched RTL, hash every net's fan-in cone down to registers and ports in
both netlists, and copy only the cones that the start database did not
already compute. It failed at once. Synthesis maps each changed module
afresh, so the cones of ``config_regs``, ``gather`` and ``decoder`` all
hashed differently (2,464, 1,886 and 2,289 register inputs, and some
inputs of ``u_pilot`` and the tone banks through the module boundaries),
although only a few of them compute anything new.

The change is therefore written by hand, on the start database's
registers (found by name) and module ports, which keep their polarity.
Every flop of the synthesis holds the next value from its D pin and gives
its complement on QN, so a register's value is taken as the inverse of
its QN net. ``equiv`` and ``rtl`` of the ECO's sign-off run hold the
result to the patched RTL. The patch is written so that the change lands
on few nets: ``ant_sel`` has a register of its own beside the
``RNTI_ENABLE`` word in each shadow and active table, bit 8 of
``reg_read_data`` is set by a term of its own, and ``ant_sel`` is bit 123
of the job context, ahead of ``final_job``, so that no other context bit
changes its index.

============================================  =========================================
part                                          cells
============================================  =========================================
``ant_sel`` in 5 shadow and 5 active tables   10 scan flops, 5 inverters
``cur_ant_sel``                               5 NOR2, 1 OR5
``RNTI_ENABLE`` read-back                     decoder of the address, 12 cells
``job_ant_sel`` in ``gather``                 1 scan flop, the AO21 and AND2 of ``job_rnti_enable[0]``, 1 inverter
context bit 123 in three stages               3 scan flops, 2 inverters
masked compares (4 RNTIs x 16 bits)           16 XOR for parity against remainder, 64 XOR/XNOR, 20 AND
``hit``, ``rnti_index``, ``masked``/``both``  2 scan flops, 15 cells
``push_record[57:56]``                        3 cells; the FIFO slots and port register of these bits exist since 1.0, tied low
============================================  =========================================

In all, 188 cells, 16 of them scan flops, and 12 start registers whose D
pin moves to a new net (``hit``, ``rnti_index[1:0]``, ``reg_read_data[8]``
and the eight slot bits). The ties that drove the slot bits stay in
place, unloaded.

Placement, clock and scan
-------------------------

The fillers are removed and each new cell starts at the mean of the
placed cells that it connects to; the legaliser then places only the new
cells, with every start cell locked. In trial 1 the largest move was
1.8 um.

Each new flop joins a clock leaf of its own clock gate (or of the root
clock), the nearest whose worst slew at TT stays at most 50 ps with it;
no new leaf buffer was needed. The leaves took their flops at 8.1 to
19.3 ps. Each new flop is stitched into a chain between two consecutive
flops of the same leaf (for ``masked`` and ``both``, flops of
``u_softbit_rf`` on the crc leaf), and the chain list is rewritten for
``scan_shift``.

Detailed route
--------------

The router does not serve an ECO on the routed database. Read from
``clean4``'s final database with nothing changed, its first pass went
over the whole block at 10 threads and reported 1,008 markers at 30% of
the pass after 8 min and 35 GB. With one buffer inserted it reported
1,543 markers at 60% after 19 min. Later passes would rip up nets of the
start layout to clear those markers.

The touched nets are therefore routed in a scratch design
(``eco/route.tcl``): the database is written as DEF, every net that keeps
its wires becomes a special net with the same shapes
(``eco/hold_nets.py``: each end carries its extension, and the shape type
stops the router from extending it again), and the router routes the
remaining nets against them. Their new wiring is then encoded into the
database (``eco/splice_nets.py``). Two details decided this:

- A first conversion wrote a 1 nm wide patch as a wire of width 1, whose
  box has no width; the router crashed reading it (signal 11 in
  ``io::Parser::updateNetRouting``). Patches are now written across their
  even side.
- Rebuilding the database from the spliced DEF lost its hierarchy (565
  module instances), and the timing session could not find the names of
  the extracted SPEF. The wiring is now put into the start database
  itself.

A pin that the router cannot reach (DRT-1231) stops it; the script then
lists the held nets on the cells within 5 um of that pin's cell, and make
releases them and routes again. Until ``ac4ec1d`` the script looked for
the pin's name in the error that it caught, but OpenROAD's error carries
only ``DRT-1231``, so that path would have stopped the step (found by
reading, tried on a one-line OpenROAD session). The router's log is now
kept as text during the route and read by ``eco/route_blocked.tcl``;
``make eco_route_blocked_check`` runs that reading on a small block and a
log of the router's form, and failed on a broken copy of it. No ECO route
has met DRT-1231, so the release and the second route after it have not
run on the design. Two probes after run ``clean5`` tried to provoke it
on that run's ECO database, each by ``make eco_route_repaired`` in a
clone of its own with a changed copy of the route's input DEF: an M1
wire of a held start net laid over pin A of the new ``eco_cell_48`` was
released by ``eco/hold_nets.py`` for lying within 72 nm of a new cell
(381 nets released instead of 380) and routed again, and an M1 routing
blockage over the same pin did not stop the router either; both routes
ended with 0 markers. The second route after a release does not stop on
markers that it leaves; sign-off's ``routing`` and ``drc`` would judge
them.

In trial 1 the scratch route took 408 nets: 1,280 markers after the first
pass, 3 after the third, all shorts between a new net and a held one that
the router could not move. With those three held nets released the route
ended with 0 markers in 6 min (14 threads, 14 GB).

Trial 1
-------

Signed off with the ECO's configuration, trial 1 passed 23 checks:
``equiv`` and ``rtl`` (the final netlist equals the patched RTL),
``gatesim`` (the patched bench on both netlists), ``bench``,
``coverage``, ``mutants``, ``slack`` (setup +9.3 ps at SS, hold +3.0 ps
at FF), ``clocks`` (worst clock slew 57.3 ps at TT), ``power`` and ``ir``
among them. It failed these:

- ``lvs`` (32 shorts) and ``routing`` (51 M2 shorts and spacing markers).
  Held wires on M1 and M2 ran over the new cells, whose sites had been
  fillers: a clock leaf's M2 wire over a new XOR's pin, and a data wire
  against a new flop's M2 shapes. The router reported none of these,
  since a held wire is as fixed to it as the cell. From trial 2 every
  held net with wires or vias on M1 or M2 within 72 nm of a new cell is
  routed again.
- ``electrical``: 4 pins over the slew limit at SS, the worst a new XOR
  input at 0.3461 ns against 0.32, on the QN net of a context register
  that also drives a shift input. The start nets stayed held while repair
  ran, so nothing could buffer them. From trial 2 a start net whose slew
  at SS exceeds 250 ps with its new loads hands those loads to a buffer of
  their own.
- ``goals``: 366 nets rerouted against the target of 300, which had
  counted only the 178 touched start nets. ``frozen`` failed on an
  exception for filler cells that matched no change, since the check
  leaves fillers out; the exception is gone.
- ``drc``: 2 M2 corner-to-corner spacing markers, at the same places as
  the routing markers.
- ``record``: the ECO's configuration had no row in ``runs/signoff.csv``.

Trial 2 stopped in its sizing step. With the touched start nets left free
for ``repair_design``, the resizer tried to put a buffer in front of a
start register's shift input, which stayed held, and stopped with
RSZ-3006. The start nets stay held again, and a start net whose slew
exceeds 250 ps on placement estimates hands its new loads to a buffer of
their own instead (one net in trial 3, ``u_decoder/_0116_`` at 385.8 ps).

Trial 3
-------

``make eco_layout`` ran every stage in one make. The route released 409
held nets near the new cells and routed 815 nets in 821 s on 6 threads
with 0 markers (a second route, started by an empty marker list that the
script read as a non-empty one, gave the same result in 790 s; the list
is written empty now). The repair on extracted parasitics found setup at
-30.3 ps at SS, made 38 cells faster and 3 slower, and inserted no delay
cell. The final step's own extraction read setup +5.1 ps and hold +3.0 ps,
as for the start.

Sign-off with the ECO's configuration (``--record``) passed 28 checks,
``lvs``, ``routing``, ``drc``, ``frozen`` and ``goals`` among them, and
failed ``electrical`` only:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 173 s
           fail slew/func/SS: 4 pins over; worst eco_buffer_0/A 0.3451 ns (at most 0.32),
                u_decoder/traceback_context_q[9]$_DFF_P_/SI 0.3443 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 179 s
   PASS  frozen       5 of 5 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  drc          3 of 3 items passed, 746 s
   PASS  rtl          7 of 7 items passed, 757 s
   PASS  routing      5 of 5 items passed, 765 s
   PASS  goals        7 of 7 items passed, 0 s

The net is the QN of ``traceback_context_q[44]``, which already carried a
scan step 80 um long to ``traceback_context_q[9]``. Its buffer sat beside
the new loads, so the start net still ran to them. From trial 4 the
buffer sits beside the driver.

The project's own checks passed on trial 3's layout: ``scan_shift``
(9 chains, 12,868 scan flops), ``four_state`` on the patched RTL,
``slvt_share`` (19.44%), ``utilization`` (48.37% final) and the flow
check (423 items, including pin sides and chains). The flow check had
only met placed databases; on a routed one it stopped at a wire method
that this OpenROAD lacks, and it now walks each wire with the wire
decoder. With one M8 wire added to trial 3's layout it failed as it
should (``FAIL signal shapes above M7: 1 found``).

========================  ==============  ==============  ==============
figure                    start           trial 3         trial 5
========================  ==============  ==============  ==============
setup, func, SS           +9.5 ps         +9.5 ps         +7.8 ps
setup, shift, SS          +741.1 ps       +762.2 ps       +735.1 ps
hold, func and shift, FF  +3.0 ps         +3.0 ps         +3.0 ps
hold, func, TT            +9.2 ps         +8.7 ps         +8.7 ps
hold, func, SS            +17.0 ps        +16.3 ps        +16.4 ps
clock slew, TT            57.4 ps         57.4 ps         57.3 ps
data slew, SS             0.291 ns        0.345 ns        0.290 ns
IR drop                   0.62%, 0.85%    0.62%, 0.85%    0.62%, 0.85%
power                     58.10 mW        58.12 mW        58.12 mW
cells added               .               189             189
cells resized             .               40              71
nets rerouted             .               749             720
wire                      672,481 um      677,061 um      677,246 um
========================  ==============  ==============  ==============

Trial 4
-------

The buffer of ``u_decoder/_0116_``'s new load went beside the driver,
and ``electrical`` passed: the worst data slew at SS was back at the
start's pin, ``u_config/place8607/A``, at 0.2902 ns. Setup at SS was
+10.7 ps and hold at FF +3.0 ps. Sign-off passed 28 checks and failed
``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 559 s
           fail slew/func/TT: 70.061 ps (at most 60), u_decoder/traceback_context_q[44]$_DFF_P_/CLK;
                6 of 12872 pins over

``traceback_context_q[44]`` is the flop behind ``u_decoder/_0116_``, and
its leaf held the start's worst clock pin (57.4 ps). The new buffer sat
under that leaf's wires, so the route released the leaf (with 40 other
clock nets near new cells) and took it up again longer. From trial 5 the
legaliser keeps the new cells off clock wires on M1 and M2 (placement
blockages over them, removed after legalisation), and clock nets are
never released for being near a new cell.

Trial 5
-------

The legaliser placed the new cells with 41,395 placement blockages over
the clock wires on M1 and M2 around them, removed afterwards. The route
released 386 held nets near new cells, none of them a clock net, and
routed 792 nets in 524 s on 10 threads with 0 markers. The repair found
13 setup endpoints short of 5 ps at SS, made 69 cells faster and 3
slower, and inserted no delay cell.

Sign-off with the ECO's configuration (``--record``) ended **SIGNOFF
PASS**, 29 checks, with the project's own checks passing on the same
layout (``make eco_checks``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  frozen       5 of 5 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 437 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  rtl          7 of 7 items passed, 906 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS epdcch_bd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path now starts at ``u_config/current_select[3]``, one of
the registers that also drive ``cur_ant_sel``, and ends in
``u_gather/u_search_space``: +7.8 ps at SS against +9.5 ps at the start.

On the same layout ``signoff run signoff/epdcch_bd_eco.toml --release``
ended SIGNOFF PASS with 30 checks (``record`` now compares with the rows
that trial 5 wrote, 17 of 17), in about 1,100 s, and ``make handoff_eco`` wrote
every view of release 1.0's set from the ECO layout, with both of its
checks passing:

.. code-block:: text

   mode   corner     setup standalone      hold standalone  ports  largest
   func   SS         7.833      7.833    16.384     16.384    318    0.000
   func   FF       157.280    157.280     3.006      3.006    318    0.000
   shift  FF       881.719    881.719     3.006      3.006    318    0.000
   standalone constraints within 0.5 ps of the committed ones
   LEF agrees with the GDS: 320 signal pins on their floorplan sides, VDD 38 straps, VSS 39 straps on M8 and M9,
   M1 to M7 obstructed

These are results on ``clean4``'s database from the working tree, not the
release: the ECO has not yet run inside one ``make signoff`` from a clean
checkout, and no view of release 1.1 is issued.

The targets were set before each sign-off run: cells added at most 260,
none moved or removed, and nets rerouted at most 300 before trial 1
(which counted only the touched start nets and gave 366) and at most 850
before trial 3, once the route released the held nets near new cells.
Both modes give the same hold slack, and ``shift`` has no port budget at
the core clock, so its setup slack is large.
