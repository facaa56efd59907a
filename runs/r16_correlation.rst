..
   ==========================================================================
   r16_correlation.rst : flow timing against sign-off on the host inputs
   ==========================================================================

===============================================================
r16_correlation Flow timing against sign-off on the host inputs
===============================================================

Run r16_correlation timed the routed layouts of release run r15 (commit
64ec74a) again in both grades, without a new layout, to find why the flow's
own timing read the host input paths better than sign-off. The flow's timer
ran as its final report runs it: both corners in one session, on
``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``. Sign-off's timing was
repeated in OpenROAD with sign-off's libraries, layout, SPEF and
``constraints/func.sdc``, one corner a session, and gave sign-off's figures
of run r15 to the last digit. Each path below was reported in both timers in
full, clock paths expanded, with slew, capacitance and input pins to 1 fs.
Times are in ps, in the func mode.

Paths
=====

The following paths were compared. Each is sign-off's worst host input
path of its check in run r15.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 34 9 9

   * - Grade
     - Check
     - Startpoint
     - Endpoint
     - Flow
     - Sign-off
   * - 1.1 GHz
     - setup, SS
     - host_rsp_data[42]
     - u_tag_alloc.u_response.fill_line[298]
     - +6.949
     - +1.710
   * - 1.1 GHz
     - hold, FF
     - host_rsp_data[181]
     - u_tag_alloc.u_response.low_half[181]
     - +8.765
     - +6.618
   * - 1.0 GHz
     - setup, SS
     - host_rsp_data[80]
     - u_tag_alloc.u_response.low_half[80]
     - +54.923
     - +58.348
   * - 1.0 GHz
     - hold, FF
     - host_inv_line[21]
     - u_lookup.invalidate_line[21]
     - +9.749
     - +8.469

The same path in both timers
============================

The lines below are taken from both reports of the 1.1 GHz setup path. The
launch clock runs to the reference register of the input delay, and the
two timers name different registers there.

.. code-block:: text

                                         flow (r15 final report)               sign-off (r15)
   point                                 slew    delay      time      slew    delay      time
   core_clk (in)                       13.682    1.573     1.573    13.651    1.628     1.628
   u_core_clk_mux.u_mux/Y              13.721   21.812    23.460    21.911   21.710    23.338
   clkbuf_0_u_core_clk_mux_clk_out/Y   31.461   21.676    45.320    32.069   23.383    46.907
   clkbuf_1_0_0_..._clk_out/Y          35.963   29.406    84.146    36.215   29.660    87.107
   reference register /CLK             36.617    1.863   235.970    21.090    0.578   242.229
   input external delay                        650.000   885.970            650.000   892.229
   fill_line[298]/D data arrival       19.448           1065.740    18.707           1070.881
   fill_line[298]/CLK capture          29.887           1120.538    28.700           1120.738
   clock uncertainty                           -30.000                      -30.000
   clock reconvergence pessimism                 0.000                        0.000
   library setup time                          -17.849                      -18.147
   slack                                                   6.949                        1.710

   reference register, flow:     u_prefetch.u_issue.g_entry[30].next[11]$_DFF_P_
   reference register, sign-off: u_prefetch.u_train.g_entry[29].stride[8]$_DFF_P_

The following table splits both 1.1 GHz paths into their terms. The effect
is sign-off's slack less the flow's.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 10 11 11 10

   * - Term
     - Setup, flow
     - Setup, sign-off
     - Effect
     - Hold, flow
     - Hold, sign-off
     - Effect
   * - launch clock at the reference register
     - 235.970
     - 242.229
     - -6.259
     - 135.470
     - 137.005
     - +1.535
   * - input delay
     - 650
     - 650
     - 0
     - 0
     - 0
     - 0
   * - data, port to D pin
     - 179.770
     - 178.652
     - +1.118
     - 39.646
     - 38.746
     - -0.900
   * - capture clock at the endpoint
     - 211.538
     - 211.738
     - +0.200
     - 156.672
     - 159.654
     - -2.982
   * - clock uncertainty
     - 30
     - 30
     - 0
     - 8
     - 8
     - 0
   * - clock reconvergence pessimism
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - library setup or hold time
     - 17.849
     - 18.147
     - -0.298
     - 1.679
     - 1.480
     - +0.199
   * - slack
     - +6.949
     - +1.710
     - -5.239
     - +8.765
     - +6.618
     - -2.147

Cause
=====

Three terms make the gap, and each was proved by changing it alone in one
of the timers.

