..
   ==========================================================================
   release.rst : release notes of guanaco_sb 1.7 to 1.0
   ==========================================================================

=============================
Guanaco-SB release notes
=============================

1 Release 1.7
=============

Release 1.7 mends three faults of the core reset in the RTL of all three
builds (*Guanaco-SB design review*, rows C1 to C3), and lays out and signs
off the 1.0 GHz and 1.1 GHz grades and the wide derivative again. A core
reset now changes one bit of the answer slots that the link reads, makes no
acknowledgement edge of its own in the register handshake, and keeps that
handshake running, so that counter reads return the cleared count and are
acknowledged while the core is held in reset. The interface and the
specification close the gaps that a reading against the RTL found. The
release run is r24 (run record r24): ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of commit 8b2e6f3 with an empty build folder, and the
three ``--release`` runs on commit 670ae40 (``make signoff-release``),
each ending with SIGNOFF PASS.

What changed
------------

The changes are listed below with their reason.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - answer slots
     - A core reset clears only the stamp valid bits; the sequence numbers
       and error flags have no reset and are written only behind the valid
       bit. The link loads the first beat whole, and emu_rsp_error, the one
       register that samples the stamp, zeroes the data at the port. A
       reset near a read's load edge gives an error answer or the read's
       own line, never another read's line or a torn beat (row C1).
   * - register handshake
     - In a core reset the core copies the synchronized request into its
       acknowledgement and loads a cleared counter snapshot at that edge.
       The core takes a round only at a toggle of the request (assertion
       take_on_toggle), counter reads return the cleared count in a core
       reset, and every access is acknowledged at the normal latency unless
       core_clk is stopped (rows C2 and C3).
   * - testbench and planted faults
     - The locked bench adds core resets at the load edge of reads answered
       with error (reset_sweep) and counter reads in a held core reset
       before and after a register reset (reset_cfg). Three planted RTL
       faults, one for each row, must fail at both core periods; twelve in
       all.
   * - sign-off crossings
     - The answer slot entries name the link's beat register for the data
       and emu_rsp_error alone for the stamps; the held configuration and
       counter copy entries hold across a core reset.
   * - head enable and port register steps
     - Both look through buffers and inverters that a repair before them
       put on the enable nets or between a head multiplexer and its flop;
       the 1.1 GHz grade's new netlist had both, and without them its flow
       stopped and then its host request pair missed at placement.
   * - documents
     - *Guanaco-SB interface* gives the latencies of reg_ack and
       emu_req_ready after resets, the bound of host_inv_ready, the write
       beats in a core reset and the host request timing per request;
       *Guanaco-SB specification* completes the prefetcher's rules and
       states the crossing bounds that the constraints apply.

Known limits
------------

The mutants 27, 96 and 106 survive in the three builds (*Guanaco-SB
specification*, section 11.4.1; numbered 27, 97 and 107 before this
release). The answer slot race of row C1 needs delays, which no simulation
of the project has: the mend rests on one register sampling the stamp, and
sign-off lists the two answer slot crossing entries with their reason but
does not verify them. The bound of 18 core cycles on host_inv_ready
(*Guanaco-SB interface*, section 4.3) is derived from the design; the bench
reached 7. The 1.1 GHz grade keeps +1.7 ps of setup against its floor of
+1.5 ps. All macro timing and power rest on typical-only views. The first
global route count moves by tens of edges with any change before routing:
the 1.1 GHz grade read 110 and 118 edges in runs t11 and r24 of the same
RTL. Two planted cases of the release run were made deeper after ``make
signoff`` and run again on its layouts, not in one ``make signoff``.

2 Release 1.6
=============

Release 1.6 adds the wide-memory derivative ``guanaco_sb_wide``, which holds
the line cache data in two 256x256 macros instead of four 256x128 macros and
replaces the 1.0 GHz grade in the same channel slot, with the same function,
registers, ports, die and pins, and port timing that holds against the
1.0 GHz grade's clock balance (*Guanaco-SB specification*, section 14). It
has nine SRAM macros to test and repair instead of eleven, and takes
42.76 mW at SS on the workload run against the 1.0 GHz grade's 48.44 mW,
under the kit's typical macro views. Release 1.5's two grades keep their
RTL and floorplan and keep building. The review rows W1 to W4 are in
*Guanaco-SB design review*. The release run is r23 (run record r23): the
build folder of run t10, begun empty in a clean clone of commit 1a0e88b,
with the derivative built again there after two fixes (commit 974ccb3), and
the three ``--release`` runs on commit 7396fc1 (``make signoff-release``), each ending with SIGNOFF PASS.

What changed
------------

