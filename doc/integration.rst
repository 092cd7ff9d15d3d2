Integration
===========

``epdcch_bd`` is one flat hard macro in ASAP7. It contains about 94,000
placed cells (release 2.0) and eight SRAM macros and has two clocks: ``clk`` at
983.04 MHz and ``pclk`` at 100 MHz, asynchronous to each other. Signals
are routed on M2 to M7 inside the block, and the supply is taken from the
chip's M8 and M9 mesh. The ports and their behaviour are given in the
interface chapter. This chapter gives what the chip's floorplan, power
grid, clock tree, timing and test need.

The block is signed off. Run ``clean3``, the sign-off run of commit
``eb57116`` from a clean checkout, ends with SIGNOFF PASS, and the
project's own checks pass on its final netlist and layout. The margins
that remain small are listed under Open items.

A rebuild from a clean checkout gives the same database up to global
route, as far as the stages' printed figures show, but the detailed
router does not repeat its passes exactly. Run ``clean4``, one
uninterrupted ``make signoff`` from a clean checkout of ``43fcd3c`` (the
same flow inputs), also ends with SIGNOFF PASS and passes the release run
and both checks of ``make handoff``; its routing differs, with setup
+9.5 ps instead of +7.3 ps, hold +3.0 ps at FF in both runs, the same
worst clock pin at 57.4 ps, and 67 um more wire. Views rebuilt from a
checkout therefore match this chapter's figures to that degree, not
exactly.

Release 2.0
-----------

Release 2.0 keeps the ports, register map and records of release 1.1 and
cuts the block's power with clock gating (specification, Power
management). Its function differs from release 1.1 only at the hold
register of the tone port: a commit accepted while the first beat of the
carrier's next stream waits there applies to the stream after that one,
and ``tone_ready`` stays low after a one-beat stream that waited there
until that stream has been handled. The outline and every pin are those
of release 1.0: the floorplan takes release 1.0's die and core boxes, and
the flow places each pin where release 1.0's final layout has it
(``flow/pins.txt``), so the abstract's pins do not move.

The layout of release 2.0 is that of run ``clean10`` (a clean-checkout
``make signoff`` of ``04f6062``) after the hold stage (``make
hold_eco``), which added four delay cells at inputs of tone bank 0. It is
signed off in both power windows (``signoff/epdcch_bd_hold.toml`` and
``signoff/epdcch_bd_hold_idle.toml``) and passes the release run of the
first, and its views are written by
``make handoff_hold`` into ``build/handoff_eco``, in the same form as
those of release 1.0 below. They replace every view of release 1.1. Both
checks of the hand-off passed on them: the standalone constraints give
the same worst slack as the committed ones in each mode and corner
(within 0.5 ps), and the LEF agrees with the GDS (320 signal pins on
their floorplan sides, VDD on 38 and VSS on 39 straps of M8 and M9, M1 to
M7 obstructed). The chip's timing must be run again on them, since the
block's clock insertion and the macros' clock edges moved with the gates.

For the chip's power plan, release 2.0 draws 35.38 mW at TT over the
search and 21.38 mW in idle, 22.25 uJ a subframe, including 16.6 mW of
fixed macro power that sign-off adds whatever the macros do
(``runs/power.rst``). Its idle figure is the block with every unit gate
closed and both clocks running. The static drop is 0.33% on VDD and
0.35% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (views of the hold-repaired ``clean10`` layout)
     - release 1.1
     - release 2.0
   * - setup slack, ``func``, SS / TT / FF
     - 9.7 / 115.9 / 165.9 ps
     - 22.0 / 121.3 / 175.1 ps
   * - hold slack, both modes, SS / TT / FF
     - at FF +3.1 ps
     - 10.7 / 7.2 / 0.1 ps
   * - ``clk`` insertion delay to registers at SS, TT, FF (min / mean / max)
     - 387.7 / 428.0 / 471.5, 283.9 / 316.3 / 353.6, 224.8 / 253.1 / 286.8 ps
     - 361.5 / 412.8 / 454.0, 269.2 / 305.8 / 334.8, 215.9 / 245.3 / 270.8 ps
   * - ``clk`` skew at the registers, SS / TT / FF
     - 83.8 / 69.7 / 62.0 ps
     - 92.5 / 65.6 / 54.9 ps
   * - ``clk`` at the SRAM clock pins, mean at SS / TT / FF
     - 449.7 / 333.0 / 267.1 ps
     - 475.4 / 350.0 / 279.2 ps (spread 139.1 / 101.4 / 80.4 ps)
   * - ``pclk`` insertion delay at SS, TT, FF (mean), skew
     - 148.1, 107.9, 85.4 ps; 5.9 / 4.1 / 3.1 ps
     - 138.3, 101.4, 80.6 ps; 5.3 / 3.4 / 2.7 ps

