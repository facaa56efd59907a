..
   ==========================================================================
   design_review.rst : review findings, fixes and their coverage
   ==========================================================================

===============
Design review
===============

The architecture in *Guanaco-SB specification* was reviewed against the
requirements of the block by working concrete cases through it step by step and
recomputing its budgets. Each row below is a case that failed, with its
severity, the fix now in the specification or the reason for none, and the test
or run that covers it. Rows DR-1 to DR-12 come from the first round, rows C1 to
C4 from a second round of cases through the lookup pipeline and the prefetcher,
and rows C5 and C6 from the protocol models. Rows C1 to C6 give the fix in the
form that the RTL takes. Rows AR-1 to AR-6 come from a later round, which
reviewed the changes made to the architecture during RTL design. The protocol
models sb_messages and sb_lookup_pipeline are run by ``make model``. Later
changes to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A prefetched line used the single tag port three times (candidate
       lookup, pending mark, fill write), which held the host stream to one
       line per three core cycles.
     - high
     - Valid and pending bits are flops. The tag is written once, at issue, and
       two issue writes to different ways can share a cycle, so a prefetched
       line costs about 1.67 tag port cycles (AR-6). Fills do not write a tag
       macro.
     - workload run, host_cycles_per_line at most 2.0 with demand reads mixed
       in
   * - DR-2
     - A fill wrote the data macros in the cycle in which an L1 hit drove their
       address, and a demand fill met an L3 hit write on the reorder buffer.
     - high
     - One-line fill buffer. A fill writes only in a cycle in which the
       pipeline does not drive the macro, and host_rsp_ready stays high.
     - workload run with demand hits during a full-rate fill burst, and an
       assertion in the design that no macro port has two users in a cycle
   * - DR-3
     - The emulator wrote line A while a prefetch of A was in flight, then read
       A. The read matched the poisoned in-flight entry and returned the line
       from before the write. A host invalidate gave the same result.
     - high
     - A poisoned entry leaves the line match, so the read takes a new tag and
       its host read follows the write. Poison only stops the cache write.
     - sb_messages model, and its counterexample as a case of the coherence
       run
   * - DR-4
     - A host invalidate of A read the tags one cycle before the fill of A was
       installed, missed, and the stale line stayed valid.
     - high
     - The tag is written at issue, so the invalidate matches the pending way
       and clears it. A fill whose way is no longer pending is dropped, and a
       clear and a fill in one cycle leave the way invalid.
     - sb_lookup_pipeline model, and coherence run cases with the invalidate
       in each cycle from L0 to L3 relative to the fill
   * - DR-5
     - A restart table keyed on an 8-bit history of stride hits could not tell
       the restart of a loop from the middle of any run longer than eight
       lines.
     - medium
     - The table is keyed on the stream's run of reads trained since its last
       mispredict or restart, stored at the mispredict, and predicts the
       restart when the run reaches it (loops up to 255 lines).
     - streams run, a stream looping over 100 lines with prefetch coverage
       printed
   * - DR-6
     - Counting the 650 ps output delay from the clock port left the host
       output registers 80 to 130 ps short.
     - medium
     - No change. Port delays count from the mean register arrival, the clock
       tree of the chip balances the insertion delay of the block, and port
       registers must stay within 30 ps of the mean, so an early port group is
       not allowed. The specification derives the 320 ps internal budget,
       which the host outputs meet straight from the head register of the
       host request output queue.
     - sign-off setup on host outputs in func at SS
   * - DR-7
     - Prefetches could hold all 64 tags. A demand hit, which needs a reorder
       buffer entry, or a miss then waited up to a host round trip, and a miss
       could sit behind 63 prefetch reads, beyond the time allowed for a host
       fetch.
     - high
     - Prefetch tags are capped by PF_TAG_CAP (default 32), four tags are kept
       for demand reads, and demand requests go ahead of prefetch reads on the
       host channel.
     - host_faults run, a host pause followed by a full burst, with all demand
       reads answered on time and without error
   * - DR-8
     - A prefetch answered with host_rsp_error was written into the cache and
       later returned without error.
     - high
     - A response with an error does not enter the cache, and a demand read
       waiting on it is answered with emu_rsp_error.
     - host_faults run, host errors on prefetch and demand tags
   * - DR-9
     - A core reset zeroed the core side of the request queue while emu_clk was
       stopped and the emulator side kept its write pointer, and the core sent
       five old writes to the host again.
     - high
     - The queue is flushed by catching up to the synchronized write pointer.
       Each side ignores the pointer of the other while its ready flag is low
       and for two cycles after. Reset lengths count the clock of their domain
       only, and lost requests are counted in LOST.
     - reset_core run, emu_clk stopped across a core reset
   * - DR-10
     - After an emulation reset alone, reads from before it stayed alive in the
       core. When the count restarted, an old line could pass the stamp check
       or overwrite the slot of a later read, and the run did not replay bit
       for bit.
     - high
     - The core discards the reads from before the reset and clears both slot
       stamps before it acknowledges, the link waits for the acknowledgement,
       the Gray count is ignored while the link is not ready, and each read in
       its window gets a slot write with data or error.
     - reset_emu run, rst_emu_n in mid-traffic and a read in the first cycle
       after
   * - DR-11
     - Holding each lookup whose set had a pending way made a hit wait a whole
       host round trip in about half of the cases under prefetch load.
     - high
     - The set interlock covers only updates inside the pipeline (extended by
       C1). Pending flops keep the victim way out of hits, and a set with four
       pending ways drops the candidate.
     - assertion in the design that a hit reaches the reorder buffer within
       six core cycles, exercised by the workload run
   * - DR-12
     - A scan chain step into a group clocked 60 ps later missed shift hold by
       about 20 ps at SS and FF, because lockup latches were placed only on
       steps into earlier groups.
     - medium
     - A lockup latch is placed where a chain enters a later-clocked group.
     - sign-off hold in shift mode at FF, and the scan flush simulation
   * - C1
     - A read directly behind a write of the same line compared the tags in L1
       before the write cleared the way in L2, and returned the old data,
       because the set interlock covered only tag writes.
     - high
     - The set interlock holds an operation at L0 while an older operation of
       its set is in L1 to L3. Every operation counts except a demand read
       that has hit at L2 with no parity error in its set.
     - sb_lookup_pipeline model, coherence run, and the interlock run, in
       which a host invalidate meets a read, a write and a prefetch candidate
       of its line at each distance from 0 to 3 in both orders. The planted
       fault interlock_without_invalidates fails that run.
   * - C2
     - A fill completed between the in-flight match in L1 and the attach in
       L2, and left the read attached to a tag that had already been freed.
     - high
     - A read that matches a tag at L1 waits on it. When that fill completes
       in the read's L2 cycle, the read still attaches, the fill writes the
       reorder buffer for it, and the read enters the replay scheduler queue
       in that cycle, so the tag is not freed under it. No read is retried.
     - sb_lookup_pipeline model (FIX_ATTACH_ON_FILL), assertions
       attach_in_flight and attach_held, coherence run
   * - C3
     - A tag parity error on a pending way cleared the way but left its
       in-flight entry live. When the way was reused, the old fill stored the
       data of another line as valid.
     - high
     - The parity error also poisons the in-flight entry that owns that set
       and way, in the L2 cycle that clears the way.
     - parity run, sb_lookup_pipeline model
   * - C4
     - Nothing lowered the count issued ahead, so each stream reached
       PF_DISTANCE and stopped prefetching.
     - medium
     - Training lowers the count on each correctly predicted demand read. A new
       stride or a restart reloads the next prefetch line and clears the count.
       When issue and training update one entry in the same cycle, the
       training reload wins and the issue is not counted. A training update of
       the stream in the issue register is forwarded into it.
     - streams run, recovery of the count issued ahead
   * - C5
     - A demand read of A attached to a prefetch of A whose host header was
       still queued. A later demand write of A went ahead of that header, and
       the read returned the written data.
     - high
     - The attach moves the prefetch header to the tail of the demand queue,
       with header bit 55 kept at 1.
     - sb_messages model, coherence run
   * - C6
     - While the host held its responses, a demand read found no free tag at
       L2 and had no way to continue.
     - high
     - A demand read enters L0 only when a tag, a replay scheduler entry and a
       demand queue slot are reserved for it, so it waits at L0.
     - host_faults run, host pause followed by a full burst. The
       sb_lookup_pipeline model checks only an earlier form, which returned
       the read to L0.
   * - AR-1
     - A run of host invalidates to one set held a demand read of that set at
       the request queue head without limit. Each invalidate that had waited
       a cycle went ahead of the head, and the head then met the set
       interlock of that invalidate.
     - medium
     - A taken invalidate goes ahead only of requests that reach the queue
       output after it was taken, and lets the request already there go
       first. A demand read then waits for at most one invalidate and the set
       interlock.
     - assertions invalidate_behind_head and invalidate_not_passed, coherence
       run (200 invalidates of the set around a read of a cached line)
   * - AR-2
     - A read whose demand tag completed its fill in the read's L1 or L2 cycle
       went through the retry register, missed, because demand lines are not
       cached, and fetched the line again. The second fetch could be late, so
       the read was answered with error although the first response had
       arrived in time.
     - medium
     - The read attaches to the matched tag and the fill writes the reorder
       buffer for it (C2). The retry register is removed.
     - assertions attach_in_flight and attach_held, sb_lookup_pipeline model
       (FIX_ATTACH_ON_FILL). The coherence run reaches this race.
   * - AR-3
     - A retried read that then hit reached the reorder buffer eight cycles
       after its first L0 cycle, beyond the limit of six.
     - low to medium
     - Removed with the retry register (AR-2). Every demand read passes L0
       once, and the six cycles count from that pass.
     - assertions read_from_queue and hit_within_six, coherence run (prefetch
       fill swept over -3 to +3 cycles of the read's lookup)
   * - AR-4
     - *Guanaco-SB interface*, section 3.1, said that the request queue is
       never full while the core runs. It fills while the host request
       channel is stalled or reads wait for admission to L0.
     - low
     - Wording corrected in the interface. No design change.
     - wording only
   * - AR-5
     - After PF_TAG_CAP was lowered, prefetch reads still held more tags than
       the new cap, which *Guanaco-SB interface*, section 4.1, ruled out.
     - low
     - Wording corrected in both documents. Prefetches take no new tag while
       at or above the cap, and lowering the cap takes no tag back.
     - wording only
   * - AR-6
     - A prefetched line was given as 1.5 tag port cycles. Under a full
       candidate stream L0 runs the pattern P P T P T (candidate lookup, tag
       write), three lines in five cycles, about 1.67 cycles each.
     - low
     - Wording corrected in the specification and in DR-1. The host rate of
       one line per two core cycles still holds.
     - workload run, host_cycles_per_line at most 2.0

Two points were noted without a failing case. The hit path may close at SS with
no clock offset, so offsets are set from the trial paths only where a path
needs them. The main clock tree is held to 250 ps so that late groups fit under
the insertion limit of 350 ps.

Review of the 1.1 GHz speed grade
=================================

The plan of the 1.1 GHz grade (core_clk 0.909 ns, *Guanaco-SB specification*,
section 12) was reviewed against its budgets and across the two grades. Each
row gives the failing case, the fix, and the test or run that covers it, with
its result. The figures are those of release run r13 (both grades from one
clean checkout) unless a row names the trial r12.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - G1
     - Clock offsets cannot close the stride issue loop: its worst paths
       start and end on one flop (the count ahead through the distance
       compare and the keep multiplexer, the next line through the stride
       adder, the last index through the lowest-set pick), and an offset
       moves launch and capture alike. The plan estimated -11.5 ps at SS.
     - high
     - No offset is used for the loop. The trial r12 found the loop closed
       on the RTL of release 1.2 by the flow's cell choice (+49.6 ps routed
       at 0.909 ns), so no logic change was needed; SLVT stays at
       about 2.5% of cells.
     - The grade's placed and routed timing with the loop's endpoints: the
       clock check's stride issue loop slack (+34.0 ps routed at SS in
       r13), the issue loop endpoints of ``make check-routed-paths`` (none
       within 100 ps of setup), and the bench's stream runs unchanged at
       0.909 ns in sign-off. Met.
   * - G2
     - host_req_ready cannot be registered (a registered ready repeats a
       beat or halves the rate), and an offset on the head flops only moves
       margin between the ready input and the data outputs. The trial r12
       missed by 25.5 ps routed (44.9 ps placed) on ready into the head.
     - high
     - host_req_ready stays one gate ahead of the head enable. The head
       flops, their enable and refill multiplexers and the second entry
       form one block against the west edge at the host_req_ready pin
       (``flow/port_registers.tcl``), and the enable gate and its inverter
       are copied for each four rows of the block, which gives a balanced
       two-stage enable tree (``flow/head_enable.tcl``).
     - ``make check-placed-paths GRADE=1100``: each bit's ready input path
       plus data output path at most 458 ps at placement (worst 434.1 ps,
       host_req_data[60]), failing on a head flop moved to the east edge
       (556.0 ps in the trial layout, 726.6 ps in r13); sign-off setup on
       the host ports at SS (worst of the grade: +10.9 ps, host_req_ready
       into the head flop of host_req_data[14]; host outputs +46.4 ps); the
       bench's throughput figure at 0.909 ns (2.000 core cycles per line).
       Met.
   * - G3
     - Port-register offsets cannot rescue host inputs: a late capture at
       SS is paid back by FF hold buffers, so setup gains about 3 ps
       whatever the offset. The trial r12 missed by 3.7 ps on
       host_rsp_data into the fill register.
     - high
     - Port registers stay at the mean arrival (+2.7 ps SS, -0.7 ps FF
       against all core_clk registers). Every host input register and
       every host output register is moved against its pin after global
       placement; the FF hold buffers that short input paths then need
       count in the 10% budget.
     - Sign-off setup at SS and hold at FF on the host ports (hold at FF
       +4.1 ps, host_inv_line[11], the worst of the grade; host inputs
       +14.6 ps setup in the project's routed path check), the cell-mix
       check's hold buffer share (3.53% of cell area). Met.
   * - G4
     - An offset on the stride table (3,392 of about 11,000 core_clk flops)
       moves the mean arrival that every host port budget counts from.
     - medium
     - No offset was needed (G1, and the L1 hit path met with +106.2 ps),
       so the grade's schedule (``flow/skew_schedule_1100.tsv``) holds
       none. An offset would be allowed only on small groups.
     - The clock check prints, per grade, the port registers' mean against
       the mean over all 11,842 core_clk registers (+2.7 ps SS, -0.7 ps
       FF), each group's target and achieved arrival at SS and FF (within
       4 ps of 0), insertion (213.4 ps) and skew outside the schedule
       (30.6 ps SS, 23.0 ps FF). Met.
   * - G5
     - The grade's sign-off runs the bench at 0.909 ns, where the bench of
       release 1.1 failed its coherence and interlock runs.
     - high (sequencing)
     - The grade follows release 1.2, whose bench holds at every period and
       phase; that bench and its reference model are locked for the grade.
     - Sign-off's bench, coverage, mutant and gate-level checks of
       ``signoff/guanaco_sb_1100.toml`` with the locked files (release run
       r13). Met.

