Hold register of the tone port
==============================

Two faults of ``tone_in`` and ``config_regs`` were mended in release 2.0's
RTL before its layout run, and the bench gained the worst case of the
throughput requirement. Each new case was first run on the RTL without
the mend (``signoff run signoff/epdcch_bd.toml --only lock,design,bench``
with the locked testbench, limits and pending list copied in), and again
after it.

Commit taken by a waiting first beat
------------------------------------

``config_regs`` applied a pending commit at ``stream_start`` with the
pending bits of that cycle. For a first beat that waits in the hold
register, ``tone_in`` raises ``stream_start`` only when the beat leaves
it, a whole search after it was taken, so a commit accepted during that
search was applied to the stream that had already been sent. The same
cause could turn a stream of a carrier without an active table, which
must end with the table error, into a search.

Now ``tone_in`` raises ``hold_claim`` in the cycle after a waiting beat
enters the hold register, which is the cycle in which a beat that does
not wait has ``stream_start``. ``config_regs`` keeps the pending bit of
that beat's carrier in ``held_commit``, and a start from the hold
register (``stream_start_held``) applies ``held_commit`` instead of the
pending bit. A claimed commit stays pending, and its shadow table locked,
until the beat leaves the hold register.

The case ``heldcommit`` (chained to ``csirs``) streams two streams of
carrier 1 back to back with a three-size table, and rewrites carrier 1's
``size_count`` to 1 and commits while the second stream's first beat
waits. Before the mend the second stream was searched with the new
table and COMMIT read 0 after it:

.. code-block:: text

   ERROR at 40287.859 ns: record 6: tag 4b00 data 00000000000025c0, expected tag 0b08 data 100aa86342c00000
   ERROR at 40350.217 ns: apb read 41 of the list at 004: 00000000, expected 00000002

After the mend the held stream gives its three hits with the old table,
COMMIT reads pending until carrier 1's third stream, and that stream is
searched with the new table.

tone_ready after a one-beat stream that waited
----------------------------------------------

``ready_reg`` loaded ``!busy_next`` in the cycle that released a waiting
beat with ``tone_last``, and ``ending`` set ``busy`` again one cycle
later, so ``tone_ready`` rose for one cycle and fell with no ``tone_last``
beat before it. ``ready_reg`` now also stays low when
``release_beat && hold_last``.

The locked testbench checks at every ``clk`` edge that ``tone_ready``
falls only in reset or two cycles after a beat with ``tone_last``. The 12
runs of release 2.0 passed that check before the mend. The case
``heldlast`` (chained to ``pilots``) offers a one-beat stream right after
a searched stream and a third stream behind it. Before the mend:

.. code-block:: text

   ERROR at 40780.571 ns: tone_ready fell without a beat with tone_last two cycles before

Level-4 throughput
------------------

The case ``level4`` (chained to ``noise``) streams five carriers back to
back, each with 16 pairs in two localized sets of eight, eight level-4
candidates in each set and three payload sizes of 56 bits, start symbol
0, one CRS port and no CSI-RS or ``SYNC_PAIRS``: 48 decodes at K = 72 a
carrier. The bench divides the cycles from the end of the first stream
to the last done record by the decodes reported, without subtracting
STALLS. The figure is the same before and after the mends:

.. code-block:: text

   level4: 240 decodes, first stream 895 cycles
   FIGURE level4_candidate_cycles 279.5

That is 2.9% under the limit of 288. Run ``level4_1_0`` measured the same
case on release 1.0's RTL: a checkout of ``ac4ec1d`` with this testbench,
the limits, the cases ``noise`` and ``level4``, and a design file whose
bench has the one run ``+test=noise +then=level4`` (``signoff run ...
--only design,bench``). Both checks passed, with
``bench_level4_candidate_cycles=279.5``. Release 1.1's patched RTL was not
run with the case.

Results
-------

.. list-table::
   :header-rows: 1

   * - check (RTL)
     - before the mends
     - after
   * - bench items
     - 14 of 16 (``csirs`` then ``heldcommit``, ``pilots`` then ``heldlast`` fail)
     - 16 of 16
   * - ``candidate_cycles``, ``search_cycles``
     - 235.2, 60,916
     - 235.2, 60,916
   * - ``level4_candidate_cycles``
     - 279.5
     - 279.5
   * - ``four_state``, ``gating`` on the RTL
     - not run
     - pass
