..
   ==========================================================================
   r12_grade_1100_trial.rst : trial of the 1.1 GHz speed grade before any fix
   ==========================================================================

==============================================
r12 Trial of the 1.1 GHz grade, before any fix
==============================================

Run r12 placed and routed the RTL of release 1.2 (commit 13de9e3, unchanged)
with core_clk at 0.909 ns (``make placed final GRADE=1100``, flow variant
``grade_1100``), with the flow of release 1.2 as it stood: scan flops, clock
gates, 5% OCV, 10% on the typical-only macros, 30 ps setup and 8 ps hold
uncertainty, and no clock offset. Only the core period differed, set by
``CORE_PERIOD_PS``. In this trial the pin placer still placed the pins
itself, so they lay up to 11 um from their release 1.2 positions (for
example host_req_data[12] at 133.26 um against 122.80 um); every later run
takes the frozen positions.

Synthesis gave 40,065 cells, 6,977.9 um2 of cells, a starting utilization of
52.1% in the outline of release 1.2 (cell-mix check). Placement ended at
44,468 cells (56.9%), the routed layout at 50,033 cells (59.3%), with hold
buffers 3.82% of the cell area and SLVT 2.15% of the cells.

Failing endpoints by class at placement
=======================================

``make check-placed-paths GRADE=1100`` on ``3_place.def``: ideal clocks,
parasitics estimated from the placement, each endpoint up to +100 ps in the
class of its worst path.

.. code-block:: text

   setup at SS: 68 endpoints under 0 ps, 765 under 100 ps
   setup  class                     < 0 ps  < 100     worst
   setup  distance_configuration         0      5   29.4 ps  pf_distance[1] -> u_issue.last_index[0]
   setup  host_inputs                    1    298   -1.8 ps  host_inv_valid -> u_lookup.invalidate_open
   setup  host_outputs                  11     68  -71.7 ps  host_req_data[12] flop -> host_req_data[12]
   setup  host_req_ready_to_head        56     68  -44.9 ps  host_req_ready -> host_req_data[37] flop
   setup  issue_table_and_writeback      0     44   46.0 ps  u_train.update_valid -> u_issue.issue_next[30]
   setup  other                          0    282   20.1 ps  u_lookup.l0[23] -> u_line_cache.l1_valid[0]
   hold at FF: 8 endpoints under 0 ps
   hold   other                          8  22050   -2.8 ps  fill_line[0] -> u_data0 macro wd_in[0]
   pair.worst of 66 bits: host_req_data[12] in 235.7 + out 300.7   536.4 ps  <= 458 ps  FAIL
   FAIL placed paths: 37 items failed

No same-flop path of the stride issue loop and no L1 hit path came within
100 ps of a miss at placement. 36 request bits and host_req_valid broke the
pair limit: the head flops lay where global placement had pulled them,
between the pins and the request queues.

Routed trial
============

The same netlist went on to GDS. The routed layout's classes, with the
wires extracted and the clock tree propagated (``make check-routed-paths``):

.. code-block:: text

   setup at SS: 47 endpoints under 0 ps, 1056 under 100 ps
   setup  distance_configuration         0      5   32.0 ps
   setup  host_inputs                    2    558   -3.7 ps  host_rsp_data[88] -> fill_line[344]
   setup  host_outputs                   0     68   43.3 ps
   setup  host_req_ready_to_head        45     68  -25.5 ps  host_req_ready -> host_req_data[43] flop
   setup  issue_table_and_writeback      0     46   32.8 ps
   setup  other                          0    311   37.3 ps
   hold at FF: 0 endpoints under 0 ps
   pair.worst of 66 bits: host_req_data[43] in 254.5 + out 163.8   418.3 ps  <= 458 ps  PASS

The clock check (``make check-clocks-func GRADE=1100``) read the stride
issue loop at +49.6 ps and the L1 hit path at +138.0 ps at SS, insertion
217.8 ps, skew outside the schedule 23.9 ps (SS) and 20.9 ps (FF), and the
port registers' mean 1.2 ps before the mean over all 11,842 core_clk
registers. Sign-off's timing group on the routed trial read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.023735 ns (at least 0), host_req_ready to
         u_tag_alloc.u_request.host_req_data[43]$_DFFE_PP_/D; 44 of 32536
         endpoints miss, by 0.6422 ns in all

What the trial decided
======================

- The plan's estimates for the internal paths did not hold: the distance
  configuration path met with +32.0 ps, the stride issue loop with +49.6 ps
  and the L1 hit path with +138.0 ps after routing, against the estimates
  of -35, -11.5 and +55 ps. No report asked for an RTL change or a clock
  offset, so the RTL stays as in release 1.2 and the grade's schedule has
  no offset (``flow/skew_schedule_1100.tsv``).
- Every miss was a host port path. The worst, host_req_ready into the
  request head, lost 184 ps in its logic and about 45 ps between the late
  launch at the reference register and the early capture at the head flop,
  which sat 25 ps before the mean arrival. Its enable gate drove all 66
  head multiplexers through a buffer tree that repair built along the head.
- The fixes went to the placement and the structure of the port paths
  (run r13): the pins frozen at their release 1.2 positions, the host port
  registers against their pins, the request head in one block at the
  host_req_ready pin with a copy of its enable gate for every four rows,
  and a timing ECO after detailed routing.

.. figure:: r12_grade_1100_trial_placed.png
   :width: 60%

   Run r12: the trial's placement (``3_place.def``), 44,468 cells in the
   outline of release 1.2; host pins on the west edge, emulator pins on the
   east edge.