Checked without a failure in the review: the host budget arithmetic (259 ps
a cycle, 229 ps after the setup uncertainty), the replay window's margin at
0.909 ns, the crossing bounds that follow the core period, the static drop
(about 1.9%), insertion with a 40 ps group under 350 ps, and the lockup
rule. The trial r12 also showed that the plan's estimates for the distance
configuration path (-35 ps) and the stride issue loop (-11.5 ps) did not
hold: both met after routing with no change (+32.0 ps and +49.6 ps), so the
RTL of release 1.2 was kept.


Review of spare cells and the first metal-only ECO
==================================================

The plan of the spare cells and of ECO 1 (*Guanaco-SB specification*,
section 13) was reviewed for failures in ordinary operation, at limits and
mode changes, and against its budgets. The table gives each failing case,
the fix, and the test or run that covers it, with its result in release run
r15 (both grades from one clean checkout) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - E1
     - Every register group is clock-gated. An ECO flop hung on the
       nearest leaf may sit behind the gate of one configuration register,
       which pulses only when that register is written: the synchronizer
       then sees no edge after a parity error, and a gated core leaf misses
       the one-cycle parity strobe and the clear in reset.
     - high
     - Spare flops are clocked in the base from an ungated leaf of the
       domain of their area (cfg_clk at the register port, emu_clk at the
       emulator link, core_clk elsewhere), and the clock tree balances them
       at zero offset. The ECO changes no clock net.
     - The ECO sign-off's frozen check keeps the clock tree of the base
       (clock_tree: 0 changes in both grades); the final report checks each
       spare flop's arrival against its clock's registers (every spare flop
       inside its clock's spread at SS and FF; in the 1.1 GHz grade the
       earliest cfg_clk spare flop 0.8 ps before the earliest register, inside
       the 5 ps tolerance); the patched parity run reads STATUS bit 2 as 1
       with no register write between the flip and the read, on the RTL and on
       the ECO netlists in sign-off's bench and gate-level checks (the bench
       12 of 12, the gate-level runs 24 of 24 in each grade). Met.
   * - E2
     - STATUS read just after a core reset. The sticky flag clears about
       3 ns into the reset, but the second synchronizer stage shows 0 only
       at the third cfg_clk edge, so the first reads after a reset return
       bit 2 = 1; with cfg_clk stopped in the reset, whatever its length.
     - medium
     - The register map (*Guanaco-SB interface*, section 5.3) states that
       bit 2 follows the core flag from the third cfg_clk edge, after a
       parity error and after a core reset.
     - The patched bench reads STATUS in the first cfg_clk cycle after each
       reset of every run and checks bit 2 against that lag; the parity run
       checks 0 before the flip, 1 from the third edge after the error and 0
       from the third edge after the core reset. ``make sim-eco`` (24 of 24
       runs at 1.0 and 0.909 ns) and sign-off's bench of each ECO
       configuration; the planted faults ``eco_flag_never_set``,
       ``eco_flag_kept_in_reset`` and ``eco_status_first_stage`` each fail the
       parity run (``make sim-eco-faults``). Met.
   * - E3
     - Flat synthesis can merge the combinational parity strobe into the
       hit and clear logic, and rebuilding it from spares takes about
       26 XOR2 a way, more than all clusters hold. The read strobe and the
       select of read data bit 2 can vanish alike.
     - high
     - The ECO taps registers where it can. Two nets are kept by name in
       the base synthesis (u_lookup.parity_valid, u_regs.read_value[2];
       specification, section 13.2) and held with dont_touch from global
       placement on; the base build stops if one is missing. The STATUS
       decode is rebuilt from reg_addr with six spare gates, so no strobe
       or select is kept.
     - ``make check-kept-nets`` on the synthesized and routed netlists of both
       grades, and ``check-kept-nets-bad``, which must fail with read_value[2]
       merged into its load (both nets found in the synthesized, base and ECO
       netlists of both grades; the merged case fails on read_value[2]); the
       ECO proof ``make eco-equiv`` of each grade against the patched RTL,
       with a planted AND2 in place of the read OR2 that must fail (both steps
       EQUIVALENT in both grades; the planted gate fails the routed step).
       Met. The kept-net hold after global placement was added when the first
       ECO build of the 1.0 GHz grade found parity_valid's driver rebuilt by
       post-CTS repair.
   * - E4
     - Non-scan ECO flops leave stuck-at faults on the new set, reset and
       read logic untested.
     - medium
     - The spare flops are the design's scan flops (SDFH), stitched by
       location into the chains of their clock; the ECO rewires only their
       D pin and adds loads on their output.
     - The scan flush through every chain on the ECO netlist of both grades
       (``make eco-checks``, 15,209 scan flops on 16 chains, flushed with no
       mismatch); the floorplan check's chain figures with the spare flops in
       them (154 and 160 spare flops each on a chain of its own clock, none
       off one). Met.
   * - E5
     - About 22,000 um2 of rows with no point more than 15 um from a
       cluster needs at least 50 clusters on a square grid, but 1% of the
       cells makes only 29 to 36 clusters.
     - medium
     - The count follows from the grid (specification, section 8.5):
       clusters of 15 cells on a pitch derived from the 15 um reach, more
       around the register port and the lookup.
     - The flow's spare-cell list and the floorplan check's largest distance
       from a row point to a cluster (77 and 80 clusters of 15 cells; farthest
       row point 14.06 and 13.98 um, against about 15 um). Met.

