..
   ==========================================================================
   r01_sizing.rst : trial synthesis at three stream counts
   ==========================================================================

=============================
r01 Stream count by synthesis
=============================

The whole RTL was synthesized at the slow corner with LVT and RVT cells, with
registers kept by name and polarity, at three values of NUM_STREAMS. The
count includes every cell of the netlist that synthesis wrote.

.. list-table::
   :header-rows: 1

   * - NUM_STREAMS
     - Cells
     - Registers
     - Area (um2)
     - Clock estimate
   * - 16
     - 36,309
     - 13,188
     - 15,102.0
     - met with 2 ps
   * - 24
     - 37,516
     - 14,100
     - 15,429.3
     - met with 4 ps
   * - 32
     - 39,503
     - 15,012
     - 15,818.6
     - met with 3 ps

The area includes the macros' Liberty area. Each stream adds about 220 cells,
so no value in the allowed range reaches the 50,000-cell estimate. 32 lies
nearest, and NUM_STREAMS was set to 32. Nothing else was sized to reach a
count. The estimate of 50,000 cells rested on the plan's 7,300 um2 of cells,
and the synthesized netlist at 32 streams has 6,942 um2, which fixes the
outline at 139.104 x 222.480 um (section 8.1 of the specification).

The clock estimate is the synthesis tool's own, with a layout estimate of
wires, tree and port buffers; it is not a placed figure.

After the host request output queue of r03, the netlist at 32 streams has
39,610 cells (15,078 registers, 15,843.5 um2 with macros).
