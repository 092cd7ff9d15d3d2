First synthesis and the lane count
==================================

Run: ``make synth`` at commit ``27a579e`` (flow settings as committed in
``fc9cd84``), Yosys with ``read_slang``, ``SYNTH_ARGS = -noabc``, an empty
adder map, LVT first with RVT and SLVT, the slow corner's Liberty.

The whole design synthesized to 89,221 cells, 12,865 of them flops
(``DFFHQNx1``, swapped to ``SDFHx1`` afterwards) and 468 ICG cells. The
standard cells take 11,525 um2 and the eight macros 6,476 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``softbit_rf``
     - 16,438
   * - ``gather`` (without lanes)
     - 14,663
   * - ``config_regs``
     - 12,675
   * - ``lane`` (each of two)
     - 5,491
   * - ``viterbi`` with its 64 ``acs_unit``
     - 18,294
   * - ``pilot_est`` with ``pilot_sequence``
     - 2,816
   * - ``search_space``
     - 2,326
   * - ``ratematch``, ``result_out``, ``crc_check``, ``traceback``
     - 1,254, 1,187, 803, 325
   * - ``tone_in``, ``apb_bridge``, ``gold_seq``
     - 1,060, 368, 755

Lane count. One lane cannot reach 288 cycles a decode (design review
DR9), so only two or three lanes were candidates. Two lanes already give
89,221 synthesized cells. A third lane would add at least another lane's
5,491 cells, two accumulate ports in the register file and a wider gather
issue (this was estimated, not synthesized), with no throughput need: the workload measures 235 cycles a decode
with two. ``LANES`` is therefore 2. The plan's figure of about 50,000
placed cells does not hold for this architecture. The register file, the
configuration (ten tables of 414 bits as specified) and the gather's word
queue and estimate cache make up most of the difference. The planned size
is corrected to about 90,000 cells, which the specification's limit of
100,000 planned cells already allows. Nothing was cut or padded.

Not checked: the count with ABC mapping, which the flow does not use
because its adders were too slow for the core clock.
