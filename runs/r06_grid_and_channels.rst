..
   ==========================================================================
   r06_grid_and_channels.rst : supply grid, macro channels and scan pins
   ==========================================================================

=========================================
r06 Supply grid, macro channels and scan
=========================================

Run r06 took the three sign-off failures of r05 and its global-route overflow
to their causes. The RTL changed once, for the four-state reset fault (section
4). Sign-off was run on the routed layout for the structure, crossing, slack,
electrical, clock and drop checks, and the project's own checks were run on it.

1 Static drop
=============

The voltage and current maps of r05 (ir/VDD.voltage.csv, ir/VDD.current.csv)
put the worst point at the middle of the tag macros in the cache channel. The
analysis takes each macro's current in at the middle of its M4 supply pins. A
tag macro draws 3.2 mW at SS, about 5.1 mA, from 88 um2. The drop split into
two parts of about equal size:

* the position part. The four tag macros read 14.3 to 18.0 mV, the least for
  the one nearest an M8 strap. Their current climbed to M7 and then ran up to
  10.8 um along one M7 strap to reach M8, whose pitch was 21.6 um. The M7
  segments next to tag2 carried 1.2 to 2.6 mA each.
* the local part. About 0.65 mA per pin ran 0.9 um along the 96 nm M4 pin to
  the nearest M5 strap (about 3 mV) and down one V4 cut of 11.8 ohm.

Signals end at M7, so M8 and M9 now stand at the M7 pitch of 10.8 um. Current
then runs at most 5.4 um along M7. The tag and restart macros get a grid of
their own. It has M5 straps of 0.216 um at a 1.08 um pitch, with one pair 0.17
and 0.38 um from the middle of the pins. The M7 straps are unchanged and take
2 x 0.544 um of every 10.8 um, 10.1% of M7.

.. code-block:: text

   r05  drop/VDD  2.8557 % (at most 2.5), 18 mV at u_line_cache.u_tag2.u_macro   fail
   r05  drop/VSS  2.3573 % (at most 2.5), 14.9 mV at u_line_cache.u_tag2.u_macro pass
   r06  VDD worst 10.67 mV (1.69 %) at u_line_cache.u_tag1.u_macro, tags 10.61 to 10.67 mV
   r06  VSS worst  9.40 mV (1.49 %) at u_line_cache.u_tag1.u_macro
   r06  worst cell 5.36 mV (VDD), 5.19 mV (VSS)

The four tags now read within 0.06 mV of each other, so the position part is
gone. What is left is local, at the V4 and V5 cuts above each pin.

2 Crossings
===========

