..
   ==========================================================================
   integration.rst : chip integration notes of guanaco_sb
   ==========================================================================

============================
Guanaco-SB integration notes
============================

1 Block
=======

Guanaco-SB is one channel of the emulator speed bridge. It answers the emulated
SoC's coherent 64-byte reads and writes on the emulation clock, exactly four
emulation cycles after each read is accepted, and fetches lines from the host
memory controller on the 1 GHz core clock. The block is hardened once as the
flat ASAP7 macro ``guanaco_sb``, and the chip places four instances of it, one
for each emulated memory port. Every instance has the full port list of
*Guanaco-SB interface*, section 2, and is wired to its own emulator link and
its own host controller port. Nothing is shared between the instances inside
the block, so each has its own clocks, resets, register port and scan pins at
its boundary.

The block comes in two speed grades that fit the same channel slot: core_clk
at 1.0 GHz and at 1.1 GHz (0.909 ns). Section 11 says which views belong to
which grade and what differs at the ports, with the figures of both grades in
release run r13. Sections 1 to 10 describe the 1.0 GHz grade; where they name
run r08 (release 1.0), the layout has since changed at the host port
registers (release 1.3), and section 11 gives the figures of run r13 that
replace them. Every figure in these notes names the run that made it. The main
figures of the macro in run r08 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Value
     - Run
   * - die (LEF size)
     - 143.424 x 226.800 um, 32,528.6 um2
     - r08
   * - core
     - 139.104 x 222.480 um
     - r08
   * - SRAM macros
     - 11, 9,149.3 um2
     - r08
   * - standard cells, routed
     - 50,260, 9,275.3 um2
     - r08
   * - cells, synthesized netlist
     - 39,689
     - r08
   * - registers
     - 15,081
     - r08
   * - signal pins, west, east and south edges
     - 369, 305 and 112
     - r08

The host interface lies on the west edge, the emulator link on the east edge,
and the register port, the scan pins, cfg_clk, scan_clk and rst_cfg_n on the
south edge (*Guanaco-SB specification*, section 8.3). The chip floorplan should
therefore face the west edge of each instance toward its host controller port
and the east edge toward its emulator connector.

2 Clocks
========

The block has four clock inputs, each with a clock multiplexer at its root
that selects scan_clk when test_mode is 1. The clocks, their sources and the
constraints that they were closed at are listed below. The uncertainty is that
of both SDC files. The insertion delay is the mean clock arrival at the port
registers in the sign-off timing of run r08, with the SDC's driving cell on the
clock input.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 10 16 13 13

   * - Clock
     - Source
     - Period
     - Mode
     - Uncertainty, setup and hold
     - Insertion SS
     - Insertion FF
   * - core_clk
     - host controller clock (DDR5-8000 controller at 1:4), synchronous with
       the host interface
     - 1.000 ns
     - func
     - 30 ps and 8 ps
     - 204.7 ps
     - 134.2 ps
   * - emu_clk
     - emulator cable, asynchronous to all, may stop
     - 40 ns or longer
     - func
     - 30 ps and 8 ps
     - 207.2 ps
     - 121.4 ps
   * - cfg_clk
     - board controller, asynchronous to all
     - 20 ns
     - func
     - 30 ps and 8 ps
     - 216.7 ps
     - 128.5 ps
   * - scan_clk
     - tester
     - 10 ns
     - shift
     - 30 ps and 8 ps
     - 294.7 ps
     - 195.2 ps

Port budgets count from the mean clock arrival at the block's registers. The
chip clock tree must therefore balance the insertion delay of each instance
against the host controller, so that the mean arrival of core_clk at the
block's registers coincides with the host's own clock. The same holds for
emu_clk against the emulator connector and for cfg_clk against the board
controller, where the budgets are wide. In run r08 the port registers of each
functional clock lay within 16 ps of their mean at SS and FF (15.3 ps at most,
on emu_clk at SS), and those of scan_clk within 79 ps at SS. The clock check
of the project measured a core_clk insertion delay of 208.2 ps at SS against
the specification's 350 ps, and skew outside the schedule of 21.2 ps at SS
and 18.4 ps at FF against 80 ps. Setup is signed off at SS 0.63 V 100 C, and
hold at SS and FF, with 5% OCV.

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
     - 8 cycles, 8 ns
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
     - reg_ack answers the next access