The changes are listed below with their reason.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - the derivative
     - ``rtl/wide`` holds its line cache and the ``sb_sram_256x256``
       wrapper, read only through ``design_wide.json``; its configuration,
       limits, floorplan (``flow/macros_wide.tcl``), slot outline and skew
       schedule are its own, and ``make GRADE=wide`` builds it in
       ``build/wide``. Every build takes its RTL files and macro masters from
       its design description, so the released grades' sources and
       synthesized netlists are unchanged.
   * - the derivative's floorplan
     - One data column, its pin edge facing the reorder buffer across a
       channel of 18.6 um derived from the pin count and the tracks, with
       the tags east of it; no bus crosses a data macro. The first global
       route has 31 gcell edges over capacity against the floor of 78.
   * - the 256x256 model and its test
     - ``model/sram/fakeram7_256x256.sv`` behaves as the locked 256x128 model
       at 256 bits; ``make sram-model-test`` compares them in four states,
       and the kit's model must fail it.
   * - drop-in check
     - ``make GRADE=wide dropin-check`` compares the derivative's abstract
       and port tables with the 1.0 GHz grade's views and mean arrivals,
       and refuses a moved pin and a late hold arc.
   * - repair after the first global route
     - Design rules are repaired with the func mode's constants let go, and
       ICGx2 gates whose registers see more than 84 ps of clock slew at SS
       are sized, after the first global route (run record r22). The first
       routes of the grades are unchanged (72 and 103 edges), and the timing
       ECO's design rule pass changes no cell.
   * - port register step
     - A host output's chain to its register passes the repair's CKINVDC
       inverters; four request head bits of the derivative had been left
       out of the head block.
   * - CI in lanes
     - ``make ci`` runs 19 steps in five lanes side by side, bounded by
       memory and cores, with the derivative's bench, placement, checks and
       equivalence; 15.6 min on a clean clone.
   * - release commands
     - ``make signoff`` builds the three side by side with 4 sign-off
       processes each, and ``make signoff-release`` runs the three
       ``--release`` runs with ``-j 4`` each.

Known limits
------------

The mutants 27, 97 and 107 survive in the three builds (*Guanaco-SB
specification*, section 11.4.1; in the derivative mutant 27 lies in
``rtl/wide/sb_line_cache.sv``, at the same line). All macro timing and power,
and so the derivative's power goals, rest on typical-only views. The first
global route count moves by tens of edges with any change before routing:
the derivative read 66, 91 and 31 edges on three placements (run record
r23). The 1.1 GHz grade keeps +4.9 ps of setup against its floor of
+1.5 ps. The drop-in check times the func mode at SS and FF only. The
release run built the derivative after the two grades in one folder, not in
one ``make signoff``.

3 Release 1.5
=============

Release 1.5 is the low-power re-spin of both grades for the next tape-out.
It moves ECO 1 into the RTL, so that the new base ships release 1.4's
function, STATUS bit 2 (TAG_PARITY, *Guanaco-SB interface*, section 5.3),
now built by synthesis, and it brings the standard-cell power of both grades
down by more than 15% at SS on the workload run without spending the
margins that the block hands off. The plan is *Guanaco-SB specification*,
sections 8.4 and 9, and its review rows L1 to L5 are in *Guanaco-SB design
review*. The release run is r21, of commit 7e59081, from a clean
checkout with an empty build folder (run record r21): ``make signoff
RUN_NAME=r21`` built and signed off both grades and ended with exit 0, and
``signoff run signoff/guanaco_sb.toml --release`` and ``signoff run
signoff/guanaco_sb_1100.toml --release`` ran on the same checkout, each
ending with SIGNOFF PASS; the second passed when run again alone with ``-j
4``, after a side-by-side run at the default core count had lost a process
of its routing check to the out-of-memory killer. The hand-off views are those of the new base of
each grade. An earlier release run of 1.5, r20 (commit 26615d9), signed off
both grades too, but its ``make signoff`` ended with exit 2 on a harness
fault of the power split, and its 1.0 GHz grade overflowed the first global
route by 4 edges over the floor. Release 1.5 now ships the layouts of r21,
with the cache cluster moved north and two repairs added to the timing ECO
(run record r21, trials t6 to t9).

Release 1.4 is rebuilt from its own commit, 64ec74a, whose testbench and
reference model are those that its sign-off compared; its sign-off record
stays run r15. The lock now holds release 1.4's shipped testbench and model,
so a sign-off of that commit would fail its lock item.

What changed
------------

