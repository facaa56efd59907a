..
   ==========================================================================
   r17_power.rst : power levers of release 1.5, trials t1 to t4
   ==========================================================================

===========================================
r17_power Power levers of release 1.5
===========================================

Run r17 took both grades to GDS four times, once for each step of the power
recovery, from the RTL of release 1.5 with ECO 1 rolled in (commit 1ff567b
and later). Each trial ran the flow at 8 threads and sign-off's power, slack
and clocks groups (``signoff run ... --only power,slack,clocks``), and the
project's clock check and cell-mix check on the final layout. Power is
standard-cell power at SS on the workload run, sign-off's total less its
macro power, split by ``scripts/power_split.py``. Release 1.4's figures are
those of run r15.

Where the power went
====================

In release 1.4 the clock tree, its gates and the register clock pins took
about 90% of the standard-cell power. The core_clk gate copies were ICGx5
cells moved to SLVT with the tree, so each of the 957 and 1,108 gates of the
two grades took about 1 uW of internal power and 0.3 uW of leakage at SS,
about as much as the 12 registers behind it. The tree took 3.84 and 4.47 mW,
2.2 and 2.5 mW of it switching the wire to about 3,800 sinks, of which about
2,480 were registers clocked in every cycle. The largest ungated groups were
the line cache's valid and pending bits (512 registers, 0.47 mW) and the tag
flags of the tag allocator (320 registers, 0.29 mW), each changed in few
cycles.

Levers
======

The trials below were run one after the other, each judged by the power
report and the paths before the next was set.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Trial
     - Change
   * - t1
     - The clock gates and their copies stay LVT and are ICGx3 (the smallest
       whose clock slew at TT stayed under 51 ps on release 1.4's clusters);
       only the tree's buffers and inverters move to SLVT.
   * - t2
     - t1, with each gate sized to its cluster (ICGx2 up to 10 registers,
       ICGx3 up to 20, ICGx5 above) and clusters of up to 32 registers within
       50 um; the timing ECO on OpenROAD's extraction and a buffer on each
       held clock mux input (run record r16).
   * - t3
     - t1, with the RTL clock gates on the line cache's valid and pending
       bits (one gate for 4 sets) and on the tag flags (one gate for 8 tags).
   * - t4
     - t2 and t3 together, and 50 ps of extra setup uncertainty on the stride
       issue loop in the repair after the clock tree. This is release 1.5.

The standard-cell power of each trial, split by cell role, is given below in
mW. Leakage is counted once, on its own line.