The review of release 1.3 gave three further findings, each dealt with in
release 1.4 as the table lists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - What was done
   * - The integration notes gave run r08's figures for the 1.0 GHz grade in
       sections 1 to 10.
     - Every figure of *Guanaco-SB integration notes* is now generated
       from the release run's reports, checks and views for each grade
       (``scripts/integration_figures.py``, ``make integration-figures``),
       and names that run. Release 1.4's notes describe the ECO layouts,
       which are the hand-off views.
   * - The proof of the 1.1 GHz routed netlist left 988 registers without a
       partner under the clock gate copy rule, with no cause found.
     - Post-CTS repair had rebuilt the enable of one clock gate
       (u_tag_alloc.u_request.g_slot[3].u_demand_gate) twice, once as an
       OAI21 and once as an OA21 with an inverter, the same function, and
       two of its 12 copies took the second driver. The pairing rule wants
       one driver for all copies of a gate, so it dropped every copy of the
       netlist. With those two copies tied back to the first driver the
       copy rule proved the netlist, so the two netlists do not differ
       there, and the step keeps reading clock gates as enables, which
       finds a planted inverted enable. The cause is written in the flow
       tools' notes and the release note.
   * - The routed pictures show a wash of signal wires, so the floorplan
       cannot be read from them.
     - ``make floorplan-picture`` draws the macros, the placed cells with
       the spare clusters marked, and the pins from the final DEF, without
       the routing (``runs/floorplan.png``, run r15). The routed pictures
       stay in the run records.