The changes are listed below with their reason.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - ECO 1 in the RTL
     - The RTL, bench and model patches of ECO 1 are applied to the sources
       (commit 1ff567b); the bench and model equal the locked copies. The
       patches, the patched-copy bench, ECO 1's layout scripts, records and
       sign-off configurations left the build; they stay in commit 64ec74a.
       The three planted faults of bit 2 run with the RTL's own faults, at
       both periods, and both grades list u_lookup.tag_parity_seen as a
       synchroniser crossing.
   * - spare cells and kept nets
     - The spare cells stay on their grid in both grades, all free. The kept
       nets for the next ECO are u_regs.read_value[3], the next free STATUS
       bit, and u_lookup.l2_good_hit, where a fix to the hit decision would
       land (specification, section 13.2).
   * - LVT clock gates
     - The clock gates and their copies stay LVT; only the core_clk tree's
       buffers and inverters move to SLVT. An SLVT gate took about twice the
       internal power and most of the standard-cell leakage.
   * - gate sizes and clusters
     - Copies drive clusters of up to 32 registers within 50 um, and each
       gate is the smallest LVT gate that drives its cluster: ICGx2, ICGx3
       and ICGx5 up to 10, 20 and more registers in the 1.0 GHz grade, and
       ICGx3 and ICGx5 up to 10 and more in the 1.1 GHz grade, where ICGx3
       on 19 registers gave a clock slew of 60.4 ps at TT (run r18).
   * - RTL clock gates
     - The line cache's valid and pending bits (one gate for 4 sets) and the
       tag flags (one gate for 8 tags) are clocked only in a cycle with an
       event on their group. The 832 registers took a clock edge in every
       cycle and changed in few.
   * - stride issue loop margin
     - The repair after the clock tree gives the stride issue loop's
       registers 50 ps of extra setup uncertainty, so that the loop keeps
       half of release 1.4's margin after routing.
   * - timing against sign-off
     - The final timing and the timing ECO time OpenROAD's extraction of the
       routed DEF with the port budgets read again, and each clock mux has a
       buffer on its held select and scan clock inputs (run record r16).
       The timing ECO times hold again after its setup pass and repairs it
       in both modes to 6 ps (5 ps and the measured gap of 1 ps), and never
       speeds up a hold buffer or a cell that a leakage step raised.
   * - power goal and split
     - Each grade's sign-off configuration binds the standard-cell power, its
       total less its macro power, at 7.50 and 8.64 mW.
       ``scripts/power_split.py`` splits it by cell role with each cell's
       leakage counted once.
   * - port tables
     - The port tables of the integration notes time each port as a chip
       timer reads the views against the budgets, from the grade's mean
       clock arrival with the SDC's driving cell.
   * - landing checks
     - ``make ci`` counts the steps that ran and fails unless all passed.
   * - cluster position
     - The cache cluster and the reorder buffer stack stand at 38% of the
       free height from the south edge (30% before): the south band under
       the west data column grows from 13.1 to 16.6 um, and the 1.0 GHz
       grade's first global route falls from 82 to 72 edges over capacity
       (run record r21, trial t7).
   * - timing ECO design rule pass
     - Slew and capacitance are repaired on the extracted wires, with the
       func mode's constant ports let go, since the timer skips a net held
       by case analysis and sign-off does not: test_mode read 425 ps at SS
       behind one BUFx2 in trial t7.
   * - timing ECO clock gate pass
     - A clock gate whose registers see more than 84 ps of clock slew at SS
       after routing takes the next size; two ICGx2 copies over 49 um gave
       60.0 ps at TT in trial t7. The nets of changed cells, clock nets
       included, are routed again, tree nets on the clock layers.
   * - timing ECO planted case
     - The hold-after-setup case searches the ends of every start point
       where no host input end can be planted 3 ps under the target.
   * - congestion map
     - ``make congestion-picture`` draws the first global route's edges over
       capacity over the layout; a garbled report is refused.

The power levers were tried one at a time in run record r17. The lever
figures of both grades are listed below, in mW, from release 1.4 (r15) to
the layouts that release 1.5 ships.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Lever
     - 1.0 GHz
     - change
     - 1.1 GHz
     - change
   * - release 1.4 (r15)
     - 8.82
     -
     - 10.17
     -
   * - LVT clock gates (t1)
     - 8.15
     - -0.67
     - 9.40
     - -0.77
   * - gate sizes and clusters (t2, on t1)
     - 7.72
     - -0.43
     - 8.90
     - -0.50
   * - RTL clock gates (t3, on t1)
     - 7.40
     - -0.75
     - 7.56
     - -1.84
   * - all three with the stride loop margin (t4, run r18)
     - 6.72
     -
     - 7.51
     -
   * - larger gates in the 1.1 GHz grade (t5, run r19)
     -
     -
     - 7.26
     - -0.25

What was found
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Finding
     - Cause and fix
   * - flow against sign-off
     - Three terms made the 1.1 GHz grade's host input gap of 5.5 ps in
       r15 (run record r16): the input delays' reference register, chosen
       after the clock tree and 3 ps off the routed mean; the router's own
       extraction; and sign-off's clock mux output slew over the arcs of
       its held inputs. Each was fixed at its cause; the flow now reads
       setup within 1.5 ps and hold within 0.6 ps of sign-off (runs r18 and
       r19).
   * - slower gates cost tree buffers
     - The LVT ICGx3 gates of t1 made the tree balance the ungated branches
       with about 100 more buffers, which took back 0.12 mW of the gates'
       saving. Sized gates and fewer, larger clusters took the tree below
       release 1.4's.
   * - stride issue loop
     - With the new gates the repair left the stride issue loop at +27.9 ps
       (1.0 GHz, t1), under its floor of 41 ps, because it stops at zero
       slack. The extra setup uncertainty held it at +48.8 ps in r18; with
       t5's larger gates the 1.0 GHz grade's loop kept only +32.3 ps
       (r19), so that grade keeps t4's gate sizes.
   * - clock slew behind ICGx3
     - ICGx3 on up to 20 registers within 50 um gave 60.4 ps at TT in the
       1.1 GHz grade (r18), over the 60 ps limit; ICGx5 above 10 registers
       gave 53.1 ps (r19).
   * - timing ECO cases
     - The planted cases of the timing ECO made the host inputs 10 ps late,
       which no longer took the 1.1 GHz grade's setup under the ECO's floor;
       they now use 20 ps.
   * - first-route overflow
     - In r20 the 1.0 GHz grade's 82 edges lay where M6 is the only
       horizontal layer: at the west data column's edges, which the reorder
       buffer's 256 write data wires cross, and at the south-west data
       macro's corners and the south band under it, which carry the tag
       allocator's wiring. Narrower M6 straps (trial t6, 5.8% more M6
       tracks) gave 96 edges; a wider south band (t7) gave 72. A change to
       the gate sizes at the tree (t8) took the same floorplan to 100, so
       the count moves by tens of edges with any change before routing
       (run record r21).
   * - case analysis hides a slew miss
     - The repair after global routing left test_mode behind one BUFx2 over
       300 um, 425 ps at SS. The flow's timer skipped the net because the
       func mode holds it constant; sign-off judges every net (trial t7).
   * - clock gate leaf wire
     - The gate size follows the register count at the tree, before the
       wire is known: two ICGx2 copies of nine registers over 49 um of the
       congested south band gave 60.0 and 58.6 ps at TT, where every other
       ICGx2 gave 50.3 ps or less (trial t7).

