RTL freeze
==========

The RTL is frozen at commit ``27a579e`` (``rtl/``, ``views/`` and
``design.json``). The first full pass through the clock tree, routing and
sign-off called for no RTL change: none of its reports, reviews or failing
tests named one. From here on an RTL change needs a reason from a report,
a review or a failing test, and coverage runs in CI (``make ci`` runs
``signoff``'s coverage check; 99.9% of lines and 99.4% of branches at the
freeze, against the 90% bar).

Outline
-------

The outline follows from the 46% starting utilization of the plan (3:2
aspect, core margin 2 um), read from the floorplan database
``2_1_floorplan.odb`` of the flow at ``8981b27`` (the same floorplan as
``fc9cd84``):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 253.530 x 170.362 um, 43,191.9 um2
   * - core
     - 249.426 x 166.050 um at (2.052, 2.160), 41,417 um2
   * - starting utilization
     - 46.1% (standard cells and the eight SRAM macros against the core)

Changes after the freeze
------------------------

One change, at ``c70f377``, for the ``rtl`` check of sign-off run
``full3`` (1,359 of 15,719 next states and 41 SRAM inputs not proved
equal to the RTL; ``second_pass.rst``, Comparison with the RTL). Besides
the synthesis hook that maps register arrays before optimisation and keeps
the FSM encodings (``flow/synth_canonical.tcl``), six register bits that
only ever hold 1 were taken out of the RTL. Synthesis ties such an
unreset register to 1, while the check starts it at 0, so it can never be
paired:

.. list-table::
   :header-rows: 1

   * - module
     - before
     - after
   * - ``gather``
     - ``job_done_tag`` registered whole, bit 14 always 1, bits 13 to 7
       equal to ``search_carrier`` and ``search_subframe``
     - only the frame field is registered (``done_frame``), the rest is
       wired from the search registers and constants
   * - ``viterbi``
     - ``candidate_q`` and ``pair_q`` hold each candidate's full state
       number, whose low bits are its fixed position (bits 26, 43, 58
       and 59 of ``candidate_q`` and 27 of ``pair_q`` always 1)
     - one shared index a stage, the metrics, and the one bit a pair
       picks; the position bits are wired

Neither change alters a port or a cycle. In a synthesis-only trial on the
changed RTL, with this hook and every register also marked to keep, the
check passed all its items. The hook as committed gave the same figures
as that trial on the old RTL, apart from the six constant bits.

The change made the synthesized area 17,973 um2 against 18,001, so the
same 46% gives a slightly smaller outline (floorplan of the clean run
from ``c70f377``, ``2_1_floorplan.log``)::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 253.342 170.236 ) um
  [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 251.316 168.210 ) um
  [INFO IFP-0102] Core area:                        41390.287 um^2

Die 253.342 x 170.236 um (43,127.9 um2), core 249.264 x 166.050 um.

Release 2.0 power measures
--------------------------

Release 2.0 changes when registers and macros are clocked, and nothing
else. Release 1.1's antenna selection mask was rolled into the RTL at
``43204fd``, the macro and read-register gates followed at ``8edb376``
and the unit gates at ``cbae075``. Release 1.1 clocks its eight macros
and 4,102 of its ``clk`` flops in every cycle, with 468 ICGs on the free
clock (synthesized netlist of the baseline run, ``1_2_yosys.v``). Their
clock pins take about 21.2 mW in the macros and about 4.6 mW in the flops
and ICGs, whatever the block does. In release 2.0 the free clock reaches
202 flops and 179 ICGs, and no macro, while the block is idle. The
specification's power management chapter describes the gates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 10 10 10

   * - change
     - commit
     - reason
     - saved, search (mW)
     - saved, idle (mW)
     - measured
   * - macro clock gates
     - ``8edb376``
     - A macro's clock pin charges 1.345 pJ on every edge whatever
       ``ce_in`` does (2.64 mW a macro).
     - 17.63
     - 21.12
     -
   * - read-register gates
     - ``8edb376``
     - The 696 read-register flops loaded in every cycle.
     - 0.64
     - 0.70
     -
   * - unit gates
     - ``cbae075``
     - 2,948 flops and 316 ICG clock pins below the unit gates were
       clocked in every cycle, in idle and whenever a unit had no work.
     - 1.42
     - 3.26
     -
   * - hold register gate
     - ``cbae075``
     - The 131-flop hold register of ``tone_in`` had a load enable and
       was clocked in every cycle.
     - 0.12
     - 0.13
     -
   * - lane input gate
     - ``cbae075``
     - Toggle cut, see below. Clock pins only.
     - 0.15
     - 0.17
     -
   * - total
     -
     -
     - 19.95
     - 25.38
     -

