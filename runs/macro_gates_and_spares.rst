SRAM clock gates in the tree, and spare cells
=============================================

From ``8edb376`` each SRAM wrapper clocks its macro through a clock gate
(``u_macro_gate``) enabled by the access, and its read register through a
gate of its own (``u_read_gate``). The tree scripts of release 1.0 take
every macro clock pin off ``clk`` before the tree and hang it on a BUFx12
from an ungated net after it, so unchanged they cut the new gate out: the
macro runs ungated and the gate is left driving nothing (DR21). An ICGx1
alone cannot take the gate's place either, since it would drive the
25 fF macro pin with about 210 ps of slew.

Fix
---

``flow/cts.tcl`` now finds, for every macro, the clock gate in front of its
clock pin and takes the gate's clock pin off its clock net, so that the
tree builder sees neither gate nor macro. ``flow/post_cts.tcl`` joins the
gate to the built tree at the net above the leaf of the nearest register
on the gate's own clock, puts a BUFx12 between the gate and the macro pin,
places both beside the pin and legalises them before timing is read. The
clock sizing after the tree now covers every driver in the clock trees
(buffers, clock gates and the SRAM buffers) against every load pin, and is
repeated until no driver changes. Port and SRAM inputs that hold repair
leaves under the margin take a delay cell (``flow/hold_cells.tcl``), after
the tree and after global route. The stage summaries give the hold slack
at the SRAM inputs, the worst clock slew below the root buffers and the
port skew, and ``4_cts_macro_clocks.rpt`` gives each macro's clock arrival
against its read register's.

Spare cells are added by ``flow/spares.tcl`` after global placement
(specification, Spare cells).

Runs
----

Both runs used the RTL of ``8edb376`` and one placement: ``make place``
with ``flow/spares.tcl`` in place, then ``make cts FLOW_CORES=4``. Run
``gates1`` is the tree step with the new scripts. Run ``gates0`` is the
same step from the same placed database with the tree scripts of release
1.0 (``cts.tcl`` and ``post_cts.tcl`` of ``8edb376``) and the new stage
summary, in a work folder of its own. Both ran before the outline and
the pins were frozen at release 1.0's (``3509feb``), so their floorplan
took a die of 253.450 x 170.308 um from 46% utilization and the pin
placer placed the pins freely. The tree step of release 1.0 is
that of run ``clean4`` (``closure.rst``). Figures are the flow's own, on
placement estimates, with the flow's constraints (15 ps more hold margin
on port inputs). Two earlier tries of ``gates1`` stopped on errors in the
new scripts (a flow variable that the tree stage does not keep, and an
OpenROAD command that does not exist), before any figure was written.

The tree step of ``gates1`` printed::

    [INFO FLW-0920] 8 SRAM clock gates held back from the tree
    [INFO FLW-0928] u_est_bank\[0\].u_sram/u_macro clocked by u_est_bank\[0\].u_sram/u_macro_gate/u_icg
      and clkbuf_sram_2 from clknet_5_16_0_clk_regs, above the leaf of u_pilot/estimate_shift\[1\]\[6\]$_DFF_P_, 4.0 um away
    [INFO FLW-0929] pass 1: 18 of 3439 clock drivers sized up for slew above 48 ps at the slow corner
    [INFO FLW-0929] pass 5: 0 of 3439 clock drivers sized up for slew above 48 ps at the slow corner
    [INFO RSZ-0046] Found 2172 endpoints with hold violations.
    [INFO FLW-0932] 16 port inputs took a delay cell
    [INFO FLW-0932] 0 SRAM inputs took a delay cell

Passes 2 to 4 each sized up one cell, the traceback clock gate
(``u_decoder/u_traceback_gate``), from ICGx1 to ICGx5. Under release
1.0's sizing it stays ICGx1 and the input of the root buffer of its
subtree sees 95.3 ps.

