Clock tree and global route
===========================

Run: ``make route`` from the placed database of ``fc9cd84`` with the
hooks of ``8981b27``, eight threads.

The tree is built by ``flow/cts.tcl``. The eight SRAM clock pins are taken
off ``clk`` before the tree and hung on a register leaf after it, so that
the macros are not clocked on a tree of their own ahead of the registers
that capture their read data::

  [INFO FLW-0920] 8 SRAM clock pins held back from the tree
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 4105 sinks.

Clock wires are estimated on M5 (19 ohm/um against the platform's 51).
After the tree, ``flow/post_cts.tcl`` sets ``clock_tree_built``, sources
``constraints/func.sdc`` again so that the port budgets count from the
built tree, and repairs setup and hold at both corners with a 15 ps hold
margin, because the SRAM inputs need about 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route and repair
   * - setup WNS, TNS at the slow corner
     - +13.2 ps, 0
     - +0.5 ps, 0
   * - hold WNS at the fast corner
     - -8.4 ps (TNS -14.3 ps)
     - +14.9 ps
   * - hold WNS at the slow corner
     - +3.8 ps
     - +30.7 ps
   * - cell area with macros
     - 20,770.8 um2
     - 20,812.4 um2
   * - instances
     - 108,978
     - 109,548

Global route on M2 to M7 ended with no overflow (M2 37.7%, M3 26.5%, M4
20.4% of the tracks used, 756,835 um of wire), and the antenna check after
it found no violation. The largest setup skew of ``clk`` is between the
result FIFO's ``room`` register (472 ps of insertion) and the traceback
clock gate (239 ps). The figures are from the flow's own timing with
global-route parasitics; sign-off timing with extracted parasitics was
not run.