The measured column is left empty, since sign-off's breakdown does not
split by gate. Run ``clean9`` (``runs/power.rst``, Release run
``clean9``) measures, against the baseline, 17.64 mW saved in the search
and 21.14 mW in idle in the macro clock pins (the macro clock gates), and
5.85 mW and 10.58 mW in the registers and the clock network together (the
other gates, with the clock buffers below them); in all 23.66 mW in the
search window and 31.85 mW in idle, against 19.92 and 25.07 mW
estimated. Each estimate is 1 uW a clock pin (flop or ICG)
and 2.64 mW a macro, times the share of cycles in which the gate is
closed, against the same registers clocked in every cycle. The clock
buffers below each gate stop with it and are not counted, nor is the
logic behind a held register.

Unit gates and duty cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops and ICG clock pins are counted where their innermost gate drives
them, from the RTL through Yosys (``read_slang``, ``synth -run
begin:fine``, ``memory_map``). The duty cycle is the share of cycles with
the gate's enable high in the workload run of the locked bench (Verilator,
``+test=workload``). The search window runs from the first beat (cycle
11,141) to the last done record (cycle 72,057), 60,916 cycles. The idle
window runs from 200 cycles after the STALLS read to the end of the
drain, 1,802 cycles. The whole run is 74,260 cycles.
``python3 scripts/gate_activity.py`` gives both tables.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - ICGs below
     - search
     - idle
     - whole run
     - saved, search (mW)
   * - ``pilot``
     - 591
     - 0
     - 7.8%
     - 0
     - 6.5%
     - 0.545
   * - ``gather``
     - 825
     - 20
     - 93.4%
     - 0
     - 76.7%
     - 0.056
   * - ``lane`` 0
     - 166
     - 0
     - 16.7%
     - 0
     - 13.8%
     - 0.138
   * - ``lane`` 1
     - 166
     - 0
     - 14.1%
     - 0
     - 11.7%
     - 0.143
   * - ``gold``
     - 127
     - 0
     - 15.5%
     - 0
     - 12.8%
     - 0.107
   * - ``decoder``
     - 315
     - 227
     - 94.5%
     - 0
     - 77.6%
     - 0.030
   * - ``viterbi``
     - 365
     - 64
     - 84.7%
     - 0
     - 69.6%
     - 0.066
   * - ``traceback``
     - 30
     - 0
     - 51.6%
     - 0
     - 42.4%
     - 0.015
   * - ``crc_check``
     - 118
     - 0
     - 29.5%
     - 0
     - 24.3%
     - 0.083
   * - ``result_out``
     - 11
     - 5
     - 1.0%
     - 0
     - 0.9%
     - 0.016
   * - ``control``
     - 234
     - 0
     - 6.3%
     - 0
     - 5.9%
     - 0.219
   * - hold register
     - 131
     - 0
     - 7.4%
     - 0
     - 6.1%
     - 0.121
   * - lane inputs
     - 172
     - 0
     - 15.1%
     - 0
     - 12.5%
     - 0.146

``gather`` and ``decoder`` are open through nearly the whole search, so
their own registers gain little there. Their gates pay in idle and
between streams, and the units inside them pay in the search. The ICGs
below ``gather`` and ``decoder`` are the small gates of the estimate
cache, word queue, register-file entries and job contexts, which hung on
the free clock before.

.. list-table::
   :header-rows: 1

   * - macro
     - access, search
     - read, search
     - access, whole run
   * - tone banks 0 to 3
     - 8.0%, 6.5%, 7.3%, 8.1%
     - 6.1%, 4.7%, 5.4%, 6.3%
     - 6.6%, 5.5%, 6.1%, 6.8%
   * - estimate banks 0 and 1
     - 0.8%, 0.8%
     - 0.6%, 0.6%
     - 0.8%, 0.8%
   * - survivor banks 0 and 1
     - 50.4%, 50.4%
     - 25.2%, 25.2%
     - 41.5%, 41.5%

No macro and no unit gate is open in the idle window.

Toggle cuts
~~~~~~~~~~~

Two changes keep data still where nothing uses it. The lane inputs
(``lane_tone``, ``lane_est``, ``lane_scramble``) load only while a job
issues, because between jobs the reader runs ahead and every word written
to the queue head would otherwise run through both lanes' eight Booth
multipliers. The read registers of ``8edb376`` hold the last word read,
so the read buses into ``pilot_est`` and the queue multiplexers of
``gather`` change only after a read. The other wide multiplexers were
already steered by their valid (the pilot tone select, the register-file
read trees, the accumulate routing) and needed no change.

Checks
~~~~~~

