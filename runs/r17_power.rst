..
   ==========================================================================
   r17_power.rst : power levers of release 1.5, trials t1 to t4
   ==========================================================================

===========================================
r17_power Power levers of release 1.5
===========================================

Run r17 took both grades to GDS four times, once for each step of the power
recovery, from the RTL of release 1.5 with ECO 1 rolled in (commit 1ff567b
and later). Each trial ran the flow at 8 threads and sign-off's power, slack
and clocks groups (``signoff run ... --only power,slack,clocks``), and the
project's clock check and cell-mix check on the final layout. Power is
standard-cell power at SS on the workload run, sign-off's total less its
macro power, split by ``scripts/power_split.py``. Release 1.4's figures are
those of run r15.

Where the power went
====================

In release 1.4 the clock tree, its gates and the register clock pins took
about 90% of the standard-cell power. The core_clk gate copies were ICGx5
cells moved to SLVT with the tree, so each of the 957 and 1,108 gates of the
two grades took about 1 uW of internal power and 0.3 uW of leakage at SS,
about as much as the 12 registers behind it. The tree took 3.84 and 4.47 mW,
2.2 and 2.5 mW of it switching the wire to about 3,800 sinks, of which about
2,480 were registers clocked in every cycle. The largest ungated groups were
the line cache's valid and pending bits (512 registers, 0.47 mW) and the tag
flags of the tag allocator (320 registers, 0.29 mW), each changed in few
cycles.

Levers
======

