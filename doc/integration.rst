..
   ==========================================================================
   integration.rst : chip integration notes of guanaco_sb
   ==========================================================================

============================
Guanaco-SB integration notes
============================

.. include:: integration_figures.inc
   :end-before: .. tables follow

.. include:: spare_figures.inc
   :end-before: .. tables follow

1 Block
=======

Guanaco-SB is one channel of the emulator speed bridge. It answers the emulated
SoC's coherent 64-byte reads and writes on the emulation clock, exactly four
emulation cycles after each read is accepted, and fetches lines from the host
memory controller on the core clock. The block is hardened once as the flat
ASAP7 macro ``guanaco_sb``, and the chip places four instances of it, one for
each emulated memory port. Every instance has the full port list of
*Guanaco-SB interface*, section 2, and is wired to its own emulator link and
its own host controller port. The instances have nothing in common inside the
block, so each has its own clocks, resets, register port and scan pins at its
boundary.

The block comes in two speed grades that fit the same channel slot, with
core_clk at 1.0 GHz and at 1.1 GHz (0.909 ns). Section 11 says which views
belong to which grade. These notes describe the views that are handed off,
and every figure of sections 1 to 11 comes from the release run of those
views, run |run| (commit |commit|), for each grade. The figures are read from
the run's sign-off reports, flow reports, project checks and hand-off views
by ``scripts/integration_figures.py`` (``make integration-figures``), which
writes ``doc/integration_figures.inc``, and the figures of the spare cells in
section 12 into ``doc/spare_figures.inc``. The main figures of the macro are
listed below.

.. include:: integration_figures.inc
   :start-after: .. begin block table
   :end-before: .. end block table

The host interface lies on the west edge, the emulator link on the east edge,
and the register port, the scan pins, cfg_clk, scan_clk and rst_cfg_n on the
south edge (*Guanaco-SB specification*, section 8.3). The chip floorplan should
therefore face the west edge of each instance toward its host controller port
and the east edge toward its emulator connector.

2 Clocks
========

The block has four clock inputs, each with a clock multiplexer at its root
that selects scan_clk when test_mode is 1. The clocks, their sources and the
constraints that they are closed at are listed below. The periods are those
of the specification, and the uncertainty is that of both SDC files.

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 10 22

   * - Clock
     - Source
     - Period
     - Mode
     - Uncertainty, setup and hold
   * - core_clk
     - host controller clock (DDR5 controller at 1:4), synchronous with the
       host interface
     - 1.000 ns, or 0.909 ns in the 1.1 GHz grade
     - func
     - 30 ps and 8 ps
   * - emu_clk
     - emulator cable, asynchronous to all, may stop
     - 40 ns or longer
     - func
     - 30 ps and 8 ps
   * - cfg_clk
     - board controller, asynchronous to all
     - 20 ns
     - func
     - 30 ps and 8 ps
   * - scan_clk
     - tester
     - 10 ns
     - shift
     - 30 ps and 8 ps

The insertion delay of a clock is its mean arrival at the port registers in
the sign-off timing, with the SDC's driving cell on the clock input. It is
listed below for both grades.

.. include:: integration_figures.inc
   :start-after: .. begin insertion table
   :end-before: .. end insertion table

Port budgets count from the mean clock arrival at the block's registers. The
chip clock tree must therefore balance the insertion delay of each instance
against the host controller, so that the mean arrival of core_clk at the
block's registers coincides with the host's own clock. The same holds for
emu_clk against the emulator connector and for cfg_clk against the board
controller, where the budgets are wide. How closely the port registers follow
their mean, and the clock tree figures that the clock check of the project
measures against the specification's limits, are listed below.

.. include:: integration_figures.inc
   :start-after: .. begin clocks table
   :end-before: .. end clocks table

Setup is signed off at SS 0.63 V 100 C, and hold at SS and FF, with 5% OCV.
In the func mode test_mode and scan_en are held at 0 and scan_clk is held low.
In the shift mode the functional clocks are held low and scan_clk clocks every
register.