Any reset may be applied alone or with the others, at any time. rst_emu_n also
reaches a synchronizer in the core domain, which holds the reader of the
request queue off a writer that is still in reset. The count of requests lost
from the request queue (LOST) is exact only when the chip keeps the two rules
below (*Guanaco-SB interface*, section 5.2). The chip's reset controller should
keep them for each instance.

#. After power-up rst_core_n and rst_emu_n are not low at the same time.
#. core_clk runs at least three times as fast as emu_clk.

The host shares the core reset and must drop every response that it owes for
reads sent before a core reset. What each reset alone loses and keeps is given
in *Guanaco-SB interface*, section 7.

4 Port timing
=============

4.1 Budgets
-----------

The block was closed against the port delays below, which count from the mean
clock arrival at its registers (*Guanaco-SB specification*, section 10.1). The
time left inside the block is the period less the outside delay and the 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Interface
     - Clock
     - Delay outside, each way
     - Left inside
   * - host interface
     - core_clk
     - 650 ps
     - 320 ps
   * - emulator link
     - emu_clk
     - 40% of 40 ns, 16 ns
     - 23,970 ps
   * - register port
     - cfg_clk
     - 45% of 20 ns, 9 ns
     - 10,970 ps
   * - scan pins, shift mode
     - scan_clk
     - 45% of 10 ns, 4.5 ns
     - 5,470 ps

Every input is driven by the SDC's driving cell (BUFx4_ASAP7_75t_R), and every
output carries 10 fF beyond the wire of its own net. The minimum delay outside
is 0 at every port. The inputs emu_req_last and host_rsp_last are not read,
because the block counts the beats of writes and responses.

4.2 Sign-off figures
--------------------

Sign-off times the flat layout with extracted parasitics at every corner. Its
worst slacks of run r08 are listed below. The worst setup and hold paths of
the whole block start at a port, and every port budget was met in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 12 54

   * - Check
     - Mode
     - Corner
     - Slack
     - Path
   * - setup
     - func
     - SS
     - +55.8 ps
     - host_req_ready to u_tag_alloc.u_request.host_req_data[19]
   * - output setup
     - func
     - SS
     - +81.1 ps
     - u_tag_alloc.u_request.host_req_data[58] to host_req_data[58]
   * - hold
     - func
     - SS
     - +32.3 ps
     - host_rsp_data[144] to u_tag_alloc.u_response.low_half[144]
   * - hold
     - func
     - FF
     - +7.8 ps
     - emu_req_line[27] to u_emu_link.write_line[27]
   * - output hold
     - func
     - FF
     - +64.3 ps
     - u_tag_alloc.u_request.host_req_data[53] to host_req_data[53]
   * - setup
     - shift
     - SS
     - +617.0 ps
     - rst_cfg_n to u_cfg_rst_sync.sync_meta, against the 1,000 ps bound of
       the reset inputs
   * - hold
     - shift
     - FF
     - +8.6 ps
     - scan path from u_prefetch.u_train.g_entry[28].run[1] to
       u_prefetch.u_train.g_entry[27].run[1]

4.3 Liberty views
-----------------

The tables below are generated from the func-mode Liberty views of run r13
(1.0 GHz grade; section 11 has those of the 1.1 GHz grade) at SS and FF by
``scripts/port_timing.py``. The text of this section up to the tables
describes the views of run r08, whose figures it names. The views were written from the
routed layout with its extracted parasitics read back, so their arcs and
insertion delays include the wires of the block. Their insertion delay of
core_clk at SS spans 185.6 to 220.9 ps, around the sign-off mean of 204.7 ps
in section 2. The views are written without the SDC's driving cell, so the
chip's own drivers are timed in front of them.

The load axis of every output begins at the capacitance of the port's own wire
inside the block, which the view also gives as the pin capacitance (0.24 fF at
host_req_data[8] to 25.3 fF at reg_rdata[6]). The SDC's set_load of 10 fF is
an external load that sign-off adds to that wire, so the tables read each
output at its own wire plus 10 fF. A reading at 10 fF in all would lie below
the axis of 73 of the 249 outputs (host_inv_ready has 11.2 fF of its own
wire), and the script stops there. A chip timer must likewise give the views
only the load of the chip's net outside the block.

