Interface
=========

The block is seen through three ports and a test interface: the tone stream
from the symbol buffer, the result port to the modem's control processor,
and an APB3 slave for configuration. The tone and result ports and every
register but the APB slave's own are in the ``clk`` domain. The APB slave
runs on ``pclk``.

Ports
-----

=================  =====  =====  ===========================================
port               dir    width  function
=================  =====  =====  ===========================================
``clk``            in     1      core clock, 983.04 MHz
``rst_n``          in     1      reset of the ``clk`` domain, active low
``tone_valid``     in     1      a beat is offered
``tone_ready``     out    1      the beat is taken when both are high
``tone_last``      in     1      last beat of the stream
``tone_data``      in     120    three tones of two antennas
``tone_carrier``   in     3      carrier number, held for the stream
``tone_subframe``  in     4      subframe number 0 to 9, held for the stream
``tone_frame``     in     3      system frame number modulo 8, held
``res_valid``      out    1      a record is offered
``res_ready``      in     1      the record is taken when both are high
``res_data``       out    64     record body
``res_tag``        out    16     record tag
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      reset of the ``pclk`` domain, active low
``apb_psel``       in     1      APB3 select
``apb_penable``    in     1      APB3 enable
``apb_pwrite``     in     1      APB3 write
``apb_paddr``      in     12     byte address, bits 1 and 0 ignored
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data
``apb_pready``     out    1      transfer complete
``apb_pslverr``    out    1      transfer failed
``test_mode``      in     1      scan test mode, 0 in operation
``scan_en``        in     1      scan shift enable, 0 in operation
``scan_in``        in     9      scan chain inputs
``scan_out``       out    9      scan chain outputs
=================  =====  =====  ===========================================

The tone port's layout and order are given in the decoding algorithm
chapter. The stream's carrier, subframe and frame are sampled with its
first beat, and later changes within the stream are ignored.

Tone stream
-----------

A stream starts with the first beat taken after reset or after the beat
that carried ``tone_last``, and ends with the beat that carries
``tone_last``. Every beat offered in a stream is taken, whatever its
length. The port registers its inputs, so ``tone_ready`` falls two cycles
after the beat that carries ``tone_last``: a beat offered in the cycle
right after that beat is still taken, as the first beat of the next
stream, and waits in a hold register. No further beat of the next stream
is taken while the previous stream's pairs are being estimated and
searched. ``tone_ready`` rises again once the last gather of that search
has read the tone banks, which can be while its last decode is still in
the decoder. After a stream that is not searched, or whose search has no
decode, ``tone_ready`` rises once the stream's done record has been passed
to the decoder, which takes it when the decode before it has left the
register file. When the beat that waits in the hold register carries
``tone_last``, ``tone_ready`` stays low until that one-beat stream has been
handled in the same way.

At the first beat, the commit of the stream's carrier that was pending
when that beat was taken takes effect (see Commit). The stream is then
checked against the carrier's active table. It is searched only when all of the following hold:

* the carrier number is 0 to 4;
* the carrier has an active table (a commit has been accepted since reset);
* the stream has exactly ``56 * pair_count`` beats.

Beats beyond ``56 * pair_count`` are not written to the tone banks. A
stream that is not searched gives a done record with its error flag and
beat count, and no hit. Exactly one error flag is set, the first that
applies in this order: carrier error, table error, length error.
Candidates skipped for ``SYNC_PAIRS`` are not decoded and are not counted
as decodes.

Result records
--------------

Each hit gives one record, and each stream gives one done record after
all the hits of its search. Records leave in stream order and, within a
stream, in search order. ``res_valid`` stays high, with the record
unchanged, until ``res_ready`` is seen high on a rising ``clk`` edge.
While the result port is stalled the decoder holds each decode before its
traceback until the result FIFO has room for the decode's hit and, for
the last decode of a stream, its done record, so no record is lost.

Hit record:

=============  =====================================================
field          meaning
=============  =====================================================
tag[15:14]     ``00``
tag[13:11]     carrier
tag[10:7]      subframe
tag[6]         set
tag[5:3]       aggregation level as log2 (0 for 1 to 5 for 32)
tag[2:0]       candidate ``m``
data[63:62]    index of the RNTI that gave the hit
data[61:60]    payload size index
data[59:58]    zero
data[57]       1 when an unmasked and a masked compare of the decode
               both matched, else 0
