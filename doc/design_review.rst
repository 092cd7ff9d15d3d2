Design review
=============

The plan was reviewed against the requirements before any design work,
and the cases below were found. Each row gives the failing case, its
severity, the fix that the specification now carries and the bench run or
implementation run that covers it. Bench runs are named by their
plusargs. A run that does not pass yet is listed in ``tb/pending`` or
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - CSI-RS elements were not skipped. With two-port configuration 0
       (subcarrier 9 of symbols 5 and 6) a localized level-4 candidate
       shifts by one element from its 37th data element on, and no
       candidate passes its CRC in CSI-RS subframes.
     - Non-zero-power and zero-power CSI-RS masks per carrier, skipped in
       the subframes where they are present. Pairs with PBCH or
       synchronization signals are not monitored in subframes 0 and 5.
     - ``test=csirs``, ``test=search``
   * - DR2
     - medium
     - The gather could not deliver two elements a cycle: a localized
       level-4 candidate needs two words of one bank for subcarriers 2
       and 3, and a distributed one conflicts in both bank kinds, so a
       candidate took 68 to 96 cycles instead of 54 to 72.
     - A read-ahead word queue per tone bank, one read per bank and
       cycle, each word serving all of its elements; the candidate's
       estimates are loaded into a register cache during the previous
       Viterbi pass; the scrambling sequence advances two bits per
       element.
     - ``test=workload`` (``FIGURE candidate_cycles``) and the STALLS
       register read in that run
   * - DR3
     - medium
     - The pilot index ``3*l'*110 + 3*n_prb + m'`` and the per-set
       ``c_init`` cannot come from one generator running forward in
       stream order, and the cover reversal needs the parity of
       ``n_prb``, which nothing carried.
     - Each stream pair's set and PRB number are configured. The
       estimator positions the set's sequence for each pair.
     - ``test=pilots``
   * - DR4
     - high
     - One parameter copy served two carriers in flight. The last decode
       of carrier N runs about 400 cycles after its last gather, while
       carrier N+1 streams in, and its hits were checked with N+1's RNTIs
       and tagged as N+1.
     - Every decode job carries its own tag, payload size and RNTIs to
       the result port.
     - ``test=backtoback``
   * - DR5
     - high
     - A stream that disagreed with the configuration hung the block or
       overwrote tones (a missing pair never released the banks, a 17th
       pair wrapped onto pair 0, carriers 5 to 7 selected no table).
     - Every beat up to ``tone_last`` is taken, only beats within the
       configured pairs are written, and a mismatched stream is not
       searched and reports its errors and beat count in its done
       record.
     - ``test=badstreams``, ``test=resets``
   * - DR6
     - high
     - A synchronous reset never reached flops behind a closed clock
       gate, so a result FIFO count kept its value through reset and
       ``res_valid`` showed a record from before it.
     - Every clock-gate enable is forced on while its domain is in reset,
       and the minimum reset length counts the gate's latch.
     - ``test=resets`` and the four-state simulation after reset
   * - DR7
     - medium
     - A stream starting between two APB writes of a table update used a
       half-written table, and the search-space formula divided by zero.
     - Shadow tables with a checked commit that takes effect at the
       carrier's next stream start. An illegal table is refused.
     - ``test=commit``
   * - DR8
     - high
     - The reset plan let ports take transfers in reset: ASAP7 scan flops
       have no reset pin, and ``tone_ready`` stayed high one edge into
       reset while ``tone_in`` dropped the beat.
     - Both reset edges are synchronized, and the port handshakes are
       gated by the same registered reset that resets the logic behind
       them (see DR15).
     - ``test=resets``; sign-off timing of the port paths
   * - DR9
     - high
     - One lane was allowed by the sizing rule but cannot reach 288
       cycles a decode: the lane-independent part is 216 cycles and one
       lane needs 132 to 144 cycles for a level-4 candidate. The rule
       also compared a synthesized count with a placed target.
     - LANES is 2 or 3, chosen from the first synthesis with allowance for
       scan, the clock tree, hold buffers and repair.
     - Run record of the first synthesis (``runs/``)
   * - DR10
     - medium
     - Shift-mode hold behind clock gates was not repaired: with
       ``scan_en`` held at 1 the timer passes no edge through the ICG,
       so the flow leaves gated registers untimed in shift mode.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       The sign-off constraints of each mode set them by case analysis.
     - Sign-off timing in ``shift``, hold at the fast corner
   * - DR11
     - high
     - CSI-RS with a period above 10 ms could not be located, because the
       block saw only the subframe number. With a 20 ms period and offset
       1 the CSI-RS is present in subframe 1 of even frames only.
     - ``tone_frame`` (system frame number modulo 8) is added to the tone
       port, and presence follows from frame, subframe, period and
       offset.
     - ``test=csirs`` (a stream in which the period makes the mask
       absent)
   * - DR12
     - high
     - The pilot sequence was positioned once per pair, but every pilot
       symbol starts 660 sequence bits further on. A sequence running on
       from one jump gives ``r(33..35)`` for the second symbol of PRB 10
       instead of ``r(360..362)``.
     - The specification gives the full index ``330*l' + 3*n_prb + m'``,
       and the estimator positions the sequence for each pilot symbol.
     - ``test=pilots``
   * - DR13
     - medium
     - Shadow writes after an accepted commit and before the stream start
       changed the table that the commit would copy, so a search could
       use a table that was never checked.
     - While a commit is pending, writes to that carrier's shadow table
       complete with ``apb_pslverr`` and change nothing, and COMMIT shows
       the pending state.
     - ``test=commit``
   * - DR14
     - high
     - Checking for one free result FIFO entry before traceback did not
       leave room for the decode's hit and its stream's done record, or
       for a short stream's error record arriving in between, so a hit
       or a done record could be lost under back-pressure.
     - Before traceback, room is reserved for the decode's hit and, for
       the last decode of a stream, its done record. Done records of
       unsearched streams join the same queue in stream order.
     - ``test=backpressure``, ``test=badstreams``
   * - DR15
     - high
     - An asynchronous reset assertion dropped ``res_valid`` and
       ``tone_ready`` and changed clock-gate enables between clock edges,
       inside the receivers' setup windows.
     - Both edges of each reset pass a two-flop synchronizer, and the
       logic, the port gating and the gate enables all take the
       registered reset. The minimum reset length includes its latency.
     - ``test=resets``

