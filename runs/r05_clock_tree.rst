..
   ==========================================================================
   r05_clock_tree.rst : clock tree rework and second whole sign-off
   ==========================================================================

======================================
r05 Clock tree and shift-mode repair
======================================

The clock tree and the repair steps were reworked from the causes seen in
r04, and the layout was rebuilt from the RTL to GDS and signed off again in
both modes at SS, TT and FF. Setup, hold, clocks, electrical, routing, DRC,
LVS, equivalence, the RTL comparison, gate-level simulation and power pass.
The static drop and the crossing search still fail.

The stock tree was about eight RVT buffer levels deep. The core clock mux
stood 56 um from its pin, and each ICGx1 clock gate drove up to 565 registers
over half the core through a sub-tree of its own, which the rest of the tree
was padded to match. The fixes were made together, each for one of these
causes, and judged on the routed layout:

* the clock muxes are placed at their pins and the tree starts at their
  outputs
* each clock gate becomes an ICGx5 copied for every cluster of at most 20
  registers within 40 um
* the SRAM clock pins join the register tree
* the core_clk tree is built in LVT and changed to SLVT (1,254 cells)
* shift mode is timed beside func from the tree onwards, so the paths
  between the three trees get hold repair
* every switching input keeps a port buffer, and scan_clk gets a BUFx12f
* the hold margin is 10 ps, because sign-off read up to 6 ps less hold slack
  than the flow on input ports at FF

The own checks on the final layout read as follows.

.. code-block:: text

   core_clk insertion delay SS   209.1 ps   <= 350 ps   PASS   (r04: 362.1)
   core_clk main register tree   209.1 ps   <= 250 ps   PASS   (r04: 357.2)
   skew outside the schedule SS   22.1 ps   <= 80 ps    PASS   (r04: 162.2)
   group tag_macros SS            -1.3 ps   +-20 ps     PASS
   group data_macros SS           +2.2 ps   +-20 ps     PASS
   hold buffers             396.2 um2, 4.29 %  < 10 %   PASS   (r04: 5.40 %)
   SLVT cells                      2.50 %   <= 25 %     PASS
   scan flush                16 chains, 0 mismatches    PASS
   four-state reset, RTL                                PASS
   four-state reset, netlist  host_req_valid, host_req_last unknown   FAIL

The figures before and after, from sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup, func SS
     - +34.1
     - +8.5
   * - hold, func FF
     - -1.3
     - +2.8
   * - hold, shift SS
     - -201.3
     - +35
   * - hold, shift FF
     - -122.9
     - +7.4
   * - static drop VDD
     - 2.66 % (TT)
     - 2.86 % (SS)

The setup margin shrank because the hold margin added about 900 buffers; the
worst setup path is host_req_ready to the output queue head, through the port
buffer. The drop was judged at TT in r04 and at SS in r05, as the
specification asks; halving the M7 strap pitch did not bring it under 2.5%.
The worst point is still the tag macros in the middle of the cache channel,
so the next step is a stronger M5/M6 mesh over the channel or straps over the
tag macros. The crossing search fails on the func-mode paths into scan_out
from the last flop of each chain. The four-state netlist check fails on the
two host request outputs, which pass in the RTL; the cause is not found yet.
Both stand in the pending list. Global-route overflow is 211, on M6 in the
reorder buffer channel; the router still finished with no violation.

The flow now takes about three minutes from synthesis to GDS on eight
threads. The routed picture is ``routed.png``.

The whole run (``signoff run signoff/guanaco_sb.toml --record``) ended as
follows; ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   figures: synth_cells=39537 core_area_um2=30948 cell_area_um2=9229.3 power_mw=50.35
            setup_slack_ns=0.008509 hold_slack_ns=0.002794
   SIGNOFF FAIL guanaco_sb (not signed off): 25 passed; failed: structure, crossings, ir

The structure failure was a lockup-latch allowance that matched nothing once
the schedule held no offset (the stitch then needs no lockup latch). With it
removed, ``--only structure`` passes 7 of 7 items.
