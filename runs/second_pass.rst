Second pass: tree, routing, ECO and the first whole sign-off runs
=================================================================

Runs: the clock tree, global route and detailed route from the placed
database of ``8981b27`` (the placement is unchanged: the constraints the
placer reads are the same before the tree) with the hooks of ``4b54fcd``;
the routing step's threshold-voltage ECO (``flow/eco.tcl``) of
``c8e05dc``, run on that routed database; fill, final report and GDS; and
``signoff run`` on the result. Threads: 8 for the tree and global route,
10 for detailed route, 8 for the ECO. A clean clone of ``4b54fcd`` built
with ``make cts`` from scratch (4 threads) gave the same figures after the
tree (setup +1.0 ps, hold +4.9 ps, 96,775 instances) and after global
route (setup +0.4 ps); its detailed route was ended by the kernel's
out-of-memory killer while the ECO runs shared the machine, so the
figures below come from the incremental build.

What changed against the first pass
-----------------------------------

The first pass put 12,981 hold buffers in after the tree, 7,174 of them in
front of scan inputs (``runs/detailed_route.rst``). A same-leaf shift step
has 15.2 ps of hold slack at the fast corner with ideal clocks (clock to QN
25.9 ps, SI hold 2.7 ps, the 8 ps hold uncertainty), which the 15 ps
margin used up, and chain neighbours sat on gated branches up to 66 ps
apart. Three changes, judged at the tree and global route:

* ``flow/scan_reorder.tcl`` reorders each chain after the tree, leaf by
  leaf (same first and last register, same members): about 350 leaf
  changes a chain out of 1,596 steps; total shift wiring 45,471 um against
  45,611 um before;
* a 5 ps hold margin (the 8 ps uncertainty is in every check already);
* the HB delay cells freed from the tree on (``FLOW_DONT_USE_LATE``).

Global route takes M2 at 0.55, M3 at 0.4, M4 at 0.25 and M5 to M7 at 0.15
(``flow/grt_layers.tcl``), against the platform's flat 0.25.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``8981b27``)
     - second pass
   * - hold buffers after the tree
     - 12,981
     - 1,714
   * - instances after global route
     - 109,548
     - 96,851
   * - setup / hold (fast) after global route
     - +0.5 / +14.9 ps
     - +0.4 / +5.0 ps
   * - global route overflow
     - 0
     - 0 (M2 45.2%, M3 31.7%, M4 29.0% of the adjusted tracks)
   * - detailed route, markers after iteration 0
     - 33,859 (45 min)
     - 26,397 (23 min)
   * - detailed route, end
     - stopped in iteration 1 with 18,252
     - 0 markers after iteration 6, 1 h 34 min, 35.8 GB peak

The router's tool lines::

  [INFO DRT-0199]   Number of violations = 26397.
  [INFO DRT-0199]   Number of violations = 3285.
  [INFO DRT-0199]   Number of violations = 2017.
  [INFO DRT-0199]   Number of violations = 59.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 590668 um.
  Total number of vias = 981097.

Timing after routing and the ECO
--------------------------------

With parasitics extracted from the routed wires, the estimate-based
repairs left four setup endpoints in ``u_config`` (worst -35.7 ps:
``checking`` fans out through a buffered select net to
``reg_read_data[6]``) and fifteen hold endpoints at the SRAM inputs and the
result slots (worst -5.3 ps, ``est_read[0]`` to ``u_est_bank[0]`` ``ce_in``).
The first whole sign-off run (``full1`` below) gave the same figures with
its own extraction.

