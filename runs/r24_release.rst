..
   ==========================================================================
   r24_release.rst : core reset mends, release run r24 of release 1.7
   ==========================================================================

======================================
r24 Core reset mends and release 1.7
======================================

Release 1.7 mends three faults of the core reset in the RTL (*Guanaco-SB
design review*, rows C1 to C3) and lays out the three builds again: the
1.0 GHz and 1.1 GHz grades and the wide derivative. This record gives the
faults with their causes and mends, the flow fault that the new netlist of
the 1.1 GHz grade brought out, and the release run r24. Every build took
the whole flow from synthesis at a fixed thread count, so that a run of the
same files repeats it.

The three faults
================

Answer slots (C1)
-----------------

The replay scheduler cleared the valid bit, the sequence number and the
error flag of both answer slots in a core reset. The link on emu_clk reads
all three with no synchronizer and forms the answer's good flag from them,
which emu_rsp_error and, through the zeroing of the first beat, the 128 data
flops sampled at the load edge. A reset that lands at the edge before a
read's load edge could therefore clear the error flag before the valid bit
at the link and give another read's line, or tear the first beat between
the line and zeros. The locked bench's reset_sweep run, with core resets
between the edge before the load edge and the load edge and the read
answered with host_rsp_error, stopped on the previous RTL on the link's
assertion that the slot keeps its error flag through the load edge.

Mend (commit 5b83664): a core reset clears only the stamp valid bits, and
the sequence numbers and error flags are written only behind the valid bit,
with no reset, so a reset changes one bit that the link reads. The link
loads the first beat whole from the slot into ``beat_data``, and
emu_rsp_error, the one register that samples the stamp, zeroes the data at
the port. The sign-off crossing entries take the slot data to
``u_emu_link.beat_data`` and the stamps to ``u_emu_link.emu_rsp_error``
alone, each bounded by one core period.

Register handshake (C2)
-----------------------

A core reset forced the core's acknowledgement toggle to 0 whatever the
request. With the acknowledgement at 1 already sampled by the register side
and the request lowered at its turn edge, the core left reset seeing a
request of 1 against an acknowledgement of 0 and took at once, while the
held configuration and the register side's copy were being loaded.

Mend: in a core reset the core copies its synchronized request into the
acknowledgement (no reset edge of its own) and takes only at a toggle.
Assertion ``take_on_toggle`` checks that the core takes only a request that
moved since its last take or answer. The planted fault
``ack_cleared_in_core_reset`` puts the old reset back, and reset_sweep stops
on the assertion at both core periods.

Counter copies (C3)
-------------------

The handshake stopped while the core was in reset, so a counter read
returned the count from before the reset, and after a register reset every
access to the counter addresses waited until the core left reset. The
locked bench's reset_cfg run read MISSES as 8 where 0 was due on the
previous RTL, and the read after the register reset got no reg_ack.

Mend: in a core reset the core acknowledges each toggle and loads a cleared
snapshot at that edge, so the loop keeps running, counter reads return the
cleared count and every access is acknowledged at the normal latency. The
planted fault ``loop_stopped_in_core_reset`` stops the loop in a core reset,
and reset_cfg fails on the count that MISSES reads.

Head enable step on the 1.1 GHz grade
=====================================

The new RTL changed synthesis, and in the 1.1 GHz grade the repair after
the floorplan buffered the output of the request head's enable gate and
split its inverter (``rebuffer39``). The step that gives each head
multiplexer group its own copy of the enable gate looked only at the
gate's own net, found no gate from host_req_ready at a head multiplexer and
stopped the flow. It now follows buffers back to the gate, moves the
multiplexer pins on every net of the buffer trees and of each inverter, and
removes the buffers and inverters left without a load (commit c823425). In
the 1.1 GHz grade it moved 135 pins and removed 2 cells; on the netlists of
the 1.0 GHz grade and the derivative it gives the copies and pin counts of
before (138 and 137 pins, nothing removed).

Run t11 and the port register step
==================================

Run t11 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ae1f574 with an empty build folder. All three builds routed with no
violation, with first global routes of 56, 110 and 42 edges over capacity
in the 1.0 GHz grade, the 1.1 GHz grade and the derivative. The 1.1 GHz
grade's host request pair check at placement failed:

