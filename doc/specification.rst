EPDCCH blind decoder
====================

``epdcch_bd`` decodes the LTE enhanced physical downlink control channel
of one carrier at a time and serves up to five aggregated carriers in
turn. After each subframe the modem's symbol buffer streams one carrier's
EPDCCH PRB pairs into the block. The block estimates the channel from the
demodulation pilots and then tries every candidate of the carrier's search
space: it gathers the candidate's tones, combines the two receive
antennas, demaps and descrambles soft bits, undoes the rate matching, runs
a tail-biting Viterbi decoder and checks the CRC against the configured
RNTIs. Hits leave on the result port. The block is one flat macro on
ASAP7, clocked at 983.04 MHz, 32 times the 30.72 MHz sample rate.

Normal cyclic prefix and normal subframes are supported. A carrier has up
to two EPDCCH sets, localized or distributed, of 2, 4 or 8 PRB pairs, and
aggregation levels 1 to 32. The numbers that the block computes are
defined in the decoding algorithm chapter, and what is seen at the ports
and registers in the interface chapter.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - function
   * - ``tone_in``
     - Registered valid/ready slice at the west pins. Takes every beat up
       to ``tone_last`` and writes the beats of the configured pairs to
       the tone banks.
   * - ``pilot_est``
     - Reads each pair's 16 pilot beats back from its tone bank while the
       next pair streams in, strips the pilot scrambling, despreads the
       covers of ports 107 to 110 and writes the estimates.
   * - ``gather``
     - Computes each set's search-space start, steps through the search
       space, maps each candidate's ECCEs to elements, reads the tone
       banks ahead of need and issues two elements a cycle with their
       estimates and scrambling bits. Contains ``lane`` and ``gold_seq``.
   * - ``lane`` (two)
     - Maximum-ratio combining of both antennas, soft bits and
       descrambling.
   * - ``gold_seq``
     - Per-set scrambling sequence after the 1600-bit advance, restarted
       for every candidate.
   * - ``decoder``
     - Contains ``softbit_rf`` (216 entries of 6 bits with four
       accumulate and three read ports), ``ratematch``, ``viterbi`` (64
       add-compare-select units), ``traceback``, ``crc_check``,
       ``result_out`` and the two survivor banks.
   * - ``apb_bridge``, ``config_regs``
     - APB3 slave on ``pclk``, request and acknowledge into the ``clk``
       domain, configuration tables with commit, status and counters.
   * - ``reset_sync``, ``sync_bit``, ``clock_gate``
     - Reset synchronizers, two-flop synchronizers and the wrapper of the
       ICG cell.
   * - ``sram_256x128``, ``sram_32x46``, ``sram_128x64``
     - Wrappers of the kit's macros, each with its read data registered
       at the macro's pins.

Every decode job carries its own tag, payload size, RNTIs and ``ant_sel``
through the decoder, because the next carrier streams in while the last
decode of the previous carrier is still in the decoder.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - content
   * - ``u_tone_bank[0..3]``
     - ``fakeram_256x128``
     - 256 x 128
     - One 120-bit beat a word, stream pairs interleaved over the banks
       (pair ``p`` in bank ``p mod 4``), 224 words used.
   * - ``u_est_bank[0..1]``
     - ``fakeram_32x46``
     - 32 x 46
     - Bank 0 ports 107 and 108, bank 1 ports 109 and 110, one word per
       pair and port with both antennas.
   * - ``u_decoder.u_surv_bank[0..1]``
     - ``fakeram7_128x64``
     - 128 x 64
     - Decisions of one decode. The Viterbi pass writes one bank while
       traceback reads the other.

Every macro is single-ported, has a clock-to-output of 218 ps and only a
typical timing view, so its read data is registered at the macro's pins
and any timing through a macro is an estimate. The kit ships only an empty
stub for ``fakeram7_128x64``, so the project supplies its simulation model
(``views/fakeram7_128x64.sv``).

Decode schedule and throughput
------------------------------

