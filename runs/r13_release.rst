..
   ==========================================================================
   r13_release.rst : release run of guanaco_sb 1.3, both speed grades
   ==========================================================================

===================
r13 Release run
===================

Run r13 is the release run of release 1.3, commit 91734b6. The commit was
cloned into an empty folder with an empty build folder, and ``make signoff
RUN_NAME=r13`` built both speed grades side by side: for each, synthesis,
every layout stage with the timing ECO after detailed routing, the hand-off
views, the own checks with their planted faults, the proof of the routed
netlist and the grade's whole sign-off run; the planted RTL faults ran once.
``signoff run signoff/guanaco_sb.toml --release`` and ``signoff run
signoff/guanaco_sb_1100.toml --release`` then ran on the same checkout.

The RTL is that of release 1.2. The layout of both grades changed: the pins
stay at their release 1.2 positions by a frozen pin file, the host port
registers stand against their pins, the request head sits in one block at
the host_req_ready pin with a copy of its enable gate for every four rows,
and a timing ECO stage follows detailed routing. The figures below were read
from the build of the same flow (commit 1102d6d) on which ``signoff run
--record`` wrote ``runs/signoff.csv``; sign-off's record check holds every
main figure of the release run within 2% of them.

Verdicts
========

``make signoff RUN_NAME=r13`` took 48 min 31 s and ended with exit 0. Every
own check passed in both grades, and every planted fault failed as it must:
the clock, clock wire, cell mix, scan and reset cases and the host request
pair case (a head flop moved to the east edge, 726.6 ps against 458 ps at
1.1 GHz) in each grade, the routed netlist with one gate changed in each
grade, the bench with a 15 ns core clock, and the six RTL faults at 1.0 and
0.909 ns. Each grade's own sign-off step read:

.. code-block:: text

   1.0 GHz grade
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=39689 cell_area_um2=9322.3 power_mw=50.107
     period_ns=1 setup_slack_ns=0.047399 hold_slack_ns=0.006786
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   1.1 GHz grade
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=40065 cell_area_um2=9253.5 power_mw=53.944
     period_ns=0.909 setup_slack_ns=0.010947 hold_slack_ns=0.004052
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The two sign-off runs with the release bars, side by side on the same
checkout, read:

.. code-block:: text

   signoff run signoff/guanaco_sb.toml --release
   PASS  slack        36 of 36 items passed, 294 s
   PASS  bench        18 of 18 items passed, 784 s
   PASS  ir           2 of 2 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

   signoff run signoff/guanaco_sb_1100.toml --release
   PASS  slack        36 of 36 items passed, 526 s
   PASS  bench        18 of 18 items passed, 669 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  gatesim      24 of 24 items passed, 1497 s
   PASS  mutants      2 of 2 items passed, 1675 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The routed DEFs of both grades equal byte for byte those of the build on
which the figures were recorded (md5 f8c3bf78... for 1.0 GHz, 97c80da7... for
1.1 GHz). Three earlier starts are not results. The build of commit 1102d6d was
stopped in its sign-off step, whose record check would have failed on the
new figures, and served for ``signoff run --record``; it also showed the
1.1 GHz grade's routed equivalence step and its planted fault's catch
pattern failing (both fixed in the equivalence make include). A start on
27e4668 was stopped when the 1.1 GHz grade's clock check was seen to take
the 1.0 GHz schedule from the environment (fixed in 91734b6), and a start on
91734b6 failed when the disk filled; scratch builds were removed and the run
was started again on the same commit.

Steps from the trial to the release
===================================