data[56]       1 when the hit came from a masked compare, else 0
data[55:0]     payload, ``a(0)`` in bit 55, ``a(A-1)`` in bit ``56 - A``,
               lower bits zero
=============  =====================================================

The masked compares and their order are defined in the decoding algorithm
chapter (CRC and RNTI). Because the unmasked compares come first, a hit
with data[57] set has data[56] clear.

Done record:

=============  =====================================================
field          meaning
=============  =====================================================
tag[15:14]     ``01``
tag[13:11]     carrier as received (5 to 7 are reported too)
tag[10:7]      subframe
tag[6:4]       frame
tag[3:0]       zero
data[9:0]      beats taken, saturating at 1023
data[18:10]    decodes run
data[24:19]    hits posted, saturating at 63
data[25]       length error: beats differ from ``56 * pair_count``
data[26]       carrier error: carrier above 4
data[27]       table error: the carrier has no active table
data[63:28]    zero
=============  =====================================================

Configuration
-------------

Registers are 32 bits wide. Reserved bits read as zero and ignore writes,
and a write to a read-only register is ignored without an error.
An access to an address that no register occupies completes with
``apb_pslverr``. Around ``rst_n``, accesses to ``clk``-domain registers
complete as given under Resets.

Global registers:

======  ==========  ====  ================================================
offset  name        type  fields
======  ==========  ====  ================================================
0x000   ID          RO    0x45504443
0x004   COMMIT      RW    write: bit ``c`` (4:0) requests a commit of
                          carrier ``c``; read: commits pending (4:0)
0x008   STATUS      RW1C  4:0 commit refused (sticky, write 1 to clear),
                          8 search running (read only), high from the end of a
                          stream until its last decode, or for a stream
                          without decodes its done record, has left the
                          gather
0x00C   STALLS      RW    cycles of a decode's issue in which fewer than two
                          elements issue, apart from a cycle that issues
                          the decode's last element alone; saturating; a
                          write clears
0x010   DECODES     RW    decodes run, wrapping; a write clears
0x014   HITS        RW    hits posted, wrapping; a write clears
======  ==========  ====  ================================================

Carrier ``c`` (0 to 4) has a shadow table at ``0x100 * (c + 1)``. APB
reads and writes the shadow table. The search uses the carrier's active
table, which only a commit changes.

======  ============  ====================================================
offset  name          fields
======  ============  ====================================================
0x00    STREAM        4:0 pair_count (1 to 16), 10:8 start_symbol (0 to
                      4), 13:12 crs_ports (0: one, 1: two, 2: four),
                      18:16 crs_shift (0 to 5), 28:24 softbit_shift
0x04    PAYLOAD       5:0 size0, 13:8 size1, 21:16 size2 (each 8 to 56
                      bits), 25:24 size_count (1 to 3)
0x08    SET0          0 enable, 1 distributed, 12:4 data_id (0 to 503),
                      24:16 dmrs_id (0 to 503)
0x0C    SET1          as SET0
0x10    SET0_CAND     candidates ``M_L`` for L = 1, 2, 4, 8, 16, 32 in
                      bits 3:0, 7:4, 11:8, 15:12, 19:16, 23:20 (0 to 8)
0x14    SET1_CAND     as SET0_CAND
0x18    C_RNTI        15:0 ``n_rnti`` for the search space and ports
0x1C    RNTI_ENABLE   3:0 enable of RNTI0 to RNTI3, 8 ``ant_sel``
0x20    RNTI0         15:0
0x24    RNTI1         15:0
0x28    RNTI2         15:0
0x2C    RNTI3         15:0
0x30    CSI_NZP       19:0 two-port configuration mask, 22:20 period
                      (0: 5, 1: 10, 2: 20, 3: 40, 4: 80 ms), 30:24 offset
0x34    CSI_ZP        as CSI_NZP
0x38    SYNC_PAIRS    15:0 stream pairs that carry PBCH or synchronization
                      signals in subframes 0 and 5