A carrier streams at most 16 pairs of 56 beats, 896 beats in all. The
search starts when the last pair's estimates are written. One decode at
aggregation level 4 with ``K`` = 72 (56 payload bits and the CRC) takes:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - register file clear and gather start
     - at most 4
   * - gather, combining and accumulation of up to 288 soft bits, 4 a
       cycle
     - 72
   * - lane and accumulate pipeline drain
     - at most 12
   * - Viterbi: pre-roll 64, decoded 72, traceback training 56
     - 192
   * - best end state and hand-over to traceback
     - at most 8
   * - total
     - at most 288

The register file is single, so accumulation and the Viterbi pass of one
decode do not overlap. Traceback and CRC of a decode (128 steps and 72
CRC bits) run during the next decode on the other survivor bank. A
carrier of 48 decodes (16 candidates at three payload sizes) then takes
about 896 + 48 * 288 = 14,720 cycles, and five carriers about 73,600
cycles (74.9 us), against the modem's budget of 98,304 cycles (100 us).
Gather stalls come on top. The STALLS register counts every cycle of a
decode's issue in which fewer than two elements issue, apart from a cycle
that issues the decode's last element alone, so it can exceed the cycles
that stalls add.

One lane would need 132 to 144 cycles to issue a level-4 candidate's
elements, which with the 216 cycles that do not depend on the lane count
exceeds 288, so the block has two lanes (``LANES`` = 2) and four
accumulate ports. With two lanes the design synthesizes to about 89,000
cells, so a third lane, which the throughput does not need, was not
taken.

The path-metric window is derived in the decoding algorithm chapter: with
branch metrics clamped at 73, two compared metrics differ by at most 511,
so 10-bit modulo metrics compare exactly.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``clk``
     - 983.04 MHz (1017.25 ps)
     - everything but the APB slave
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - the APB slave and its half of the bridge

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each passes a two-flop synchronizer on both edges (``reset_sync``), and
every other flop takes the registered reset synchronously, because ASAP7
scan flops have no reset pin. The registered reset also gates
``tone_ready`` and ``res_valid`` and forces every clock-gate enable on, so
no port takes a transfer while the logic behind it is in reset and gated
registers see the reset. The clocks must run while a reset is asserted.
The minimum lengths and what each reset clears are given in the interface
chapter.

The only crossings are the two reset synchronizers and the APB bridge,
whose request and acknowledge pass ``sync_bit`` synchronizers while the
request and response words are held stable in flops of the sending side.
In the constraints they carry ``set_max_delay -ignore_clock_latency`` of
one core period with ``set_false_path -hold``.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz. Every flop is on a
scan chain except the four reset synchronizer flops, which ``test_mode``
bypasses. Eight chains run on ``clk`` and one on ``pclk``, so no chain
crosses a clock domain. The ICG cells take ``scan_en`` as their test
enable.

Power management
----------------

The block searches for about 62 us of each 1 ms subframe and waits for the
next stream for the rest, with both clocks running. Clock gates stop every
register that has no work, with three kinds of gate: each SRAM macro and
its read register, each unit (a group of registers named by its instance
path), and inside the units the small gates that hold stored state
(configuration tables, job contexts, estimate cache, word queue,
register-file entries, add-compare-select metrics, result slots). Every
gate is an instance of ``clock_gate``, an ``ICGx1_ASAP7_75t_L`` (the flow
sizes the unit gates up), and every gate takes the free clock: a register
is behind one gate at most, never behind a gate behind another.

Unit gates
~~~~~~~~~~