.. code-block:: text

   setup  host_req_ready_to_head              5       35     -138.5 ps   host_req_ready -> u_tag_alloc.u_request.host_req_data[7]$_DFFE_PP_/D
   pair.host_req_data[7] (u_tag_alloc.u_request.host_req_data[7]$_DFFE_PP_) in 367.5 + out 184.4     551.8 ps   <= 458 ps    FAIL
   pair.host_req_data[2] (u_tag_alloc.u_request.host_req_data[2]$_DFFE_PP_) in 265.6 + out 197.9     463.5 ps   <= 458 ps    FAIL

The repair inside timing-driven global placement had put an inverter pair
(``rebuffer5203`` to ``rebuffer5206``) between the enable multiplexer and
the head flop of these two bits. The port register step, which moves each
head flop with its multiplexer into the head block beside host_req_ready,
took the inverter for the multiplexer, so the two multiplexers stayed at
x = 63 and 65 um, about 55 um east of their flops. The step now follows
buffers and inverters that serve the bit alone back to the multiplexer and
moves them with it (commit 8b2e6f3). The 1.1 GHz grade through placement
alone then read 426.4 ps for the worst bit (host_req_data[54]). The 1.0 GHz
grade and the derivative have no such chain after global placement, so the
step moves the same cells there. Run t11 was stopped during sign-off, and
the release run began again from an empty folder.

Release run r24
===============

Release run r24 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 8b2e6f3 with an empty build folder: the three builds side by side
on five cores each, with four sign-off processes each. It took 62 minutes.
The three layouts routed with no violation, every own check of the three
builds passed, the twelve planted RTL faults failed at both core periods,
and each sign-off run ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS guanaco_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guanaco_sb_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The target ended with exit 2 on two planted cases, each of which could not
plant its fault deep enough in the new layouts:

.. code-block:: text

   eco_fast_hold_buffers: hold at u_tag_alloc.u_response.fill_line[294]$_DFF_P_/D falls from 14.5 to 3.3 ps, hold8427 hold8428 hold8429 moved to SLVT
   Error: eco_replay.tcl, 12 eco_fast_hold_buffers: hold at u_tag_alloc.u_response.fill_line[294]$_DFF_P_/D is still 3.3 ps, not 3 ps under the target
   dropin-check-bad: FAIL, the fast view with late emu_req_data hold was taken

The first is the 1.1 GHz grade's timing ECO case that plants a hold miss
between the setup and hold passes. No end within 10 ps above the 6 ps target
lost more than 11.2 ps with its hold buffers on SLVT, also with the search
widened to 5,000 ends. The case now moves every combinational cell of each
path to SLVT where the hold buffers alone fall short, as a setup pass that
sped up the whole path would. The second is the drop-in check's planted fast
view, whose emu_req_data hold arcs needed a fixed 10 ps more: the
derivative's emulator inputs now hold +46.9 ps at FF against the 1.0 GHz
grade's mean arrival (release 1.6: +8.7 ps), so the view passed. It now
raises the input with the least margin by that margin plus 10 ps. Both
changes are in commit dc6de8d, and on the same layouts:

.. code-block:: text

   eco_fast_hold_buffers: hold at u_line_cache.u_tag3.u_macro/wd_in[26] falls from 14.5 to 0.8 ps, _45125_ _45126_ moved to SLVT
   eco_hold_repaired: hold at u_line_cache.u_tag3.u_macro/wd_in[26]: 14.5 ps before, 0.8 ps after the test edit, 54.5 ps after the hold pass (target 6.0 ps)
   eco_hold_repaired: PASS
   FAIL port emu_req_data[31]: input hold at FF on emu_clk, margin -10.0 ps
   dropin-check-bad: PASS, the moved pin and the late hold arc (emu_req_data 56.9 ps) were each refused and named

The other three timing ECO cases (guard, guard-bad, raised) and the drop-in
check itself passed in the run. The clock check was then run again on each
layout with ``RUN_NAME=r24``, which names the run in the skew hand-off files;
its figures equal those of the run. With the record committed (commit
670ae40), ``make signoff-release`` on that checkout ran the three ``--release``
runs side by side with four processes each, in 38 minutes:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guanaco_sb_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first global routes were 56, 118 and 42 edges over capacity, under the
floors of 78, 158 and 78, and 35, 90 and 39 after the repair that follows
it. Run t11 of the same RTL read 56, 110 and 42: only the 1.1 GHz grade's
placement changed between the two runs.

