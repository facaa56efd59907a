..
   ==========================================================================
   r21_release.rst : overflow trials t6 to t9 and release run r21 of 1.5
   ==========================================================================

==========================================
r21 Overflow trials and release run of 1.5
==========================================

Release 1.5's floors ask for a first global route of the 1.0 GHz grade with
no more than release 1.4's 78 gcell edges over the adjusted capacity (75% of
the tracks). Release run r20 had 82. This record reads where those edges
were, gives the four trials that followed (t6 to t9), and the release run of
the layouts that t9 made (r21). Every trial ran the whole flow from the
synthesized netlist at 8 threads, so that a run of the same files repeats
it; t7 and t9 then ran each grade's own checks and whole sign-off.

The overflow of r20
===================

The congestion map below draws every gcell edge that the router's report
lists over its capacity at the first route (``scripts/layout_picture.py
--congestion``, over the placed cells before routing). Of r20's 82 edges,
55 were on M6, each over by one or two tracks with free tracks left, in
three places:

* the west edge of the north-west data macro (u_data2) beside the reorder
  buffer's write data pins (y 119 to 132 um), and the reorder buffer's own
  pin edge there. Over a data macro M6 is the only horizontal layer (the
  macros bar M1 to M4), and the edge gcells carry 6 tracks. The reorder
  buffer's 256 write data wires come from the AO32 write multiplexers at
  x = 107 um, beside their sources, and land on 12.2 um of the reorder
  buffer's edge at x = 48 um, so they all cross the west data column there.
  Of the 163 net crossings on the overflowed edges of that stretch, 89 were
  those write data nets;
* the south-west and south-east corners of the south-west data macro
  (u_data0), and
* the south band under u_data0, 13.1 um tall, where the tag allocator's
  wiring runs between its entries in the south-west and its logic at
  x = 90 to 95 um (294 net crossings on the edges of that area, most of them
  tag allocator nets and the scan enable tree).

.. figure:: r20_congestion.png
   :width: 60%

   First global route of run r20, 1.0 GHz grade: gcell edges over their
   adjusted capacity in orange, over the placed cells.

Trial t6: narrower M6 straps
============================

Since M6 was the bottleneck over the macros, t6 narrowed the M6 supply
straps from 0.288 to 0.160 um (the only narrower width that the grid tool
takes on M6 but 0.032 um), at the same 5.4 um pitch. M6's capacity rose
from 507,586 to 537,220 tracks (5.8%), but the first route read 96 edges
(98 tracks) in the 1.0 GHz grade, against 82, and 64 against 73 in the
1.1 GHz grade: with the grid the placement changed too, and the count moved
more with the placement than with the capacity. The grid was kept, which
also keeps the drop at the tag macros, whose current runs along M6 (section
8.4 of the specification).

Trial t7: a wider south band
============================

The cache cluster and the reorder buffer stack stood at 30% of the free
height from the south edge, which left 13.1 um south of the cluster and
30.6 um north of it. t7 put them at 38% (16.6 um south, 27.1 um north), so
that the tag allocator's wiring under u_data0 has 3.5 um more of every
layer. The first route read 72 edges (72 tracks, 34 on M6) in the 1.0 GHz
grade and 103 in the 1.1 GHz grade, whose floor is 158; the wire length
at the first route fell from 743 to 707 mm in the 1.0 GHz grade. The south
band no longer overflows under the macro's middle; what is left lies at the
data macros' edges and in the south band beside u_data0's east edge.

.. figure:: r21_t7_congestion.png
   :width: 60%

   First global route of trial t7, 1.0 GHz grade.