The trials below were run one after the other, each judged by the power
report and the paths before the next was set.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Trial
     - Change
   * - t1
     - The clock gates and their copies stay LVT and are ICGx3 (the smallest
       whose clock slew at TT stayed under 51 ps on release 1.4's clusters);
       only the tree's buffers and inverters move to SLVT.
   * - t2
     - t1, with each gate sized to its cluster (ICGx2 up to 10 registers,
       ICGx3 up to 20, ICGx5 above) and clusters of up to 32 registers within
       50 um; the timing ECO on OpenROAD's extraction and a buffer on each
       held clock mux input (run record r16).
   * - t3
     - t1, with the RTL clock gates on the line cache's valid and pending
       bits (one gate for 4 sets) and on the tag flags (one gate for 8 tags).
   * - t4
     - t2 and t3 together, and 50 ps of extra setup uncertainty on the stride
       issue loop in the repair after the clock tree. Signed off in full as
       run r18.
   * - t5
     - t4 with ICGx3 up to 10 registers and ICGx5 above, after r18 found
       clock slews of 60.4 ps at TT behind ICGx3 gates of 19 registers in
       the 1.1 GHz grade. Signed off in full as run r19.

Release 1.5 is t4 in the 1.0 GHz grade and t5 in the 1.1 GHz grade, as the
last section explains.

The standard-cell power of each trial, split by cell role, is given below.
Each line holds the internal and switching power of its cells, and the
leakage of all standard cells is on a line of its own.

The power of the 1.0 GHz grade is listed below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Run
     - Standard cells
     - Clock tree
     - Clock gates
     - Registers
     - Other cells
     - Leakage
   * - r15
     - 8.82
     - 3.84
     - 0.95
     - 2.73
     - 0.71
     - 0.58
   * - t1
     - 8.15
     - 3.96
     - 0.56
     - 2.74
     - 0.60
     - 0.30
   * - t2
     - 7.72
     - 3.54
     - 0.45
     - 2.74
     - 0.73
     - 0.27
   * - t3
     - 7.40
     - 3.85
     - 0.53
     - 1.98
     - 0.74
     - 0.30
   * - t4
     - 6.72
     - 3.28
     - 0.44
     - 1.98
     - 0.73
     - 0.28
   * - t5
     - 6.55
     - 3.07
     - 0.46
     - 1.98
     - 0.76
     - 0.28

The power of the 1.1 GHz grade is listed below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Run
     - Standard cells
     - Clock tree
     - Clock gates
     - Registers
     - Other cells
     - Leakage
   * - r15
     - 10.17
     - 4.47
     - 1.25
     - 3.06
     - 0.74
     - 0.66
   * - t1
     - 9.40
     - 4.60
     - 0.64
     - 3.06
     - 0.75
     - 0.35
   * - t2
     - 8.90
     - 4.23
     - 0.50
     - 3.06
     - 0.77
     - 0.33
   * - t3
     - 7.56
     - 3.70
     - 0.59
     - 2.20
     - 0.76
     - 0.32
   * - t4
     - 7.51
     - 3.80
     - 0.46
     - 2.21
     - 0.71
     - 0.33
   * - t5
     - 7.26
     - 3.47
     - 0.48
     - 2.20
     - 0.78
     - 0.32

The margins of the 1.0 GHz grade are listed below: sign-off's worst setup at SS and hold at FF in func, the cell-mix check's hold buffers and SLVT cells, the clock check's core_clk insertion delay and the slack of the two hard paths at SS, in ps, and the global-route overflow at the first route, in gcell edges.

.. list-table::
   :header-rows: 1
   :widths: 8 11 10 12 10 12 13 12 12

   * - Run
     - Setup
     - Hold
     - Hold buffers, %
     - SLVT, %
     - Insertion
     - L1 hit path
     - Stride loop
     - GR overflow
   * - r15
     - +54.6
     - +6.9
     - 4.43
     - 2.45
     - 210.4
     - +138.3
     - +81.7
     - 78
   * - t1
     - +27.0
     - +6.5
     - 4.29
     - 0.82
     - 229.2
     - +209.6
     - +27.9
     - 109
   * - t2
     - +33.6
     - +6.4
     - 4.64
     - 0.68
     - 235.6
     - +220.6
     - +42.4
     - 111
   * - t3
     - +47.6
     - +5.9
     - 4.98
     - 0.99
     - 227.0
     - +172.2
     - +56.5
     - 118
   * - t4
     - +41.8
     - +5.7
     - 5.07
     - 0.76
     - 229.4
     - +159.8
     - +48.8
     - 82
   * - t5
     - +28.6
     - +5.3
     - 5.24
     - 0.55
     - 233.8
     - +152.6
     - +32.3
     - 100

The margins of the 1.1 GHz grade are listed below in the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 11 10 12 10 12 13 12 12

   * - Run
     - Setup
     - Hold
     - Hold buffers, %
     - SLVT, %
     - Insertion
     - L1 hit path
     - Stride loop
     - GR overflow
   * - r15
     - +1.7
     - +6.6
     - 4.06
     - 2.69
     - 229.9
     - +110.7
     - +70.2
     - 158
   * - t1
     - +10.4
     - +11.0
     - 4.62
     - 0.79
     - 227.2
     - +123.8
     - +59.8
     - 86
   * - t2
     - +6.8
     - +5.7
     - 4.82
     - 0.88
     - 237.0
     - +80.8
     - +61.8
     - 95
   * - t3
     - +7.9
     - +6.5
     - 5.28
     - 0.54
     - 235.4
     - +113.7
     - +40.8
     - 57
   * - t4
     - +15.9
     - +5.6
     - 5.09
     - 0.89
     - 238.7
     - +129.7
     - +61.7
     - 57
   * - t5
     - +8.6
     - +7.2
     - 5.34
     - 0.70
     - 231.0
     - +122.5
     - +64.2
     - 73


What each lever gave
====================

LVT gates (t1). The gates' own power fell from 0.95 to 0.56 mW (1.0 GHz)
and from 1.25 to 0.64 mW (1.1 GHz), and standard-cell leakage halved, since
the SLVT gates had held about half of it. The slower gates cost the tree,
which balanced them with about 100 more buffers on the ungated branches
(331 to 432 core_clk buffers at 1.0 GHz), so the tree's power rose by
0.12 and 0.13 mW. The core_clk insertion delay at SS rose from 210 to
229 ps at 1.0 GHz and fell from 230 to 227 ps at 1.1 GHz, inside the 250 ps
of the main register tree, and the 1.1 GHz grade's worst setup rose from
+1.7 to +10.4 ps. At 1.0 GHz the stride issue loop fell to +27.9 ps, under
the floor of 41 ps, with slow RVT cells at the end of its adder chain,
because the repair stops at zero slack.

Gate sizes and clusters (t2). Gates sized to their clusters and clusters of
up to 32 registers within 50 um took the gates to 0.45 and 0.50 mW and the
tree to 3.54 and 4.23 mW, with fewer sinks (1,009 and 1,017 gates against
1,332 and 1,377). Both grades stayed over their targets (7.72 and 8.90 mW).

RTL clock gates (t3). Gating the line cache's valid and pending bits and the
tag flags took register power from 2.74 to 1.98 mW and from 3.06 to
2.20 mW, and the tree lost their sinks. Both grades met their targets on
this lever with t1's gates (7.40 and 7.56 mW). The bench passed every run
at both periods before the layout was built.

Together (t4). With the stride issue loop's extra uncertainty in the repair,
the loop kept +48.8 and +61.7 ps, and the block took 6.72 and 7.51 mW.
Sign-off of t4 (run r18) passed every check in the 1.0 GHz grade and failed
the clock slew at TT in the 1.1 GHz grade: 60.4 ps against 60 ps at four
registers behind an ICGx3 gate of 19 registers. Measured over every gate of
both grades, the worst register clock slew at TT was 57.7 ps behind ICGx2
(up to 10 registers), 60.4 ps behind ICGx3 (up to 20) and 52.5 ps behind
ICGx5 (up to 32). Trial t5 therefore takes ICGx3 up to 10 registers and
ICGx5 above.

Gate sizes by grade (t5). With ICGx3 up to 10 registers and ICGx5 above,
the worst register clock slew at TT fell to 50.2 ps (1.0 GHz) and 53.1 ps
(1.1 GHz), and both grades passed sign-off in full (run r19). The 1.1 GHz
grade gained on every figure but one: 7.26 mW, setup +8.6 ps, hold +7.2 ps.
In the 1.0 GHz grade, however, the stride issue loop kept only 32.3 ps after
routing, under its 41 ps floor, although the repair had held it 50 ps clear
at placement. Its tree differed from t4's (294 against 403 core_clk
buffers); the loss after the repair was not traced. Release 1.5 therefore takes t5's gate sizes in the
1.1 GHz grade and keeps t4's in the 1.0 GHz grade, where r18 passed every
check with a clock slew of 57.7 ps against 60 ps.

No threshold or size recovery of data cells was taken after routing. The
standard cells leak about 0.3 mW in both grades, 4% of their power, and the
targets were met without it.

What was not met
================

The global-route overflow at the first route was above release 1.4's 78
edges in every trial of the 1.0 GHz grade (82 to 118 edges; r15 had 78),
and below its 158 in every trial of the 1.1 GHz grade (57 to 95). The
overflow lies in small groups of gcell edges, most on M6, at the register
port's pins on the south edge and in the channels north of the cache
macros, each edge one or two tracks over the adjusted capacity with free
tracks left. The routed wire of the 1.0 GHz grade rose from 711 mm (r15) to
743 to 776 mm, with more hold buffers (5,181 in r15, 5,024 to 5,841 in the
trials) and the clock gates' new enables. Detailed routing ended with no
violation in every trial. No trial aimed at the overflow, and the figure
varied by 36 edges between trials of the same floorplan.