A unit's gate sits in the module that instantiates the unit and is named
``u_<group>_clock_gate``, with its enable register
``<group>_clock_enable_q`` and the combined enable ``<group>_clock_enable``
beside it. The lanes and ``gold_seq`` are units inside ``gather``, and
``viterbi``, ``traceback``, ``crc_check`` and ``result_out`` units inside
``decoder``. A unit's gate clocks only the unit's registers that have no
gate of their own. Every gate inside a unit, an inner unit's gate or a
storage gate, takes the free clock (``free_clk`` of the module) and ANDs
the enable of the unit's gate (``clk_enable`` of the module) into its own:
a lane's gate pin sees the enable of ``gather`` and the lane's, an
add-compare-select gate those of ``decoder``, ``viterbi`` and its own. The
gate then passes exactly the edges that the nested gates of the same
enables would, and the clock tree has one gate level under the free tree,
as in release 1.1. An inner unit's enable is always contained in its
parent's, so no gate closes over a unit that still has work. The table
gives the combined enable, which is high in every cycle before an edge on
which the unit must be clocked.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - group
     - gate, clocking
     - open while
   * - ``pilot``
     - ``u_pilot_clock_gate``, ``u_pilot``
     - ``stream_start``, and from then until ``est_done`` has been sent or
       a failed stream has stopped the pilot sequence
       (``u_sequence.enabled`` and not ``done_sent``), and while
       ``est_done`` is high
   * - ``gather``
     - ``u_gather_clock_gate``, ``u_gather`` with ``u_search_space``
     - ``stream_start``, ``stream_end``, ``est_done`` or ``table_start``,
       a search in progress (``phase`` not ``IDLE``), ``job_valid``, the
       search space still planning, ``banks_free``, ``stall_pulse``, a
       cache load or estimate read in flight, a tone read or its tag in
       flight, a word in the queue, a job issuing, ``lane_valid``, and the
       enables of the lanes and of ``gold_seq``
   * - ``lane``
     - ``u_gather.u_lane[i].u_lane_clock_gate``,
       ``u_gather.u_lane[i].u_lane``
     - ``lane_valid[i]`` or a set bit in the lane's valid pipeline
   * - ``gold``
     - ``u_gather.u_gold_clock_gate``, ``u_gather.u_gold_seq``
     - ``table_start``, the base computation, a job issuing, or a
       candidate with its estimates loaded and no job presented (the only
       cycles in which a job's sequence is loaded)
   * - ``decoder``
     - ``u_decoder_clock_gate``, ``u_decoder`` with ``u_ratematch``,
       ``u_softbit_rf`` and the survivor banks
     - ``job_valid``, ``acc_valid``, ``job_ready`` low, the accumulate or
       Viterbi stage full, the traceback stage not idle,
       ``trace_start_q``, ``decode_pulse``, ``hit_pulse``, a Viterbi read
       in flight, the rate matcher busy, and the busy terms of the four
       groups inside
   * - ``viterbi``
     - ``u_decoder.u_viterbi_clock_gate``, ``u_decoder.u_viterbi``
     - the pass start, an entry arriving (``read_valid_q[1]``), or any
       valid of the branch-metric, step, survivor-write and end-state
       pipelines
   * - ``traceback``
     - ``u_decoder.u_traceback_clock_gate``, ``u_decoder.u_traceback``
     - ``trace_start_q``, reads left, or a read word in flight
   * - ``crc_check``
     - ``u_decoder.u_crc_check_clock_gate``, ``u_decoder.u_crc_check``
     - ``trace_start_q``, a decoded bit, the compare or ``result_valid``
   * - ``result_out``
     - ``u_decoder.u_result_out_clock_gate``, ``u_decoder.u_result_out``
     - a hand-over to traceback, a decode result, the done record, or a
       record in the FIFO or at the port
   * - ``control``
     - ``u_config.u_control_clock_gate``, the counters, commit check and
       current-table select of ``u_config``
     - ``reg_request``, ``reg_response``, a commit check in progress,
       ``stream_start``, ``stall_pulse``, ``decode_pulse`` or
       ``hit_pulse``

An enable covers three kinds of work: the group's own state machines and
pipelines, a handshake in flight (a valid output not yet taken, such as
``res_valid`` held by ``res_ready``, which keeps ``result_out`` and
``decoder`` open), and every registered valid, last or pulse output that
is not yet back at its rest value. The last kind keeps a gate open for
the cycle after the group's last work, so that ``lane_valid``,
``banks_free``, ``est_done`` and the like fall before it closes. Held at 1
under a closed gate, such an output would be seen again on every edge of
the unit that takes it. The outputs and their rest values are listed, one
line a group, in ``tests/cases/gating/groups.txt``, and every one of them
must be at its rest value whenever its gate is closed.

Registered enables
~~~~~~~~~~~~~~~~~~

A unit gate drives the clock tree of its unit's registers, so its clock
pin is reached a subtree's delay before them. An enable formed in logic
from those registers would have only the rest of the cycle to settle.
Each unit gate therefore takes its enable from one flop,
``<group>_clock_enable_q``, clocked by the unit's parent clock (the free
clock for the top-level units, the gated clock of ``gather`` or
``decoder`` for the inner ones). A top-level gate's enable pin sees
``<group>_clock_enable_q || reset``, an inner one's the same ANDed with
the parent's, so the path is one or two flops and two gates and needs no
multicycle or false-path exception.