3 Resets
========

Each domain has its own active-low asynchronous reset input, which is
synchronized inside the block. The resets, their minimum lengths and their
effect are listed below. A reset must be held low for at least 8 cycles of its
own clock, and that clock must run during those cycles, because another clock
may be stopped (*Guanaco-SB specification*, section 5.3). A reset takes effect
at the ports within five cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Clock
     - Minimum length
     - Ports ready after release
   * - rst_core_n
     - core_clk
     - 8 cycles, 8 ns at 1.0 GHz and 7.3 ns at 1.1 GHz
     - host_rsp_ready and host_inv_ready within 64 core cycles, after the
       start-up sweep of the restart table
   * - rst_emu_n
     - emu_clk
     - 8 cycles, 320 ns at 25 MHz
     - emu_req_ready once the core has acknowledged, within 16 emulation
       cycles when core_clk runs
   * - rst_cfg_n
     - cfg_clk
     - 8 cycles, 160 ns
     - a waiting access at the fourth or fifth cfg_clk edge, a counter access
       at the eighth to tenth

Any reset may be applied alone or with the others, at any time. rst_emu_n also
reaches a synchronizer in the core domain, which holds the reader of the
request queue off a writer that is still in reset. The count of requests lost
from the request queue (LOST) is exact only when the chip keeps the two rules
below (*Guanaco-SB interface*, section 5.2). The chip's reset controller should
keep them for each instance.

#. After power-up rst_core_n and rst_emu_n are not low at the same time.
#. core_clk runs at least three times as fast as emu_clk.

The host takes the core reset too and must drop every response that it owes
for reads sent before a core reset. What each reset alone loses and keeps is
given in *Guanaco-SB interface*, section 7.

4 Port timing
=============

4.1 Budgets
-----------

The block was closed against the port delays of the specification, which
count from the mean clock arrival at its registers (*Guanaco-SB
specification*, section 10.1). They are 650 ps each way on the host interface,
40% of the emu_clk period on the emulator link, 45% of the cfg_clk period on
the register port and 45% of the scan_clk period on the scan pins in the shift
mode. The time left inside the block is the period less the outside delay and
the setup uncertainty. Both are listed below as the resolved constraints of
the hand-off views give them.

.. include:: integration_figures.inc
   :start-after: .. begin budgets table
   :end-before: .. end budgets table

Every input is driven by the SDC's driving cell (BUFx4_ASAP7_75t_R), and every
output carries 10 fF beyond the wire of its own net. The minimum delay outside
is 0 at every port. The inputs emu_req_last and host_rsp_last are not read,
because the block counts the beats of writes and responses.

4.2 Sign-off figures
--------------------

Sign-off times the flat layout with extracted parasitics at every corner. Its
worst slacks in each grade are listed below with their paths, named by the
port or register at each end.

.. include:: integration_figures.inc
   :start-after: .. begin slacks table
   :end-before: .. end slacks table

4.3 Liberty views
-----------------

The tables at the end of this section are generated by
``scripts/port_timing.py`` from the func-mode Liberty views of the 1.0 GHz
grade at SS and FF, the budgets, driving cell, load and derates of the func
constraints, and the mean clock arrivals that sign-off measured on the same
layout. They name the run of those views. Section 11.3 holds the same tables
for the 1.1 GHz grade. The views were written from the routed layout with its
extracted parasitics read back, so their arcs and insertion delays include the
wires of the block, and their insertion delays lie around the sign-off means
of section 2. The views are written without the SDC's driving cell, so the
chip's own drivers are timed in front of them.

The load axis of every output begins at the capacitance of the port's own wire
inside the block, which the view also gives as the pin capacitance. The SDC's
set_load is an external load that sign-off adds to that wire, so the tables
read each output at its own wire plus that load. A reading at the SDC's load
alone would lie below the axis of every output whose own wire is larger, and
the script stops there. A chip timer must likewise give the views only the
load of the chip's net outside the block. The output wires of the slow views
are listed below.