A margin is not a sign-off slack, because it takes the bound of the
insertion delay that is worse for its check and leaves out the driving cell.
In the views of run r08 every margin was positive. In those of run r13 below,
the worst setup margin at SS is 48.8 ps, on host_req_ready, against a worst
sign-off setup slack of +47.4 ps, and one margin is negative: host_rsp_data
hold at SS, -1.1 ps, where sign-off has +27.5 ps or more (hold at FF: margin
+1.3 ps, sign-off +8.9 ps or more). Section 11.2 gives the same reading for
the 1.1 GHz grade.

.. include:: port_timing.inc

5 Power and supply
==================

5.1 Power
---------

The power of the block was taken at SS in the func mode from the activity of
the workload run, a sustained prefetch stream with a demand mix in which the
host returns a beat every cycle. The figures of run r08 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Power
     - Run
   * - total, SS, workload
     - 50.27 mW
     - r08
   * - SRAM macros (estimate)
     - 42.03 mW
     - r08
   * - of which the macros' own typical views in the workload
     - 31.03 mW
     - r08
   * - of which the specification's allowance (1.5 mW for each 256x128 or
       64x256 macro, 0.4 mW for each smaller one)
     - 11.0 mW
     - r08
   * - standard cells, clock tree included
     - 8.24 mW
     - r08
   * - clock tree
     - 4.84 mW
     - r08
   * - leakage
     - 2.01 mW
     - r08

The total draws about 80 mA from each rail at 0.63 V. The macro figures rest
on the typical-only views of the SRAMs and are estimates. The activity comes
from a simulation without cell delays, so glitch power is left out.

5.2 Supply pins
---------------

The block is fed only at its M9 supply pins. The pins are listed below from the
LEF abstract of run r08.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 44

   * - Pin
     - Layer
     - Shapes
     - Positions of the strap centres (x, um)
   * - VDD
     - M9
     - 13 vertical straps, 1.6 um wide, from y = 2.151 to 224.860 um
     - 8.06, 18.86, 29.66, 40.46, 51.26, 62.06, 72.86, 83.66, 94.46, 105.26,
       116.06, 126.86, 137.66
   * - VSS
     - M9
     - 13 vertical straps, 1.6 um wide, from y = 2.151 to 224.649 um
     - 4.86, 15.66, 26.46, 37.26, 48.06, 58.86, 69.66, 80.46, 91.26, 102.06,
       112.86, 123.66, 134.46

The straps repeat at 10.8 um, with each VSS strap 3.2 um west of its VDD
strap. The chip must feed every strap.

5.3 Static drop
---------------

The static drop inside the block was computed at SS with every M9 pin shape
held at its ideal supply, 13 shapes on each rail. The figures of run r08 are
listed below against the specification's limit of 2.5% of 0.63 V (15.75 mV)
on each rail.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 34 16

   * - Rail
     - Drop
     - Share of VDD
     - Worst point
     - Result
   * - VDD
     - 10.7 mV
     - 1.69%
     - tag macro u_line_cache.u_tag1
     - met
   * - VSS
     - 9.4 mV
     - 1.49%
     - tag macro u_line_cache.u_tag1
     - met

The drop of the chip grid and the drop of the block add. The chip must
therefore keep its own drop to the M9 pins within its rail budget less the
block's figures above. These figures rest on the estimated macro power of
section 5.1.

6 Routing layers and blockages
==============================

Signals and clocks of the block route on M2 to M7, and M8 and M9 carry only
the supply grid. The clock nets are given M4 and above in global routing, but
detailed routing placed about 20 mm of the 47 mm of clock wire of run r08 on M2
and M3. The use of each layer is listed below.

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
       synchronizers; 0 in functional operation
   * - scan_en
     - 1
     - selects the scan input of every flop and opens every clock gate; 0 in
       functional operation
   * - scan_clk
     - 10 ns
     - shift clock; held low in functional operation
   * - scan_in[15:0], scan_out[15:0]
     - 4.5 ns each way
     - chain inputs and outputs, 45% of the scan_clk period outside