Review of the low-power re-spin
===============================

The plan of release 1.5 (*Guanaco-SB specification*, sections 8.4 and 9,
and the power target) was reviewed against its budgets and the margins that
the block hands off. The table gives each failing case, the fix, and the test
or run that covers it, with its result in release run r21 (both grades from
one clean checkout) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - L1
     - Moving the core_clk tree from SLVT to LVT adds about 40 ps of
       insertion delay, which takes the main register tree to about 250 ps
       at 1.0 GHz and 270 ps at 1.1 GHz, over the 250 ps bound, and costs
       the host ports about 4 ps of setup under OCV, which the 1.1 GHz
       grade's +1.5 ps does not have.
     - high
     - The tree's buffers and inverters stay SLVT in both grades. Only the
       clock gates and their copies stay LVT, where each is the last stage
       before its registers, and the flow's trials costed them first
       (run record r17).
     - The project's clock check and sign-off's host port slack of each
       trial (run record r17) and of r21: insertion delay at SS |L1-ins|,
       worst setup at SS |L1-setup|. Met.
   * - L2
     - The timing ECO decided its hold pass from hold read before its
       setup pass, which can speed up hold buffers, and repaired to +5 ps
       by the flow's timer, which read FF hold up to 6 ps better than
       sign-off.
     - high
     - The stage times hold again after its setup pass and repairs it in
       func and shift to 5 ps plus the measured gap (1 ps), on OpenROAD's
       extraction with the port budgets read again, as sign-off times them
       (run record r16). Hold buffers and cells that a leakage step raised
       are kept from the setup pass, and the stage fails if one of them
       ends on a faster threshold.
     - The stage changed |L2-cells| cells, and hold at FF at sign-off
       is |L2-hold|. ``make timing-eco-cases`` (in ``make signoff`` of the
       1.1 GHz grade): a hold buffer sped up between the passes is repaired
       by the second hold pass, the guarded buffers keep their masters, and
       the unguarded case fails as planted. Met.
   * - L3
     - With the patches in the sources, the patched-copy bench fails to
       apply the RTL patch, the three faults of bit 2 run only there, the
       flag's synchronizer has its crossing entry only in the ECO
       configurations, and the figure and port-table scripts read the ECO's
       reports.
     - high
     - The patches, the patched-copy bench target and ECO 1's scripts and
       configurations left the build together (commit 1ff567b); the three
       faults are RTL faults; both grades list u_lookup.tag_parity_seen as a
       synchroniser crossing; the scripts read the base layouts.
     - CI on commit 1ff567b: CI PASS, 12 steps, the nine planted RTL faults
       failing at 1.0 and 0.909 ns; the crossings check of both grades in
       r21. Met.
   * - L4
     - The macros' pin activity moves with any RTL or gating change, by
       about 1.4 mW, more than the saving needed, and sign-off's clock tree
       and leakage figures both hold the clock cells' leakage, so the target
       cannot be read from the total.
     - high
     - The target is sign-off's total less its macro power, bound as a
       formula goal in each grade's configuration. ``scripts/power_split.py``
       splits it by cell role with each cell's leakage counted once.
     - The goal ``standard_cell_power_mw`` in both grades' sign-off
       (|L4-power|); ``make power-split-bad``, whose two planted reports
       (without the per-instance split, without the macro power) are
       refused, in r21's ``make signoff``. In the earlier release run r20
       that target failed because its command lacked a run commit (fixed in
       commit 095c48d). Met.
   * - L5
     - The lock holds the patched bench and model, so a sign-off of release
       1.4's commit now fails its lock item.
     - medium
     - Release 1.4 is rebuilt from its own commit, whose bench and model are
       those its sign-off compared, and its sign-off record stays run r15.
     - The README's release section says so. Met.