On ``cbae075`` the locked bench passes 16 of 16 items with
``bench_candidate_cycles`` 235.2 and ``bench_search_cycles`` 60,916, as
before (``signoff run signoff/epdcch_bd.toml --only
lock,design,bench``), and ``scripts/four_state.py`` passes with the new
gates. Coverage reaches 99.94% of lines and 99.42% of branches, as in
release 1.1. Mutants catch 25 of 30 over all modules, one short of the
bar, and 19 of 20 in control logic (``signoff run signoff/epdcch_bd.toml
--only lock,design,bench,coverage,mutants``). ``8edb376`` gives
the same draw and the same 25 of 30. The five survivors change nothing at
the ports: ``armed`` in the APB bridge and bit 1 of the last symbol of a
plan (both listed in the verification chapter since release 1.0), the
enables of two macro gates stuck open (``sram_32x46.sv`` line 23,
``sram_128x64.sv`` line 21), which only clock an idle macro, and bit 1 of
``gather_read`` set in reset (``gather.sv`` line 604), one read of tone
bank 1 whose word nothing takes. The control survivor (``viterbi.sv`` line
210) replaces ``pair_valid_q && pair_last_q`` by ``pair_last_q``, which
is never high alone. The proofs that would set these aside stop at their
time limit, so the miss stays open.

A lockstep simulation, kept in the build folder and not committed, ran
each of the twelve bench runs and sixteen more with other seeds, stalls
and gaps on this RTL and on that of ``8edb376`` side by side. It found no
difference at any port in any cycle, none in 169 control registers, every
output of ``tests/cases/gating/groups.txt`` at rest whenever its gate was
closed, and no inner unit open under a closed parent.

No synthesis or timing run was made on the new RTL, so the enable times
of the gates on the free clock (about 600 ps) are not yet measured.

Registered unit gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial ``trial20`` (power record, Trial of the measures) showed that a
unit gate's clock pin is reached about 637 ps before the registers of its
unit at SS, because the gate drives the whole subtree. Each unit gate's
enable was logic of those registers (the one of ``gather`` an OR of about
45 terms), so the enable paths missed setup by up to 429.1 ps before
repair, on ``u_decoder_clock_gate``.

At ``64d2097`` every unit gate takes its enable from one flop,
``<group>_clock_enable_q``, on the clock of the module that holds the
gate, ORed with the registered reset. The flop loads the next cycle's
enable. Requests from other units (``stream_start``, ``stream_end``,
``est_done``, ``job_valid``, ``acc_valid``, ``lane_valid``,
``issue_active``, the pass start, ``trace_start_q``, the hand-over, the
decode result, ``reg_request`` and the count pulses) are taken from their
own next-state logic, so every gate opens in the same cycle as before.
The busy terms of lanes, ``gold``, ``traceback``, ``crc_check`` and
``control`` are taken exactly from their next state. Those of ``pilot``,
``gather``, ``decoder``, ``viterbi`` and ``result_out`` are covered by
the present cycle's combined enable, which keeps the gate open for one
more cycle after the unit's work. The hand-over term of ``result_out``
leaves out the room test. The change adds eleven flops (four on the free
clock, three below ``gather`` and four below ``decoder``) and alters no
port, register or record.

The gating bench counts the cycles in which each gate is closed (45,231
cycles in all). Every gate loses the cycle after reset, in which its
registered enable is still high. The five groups that keep their busy
terms through the present enable lose one more cycle per busy period,
which shows at ``viterbi`` and ``result_out`` (once a decode). The duty
cycles are those of ``scripts/gate_activity.py`` in the search window of
the workload run.

.. list-table::
   :header-rows: 1

   * - group
     - closed, ``a6bc6d9``
     - closed, ``64d2097``
     - search duty, ``a6bc6d9``
     - search duty, ``64d2097``
   * - ``pilot``
     - 43,687
     - 43,682
     - 7.8%
     - 7.8%
   * - ``gather``
     - 23,313
     - 23,306
     - 93.4%
     - 93.4%
   * - ``lane`` 0
     - 39,494
     - 39,493
     - 16.7%
     - 16.7%
   * - ``lane`` 1
     - 40,183
     - 40,182
     - 14.1%
     - 14.1%
   * - ``gold``
     - 39,716
     - 39,715
     - 15.5%
     - 15.5%
   * - ``decoder``
     - 21,623
     - 21,618
     - 94.5%
     - 94.5%
   * - ``viterbi``
     - 26,826
     - 26,627
     - 84.7%
     - 85.5%
   * - ``traceback``
     - 35,142
     - 35,141
     - 51.6%
     - 51.6%
   * - ``crc_check``
     - 40,686
     - 40,685
     - 29.5%
     - 29.5%
   * - ``result_out``
     - 44,001
     - 43,802
     - 1.0%
     - 1.8%
   * - ``control``
     - 42,503
     - 42,502
     - 6.3%
     - 6.3%

