..
   ==========================================================================
   r14_spare_base.rst : spare-cell base and ECO 1, both grades
   ==========================================================================

===========================================
r14 Spare-cell base and ECO 1, both grades
===========================================

Run r14 built commit 2abf5b6 from a clean checkout with an empty build
folder: ``make signoff RUN_NAME=r14 SIGNOFF_FLAGS=--record`` built the
spare-cell base of both grades to GDS with its views, own checks, planted
faults and proof, signed it off, then made ECO 1 (STATUS bit 2, TAG_PARITY)
on a copy of each routed base and signed that off. It ended with exit 0 in
94 minutes, and each of the four sign-off runs gave SIGNOFF PASS. Its
``--record`` wrote the figures of ``runs/signoff.csv`` (commit 64ec74a).

It was not taken as the release. Its ECO layouts let the router move the
wiring of neighbouring nets (9 in the 1.0 GHz grade, 1 in the 1.1 GHz
grade), which the ECO records listed as moved. The ECO was changed to route
its changed nets alone (run record r14_eco_route), and release run r15
followed.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS guanaco_sb: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_1100: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_1100_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The ECO runs' frozen and goals groups read, in both grades:

.. code-block:: text

   frozen base_layers, placement, pins, pin_order, outline, clock_tree: 0 changes
   goals cells_added, cells_moved, cells_removed, cells_resized: 0 (at most 0)
   goals nets_rerouted: 56 (at most 56)   1.0 GHz, 47 changed and 9 moved
   goals nets_rerouted: 48 (at most 48)   1.1 GHz, 47 changed and 1 moved

Figures
=======

Timing, slew and drop are sign-off's, the worst over both modes and all
corners; the spare-cell figures come from the project's floorplan check on
the placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.0 GHz base
     - 1.0 GHz ECO
     - 1.1 GHz base
     - 1.1 GHz ECO
   * - setup, func SS
     - +54.6 ps
     - +54.6 ps
     - +1.7 ps
     - +2.4 ps
   * - hold, func FF / shift FF
     - +6.9 / +7.1 ps
     - +6.9 / +6.9 ps
     - +6.6 / +9.4 ps
     - +7.0 / +9.4 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.2466 ns
     - 0.3114 ns, the flag's reset NOR2
     - 0.2373 ns
     - 0.2948 ns, the flag's reset NOR2
   * - static drop VDD / VSS
     - 1.69% / 1.49%
     - 1.69% / 1.49%
     - 1.84% / 1.62%
     - 1.84% / 1.62%
   * - power on the workload run
     - 50.85 mW
     - 50.85 mW
     - 55.16 mW
     - 55.16 mW
   * - spare clusters, cells, farthest row point
     - 77, 1,155, 14.06 um
     - 24 cells used
     - 80, 1,200, 13.98 um
     - 24 cells used
   * - global-route overflow, first route / after repair
     - 78 / 66 edges
     - n/a
     - 158 / 142 edges
     - n/a

Every own check passed and every planted fault failed in both grades,
among them the kept-net check on a netlist with read_value[2] merged, the
ECO record without its tie nets, the ECO proof with the read OR2 turned into
an AND2, and the three planted faults of the patched bench at 1.0 and
0.909 ns. ``make eco-nets`` found the ECO record of each grade equal to
the committed one, which was made on an earlier build of the same flow.

.. figure:: r14_floorplan.png
   :width: 60%

   Run r14, 1.0 GHz grade, ECO layout: macros, placed cells, spare
   clusters (red) and pins, without the routing.

Unchecked
=========

No sign-off run of r14 used the release bars.