.. include:: integration_figures.inc
   :start-after: .. begin wires table
   :end-before: .. end wires table

Each margin is the one that a chip timer reads from the views against the
budgets of section 4.1, once the chip's clock tree aligns the mean arrival of
section 2 with the far end. The arcs of the views already hold the derates of
the constraints, so the chip must not derate the block's instance again. A
margin is still not a sign-off slack. A view gives the wire of each port as a
capacitance at its pin, whereas sign-off times the flat layout with that wire
in full, so the views read the hold of an input with a long wire more
favourably than sign-off does. Sign-off also counts the budgets from the early
or late arrival of one register at the mean, which lies further from the mean
than the derated arrival that the tables take. A margin below zero is listed
under its tables as an open item, with the terms that make it up.

.. include:: port_timing.inc

5 Power and supply
==================

5.1 Power
---------

The power of the block was taken at SS in the func mode from the activity of
the workload run of the testbench, a sustained prefetch stream with a demand
mix in which the host returns a beat every cycle. The figures of both grades
are listed below. The allowance of the specification is 1.5 mW for each
256x128 or 64x256 macro and 0.4 mW for each smaller one.

.. include:: integration_figures.inc
   :start-after: .. begin power table
   :end-before: .. end power table

The macro figures rest on the typical-only views of the SRAMs and are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out.

The standard-cell power of each grade is split below by the role of its
cells (``scripts/power_split.py``). Each line holds the internal and
switching power of its cells, and the leakage of every standard cell is on a
line of its own, so that no cell's leakage is counted twice.

.. include:: power_split.inc

5.2 Supply pins
---------------

The block is fed only at its M9 supply pins. The pins are listed below from
the LEF abstract of each grade.

.. include:: integration_figures.inc
   :start-after: .. begin supply table
   :end-before: .. end supply table

The straps repeat at |strap-pitch|, with each VSS strap |strap-vss-offset|
west of its VDD strap. The chip must feed every strap.

5.3 Static drop
---------------

The static drop inside the block was computed at SS with every pin shape of
the supply pins held at its ideal supply. The figures of both grades are
listed below against the specification's limit of 2.5% of 0.63 V (15.75 mV)
on each rail.

.. include:: integration_figures.inc
   :start-after: .. begin drop table
   :end-before: .. end drop table

The drop of the chip grid and the drop of the block add. The chip must
therefore keep its own drop to the M9 pins within its rail budget less the
block's figures above. These figures rest on the estimated macro power of
section 5.1.

6 Routing layers and blockages
==============================

Signals and clocks of the block route on M2 to M7, and M8 and M9 carry only
the supply grid. The clock nets are given M4 and above in global routing, but
detailed routing placed |clock-wire-low-1000| of the |clock-wire-1000| of
clock wire below M4 in the 1.0 GHz grade, and |clock-wire-low-1100| of
|clock-wire-1100| in the 1.1 GHz grade (clock wire check of the project, run
|run|). The use of each layer is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Inside the block
     - For the chip over the block
   * - M1
     - cell rails and cell pins, no signal wire
     - blocked
   * - M2, M3
     - signals, clocks, M2 rails
     - blocked
   * - M4
     - signals, clocks, macro supply pins, pins of the west and east edges
     - blocked
   * - M5
     - signals, clocks, supply mesh, macro grid over the tag and restart
       macros, pins of the south edge
     - blocked
   * - M6, M7
     - signals, clocks, supply mesh
     - blocked
   * - M8
     - supply straps
     - blocked
   * - M9
     - supply straps and the supply pins
     - blocked except at the supply pins

The LEF abstract blocks M1 to M9 over the whole die, so no chip wire may cross
an instance, and signals between the instances must route around them. Signal
pins are reached from outside the die edge on their own layer.

7 Scan
======