The review of release 1.4 gave four further findings, each dealt with in
release 1.5 as the table lists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - What was done
   * - The flow's timer read the 1.1 GHz grade's worst host input path
       5.5 ps better than sign-off (+7.2 against +1.7 ps, r15).
     - Three terms, each shown by changing it alone (run record r16): the
       input delays' reference register, chosen once after the clock tree
       and 3 ps off the routed mean (2.5 ps); the router's own extraction,
       against OpenROAD's that sign-off times (about 1 ps on that path, up
       to 7 ps on others); and sign-off's mux output slew over the arcs of
       the clock mux's held inputs, whose nets crossed the core (1.7 ps).
       The final timing and the timing ECO now time OpenROAD's extraction
       with the constraints read again, and a buffer beside each clock mux
       drives its held inputs. |F1-result|
   * - The port tables showed four negative margins that no timing run
       showed.
     - The tables took the worst insertion delay bound of the domain for
       each check and left out the SDC's driving cell. They are now timed
       as a chip timer reads the views against the budgets, from the mean
       clock arrival of the grade's sign-off, with the driving cell
       (``scripts/port_timing.py``); a negative margin would be listed as an
       open item with its terms. |F2-result|
   * - The register port's read logic lies far from its pins.
     - Left where placement puts it: the register port runs on cfg_clk
       (20 ns) with several ns of slack, and the only cost is wire for a
       metal-only ECO, which finds spare clusters among the register port's
       cells and the kept net read_value[3] (*Guanaco-SB specification*,
       section 10.1).
   * - ``make ci`` printed a fixed count.
     - It counts the steps that ran and passed, and fails unless all did.