The reference register. The constraints count the host port delays from
the register whose clock arrival is nearest the mean of its clock, and that
register is chosen when the constraints are read. The flow reads them after
the clock tree (``flow/post_cts.tcl``, ``flow/shift_mode.tcl``) and keeps
the choice through routing into ``6_final.sdc``. In the 1.1 GHz grade that
register, u_prefetch.u_issue.g_entry[30].next[11], arrives 3.0 ps before
the routed mean at SS (218.4 against 221.4 ps, midway between early and
late), while sign-off chooses on the routed layout at each corner. With
sign-off's register put into the flow's SDC, the setup path fell from
+6.949 to +4.466 ps. At FF the two registers arrive within 0.1 ps of each
other, and hold did not move.

The extraction. The router's extraction (``6_final.spef``) and OpenROAD's
(sign-off's) use the same rules and the same via resistances but model the
wires differently. Over the 12,416 nets above 2 fF the router's total
capacitance is 8.5% higher on average, with a standard deviation of 5.5%,
and it divides long nets more finely, which reads the clock trunks about
10% faster (clkbuf_0 to clkbuf_1_0_0 in 9.5 against 10.5 ps at FF). Long
data nets behind weak drivers read slower instead: the port buffer input478
(BUFx2) of the 1.0 GHz setup path drives 15.8 fF with a 104 ps slew in the
flow and 15.1 fF with 100 ps at sign-off, and the extraction alone put that
path 5.2 ps lower in the flow. With sign-off's SPEF and register read into
the flow's session, every stage of the 1.1 GHz setup path agreed within
0.1 ps except the first clock buffer of the launch clock.

The held inputs of the core clock mux. u_core_clk_mux.u_mux (AO22x2) passes
core_clk on A1, and test_mode and scan_clk hold A2, B1 and B2 in the func
mode. Sign-off's timer takes the output slew over all arcs of the cell,
those from held pins too. A2 hangs on net841, 19 fF behind a BUFx2 on the
test_mode select, with a 175 ps slew at SS, and B1 on the scan clock's port
net with 130 ps. The mux output then has a late slew of 21.9 ps against
13.7 ps from A1 alone, which the router's timer uses, and the first tree
buffer is 1.7 ps slower on every late core_clk path. Between registers the
mux is common to launch and capture, and clock reconvergence pessimism
removal returns the time. An input port launches from the reference
register's clock path with no such credit (0 in both timers), so the whole
term falls on host input setup (1.7 ps in the 1.1 GHz grade and 1.0 ps in
the 1.0 GHz grade) and, through the capture clock, on FF hold (0.6 and
0.4 ps). With those arcs disabled in sign-off's session the term
disappears, and with a 15 ps slew assigned to the three held pins 1.6 of
its 1.7 ps go.

Derates, clock reconvergence pessimism and the port model were ruled out.
Both timers apply the constraints' 5% early and late derates and 10% on the
SRAMs, and sign-off's configuration adds no depth derates. Pessimism removal
is zero on every host input path in both. Every input is driven by
BUFx4_ASAP7_75t_R in both, and with one SPEF the port's delay to the first
buffer agrees (the flow splits it between the port and the first wire).

Results
=======

The following table gives the slack of each path as the terms are changed
one at a time, in the order of the rows. The third row is the final timing
of this branch.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Timer and inputs
     - 1.1 GHz setup
     - 1.1 GHz hold
     - 1.0 GHz setup
     - 1.0 GHz hold
   * - flow as in run r15
     - +6.949
     - +8.765
     - +54.923
     - +9.749
   * - flow, constraints read again on the routed wires
     - +4.195
     - +9.215
     - +54.237
     - +8.943
   * - flow, also on OpenROAD's extraction
     - +3.114
     - +7.251
     - +59.400
     - +8.972
   * - sign-off, arcs from the held mux inputs disabled
     - +3.418
     - +7.243
     - +59.333
     - +8.881
   * - sign-off, held mux inputs at 15 ps slew
     - +3.313
     - +7.173
     - not run
     - not run
   * - sign-off
     - +1.710
     - +6.618
     - +58.348
     - +8.469

Over all 626 host input ends, the flow's slack less sign-off's spans the
following ranges. A positive figure is the flow reading better than
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow
     - 1.1 GHz setup
     - 1.1 GHz hold
     - 1.0 GHz setup
     - 1.0 GHz hold
   * - as in run r15
     - -1.8 to +7.4
     - -4.8 to +3.8
     - -10.2 to +4.3
     - -3.2 to +7.4
   * - constraints read again
     - -4.5 to +4.7
     - -4.3 to +4.2
     - -10.9 to +3.6
     - -4.0 to +6.6
   * - constraints read again, OpenROAD's extraction
     - +0.8 to +1.5
     - -5.4 to +0.7
     - -2.6 to +1.3
     - -5.7 to +0.7

The worst host input slack of each grade and check then reads +3.1 ps
against +1.7 ps (1.1 GHz setup), +7.1 against +6.6 ps (1.1 GHz hold), +59.4
against +58.3 ps and +9.0 against +8.5 ps (1.0 GHz), where run r15's flow
read +6.9, +6.8, +54.9 and +8.7 ps.

Fix
===

``flow/final_timing.tcl`` now has OpenROAD extract ``6_final.def`` with the
via resistances of the database (``flow/extract_routed.tcl``), reads that
SPEF for each corner, reads ``constraints/func.sdc`` again so that the
reference register follows the routed tree, and reads the SPEF again before
it reports. It was tested in a session that loads the r15 final database of
each grade as the final report does and then sources the script: its SPEF
equals sign-off's SS SPEF after the header, the whole script takes 30 s a
grade on two cores, the spare cell checks pass, and the figures are those of
the third row above. What is left is the held mux inputs, within 0.3 ps.

The timing ECO stage needs the same change, because its repair and its
floors read the router's extraction and the register chosen after the
clock tree. In ``flow/eco.tcl`` the procedure that extracts would write the
routed DEF, extract it with ``flow/extract_routed.tcl``, read the SPEF for
each corner, read ``constraints/func.sdc`` again after ``set
::clock_tree_built 1`` and ``set_mode func``, and read the SPEF again. That
file is being changed for the hold pass, so the change is not made here.

The held inputs are a layout matter. A buffer beside each clock mux on its
select and scan clock inputs, placed where ``flow/clock_tree.tcl`` puts the
muxes at their pins, would give sign-off +1.6 ps of host input setup and
+0.6 ps of FF hold in the 1.1 GHz grade (the fifth row above), and the
flow's final timing would then read within 0.2 ps of sign-off.

Margins follow from the ranges above. With the final timing and the timing
ECO both on OpenROAD's extraction and the constraints read again, the flow
reads at most 1.5 ps of setup and 0.7 ps of FF hold better than sign-off, so
2 ps on top of each setup floor and a hold target of +6 ps at FF serve both
grades, and 1 ps would serve once the mux inputs are buffered. While the
timing ECO keeps the router's extraction and only reads the constraints
again, it needs 5 ps on top of the setup floor and a hold target of +12 ps
at FF, since one host input end of the 1.0 GHz grade reads hold 6.6 ps
better in the flow. As the stage stands, with neither change, the figures
are 8 ps and +13 ps. The note on HOLD_SLACK_MARGIN in ``flow/config.mk``
gives the reference register as the cause of the hold gap, which it is not:
at FF the register moved hold by at most 0.5 ps, and the extraction makes
the rest.

Unchecked
=========

No stage of the flow was run. ``make final`` and the ECO layout's final
report, which also sources ``flow/final_timing.tcl``, were not run with the
change, and the variables that the flow sets (LEF lists, rules,
``CORE_PERIOD_PS``) were given by hand in the test. Only the func mode and
the SS and FF corners were compared; the shift mode, the TT corner and the
host outputs were not, although output ports meet the held mux inputs in the
same way. The mux input buffer and the ECO stage change were not tried on a
layout. With OpenROAD's extraction the flow reads hold up to 5.7 ps worse
than sign-off, and setup up to 2.6 ps worse, on the paths from
host_req_ready into u_tag_alloc.u_request.host_req_data (all with 20 ps of
slack or more), which were not traced; sign-off times the clock gates with a
copy of the register library whose gate arcs have no condition, and that may
account for it.

Follow-up in the layouts of release 1.5
=======================================

The three fixes were then made in the flow: the final timing and the timing
ECO time OpenROAD's extraction of the routed DEF with the constraints read
again, a buffer stands beside each clock mux on its select and scan clock
inputs (``flow/clock_tree.tcl``), and the flow-to-sign-off gaps are set to
1 ps of hold and 2 ps of setup (``flow/config.mk``), so the timing ECO
repairs hold to 6 ps and setup under 4 ps to 6 ps. In the layouts that
release 1.5 ships, the flow and sign-off read as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure, ps
     - 1.0 GHz flow
     - 1.0 GHz sign-off (r18)
     - 1.1 GHz flow
     - 1.1 GHz sign-off (r19)
   * - worst setup, func SS
     - +40.3
     - +41.8
     - +8.9
     - +8.6
   * - worst hold, all scenes
     - +6.3
     - +5.7 (func FF)
     - +8.0
     - +7.2 (func FF)

The flow's figures are those of its timing ECO after its last pass. Setup
now agrees within 1.5 ps, with the flow the more pessimistic in the 1.0 GHz
grade, and hold within 0.8 ps, the flow the more optimistic, inside the
1 ps gap that the ECO adds.