Every flop is a scan flop except the first stage of each synchronizer. The
chains are shifted in the shift mode, which the pins below select.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Shift mode
     - Use
   * - test_mode
     - 1
     - selects scan_clk at every clock root and bypasses the reset
       synchronizers, 0 in functional operation
   * - scan_en
     - 1
     - selects the scan input of every flop and opens every clock gate, 0 in
       functional operation
   * - scan_clk
     - 10 ns
     - shift clock, held low in functional operation
   * - scan_in[15:0], scan_out[15:0]
     - 4.5 ns each way
     - chain inputs and outputs, 45% of the scan_clk period outside

While the chains shift, the functional clocks must be held low and the
functional inputs held steady. The scan stitch gives each clock domain a fixed
range of chains, so chains 0 to 11 hold core_clk flops, 12 to 14 emu_clk flops
and 15 cfg_clk flops. The sixteen chains of both grades are listed below, each
with its domain from the scan stitch of the flow and its length and polarity
from scan_in to scan_out from the scan flush simulation of the project.

.. include:: integration_figures.inc
   :start-after: .. begin chains table
   :end-before: .. end chains table

The totals of the chains, the scan_en buffer tree and the result of the scan
flush simulation are listed below. In the func mode each scan pin is timed
against the clock of its own chain (section 10).

.. include:: integration_figures.inc
   :start-after: .. begin scan table
   :end-before: .. end scan table

8 Estimates from typical-only SRAM views
========================================

The fakeram macros have a typical view only, so sign-off derates them by 10%
early and late instead of 5%. Every figure that rests on them is an estimate
and must be stated again against the real macro views at chip level. These are
listed below.

.. include:: integration_figures.inc
   :start-after: .. begin estimates table
   :end-before: .. end estimates table

The four fakeram cells of the GDS hold no layout, because the kit's fakeram
macros come as abstracts only, so the eleven macro instances of the block are
empty. The chip must place the real macro layouts in them.

9 Skew schedule
===============

The core_clk tree of the block carries a schedule of clock offsets by register
group (*Guanaco-SB specification*, section 9). The achieved arrivals are
handed over in ``doc/skew_achieved.tsv`` for the 1.0 GHz grade and
``doc/skew_achieved_1100.tsv`` for the 1.1 GHz grade, which the clock check of
the project writes. The file is tab-separated. Lines that begin with ``#`` are
comments, which name the run and give the slack of the L1 hit path and of the
stride loop at SS, and the first other line names the columns. The columns are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Contents
   * - group
     - register group of the schedule
   * - clock
     - clock of the group
   * - target_ps
     - scheduled arrival against the mean arrival at the port registers, in
       ps
   * - achieved_ss_ps
     - achieved mean arrival of the group against the same reference at SS,
       in ps
   * - achieved_ff_ps
     - the same at FF, in ps
   * - reason
     - the written reason for the target

An offset costs hold buffers at FF, so the schedule gives one only to a path
that cannot meet setup without it. The routed slacks at SS of the two paths
that the schedule serves are listed below.

.. include:: integration_figures.inc
   :start-after: .. begin paths table
   :end-before: .. end paths table

The targets and achieved arrivals of both grades are listed below. The clock
check of the project holds each achieved arrival within the 20 ps of its
target that the specification allows.

.. include:: integration_figures.inc
   :start-after: .. begin schedule table
   :end-before: .. end schedule table

The chip must keep the block's clock pins free of any offset of its own,
because the port budgets count from the mean arrival.

10 Constraints and exceptions
=============================