.. |L1-ins| replace:: 240.5 ps (1.0 GHz) and 219.5 ps (1.1 GHz)
.. |L1-setup| replace:: +27.3 ps and +5.2 ps
.. |L2-cells| replace:: 8 in the 1.0 GHz grade (2 in its design rule pass, 2 clock gates, 4 hold buffers) and 9 in the 1.1 GHz grade (6 in its setup pass, 3 hold buffers)
.. |L2-hold| replace:: +6.1 and +6.8 ps in func and +7.4 and +7.8 ps in shift
.. |L4-power| replace:: 6.43 mW against 7.50 mW, and 6.94 mW against 8.64 mW
.. |F1-result| replace:: In r21 the flow's last timing read the worst setup at +27.2 and +6.3 ps against sign-off's +27.3 and +5.2 ps, and the worst hold at +6.1 and +6.4 ps against +6.1 and +6.8 ps at FF.
.. |F2-result| replace:: In the tables of r21 no margin is below zero; the lowest are +8.9 ps (emu_req_data hold at FF, 1.0 GHz) and +8.8 ps (host_req_ready setup at SS, 1.1 GHz).

Review of the wide-memory derivative
====================================

The plan of the derivative ``guanaco_sb_wide`` (*Guanaco-SB specification*,
section 14) was reviewed against the requirements, the released design and
its budgets. The table gives each failing case, the fix, and the test or run
that covers it, with its result in release run r23 unless a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - W1
     - Matching pins do not make a drop-in. The chip balances its clock
       trees to release 1.5's mean arrivals at the port registers, and the
       smallest port margins depend on that balance (emu_req_data hold at
       FF +8.9 ps). A derivative whose emu_clk lands later passes every
       target while its own port table, computed against its own mean,
       still shows the same margin.
     - high
     - Drop-in compatibility covers the port timing: the derivative's port
       tables are computed against the 1.0 GHz grade's mean arrivals of
       every clock at SS and FF, and every margin must stay at or above
       zero, beside the abstract's pins, shape by shape.
     - ``make GRADE=wide dropin-check`` on the views of both built in the
       same release run, and ``dropin-check-bad``, which must refuse a
       copy of the abstract with host_rsp_valid one M4 track north and a
       copy of the fast view whose emu_req_data hold arcs need 10 ps more.
       |W1-result|
   * - W2
     - The kit's behavioural model of the 256x256 ORs a write into the old
       word and returns the old word during a write, so a refill would read
       the OR of two lines and a read in a fill cycle would escape the
       unknown-data check.
     - medium
     - ``model/sram/fakeram7_256x256.sv`` behaves as the locked 256x128
       model at 256 bits, written from the macro's pins by the bench's
       author.
     - The locked bench's twelve runs on the derivative (sign-off's bench
       item) and ``make sram-model-test``, which compares the model with
       two locked 256x128 models in four states; ``sram-model-test-bad``
       must fail on the kit's model. |W2-result|
   * - W3
     - CI never simulated or proved the derivative's logic, so a data store
       wired to the wrong half of the line would pass every CI step.
     - medium
     - CI runs the derivative's lock, design and bench items, its
       placement with the early check and the floorplan check, and the
       equivalence of its placed netlist, in five lanes side by side, with
       the lanes that run at once bounded by memory as well as cores.
     - The CI log of the release commit. |W3-result|
   * - W4
     - A second ``sb_line_cache`` in ``rtl/`` breaks every build that reads
       ``rtl/*.sv``, and an edit of a shared file or a renamed instance
       moves the released placement.
     - medium
     - The derivative's own files stand in ``rtl/wide``, read only by
       ``design_wide.json``. Every build takes its RTL files and macro
       masters from its grade's design description.
     - A diff of the released grades' sources against commit 7e59081, and
       the released grades' synthesized netlists and first global routes.
       |W4-result|

Two lesser findings were dealt with as well. The scripts that find the data
macros by their master name (the clock check, the hard path report, the
floorplan check, the power grid and the macro placement) take the grade's
master, and the clock and floorplan checks fail when they find no macro of
it. The power figures were recomputed from the typical macro views: nine
macros of 2.82 mW and the drop allowance give about 43.9 mW against the
44.0 mW goal.

The review of release 1.5 gave three further findings, each dealt with in
release 1.6 as the table lists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - What was done
   * - CI took 28.9 min against an aim of 20, running its steps one after
       another.
     - ``make ci`` runs five lanes side by side (function checks, bench
       runs, each of the three layouts), each lane on its own cores, with
       the number of lanes at once bounded by the available memory (8 GB a
       lane) and by the cores (three a lane). |F3-result|
   * - Design rules on nets that the func mode holds constant were repaired
       only after routing, by the timing ECO.
     - The repair after the first global route lets the func constants
       (test_mode, scan_en, scan_clk) go while it repairs slew and
       capacitance, and sets them again before the timing repair; ICGx2
       gate copies whose registers read over 84 ps of clock slew at SS on
       the routed estimates take ICGx3 there. Doing either at the tree moved
       the first global route from 72 to 78 and 86 edges (run record r22,
       *Guanaco-SB specification*, section 9). |F4-result|
   * - Two ``--release`` runs side by side at the default core count ran out
       of memory in run r21.
     - ``make signoff-release`` runs the three ``--release`` runs side by
       side with ``-j 4`` each and a folder each, and ``make signoff`` gives
       each of its three sign-off runs ``SIGNOFF_JOBS`` (4) processes; the
       README gives both commands. |F5-result|

.. |W2-result| replace:: In r23 the bench item passed 18 of 18 on the derivative, and in CI the model test passed (14,714 cycles, 8,572 unknown reads compared) while the kit's model failed from both starts (first in the check write then read). Met.
.. |W3-result| replace:: CI on a clean clone of commit 974ccb3: CI PASS, 19 steps, among them the derivative's lock, design and bench items, its placement, early check and floorplan check, and the equivalence of its placed netlist. Met.
.. |W4-result| replace:: ``git diff 7e59081`` over the RTL, bench, model, SRAM models, constraints and both design descriptions of the grades is empty, their synthesized netlists are byte for byte those of r21, and their databases after the clock tree carry r21's checksums (first routes 72 and 103 edges). Met.
.. |F3-result| replace:: CI on a clean clone of commit 0360150, alone on the machine, took 15.6 min with 19 steps, CI PASS (run record r23).
.. |F4-result| replace:: In r23 the timing ECO's design rule pass changed no cell in any build, and its clock gate pass none in the two grades; in the derivative it gave four stride issue loop gates (ICGx3, 84.7 to 86.0 ps at SS) the next size, since the repair after the first route sizes only ICGx2 gates, to keep that loop's margin.
.. |W1-result| replace:: In r23 the check passed against the 1.0 GHz grade of the same run (788 pins and 812 shapes equal, 2,229 margins none below zero, lowest +8.7 ps at emu_req_data[123] hold at FF) and against release 1.5's views and arrivals of run r21 (lowest +8.2 ps); both planted faults were refused. Met.
.. |F5-result| replace:: In r23 the three ``--release`` runs side by side with ``-j 4`` each ended with SIGNOFF PASS in 42 minutes. Met.

Review of core resets
=====================

The core reset was worked through against the answer slots of the replay
scheduler and the register handshake, case by case, with every legal fall and
length of rst_core_n against emu_clk and cfg_clk. The table gives each failing
case, the fix, and the test or run that covers it, with its result in release
run r24.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - C1
     - A core reset that lands at the edge before a read's load edge cleared
       the valid bit, sequence number and error flag of both answer slots at
       one core edge. The link samples them on emu_clk with no
       synchronizer, and nothing bounds the skew between the bits, so the
       link could see a valid stamp of its read with error 0 and answer with
       the line of the read two sequence numbers earlier, or tear the first
       beat between data and a zeroed beat.
     - high
     - A core reset clears only the stamp valid bits; sequence numbers and
       error flags are written only behind the valid bit and have no reset.
       The link loads the first beat whole from the slot, and emu_rsp_error,
       the one register that samples the stamp, zeroes the data at the port,
       so error flag and data follow one sampled value (*Guanaco-SB
       specification*, section 2.6). The sign-off crossing entries take the
       slot data to the beat register and the stamps to emu_rsp_error alone.
     - The reset_sweep run of the locked bench, whose core resets fall
       between the edge before a read's load edge and the load edge with the
       read answered with host_rsp_error, at both core periods and in the
       derivative, with the link's assertion that the slot keeps its error
       flag; the planted fault ``stamp_cleared_in_core_reset`` must stop
       it; sign-off's crossings item. |C1-result|
   * - C2
     - A core reset forced the core's acknowledgement toggle to 0. When the
       register side had already sampled an acknowledgement of 1 and then
       lowered its request, the core left reset seeing request 1 and
       acknowledgement 0 and took at once, while the held configuration and
       the register side's counter copy were being loaded: one round could
       read a count mixed from two counts and run a configuration mixed from
       two writes.
     - medium
     - In a core reset the core copies its synchronized request into the
       acknowledgement, so a reset makes no acknowledgement edge, and it
       takes a round only at a toggle of the request. Assertion
       take_on_toggle checks that the core takes only a request that moved
       since its last take (*Guanaco-SB specification*, section 5.3.3).
     - take_on_toggle in every bench run, the core resets during transfers
       of the reset_sweep run among them; the planted fault
       ``ack_cleared_in_core_reset`` must stop reset_sweep on it.
       |C2-result|
   * - C3
     - The handshake stopped while the core was in reset, so counter reads
       returned the count from before the reset, and after a register reset
       every access to the counters waited for the core to leave reset, for
       ever in a power-up sequence that reads a counter before it releases
       the core.
     - high
     - The loop runs through a core reset: the core acknowledges each
       toggle and loads a cleared snapshot at that edge, so counter reads
       return the cleared count and are acknowledged with the normal
       latency. Only while core_clk is stopped does a counter read after a
       register reset wait (*Guanaco-SB interface*, sections 5.2 and 7).
     - The reset_cfg run of the locked bench, with counter reads while the
       core is held in reset, before and after a register reset; the
       planted fault ``loop_stopped_in_core_reset`` must fail it on MISSES.
       |C3-result|

.. |C1-result| replace:: In r24 reset_sweep passed in the sign-off bench of each build (core periods 1.0, 0.909 and 1.0 ns) and in its gate-level runs of the synthesized and routed netlists from four starts; ``stamp_cleared_in_core_reset`` stopped it on the link's assertion at 1.0 and 0.909 ns; crossings passed 10 of 10 in each build. Met. The race itself needs delays, which no simulation here has: the mend rests on one register sampling the stamp and on the crossing entries.
.. |C2-result| replace:: take_on_toggle held in the twelve bench runs at 1.0 and 0.909 ns (``make sim-periods`` in CI of the release commit), and in r24 ``ack_cleared_in_core_reset`` stopped reset_sweep on it at 1.0 and 0.909 ns. Met.
.. |C3-result| replace:: In r24 reset_cfg passed in the sign-off bench of each build and in its gate-level runs of both netlists from four starts, and ``loop_stopped_in_core_reset`` failed it at 1.0 and 0.909 ns (MISSES read 17 and 20 twenty register cycles into a core reset). Met.