The repair after the first global route changed 5, 5 and 6 cells and sized
5, 0 and 4 ICGx2 clock gates. The timing ECO's design rule pass changed no
cell in any build. In the 1.0 GHz grade its clock gate pass gave two ICGx3
gates of the prefetch slots the next size (85.0 and 85.9 ps at SS), and the
derivative needed no pass. In the 1.1 GHz grade the setup pass changed 12
cells and took the worst func setup at SS from -10.8 to +0.9 ps by the
flow's timing (u_tag_alloc.u_response.low_half[242], a host_rsp_data
input), under the stage's floor of 4 ps; sign-off read +1.7 ps, above the
grade's floor of +1.5 ps.

Figures against release 1.6
---------------------------

Timing and power are sign-off's; the clock, cell-mix and path figures are
the project's own checks; the overflow is the flow's.

.. list-table::
   :header-rows: 1
   :widths: 31 11 12 11 12 11 12

   * - Figure
     - 1.0 GHz, r23
     - 1.0 GHz, r24
     - 1.1 GHz, r23
     - 1.1 GHz, r24
     - wide, r23
     - wide, r24
   * - standard-cell power (goal 7.50 / 8.64 / 7.50 mW)
     - 6.42 mW
     - 6.65 mW
     - 6.96 mW
     - 6.93 mW
     - 6.37 mW
     - 6.13 mW
   * - total power (derivative's goal 44.0 mW)
     - 48.44 mW
     - 48.68 mW
     - 51.95 mW
     - 51.93 mW
     - 42.76 mW
     - 42.52 mW
   * - setup, func SS (floor +10 / +1.5 / +10 ps)
     - +44.7 ps
     - +55.4 ps
     - +4.9 ps
     - +1.7 ps
     - +44.3 ps
     - +37.0 ps
   * - hold, func FF / shift FF
     - +5.9 / +7.4 ps
     - +7.7 / +7.7 ps
     - +6.3 / +8.4 ps
     - +6.6 / +8.8 ps
     - +8.4 / +8.4 ps
     - +7.5 / +8.9 ps
   * - L1 hit path, stride issue loop
     - +144.0, +46.5 ps
     - +148.7, +72.9 ps
     - +119.7, +62.4 ps
     - +134.9, +60.7 ps
     - +176.5, +65.4 ps
     - +159.8, +74.9 ps
   * - insertion delay SS, skew outside the schedule SS
     - 237.6, 34.4 ps
     - 233.7, 35.3 ps
     - 219.8, 33.0 ps
     - 241.1, 44.0 ps
     - 231.9, 28.6 ps
     - 223.6, 28.6 ps
   * - host request pair at placement
     - 421.1 ps
     - 376.1 ps
     - 422.6 ps
     - 426.4 ps
     - 424.8 ps
     - 416.8 ps
   * - static drop, worst rail
     - 1.77%
     - 1.77%
     - 1.92%
     - 1.92%
     - 1.99%
     - 1.99%
   * - first global route
     - 72 edges
     - 56 edges
     - 103 edges
     - 118 edges
     - 31 edges
     - 42 edges
   * - routed wire length
     - 585.3 mm
     - 608.8 mm
     - 601.2 mm
     - 598.6 mm
     - 560.3 mm
     - 564.6 mm
   * - cells synthesized, placed
     - 40,083, 52,905
     - 40,107, 52,517
     - 40,241, 52,607
     - 40,337, 53,354
     - 40,090, 52,961
     - 40,028, 52,580

The 1.0 GHz grade's standard-cell power rose by 0.23 mW. The clock tree and
its gates took 0.29 mW more (3.22 and 0.47 mW against 2.97 and 0.43 mW in
r23), with 848 gate copies for the register clusters of the new placement
against 760, and the logic outside the tree 0.08 mW less (0.68 against
0.76 mW). The goal of 7.50 mW holds. The 1.1 GHz grade's
setup margin fell from +4.9 to +1.7 ps on the host input paths into the
fill register, which the port budgets bind; its floor holds.

Report excerpts
---------------

From each build's ``report.json`` of the run (``build/signoff/NAME``):

.. code-block:: text

   # guanaco_sb
      slack setup/func/SS          0.055369 ns (at least 0), host_rsp_data[127] to u_tag_alloc.u_response.low_half[127]$_DFF_P_/D
      slack hold/func/FF           0.007662 ns (at least 0), u_prefetch.u_train.g_entry[19].pending$_DFF_P_/QN to u_prefetch.u_train.restart_tag[7]$_DFF_P_/SI
      slack hold/shift/FF          0.007662 ns (at least 0), u_prefetch.u_train.g_entry[19].pending$_DFF_P_/QN to u_prefetch.u_train.restart_tag[7]$_DFF_P_/SI
      power total                  48.68 mW on the run test=workload, mode func, corner SS
      ir drop/VDD               1.7686 % (at most 2.5), 11.1 mV at u_line_cache.u_tag1.u_macro (94.093, 102.48)
      ir drop/VSS               1.7246 % (at most 2.5), 10.9 mV at u_line_cache.u_tag0.u_macro (94.093, 93.456)
      goals standard_cell_power_mw 6.6505 (at most 7.5)
      mutants all                    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      mutants control                90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   # guanaco_sb_1100
      slack setup/func/SS          0.001695 ns (at least 0), host_rsp_data[115] to u_tag_alloc.u_response.fill_line[371]$_DFF_P_/D
      slack hold/func/FF           0.006589 ns (at least 0), emu_req_data[86] to u_req_fifo.g_word[0].word[470]$_DFF_P_/D
      slack hold/shift/FF          0.008837 ns (at least 0), u_tag_alloc.u_response.low_half[192]$_DFF_P_/QN to u_tag_alloc.u_response.low_half[244]$_DFF_P_/SI
      power total                  51.93 mW on the run test=workload, mode func, corner SS
      ir drop/VDD               1.9183 % (at most 2.5), 12.1 mV at u_line_cache.u_tag1.u_macro (94.093, 102.48)
      ir drop/VSS               1.8706 % (at most 2.5), 11.8 mV at u_line_cache.u_tag0.u_macro (94.093, 93.456)
      goals standard_cell_power_mw 6.9332 (at most 8.64)
      mutants all                    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      mutants control                90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   # guanaco_sb_wide
      slack setup/func/SS          0.036969 ns (at least 0), host_rsp_data[44] to u_tag_alloc.u_response.fill_line[300]$_DFF_P_/D
      slack hold/func/FF           0.007468 ns (at least 0), emu_req_data[31] to u_req_fifo.g_word[3].word[415]$_DFF_P_/D
      slack hold/shift/FF          0.008851 ns (at least 0), u_prefetch.u_train.g_entry[31].stride[13]$_DFF_P_/QN to u_prefetch.u_train.g_entry[13].run[1]$_DFF_P_/SI
      power total                  42.52 mW on the run test=workload, mode func, corner SS
      ir drop/VDD               1.9921 % (at most 2.5), 12.5 mV at u_line_cache.u_tag1.u_macro (113.101, 102.48)
      ir drop/VSS               1.98 % (at most 2.5), 12.5 mV at u_line_cache.u_tag0.u_macro (113.101, 93.456)
      goals power_mw               42.523 (at most 44)
      goals standard_cell_power_mw 6.1304 (at most 7.5)
      mutants all                    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
      mutants control                90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The crossings item of each build passed 10 of 10 and notes the two answer
slot entries as listed with a reason and not verified:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 200 s
           note: listed with a reason, and not verified: other/u_replay.g_slot[*].data, other/u_replay.stamp_error

Pictures
--------

.. figure:: r24_floorplan.png
   :width: 60%

   Floorplan of the 1.0 GHz grade, r24: macros, placed cells, spare clusters
   in red, pins (``make floorplan-picture RUN_NAME=r24``).

.. figure:: r24_routed.png
   :width: 60%

   Routed layout of the 1.0 GHz grade, r24, without the supply straps
   (``make routed-picture RUN_NAME=r24``).

.. figure:: r24_congestion.png
   :width: 60%

   First global route of the 1.0 GHz grade, r24: gcell edges over their
   adjusted capacity (``make congestion-picture RUN_NAME=r24``). They lie at
   the west data column's edges and in the south band beside the south-west
   data macro.

.. figure:: r24_grade_1100_floorplan.png
   :width: 60%

   Floorplan of the 1.1 GHz grade, r24.

.. figure:: r24_grade_1100_routed.png
   :width: 60%

   Routed layout of the 1.1 GHz grade, r24.

.. figure:: r24_grade_1100_congestion.png
   :width: 60%

   First global route of the 1.1 GHz grade, r24: the edges over capacity lie
   along the reorder buffer's east pin edges, between its two macros, and at
   the west data column's west edges.

.. figure:: r24_wide_floorplan.png
   :width: 60%

   Floorplan of the derivative, r24.

.. figure:: r24_wide_routed.png
   :width: 60%

   Routed layout of the derivative, r24.

.. figure:: r24_wide_congestion.png
   :width: 60%

   First global route of the derivative, r24: the edges over capacity lie
   along the reorder buffer's pin edges and between its two macros.