While the chains shift, the functional clocks must be held low and the
functional inputs held steady. The scan stitch gives each clock domain a fixed
range of chains: chains 0 to 11 hold core_clk flops, 12 to 14 emu_clk flops
and 15 cfg_clk flops. The sixteen chains of run r08 are listed below with
their lengths from the scan stitch of the flow. The polarity is from the scan
flush simulation of the same run, in which every chain flushed with no
mismatch.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Chain
     - Domain
     - Flops
     - From scan_in to scan_out
   * - 0
     - core_clk
     - 986
     - not inverting
   * - 1
     - core_clk
     - 985
     - inverting
   * - 2
     - core_clk
     - 986
     - not inverting
   * - 3
     - core_clk
     - 985
     - inverting
   * - 4
     - core_clk
     - 986
     - not inverting
   * - 5
     - core_clk
     - 985
     - inverting
   * - 6
     - core_clk
     - 986
     - not inverting
   * - 7
     - core_clk
     - 985
     - inverting
   * - 8
     - core_clk
     - 986
     - not inverting
   * - 9
     - core_clk
     - 985
     - inverting
   * - 10
     - core_clk
     - 986
     - not inverting
   * - 11
     - core_clk
     - 985
     - inverting
   * - 12
     - emu_clk
     - 955
     - inverting
   * - 13
     - emu_clk
     - 954
     - not inverting
   * - 14
     - emu_clk
     - 955
     - inverting
   * - 15
     - cfg_clk
     - 365
     - inverting

The chains hold 15,055 flops with no lockup latch, and scan_en reaches them
through a tree of 1,092 buffers in three levels. The longest chain takes 986
shift cycles, 9.86 us at 10 ns. In the func mode each scan pin is timed against
the clock of its own chain (section 10).

8 Estimates from typical-only SRAM views
========================================

The fakeram macros have a typical view only, so sign-off derates them by 10%
early and late instead of 5%. Every figure that rests on them is an estimate
and must be stated again against the real macro views at chip level. These are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Run r08
   * - slack of the L1 hit path, tag macro to data macro inputs, SS (clock
       check of the project)
     - +131.7 ps
   * - every timing path into or out of a macro, both modes, all corners
     - met at sign-off
   * - macro power, SS, workload
     - 42.03 mW
   * - static drop, both rails
     - 1.69% VDD, 1.49% VSS

The four fakeram cells of the GDS hold no layout, because the kit's fakeram
macros come as abstracts only, so the eleven macro instances of the block are
empty. The chip must place the real macro layouts in them.

9 Skew schedule
===============

The core_clk tree of the block carries a schedule of clock offsets by register
group (*Guanaco-SB specification*, section 9). The achieved arrivals of run r08
are handed over in ``doc/skew_achieved.tsv``, which the clock check of the
project writes. The file is tab-separated. Lines that begin with ``#`` are
comments, which name the run and give the slack of the L1 hit path and of the
stride issue loop at SS, and the first other line names the columns. The
columns are listed below.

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

The schedule of run r08 holds no offset. The routed L1 hit path had +131.7 ps
of slack at SS and the stride issue loop +80.5 ps, so an offset would only have
cost hold buffers at FF. The achieved arrivals of run r08 are listed below, each
within the 20 ps that the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Group
     - Target
     - Achieved SS
     - Achieved FF
   * - cache tag macros
     - 0
     - +0.5 ps
     - +0.3 ps
   * - cache data macros and their L1 address registers
     - 0
     - -3.7 ps
     - -1.5 ps
   * - port registers (reference)
     - 0
     - 0
     - 0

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
files is listed below with the reason that the SDC gives for it. Sign-off
counted 26 exceptions in run r08 and found none without a written reason, none
that matches no path and no blanket exception.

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
counter transfers, and a reset synchronizer for each reset. In run r08 it found
no crossing without an entry in that configuration. That check covers
structure only. One crossing rests on timing rather than on a synchronizer and
is proven by assertions, as listed below.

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
       of its read keeps its stamp, error flag and data through the load edge
       and until the last beat has been read. They run in every testbench run
       on the RTL, and all eleven runs passed in run r08. The sign-off crossing
       check lists this crossing with its reason and does not verify it.

No assertion checks that the Gray pointers and the Gray emulation count change
by one bit a cycle. That rests on the RTL encoding and the 1,000 ps bound.