The estimated saving of the unit gates moves from 1.417 to 1.414 mW in
the search window and from 3.264 to 3.271 mW in idle, where the new
flops are counted below their gates.

The checks on ``64d2097`` and its records:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/epdcch_bd.toml --only lock,design,bench``
     - 16 of 16 items, ``bench_candidate_cycles`` 235.2 and
       ``bench_search_cycles`` 60,916, as before
   * - ``make gating``
     - pass, 11 groups at rest while closed, and every combined enable
       low whenever its gate's enable pin is low
   * - ``make gating_fails``
     - each of the three planted faults fails for its own reason, with
       the copy of ``tone_in`` remade from the new file
   * - ``python3 scripts/four_state.py``
     - pass
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - coverage 99.94% of lines and 99.42% of branches, mutants 25 of 30
       over all modules (bar 26) and 20 of 20 in control logic
   * - lockstep against ``a6bc6d9``
     - the twelve bench runs, no difference at any port in any cycle

The five mutant survivors are those of the earlier draw, at lines moved
by the change (``apb_bridge.sv`` line 201, ``sram_32x46.sv`` line 23,
``sram_128x64.sv`` line 21, ``search_space.sv`` line 238 and
``gather.sv`` line 615), as the list of open misses names them. The
lockstep simulation was
kept in the build folder and not committed. It places the RTL of
``a6bc6d9`` beside the new RTL under the locked bench and compares
``tone_ready``, ``res_valid``, ``res_data``, ``res_tag`` and
``scan_out`` on every ``clk`` cycle and the APB outputs on every ``pclk``
cycle, from the end of the first reset::

  run.test=resets.log:LOCKSTEP clk cycles 121194 pclk cycles 12337 mismatches 0
  run.test=workload.log:LOCKSTEP clk cycles 74259 pclk cycles 7559 mismatches 0

With the fault of ``gating_fails`` planted in the old ``result_out``, the
same comparison of the backpressure run reports differences at
``res_valid``.

No synthesis, layout or timing run was made on ``64d2097``. The slack of
the enable paths is therefore not measured, ``make gating_netlist`` has
not run, and the second change of the trial (unit gates placed so that
gated and free leaves balance) is still to come.

One gate level
~~~~~~~~~~~~~~

Trial ``trial21`` (power record, Trial of the measures) showed that the
nested gates made the clock tree twice as deep as the baseline's: a
register inside ``viterbi`` sat behind the gates of ``decoder``,
``viterbi`` and its own add-compare-select gate, and the tree builder
delayed every free leaf to about 880 ps at SS to match (baseline 428 ps),
with port skew at 105.7 ps against 50.9.

At ``4803649`` no gate is behind another. ``gather``, ``decoder``,
``viterbi``, ``acs_unit``, ``result_out``, ``softbit_rf`` and
``sram_128x64`` take two more inputs, ``free_clk`` (the clock their
``clk`` is gated from) and ``clk_enable`` (the enable pin of that gate),
and every gate inside them takes ``free_clk`` and ANDs ``clk_enable`` into
its own enable. A lane's gate therefore passes an edge when the enables of
``gather`` and the lane were both high, exactly as the lane's gate behind
``gather``'s did; the add-compare-select gates see those of ``decoder``,
``viterbi`` and their own. The unit gates keep only the registers that
have no gate of their own. The registers, their clocks' edges, the ports
and the records are unchanged.

The 316 ICG clock pins that were below the gates of ``gather`` (20),
``decoder`` (227), ``viterbi`` (64) and ``result_out`` (5) are now on the
free clock, so in idle the free clock reaches 206 flops and 495 ICG clock
pins. At 1 uW a clock pin this costs about 0.04 mW in the search and
0.31 mW in idle: ``python3 scripts/gate_activity.py`` on ``4803649``
gives 19.915 mW saved in the search window and 25.074 mW in idle
(against 19.95 and 25.38), the unit gates 1.386 and 2.955 mW. The clock
buffers that no longer sit below a unit gate are not in these figures;
the layout run measures them.

.. list-table:: Checks on ``4803649``
   :header-rows: 1

   * - check
     - result
   * - ``make bench`` (``signoff run ... --only lock,design,bench``)
     - 16 of 16, ``bench_candidate_cycles`` 235.2,
       ``bench_search_cycles`` 60,916
   * - ``make gating``
     - pass: 11 groups at rest while closed, the stream after 6,000 idle
       cycles and the held last record exact
   * - ``make gating_fails``
     - each of the three planted faults fails for its own reason (the
       copy of ``result_out`` with its valid outside the enable takes the
       new ports)
   * - ``make four_state``
     - pass