Figures of r21
--------------

The base of each grade is compared below with release 1.4 (run r15). Timing
is sign-off's. The earlier release run r20 of 1.5 read 6.72 and 7.26 mW,
+41.8 and +8.6 ps of setup and 82 and 73 edges at the first route (run
record r20).

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Target
     - 1.0 GHz, r15
     - 1.0 GHz, r21
     - 1.1 GHz, r15
     - 1.1 GHz, r21
   * - standard-cell power, workload run
     - 8.82 mW
     - 6.43 mW
     - 10.17 mW
     - 6.94 mW
   * - clock tree, clock gates, registers, other, leakage (mW)
     - 3.84, 0.95, 2.73, 0.71, 0.58
     - 2.98, 0.43, 1.99, 0.78, 0.25
     - 4.47, 1.25, 3.06, 0.74, 0.66
     - 3.14, 0.48, 2.23, 0.80, 0.30
   * - setup, func SS
     - +54.6 ps
     - +27.3 ps
     - +1.7 ps
     - +5.2 ps
   * - hold, func FF / shift FF
     - +6.9 / +7.1 ps
     - +6.1 / +7.4 ps
     - +6.6 / +9.4 ps
     - +6.8 / +7.8 ps
   * - core_clk insertion SS, skew outside the schedule SS
     - 210.4 ps, 26.2 ps
     - 240.5 ps, 35.8 ps
     - 229.9 ps, 25.1 ps
     - 219.5 ps, 32.5 ps
   * - L1 hit path, stride issue loop, SS
     - +138.3, +81.7 ps
     - +153.4, +44.5 ps
     - +110.7, +70.2 ps
     - +114.4, +62.4 ps
   * - register clock slew at TT
     - 32.4 ps
     - 54.9 ps
     - 35.0 ps
     - 49.5 ps
   * - hold buffers, SLVT cells
     - 4.43%, 2.45%
     - 4.71%, 0.56%
     - 4.06%, 2.69%
     - 4.41%, 0.47%
   * - static drop, worst rail
     - 1.69%
     - 1.77%
     - 1.84%
     - 1.92%
   * - power on the workload run, macros included
     - 50.85 mW
     - 48.46 mW
     - 55.16 mW
     - 51.93 mW
   * - cells placed, synthesized
     - 52,545, 39,786
     - 52,589, 40,083
     - 52,812, 40,062
     - 52,597, 40,241
   * - global-route overflow, first route / after repair
     - 78 / 66 edges
     - 72 / 66 edges
     - 158 / 142 edges
     - 103 / 71 edges
   * - spare clusters, cells, farthest row point
     - 77, 1,155, 14.06 um
     - 83, 1,245, 14.79 um
     - 80, 1,200, 13.98 um
     - 83, 1,245, 14.85 um

The standard-cell power fell by 27% and 32%. Setup in the 1.0 GHz grade fell
from +54.6 to +27.3 ps, over its +10 ps floor, and the 1.1 GHz grade's rose
from +1.7 to +5.2 ps. The slower LVT gates took the insertion delay and the
clock slew up, both inside their limits. The first route is under release
1.4's in both grades; detailed routing ended with no violation in both.


4 Release 1.4
=============

Release 1.4 adds spare cells to the base layout of both speed grades and
makes the first functional change after the base as a metal-only ECO: STATUS
bit 2, TAG_PARITY, a sticky flag of tag macro parity errors (*Guanaco-SB
interface*, section 5.3). Before it a parity error read as a miss and cleared
the way with nothing recorded, so software could not tell a failing tag macro
from a falling hit rate. The base keeps the RTL, constraints, pins, supply
grid and macro placement of release 1.3 and adds 77 (1.0 GHz) and 80
(1.1 GHz) clusters of 15 spare cells; the ECO then rewires 24 of those cells
on a copy of each grade's routed base and changes no other cell. The plan is
*Guanaco-SB specification*, sections 8.5 and 13, and its review rows E1 to E5
are in *Guanaco-SB design review*. The release run is r15, of commit
64ec74a, from a clean checkout with an empty build folder (run record r15):
``make signoff RUN_NAME=r15`` built and signed off the base and the ECO of
both grades, and ``signoff run
signoff/guanaco_sb_eco1.toml --release`` and ``signoff run
signoff/guanaco_sb_1100_eco1.toml --release`` ran on the same checkout. The
hand-off views of release 1.4 are those of the ECO layouts.

