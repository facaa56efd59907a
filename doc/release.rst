..
   ==========================================================================
   release.rst : release notes of guanaco_sb 1.2, 1.1 and 1.0
   ==========================================================================

=============================
Guanaco-SB release notes
=============================

1 Release 1.2
=============

Release 1.2 makes the testbench hold at every clock relation that
*Guanaco-SB interface* allows, ahead of a faster speed grade of the block. The
RTL, the constraints and the layout scripts are those of release 1.1, and no
target is relaxed. Its release run is r11, of commit 13de9e3, from a clean
checkout with an empty build folder (run record r11). ``make signoff RUN_NAME=r11`` passed every own check,
its planted faults, the proof of the routed netlist and its own sign-off step
(SIGNOFF PASS), and ``signoff run signoff/guanaco_sb.toml --release`` on the
same checkout ended with SIGNOFF PASS (29 checks passed, 5 not applicable).
The synthesized netlist and the routed DEF equal those of release 1.1, so
setup stays +56.1 ps (func SS), hold +8.9 ps (func FF) and the static drop
1.69% (VDD, SS).

The bench of release 1.1 passed only at core_clk 1.0 ns with emu_clk 40 ns,
where every emulation edge falls on the same core phase. At core periods of
0.98 to 0.909 ns the coherence and interlock runs failed, and at emu_clk
41.3 ns the interlock run failed. Each failure was traced cycle by cycle to
the bench or the reference model, and none to the design. The causes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Failure
     - Cause
   * - core_clk 0.98 to 0.909 ns, model: a demand read sent while a read of
       its line was in flight
     - At 0.95 ns the last beat of the first fetch (tag 0x3c) was taken at the
       edge at 76102.125 ns, the same edge at which the second read of line
       0x088637f3 entered L0. At L2, two edges later, the tag had completed
       and the line was not cached, so the read took a new tag and its header
       was taken at 76106.875 ns, five cycles after its L0 edge. Specification
       section 2.1 gives this result for a read whose L1 cycle comes after
       the fill completed. The model subtracted HEADER_AFTER_L0 (5 cycles) as
       5 ns, so it placed the lookup at 76101.875 ns and saw the fill land
       after it. Model error (units).
   * - core_clk 0.909 ns, AR-2: a response landing 1 cycle after the lookup
       of a read left it with error and 2 host reads
     - The bench released the response at the accepting edge (76820.000 ns)
       plus a lookup delay of 1.4 ns plus 1 ns. The lookup delay had been
       measured once, at another phase, with five cycles taken as 5 ns. The
       last beat was taken at the core edge at 76822.655 ns, which was the
       read's L0 edge, so the case ran at distance 0, where two host reads
       are the specified result. The error answer follows from the long
       latency that the bench gives the second fetch. Bench error (units and placement).
   * - core_clk 0.909 ns, interlock: a read not accepted after the take
     - The invalidate was offered half a cycle before the read's accepting
       edge (4100.000 ns) and was taken at the next core edge, 4100.005 ns,
       5 ps after the read was accepted. The case assumed that a core edge
       falls between the two, which holds only when the edges coincide. Bench
       error (placement).
   * - emu_clk 41.3 ns, interlock: a read not accepted at 5183.2 ns, then
       not answered
     - The read was accepted at 5183.150 ns. The bench computed the edge as
       a sum of periods, 5183.150000000001 ns, and matched it to the model's
       record by exact equality. Bench error (exact time match).

While the races were moved to observed edges, a new check that fails a race
whose distances were not all reached showed that four races of the release
1.1 bench had never met as intended: the fill landed about 80 cycles ahead of
the read in the read/fill, invalidate/read and AR-3 races, and about 200 cycles
ahead of the write in the write/fill race, because a read queued by the
previous case took the planned edge. They now meet at every required distance.
A simulator fault was also found: in its timing mode, a process that resumed
from a delay at an edge of another clock and then waited for that edge hid it
from every process (reset_sweep at 0.92 ns). The bench now ends its delays with
a zero delay, and a new check fails a run in which any clock edge made was not
seen.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - units
     - Every count of core or emulation cycles in the bench and the
       reference model is multiplied by the period of the run. The model's
       data and error allowances are 20 and 26 core cycles after *t + 2T*, as
       specification section 2.6 derives them.
   * - placement
     - Each race case is placed on clock edges that the bench has seen and is
       judged by the distance in core cycles that it reached. Each race prints
       its distances, and one that no case reached fails the run
       (specification section 11.2.2).
   * - phase
     - The coherence, reset_sweep and interlock runs use emu_clk at 41.3 ns,
       which is not a whole number of core periods, so the phase between the
       clocks moves through the run. The interlock cases met 10 phases at
       1.0 ns and 22 at 0.909 ns.
   * - periods in CI
     - ``make ci`` runs every bench run at core_clk 1.0 and 0.909 ns, and each
       of the six planted RTL faults must fail at both.