The trial r12 missed only on host port paths. Each step below was a run of
the grade through routing in a scratch flow variant, judged by the flow's
final report and the project's path check.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Change
     - Worst setup
     - What the paths showed
   * - none (trial r12)
     - -17.1 ps
     - host_req_ready into the head: the enable gate drove all 66 head
       multiplexers through a tree that repair built along the head
   * - port registers at their pins
     - -72.2 ps
     - the head flops spread over 59 um of pins, so the enable net grew;
       its data path took 232 ps, and the head flops were clocked about
       20 ps before the reference register
   * - head in one block at the ready pin
     - -56.4 ps
     - the enable tree stayed four inverters deep with INVx1 stages
   * - enable gate copied for each four rows
     - -6.6 ps
     - host_inv_valid into host_inv_ready; the timing ECO sized two cells to
       SLVT and reached +6.5 ps
   * - enable inverter copied too, valid gate and left-behind buffers in
       the block (released)
     - +8.4 ps
     - no miss after routing, so the ECO changed no cell

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - setup, func SS (sign-off)
     - +47.4 ps, u_prefetch.pf_distance[0] to u_issue.last_index[0]
     - +10.9 ps, host_req_ready to host_req_data[14] head flop
   * - hold, func FF (sign-off)
     - +8.9 ps
     - +4.1 ps, host_inv_line[11] to invalidate_line[11]
   * - hold, shift FF (sign-off)
     - +6.8 ps
     - +9.1 ps
   * - setup, shift SS (sign-off)
     - +543.7 ps
     - +463.6 ps
   * - output setup and hold on the host ports (sign-off)
     - +93.9 ps SS, +54.5 ps FF
     - +46.4 ps SS, +43.6 ps FF
   * - host request pairs at placement (own check)
     - 579.8 ps of 640 ps
     - 434.1 ps of 458 ps
   * - core_clk insertion SS, skew outside the schedule SS / FF
     - 218.7 ps, 20.4 / 15.2 ps
     - 213.4 ps, 30.6 / 23.0 ps
   * - port registers' mean against all registers, SS / FF
     - +1.8 / +1.1 ps
     - +2.7 / -0.7 ps
   * - L1 hit path, stride issue loop (own clock check, SS)
     - +180.5 ps, +66.3 ps
     - +106.2 ps, +34.0 ps
   * - hold buffers, SLVT cells
     - 4.65%, 2.30%
     - 3.53%, 2.47%
   * - starting and final utilization
     - 52.0%, 59.7%
     - 52.1%, 59.5%
   * - static drop VDD / VSS (sign-off, SS)
     - 1.69% / 1.49%
     - 1.83% / 1.62%
   * - power on the workload run (sign-off, SS)
     - 50.11 mW
     - 53.94 mW
   * - throughput, host and emulator
     - 2.000 and 4.000
     - 2.000 and 4.000
   * - cells placed, synthesized
     - 51,179, 39,689
     - 50,304, 40,065
   * - global-route overflow, first route / after repair
     - 114 / 72 edges
     - 187 / 138 edges
   * - timing ECO
     - no miss, no cell changed
     - no miss, no cell changed
   * - mutants, coverage
     - 29 of 30, 19 of 20; 98.7% / 97.7%
     - 29 of 30, 19 of 20; 98.7% / 97.7%

In both grades the surviving mutants are 28 and 96, as in release 1.1
(specification, section 11.4.1), and gate-level simulation passed 24 of 24
runs on the synthesized and the routed netlist. The 1.1 GHz grade's bench
ran at core_clk 0.909 ns with the locked bench and model.

Worst paths of the 1.1 GHz grade
================================

.. code-block:: text

   setup/func/SS   +0.010947 ns  host_req_ready to u_tag_alloc.u_request.host_req_data[14]
   output_setup/func/SS +0.046423 ns  host_req_data[61] head flop to host_req_data[61]
   hold/func/SS    +0.020604 ns  host_rsp_data[210] to u_tag_alloc.u_response.low_half[210]
   hold/func/FF    +0.004052 ns  host_inv_line[11] to u_lookup.invalidate_line[11]
   setup/shift/SS  +0.46362 ns   rst_cfg_n to u_cfg_rst_sync.sync_meta
   hold/shift/FF   +0.009114 ns  u_emu_link.g_beat[0].data[110] to u_req_fifo.g_word[1].word[105] (scan)
   drop/VDD 1.8321 %, drop/VSS 1.6171 % (at most 2.5) at u_line_cache.u_tag1

The routed classes of the project's path check (``make check-routed-paths
GRADE=1100``) read:

.. code-block:: text

   setup at SS: 0 endpoints under 0 ps, 867 under 100 ps
   setup  distance_configuration   0    5   66.0 ps
   setup  host_inputs              0  558   14.6 ps  host_inv_valid -> u_lookup.host_inv_ready
   setup  host_outputs             0   63   45.8 ps
   setup  host_req_ready_to_head   0   68   11.5 ps  host_req_ready -> host_req_data[14] head flop
   setup  issue_table_and_writeback 0  32   30.6 ps
   setup  other                    0  141   36.9 ps
   hold at FF: 0 endpoints under 0 ps
   pair.worst of 66 bits: host_req_data[61] in 203.5 + out 183.2   386.6 ps  <= 458 ps  PASS

No same-flop path of the stride issue loop came within 100 ps of a setup
miss; the clock check's loop figure (+34.0 ps) is the worst path through the
loop's logic between its registers.

Worst paths of the 1.0 GHz grade
================================

.. code-block:: text

   setup/func/SS   +0.047399 ns  u_prefetch.pf_distance[0] to u_prefetch.u_issue.last_index[0]
   output_setup/func/SS +0.093935 ns  host_req_data[23] head flop to host_req_data[23]
   hold/func/FF    +0.008855 ns  u_lookup.trn_line[27] to u_prefetch.u_train.g_queue[3].line[22] (scan)
   hold/shift/FF   +0.006786 ns  scan_in[10] to u_line_cache.valid[26]
   drop/VDD 1.6932 %, drop/VSS 1.4921 % (at most 2.5) at u_line_cache.u_tag1

The 1.0 GHz grade lost 8.7 ps of setup against release 1.2 (+56.1 ps), on
the same distance configuration path, and 2.1 ps of shift hold; its hold
buffers rose from 3.62% to 4.65% of the cell area with the input registers
at the pins.

.. figure:: r13_grade_1100_routed.png
   :width: 60%

   Run r13, 1.1 GHz grade: the routed layout (``6_final.def``), supply
   straps left out.

.. figure:: routed.png
   :width: 60%

   Run r13, 1.0 GHz grade: the routed layout (``6_final.def``), supply
   straps left out.