In func mode every scan_out port was timed against core_clk, while chains
ended on emu_clk and cfg_clk flops in an order that the stitch chose by
location. The stitch now gives each domain a fixed range of chains
(SCAN_CHAIN_DOMAINS: core_clk 0 to 11, emu_clk 12 to 14, cfg_clk 15), and the
func constraints time each scan pin against the clock of its own chain. No
false path was added. Sign-off on the r06 layout reads as follows.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 73 s
           fail pending/*: nothing fails under the pending row guanaco_sb:crossings: remove the row
   scan_flush: PASS

3 Global-route overflow
=======================

The overflow of r05 (211, 177 of it on M6) lay in the reorder buffer channel.
Each reorder buffer macro has its 256 read pins in 12.2 um of its edge, and
its 256 write pins in another 12.2 um, one pin on every M4 track. The
overflowed gcells carried those buses (171 of 347 nets), the data macros'
buses (53), and the replay slots. The west data column then faced east, so
its read data and its fill data crossed the column on M6, the only horizontal
layer over a macro, on their way to and from the reorder buffer.

The attempts were judged at global route with the r05 netlist (r06a to r06j),
and then with the r06 netlist (r06k to r06o), four threads each. The figure
is the flow's total congestion after the first global route. It counts gcell
edges over the adjusted capacity, which the platform sets at 75% of the
tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Run
     - Change from the run named
     - Overflow
   * - r05
     - first full pass
     - 211
   * - r06a
     - r05, west data column facing west, channel shares 22/24/14/18%
     - 272
   * - r06b
     - r05, channel shares 22/22/17/17% only
     - 1,347
   * - r06c
     - r06a, density 0.55, soft bands of 4.32 and 2.16 um before the buses
     - 112
   * - r06d
     - r06a, the bands only
     - 324
   * - r06e
     - r06c, 10.8 um between stacked macros
     - 44
   * - r06f
     - r06e, density 0.50
     - 66
   * - r06g
     - r06e, bands of 6.48 and 3.24 um
     - 38
   * - r06h
     - r06g, reorder buffer channel 26%
     - 48
   * - r06i
     - r06g, M6 straps 0.16 um wide
     - 47
   * - r06j
     - r06g, M6 straps at 10.8 um
     - 31
   * - r06k
     - r06g with the r06 netlist (the layout that was routed and checked)
     - 86
   * - r06l
     - r06k, rows 2.16 um from the macros' east and west edges
     - 58
   * - r06m
     - r06l, cache cluster 40% up the free height
     - 103
   * - r06n
     - r06l, density 0.52
     - 27
   * - r06o
     - r06n, bands over every data macro pin, rows 2.16 um from all edges
     - 74

Facing the west data column west cut the demand on M6 by 18,500 tracks
against r06b. Spreading the cells did the most after that. The soft bands and
the wider gaps between stacked macros helped less. The M6 straps were left as
they were, since the gain was small and r06j would have doubled the M5 run to
M6, which feeds the drop. Runs r06e to r06o vary by about +-30 from draw to
draw, which is as much as most of the changes.

The settings of r06n were kept for the final run. Its overflow ended at
iteration 6 with the router's note that each of the 27 edges is over the
adjusted capacity by one track and has free tracks left:

.. code-block:: text

   [INFO GRT-9038] Overflow: 27 tracks on 27 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.

Zero overflow against the adjusted capacity was not reached. What is left
lies at the west face of the data column near the address pins and in the
south band under it, where the in-flight table is placed.

4 Four-state reset
==================

The netlist check's unknown on host_req_valid and host_req_last was traced
back to the request queue. Its reader left core reset while rst_emu_n was
still low and copied the writer's open flag and write pointer before emu_clk
had cleared them. The RTL read the unknown as false, and the netlist passed it
through the lookup into the host queue counters. From a random start the same
order counted a random LOST value, which the reset_sweep run now shows (3 of
12 seeds failed before the fix). The fix synchronizes rst_emu_n into the reader
and holds it off the writer until rst_emu_n rises. It adds 152 cells.

.. code-block:: text

   r05  reset  together host_req_valid unknown   4271 of 4315   FAIL
   r06  reset  together host_req_valid unknown      0 of 4315   PASS
   r06  reset_four_state: PASS

5 Figures
=========

The figures of r05 and r06 are listed below, from sign-off except where noted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r05
     - r06
   * - cells, synthesized
     - 39,548
     - 39,700
   * - setup, worst of both modes at SS
     - +8.5 ps
     - +42.4 ps
   * - hold, worst of both modes at FF
     - +2.8 ps
     - +4.6 ps
   * - static drop VDD / VSS at SS
     - 2.86 / 2.36%
     - 1.69 / 1.49%
   * - global-route overflow (flow)
     - 211
     - 86
   * - detailed-route violations (flow)
     - 0
     - 0
   * - L1 hit path slack at SS (own check)
     - about 190 ps
     - +182.2 ps
   * - stride issue loop slack at SS (own check)
     - 68 ps
     - +56.9 ps
   * - hold buffers (own check)
     - 4.29%
     - 4.11%
   * - SLVT cells (own check)
     - 2.50%
     - 2.35%

The bench, coverage, mutants, equivalence, DRC and LVS checks were not run on
r06. They run in the final sign-off.