The block is constrained in two modes, func (``constraints/func.sdc``) and
shift (``constraints/shift.sdc``), both in ps and fF. Every crossing and every
asynchronous input is bounded by a maximum delay measured without clock
latency, and has no hold check. The constraints contain no multicycle path, no
clock group and no disabled arc. In the func mode each scan pin carries a zero
input or output delay against the clock of its own chain (core_clk for chains
0 to 11, emu_clk for 12 to 14 and cfg_clk for 15), so the path from the last
flop of a chain to its scan_out lies within one clock. Every exception of both
files is listed below with the reason that the SDC gives for it.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 20 10 22

   * - Mode
     - Exception
     - From
     - To
     - Value
     - Reason
   * - func
     - set_case_analysis
     - test_mode
     -
     - 0
     - selects the functional clock at every clock mux
   * - func
     - set_case_analysis
     - scan_en
     -
     - 0
     - closes the scan inputs of the flops and the test enables of the clock
       gates
   * - func
     - set_case_analysis
     - scan_clk
     -
     - 0
     - the tester holds scan_clk low outside shift mode
   * - func, shift
     - set_timing_derate, cell delay
     - fakeram macros
     -
     - 0.90 early, 1.10 late
     - the macros have a typical view only, so they carry twice the derate
   * - func
     - set_max_delay
     - rst_core_n, rst_emu_n, rst_cfg_n
     - any
     - 1,000 ps
     - each reset input is asynchronous and reaches only the first stage of a
       synchronizer, and one core period keeps that wire short
   * - func
     - set_false_path -hold
     - rst_core_n, rst_emu_n, rst_cfg_n
     - any
     -
     - an asynchronous input has no hold relation to any clock
   * - func
     - set_max_delay
     - emu_clk
     - core_clk
     - 1,000 ps
     - the request queue pointers and the emulation count cross in Gray code,
       so their bits must land within one core period of each other, and the
       queue words are held until the synchronized pointer shows them
   * - func
     - set_false_path -hold
     - emu_clk
     - core_clk
     -
     - crossing, bounded by the maximum delay above
   * - func
     - set_max_delay
     - core_clk
     - emu_clk
     - 1,000 ps
     - the read pointer returns in Gray code and the acknowledgement through a
       synchronizer, and the answer slots are written at least 10 ns before
       the load edge that reads them
   * - func
     - set_false_path -hold
     - core_clk
     - emu_clk
     -
     - crossing, bounded by the maximum delay above
   * - func
     - set_max_delay
     - cfg_clk
     - core_clk
     - 1,000 ps
     - configuration moves to the core as held data behind a synchronized
       toggle
   * - func
     - set_false_path -hold
     - cfg_clk
     - core_clk
     -
     - crossing, bounded by the maximum delay above
   * - func
     - set_max_delay
     - core_clk
     - cfg_clk
     - 1,000 ps
     - status snapshots move to the register port as held data behind a
       synchronized toggle
   * - func
     - set_false_path -hold
     - core_clk
     - cfg_clk
     -
     - crossing, bounded by the maximum delay above
   * - func
     - set_max_delay
     - scan_in[15:0]
     - any
     - 1,000 ps
     - scan_en is 0, so no flop captures scan_in in this mode, and the bound
       keeps chain ends near their pins
   * - func
     - set_false_path -hold
     - scan_in[15:0]
     - any
     -
     - scan_in changes at no time related to a clock in this mode
   * - func
     - set_max_delay
     - any
     - scan_out[15:0]
     - 1,000 ps
     - the tester reads scan_out only in shift mode
   * - func
     - set_false_path -hold
     - any
     - scan_out[15:0]
     -
     - no receiver holds scan_out against a clock in this mode
   * - shift
     - set_case_analysis
     - test_mode
     -
     - 1
     - selects scan_clk at every clock mux and bypasses the reset
       synchronizers
   * - shift
     - set_case_analysis
     - scan_en
     -
     - 1
     - selects the scan inputs of the flops and opens every clock gate
   * - shift
     - set_case_analysis
     - core_clk, emu_clk, cfg_clk
     -
     - 0
     - the tester holds the functional clocks low while it shifts
   * - shift
     - set_max_delay
     - functional inputs
     - any
     - 4,500 ps
     - functional inputs are held while the chains shift
   * - shift
     - set_false_path -hold
     - functional inputs
     - any
     -
     - functional inputs change at no time related to scan_clk
   * - shift
     - set_max_delay
     - any
     - functional outputs
     - 4,500 ps
     - functional outputs are not strobed while the chains shift
   * - shift
     - set_false_path -hold
     - any
     - functional outputs
     -
     - no receiver holds a functional output against scan_clk
   * - shift
     - set_max_delay
     - rst_core_n, rst_emu_n, rst_cfg_n
     - any
     - 1,000 ps
     - the reset synchronizers are bypassed, and each reset input reaches only
       the first stage of its synchronizer, with the bound of the func mode
   * - shift
     - set_false_path -hold
     - rst_core_n, rst_emu_n, rst_cfg_n
     - any
     -
     - an asynchronous input has no hold relation to any clock

