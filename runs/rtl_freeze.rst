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
