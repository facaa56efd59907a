..
   ==========================================================================
   r09_clock_layers.rst : clock tree wire moved off M2 and M3
   ==========================================================================

==========================
r09 Clock tree wire layers
==========================

The routed release layout (r08) carried 47.6 mm of clock wire, of which
20.1 mm lay on M2 and M3. Most of that (19.2 mm) is on leaf nets, which reach
the register clock pins and which the router is free to lay on the signal
layers. The rest, 871.7 um, lay on nets above the sinks, whose place is M4
to M7, and 815.8 um of it was routing rather than the landing at a pin. The
clock wire check (``make check-clock-wire``) measures this split by tree
level and layer.

1 Cause
=======

The global router holds a clock net to MIN_CLK_ROUTING_LAYER only where the
net reaches no clock pin of a register. It counts the clock pin of a clock
gate as such a pin, so the 153 nets from the tree into the 1,322 gate copies
were routed as leaves on M2 to M7. Their route guides run on M2 and M3 across
many gcells, while the 36 nets that feed only buffers have M2 and M3 guides
in their pin gcells alone. The detailed router then kept most of that wire
low and took a further share off the guides onto M3. A net of the first kind
from the r08 guides reads as follows.

.. code-block:: text

   clknet_leaf_25_u_core_clk_mux_clk_out        (11 gate copies, 1 buffer)
   86640 13110 87210 16530 M3
   90630 13110 91200 17100 M3
   88350  5130 88920  7980 M3

The split by the kind of load, from the r08 DEF, is given below.

.. list-table::
   :header-rows: 1

   * - Tree nets of r08
     - Nets
     - Wire (um)
     - On M2 and M3 (um)
   * - feeding clock gates
     - 153
     - 4,401.8
     - 853.8
   * - feeding buffers only
     - 36
     - 3,315.6
     - 17.9

The detailed router is given no layer range of its own and follows the
guides loosely: 362 um of the 854 um of M2 and M3 wire on the gate nets lies
outside their M2 and M3 guides. Marking the gate's CLK pin as a plain input
in the database, or disabling the gate's timing arcs, left the guides as
they were.

2 Fix
=====

The tree nets (188 nets found by walking from the clock ports of both modes
through buffers, inverters, muxes and gates, up to but not into a register
or macro) are given M4 to M7 by name before global routing, with the
router's own per-net layer command, in a hook under ``tools/``. The main
global route then routes them there beside every other net. Pin landings
may still use M2 and M3.

Two attempts with OpenROAD commands alone were routed and rejected. Both
route the gate nets again after the main global route with the signal
layers narrowed, because the list of nets to route stays set for the step.
That second route sees the other nets' use of the upper layers only in
part. On M4 to M7 it left 466 gcell edges over capacity, and on M4 and M5
(trial r09a) 388 tracks over capacity, with 78.7 um of tree
wire still below M4 and the insertion delay 17.5 ps later.

3 Results
=========

The release layout r08 is compared below with the routed layout of the fix
(r09, the same netlist and stages up to the clock tree, the
hook before global routing). Sign-off figures are from ``signoff run
--only slack`` on each DEF. Clock power is OpenSTA's report_power for the
Clock group, with the parasitics extracted from each DEF and the func
constraints, at the default activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09 (fix)
   * - tree wire below M4 beyond landings (um)
     - 815.8
     - 0.0
   * - tree wire on M2, M3 (um)
     - 109.0, 762.7
     - 14.8, 21.5
   * - tree wire on M4, M5, M6, M7 (um)
     - 1,211, 1,215, 2,278, 2,142
     - 1,061, 1,871, 2,586, 2,177
   * - leaf wire below M4 (um)
     - 19,240
     - 19,195
   * - all clock wire (um)
     - 47,639
     - 47,659
   * - core_clk insertion delay SS, FF (ps)
     - 208.2, 135.3
     - 207.3, 135.5
   * - skew outside the schedule SS, FF (ps)
     - 21.2, 18.4
     - 21.1, 18.4
   * - clock power SS, FF (mW)
     - 3.434, 4.788
     - 3.435, 4.789
   * - setup slack, func SS (ps)
     - +55.8
     - +56.1
   * - hold slack, func SS, FF (ps)
     - +32.3, +7.8
     - +30.1, +8.9
   * - global route edges over adjusted capacity, first route
     - 27
     - 53
   * - the same, saved database after repair
     - 23
     - 32
   * - detailed router violations
     - 0
     - 0

The clock wire check on the fixed layout reads as follows.

.. code-block:: text

   total  all       tree  all        7730.4 um, below M4 36.3 um
   tree   all       landings 36.3 um, routing below M4 0.0 um in 0 stretches
   check  tree wire below M4 beyond landings        0.0 um   <= 0.0 um   PASS

4 Open items
============

The global route overflow grew from 27 to 53 edges at the first route and
from 23 to 32 after repair, nearly all on M6, although every edge still has
free tracks and the detailed router closed clean. Holding the gate nets to
M4 and M5 instead (trial r09b) kept 23 edges after repair,
but rose to 35 at the first route, lengthened seven gate nets by 40 to
78 um each, and raised the insertion delay at SS to 230.4 ps and
the skew to 43.5 ps.

The leaf nets keep their 19.2 mm of M2 and M3 wire. Only 4,255 of 15,081
sink pins end in a stub of one row or less. The rest share runs along the
rows, about 0.93 um of low wire a sink at the median.

Only the slack group of sign-off and the func clock check were run on this
layout in r09. Shift-mode clock checks, clock power in shift mode and the
rest of sign-off were not run here. The release run r10 rebuilt the same
layout from a clean checkout and ran every check on it (runs/r10_release.rst).