The flop loads, one cycle ahead, the combined enable of the next cycle.
Terms that come from other units are taken from their own next-state
logic (the D input of the request register), not from the register, so
the gate opens in the same cycle as it would with the combined enable.
The unit's own busy terms are either taken from their next state as well,
or covered by the combined enable of the present cycle. The second form
holds the gate open for one cycle after the unit's last work, which costs
one edge of the group per busy period.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - group
     - terms taken from the next state
     - own busy terms
   * - ``pilot``
     - ``stream_start_next`` (``starting`` of ``tone_in``)
     - through the present enable
   * - ``gather``
     - ``stream_start_next``, ``stream_end_next``, ``est_done_next``
     - through the present enable
   * - ``lane``
     - ``lane_valid_next``
     - exact, ``busy_next`` of the lane
   * - ``gold``
     - ``stream_start`` (for ``table_start``), ``issue_active_next``,
       ``candidate_valid_next``, ``cache_loaded_next``, ``job_valid_next``
     - exact, ``busy_next`` of ``gold_seq``
   * - ``decoder``
     - ``job_valid_next``, ``acc_valid_next``
     - through the present enable
   * - ``viterbi``
     - the pass start from the next accumulate and Viterbi stage state,
       ``read_valid_q[0]``
     - through the present enable
   * - ``traceback``
     - ``trace_start_next``
     - exact, ``busy_next`` of ``traceback``
   * - ``crc_check``
     - ``trace_start_next``, ``bit_valid_next`` of ``traceback``
     - exact, ``busy_next`` of ``crc_check``
   * - ``result_out``
     - the hand-over from the next Viterbi stage and ``trace_state_next``,
       the decode result, the done record
     - through the present enable
   * - ``control``
     - ``reg_request_next``, ``stream_start_next``, ``stall_pulse_next``,
       ``decode_pulse_next``, ``hit_pulse_next``
     - ``reg_request``, a commit check or an evaluate step of the present
       cycle

The hand-over term of ``result_out`` leaves out the room test. The room
is short only while at least two records wait in the FIFO or at the port,
and the gate is open for those anyway.

An inner enable register loads only while its parent's gate is open.
While the parent is closed, every term of the inner enable is frozen with
the parent's registers, so the value held is still sufficient when the
parent opens again.

The combined enable stays in the RTL as the reference for the registered
one. The gating bench requires it to be low in every cycle in which the
gate's enable pin is low and ``scan_en`` is low, so a registered enable
may open a gate more often than the reference but never later.

Wake-up
~~~~~~~

Each unit's enable contains the registered request that sends its first
input: ``stream_start`` for ``pilot`` and ``gather``, ``reg_request`` and
``stream_start`` for ``control``, ``job_valid`` for ``decoder``,
``lane_valid`` for a lane, the pass start and ``read_valid_q`` for
``viterbi``, ``trace_start_q`` for ``traceback`` and ``crc_check``, and
the hand-over for ``result_out``. The request is set one cycle before the
edge on which the unit takes it. The enable register loads the same
request from the request's next-state logic on the edge that sets the
request, so the gate is open for the following edge and no cycle is added
to any path. The throughput figures are therefore those of release 1.1.

