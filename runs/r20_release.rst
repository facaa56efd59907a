..
   ==========================================================================
   r20_release.rst : release run of guanaco_sb 1.5
   ==========================================================================

===================
r20 Release run
===================

Run r20 is the release run of release 1.5, commit 26615d9. The commit was
cloned into an empty folder with an empty build folder, and ``make signoff
RUN_NAME=r20`` built both speed grades side by side: for each, synthesis,
every layout stage with the spare cells and the timing ECO after detailed
routing, the hand-off views, the own checks with their planted faults (in
the 1.1 GHz grade also the timing ECO's planted cases), the proof of the
routed netlist and the grade's whole sign-off run. The planted RTL faults
ran once, and the power split refused its two planted reports. ``signoff
run signoff/guanaco_sb.toml --release`` and ``signoff run
signoff/guanaco_sb_1100.toml --release`` then ran side by side on the same
checkout. The run started at 3 h 13 min into its session, 13 minutes after
the time planned for it, because the figures of ``runs/signoff.csv`` had to
be recorded first.

The figures of ``runs/signoff.csv`` were recorded by run r18 for the
1.0 GHz grade and run r19 for the 1.1 GHz grade, each a whole sign-off with
``--record`` of the same layout (run record r17). The routed DEF and netlist
of the 1.1 GHz grade in r20 are those of r19 byte for byte; the 1.0 GHz
grade's tree, gates, timing ECO and overflow are those of r18 (403 core_clk
buffers, 5 cells changed by the timing ECO, 82 edges at the first route).

Verdicts
========

``make signoff RUN_NAME=r20`` took 54 min and ended with exit 2. Both
grades passed, every own check passing and every planted fault failing as it
must: the nine planted RTL faults at 1.0 and 0.909 ns (among them the three
of STATUS bit 2), the bench with a 15 ns core clock, and in each grade the
clock, clock wire, cell mix, scan, reset, kept-net, host request pair and
routed proof cases; in the 1.1 GHz grade the timing ECO's four cases passed
(the second hold pass mended hold8568 to hold8570 moved to SLVT, 63 hold
buffers kept their masters, the unguarded case failed and named the
buffers, and 15 raised cells kept theirs). The one failure was the power
split's planted reports: ``make signoff`` runs them without a run commit,
which left the script's command without its ``--commit`` argument, so the
script stopped on its arguments before it read the reports, and the target
failed because its expected message was missing. Commit 095c48d gives the
command a commit of ``none`` in that case; ``make power-split-bad`` of that
commit then passed on the build of r20, with both planted reports refused
and nothing written:

.. code-block:: text

   power_split: FAIL grade 1000: instance power: .../instances.tsv lacks the
     per-instance split (no column internal_w, switching_w, leakage_w)
   power_split: FAIL grade 1000: sign-off report: .../report.json has no figure
     macro_power_mw, so the macros cannot be split off
   power-split-bad: PASS, both reports were refused and nothing was written

The two sign-off runs of ``make signoff`` read:

.. code-block:: text

   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

Their goals (bench throughput, die area, standard-cell power) and the
record against ``runs/signoff.csv`` passed: goals 4 of 4 and record 18 of 18
in each grade. The two runs with the release bars, side by side on the same
checkout, read:

.. code-block:: text

   signoff run signoff/guanaco_sb.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   
   signoff run signoff/guanaco_sb_1100.toml --release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults

Each took about 32 minutes. Not applicable in both: frozen (no start
layout), antenna (the kit has no antenna rules), rebuilt (no committed
view), levels (no hardened block) and faults (no project fault listed).

Figures
=======

The figures of both grades are listed below, with release 1.4's (run r15)
for comparison. Timing is sign-off's; the clock, cell-mix and path figures
are the project's own checks.

The figures are those of the README's table and of the release note,
section 1. The main ones are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0 GHz, r15
     - 1.0 GHz, r20
     - 1.1 GHz, r15
     - 1.1 GHz, r20
   * - standard-cell power (goal 7.50 / 8.64 mW)
     - 8.82 mW
     - 6.72 mW
     - 10.17 mW
     - 7.26 mW
   * - setup, func SS
     - +54.6 ps
     - +41.8 ps
     - +1.7 ps
     - +8.6 ps
   * - hold, func FF / shift FF
     - +6.9 / +7.1 ps
     - +5.7 / +8.7 ps
     - +6.6 / +9.4 ps
     - +7.2 / +9.5 ps
   * - L1 hit path, stride issue loop
     - +138.3, +81.7 ps
     - +159.8, +48.8 ps
     - +110.7, +70.2 ps
     - +122.5, +64.2 ps
   * - insertion delay SS, register clock slew TT
     - 210.4, 32.4 ps
     - 229.4, 57.7 ps
     - 229.9, 35.0 ps
     - 231.0, 53.1 ps
   * - global-route overflow, first route
     - 78 edges
     - 82 edges
     - 158 edges
     - 73 edges

The power split of r20, in mW, from ``make power-split``:

.. include:: ../doc/power_split.inc

Excerpts
========

Worst setup paths at SS in func (sign-off's ``timing/func/SS/setup.rpt``):

.. code-block:: text

   1.0 GHz  +41.8 ps  u_lookup.l0[53] -> u_prefetch.u_issue.writeback_ahead[2]
   1.1 GHz   +8.6 ps  host_req_ready -> u_tag_alloc.u_request.host_req_data[11]
                      (host_rsp_data[146] -> low_half[146] at +8.9 ps)

Worst hold paths at FF in func (``timing/func/FF/hold.rpt``):

.. code-block:: text

   1.0 GHz  +5.7 ps  host_rsp_data[7] -> u_tag_alloc.u_response.fill_line[263]
   1.1 GHz  +7.2 ps  host_rsp_tag[3]  -> u_tag_alloc.u_response.low_tag[3]

Power of the 1.0 GHz grade (``report.json``):

.. code-block:: text

   power_mw 48.749  macro_power_mw 42.030  standard_cell_power_mw 6.719
   clock_power_mw 3.819  sequential_power_mw 2.040  leakage_power_mw 1.699

Sign-off's clock_power_mw holds the tree and the gates with their leakage,
and its leakage_power_mw holds the macros' leakage too, so neither is a line
of the project's split.

Pictures
========

.. figure:: floorplan.png
   :width: 60%

   Floorplan of the 1.0 GHz grade, r20: macros, placed cells, spare clusters
   in red, pins; routing left out.

.. figure:: r20_grade_1100_floorplan.png
   :width: 60%

   Floorplan of the 1.1 GHz grade, r20.

.. figure:: r20_routed.png
   :width: 60%

   Routed layout of the 1.0 GHz grade, r20, supply straps left out.

.. figure:: r20_grade_1100_routed.png
   :width: 60%

   Routed layout of the 1.1 GHz grade, r20, supply straps left out.

Not checked
===========

The DRC deck ran on 69 of the die's 345 windows, and the markers in the 14
rules that stock blocks break too were not judged (52,266 in the 1.0 GHz
grade). The SRAM timing and power are estimates from typical-only views.
The --release runs emptied and wrote again the sign-off folders of ``make
signoff`` on the same checkout and build, so the integration figures and the
power split read the --release runs' reports. The 1.0 GHz grade's routed
layout was not compared byte for byte with r18's, whose files a later trial
overwrote; its figures agree with r18's and sign-off's record check passed.