What was found
--------------

The findings below came from the builds that led to the release, and each
was fixed before r15.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Finding
     - Cause and fix
   * - kept net rebuilt by repair
     - The first ECO build of the 1.0 GHz grade found no driver named for
       u_lookup.parity_valid: post-CTS repair had rebuilt it, although the
       synthesis kept it. The kept nets now get dont_touch again after
       global placement (``flow/placed.tcl``), and ``make check-kept-nets``
       reads the routed netlist as well as the synthesized one.
   * - scan enable slew at the port registers
     - In the first 1.1 GHz spare-cell base, seven host port registers saw
       a scan_en slew of 0.343 ns against the 0.32 ns limit, because the
       port registers moved against their pins after the scan_en tree had
       been buffered. ``flow/port_registers.tcl`` now moves each scan_en
       tree buffer to the centre of its loads after the moves.
   * - flow against sign-off on host inputs
     - The flow's last timing read 2 to 5 ps better than sign-off on host
       input paths, which left one 1.1 GHz hold end at -0.09 ps at
       sign-off. The timing ECO stage after routing now mends setup that
       is within 6 ps of its margin to 8 ps, and hold within 4 ps to 5 ps
       (``flow/eco.tcl``).
   * - a single spare cell on a long wire
     - The flag's wire from the lookup to the synchronizer at the register
       port is about 230 um long. Driven by one spare inverter it reached
       the synchronizer's D with a slew of 0.53 ns against 0.32 ns. The ECO
       now puts a spare buffer about every 40 um on the two wires that cross
       the block (8 buffers in each grade).
   * - the router moves neighbours
     - The incremental route of the changed nets moved the wires of 9 other
       nets in the 1.0 GHz grade (a core_clk leaf net among them) and of 1
       in the 1.1 GHz grade, although only changed nets were opened (run
       r14). The ECO now routes its changed nets in a session of their own,
       with every other net held as a special net, and splices their wiring
       into the patched layout (run record r14_eco_route). No other net
       moves, and ``make eco-nets`` fails on any net whose wiring changed
       outside the ECO record.
   * - slew of the long ECO nets with their neighbours held
     - With the neighbours held, the router put most of the flag's reset
       net (about 130 um) on M5, and its slew at SS rose to 0.441 ns
       (1.0 GHz) and 0.351 ns (1.1 GHz). Changed nets whose pins lie more
       than 40 um apart now go on M6 and M7 at the double spacing of the
       clock rule: 0.306 and 0.296 ns in r15.
   * - name clash in the patch
     - A flag register named tag_parity in the lookup clashed with the
       function of that name in the package, so the register is
       tag_parity_seen.
   * - shared patched copy
     - Both grades applied the patches to one copy of the sources at the
       same time and could read a half-patched file. The copy is now made
       once, behind a stamp, before the grades start.

The three findings of the review of release 1.3 were dealt with as follows.
The integration notes now take every figure from the release run's reports
and views of each grade (``make integration-figures``). The 988 unpaired
registers of the 1.1 GHz routed proof in release 1.3 came from post-CTS
repair rebuilding the enable of one clock gate
(u_tag_alloc.u_request.g_slot[3].u_demand_gate) twice, once as an OAI21 and
once as an OA21 with an inverter, the same function; two of its 12 copies
took the second driver, and the copy rule, which wants one driver for all
copies of a gate, dropped every gate copy of the netlist. Tied back to one
driver, the copy rule proved the netlist, so it is not a defect, and the
routed step keeps reading clock gates as enables. The README's picture is
now the floorplan picture of the final layout (``make floorplan-picture``),
with the macros, placed cells, spare clusters and pins and no routing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - spare cells in the base
     - ``flow/spare_cells.tcl`` places clusters of 15 cells (two scan flops,
       two inverters, a buffer, two NAND2, two NOR2, AND2, OR2, AO21, OA21,
       XOR2 and a tie-low cell) in free row space after the first global
       placement, fixes them and keeps them from repair and the timing ECO.
       The spare flops take an ungated leaf of the clock of their area and
       join the scan chains of that clock.
   * - kept nets
     - u_lookup.parity_valid and u_regs.read_value[2] are kept by name in
       synthesis and from global placement on (specification, section 13.2).
   * - floorplan check
     - The project's floorplan check reports the cluster count, the
       farthest row point from a cluster, the spare flops on their chains
       and the spare cells in keep-outs, and fails on a cluster moved into
       a macro halo.
   * - ECO 1
     - ``eco/`` holds the RTL, bench and model patches, which make applies
       to a copy of the sources, the ECO scripts (rewiring, the routing
       session of the changed nets and the splice), the committed ECO
       records of both grades and the patched design files. ``make signoff`` runs
       the ECO on a copy of each grade's routed base, its final report,
       GDS and views, the project's checks on it, its proof against the
       patched RTL with a planted fault, and its sign-off configuration
       (``signoff/guanaco_sb_eco1.toml``,
       ``signoff/guanaco_sb_1100_eco1.toml``) with a frozen table against
       the base.
   * - figures of the notes
     - ``scripts/integration_figures.py`` writes the figures of the
       integration notes from the release run, and
       ``scripts/layout_picture.py`` draws the floorplan picture.