The tone port registers and the control of ``tone_in`` are always
clocked, so the first beat of a stream is taken in the cycle it is
offered, however long the block has been idle.

Always clocked
~~~~~~~~~~~~~~

In idle (a committed configuration, no stream, no decode in flight and
the result port empty) every unit gate is closed. What stays on the free
clock is:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - ICGs
   * - ``tone_in`` port registers and stream control
     - 188
     - 1 (hold register)
   * - APB bridge, ``clk`` side, with its synchronizer
     - 6
     - 2
   * - reset synchronizer of ``clk``
     - 2
     -
   * - read flags of the tone and estimate banks
     - 6
     - 12 (macro and read gates)
   * - configuration tables
     -
     - 160
   * - unit gates on the free clock, with their enable registers
     - 4
     - 4
   * - gates inside ``gather``, ``decoder``, ``viterbi`` and
       ``result_out`` (inner unit gates, storage gates, survivor bank
       gates), closed with their unit
     -
     - 316

That is 206 flops and 495 ICG clock pins. The flops behind the
configuration tables' own gates load only on a register write or a commit.

Macro and read-register gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through ``u_macro_gate``, enabled by
the access of that cycle, so a macro sees a clock edge only when it is
read or written. ``ce_in`` keeps the access as well. The macro's clock pin
is driven from the gate through a clock buffer of its own, because the
gate alone cannot drive the pin. The read register loads through
``u_read_gate``, opened only in the cycle after a read, and holds the last
word read otherwise. The survivor banks' gates AND the enable of
``decoder`` into theirs; the tone and estimate banks are outside the
units. All of them take the free clock.

Two more gates stop data registers outside any handshake. The hold
register of ``tone_in`` (``u_tone_in.u_hold_gate``) loads only when a beat
is taken, and the lane inputs in ``gather`` (``u_gather.u_issue_gate``)
load only while a job issues its elements, so the lanes' multipliers do
not follow the queue head between jobs.

Scan and reset
~~~~~~~~~~~~~~

Every gate takes ``scan_en`` as its test enable, so in ``shift`` every
flop is clocked. Every enable is ORed with the registered reset of its
clock domain, so every gated register sees the synchronous reset for as
long as it lasts. ``job_ready`` of ``decoder`` rises in the first cycle after
reset, so its low state is part of the decoder's enable. The reset
lengths of the interface chapter are unchanged.

Gating changes only when registers without work are clocked. The ports,
registers and records behave as in release 1.1, cycle for cycle, except
in two cases that release 2.0 corrects at the hold register of the tone
port. A commit accepted while the first beat of the carrier's next stream
waits in the hold register now applies to the stream after that one, and
``tone_ready`` no longer rises for one cycle when a one-beat stream leaves
the hold register (interface chapter, Tone stream and Commit).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside
     - inside
   * - tone stream
     - ``clk``
     - 660 ps in and out
     - 357 ps, so the first register sits at the pins and ``tone_ready``
       leaves a flop through one AND gate
   * - result
     - ``clk``
     - 460 ps
     - 557 ps; the outputs leave flops, and ``res_ready`` reaches the
       read logic and a clock-gate enable
   * - APB
     - ``pclk``
     - 5 ns
     - 5 ns
   * - every port in ``shift``
     - shift clocks
     - 4 ns
     - 6 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is signed off
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast
corners, with 5% on-chip variation on cells and nets and 10% on the
macros, which have only a typical view. Port delays count from the mean
clock arrival at the registers. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs load 4 fF.