Both grades of t7 went through their own checks and whole sign-off. The
1.1 GHz grade passed sign-off (28 passed) with the floors kept: setup +5.8
ps at SS, hold at FF +7.7 ps (func) and +7.8 ps (shift), standard-cell power
6.94 mW, register clock slew 49.4 ps at TT. Its planted hold-after-setup
case of the timing ECO failed to plant: moving the hold buffers of the
nearest host input to SLVT took its hold from 14.3 to 5.4 ps, not 3 ps under
the 6 ps target, since those inputs now carry two hold buffers. The 1.0 GHz
grade failed two sign-off checks:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
     fail slew/func/SS: 5 pins over; worst clock_mux_input4708/A 0.4249 ns
       (at most 0.32), rebuffer809/A 0.4134 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 60.042 ps (at most 60),
       u_tag_alloc.g_entry[25].line[31]$_DFF_P_/CLK; 1 of 15250 pins over

The first is test_mode, which the repair after global routing had left
behind one BUFx2 (rebuffer808) driving 300 um of wire to both clock muxes'
select buffers and an inverter. The flow's timer showed no miss there,
because the func mode holds test_mode by case analysis and the timer skips
a constant net, while sign-off judges every net. The second is a clock gate
copy, ICGx2 on nine registers over 49 um of the south band: 89.4 ps at SS
and 60.0 ps at TT, where every other ICGx2 of the grade read 50.3 ps or less
at TT. The gate size follows the register count when the tree is built,
before the wire is known.

Trial t8: gate size by span at the tree
=======================================

t8 gave a cluster that would take ICGx2 but spans more than 40 um the next
size when the tree is built. That changed the tree, the repair after it and
every later stage, and the first route of the 1.0 GHz grade read 100 edges.
The trial was stopped at global routing.

Trial t9: repairs after routing
===============================

t9 is t7 with both fixes moved to the timing ECO after detailed routing,
where the wires are known and the first route is already taken:

* a design rule pass repairs slew and capacitance on the extracted wires
  within 5% of their limits, with the func mode's constant ports let go for
  the pass (``ECO_DRV_MARGIN``);
* a clock gate pass gives the next cell of the grade's list to a gate whose
  registers see more than 84 ps of clock slew at SS, about 57 ps at TT
  (``ECO_GATE_SLEW_PS``); the nets of changed cells, clock nets included,
  are routed again, the tree nets on the clock layers.

The planted hold-after-setup case searches the ends of every start point
where no host input end falls 3 ps under the target. In the 1.0 GHz grade
the stage read:

.. code-block:: text

   eco: 2 cells changed and 0 moved, 3 nets routed again
   eco: clock gate u_tag_alloc.g_entry\[25\].u_entry_gate.u_icg_copy_1
     ICGx2_ASAP7_75t_L -> ICGx3_ASAP7_75t_L, 89.3 ps at SS
   eco: clock gate u_tag_alloc.g_entry\[26\].u_entry_gate.u_icg_copy_1
     ICGx2_ASAP7_75t_L -> ICGx3_ASAP7_75t_L, 86.7 ps at SS
   eco: 2 cells changed and 1 moved, 11 nets routed again
   eco: after the hold pass: worst setup 27.2 ps, worst hold 6.1 ps

Both grades of t9 then passed their own checks, with every planted fault
failing as it must (in the 1.1 GHz grade the planted hold-after-setup case
took u_emu_link.write_line[15] from 8.3 to 2.2 ps, and the hold pass mended
it to 13.5 ps), and their whole sign-off with ``--record``, which wrote the
figures of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS guanaco_sb: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_1100: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

The first global route of the 1.1 GHz grade is the same as t7's, since the
changes act after detailed routing, and so is the 1.0 GHz grade's (72
edges). The 1.1 GHz grade's timing ECO changed no cell in its design rule
and clock gate passes. The figures of t9 are those of the release run
below.

Release run r21
===============

