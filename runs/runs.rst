..
   ==========================================================================
   runs.rst : table of the implementation runs of guanaco_sb
   ==========================================================================

===============
Guanaco-SB runs
===============

Each run of the flow that decided something is listed below, newest last.
Timing is at SS 0.63 V 100 C in the func mode, from the flow's own reports
with estimated parasitics unless the stage says otherwise. Area is the
standard-cell area without macros. A record of each run stands beside this
file.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 10 10 8 16

   * - Run
     - Stage reached
     - Streams
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - synthesis
     - 16, 24, 32
     - 2 to 4 (estimate)
     -
     -
     -
     -
     - 6,630 to 6,942
   * - r02
     - global placement
     - 24
     - -167.0
     - -821.0
     - not timed
     - not routed
     -
     - 7,100 (57.2%)
   * - r03
     - global placement
     - 32
     - -1.1
     - -2.1
     - not timed
     - not routed
     -
     - 7,470 (57.3%)

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_ready_queue.rst``.