Release 1.1
-----------

The change that adds the antenna selection mask as a functional ECO
(specification, Release 1.1) was reviewed in the same way, against the
requirements and the block as released. An ordinary decode, a commit
during a search, a stalled result port, the resets, scan shift and the
next stream arriving during the last decode were worked through without a
fault, and RNTI XOR 0x0001 was confirmed to flip the last parity bit. The
cases below were found and fixed in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR16
     - high
     - The ECO's detailed route would not keep the other nets in place. The
       routing step's delay-cell ECO, tried on run ``clean2``, went back
       over the whole block and was stopped at 40% of its first pass with
       1,015 markers. The router can also stop with DRT-1231 at nets that
       were not touched, and a reroute moves slack by several
       picoseconds, more than the hold margin of +3.0 ps at FF.
     - Only the touched nets are routed again, and the script handles a
       stop on DRT-1231. If only a full detailed route converges, it is
       taken with the closure steps after it. The run record says which
       route was taken and how many nets were rerouted.
     - ``frozen`` figure ``nets_rerouted`` in the ECO's sign-off run, and
       the ECO run record (``runs/``). The router's error carries only its
       identifier, so the script reads the stopped pin from the router's
       log (``eco/route_blocked.tcl``); ``make eco_route_blocked_check``
       tests that reading on a small block and a log of the router's
       form, and was seen failing on a broken handler. No ECO route has
       met DRT-1231, so the release and second route after it have not
       run on the design.
   * - DR17
     - high
     - Only the cells of the new function were allowed, so hold could
       not be repaired. The new shadow-to-active copy registers and their
       scan steps are paths of the same kind as the block's worst hold
       paths (+3.0 and +3.1 ps at FF, reached by repair), and a new flop
       on a leaf of its own gets chain neighbours on other leaves, which
       release 1.0 removed by reordering its chains for hold.
     - Delay cells at new data and scan inputs and size or
       threshold-voltage swaps of existing cells are allowed and counted
       in the ECO's targets. Every new flop is stitched between flops of
       its own leaf, and a new leaf buffer is driven from the net above
       the leaf.
     - Hold at FF in ``func`` and ``shift`` in the ECO's sign-off run, and
       ``scan_shift`` on the ECO netlist
   * - DR18
     - medium
     - A build from a clean checkout cannot start the ECO from the
       release 1.0 layout, because the detailed router does not repeat
       its passes (runs ``clean3`` and ``clean4`` differ by 2.2 ps of
       setup and 67 um of wire). The ``frozen`` figures and the margins
       would describe a start that was never released.
     - The ECO starts from the database that the same ``make signoff``
       builds and signs off with the release 1.0 configuration, and is
       judged against that run. Release 1.1 is handed off as a complete
       set of views.
     - Release run of 1.1 (both configurations in one ``make signoff``)
       and the hand-off views of release 1.1
   * - DR19
     - medium
     - Two enabled RNTIs that differ only in bit 0 (0x003C and 0x003D)
       make a port-1 grant of the first read as a port-0 grant of the
       second, and software cannot tell the two apart.
     - Hit record bit data[57] is set when an unmasked and a masked
       compare of the decode both matched. The compare order stays as it
       is.
     - Bench case with RNTI0 = 0x003C, RNTI1 = 0x003D, ``ant_sel`` set
       and a port-1 grant of RNTI0

Release 2.0
-----------