RTL changes: none in the frozen RTL. STATUS bit 2 is made by the patch
``eco/rtl.patch`` on a copy, and the bench and reference model take it by
``eco/bench.patch`` and ``eco/model.patch``.

Figures of r15
--------------

The base of each grade is compared below with release 1.3 (run r13). Timing
is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Target
     - 1.0 GHz, r13
     - 1.0 GHz, r15 base
     - 1.1 GHz, r13
     - 1.1 GHz, r15 base
   * - setup, func SS
     - +47.4 ps
     - +54.6 ps
     - +10.9 ps
     - +1.7 ps
   * - hold, func FF / shift FF
     - +8.9 / +6.8 ps
     - +6.9 / +7.1 ps
     - +4.1 / +9.1 ps
     - +6.6 / +9.4 ps
   * - core_clk insertion SS, skew outside the schedule SS
     - 218.7 ps, 20.4 ps
     - 210.4 ps, 26.2 ps
     - 213.4 ps, 30.6 ps
     - 229.9 ps, 25.1 ps
   * - hold buffers, SLVT cells
     - 4.65%, 2.30%
     - 4.43%, 2.45%
     - 3.53%, 2.47%
     - 4.06%, 2.69%
   * - starting and final utilization
     - 52.0%, 59.7%
     - 52.0%, 60.2%
     - 52.1%, 59.5%
     - 52.1%, 60.6%
   * - static drop VDD / VSS
     - 1.69% / 1.49%
     - 1.69% / 1.49%
     - 1.83% / 1.62%
     - 1.84% / 1.62%
   * - power on the workload run
     - 50.11 mW
     - 50.85 mW
     - 53.94 mW
     - 55.16 mW
   * - cells placed, synthesized
     - 51,179, 39,689
     - 52,545, 39,786
     - 50,304, 40,065
     - 52,812, 40,062
   * - global-route overflow, first route / after repair
     - 114 / 72 edges
     - 78 / 66 edges
     - 187 / 138 edges
     - 158 / 142 edges
   * - spare clusters, cells, farthest row point
     - none
     - 77, 1,155, 14.06 um
     - none
     - 80, 1,200, 13.98 um

The spare cells count in the placed cells, the cell area and the
utilization, and not as hold buffers. Both grades' setup moved with the new
placement: the 1.0 GHz grade's worst path is now a tag macro read into the
victim way (+54.6 ps), and the 1.1 GHz grade's a host_rsp_data input into the
fill register (+1.7 ps), which is within the flow-to-sign-off gap above and
is the thinnest margin of the release. The overflow at the first route fell
in both grades, and after repair it fell in the 1.0 GHz grade and rose by 4
edges in the 1.1 GHz grade; detailed routing ended with no violation in both.

The ECO of each grade reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz, ECO 1
     - 1.1 GHz, ECO 1
   * - spare cells used
     - 24 (flag spare_04_dff0)
     - 24 (flag spare_24_dff0)
   * - nets rerouted: new, gained a pin, lost a pin
     - 47: 21, 13, 13
     - 47: 21, 13, 13
   * - cells added, moved, removed, resized; base layers, pins, clock tree
     - none; kept
     - none; kept
   * - setup, func SS
     - +54.6 ps
     - +1.5 ps
   * - hold, func FF / shift FF
     - +6.9 / +6.6 ps
     - +6.9 / +9.4 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.306 ns, the flag's reset NOR2
     - 0.296 ns, the flag's reset NOR2
   * - flag to the first synchronizer stage (set_max_delay of one core period)
     - met
     - met
   * - wire length
     - 589.4 mm (base 588.6 mm)
     - 649.7 mm (base 649.0 mm)
   * - power on the workload run
     - 50.85 mW
     - 55.16 mW

The ECO took 0.2 ps from the 1.1 GHz grade's worst setup path, and added
0.8 mm of wire in the 1.0 GHz grade and 0.7 mm in the 1.1 GHz grade. The
synchronizer's first stage is the one new crossing, listed in each ECO
configuration and passed by sign-off's crossing check. The patched bench,
the scan flush through every chain and the four-state reset simulation passed
on the ECO netlists, and the proof of each routed ECO netlist against the
patched RTL found them equivalent and found the planted AND2.

5 Release 1.3
=============