Run r21 is the release run of release 1.5, commit 7e59081, whose
``runs/signoff.csv`` holds the figures that t9 recorded. The commit was
cloned into an empty folder with an empty build folder, and ``make signoff
RUN_NAME=r21 RUN_COMMIT=7e59081`` built both speed grades side by side: for
each, synthesis, every layout stage with the spare cells and the timing ECO
after detailed routing, the hand-off views, the own checks with their
planted faults (in the 1.1 GHz grade also the timing ECO's planted cases),
the proof of the routed netlist and the grade's whole sign-off run. The
planted RTL faults ran once, and the power split refused its two planted
reports. Then ``signoff run signoff/guanaco_sb.toml --release --out
build/signoff_release/guanaco_sb`` and the same for
``signoff/guanaco_sb_1100.toml`` ran side by side on the same checkout, each
into a folder of its own, so that the reports of ``make signoff`` stayed as
they were for the figures below. The run started 2 h 23 min into its
session.

``make signoff`` ended with exit 0 after 54 minutes. Every own check passed
and every planted fault failed as it must: the nine planted RTL faults at
1.0 and 0.909 ns and the bench with a 15 ns core clock; in each grade the
clock, clock wire, cell mix, scan, reset, kept-net, host request pair and
routed proof cases; in the 1.1 GHz grade the timing ECO's four cases (the
second hold pass mended u_emu_link.write_line[15], 92 hold buffers kept
their masters, the unguarded case failed and named them, and 27 raised
cells kept theirs); and ``power-split-bad``:

.. code-block:: text

   power-split-bad: PASS, both reports were refused and nothing was written
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

Goals (bench throughput, die area, standard-cell power) passed 4 of 4, and
the record against ``runs/signoff.csv`` 18 of 18, in each grade: the
layouts are t9's. The two runs with the release bars read:

.. code-block:: text

   signoff run signoff/guanaco_sb.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 1295 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

   signoff run signoff/guanaco_sb_1100.toml --release (first try)
   ERROR routing      5 of 6 items passed, 223 s
     error rules: openroad exited with -9: ... see .../routing/tile17.log
   SIGNOFF FAIL guanaco_sb_1100 (not signed off): 28 passed; failed: routing

   signoff run signoff/guanaco_sb_1100.toml --release -j 4 (run again alone)
   PASS  routing      6 of 6 items passed, 934 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

The first try of the 1.1 GHz grade failed because a process of its routing
check was ended by the kernel for want of memory: the two runs went side by
side at sign-off's default core count, each with many DRC tiles open at
once. The same run alone with ``-j 4``, as ``make signoff`` runs it, passed.
The two runs took 76 minutes side by side and the second 36 minutes alone.

Not applicable in both: frozen (no start layout), antenna (the kit has no
antenna rules), rebuilt (no committed view), levels (no hardened block) and
faults (no project fault listed).

Figures
=======

Timing is sign-off's; the clock, cell-mix and path figures are the
project's own checks; the overflow is the flow's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0 GHz, r20
     - 1.0 GHz, r21
     - 1.1 GHz, r20
     - 1.1 GHz, r21
   * - standard-cell power (goal 7.50 / 8.64 mW)
     - 6.72 mW
     - 6.43 mW
     - 7.26 mW
     - 6.94 mW
   * - setup, func SS
     - +41.8 ps
     - +27.3 ps
     - +8.6 ps
     - +5.2 ps
   * - hold, func FF / shift FF
     - +5.7 / +8.7 ps
     - +6.1 / +7.4 ps
     - +7.2 / +9.5 ps
     - +6.8 / +7.8 ps
   * - L1 hit path, stride issue loop
     - +159.8, +48.8 ps
     - +153.4, +44.5 ps
     - +122.5, +64.2 ps
     - +114.4, +62.4 ps
   * - insertion delay SS, register clock slew TT
     - 229.4, 57.7 ps
     - 240.5, 54.9 ps
     - 231.0, 53.1 ps
     - 219.5, 49.5 ps
   * - hold buffers, SLVT cells
     - 5.07%, 0.76%
     - 4.71%, 0.56%
     - 5.34%, 0.70%
     - 4.41%, 0.47%
   * - static drop, worst rail
     - 1.69%
     - 1.77%
     - 1.83%
     - 1.92%
   * - global-route overflow, first route / after repair
     - 82 / 68 edges
     - 72 / 66 edges
     - 73 / 50 edges
     - 103 / 71 edges
   * - routed wire length
     - 615.6 mm
     - 586.0 mm
     - 598.9 mm
     - 602.4 mm

