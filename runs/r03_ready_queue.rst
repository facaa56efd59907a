..
   ==========================================================================
   r03_ready_queue.rst : placement after the host request queue
   ==========================================================================

===========================
r03 Placement at 32 streams
===========================

The RTL with the host request output queue, at NUM_STREAMS = 32, was
synthesized (39,610 cells), the outline was fixed at 52% starting
utilization, and the design was placed. The placed design misses the period
by 1.1 ps at SS in func, within the 5% allowed at this stage.

.. code-block:: text

   outline   core 139.104 x 222.480 um (30,947.9 um2), die 143.424 x 226.800 um
   start     52.0% (cells 6,942.1 um2, macros 9,149.3 um2)
   placed    57.3% with scan flops, taps and buffers
   chains    16: 12 core_clk, 3 emu_clk, 1 cfg_clk; 15,053 scan flops, 5 lockup latches
   worst slack max -1.1
   tns max -2.1

The two paths that the requirements name were timed with ideal clocks, first
as placed and then with the plan's first offsets applied as ideal latencies
(tag macros -80 ps, data macros +60 ps), by ``flow/hard_paths.tcl``.

.. list-table::
   :header-rows: 1

   * - Path
     - No offset
     - Planned offsets
   * - cache hit at L1 (u_tag3 to u_data3 chip enable)
     - +257.9 ps
     - +397.9 ps
   * - stride issue loop (issue_ahead to writeback_ahead)
     - -1.1 ps
     - -1.1 ps

The cache hit path meets with a quarter of the period to spare, because only
the two way bits and the chip enable wait for the compare and the set bits
come from a register at the data macros. The stride issue loop is a
register-to-register path inside the issue engine, where the offsets of the
macros change nothing; it misses by 1.1 ps before any repair. The first skew
schedule therefore holds no offset: every group stays at the mean arrival,
each with its reason in ``flow/skew_schedule.tsv``, because each offset would
cost hold buffers at FF without a path that needs it. The schedule is
revisited on the routed paths.

Equivalence of the placed netlist (with scan stitched, scan held off) with
the RTL was proved in 12 s. The floorplan check passed all items and failed,
as it must, on the layout with a host pin moved to the east edge. The early
sign-off check of the placed DEF passed lock, placement taps, constraints,
exceptions and constrained endpoints in both modes.

These figures come from a netlist with a trial form of the tag allocator's
free count, which was later reverted. The committed RTL (39,548 cells) places
with WNS +27.3 ps and TNS 0 in the landing checks' run on a clean checkout.
With the flow settings of r05, which keep SLVT cells out of the floorplan
step's repair, the same RTL places with WNS -28.2 ps and TNS -274.3 ps at
SS in func, within the 5% allowed at placement; the routed layout of r05
meets setup with +8.5 ps.