Release 1.3 adds a second speed grade of the block, with core_clk at 1.1 GHz
(0.909 ns), for a host controller at DDR5-8800 and 1:4, in the same channel
slot of the chip: the same die, the same pin positions, the same supply grid
and the same macro placement. Every other target holds as for the 1.0 GHz
grade, which stays built and signed off. Both grades build from the RTL of
release 1.2, unchanged, and from one set of constraints; the grade's plan is
*Guanaco-SB specification*, section 12, and its review rows G1 to G5 are in
*Guanaco-SB design review*. The release run is r13, of commit 91734b6, from
a clean checkout with an empty build folder (run record r13): ``make
signoff RUN_NAME=r13`` built and signed off both grades, and ``signoff run
signoff/guanaco_sb.toml --release`` and ``signoff run
signoff/guanaco_sb_1100.toml --release`` ran on the same checkout.

What was found
--------------

The grade's trial (run r12) placed and routed the release 1.2 RTL at
0.909 ns with nothing else changed. Its only misses were host port paths:
host_req_ready into the request head (-44.9 ps placed, -25.5 ps routed,
44 endpoints at sign-off, worst -23.7 ps), the head flops' outputs at
placement (-71.7 ps) and one host input (-3.7 ps routed). The plan's
estimates for the internal paths did not hold: the distance configuration
path met with +32.0 ps, the stride issue loop with +49.6 ps and the L1 hit
path with +138.0 ps after routing, against the estimates of -35, -11.5 and
+55 ps. No report therefore asked for an RTL change or a clock offset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Reason and effect
   * - one constraint set
     - ``CORE_PERIOD_PS`` sets the core period of ``constraints/func.sdc`` and
       ``constraints/shift.sdc``, once for each grade in the vars of its
       sign-off configuration's modes; the shift mode's reset bound, which
       was written as 1000 ps, now follows it too. The SDC stops if it is
       unset.
   * - the grade's build
     - ``design_1100.json``, ``signoff/guanaco_sb_1100.toml``, the locked
       ``signoff/guanaco_sb_1100.limits.toml``, ``flow/skew_schedule_1100.tsv``
       (no offset) and ``make GRADE=1100`` into ``build/grade_1100`` with the
       flow variant ``grade_1100``; ``make signoff`` builds and signs off both
       grades side by side.
   * - frozen pins
     - The trial's pin placer had moved pins by up to 11 um. Every pin now
       keeps its release 1.2 position in both grades
       (``flow/pin_placement.tcl``, generated by the pin placement of r11).
   * - port registers against their pins
     - After global placement each host input's registers and each host
       output's register move to their pin's height at the west edge
       (``flow/port_registers.tcl``); the request head flops, their enable
       and refill multiplexers and the second entry form one block at the
       host_req_ready pin.
   * - enable gate copies
     - The gate from host_req_ready to the head's enables, and its
       inverter, are copied for each four rows of the head block
       (``flow/head_enable.tcl``), so that ready reaches every head
       multiplexer through the same two stages. Worst ready path: -56.4 ps
       with one gate, +10.9 ps at sign-off with the copies.
   * - timing ECO after routing
     - ``flow/eco.tcl`` extracts the routed wires and, where an end misses,
       sizes the failing paths' cells (SLVT allowed for them), reroutes their
       nets and lists each changed cell. In a step before the last it
       mended -6.6 ps with two cells; in r13 neither grade missed after
       routing, so it changed no cell.
   * - checks
     - ``make check-placed-paths``: failing endpoints by class and, for each
       request bit, the ready input path plus the data output path at
       placement (at most 458 ps at 0.909 ns), with a planted fault; the
       clock check prints the port registers' mean against the mean over
       all core_clk registers. ``make ci`` adds the grade through
       placement.
   * - equivalence
     - The routed netlist of the 1.1 GHz grade left 988 registers without a
       partner under the clock gate copy rule alone (exit 2, no difference
       found). The routed step now reads the library clock gates as
       enables; both grades prove equivalent, and a gate turned from AND to
       OR is still found.

RTL changes: none, so the RTL freeze has no exception. The configuration
path fix and the issue-loop logic of the plan (specification, section 12)
were not made, because the grade's reports did not ask for them: both paths
met in the trial and in r13.

Figures of r13
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - setup, func SS (sign-off)
     - +47.4 ps (release 1.2: +56.1 ps)
     - +10.9 ps
   * - hold, func FF / shift FF (sign-off)
     - +8.9 / +6.8 ps
     - +4.1 / +9.1 ps
   * - insertion, skew outside the schedule (SS)
     - 218.7 ps, 20.4 ps
     - 213.4 ps, 30.6 ps
   * - hold buffers, SLVT cells
     - 4.65%, 2.30%
     - 3.53%, 2.47%
   * - static drop VDD / VSS
     - 1.69% / 1.49%
     - 1.83% / 1.62%
   * - power on the workload run
     - 50.11 mW
     - 53.94 mW
   * - throughput, host and emulator
     - 2.000, 4.000
     - 2.000, 4.000
   * - global-route overflow, first route / after repair
     - 114 / 72 edges (release 1.2: 53 / 32)
     - 187 / 138 edges

Every own check passed in both grades and every planted fault failed. The
1.0 GHz grade's figures changed with the new layout of the port registers:
setup lost 8.7 ps on the distance configuration path, hold buffers rose by
one point, and the global-route overflow doubled, from cells packed at the
west pins; detailed routing still ended with no violation, and the overflow
stays a row of the project's own in ``signoff/pending``.