The two single-cycle loops bound the clock: the read-add-write of one
register-file entry, and one add-compare-select step (10-bit add, modulo
compare and select across the 64-state butterfly). Neither carries a
multicycle or false-path exception.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized from the first
synthesis so that the standard cells and the macros fill 46% of the core.
The macros take 6,476 um2 (four tone banks of 16.72 x 84 um, two estimate
banks of 6.08 x 11.2 um and two survivor banks of 16.72 x 21.6 um) and the
synthesized standard cells 11,525 um2, so the core is
(11,525 + 6,476) / 0.46 = 39,100 um2 or more. On the placement grid it
comes to 249.4 x 166.1 um (41,435 um2). The data flow runs west to east
and the floorplan follows it.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west edge
     - tone pins and ``tone_in``
   * - south edge, west half
     - tone banks in two facing pairs (banks 0 and 2 mirrored with pins
       east, banks 1 and 3 unmirrored with pins west), each pair sharing a
       channel for its bank registers
   * - north of the tone banks
     - ``pilot_est`` and ``gather``
   * - south edge, east of the tone banks
     - estimate banks
   * - centre
     - lanes, ``gold_seq``, ``softbit_rf`` and ``ratematch``
   * - east of centre
     - the add-compare-select array
   * - south edge, east
     - survivor banks, pins facing the array and ``traceback``
   * - east edge
     - ``crc_check`` and ``result_out`` in the south half, the APB bridge
       and ``config_regs`` in the north half

Macros are placed R0 or MY only, because their M4 pins run horizontally,
and standard cells keep 2 um from every macro. The scripts find macros and
regions by query, never by coordinates typed per instance.

The power grid has M1 and M2 rails, M5 straps that also cross the macros'
M4 supply stripes, M6 and M7 straps, and M8 and M9 straps on which the
block's VDD and VSS pins lie. The chip's M8/M9 mesh lands on these pins.
The M7, M8 and M9 straps stand every 10.8 um. Over the estimate and
survivor banks, which are too narrow for the core straps to feed, a
macro grid puts its own M5, M6 and M7 straps, joined to the M8 straps.
The static drop limit is 2% of the supply on each rail, with 3 mW for
each tone bank, 1.5 mW for each survivor bank and 0.8 mW for each estimate
bank added to the workload's power. Signal routing uses M1 to M7.

LVT is the primary threshold (flops and clock tree). RVT and SLVT are
loaded, with SLVT at most 28% of the cells.

Clock tree
----------

The tree of ``clk`` is built from the port with BUFx4, BUFx8 and BUFx12
buffers, with clock wires estimated on M5. Clock gates are sinks of the
tree like registers, and the registers behind each gate get a subtree of
their own, which the tree builder balances against the ungated leaves.
Since no gate is behind another, every gate's clock pin is a leaf of the
free tree. The unit gates (``u_<group>_clock_gate``) are sized to ICGx5
before the tree is built, because each drives the root of its unit's
subtree.

Every SRAM is clocked through its own clock gate (``u_macro_gate`` in its
wrapper), enabled in the cycles that access it. An ICGx1 would drive the
macro's 25 fF clock pin with about 210 ps of slew, so a BUFx12 sits
between gate and pin, and both are placed beside the pin. The gate's
clock pin is held back from the tree builder and joined to the built tree
at the net of the free tree (below the root through buffers only) with a
register or gate clock pin nearest to the macro's clock pin, so that the
gate adds only a short stub to a net that is already there. The macro's
edge therefore comes one gate and one buffer below that net, with the
registers behind the neighbouring gates, its read register among them. A gate
found in front of a macro's clock pin is treated so whatever its name,
and any other gate is left to the tree builder.

The gate moves the macro's edge later than the leaves' edge, which adds
to the hold needed at the macro inputs (about 50 ps in the macro views)
and to the launch of the read path (218 ps clock-to-output, registered at
the macro). Hold at the macro inputs is repaired after the tree with the
propagated clock, with the other hold endpoints, and an SRAM input that
repair leaves under the flow's hold margin takes a delay cell, as a port
input does.

The clock slew limit is 60 ps at TT at every pin of the tree, gate
outputs and the pins below them included. After the tree, every driver
in it (buffers, clock gates and the SRAM buffers) whose loads see more
than 48 ps at SS on placement estimates is sized up one step, and the
step is repeated until no driver changes. The 12 ps between the two
figures leaves room for the step from estimated to extracted parasitics.
A clock net on which a register, gate or macro clock pin is still over
48 ps behind the largest buffer (BUFx16f) carries too much wire for one
driver: its loads are split at the median along the longer side of their
box, the half farther from the driver gets a second buffer of the same
size at that half's centre, and the sizing runs again. Clock gates are
not split. Scan inputs that
hold repair leaves under the flow's margin take a delay cell after the
tree and after global route, as port and SRAM inputs do.