The floors of release 1.5 are all met in r21: setup at least +10 and
+1.5 ps, hold at FF at least +5 ps in both modes, the L1 hit path and the
stride issue loop at least 69 and 41 ps (1.0 GHz) and 55 and 35 ps
(1.1 GHz), hold buffers under 10%, SLVT at most 25%, insertion within
250 ps, skew outside the schedule at most 80 ps (35.8 and 32.5 ps), drop at
most 2.5% and the first route at most 78 and 158 edges. The stride issue
loop is the thinnest, 3.5 ps over its floor at 1.0 GHz.

The power split of r21, in mW, from ``make power-split``:

.. include:: ../doc/power_split.inc

Excerpts
========

Worst setup paths at SS in func (sign-off's ``timing/func/SS/setup.rpt``):

.. code-block:: text

   1.0 GHz  +27.3 ps  u_prefetch.u_train.work_stride[0]
                      -> u_prefetch.u_train.eval_line_keep[22]
   1.1 GHz   +5.2 ps  host_inv_valid -> u_lookup.invalidate_behind

Worst hold paths at FF in func (``timing/func/FF/hold.rpt``):

.. code-block:: text

   1.0 GHz  +6.1 ps  emu_req_data[81] -> u_req_fifo.g_word[3].word[465]
   1.1 GHz  +6.8 ps  emu_req_data[83] -> u_emu_link.g_beat[1].data[83]

Power of the 1.0 GHz grade (``report.json``):

.. code-block:: text

   power_mw 48.460  macro_power_mw 42.029  standard_cell_power_mw 6.431
   clock_power_mw 3.497  sequential_power_mw 2.048  leakage_power_mw 1.666

The timing ECO of the 1.0 GHz grade (``5_2_eco_cells.tsv``):

.. code-block:: text

   hold11027..hold11030   (added)            BUFx2_ASAP7_75t_R  hold
   load_slew11026         (added)            BUFx2_ASAP7_75t_R  design_rules
   rebuffer808            BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_L  design_rules
   u_tag_alloc.g_entry[25].u_entry_gate.u_icg_copy_1
                          ICGx2_ASAP7_75t_L  ICGx3_ASAP7_75t_L  clock_gates
   u_tag_alloc.g_entry[26].u_entry_gate.u_icg_copy_1
                          ICGx2_ASAP7_75t_L  ICGx3_ASAP7_75t_L  clock_gates

Pictures
========

.. figure:: r21_floorplan.png
   :width: 60%

   Floorplan of the 1.0 GHz grade, r21: macros, placed cells, spare clusters
   in red, pins; routing left out.

.. figure:: r21_grade_1100_floorplan.png
   :width: 60%

   Floorplan of the 1.1 GHz grade, r21.

.. figure:: r21_congestion.png
   :width: 60%

   First global route of the 1.0 GHz grade, r21 (72 edges), over the final
   layout (``make congestion-picture``).

.. figure:: r21_grade_1100_congestion.png
   :width: 60%

   First global route of the 1.1 GHz grade, r21 (103 edges).

.. figure:: r21_routed.png
   :width: 60%

   Routed layout of the 1.0 GHz grade, r21, supply straps left out.

.. figure:: r21_grade_1100_routed.png
   :width: 60%

   Routed layout of the 1.1 GHz grade, r21, supply straps left out.

Not checked
===========

The DRC deck ran on 69 of the die's 345 windows, and the markers in the
rules that stock blocks break too were not judged (52,474 in the 1.0 GHz
grade, 52,617 in the 1.1 GHz grade). The SRAM timing and power are
estimates from typical-only views. The maps of r20 and of trials t6 and t7
were drawn over the placed cells before routing, those of r21 over the
final layout. The trials' sign-off reports are not kept; their figures
above were read from them when they ran. The IR drop of trial t6's narrower
straps was not measured, since the trial stopped at global routing.