A detailed route after buffer insertion reroutes the whole block here (its
track assignment took every net again, so that try was stopped), so the
ECO changes flavours only: the L, R and SL views of a cell differ only in
their implant layers, and the routing stays as it is. On the routed
database it made 16 cells faster and 27 slower::

  [INFO FLW-0950] setup round 0: 6 endpoints short of 5 ps, 16 cells faster
  [INFO FLW-0951] hold round 0: 46 endpoints short of 3 ps, 22 cells slower
  [INFO FLW-0951] hold round 1: 4 endpoints short of 3 ps, 4 cells slower
  [INFO FLW-0951] hold round 2: 1 endpoints short of 3 ps, 1 cells slower
  [INFO FLW-0952] threshold-voltage ECO: 16 cells made faster, 27 slower; routing unchanged

The final step's fresh extraction then reads setup +10.0 ps (slow),
hold +3.1 ps (fast) and +14.4 ps (slow). Two faults were found in earlier
versions of the ECO and mended before this run: a path from a port timed
against a reference register runs through the clock tree, whose buffers
were swapped (setup fell to -616 ps); and a register swapped to another
flavour changes its own hold time (a scan step fell to -3.2 ps at the slow
corner). In the ECO's own session the worst slack read -494.7 ps after the
swaps where ``report_checks`` read +10.0 ps, so that session writes no
summary and the figures of record are the final step's.

Own checks on the final layout (``make checks``)::

  PASS scan_shift: 9 chains, 12859 scan flops, every chain shifts its expected length and is held low by scan_en
  PASS four_state: no control output is unknown from the second clock edge after the resets fall
  PASS slvt_share: SLVT 22.77% of 92032 cells, limit 28%
  PASS utilization: 46.11% at floorplan, target 46.0% within 0.5%, 48.14% in 6_final

The routed layout (``runs/routed.png``, fill in red at the top left) shows
the logic packed toward the centre and right and the top-left quarter of
the core holding fill only; the M2 markers of the router sat in the packed
region. Spreading the logic over the whole core is work for the next pass.

Whole sign-off runs
-------------------

Three whole ``signoff run`` passes were made on the incremental build.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - verdict
     - what failed, and the fix
   * - ``full1``
     - routed, before the ECO (``c8e05dc`` hooks)
     - FAIL, 7 passed
     - setup -35.7 ps and hold -5.3 ps (func), rst_n to the APB reset
       synchronizer in shift mode (-3.93 ns); 81 crossings with no entry;
       three unread APB inputs; two shift-mode false paths matching
       nothing; static drop 2.87%; rtl. The other failures were blanket
       pending rows with nothing under them. Fixes: the ECO, the crossing
       and unread-input entries, the reset bound in shift mode.
   * - ``full2``
     - after the ECO
     - stopped after its first group of checks
     - 43 hold misses in shift mode from ``clk`` to ``pclk`` (worst
       -218 ps, ``u_apb/request`` into its synchronizer): the shift
       constraints had lost the ``-hold`` false paths between the two
       asynchronous clocks. Restored in ``ccd067a``.
   * - ``full3``
     - after the ECO (``ccd067a``)
     - FAIL, 25 passed
     - exceptions (only its stale pending row; every item passed), ir
       and rtl open.

The tool's lines of ``full3``::

  FAIL  exceptions   3 of 4 items passed, 822 s
  OPEN  ir           0 of 2 items passed, 1515 s
          fail drop/VDD: 2.8749 % (at most 2), 20.1 mV at u_est_bank[0].u_sram/u_macro (119.972, 7.584)
          fail drop/VSS: 2.6281 % (at most 2), 18.4 mV at u_est_bank[1].u_sram/u_macro (136.052, 7.584)
  OPEN  rtl          4 of 6 items passed, 1629 s
          fail registers: 1359 of 15719 registers' next states differ from the RTL
          fail macros: 41 of 812 macro inputs differ from the RTL
  SIGNOFF FAIL epdcch_bd (not signed off): 25 passed; failed: exceptions; open: rtl, ir

Static drop
-----------