Spare cells
-----------

Spare cells for metal-only changes make up about 1% of the placed cells.
They come in groups of nine LVT cells (NAND2x1, NOR2x1, INVx1, AOI22x1,
OAI22x1, AO22x1, XOR2x1, BUFx2 and the scan flop SDFHx1) with a TIEHIx1
and a TIELOx1. The kit has no 2:1 multiplexer, so AO22x1 with the
group's INVx1 on the select stands for one. With about 87,000 cells after
global placement this gives about 100 groups, each 5 um long in one row
(1.3 um2).

The groups are placed after global placement, on a lattice over the core
with the core's 3:2 aspect, at the lattice points that fall on rows, and
are fixed before the other cells are legalized. Every input is tied at
its gate's non-controlling level (NAND2 and OAI22 high, the rest low,
the flop's clock low), so that an ECO which connects only some inputs
gets a working gate. Outputs are left open. The cells are named
``spare_<group>_<cell>``, are dont_touch, belong to no scan chain and
are never touched by timing or electrical repair. They are counted in the
utilization and the SLVT share like any other cell.

Functional ECO
--------------

Release 1.1 added the antenna selection mask (``ant_sel`` in the interface
chapter, masked compares in the decoding algorithm chapter) as a
functional ECO on the signed-off layout of release 1.0, with its RTL and
test changes kept as a patch beside the unchanged release 1.0 sources.
From release 2.0 the change is part of the RTL, model, testbench and
cases. The ECO stage stays in the project for later metal-only changes of
a release, and works as follows. The change is a Tcl script that adds
cells on the start database's registers and module ports, with its own
sign-off configuration.

The ECO starts from the routed database that the same build has just
signed off, and it is judged against that run's figures. The detailed
router does not repeat its passes exactly, so this start differs from the
released layout by a few picoseconds in its routing. An ECO release is
therefore handed off as a complete set of views, for the chip to verify
again, and not as a change to the earlier views. The ECO has its own sign-off configuration, a
variant of ``epdcch_bd`` that includes the same locked limits, names the
start database in its ``[frozen]`` table and sets its own targets for
cells added, moved and removed and for nets rerouted. Its ``rtl`` and
``equiv`` checks hold the final netlist to the changed RTL, and its
``frozen`` check compares the final layout with the start and gives those
four figures.

No cell of the start database is moved or removed, apart from the filler
cells in the sites that new cells take. Cells are added for the new
function and for its repair. The repair may add delay cells at new data
and scan inputs and swap the size or threshold voltage of existing cells,
judged at FF and SS on extracted parasitics as the routing step's ECO
does.

Every new register is a scan flop, stitched into the chain between two
flops of the same clock leaf. Its clock pin joins that leaf when the
leaf's slew allows it. Otherwise a new leaf buffer is driven from the net
above the leaf and placed beside the existing leaf buffer, as the SRAM
clock buffers are. A chain that crosses leaves or branches needs hold
repair, which release 1.0 avoided by reordering its chains.

Only the nets that the ECO touches are routed again. The detailed router
cannot do that on the routed database itself: read from it, its first pass
goes over the whole block and raises markers on the unchanged layout. The
touched nets are therefore routed in a scratch design in which every other
net is held as a special net with its exact shapes, and only their new
wiring is written back into the database. A held net that blocks a new
cell's pins, or that the router's markers name, is routed again with them.
The run record gives the count of nets rerouted, which the ``frozen``
check of the ECO's sign-off run also reports.

The constraints, budgets and limits are those of the release. The margins
of the start are thin (release 1.0 gave hold +3.0 ps at FF and a worst
clock slew of 57.4 ps against 60 ps at TT), so new registers are placed
on paths with room wherever there is a choice.
