..
   ==========================================================================
   r14_eco_route.rst : ECO 1 routing of its changed nets alone
   ==========================================================================

=================================================
r14_eco_route ECO 1 routes its changed nets alone
=================================================

Run r14_eco_route laid out ECO 1 (STATUS bit 2, TAG_PARITY) of both grades
with ``make eco-layout`` on the routed bases of commit 2abf5b6, built by the
flow at FLOW_THREADS=8, and judged each ECO layout with ``signoff run
--only electrical,slack,frozen,crossings``. The ECO's spare cells and
connections are those of release 1.4's first ECO record, unchanged.

Cause
=====

The ECO rewired its spare cells on the routed base and then ran
``global_route -end_incremental`` and ``detailed_route`` on the whole
database. The router routed the 47 changed nets but also moved the wiring
of neighbouring nets to make way: 9 nets in the 1.0 GHz grade (a core_clk
leaf net among them) and 1 in the 1.1 GHz grade, which ``eco_nets.py``
appended to the ECO record as moved.

Fix
===

The rewiring now ends by writing the patched DEF. A second session reads it,
makes every net outside the record a special net, its wiring copied shape
by shape into special wires, and routes the changed nets. The changed nets'
wiring is spliced into the patched DEF, which is then checked as a whole
(``check_wiring``, ``detailed_route -check_only`` and ``check_antennas``)
and read into 6_1_fill.odb for the flow's final report and GDS.

The first trial of the fix routed without a layer range. It held every
other net, but the router put most of the flag's reset net (rst_q QN to the
reset NOR2, about 130 um) on M5, and sign-off's electrical check failed in
both grades:

.. code-block:: text

   1.0 GHz: fail slew/func/SS: 3 pins over; worst spare_04_nor2_1/A 0.441 ns (at most 0.32)
   1.1 GHz: fail slew/func/SS: 5 pins over; worst spare_24_nor2_1/A 0.3514 ns (at most 0.32)

With the changed nets whose pins lie more than 40 um apart (10 in the
1.0 GHz grade, 11 in the 1.1 GHz grade) held to M6 and M7, the 1.0 GHz grade
passed at 0.3186 ns, but the 1.1 GHz reset net ran beside held wires: its
coupling capacitance in sign-off's SS extraction was 10.4 fF against 7.2 fF
before the fix, and the slew stayed over the limit.

.. code-block:: text

   1.1 GHz: fail slew/func/SS: 5 pins over; worst spare_24_nor2_1/A 0.332 ns (at most 0.32)

Those nets therefore also take the clock tree's non-default rule, at double
spacing. The flow's own extraction then gave the 1.1 GHz reset net 5.4 fF of
coupling (5.8 fF before the fix).

Results
=======

The following table compares the ECO of commit 2abf5b6 with the fix, both
laid out in this run on the same bases. Slack and slew are sign-off's, the
worst over both modes and all corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.0 GHz before
     - 1.0 GHz after
     - 1.1 GHz before
     - 1.1 GHz after
   * - nets in the ECO record
     - 56
     - 47
     - 48
     - 47
   * - nets moved by the router
     - 9
     - 0
     - 1
     - 0
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - worst slew at SS (ns)
     - 0.3114
     - 0.3061
     - 0.2948
     - 0.2961
   * - setup slack (ns)
     - +0.0546
     - +0.0546
     - +0.0024
     - +0.0015
   * - hold slack (ns)
     - +0.0069
     - +0.0066
     - +0.0070
     - +0.0069

In both grades the spliced layout had no wiring fault, routing violation or
antenna violation. Frozen and crossings passed after the fix (they were not
run before it), with 47 nets rerouted, no cell added, moved, removed or
resized, and the clock tree unchanged. Each of the 47
changed nets in 6_final.def carries exactly the wiring of the routing
session. The routing session and the final DEF were byte for byte the same
at 4 and 8 threads. ``make eco-layout`` took 40 s a grade on four cores
(26 s before the fix), of which detailed routing of the changed nets took
16 s.

Unchecked
=========

Only the sign-off groups named above ran, and the base layouts were copied
from the build of run r14, not rebuilt. Of the ECO's own steps,
``eco-nets``, ``eco-nets-bad``, ``eco-handoff``, ``eco-equiv`` and
``eco-equiv-bad`` passed in both grades; ``eco-checks`` did not run. The
splice was seen to fail on a routed DEF that wires a held net, and the read
of the spliced DEF on a changed net with one segment removed (26 wiring
faults) and with one segment added across another net (1 fault, 3 routing
violations); neither case is a make target. The setup slack of the 1.1 GHz
grade fell from +2.4 ps to +1.5 ps. 6_1_fill.odb is read from the spliced
DEF, so it lacks what a DEF does not carry, such as the dont_touch marks of
the base. The wire declarations of 6_final.v come in another order, with
the same content.
