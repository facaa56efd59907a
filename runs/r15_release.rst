..
   ==========================================================================
   r15_release.rst : release run of guanaco_sb 1.4, base and ECO 1
   ==========================================================================

===================
r15 Release run
===================

Run r15 is the release run of release 1.4, commit 64ec74a. The commit was
cloned into an empty folder with an empty build folder, and ``make signoff
RUN_NAME=r15`` built both speed grades side by side: for each, synthesis,
every layout stage of the base with its spare cells and the timing ECO after
detailed routing, the hand-off views, the own checks with their planted
faults, the proof of the routed netlist and the base's whole sign-off run;
then ECO 1 on a copy of the routed base (rewiring of 24 spare cells, routing
of the 47 changed nets alone, final report and GDS), its views, the own
checks on the ECO layout, the ECO record against the committed one, the
ECO's proof against the patched RTL, and the ECO's whole sign-off run. The
planted RTL faults and the patched bench with its planted faults ran once.
``signoff run signoff/guanaco_sb_eco1.toml --release`` and ``signoff run
signoff/guanaco_sb_1100_eco1.toml --release`` then ran side by side on the
same checkout.

The figures of ``runs/signoff.csv`` were recorded by run r14 (commit
2abf5b6), whose base layouts are the same as r15's byte for byte (the routed
DEFs of both grades have the same MD5 sum). Its ECO rows come from the ECO
layouts that let the router move neighbouring nets; sign-off's record check
holds r15's ECO figures within 2% of them (setup within 0.9 ps, hold within
0.3 ps).

Verdicts
========

``make signoff RUN_NAME=r15`` took 74 min and ended with exit 0. Every own
check passed in both grades, base and ECO, and every planted fault failed as
it must: the planted RTL faults and the three faults of the patched bench at
1.0 and 0.909 ns, the bench with a 15 ns core clock, and in each grade the
clock, clock wire, cell mix, scan, reset, kept-net, host request pair,
routed proof, ECO record and ECO proof cases.
The four sign-off runs read:

.. code-block:: text

   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS guanaco_sb_eco1: 30 passed; not applicable: antenna,
     rebuilt, levels, faults
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS guanaco_sb_1100_eco1: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

The two sign-off runs with the release bars, side by side on the same
checkout, read:

.. code-block:: text

   signoff run signoff/guanaco_sb_eco1.toml --release
   PASS  frozen       6 of 6 items passed, 83 s
   PASS  crossings    9 of 9 items passed, 277 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        36 of 36 items passed, 400 s
   PASS  routing      6 of 6 items passed, 468 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  bench        18 of 18 items passed, 671 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb_eco1: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

   signoff run signoff/guanaco_sb_1100_eco1.toml --release
   PASS  frozen       6 of 6 items passed, 95 s
   PASS  crossings    9 of 9 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 442 s
   PASS  slack        36 of 36 items passed, 443 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  bench        18 of 18 items passed, 639 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1787 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100_eco1: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

Each took about 30 minutes.

The ECO configurations' frozen and goals groups read, in both grades:

.. code-block:: text

   frozen base_layers, placement, pins, pin_order, outline, clock_tree: 0 changes
   goals cells_added, cells_moved, cells_removed, cells_resized: 0 (at most 0)
   goals nets_rerouted: 47 (at most 47)
   crossings synchroniser/spare_04_dff0: 1 crossings      (1.0 GHz)
   crossings synchroniser/spare_24_dff0: 1 crossings      (1.1 GHz)

Worst paths
===========

.. code-block:: text

   1.0 GHz grade, ECO 1
   setup/func/SS   +0.054605 ns  u_line_cache.u_tag3.u_macro/rd_out[16] to u_line_cache.l2_victim_way[0]
   hold/func/FF    +0.006851 ns  emu_req_data[23] to u_req_fifo.g_word[3].word[407]
   hold/shift/FF   +0.006639 ns  scan_in[9] to u_line_cache.valid[221] (scan)
   slew/func/SS    0.3061 ns at spare_04_nor2_1/A (at most 0.32), the flag's reset input
   drop/VDD 1.6946 %, drop/VSS 1.4925 % (at most 2.5) at u_line_cache.u_tag1

   1.1 GHz grade, ECO 1
   setup/func/SS   +0.001486 ns  host_rsp_data[42] to u_tag_alloc.u_response.fill_line[298]
   hold/func/FF    +0.006852 ns  host_inv_line[10] to u_lookup.invalidate_line[10]
   hold/shift/FF   +0.009382 ns  spare_68_dff1/QN to u_prefetch.u_train.event_line[24] (scan)
   slew/func/SS    0.2961 ns at spare_24_nor2_1/A (at most 0.32), the flag's reset input
   drop/VDD 1.8359 %, drop/VSS 1.6176 % (at most 2.5) at u_line_cache.u_tag1

