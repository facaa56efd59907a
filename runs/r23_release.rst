..
   ==========================================================================
   r23_release.rst : wide derivative trial w1, recording run t10, release r23
   ==========================================================================

=====================================================
r23 The wide-memory derivative and release run of 1.6
=====================================================

Release 1.6 adds the derivative ``guanaco_sb_wide``, whose line cache data
stand in two 256x256 macros, and keeps building the two grades of release
1.5 with the repair after the first global route of run record r22. This
record gives the derivative's first trial (w1), the run that built and
recorded all three (t10), and the release run (r23). Every run took the
whole flow from the synthesized netlist at 8 threads, so that a run of the
same files repeats it.

Trial w1: floorplan and first global route
==========================================

The floorplan of *Guanaco-SB specification*, section 14.2, puts the two data
macros in one column facing the reorder buffer across a channel of 17.4 um,
with the tags east of the column. Each 256x256 lands its 512 data wires on
76.5 um of one edge, on every third M4 track, so the floorplan is laid out
from those edges: the column faces the fill and hit line registers and,
behind them, the reorder buffer, so that no bus crosses a data macro, and
the channel is the two escape bands of 6.48 um (256 turns of one 36.8 um
stretch on M3 and M5) plus the hit line register's 4.9 um at the placement
density, 17.9 um in all. The first trial took 30% of the free width of
58.0 um (17.4 um), with 20% for the host band, 12% between the column and
the tags, and the rest for the emulator band. Synthesis of the derivative gave 40,090
cells (6,992.4 um2) and 9,117.4 um2 of macros, 52.1% of the slot's core.

The first global route had 66 gcell edges over the adjusted capacity (71
tracks), under the floor of 78. By layer
the overflowed tracks were 33 on M6, 16 on M4, 12 on M2, 7 on M3, 2 on M7
and 1 on M5:

.. code-block:: text

   [INFO GRT-9010] 66 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (57.0, 115.1) (59.3, 117.4) um: 106% of what detailed routing can fill

The map below shows where they are. Nearly every overflowed edge lies along the
east edge of the north reorder buffer macro (u_rob_lo, its 256 read and 256
write data pins) and in the gap between the two reorder buffer macros,
where the wires of both macros' address and control pins meet those of the
hit line register. The pin edges of the two data macros have none, and the
column is crossed by no bus: the escape bands of 6.48 um in front of their
read and write data stay clear in the picture.

.. figure:: r23_w1_congestion.png
   :width: 60%

   First global route of trial w1: gcell edges over their adjusted capacity,
   over the cells after global placement.

Trial w1 then ran to GDS with the flow of release 1.5 (the timing ECO
after routing, no repair after the first route). Detailed routing ended
with no violation, and the timing ECO found setup at +25.5 ps and mended
hold from +4.4 to +6.1 ps with one buffer; its design rule and clock gate
passes changed no cell. The derivative's own checks passed with their
planted faults, and its sign-off passed 28 checks and failed one, the
record, since ``runs/signoff.csv`` had no row for it yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 326 s
   PASS  bench        18 of 18 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for guanaco_sb_wide: run once with --record, and commit it

Its figures were setup +25.9 ps and hold at FF +5.8 ps, 42.65 mW in all,
of which 36.39 mW macros and 6.26 mW standard cells, static drop 1.96%, the
L1 hit path +145.7 ps and the stride issue loop +64.5 ps, insertion
224.1 ps and skew outside the schedule 30.1 ps. The drop-in check against
release 1.5's views and mean arrivals (run r21's build) passed: 788 pins
equal, 2,229 margins of 743 ports none below zero, the lowest +7.1 ps
(emu_req_line[12] hold at FF, against +8.9 ps in release 1.5). The layout
was kept, and no change was made for the release.

Run t10: the three builds with the record
=========================================