The macros' clock edges spread more than in release 1.1, because each
SRAM's clock passes its own gate and buffer beside the macro. Hold at FF
is +0.1 ps at a tone bank input, with the 8 ps hold uncertainty of the
constraints already counted; a chip whose flat timing takes a few
picoseconds from a block's hold should check those inputs first.

Release 1.1
-----------

Release 1.1 adds the antenna selection mask (``RNTI_ENABLE`` bit 8 and
hit record bits 56 and 57, interface chapter) as an ECO on the layout of
release 1.0. No port, pin, outline, macro or supply changes, and the
register map changes only in bit 8 of ``RNTI_ENABLE``. Software that
leaves ``ant_sel`` clear sees release 1.0's behaviour.

The ECO starts from the database that the same ``make signoff`` builds
for release 1.0, whose routing differs from release 1.0's by a few
picoseconds (see above). Release 1.1 is therefore handed off as a
complete set of views, built from the ECO layout by ``make handoff_eco``
in the same form as those of release 1.0 below, and they replace those
of release 1.0 in the chip; no view of 1.0 carries over. The chip's own
timing and verification have to be run again on them.

Release 1.1 is signed off by run ``clean5``: one ``make signoff`` from
a clean checkout of ``ac4ec1d`` built release 1.0 and then the ECO, and
both ended SIGNOFF PASS with the project's own checks passing; the
release run of the ECO's configuration passed on the same layout, and
``make handoff_eco`` wrote the views below from it. The ECO added 189
cells (16 scan flops among them, on the clock leaves and in the scan
chains of their neighbours, 1 buffer and 172 gates), moved or removed
none, swapped the threshold voltage of 91 cells and routed 713 nets
again. Against the start database of the same run, in sign-off's
figures, setup at SS went from +5.2 to +9.7 ps, hold at FF from +3.0 to
+3.1 ps, the worst clock slew stayed at 57.3 ps at TT, the supply drop at
0.62% and 0.85%, and power rose from 58.10 to 58.12 mW
(``runs/eco.rst``, Release run ``clean5``). The scan chains take the 16
new flops: chains 0, 3, 4, 5 and 7 gain 1, 7, 5, 1 and 2 flops (9 chains,
12,868 flops), and the chain list is written by the ECO
(``scan_chains.txt`` in the ECO's reports). The figures of release 1.1
that the chip reads from its views:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (run ``clean5``)
     - release 1.0 start
     - release 1.1
   * - setup slack at SS, ``func``
     - +5.2 ps
     - +9.7 ps
   * - hold slack at FF, both modes
     - +3.0 ps
     - +3.1 ps
   * - clock slew at TT
     - 57.3 ps
     - 57.3 ps
   * - port registers from the mean arrival at SS (limit 50.9 ps)
     - 25.3 ps
     - 25.6 ps
   * - supply drop, VDD and VSS
     - 0.62%, 0.85%
     - 0.62%, 0.85%
   * - power, workload at TT
     - 58.10 mW
     - 58.12 mW
   * - placed cells
     - 92,585
     - 92,774

The views of release 1.1 (``make handoff_eco``, in ``build/handoff_eco``)
are the complete set that the next section lists, written from the ECO
layout of run ``clean5`` and its sign-off extraction, and both checks of
``make handoff`` passed on them: the standalone constraints give the same
worst slack as the committed ones in each mode and corner (within
0.5 ps), and the LEF agrees with the GDS (320 signal pins on their
floorplan sides, VDD on 38 and VSS on 39 straps of M8 and M9, M1 to M7
obstructed). They replace every view of release 1.0. The figures of the
table under Figures that move with the layout are, for release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (release 1.1, run ``clean5``)
     - value
   * - ``clk`` insertion delay at SS, TT, FF (min / mean / max)
     - 387.7 / 428.0 / 471.5, 283.9 / 316.3 / 353.6, 224.8 / 253.1 / 286.8 ps
   * - ``clk`` skew at SS / TT / FF
     - 83.8 / 69.7 / 62.0 ps
   * - ``clk`` at the SRAM clock pins, mean at SS / TT / FF
     - 449.7 / 333.0 / 267.1 ps
   * - ``pclk`` insertion delay at SS, TT, FF (mean), skew
     - 148.1, 107.9, 85.4 ps; 5.9 / 4.1 / 3.1 ps
   * - reference pin of ``clk`` budgets at SS / TT / FF
     - ``u_config/active_table[4].value[450]$_DFF_P_/CLK``,
       ``u_gather/lane_est[1][30]$_DFF_P_/CLK``,
       ``u_config/shadow_table[2].shadow_register[6].stored.value[0]$_DFF_P_/CLK``
   * - reference pin of ``pclk`` budgets at SS / TT / FF
     - ``u_apb/hold_write_data[2]$_DFF_P_/CLK``,
       ``u_apb/hold_address[6]$_DFF_P_/CLK``,
       ``u_apb/hold_write_data[18]$_DFF_P_/CLK``
   * - worst setup slack, ``func``, SS / TT / FF
     - 9.7 / 115.9 / 165.9 ps
   * - worst hold slack, both modes, SS / TT / FF
     - 16.6 / 8.8 / 3.1 ps
   * - worst setup slack, ``shift``, SS / TT / FF
     - 736.3 / 830.6 / 882.1 ps
   * - scan chains
     - 9; chains 0 to 7 on ``clk`` with 1,596, 1,596, 1,595, 1,603, 1,601,
       1,596, 1,596 and 1,598 flops, chain 8 on ``pclk`` with 87

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/handoff``. It needs the layout of ``make signoff`` and the
parasitics of its ``signoff`` run, and it does not start the flow again
when the layout exists.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``epdcch_bd.gds``
     - layout, with pin shapes and labels on M4, M5, M8 and M9
   * - ``epdcch_bd.lef``
     - abstract: outline, pins, obstructions
   * - ``epdcch_bd.v``
     - final netlist, flat, without fill, tap and decap cells
   * - ``epdcch_bd_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` connected, for LVS and
       power-aware simulation
   * - ``epdcch_bd.spef``
     - parasitics of sign-off's extraction, matching ``epdcch_bd.v``
   * - ``epdcch_bd_MODE_CORNER.sdc``
     - standalone constraints of ``func`` and ``shift`` at SS, TT and FF
   * - ``epdcch_bd_slow.lib``, ``epdcch_bd_typical.lib``,
       ``epdcch_bd_fast.lib``
     - timing models at SS, TT and FF
   * - ``timing/MODE/CORNER/``
     - corner reports: ``summary.rpt`` (setup and hold by clock group),
       ``setup.rpt`` and ``hold.rpt`` (worst paths), ``ports.rpt``
       (every port against its budget), ``clocks.rpt`` (insertion delay
       and skew)

The standalone constraints are written out from a session of the final
layout that reads the committed constraints of the mode, one session for
each corner. They need no helper script, and they give the same worst
setup and hold slack, and the same slack at every port, as the committed
constraints, within 0.5 ps (``make handoff_sdc_check``, which
``make handoff`` runs). There is one file for each corner because the port
budgets count from the mean clock arrival at the registers, which the
files name by its nearest register (see Port budgets), and that register
is a different one at each corner. The exceptions of the committed
constraints (``constraints/``) carry their reasons, which the written-out
files do not.

The corner reports are timed on the netlist, the SPEF and the standalone
constraints alone, in one session for each mode and corner, with
on-chip-variation analysis and recovery, removal and clock-gating checks
enabled, as sign-off times them. The libraries are the kit's NLDM views
of the corner and the SRAMs' typical views. The Liberty views of the
block are characterized on the flow's own constraints, in which
``scan_en`` and ``test_mode`` are free, so they hold the scan arcs as well
as the functional ones.

``make handoff_lef_check`` holds the abstract to the GDS and to the pin
sides of the floorplan. ``make handoff_sdc_fails`` and
``make handoff_lef_fails`` show both checks failing on a changed input.

Shift mode needs one change to the kit's SEQ libraries. With ``scan_en``
held at 1, OpenSTA loses the rising clock through every clock gate whose
``CLK`` to ``GCLK`` fall arc carries the condition
``(ENA) + (!ENA * SE)``, and the 8,742 registers behind the clock gates
(run ``clean3``) are then unclocked. The sessions of ``make handoff`` read
copies of the SEQ libraries without that condition, as sign-off does, and
a chip session that times ``shift`` must do the same. The ``func`` mode is not affected.

Figures
-------

The measured figures of this chapter come from run ``clean3`` (sign-off
run of commit ``eb57116``, and the hand-off views of that layout). Those
that move from run to run stand in this table. The pin spans, strap
positions and chain lengths in the sections below are of the same run,
taken from its abstract, its layout and the flow's scan chain report.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - source
   * - die
     - 253.342 x 170.236 um
     - layout
   * - core
     - 249.264 x 166.050 um
     - layout
   * - ``clk`` insertion delay at SS, min / mean / max
     - 386.2 / 427.8 / 471.7 ps
     - ``clocks.rpt``
   * - ``clk`` insertion delay at TT
     - 282.9 / 316.1 / 353.8 ps
     - ``clocks.rpt``
   * - ``clk`` insertion delay at FF
     - 224.2 / 253.0 / 287.0 ps
     - ``clocks.rpt``
   * - ``clk`` skew at SS / TT / FF
     - 85.6 / 70.9 / 62.7 ps
     - ``clocks.rpt``
   * - ``clk`` at the SRAM clock pins, mean at SS / TT / FF
     - 449.9 / 333.2 / 267.4 ps
     - ``clocks.rpt``
   * - ``pclk`` insertion delay at SS
     - 144.7 / 148.3 / 150.4 ps
     - ``clocks.rpt``
   * - ``pclk`` insertion delay at TT
     - 105.8 / 108.0 / 109.7 ps
     - ``clocks.rpt``
   * - ``pclk`` insertion delay at FF
     - 84.1 / 85.5 / 87.0 ps
     - ``clocks.rpt``
   * - ``pclk`` skew at SS / TT / FF
     - 5.7 / 3.9 / 2.9 ps
     - ``clocks.rpt``
   * - reference pin of ``clk`` budgets at SS
     - ``u_apb/reg_address[8]$_DFF_P_/CLK``
     - ``*_SS.sdc``
   * - reference pin of ``clk`` budgets at TT
     - ``u_config/shadow_table[3].shadow_register[5].stored.value[12]$_DFF_P_/CLK``
     - ``*_TT.sdc``
   * - reference pin of ``clk`` budgets at FF
     - ``u_decoder/u_softbit_rf/g_row[0].g_column[67].value_q[5]$_SDFF_PP0_/CLK``
     - ``*_FF.sdc``
   * - reference pin of ``pclk`` budgets at SS
     - ``u_apb/hold_write_data[1]$_DFF_P_/CLK``
     - ``*_SS.sdc``
   * - reference pin of ``pclk`` budgets at TT
     - ``u_apb/hold_write_data[6]$_DFF_P_/CLK``
     - ``*_TT.sdc``
   * - reference pin of ``pclk`` budgets at FF
     - ``u_apb/hold_address[11]$_DFF_P_/CLK``
     - ``*_FF.sdc``
   * - worst setup slack, ``func``, SS / TT / FF
     - 7.3 / 113.4 / 168.7 ps
     - ``summary.rpt``
   * - worst hold slack, ``func``, SS / TT / FF
     - 16.9 / 8.5 / 3.0 ps
     - ``summary.rpt``
   * - worst setup slack, ``shift``, SS / TT / FF
     - 741.6 / 834.1 / 884.5 ps
     - ``summary.rpt``
   * - worst hold slack, ``shift``, SS / TT / FF
     - 16.9 / 8.5 / 3.0 ps
     - ``summary.rpt``
   * - power, workload run, TT
     - 58.10 mW, of which 38.79 mW in the SRAM macros
     - sign-off
   * - static drop, VDD / VSS
     - 0.624 % (4.37 mV) / 0.849 % (5.94 mV)
     - sign-off

Clock figures are the latency from the clock port to each register's
clock pin, midway between its early and late arrival with the 5%
derates. They are taken over the flip-flops. The SRAM clock pins are given
apart, since the port budgets do not count from them.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. Every
signal pin sits on the outline, 24 nm wide and 84 nm deep. The spans are
those of run ``clean3``, taken at the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 14 34

   * - ports
     - edge
     - layer
     - count
     - span
   * - ``tone_*``
     - west
     - M4
     - 133
     - y = 90.25 to 113.10 um
   * - ``res_*``
     - east
     - M4
     - 82
     - y = 77.29 to 85.07 um
   * - ``apb_*``, ``pclk``, ``presetn``
     - east
     - M4
     - 83
     - y = 85.16 to 148.24 um
   * - ``clk``
     - north
     - M5
     - 1
     - x = 130.67 um
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 21
     - x = 11.82 to 250.48 um

The exact shapes are those of the abstract. The tone budget leaves the
chip less time than any other, so the symbol buffer's path to the west
edge should be kept short (see Port budgets).

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9 only. Each is a set of straps
1.6 um wide at a pitch of 10.8 um, with the two nets 5.4 um apart. The
straps are joined inside the block to its own M7, M6 and M5 grid and to
the SRAM macros. The positions are those of run ``clean3``, relative to
the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 22 20 20

   * - net
     - layer
     - direction
     - first strap (lower edge)
     - count
     - extent
   * - ``VDD``
     - M9
     - vertical
     - x = 10.652 um
     - 23
     - y = 2.151 to 168.219 um
   * - ``VSS``
     - M9
     - vertical
     - x = 5.252 um
     - 23
     - y = 2.151 to 168.960 um
   * - ``VDD``
     - M8
     - horizontal
     - y = 10.760 um
     - 15
     - x = 2.052 to 251.316 um
   * - ``VSS``
     - M8
     - horizontal
     - y = 5.360 um
     - 16
     - x = 2.052 to 251.316 um

The chip's mesh lands on the block by overlapping these straps on the
same layer: a chip M9 strap of each net runs over every block M9 strap of
that net, or the chip's M8 and M9 straps are placed on the block's pitch
and offsets so that they coincide. Both layers carry nothing else inside
the outline, so the abstract has no obstruction on them, and chip signals
may cross the block on M8 and M9 between the straps at the layer's
spacing.

Halo and routing layers
-----------------------

M1 to M7 are obstructed over the whole outline, and the block's own
signal routing ends at M7. M8 and M9 are left to the chip, apart from the
supply straps above. The block has no placement halo of its own. Chip
cells should stay at least 2 um from the outline, as the block's core
does, so that every M4 and M5 pin has its track free to leave the block.

Clocks
------

``clk`` enters on the north edge and ``pclk`` on the east edge. Each has
its own tree inside the block, built from the port, and both are
propagated in every view. The insertion delay and skew at each corner are
given under Figures. The chip's tree should deliver the edge at the
``clk`` port earlier than at its own registers by the block's mean
insertion delay, so that the chip's registers on the tone and result
paths are clocked with the block's registers, since the port budgets
count from there. The SRAM macros are clocked later than the mean, which
concerns the block only.

The Liberty views are written with the clocks' source latency set to
zero, so their arcs count from the clock port and include the block's own
tree.

Port budgets
------------

Each port's budget is its input or output delay in the standalone
constraints. It counts from the mean arrival of its clock at the block's
registers, which the constraints express with ``-reference_pin`` on one
register clock pin of each clock, the one nearest the mean at that
corner (under Figures). A budget of 660 ps on an input therefore leaves
the chip 660 ps from the edge at the block's registers to the data at the
pin, and the block keeps the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - ports
     - clock
     - ``func``, max / min
     - ``shift``, max / min
   * - ``tone_*``
     - ``clk``
     - 660 / 0 ps
     - 4000 / 0 ps
   * - ``res_*``
     - ``clk``
     - 460 / 0 ps
     - 4000 / 0 ps
   * - ``apb_*``
     - ``pclk``
     - 5000 / 0 ps
     - 4000 / 0 ps
   * - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk``
     - held at 0
     - 4000 / 0 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - held at 0
     - 4000 / 0 ps
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - see Resets
     - 4000 / 0 ps

In the constraints each output is loaded with 4 fF and each input is
driven by ``BUFx2_ASAP7_75t_L``. The setup and hold slack of every port at
every corner is in ``ports.rpt``. ``apb_paddr[1:0]`` and ``apb_pwdata[31]``
drive nothing, so they have no slack.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to both clocks. Each is
synchronized inside the block, so the chip may assert and release them at
any time, with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum length
     - constraint
   * - ``rst_n``
     - 8 ``clk`` and 4 ``pclk`` cycles
     - ``set_max_delay`` of 1017.25 ps from the port, no hold check
   * - ``presetn``
     - 4 ``pclk`` and 8 ``clk`` cycles
     - ``set_max_delay`` of 1017.25 ps from the port, no hold check

The resets are independent. Either may be asserted alone, and both may
be asserted together in any order. An APB access to a
``clk``-domain register can complete with ``apb_pslverr`` until five
``pclk`` cycles after ``rst_n`` rises (interface chapter, Resets), so the
chip's boot sequence releases ``rst_n`` and waits those cycles before
configuring. What each
reset clears is given in the interface chapter, under Resets.

Test
----

The block is full scan with nine chains, which never cross a clock
domain. In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In
``shift``, both are 1 and both clocks run at 100 MHz. ``test_mode``
bypasses the four reset synchronizer flops, which are the only flops off
the chains, and the clock gates take ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 35

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 7
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 1595 or 1596 each, 12,765 in all
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 87

The order of every chain is in ``scan_chains.txt`` of the flow's reports.
The chain lengths are those of run ``clean3``. A scan shift simulation
through every chain passes on the final netlist of that run, with all
12,852 scan flops.

Power and static drop
---------------------

The workload power is given under Figures. It is the sustained workload
of the testbench at TT with its own switching activity, and about two
thirds of it is in the SRAM macros.

The static drop is computed by sign-off on the block alone, with every
M9 strap held at its rail along its whole length. The SRAM macros are
taken at 3 mW for each tone bank, 1.5 mW for each survivor bank and
0.8 mW for each estimate bank. The chip's mesh must therefore hold the
block's M9 straps at the rail. Its own drop adds to the block's, and the
specification's 2% is shared between the two levels.

Estimates
---------

The SRAM models are typical-only. The same view of each SRAM is used at
SS, TT and FF, with 10% derate on its delays in every timing run, so these
figures are estimates:

* every path that starts or ends at an SRAM, in the corner reports and in
  the Liberty views at SS and FF;
* the SRAM clock-pin latencies under Figures, whose last stage drives the
  SRAMs' typical input capacitance;
* the SRAM share of the power figure, and the static drop, which rests on
  the SRAM powers assumed above.

Open items
----------

Run ``clean3`` misses no sign-off check. Three margins are small and
should be watched if the layout is changed again:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - check
     - corner
     - margin
     - worst path or pin
   * - hold, both modes
     - FF
     - +3.0 ps
     - ``u_decoder/traceback_context_q[5]`` to the scan input of
       ``u_decoder/viterbi_context_q[3]``
   * - setup, ``func``
     - SS
     - +7.3 ps
     - ``u_config/current_select[4]`` to
       ``u_gather/u_search_space/set_pair[0][4]``
   * - clock slew, both modes
     - TT
     - 57.4 ps against 60 ps
     - clock pin of ``u_decoder/traceback_context_q[44]``

This chapter declares no release.

Not checked
-----------

* The Liberty views are not compared with the corner reports.
* The supply-connected netlist has not been through LVS or a power-aware
  simulation here.
* The comparison runs in OpenROAD's timer. A standalone OpenSTA session
  on the hand-off netlist, SPEF and ``epdcch_bd_func_SS.sdc`` gave the same
  worst slack once, on the views of an earlier layout. It has not been
  repeated on the views of run ``clean3``, and the other files were never
  read there.
* The abstract is held to the GDS by shapes and labels only, and has not
  been read by a chip-level router.
* The chip's side of the port paths and the drop across the chip's mesh
  are not analysed here.