The checks that follow the bench were run again on it in r11. Coverage stays
at 98.7% of lines and 97.7% of branches, the mutants at 29 of 30 and 19 of 20
with the same two survivors (28 and 96, specification section 11.4.1), and
the gate-level runs passed on the synthesized and the routed netlist (24 of
24). ``make sim-periods`` passed every run at 1.0, 0.95 and 0.909 ns, and each
planted RTL fault failed at 1.0 and 0.909 ns.

No design fault was found, so the design review table has no new row and no
functional ECO was needed. The layout was rebuilt by the flow from the RTL of
release 1.1.

2 Release 1.1
=============

Release 1.1 closes four holes found in release 1.0. The layout keeps the
frozen outline, and no target is relaxed. Its release run is r10, of commit
ee7aac4, from a clean checkout with an empty build folder (run record r10).
``make signoff RUN_NAME=r10`` passed every own check, its planted faults and
the proof of the routed netlist, and ``signoff run signoff/guanaco_sb.toml
--release`` on the same checkout ended with SIGNOFF PASS (29 checks passed, 5
not applicable). Setup is +56.1 ps (func SS) and hold +8.9 ps (func FF), and
the static drop is 1.69% (VDD, SS).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - Gray-coded crossings
     - The request queue pointers and the emulation count had no assertion
       that they change in one bit an edge. Each now has one in its source
       domain, on in every run, with the conditions of the moves in several
       bits (the write pointer clear, the read pointer jump, the count clear).
       Specification section 6.1 argues that no value a synchronizer can
       capture during such a move lets the other side overrun, lose or
       repeat a request. Five planted faults fail the bench on these
       assertions.
   * - set interlock for invalidates
     - With invalidates taken out of the set interlock every bench run used
       to pass. The new interlock run makes a host invalidate meet a read, a
       write and a prefetch candidate of its line at distances 0 to 3 in both
       orders, and it fails with that fault (specification section 11.2.1).
   * - clock tree layers
     - The global router routed the nets into the clock gate copies as leaf
       nets, with 871.7 um of tree wire on M2 and M3. Every tree net above the
       sinks is now held to M4 to M7, and the new clock wire check fails on
       tree wire below M4 beyond the pin landings (0 um in r10). Insertion
       delay, skew, clock power and slack are unchanged within 1 ps and
       0.01 mW. The global-route overflow grew from 27 to 53 edges at the
       first route (run record r09).
   * - proof of the routed netlist
     - ``make signoff`` now proves the routed netlist against the RTL, through
       the placed netlist, with the copies of a clock gate standing for it.
       Both steps ended with exit 0 in r10.

No RTL logic changed: the RTL gained assertions only, and the synthesized
netlist of release 1.1 equals that of release 1.0 byte for byte. No
functional ECO was therefore needed, and the layout was rebuilt by the flow
from the RTL.

3 Release 1.0
=============

Release 1.0 hands the hardened block ``guanaco_sb``, one channel of the
emulator speed bridge in ASAP7 at 1.0 GHz, to chip integration, which places
four instances of it. The views are built from the routed layout of run r08 by
the project's make targets and are described in *Guanaco-SB integration
notes*.

The release run is r08. Commit 5dd32c8 was cloned with an empty build folder,
``make signoff RUN_NAME=r08`` ended with SIGNOFF PASS and every own check
passing, and ``signoff run signoff/guanaco_sb.toml --release`` on the same
checkout then passed the release bars with SIGNOFF PASS (29 checks passed, 5
not applicable). The layout of r08 equals that of run r07 byte for byte. The
main results of run r08 are listed below against the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Run r08
   * - setup, func, SS
     - 0 ps or more
     - +55.8 ps
   * - hold, func, FF
     - 0 ps or more
     - +7.8 ps
   * - setup, shift, SS
     - 0 ps or more
     - +617.0 ps
   * - hold, shift, FF
     - 0 ps or more
     - +8.6 ps
   * - core_clk insertion delay, SS
     - at most 350 ps
     - 208.2 ps
   * - skew outside the schedule, SS and FF
     - at most 80 ps
     - 21.2 and 18.4 ps
   * - hold buffers, share of standard-cell area
     - under 10%
     - 3.67%
   * - SLVT cells, share of cells
     - at most 25%
     - 2.58%
   * - static drop, VDD and VSS, SS
     - at most 2.5%
     - 1.69% and 1.49%
   * - power, func, SS, workload
     - report
     - 50.27 mW
   * - scan flush of the 16 chains
     - no mismatch
     - no mismatch
   * - four-state reset check, RTL and routed netlist
     - no control output unknown
     - none unknown

4 Contents
==========

