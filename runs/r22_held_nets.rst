..
   ==========================================================================
   r22_held_nets.rst : held nets and clock gate sizes before routing
   ==========================================================================

=====================================================
r22 Held nets and clock gate sizes before routing
=====================================================

In release run r21 the timing ECO's design rule pass changed 2 cells on
test_mode and its clock gate pass changed two ICGx2 copies to ICGx3
(u_tag_alloc.g_entry[25] and [26] .u_entry_gate.u_icg_copy_1, 89.3 and
86.7 ps of register clock slew at SS). This run moves both repairs ahead of
detailed routing, so that the routed base comes out clean, and keeps the two
passes as a check on the extracted wires. Every run went from the
synthesized netlist at 8 threads; the netlists equal r21's.

Cause
=====

The func mode holds test_mode, scan_en and scan_clk by case analysis. The
placement estimate leaves a constant net without wires, and the repairs
pass over it. On r21's database after the tree the select nets of the clock
muxes read 13 to 18 ps at SS with the constants set, and with them let go:

.. code-block:: text

   max slew (4_cts, placement estimate, constants let go)
   scan_en_buffer_2_1090/A      320.00  717.97 -397.97 (VIOLATED)
   clock_mux_input4708/A        320.00  429.22 -109.22 (VIOLATED)
   rebuffer809/A                320.00  410.68  -90.68 (VIOLATED)
   _44957_/A                    320.00  392.30  -72.30 (VIOLATED)

The repair after the first global route repaired the scan_en trunk, but
left rebuffer808 (BUFx2) on 214 um of test_mode, 412 ps at SS on the routed
estimate and 425 ps extracted in trial t7.

The clock gate copies are sized by register count at the tree. The two
copies of r21 read 89.1 and 89.0 ps after the tree, 101.5 and 101.8 ps on
the first route's estimate and 89.4 and 86.7 ps extracted: their wires
detour through the south band, which the estimate after the tree cannot
see.

Trials
======

Trial a repaired the held nets after the tree's timing repair with the
constants let go (10% margin, changed cells kept) and sized every ICGx2 over
84 ps estimated after the tree (6 gates, the two copies among them). Trial b
was trial a without the gate sizing. Both stopped after the first global
route of the 1.0 GHz grade:

.. code-block:: text

   a   [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 79 tracks
   b   [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 87 tracks

A handful of cells changed before the first route moves it by 6 to 14
edges, so trial b broke the floor of 78 and trial a met it with no edge to
spare. The estimate after the tree also ranks five ICGx3 gates of the
stride issue loop (95.0 to 98.5 ps, 77.4 to 80.8 ps extracted) above the
two copies.

Fix
===

Both repairs now run right after the first global route, where the stock
step calls its design rule repair (``flow/pre_global_route.tcl`` replaces
that helper). The constants are let go, slew and capacitance are repaired
10% inside their limits on the routed estimates (``GRT_DRV_MARGIN``), the
constants are set again, and the cells that the repair added or resized
are kept. Then every ICGx2 over 84 ps at SS on the routed estimates takes
ICGx3 (``GRT_GATE_SLEW_PS``), before the timing repair. In r21 every gate
over 80 ps on the routed estimates read 8 to 23 ps less once extracted.
The larger gates are left to the ECO, since the routed estimate flags the
stride issue loop's ICGx3 gates. The 1.0 GHz grade read:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   grt: 6 cells added or resized by the design rule repair, and kept
   grt: clock gate u_tag_alloc.g_entry\[25\].u_entry_gate.u_icg_copy_1
     ICGx2_ASAP7_75t_L -> ICGx3_ASAP7_75t_L, 102.1 ps at SS
   grt: clock gate u_tag_alloc.g_entry\[26\].u_entry_gate.u_icg_copy_1
     ICGx2_ASAP7_75t_L -> ICGx3_ASAP7_75t_L, 101.2 ps at SS
   grt: 7 clock gates given the next size

and its timing ECO:

.. code-block:: text

   eco: no design rule pass change
   eco: no clock gate pass, every gate leaves 84.0 ps or less at SS
   eco: no setup pass, worst setup 44.1 ps is not under 4.0 ps
   eco: 3 cells in 5_2_eco_cells.tsv

The three cells are hold buffers. In the 1.1 GHz grade the repair added 6
buffers and resized 1 cell, no gate took the next size, and the ECO's design
rule and clock gate passes again changed nothing; its setup pass changed 5
cells and its hold pass 2.

Figures
=======

The figures below are the flow's, on its own extraction of the routed
database (slews at SS with the constants let go). Sign-off was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0 GHz, r21
     - 1.0 GHz, r22
     - 1.1 GHz, r21
     - 1.1 GHz, r22
   * - first global route
     - 72 edges
     - 72 edges
     - 103 edges
     - 103 edges
   * - global route after repair
     - 66 edges
     - 42 edges
     - 71 edges
     - 93 edges
   * - ECO cells, design rule and clock gate passes
     - 2 and 2
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - worst slew on test_mode nets
     - 425 ps (t7), 277.6 ps after the ECO
     - 208.7 ps
     - 221.8 ps
     - 219.7 ps
   * - worst slew on scan_en nets
     - 179.6 ps
     - 250.4 ps
     - 180.0 ps
     - 198.4 ps
   * - worst slew on scan_clk nets
     - 126.3 ps
     - 281.3 ps
     - 162.3 ps
     - 247.9 ps
   * - worst register clock slew behind a gate, SS
     - 80.7 ps
     - 80.5 ps
     - 71.7 ps
     - 71.1 ps
   * - setup after the ECO, flow's timing
     - +27.2 ps
     - +44.1 ps
     - +6.3 ps
     - +4.1 ps
   * - hold buffers
     - 5,385
     - 5,664
     - 5,201
     - 5,146
   * - routed wire length
     - 586.0 mm
     - 585.3 mm
     - 602.4 mm
     - 601.2 mm

The first routes equal r21's, since nothing before them changed.

Not checked
===========

Sign-off, the project's own checks and the planted cases were not run on
these layouts, so timing, clock slew at TT, the cell mix and power are
unjudged. The scan_clk port net is no longer split by the repair after the
first route: its routed estimate read 208.6 ps and it extracted at 281.3 ps
(1.0 GHz) and 247.9 ps (1.1 GHz), inside the 320 ps limit and the ECO's 5%
margin, but well above r21. The 1.1 GHz grade ends its ECO with setup at
+4.1 ps in the flow's timing against +6.3 ps in r21, 0.1 ps over the ECO's
floor. The global route after repair of the 1.1 GHz grade rose from 71 to 93
edges; no floor applies there.