11 Open items
=============

The whole sign-off of run r08 ended with SIGNOFF PASS, and its release bars
passed on the same checkout. The project's own checks of the clock tree, the
cell mix, the scan flush and the four-state reset passed on the same layout.
The items that remain open after run r08 are listed below. The first stands
in the pending list of sign-off as a row of the project's own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State after run r08
   * - global-route overflow
     - 27 gcell edges stay over the router's adjusted capacity (75% of the
       tracks) after the first global route, and 23 after timing repair, each
       by one track and each with free tracks left. Detailed routing ended
       with no violation. See run record *r06 Supply grid, macro channels and
       scan*, section 3.
   * - mutant survivors
     - mutants 28 and 96 survive the testbench (*Guanaco-SB specification*,
       section 11.4.1).
   * - Gray coding
     - no assertion checks that the Gray pointers and the Gray emulation
       count change by one bit a cycle (section 10).
   * - SRAM views
     - all macro timing and power are estimates from typical-only views
       (section 8).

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
       resolved SDC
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
     - ``signoff/guanaco_sb_1100.toml``, ``signoff/guanaco_sb_1100.limits.toml``

Both grades have the same die (143.424 x 226.800 um), the same 786 signal
pins at the same positions on the same layers (the pins are placed from one
frozen file), the same 13 M9 supply straps for each rail, and the same macro
placement, so their LEF abstracts have the same pins and outline. The timing
models, netlists and parasitics are each grade's own: a chip that takes the
1.1 GHz grade must take all of that grade's views together, and its resolved
SDC sets core_clk at 909 ps.

11.2 What differs at the ports
------------------------------

The outside delays are the same in both grades: 650 ps on every host port, 40%
of emu_clk on the emulator link and 45% of cfg_clk on the register port,
counted from the mean clock arrival at the block's registers. At 0.909 ns the
block keeps 259 ps a cycle for each host port path, 229 ps after the setup
uncertainty, against 350 and 320 ps at 1.0 GHz. host_req_ready is not
registered and passes one gate and a balanced tree to the request head, whose
flops sit in one block at the host_req_ready pin; every other host input goes
straight into a register against its pin, and every host output comes
straight from one. The host controller must therefore keep its 650 ps on
each side; the 1.1 GHz grade has no margin to give back to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, run r13
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - setup, func SS (sign-off), worst path
     - +47.4 ps, distance configuration to the issue engine
     - +10.9 ps, host_req_ready into the request head
   * - output setup on the host ports, func SS
     - +93.9 ps
     - +46.4 ps
   * - hold, func FF (sign-off)
     - +8.9 ps
     - +4.1 ps, host_inv_line[11] into its register
   * - output hold on the host ports, func FF
     - +54.5 ps
     - +43.6 ps
   * - core_clk insertion delay in the views, SS (min to max)
     - 199.3 to 234.2 ps
     - 182.8 to 226.5 ps
   * - core_clk insertion SS (own check), skew outside the schedule
     - 218.7 ps, 20.4 ps
     - 213.4 ps, 30.6 ps
   * - port registers from the mean arrival (sign-off, SS)
     - at most 8.8 ps
     - at most 16.2 ps
   * - power on the workload run, SS (estimate: macro power)
     - 50.11 mW, 42.03 mW of it in the macros
     - 53.94 mW, 44.99 mW of it in the macros
   * - static drop VDD / VSS, SS
     - 1.69% / 1.49%
     - 1.83% / 1.62%
   * - standard cells, routed; hold buffers; SLVT
     - 51,179; 4.65%; 2.30%
     - 50,304; 3.53%; 2.47%

In both grades the port tables contain negative margins on host_rsp_data hold
(-1.1 ps at SS in the 1.0 GHz grade; -12.1 ps at SS and -5.3 ps at FF in the
1.1 GHz grade), because each margin takes the insertion delay bound that is
worse for its check. Sign-off, which times each register at its own clock
arrival, has +20.6 ps or more at SS and +4.1 ps or more at FF there. A chip
timer that reads the views reads each register's own arcs; the tables are a
bound for a quick check, not a slack.

11.3 Port timing of the 1.1 GHz grade
-------------------------------------

.. include:: port_timing_1100.inc