The hand-off also carries the constraints of each mode as the layout tool
resolved them on the routed layout (``guanaco_sb_func.sdc`` and
``guanaco_sb_shift.sdc``). In them every port is listed by bit, each mean
clock arrival is fixed to one reference register of its clock, and the
exceptions above are merged by kind. They hold no comment and no driving
cell, so the reasons stand only in the source files above.

The sign-off crossing check finds each crossing and holds it to its scheme in
the sign-off configuration: a two-flop synchronizer for the Gray pointers, the
Gray emulation count, the ready flags and the handshake toggles, data qualified
by a synchronized signal for the request queue words and the configuration and
counter transfers, and a reset synchronizer for each reset. That check covers
structure only. What sign-off found in the exceptions and crossings of each
grade is listed below, with the testbench runs on the RTL that carry the
assertions of the next table.

.. include:: integration_figures.inc
   :start-after: .. begin constraints table
   :end-before: .. end constraints table

One crossing rests on timing rather than on a synchronizer and is proven by
assertions, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Proof
   * - answer slots of the replay scheduler (core_clk) to the answer
       registers of the emulator link (emu_clk)
     - the assertions of the replay scheduler that each slot write lands
       inside the replay window (slot_load_in_window, slot_error_in_window),
       and the assertions of the emulator link that a slot holding the stamp
       of its read keeps its error flag and data through the load edge, and
       its stamp too unless a core reset clears it, and that the slot keeps
       its data until the last beat has been read. They run in every testbench
       run on the RTL, and the reset sweep run places core resets between the
       edge before a read's load edge and the load edge. A core reset clears
       only the stamp valid bit, at any time against emu_clk. Only
       emu_rsp_error samples the stamp, and it zeros the data at the port, so
       the answer is an error answer or the read's own line, never a torn beat
       or another read's line. The sign-off configuration lists the stamps
       against emu_rsp_error alone and the slot data against the first-beat
       register alone. The crossing check lists both with their reasons and
       does not verify them.

The Gray pointers and the Gray emulation count are checked in every testbench
run by the assertions wr_gray_steps, rd_gray_steps and count_steps
(*Guanaco-SB specification*, section 6.1), and the bound of one core period
keeps their bits within one core cycle of each other.

11 Speed grades
===============

Release 1.3 adds a 1.1 GHz grade (core_clk 0.909 ns) for a host controller at
DDR5-8800 and 1:4. Both grades drop into the same channel slot and build from
the same RTL and constraints; the core period is the only difference in the
constraints (*Guanaco-SB specification*, section 12).

11.1 Views of each grade
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - GDS, LEF, Liberty (func and shift at SS, TT, FF), netlist, SPEF,
       resolved SDC and spare cell list, all of the base layout
     - ``build/handoff/``
     - ``build/grade_1100/handoff/``, same file names
   * - achieved skew schedule
     - ``doc/skew_achieved.tsv``
     - ``doc/skew_achieved_1100.tsv``
   * - port timing tables
     - ``doc/port_timing.inc`` (section 4.3)
     - ``doc/port_timing_1100.inc`` (below)
   * - sign-off configuration and limits
     - ``signoff/guanaco_sb.toml``, ``signoff/guanaco_sb.limits.toml``
     - ``signoff/guanaco_sb_1100.toml``,
       ``signoff/guanaco_sb_1100.limits.toml``