Every view is built from a clean checkout by ``make signoff``, which runs the
flow to GDS, ``make handoff`` and the project checks. ``make handoff`` alone
writes the views of an existing routed layout into ``build/handoff/``. In the
names below, <mode> is func or shift, and <corner> is slow (SS), typical (TT)
or fast (FF). The views of the release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - View
     - File
     - Make target
     - Build path
   * - layout
     - guanaco_sb.gds
     - handoff
     - build/handoff/
   * - abstract
     - guanaco_sb.lef
     - handoff
     - build/handoff/
   * - timing models, each mode at each corner (six files)
     - guanaco_sb_<mode>_<corner>.lib
     - handoff
     - build/handoff/
   * - routed netlist
     - guanaco_sb.v
     - handoff
     - build/handoff/
   * - parasitics, one file for each corner
     - guanaco_sb_<corner>.spef
     - handoff
     - build/handoff/
   * - constraints as resolved on the layout, one file for each mode
     - guanaco_sb_func.sdc, guanaco_sb_shift.sdc
     - handoff
     - build/handoff/
   * - skew schedule with achieved arrivals
     - skew_achieved.tsv, committed as doc/skew_achieved.tsv
     - check-clocks
     - build/checks/
   * - integration notes
     - *Guanaco-SB integration notes*, with the port timing tables in
       doc/port_timing.inc
     - none, generated by scripts/port_timing.py from the SS and FF func
       views
     - doc/

The GDS holds the standard cells and the routing of the block. The abstract
blocks M1 to M9 over the whole die and carries the signal pins on M4 and M5
and 13 supply straps for each rail on M9. The timing models were written from
the routed layout with its extracted parasitics read back, from the
constraints of their mode without the SDC's driving cell, so the chip's own
drivers are timed in front of them. The load axis of each output in the models
begins at the port's own wire in the block. The resolved constraints were
written by the layout tool from ``constraints/func.sdc`` and
``constraints/shift.sdc``, with which the block was signed off. They fix each
mean clock arrival to one reference register and carry no driving cell and no
comment, so the written reason of every exception stands in the source files
and in *Guanaco-SB integration notes*, section 10.

5 Known limits
==============

The limits known at run r10 are listed below. Figures name the run that made
them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Limit
     - Detail
   * - SRAM macro layouts
     - The kit's fakeram macros come as abstracts only, so their four cells
       are empty in the GDS and the eleven macro instances hold no layout. The
       chip must place real macro layouts there, and DRC and LVS of the block
       cover only its own cells and wires.
   * - typical-only SRAM views
     - The macros have a typical timing and power view only. Every figure that
       rests on them is an estimate: macro timing, derated by 10% instead of
       5%, the L1 hit path slack (+131.7 ps at SS, r08), the macro power
       (42.03 mW of 50.27 mW at SS, r08) and the static drop.
   * - DRC and LVS
     - The DRC deck ran on 69 of the 345 windows of the die, and 51,279
       markers in 14 rules that stock ASAP7 blocks also break were not judged
       (r08). The kit has no LVS deck and no antenna rules, so LVS traced the
       metal and vias of the GDS to the cell pins without extracting devices.
   * - equivalence
     - The routed netlist was compared with scan_en and test_mode at 0, and
       scan_out was not compared. The scan path is covered by the scan flush
       simulation instead. Sign-off's own compare against the RTL leaves 12
       points (u_tag_alloc.free_count[2:0] and 9 more) to random runs (r08).
       The project's proof covers them: the placed netlist against the RTL
       with free registers, then the routed netlist against the placed one
       register by register, where the copies of a clock gate are taken to
       power up alike (r10). A direct proof of the routed netlist against the
       RTL ran out of its 15-minute budget on those copies.
   * - parasitics
     - The kit has one set of extraction rules, so the three parasitic files
       carry the same wire capacitance (97.5 pF, r08), and the corners differ
       in their cells only.
   * - global-route overflow
     - 53 gcell edges, 44 of them on M6, stay over the router's adjusted
       capacity after the first global route and 32 after repair, each by one
       track with free tracks left, and detailed routing ended with no
       violation (r10). The clock layers of release 1.1 added 26 to the 27 of
       release 1.0.
   * - clock wire on M2 and M3
     - The leaf nets from the last buffers and gates to the registers keep
       19.2 mm of M2 and M3 wire, 0.93 um a sink at the median, which the
       router may lay there (r09).
   * - exceptions in the models
     - The layout tool leaves the exceptions given with -to out of the
       models, so they time scan_out in the func models and the functional
       outputs in the shift models more tightly than the constraints do.
   * - bench placement
     - The L0 edge of a read that hits or attaches is derived from its
       accepting edge and the measured lookup delay in cycles, which assumes
       that nothing holds it at the arbiter. The review cases hold the
       prefetches there to keep it so, and a read that misses is placed by its
       host header instead. At core_clk 1.0 ns some races see few phases (the
       write/fill race one), because their cases are spaced by multiples of 10
       emulation cycles; the faster core periods spread them. The model does
       not follow a write's first beat taken in the edges after rst_emu_n
       falls, which no run produced.
   * - simulator timing mode
     - The simulator can hide a clock edge from every process when a process
       resumes from a delay at that edge and then waits for it. The bench ends
       its delays with a zero delay and checks that every edge made was seen
       (specification section 11.2.2).