0x40    PAIR0         6:0 PRB number (0 to 109), 8 set
...     ...           ...
0x7C    PAIR15        as PAIR0
======  ============  ====================================================

``ant_sel`` turns on the antenna selection masks for the carrier's
decodes of payload size index 0 (decoding algorithm chapter, CRC and
RNTI). Like every table field it is written and read back in the shadow
table, takes effect at commit and resets to 0, and no value of it makes a
table illegal. Bits 7:4 and 31:9 of RNTI_ENABLE are reserved.

Release 1.0 has no antenna selection. In that release bit 8 of
RNTI_ENABLE is reserved (it reads as 0 and ignores writes), no masked
compare is made and data[57:56] of every hit record are zero. Release 1.1
added it by a functional ECO, and from release 2.0 it is part of the RTL.

Commit
~~~~~~

A write of 1 to bit ``c`` of COMMIT checks carrier ``c``'s shadow table at
once. A legal table is accepted: the bit reads as pending, and the shadow
table is copied into the active table at the first beat of the carrier's
next stream, which then clears the pending bit. A stream takes a commit
that was accepted no later than one ``clk`` cycle after its first beat
was taken. A first beat that waits in the hold register therefore takes
the commit pending at that time, and its pending bit stays set until the
beat leaves the hold register. A commit accepted while the beat waits
applies to the carrier's stream after it. An illegal table is refused:
STATUS bit ``c`` is set and nothing else changes.

While carrier ``c``'s commit is pending, a write to its shadow table
completes with ``apb_pslverr`` and leaves the table unchanged, so the
table that a search uses is always one that was checked. A second commit
request of a pending carrier is accepted and changes nothing.

A table is illegal when any of these holds:

* ``pair_count`` is 0 or above 16, ``start_symbol`` above 4,
  ``crs_ports`` 3 or ``crs_shift`` above 5;
* ``size_count`` is 0, or a used payload size is below 8 or above 56;
* an enabled set does not have 2, 4 or 8 of the first ``pair_count``
  pairs, or its pairs are not in strictly ascending PRB order, or no set
  is enabled;
* an enabled set has ``M_L`` above 8, or ``M_L`` above 0 at a level
  ``L`` above its ECCE count;
* an enabled set has an identity above 503 or a PRB number above 109,
  ``n_rnti`` is 0, or either CSI-RS period code is above 4 or its offset
  is not below its period (checked even when the mask is zero).

Resets
------

Each reset is synchronized to its own clock on both edges, so a reset
takes effect and ends on that clock's edges and no output changes
between edges.

================  ============================  ============================
                  ``rst_n``                     ``presetn``
================  ============================  ============================
minimum length    8 ``clk`` and 4 ``pclk``      4 ``pclk`` and 8 ``clk``
                  cycles                        cycles
clears            every ``clk`` register:       the APB slave and its half
                  tone input, estimates,        of the bridge
                  search, decoder, result
                  FIFO, configuration and
                  counters
ports             ``tone_ready`` and            ``apb_pready`` low from
                  ``res_valid`` low from the    the second ``pclk`` edge
                  second ``clk`` edge after     after ``presetn`` falls
                  ``rst_n`` falls
keeps             the APB slave                 configuration and every
                                                ``clk`` register
================  ============================  ============================

The clocks must run while a reset is low. A stream or record transfer
that a ``rst_n`` interrupts is lost, and the symbol buffer must start the
stream again from its first beat. After ``rst_n`` every carrier has no
active table until a commit is accepted.

An APB transfer to a ``clk``-domain register that starts while ``rst_n``
is low completes with ``apb_pslverr`` and, for a write, has no effect. So
does one that ``rst_n`` interrupts, unless the ``clk`` domain carried it
out before its reset began. It then completes normally, at most four
``pclk`` cycles after ``rst_n`` falls, and the reset clears a write. A
transfer whose setup phase begins in the five ``pclk`` cycles after
``rst_n`` rises completes either with ``apb_pslverr``, without effect, or
normally once the ``clk`` domain has left reset. From the sixth ``pclk``
edge after the rise every transfer completes normally. A write that ``presetn`` interrupts takes effect
either completely or not at all. The first transfer after ``presetn``
rises waits, with ``apb_pready`` low, until the bridge has returned to
idle, and then completes normally.
