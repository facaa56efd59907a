..
   ==========================================================================
   r07_closure.rst : whole sign-off of the closed layout
   ==========================================================================

=====================================
r07 Whole sign-off of the closed flow
=====================================

Run r07 built the layout from the r06 netlist with the settings that r06n had
chosen (placement density 0.52, rows 2.16 um from the macros' east and west
edges), and ran the hand-off views, the project's own checks with their planted
faults and the whole sign-off in both modes at SS, TT and FF. Every check of
sign-off passed, apart from the record of figures, which still held the figures
of r05. The record was renewed from this layout. The testbench then gained the
changes listed in the records of the function checks. Synthesis of the final
RTL gives the same netlist, byte for byte, as the one r07 was built from.

1 Sign-off
==========

The summary lines of the sign-off report read as follows.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  clocks       16 of 16 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  gatesim      22 of 22 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1524 s
   FAIL  record       14 of 17 items passed, 0 s
           fail excepted_endpoints: 7004, recorded as 6878 (within 0.02)
           fail setup_slack_ns: 0.055807, recorded as 0.008509 (within 0.02)
           fail wire_length_um: 6.0149e+05, recorded as 5.6243e+05 (within 1.12e+04)
   SIGNOFF FAIL guanaco_sb (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), rebuilt, levels and faults (no entry of that kind).

2 Classes before and after
==========================

The figures of each class of the closure are listed below, from sign-off
unless an own check is named.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - r05
     - r07
   * - static drop VDD / VSS at SS
     - 2.86% (18.0 mV) / 2.36%
     - 1.69% (10.7 mV) / 1.49% (9.4 mV)
   * - crossings
     - 2 unlisted, 2 failed entries (scan_out)
     - 8 of 8 items pass
   * - four-state reset, routed netlist (own)
     - host_req_valid, host_req_last unknown
     - pass
   * - structure
     - failed on a stale allowance
     - 7 of 7 items pass
   * - global-route overflow (flow)
     - 211
     - 27, each one track over the adjusted capacity with free tracks
   * - detailed-route violations (flow)
     - 0
     - 0
   * - setup, worst, func SS
     - +8.5 ps, host_req_ready to the output queue head
     - +55.8 ps, host_req_ready to u_tag_alloc.u_request.host_req_data[19]
   * - hold, worst, func FF
     - +2.8 ps
     - +7.8 ps, emu_req_line[27] to u_emu_link.write_line[27]
   * - setup and hold, shift
     - +484 ps SS, +7.4 ps FF
     - +617 ps SS, +8.6 ps FF
   * - L1 hit path slack at SS (own)
     - about 190 ps
     - +131.7 ps
   * - stride issue loop slack at SS (own)
     - 68 ps
     - +80.5 ps
   * - core_clk insertion delay SS (own)
     - 209.1 ps
     - 208.2 ps
   * - skew outside the schedule SS (own)
     - 22.1 ps
     - 21.2 ps
   * - group arrivals against target (own)
     - -1.3 and +2.2 ps
     - +0.5 and -3.7 ps
   * - hold buffers (own)
     - 4.29%
     - 3.67%
   * - SLVT cells (own)
     - 2.50%
     - 2.58%
   * - power at SS, workload run
     - 50.35 mW
     - 50.27 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

The hit path lost about 60 ps because the west data macros now face west, so
their address and control pins lie on the far side from the L1 compare in
the cache channel. It still needs no offset.

3 Own checks
============

The own checks on the r07 layout read as follows.

.. code-block:: text

   func   core_clk insertion delay SS        208.2 ps   <= 350 ps   PASS
   func   skew outside the schedule SS        21.2 ps   <= 80 ps    PASS
   func   group tag_macros SS (target +0 ps)   0.5 ps   +-20 ps     PASS
   func   group data_macros SS (target +0 ps) -3.7 ps   +-20 ps     PASS
   func   L1 hit path slack SS               131.7 ps   >= 0 ps     PASS
   func   stride issue loop slack SS          80.5 ps   >= 0 ps     PASS
   clock_checks func: PASS
   clock_checks shift: PASS
   final  hold buffers (4146 cells)      340.2 um2, 3.67 %   < 10 %    PASS
   final  SLVT cells (1299 of 50260)                2.58 %   <= 25 %   PASS
   final  final utilization                        59.5 %   report    PASS
   scan_flush: PASS
   reset_four_state: PASS

Each check also failed on its planted bad input, as it must.

4 Open
======

The global-route overflow did not reach zero against the adjusted capacity
(run record r06, section 3). The two surviving mutants are listed with their
reasons in the specification, section 11.4.1. The SRAM views are typical only,
so the macro timing and power are estimates.

.. image:: routed.png
   :width: 60%