.. list-table::
   :header-rows: 1

   * - tree step, after repair
     - release 1.0 (``clean4``)
     - ``gates0``, scripts of release 1.0
     - ``gates1``
   * - SRAM clock
     - ungated, BUFx12
     - ungated, BUFx12; the gate drives nothing
     - gate, then BUFx12
   * - setup WNS at SS
     - -4.4 ps
     - +2.4 ps
     - -1.6 ps (``u_tone_in/capture_data[115]``)
   * - hold WNS at FF
     - +3.2 ps
     - +3.8 ps
     - +4.5 ps
   * - hold at the SRAM inputs at FF, before and after repair
     - not reported
     - -23.1 ps, +5.1 ps
     - -31.9 ps, +5.2 ps
   * - hold at the SRAM inputs at SS, after repair
     - not reported
     - +58.0 ps
     - +47.7 ps
   * - worst clock slew at SS below the root buffers
     - not reported
     - 95.3 ps (traceback gate's output)
     - 70.5 ps (``clkbuf_leaf_118_clk/A``)
   * - port skew at SS, FF (limit 50.9 ps)
     - not reported
     - 20.7 ps, 13.7 ps
     - 15.0 ps, 10.2 ps
   * - hold buffers, port delay cells
     - not reported, 47
     - 1,316, 10
     - 1,391, 16
   * - cell area with macros, instances
     - not reported
     - 20,139.3 um2, 98,959
     - 20,155.6 um2, 99,135
   * - utilization, SLVT share (``scripts/utilization.tcl``, ``scripts/slvt_share.tcl``)
     - 48.30%, 19.46% (final)
     - 48.65%, 20.17%
     - 48.69%, 20.13%

Each macro's edge now comes one gate and one buffer below the net above a
register leaf. At FF the path from that net is 23 ps through the ICGx1
and 22 ps through the BUFx12, against about 20 ps through a leaf buffer,
so the macro is clocked 40 to 75 ps after its read register at SS (late)
and 15 to 40 ps after it at FF (early), from ``4_cts_macro_clocks.rpt``:

=========================================  =========  =========  =========  ==========
macro                                      late       read late  early      read early
=========================================  =========  =========  =========  ==========
``u_decoder/u_surv_bank[0]``               508.8 ps   448.3 ps   260.8 ps   229.8 ps
``u_est_bank[0]``                          520.0 ps   471.7 ps   267.8 ps   245.0 ps
``u_tone_bank[2]``                         497.4 ps   461.9 ps   252.8 ps   237.4 ps
=========================================  =========  =========  =========  ==========

The read path gets this on its launch side and keeps over 600 ps of
setup slack at SS. The SRAM inputs need the extra hold: before repair the
worst was -31.9 ps at FF (``u_tone_bank[1]``, ``wd_in[116]``), and the
repair brought every SRAM input to +5.2 ps or more. In the first try the
gates and buffers were legalised only at the end of the step, after
repair, and nine SRAM inputs came out under the 5 ps margin (worst +2.8 ps
on ``u_tone_bank[1]/addr_in[3]``). They are now legalised before timing
is read, and the delay-cell step for SRAM inputs had nothing left to do.

Spare cells
-----------

``flow/spares.tcl`` counted 87,204 cells after global placement and
placed 102 groups (918 spare cells and 204 tie cells) on a lattice of
17.8 um pitch::

    [INFO FLW-0962] 102 spare groups of 9 cells and two tie cells for 87204 placed cells, lattice pitch 17.8 um
    [INFO FLW-0963] spare cells per tenth: min 36, max 135; per 1000 um2 of rows: min 22.32, max 32.61

The tenths along the south edge hold the tone banks and fewer rows, so
their counts are lower while the count per row area stays within 22 to
33 cells per 1000 um2 (``spares.rpt`` in the placement reports). The
picture ``spare_cells.png`` marks each group with a box
(``scripts/layout_picture.tcl`` on the tree step's database).

At the tree step the spare cells are 0.97% of 94,316 standard cells, and
``scripts/flow_check.tcl`` passes on the placed and the tree step's
databases, with the new items::

    PASS macro clock u_tone_bank\[0\].u_sram/u_macro
    PASS spare cells, 102 groups
    PASS spare share 0.97% of 94316 cells
    PASS spare cells fixed, tied, open and off the chains
    PASS func unclocked registers

The spare flops' clock pins are tied low, and OpenSTA's own check lists
them as unclocked, so the flow check leaves out register clock pins held
at a constant. The check also failed as it must on
``make flow_check_fails`` (a tone bank with its gate cut out, a spare
group released, loaded and put on chain 0)::

    FAIL macro clock u_tone_bank\[0\].u_sram/u_macro: no clock gate drives its clock pin

The scan shift check passed on the placed netlist with the spare cells
(``make scan_shift_placed``: 9 chains, 12,876 scan flops, the spare flops
left out of the count).

In sign-off the spare cells should pass ``structure`` (their inputs are
on tie cells and their outputs are unloaded, neither of which is a
finding), ``constrained`` and ``clocks`` (a clock pin held at a constant
is left out of the unclocked registers and of the clock checks) and
``lvs``. The spare flops have no partner in the synthesized netlist, so
``equiv`` lists them as registers only in the final netlist, and they
drive nothing that it compares. None of this has been run yet.

Global route
------------

Run ``gates1`` then went through global route alone (ORFS target
``grt``, 4 threads, 14 min; the full run beside it had left its detailed
route). There was no overflow and 812,833 um of wire (M2 52.9%, M3
36.8%). No SRAM input was under the hold margin on the router's
estimates, and 19 port inputs took a delay cell::

    [INFO FLW-0932] 19 port inputs took a delay cell
    [INFO FLW-0932] 0 SRAM inputs took a delay cell

.. list-table::
   :header-rows: 1

   * - global route, router's estimates
     - release 1.0 (``clean4``)
     - ``gates1``, before the delay cells
     - ``gates1``, end of step
   * - setup WNS, TNS at SS
     - -12.4 ps, not reported
     - +0.2 ps, 0
     - -12.5 ps, -21.5 ps
   * - hold WNS at FF
     - +5.0 ps
     - -9.1 ps
     - +5.0 ps
   * - hold at the SRAM inputs at FF
     - not reported
     - +5.8 ps
     - +5.8 ps
   * - worst clock slew at SS below the root buffers
     - not reported
     - 71.5 ps
     - 71.5 ps
   * - port skew at SS, FF
     - 25.0 ps, 13.6 ps (trial ``tree2``)
     - 13.2 ps, 9.9 ps
     - 13.2 ps, 9.9 ps
   * - port delay cells, overflow
     - 25, 0
     - n/a, 0
     - 19, 0

The delay cells at the tone inputs cost setup on the router's estimates,
as in release 1.0, where the routed threshold-voltage ECO took the block
to +9.5 ps at sign-off.

Not run and open
----------------

- Detailed route and sign-off were not run, so no figure here is
  extracted.
- The worst clock slew at SS on estimates is 71.5 ps on
  ``clknet_4_2__leaf_clk``, a 136 um net of the clock-gate tree with four
  BUFx8 loads whose driver is already a BUFx16f, and 68.7 ps at the tree
  step at ``u_decoder/traceback_bank_q`` (also in ``gates0``, and the leaf of the
  worst clock pin of release 1.0). Sizing cannot lower either. Whether
  they stay under 60 ps at TT is for the extracted layout to show.
- The enable of every SRAM gate meets its gating check at SS on the tree
  step's estimates, with +32.8 ps at worst (``u_tone_bank[3]``), which
  leaves little for the step to extracted parasitics.