Both grades have the same die (|die-size|), the same |signal-pins| signal
pins at the same positions on the same layers (the pins are placed from one
frozen file), the same |supply-straps| supply straps for each rail, and the
same macro placement, so their LEF abstracts have the same pins and outline.
The timing models, netlists and parasitics are each grade's own: a chip that
takes the 1.1 GHz grade must take all of that grade's views together, and its
resolved SDC sets core_clk at |core-period-1100|.

11.2 What differs at the ports
------------------------------

The outside delays are the same in both grades: 650 ps on every host port, 40%
of emu_clk on the emulator link and 45% of cfg_clk on the register port,
counted from the mean clock arrival at the block's registers. At 0.909 ns the
block keeps |host-cycle-1100| a cycle for each host port path,
|host-left-1100| after the setup uncertainty, against |host-cycle-1000| and
|host-left-1000| at 1.0 GHz. host_req_ready is not registered and passes one
gate and a balanced tree to the request head, whose flops sit in one block at
the host_req_ready pin; every other host input goes straight into a register
against its pin, and every host output comes straight from one. The host controller must therefore keep its 650 ps on
each side; the 1.1 GHz grade has no margin to give back to it.

The main figures of the two grades are listed below.

.. include:: integration_figures.inc
   :start-after: .. begin grades table
   :end-before: .. end grades table

The port tables of both grades are built in the same way (section 4.3), each
from its own views and from the mean clock arrivals of its own sign-off.

11.3 Port timing of the 1.1 GHz grade
-------------------------------------

.. include:: port_timing_1100.inc

11.4 The wide-memory derivative
-------------------------------

Release 1.6 adds ``guanaco_sb_wide``, which holds the line cache data in two
256x256 macros instead of four 256x128 macros and replaces the 1.0 GHz grade
in the same channel slot (*Guanaco-SB specification*, section 14). It has
nine SRAM macros to test and repair instead of eleven. Its module is
``guanaco_sb``, its function, registers and ports are the 1.0 GHz grade's, and
its abstract has the same die, the same signal and supply pins, shape by
shape. A chip takes it in place of the 1.0 GHz grade with all of its own
views, which ``make signoff`` builds into ``build/wide/handoff/`` under the
same file names. Its achieved skew schedule is ``doc/skew_achieved_wide.tsv``.

The chip's clock trees stay balanced to the 1.0 GHz grade's mean arrivals
at the port registers, so the derivative's port tables below count from
those arrivals, not from its own. ``make GRADE=wide dropin-check`` compares
the derivative's abstract and port timing with the 1.0 GHz grade built in the
same run, and in release run r24 it passed: 788 pins and 812 shapes equal,
and none of 2,229 margins below zero, the lowest +23.2 ps (reg_rdata[8]
output hold at FF). Release 1.6's derivative also passed the check against
the views and arrivals of release 1.5 (run r23, lowest +8.2 ps); release
1.7's derivative was not compared with them.

.. include:: port_timing_wide.inc


12 Spare cells and ECOs
=======================

From release 1.4 the base layout of both grades holds spare cells, so that a
later fix can be made in the metal layers alone. In each grade release 1.4
used 24 of them for ECO 1, a metal-only change that added bit 2 of STATUS,
TAG_PARITY (*Guanaco-SB interface*, section 5.3). From release 1.5 that bit
is built from the RTL, the views handed off are those of the base, and all
spare cells of the base are free. The figures of this section come from run
|spare-run|.

12.1 Placement
--------------

The spare cells stand in clusters of |spare-per-cluster| RVT cells: two scan
flip-flops of the design's own scan type, two inverters, a buffer, two NAND2,
two NOR2, an AND2, an OR2, an AO21, an OA21, an XOR2 and a tie-low cell. The
clusters are placed after global placement on a square grid over the
standard-cell rows, with further clusters among the cells of the register
port (u_regs) and of the lookup (u_lookup), and wherever a row point would
otherwise lie more than 15 um from a cluster. No cluster stands in a macro
halo, in the request head block at the west pins, or between the host port
registers and their pins. The spare cells are then fixed, and timing repair,
hold repair and the timing ECO stage of the flow neither use nor move them.
The placement of both grades is listed below.