In ``full3`` the average drop was 0.9 mV, and only the two estimate banks
were over the limit (20.1 mV on VDD, 18.4 mV on VSS, with 3.57 mW for each
bank). The standard cells between them read about 11 mV. An estimate bank
is 6.08 um wide, so one core M5 strap of each net crossed it. Its current
then ran along the 0.288 um M6 straps (about 1.3 ohm/um at sign-off's
resistance) to the nearest M7 strap of its net, up to 6 um away, and the
M8 straps stood every 21.6 um.

The grid was rebuilt on the ``full3`` database alone (the old straps
removed, ``pdngen`` run again, the rest unchanged) and sign-off's own
drop analysis run on it, with its workload power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as routed (``full3``)
     - 2.87%
     - 2.63%
   * - own M5 straps every 1.08 um over the estimate and survivor banks
     - 2.03%
     - 1.61%
   * - the same, with M8 and M9 every 10.8 um
     - 1.95%
     - 1.44%
   * - the same, with own M6 and M7 straps too, joined to M8
     - 0.87%
     - 1.04%

A macro grid with M6 straps alone left the VDD straps of estimate bank 0
unconnected (``PSM-0069``): no VDD strap of M7 crosses that bank, and the
core straps on a layer of the macro grid stop at its halo. The last row is
the grid of ``b590f77`` (``flow/pdn.tcl``). It needs a full rebuild, since
the grid is laid before placement, so the ``ir`` row left the pending list
with the clean-checkout run below.

Comparison with the RTL
-----------------------

The ``rtl`` check proves all 116 outputs and every register's clock and
reset equal to the RTL, but 1,359 of 15,719 next states and 41 of 812 SRAM
inputs are not proved (``full3``). Most of the differing registers
(960 bits of ``u_gather.u_queue`` entries, the word tags) are fed by
registers that have no partner, which the proof then takes as free: 96 RTL
and 62 netlist registers have none. These come from synthesis:

* registers that hold a constant are removed (``job_done_tag`` bit 14 is
  always 1), and others have no register of their own in the netlist
  (``job_done_tag`` bits 7 to 9 and 11 to 13, which copy stream fields),
  as where equal registers are merged;
* the 2-D array ``ring`` of ``pilot_est`` (four by four 14-bit sums) keeps
  its bits under other names (``ring[0][56]`` to ``ring[0][111]`` in the
  netlist, ``ring[2][50]`` and its neighbours in the RTL);
* the search-space FSM is re-encoded (``state[3]`` to ``state[6]`` in the
  netlist).

Synthesis-only trials, each judged by the ``rtl`` check alone on its
synthesized netlist, separated the causes:

.. list-table::
   :header-rows: 1

   * - trial
     - next states not proved
     - registers without partner (RTL / netlist)
     - SRAM inputs not proved
   * - as in ``full3``
     - 1,359
     - 96 / 62
     - 41
   * - FSM encodings kept
     - 1,307
     - 95 / 57
     - 41
   * - arrays mapped to registers before synthesis, FSM encodings kept
     - 0
     - 6 / 0
     - 0
   * - the same on the RTL without the six always-1 bits, every register
       also marked to keep
     - 0
     - 0 / 0
     - 0

The front end stores each unpacked array as a memory, and synthesis then
widens and regroups its words (``ring`` became two 112-bit words), while
the check maps each array straight to flip-flops, so bits were paired
with the wrong partners. The six bits left in the third trial hold 1
from their first load, and synthesis ties them to 1 while the check
starts an unreset register at 0. ``c70f377`` adds the hook
(``flow/synth_canonical.tcl``: ``memory_collect``, ``memory_map`` and
``fsm_encoding`` set to ``none`` before synthesis) and takes the six bits
out of the RTL (``runs/rtl_freeze.rst``). The hook alone gave 88,977
cells against 89,221 (area 17,974 against 18,001 um2); the keep marks of
the last trial added 348 cells and were not kept.

Clean-checkout run
------------------