The power recovery of release 2.0 (specification, Power management) was
reviewed against the requirements, the architecture and the block as
released. The sustained workload, resets with gates closed, the scan
enables of the new gates, APB accesses while idle, the macro read path at
SS with a gate added (over 400 ps left), a group gate's enable time
(about 600 ps) and the reach of the search target were worked through.
Access rates in the workload were estimated at about 7% of the cycles for
a tone bank, 3% for an estimate bank and 68% for a survivor bank. The
cases below were found and fixed before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR20
     - high
     - Sign-off's power adds the locked macro power (16.6 mW, the static
       drop planning figures) to every macro whatever it does. The
       macros' 38.79 mW in release 1.1 are 21.16 mW of clock pins,
       1.03 mW of leakage and these 16.6 mW, so holding macro inputs
       saves nothing, and an idle figure of 6.0 mW cannot be met as
       sign-off measures power. A timer session of the project's own with
       the constraints' clocks would charge every gated clock at the full
       rate.
     - The breakdown is taken from sign-off's own figures, input holding
       is dropped, and idle is measured by sign-off on an idle window of
       the workload run by a variant configuration (at most 22.6 mW, that
       is 6.0 mW beyond the fixed 16.6 mW). Energy per subframe is given
       with and without the fixed part.
     - The baseline's breakdown summing to its sign-off figure
       (``runs/power.rst``); the idle variant's sign-off run with its goal
       (run ``clean9``: 21.536 mW against 22.6, goal met; the
       breakdown sums to it)
   * - DR21
     - high
     - The ``clock_gate`` cell (ICGx1) cannot drive a macro clock pin
       (25 fF): about 210 ps of slew at TT against 60 ps. The tree scripts
       of release 1.0 disconnect every macro clock pin and reconnect it
       through a BUFx12 on an ungated net, so unchanged they would cut the
       gate out and the macro would run ungated.
     - Each macro is clocked by its gate through its own BUFx12 beside
       the pin, both tree scripts keep the gate in the path, and hold at
       the macro inputs is repaired for the gate's delay.
     - Sign-off ``clocks`` at TT and ``electrical`` at SS on every macro
       clock pin; ``equiv`` with each macro on its own gate; the macro
       clock power in the breakdown following the access count; the
       project's flow check of the macro clock path (run ``clean9``:
       ``equiv`` and ``electrical`` pass, no macro pin among the clock
       slew misses, macro clock pins 21.16 to 3.52 mW in the search and
       to 0.00 mW in idle)
   * - DR22
     - high
     - A gate enabled only while its unit has work leaves registered
       pulse outputs stuck. Gather's ``lane_valid`` and ``lane_last``
       load 1 at the edge after its last issue; in the next cycle gather
       has no work, its gate closes with both at 1, and the lanes take the
       same tone every cycle, so soft bits land in later positions,
       ``acc_last`` repeats and the decodes fail their CRC.
     - A gate stays enabled until every registered valid, last or pulse
       output of its group is back at its rest value, one cycle after the
       last work.
     - The testbench's workload runs bit-exact on RTL and netlist; the
       clock gating bench asserts that every such output is at rest while
       its group's gate is closed (run ``clean9``: ``bench`` and
       ``gatesim`` pass; the gating bench passes on its final netlist with
       the check's fix of ``515be84``)
   * - DR23
     - medium
     - The gated units nest: the lanes and ``gold_seq`` are inside
       ``gather``, and ``ratematch``, ``softbit_rf``, ``crc_check`` and
       ``result_out`` inside ``decoder``. Lanes under a closed gather gate
       never deliver ``acc_last``, so the block hangs. ``result_out``
       under a closed decoder gate after the last done record with
       ``res_ready`` low keeps its valid at 1, and the modem takes the
       same record on every edge once ``res_ready`` rises.
     - Groups are named by instance path. A group's gate is a sibling
       from the ungated tree, or a parent's enable includes every child's,
       and a valid output not yet taken counts as work. Every gate inside
       a unit takes the free clock with the unit's enable ANDed into its
       own, so a closed parent stops its children as nested gates would,
       with one gate level in the clock tree.
     - Clock gating bench: ``res_ready`` held low for 1,000 cycles past
       the last done record, then raised, with exactly one record taken
       for each posted
   * - DR24
     - medium
     - A power figure over the whole workload run holds about 11 us of
       APB configuration before the first beat and 2 us of STALLS read and
       drain after the last done record, against 62 us of search. In
       release 2.0 that time runs near idle, which lowers the whole-run
       figure by about 6 mW with no change in the search, and the energy
       per subframe would undercount the search.
     - Search power is measured in a fixed window from the first beat to
       the earlier last done record of releases 1.1 and 2.0, set in the
       sign-off configuration; whole-run figures are reported beside it.
     - The baseline's and release 2.0's windowed and whole-run figures
       (``runs/power.rst``; baseline 59.452 mW in the search window and
       58.228 mW over the whole run, run ``clean9`` 35.794 and 33.300 mW)