Run t10 built the two grades and the derivative from a clean clone of commit
1a0e88b with an empty build folder, by ``make signoff RUN_NAME=t10
SIGNOFF_FLAGS=--record``: the three grades side by side on five cores each,
their sign-off runs with 4 processes each (memory peaked at 30 GB), and the
drop-in check after them. It took 72 minutes. Both grades passed every own
check and signed off, and their figures went into ``runs/signoff.csv``
(commit 974ccb3). The repair after the first global route (run record r22)
changed 6 and 7 cells and sized 7 and 0 clock gates in the 1.0 and 1.1 GHz
grades, and the timing ECO's design rule and clock gate passes changed no
cell in any of the three builds. The first global routes of the two grades
are r21's (72 and 103 edges), since every stage before them is the same
database (the checksums after the clock tree equal r21's).

The derivative signed off as well, but its own host request pair check
failed, as it had in w1, where the line was missed among the planted faults'
output:

.. code-block:: text

   pair.host_req_data[3] (u_tag_alloc.u_request.host_req_data[3]$_DFFE_PP_) in 441.2 + out 241.6     682.9 ps   <= 640 ps    FAIL
   port registers: 316 cells moved against the host pins, 62 request head bits in a block of 31 rows, 13 enable gate copies

Four of the 66 request head bits had not been put in the head block. The
port register step follows each host output back through buffers and
inverters to its register, and the repair during global placement had put a
CKINVDC inverter on those four outputs, which the step did not take for an
inverter. It now does (commit b76a5b8). In the two grades the step found
all 66 bits before and after the change, and their databases after global
placement keep the same checksum.

With all 66 bits in the block, the derivative's first global route read 91
edges (trial w2), over the floor, again along the reorder buffer's pin edges
and between its two macros:

.. figure:: r23_w2_congestion.png
   :width: 60%

   First global route of trial w2: the floorplan of w1 with every head bit
   in its block.

The reorder buffer channel of 30% (17.4 um) is narrower than the 17.9 um
that the specification derives for it (section 14.2): two escape bands of
6.48 um and the hit line register. Three changes were each run to the first
global route:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change from w2
     - First global route
   * - none (w2)
     - 91 edges, 91 tracks
   * - reorder buffer channel 32% (18.6 um), emulator band 20.9 um
     - 31 edges, 32 tracks
   * - reorder buffer channel 34% (19.7 um)
     - 38 edges
   * - escape band in front of the reorder buffer 8.64 um (from 6.48)
     - 46 edges, 48 tracks

The derivative takes 32% (commit 9ac13d6).

Release run r23
===============

Release run r23 is the build folder of t10, which began empty in a clean
clone, with the derivative built again in it after the two fixes. The clone
was moved to commit 974ccb3 (``git pull``); between 1a0e88b and 974ccb3 no
file that the grades' builds read changed but ``flow/port_registers.tcl``,
and with it the grades' databases after global placement keep t10's
checksums (7359ea25 and c0499340), so t10's layouts of the two grades are
those of 974ccb3. ``make GRADE=wide signoff-grade SIGNOFF_FLAGS=--record``
then rebuilt the derivative from synthesis to its sign-off in ``build/wide``,
on all 15 cores with 8 sign-off processes, and ended with exit 0: every own
check passed and every planted fault failed, the new wrong-master clock case
among them, and:

.. code-block:: text

   pair.worst of 66 bits: host_req_data[15] in 204.3 + out 220.5     424.8 ps   <= 640 ps    PASS
   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.
   eco: clock gate u_prefetch.u_issue.g_entry\[10\].u_gate.u_icg ICGx3_ASAP7_75t_L -> ICGx5_ASAP7_75t_L, 85.7 ps at SS
   PASS  slack        36 of 36 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS guanaco_sb_wide: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The repair after the first global route changed one cell and sized five
ICGx2 gates (85.5 to 91.8 ps at SS). The timing ECO's design rule pass
changed no cell, and its clock gate pass gave four stride issue loop gates
(ICGx3, 84.7 to 86.0 ps at SS extracted) the next size, which the repair
after the first route leaves to it by design (run record r22); the setup and
hold passes had nothing to do (+43.4 and +8.4 ps by the flow's timing).

Short excerpts of its sign-off report (``build/signoff/guanaco_sb_wide/report.json``):

.. code-block:: text

   slack setup/func/SS   0.044317 ns (at least 0), host_req_ready to u_tag_alloc.u_request.host_req_data[16]$_DFFE_PP_/D
   slack hold/func/SS    0.028457 ns (at least 0), u_prefetch.u_issue.issue_stride[1]$_DFFE_PP_/QN to u_prefetch.u_issue.g_entry[14].next[8]$_DFF_P_/SI
   slack min_period/func/SS  0.843 ns (at least 0), u_line_cache.u_data_hi.u_macro/clk
   power total           42.76 mW on the run test=workload, mode func, corner SS
   goals power_mw        42.761 (at most 44)
   goals standard_cell_power_mw  6.3695 (at most 7.5)
   ir drop/VDD           1.9927 % (at most 2.5), 12.6 mV at u_line_cache.u_tag1.u_macro (113.101, 102.48)

The worst drop sits at the tag macros, not at the 256x256 macros.

.. figure:: r23_wide_floorplan.png
   :width: 60%

   Floorplan of the derivative, r23: macros, placed cells, spare clusters in
   red, pins (``make floorplan-picture GRADE=wide``).

.. figure:: r23_wide_congestion.png
   :width: 60%

   First global route of the derivative, r23 (31 edges), over the final
   layout (``make congestion-picture GRADE=wide``).

.. figure:: r23_wide_routed.png
   :width: 60%

   Routed layout of the derivative, r23, supply straps left out
   (``make routed-picture GRADE=wide``).

Its figures were recorded (commit 7396fc1), the clone was moved there, and
``make signoff-release`` ran the three release runs side by side with
``-j 4`` each:

.. code-block:: text

   signoff run signoff/guanaco_sb.toml --release -j 4
   PASS  slack        36 of 36 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 2506 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

   signoff run signoff/guanaco_sb_1100.toml --release -j 4
   PASS  slack        36 of 36 items passed, 574 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

   signoff run signoff/guanaco_sb_wide.toml --release -j 4
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 2497 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_wide: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

The three took 42 minutes side by side and none lost a process; the
machine's used memory, sampled every 30 s, peaked at 34.0 GB of 47. After them, on the same checkout,
the drop-in check and its planted faults, the power split's planted
reports and the wrong-master clock case of both grades passed as well.
Not applicable in all three: frozen (no start layout), antenna (the kit has
no antenna rules), rebuilt (no committed view), levels (no hardened block)
and faults (no project fault listed).

The drop-in check of the derivative against the 1.0 GHz grade of the same
folder passed, and so did the same check against release 1.5's views and
sign-off report (run r21's build), with the lowest margin +8.2 ps
(emu_req_data[123] hold at FF, 1.0 GHz arrivals of r21):

.. code-block:: text

   PASS abstract: 788 pins and 812 shapes compared, every name, direction, use, layer and rectangle and the macro's class and size match
     input hold at FF      emu_clk               +8.7  emu_req_data[123]               +10.7  emu_req_line[7]
   PASS port timing: 2229 margins of 743 ports, none below zero
   PASS drop-in

The planted faults of the drop-in check were refused as they must be: the
abstract with host_rsp_valid one track north (``moved ... shifted by (+0,
+0.048) um``), and the fast view with 10 ps more hold on emu_req_data, which
took 12 bits under zero (down to -3.0 ps).

Released sources
================

The released grades build from the files of their design descriptions, and
none of those files changed since release 1.5. On commit 7396fc1:

.. code-block:: text

   $ git diff --stat 7e59081 HEAD -- <RTL and bench files of design.json> design.json design_1100.json \
       model/sram/fakeram_256x128.sv model/sram/fakeram7_64x28.sv model/sram/fakeram7_64x256.sv \
       model/sram/fakeram_32x46.sv constraints/
   (no output)

The synthesized netlists of both grades are byte for byte those of r21
(``cmp``), and their databases after the clock tree carry r21's checksums
(09d22938 and bb99eee1). The flow files that changed are the derivative's
own (``flow/macros_wide.tcl``, ``flow/outline_wide.mk``,
``flow/skew_schedule_wide.tsv``), the repair after the first global route
(``flow/pre_global_route.tcl``, ``flow/eco.tcl``, ``flow/config.mk``), the
port register step and options that leave the grades' values as they were
(the data macro master in ``flow/power_grid.tcl`` and ``flow/hard_paths.tcl``, the slot outline in
``flow/outline.tcl``).

Figures
=======

Timing is sign-off's; the clock, cell-mix and path figures are the
project's own checks; the overflow is the flow's. The table compares the
derivative with release 1.5's 1.0 GHz grade (run r21) and with the 1.0 GHz
grade of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 GHz, r21
     - 1.0 GHz, r23
     - wide, r23
   * - total power, of it SRAM macros (estimate)
     - 48.46 mW, 42.03 mW
     - 48.44 mW, 42.03 mW
     - 42.76 mW, 36.39 mW
   * - standard-cell power: clock tree, clock gates, registers, other,
       leakage
     - 6.43 mW: 2.98, 0.43, 1.99, 0.78, 0.25
     - 6.42 mW: 2.97, 0.43, 1.99, 0.76, 0.26
     - 6.37 mW: 2.84, 0.37, 1.98, 0.92, 0.26
   * - setup func SS, hold func FF, hold shift FF
     - +27.3, +6.1, +7.4 ps
     - +44.7, +5.9, +7.4 ps
     - +44.3, +8.4, +8.4 ps
   * - L1 hit path, stride issue loop
     - +153.4, +44.5 ps
     - +144.0, +46.5 ps
     - +176.5, +65.4 ps
   * - insertion delay SS, register clock slew TT
     - 240.5, 54.9 ps
     - 237.6, 55.2 ps
     - 231.9, 57.0 ps
   * - skew outside the schedule SS (FF)
     - 35.8 (25.4) ps
     - 34.4 (25.3) ps
     - 28.6 (23.4) ps
   * - first global route over capacity
     - 72 edges
     - 72 edges
     - 31 edges
   * - starting and final utilization
     - 52.1%, 60.0%
     - 52.1%, 60.1%
     - 52.1%, 59.8%
   * - hold buffers, SLVT cells
     - 4.71%, 0.56%
     - 4.88%, 0.55%
     - 5.53%, 0.59%
   * - static drop, routed wire
     - 1.77%, 586.0 mm
     - 1.77%, 585.3 mm
     - 1.99%, 560.3 mm
   * - clock gates with copies, SRAM macros
     - 956, 11
     - 956, 11
     - 745, 9

The derivative's macros take 5.64 mW less than the 1.0 GHz grade's (two
instances of 2.82 mW under the typical views), and its standard cells
0.05 mW less: its clock tree drives two fewer macro clock pins and 211 fewer
clock gate copies, and its other cells take 0.16 mW more, about the way
select and chip enable crossing the data column. The 1.1 GHz grade of r23
reads +4.9 ps of setup (floor +1.5 ps) and +6.3 ps of hold at FF, with
6.96 mW of standard cells.

CI
==

``.ci/run`` on a clean clone of commit 974ccb3 (``env -i``, empty HOME)
ended with CI PASS, 19 of 19 steps, in 14.6 minutes, while the derivative's
sign-off run of r23 used the machine beside it. On a clean clone of commit
0360150, with nothing else running, it ended with CI PASS, 19 of 19, in
15.6 minutes (``make ci`` 933 s, five lanes at once). The lane of bench runs
was the longest (sim-periods 280 s and sim-faults 652 s), then the 1.1 GHz
grade (648 s) and the function checks (561 s with the documents); the
derivative's lane took 569 s.

Not checked
===========

The DRC deck judges no marker in the 15 rules that stock blocks break too
(50,882 markers in the derivative). Antennas are not judged (the kit has no
antenna rules), and all macro timing and power come from typical-only
views. The drop-in check compares the func mode's port timing at SS and FF
alone, not the shift mode or TT, and reads but does not compare the
abstract's obstructions. The release run did not build the derivative from
an empty folder in one ``make signoff``: its build followed the grades' in
the same folder, after the fix.