Run ``clean2``: a clean clone of ``c70f377`` (the new grid, the
synthesis hook and the RTL change) in an empty build folder, built with
``make cts`` (5 threads) and the global route (4 threads), then
``make signoff``. Its first routing step (10 threads) routed clean but
stopped in the ECO hook, which had not run inside the ORFS routing step
before: ORFS sources a hook inside a procedure, so the database handle
that the hook's own procedures read was local. ``1ba67c3`` makes it
global. The checkout was updated to that commit (the hook and records
only) and ``make signoff FLOW_CORES=12`` resumed from the global route.
The same hook, sourced inside a procedure on the routed database of the
incremental build, gave the same 16 faster and 27 slower cells as before.
A clean clone of ``a36e357`` (new grid, old synthesis) was stopped by hand
in its detailed route, since two detailed routes do not fit in the
machine's 47 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 88,931 cells, 17,973 um2
   * - floorplan
     - die 253.342 x 170.236 um, 46.07% utilization
   * - tree
     - setup -3.7 ps, hold -1.8 ps (fast) after repair
   * - global route
     - 0 overflow; setup +2.7 ps, hold +5.0 ps (fast)
   * - detailed route
     - 0 markers after 8 iterations (25,573, 3,408, 2,043, 43, 7, 4, 4,
       0); 592,733 um, 976,328 vias; the step took 1 h 22 min with the
       ECO on 12 threads, 38.6 GB
   * - ECO
     - setup +16.5 ps before it; 0 cells faster, 80 slower; 4 hold
       endpoints still short of its 3 ps margin with no slower flavour
       left
   * - final report
     - setup +16.5 ps (slow); hold -7.2 ps (fast), +13.6 ps (slow)

The ECO's tool lines::

  [INFO FLW-0951] hold round 0: 90 endpoints short of 3 ps, 70 cells slower
  [INFO FLW-0951] hold round 1: 12 endpoints short of 3 ps, 9 cells slower
  [INFO FLW-0951] hold round 2: 5 endpoints short of 3 ps, 1 cells slower
  [INFO FLW-0951] hold round 3: 4 endpoints short of 3 ps, 0 cells slower
  [INFO FLW-0952] threshold-voltage ECO: 0 cells made faster, 80 slower; routing unchanged

Own checks (``make checks``, run by ``make signoff``)::

  PASS scan_shift: 9 chains, 12852 scan flops, every chain shifts its expected length and is held low by scan_en
  PASS four_state: no control output is unknown from the second clock edge after the resets fall
  PASS slvt_share: SLVT 19.59% of 92049 cells, limit 28%
  PASS utilization: 46.07% at floorplan, target 46.0% within 0.5%, 48.17% in 6_final

Sign-off's lines for the checks that failed::

  FAIL  electrical   11 of 13 items passed, 202 s
          fail slew/func/SS: 1 pins over; worst u_gather/job_rnti[55]$_DFFE_PP_/SI 0.3239 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed, 203 s
          fail hold/func/FF: -0.007036 ns (at least 0), tone_data[9] to u_tone_in/capture_data[9]$_DFF_P_/D; 2 of 26831 endpoints miss, by 0.01113 ns in all
  FAIL  clocks       14 of 16 items passed, 474 s
          fail slew/func/TT: 63.733 ps (at most 60), u_pilot/estimate_shift[3][10]$_DFF_P_/CLK; 1 of 12856 pins over

Each has the same item in shift mode. The two hold misses are tone
inputs, whose paths already hold a hold buffer and the input buffer in
the slowest flavour, so a threshold-voltage ECO cannot mend them. All
three need cells added or resized on the routed database, which this
pass has not done: they stand in ``signoff/pending``. The new grid passed
``ir``, and with the synthesis hook and the RTL change ``rtl`` passed all
its items (5 of 42,481 points rest on the random cycles). ``drc``,
``lvs``, ``routing``, ``gatesim``, ``equiv``, ``crossings`` and
``power`` passed as well.
