Detailed route of the first full pass
=====================================

Run: ``make route`` continued from the global-routed database of
``8981b27``, eight threads. The run was stopped in its second iteration
after 1 hour 33 minutes, so there is no routed database, GDS, SPEF or
sign-off run from this pass.

Global route had ended with no overflow, but the detailed router found
far more markers than it could clear in time::

  [INFO DRT-0199]   Number of violations = 33859.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4
  eolKeepOut           0      0  10737      0    990      0    770
  Recheck             23      0   5910      0   3631      0    646
  Short                0      1   3142     97    633     27    432
  EOL                  0      0   1960      0    283      0    163
  Metal Spacing      124      0    883      0   1911      0    576
  [INFO DRT-0267] cpu time = 05:50:00, elapsed time = 00:45:28, memory = 31038.74 (MB)

The second iteration was at 70% with 18,252 markers after another 41
minutes, with a peak of 36 GB. About 70% of the markers lie on M2. The
cause is pin access in crowded rows rather than track demand (global
route used 37.7% of M2 with the platform's flat layer adjustment): about
110,000 instances, of which 14,476 are hold buffers, most of them on shift
paths, where the fast corner sees 66 ps of spread in register clock
latency and the flow adds a 15 ps margin.

Fixes for the next run, not tried here:

* stronger M2 and M3 adjustments at global route, judged at global route
  by the congestion map before detailed routing;
* fewer hold buffers: the clock gates were built on a separate tree and
  balanced with delay buffers, and the scan ports were timed against the
  bare clock in the flow's constraints after the tree (262 ps of false
  hold need at the chain heads, worked round in ``flow/post_cts.tcl``;
  the constraint itself still needs the fix).

A vectorless drop estimate on the global-routed database gave 89 mV worst
case (about 13% of 0.7 V, 4.5 mV on average) with placement parasitics.
It is an estimate only and is far above the 2% limit, so the grid needs
review before sign-off.