In the 1.1 GHz grade the timing ECO stage after detailed routing found
setup at -0.6 ps in the flow's own timing and changed 18 cells (12 host
response registers to a stronger or lower-Vt flop, and six gates, inverters
and hold buffers to SLVT), which reached +7.2 ps; sign-off read +1.7 ps on the base. In the
1.0 GHz grade nothing missed after routing, so the stage changed no cell.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.0 GHz base
     - 1.0 GHz ECO
     - 1.1 GHz base
     - 1.1 GHz ECO
   * - setup, func SS (sign-off)
     - +54.6 ps
     - +54.6 ps
     - +1.7 ps
     - +1.5 ps
   * - hold, func FF / shift FF (sign-off)
     - +6.9 / +7.1 ps
     - +6.9 / +6.6 ps
     - +6.6 / +9.4 ps
     - +6.9 / +9.4 ps
   * - worst slew at SS (sign-off)
     - 0.2466 ns
     - 0.3061 ns
     - 0.2373 ns
     - 0.2961 ns
   * - wire length
     - 588.6 mm
     - 589.4 mm
     - 649.0 mm
     - 649.7 mm
   * - power on the workload run (SS)
     - 50.85 mW
     - 50.85 mW
     - 55.16 mW
     - 55.16 mW
   * - static drop VDD / VSS
     - 1.69% / 1.49%
     - 1.69% / 1.49%
     - 1.84% / 1.62%
     - 1.84% / 1.62%
   * - core_clk insertion SS, skew outside the schedule SS / FF
     - 210.4 ps, 26.2 / 21.2 ps
     - 210.4 ps, 26.2 / 21.2 ps
     - 229.9 ps, 25.1 / 18.3 ps
     - 229.9 ps, 25.1 / 18.3 ps
   * - hold buffers, SLVT cells
     - 4.43%, 2.45%
     - 4.43%, 2.45%
     - 4.06%, 2.69%
     - 4.06%, 2.69%
   * - cells placed, synthesized
     - 52,545, 39,786
     - 52,545, 39,728 (patched RTL)
     - 52,812, 40,062
     - 52,812, 39,942 (patched RTL)
   * - global-route overflow, first route / after repair
     - 78 / 66 edges
     - n/a
     - 158 / 142 edges
     - n/a
   * - mutants, coverage of lines / branches
     - 29 of 30, 19 of 20; 98.7% / 97.7%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20; 98.7% / 97.7%
     - 29 of 30, 19 of 20

The synthesized cell counts of the ECO are those of the patched RTL's own
synthesis, which sign-off proves the ECO netlist against; the ECO layout has
the cells of its base. The surviving mutants are 28 and 96 in every run, as
in release 1.1 (specification, section 11.4.1).

.. figure:: floorplan.png
   :width: 60%

   Run r15, 1.0 GHz grade, ECO 1 layout: macros, placed cells, spare
   clusters (red) and pins, without the routing.

.. figure:: r15_grade_1100_floorplan.png
   :width: 60%

   Run r15, 1.1 GHz grade, ECO 1 layout, drawn as above.

.. figure:: r15_routed.png
   :width: 60%

   Run r15, 1.0 GHz grade: the routed ECO 1 layout (``6_final.def``),
   supply straps left out.

.. figure:: r15_grade_1100_routed.png
   :width: 60%

   Run r15, 1.1 GHz grade: the routed ECO 1 layout.

Unchecked
=========

The figures above name the layout that made them; nothing was left out of
the sign-off runs but what the verdicts list as not applicable (the kit has
no antenna rules, no view is rebuilt or hardened below the block, and no
project fault is listed for sign-off to plant).