6 Release 1.2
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

7 Release 1.1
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

8 Release 1.0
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

9 Contents
==========

Every view is built from a clean checkout by ``make signoff``, which runs the
flow to GDS, ``make handoff`` and the project checks for both speed grades
and the wide derivative. The derivative's views come under the same names
into ``build/wide/handoff/`` (``make handoff GRADE=wide``), its schedule is
``doc/skew_achieved_wide.tsv`` and its port tables, against the 1.0 GHz
grade's arrivals, ``doc/port_timing_wide.inc``.
``make handoff`` alone writes the views of an existing routed layout into
``build/handoff/`` (1.0 GHz grade); ``make handoff GRADE=1100`` writes the
1.1 GHz grade's views under the same names into
``build/grade_1100/handoff/``, its achieved schedule to
``build/grade_1100/checks/skew_achieved.tsv`` (committed as
``doc/skew_achieved_1100.tsv``) and its port tables to
``doc/port_timing_1100.inc`` (``make port-timing GRADE=1100``). In the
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

10 Known limits
===============

The limits known at run r21 are listed below. Figures name the run that made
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
       5%, the L1 hit path slack (+153.4 ps at 1.0 GHz and +114.4 ps at
       1.1 GHz, SS, r21), the macro power (42.03 mW of 48.46 mW and
       44.99 mW of 51.93 mW at SS, r21) and the static drop.
   * - DRC and LVS
     - The DRC deck ran on 69 of the 345 windows of the die, and DRCMARKS
       markers in rules that stock ASAP7 blocks also break were not judged
       (r21). The kit has no LVS deck and no antenna rules, so LVS traced the
       metal and vias of the GDS to the cell pins without extracting devices.
   * - equivalence
     - The routed netlist was compared with scan_en and test_mode at 0, and
       scan_out was not compared. The scan path is covered by the scan flush
       simulation instead. Sign-off's own compare against the RTL leaves 12
       points (u_tag_alloc.free_count[2:0] and 9 more) to random runs (r08).
       The project's proof covers them: the placed netlist against the RTL
       with free registers, then the routed netlist against the placed one
       register by register, where the copies of a clock gate are taken to
       power up alike and, since release 1.3, the library clock gates are
       read as enables (r13, both grades). A direct proof of the routed
       netlist against the RTL ran out of its 15-minute budget on those
       copies (r10).
   * - parasitics
     - The kit has one set of extraction rules, so the three parasitic files
       carry the same wire capacitance, and the corners differ in their cells
       only.
   * - global-route overflow
     - Gcell edges over the router's adjusted capacity after the first
       global route and after repair: 72 and 66 in the 1.0 GHz grade, 103
       and 71 in the 1.1 GHz grade (r21), each by one or two tracks with
       free tracks left; detailed routing ended with no violation in both.
       Both are under release 1.4's 78 and 158 (r15), but the count moves
       by tens of edges with any change before routing: a change of gate
       sizes at the tree took the 1.0 GHz grade to 100 (run record r21,
       trial t8), and the power trials gave 82 to 118 on the earlier
       floorplan (run record r17). What is left lies where M6 is the only
       horizontal layer, at the west data column's edges and beside the
       south-west data macro.
   * - thin margins
     - The 1.1 GHz grade's worst setup at SS is +5.2 ps, against its
       +1.5 ps floor, and its hold at FF +6.8 ps; the 1.0 GHz grade's hold
       at FF is +6.1 ps, against the 5 ps floor (r21). The 1.0 GHz grade's
       register clock slew at TT is 54.9 ps after the timing ECO gave two
       clock gates the next size (60.0 ps before, run record r21).
       The flow reads setup within 1.5 ps and hold within 0.8 ps of sign-off
       (run record r16). A chip that times the block flat should expect 4 to
       6 ps less hold inside the block than the block alone shows.
   * - stride issue loop
     - The loop keeps its floor through a repair margin, not a constraint:
       its registers take 50 ps of extra setup uncertainty in the repair
       after the clock tree. It ended at +44.5 ps at 1.0 GHz (r21, floor
       41 ps), but a trial with larger clock gates ended at +32.3 ps (r19),
       and the loss after the repair was not traced.
   * - port tables
     - The port tables count each port from the grade's mean clock arrival
       with the 5% derates, as a chip timer reads the views. Sign-off counts
       from one register's arrival, which at SS lies up to about 16 ps from
       the mean, so on that term alone the tables read a few ps more
       generously than sign-off (r15 views).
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
   * - spare flop arrivals
     - The final report accepts a spare flop whose clock arrival lies up to
       5 ps outside the spread of its clock's registers. In r21 every spare
       flop of both grades lies inside its clock's spread.
   * - parity run
     - The parity run flips a tag macro's parity once, at 6,000 ns; sign-off's
       bench runs it once, and its gate-level check from three random start
       states and from all ones. The lag of STATUS bit 2 after each reset is
       checked in every run that applies a reset.
   * - surviving mutants
     - Mutants 27, 96 and 106 survive the testbench (specification, section
       11.4.1); 106, a prefetch fill with an error leaving its way pending,
       needs a run that the locked testbench does not make.