.. include:: spare_figures.inc
   :start-after: .. begin spare placement table
   :end-before: .. end spare placement table

The tie-low cell of each cluster drives every input of the cluster's logic
spares and the D input of both spare flops, so that no spare input floats.
A spare flop is clocked from an ungated leaf of the clock of its area:
cfg_clk by the register port, emu_clk by the emulator link and core_clk
elsewhere. The clock tree balances it with the other registers of that clock
at zero offset, so an ECO that uses it changes no clock net. The arrivals in
the table are those of the layout's final timing. Each spare flop
is stitched by its place into a scan chain of its own clock, so a flop that
an ECO uses stays on its chain and the scan flush covers it (section 7).

The hand-off folder of each grade contains the list of its spare cells
(``spare_cells.tsv``), one line for each cell with its name, master, lower
left corner in um, orientation and cluster, and for the flops the clock and
the scan chain. All of them are free.

12.2 Spare cells by type
------------------------

The spare cells of each grade are listed below by type. The tie-low cells are
left out, because an ECO does not use them.

.. include:: spare_figures.inc
   :start-after: .. begin spare kinds 1000 table
   :end-before: .. end spare kinds 1000 table

.. include:: spare_figures.inc
   :start-after: .. begin spare kinds 1100 table
   :end-before: .. end spare kinds 1100 table

12.3 Making an ECO
------------------

A metal-only ECO is a script on a copy of the routed base of each grade,
which make rebuilds from the committed files, and changes to the RTL and the
testbench are a patch that make applies to a copy of the sources, so that the
frozen RTL and scripts stay as they are. ECO 1 took the steps below. Its
scripts (``eco/eco1.tcl``, ``eco/route_changed.tcl`` and
``eco/splice_nets.py``) are in commit 64ec74a and left the build in release
1.5, when the change moved into the RTL (*Guanaco-SB specification*, section
13.4).

#. It found the nets and registers that it taps by query, by their names.
   Registers keep their RTL names. A combinational net can be tapped only if
   the base synthesis kept it by name, so such nets are listed in
   ``flow/kept_nets.txt`` before a base is built, and the base build stops if
   one of them is missing.
#. For each new gate it took the nearest free spare of that kind, and for
   each new flop the nearest free spare flop of the flop's clock. A logic
   spare is free while its output drives nothing, and a spare flop while its
   D input is tied low. Hold on a new short path is met with spare buffers or
   inverter pairs, because no cell can be added.
#. It rewired the pins, moving each from the tie net or its old net to its
   new net, and wrote every cell and net that it changed into the ECO
   record.
#. It destroyed the wires only of the nets that lost a pin. Nets that only
   gained a pin kept their wires, and the router added the branch.
#. It wrote the patched layout as DEF. A second session
   (``eco/route_changed.tcl``) read it, held every net outside the ECO
   record as a special net, so that the router could not move its wires, and
   routed the changed nets alone. Nets whose pins lie more than 40 um apart
   went on M6 and M7 at double spacing. Their wiring was spliced into the
   patched DEF (``eco/splice_nets.py``), which was checked as a whole for
   opens, spacing and antennas and read into the ECO database, from which
   the flow's final report, the GDS and the hand-off views followed.

The ECO layout was then checked against its base. Every net whose wiring
changed had to be in the ECO record, and the record had to equal its
committed copy. The ECO's routed netlist was proved against the synthesis of
the patched RTL, register by register, with the spare flops that the ECO used
named after the RTL registers that they stand for. The project's checks of
the clock tree, the scan flush and the four-state reset ran on the ECO layout
as on the base.

A later ECO brings its own scripts and its own sign-off configuration. The
configuration includes the grade's limits and holds a ``[frozen]`` table
whose start is the routed base of the grade.

13 Open items
=============

The items that stood open at run |run| are listed below. An item named by a
key is a row of the pending list of sign-off (``signoff/pending``).

.. include:: integration_figures.inc
   :start-after: .. begin open table
   :end-before: .. end open table
