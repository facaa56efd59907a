..
   ==========================================================================
   spec.rst : architecture, timing and floorplan of guanaco_sb
   ==========================================================================

==========================
Guanaco-SB specification
==========================

1 Design
========

Guanaco-SB is one channel of an emulator speed bridge. It answers the emulated
SoC's coherent reads and writes of 64-byte lines on the emulation clock, four
emulation cycles after each read is accepted, and fetches lines from the host
memory controller on the 1 GHz core clock. A 256-line cache of prefetched lines,
kept ahead of the emulator's streams by a stride prefetcher with a restart
table, serves most reads without a host round trip. The chip carries four
channels, so the block is hardened once as one flat level, ``guanaco_sb``, in
ASAP7. The ports, transfers and registers are specified in *Guanaco-SB
interface*.

The block is built from the units below. Each unit is one module, instantiated
in the top under the name given.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Unit
     - Module (instance)
     - Clock
     - Job
   * - Emulator link
     - sb_emu_link (u_emu_link)
     - emu_clk
     - request capture, write line assembly, Gray emulation count, slot check
       at the load edge, answer serializer
   * - Request queue
     - sb_req_fifo (u_req_fifo)
     - emu_clk to core_clk
     - four whole requests, Gray pointers, flush by catching up
   * - Lookup pipeline
     - sb_lookup (u_lookup)
     - core_clk
     - one ordered pipeline for demand reads and writes, host invalidates and
       prefetch candidates
   * - Line cache
     - sb_line_cache (u_line_cache)
     - core_clk
     - 4 ways of 64 sets, tag and data macros, valid and pending flops, victim
       choice, fill write
   * - Tag allocator
     - sb_tag_alloc (u_tag_alloc)
     - core_clk
     - 64 host tags, in-flight table with line match and poison bits, demand
       and prefetch request queues, host request formatter and output queue
   * - Reorder buffer
     - sb_reorder (u_reorder)
     - core_clk
     - 64 lines by host tag in two macros
   * - Replay scheduler
     - sb_replay (u_replay)
     - core_clk
     - two answer slots, written inside the window of section 2.6
   * - Prefetcher
     - sb_prefetch (u_prefetch)
     - core_clk
     - stride table in flops, training queue and sequencer, restart table,
       issue engine with LFSR gate
   * - Register port
     - sb_regs (u_regs)
     - cfg_clk and core_clk
     - register file, counters, configuration and status transfer
   * - Wrappers
     - sb_sram_*, sb_clock_gate, sb_clock_mux, sb_sync, sb_reset_sync
     - any
     - the only way in which a macro, clock gate, clock mux or synchronizer
       enters the design

The number of stream entries is the top parameter ``NUM_STREAMS``, from 16 to
32, set to 32. Trial synthesis gave 36,309 cells at 16 streams, 37,516 at 24 and
39,503 at 32, so no value reaches the first estimate of 50,000 cells and 32 lies
nearest. The planned size of the block is therefore about 40,000 cells at
``NUM_STREAMS`` = 32, with the first estimate of 50,000 cells given beside it,
and the cell ceiling of sign-off is 80,000, twice the measured size. With the output queue of section 2.3 the netlist has 39,610 cells and
15,078 registers. Prefetch coverage follows that choice and throughput does not.
Nothing else is sized to reach a cell count.

A read accepted by the emulator link is written into the request queue with its
sequence number and load count, crosses to the core clock and enters the lookup
pipeline. A hit takes a host tag of its own and is copied from the cache into
the reorder buffer. A miss takes a host tag and sends a host read, and a read of
a line already in flight attaches to its tag. A returning line passes the fill
buffer into the reorder buffer, and into the cache only when it was prefetched.
The replay scheduler then moves the line into the answer slot of its read, and
the link sends it in the fixed cycles of the read. An emulator write is
assembled into a whole line, is passed to the host in order, and invalidates the
line in the cache and in flight.

2 Pipelines
===========

2.1 Lookup pipeline
-------------------

The lookup pipeline has four stages on core_clk. The work of each is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - L0
     - The arbiter admits one operation, and its set addresses the four tag
       macros.
   * - L1
     - The four 26-bit tags are compared with the line under the valid and
       pending flops, the way is selected, and {set, way} and the chip enable
       drive the data macros in the same cycle. The in-flight table is matched
       on the line at the same time.
   * - L2
     - The 512-bit line from the data macros is registered and the operation is
       decided.
   * - L3
     - A hit line is written into the reorder buffer.

A hit therefore takes four core cycles from the L0 request register to the
reorder buffer, against the limit of six. Every demand read passes L0 exactly
once, straight from the request queue, so the count starts at its first L0 cycle
(DR-11, AR-3). Identifiers in parentheses name the rows of *Design review* that
led to a rule. The L1 path (tag macro clock-to-output, compare, way select, data
macro address setup) is one of the two paths that set the clock schedule. Only
the two way bits and the chip enable depend on the compare. The set bits come
from an L1 register placed at the data macros.

The decision at L2 depends on the operation and on what L1 found, as listed
below. A read hits only when exactly one valid way matches and that way has no
parity error, so two matching ways make it a miss.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Operation
     - Found at L1
     - Decision at L2
   * - demand read
     - a hit
     - L3 copies the line into the reorder buffer under the tag reserved at L0
   * - demand read
     - no hit, a live in-flight entry
     - attach to its tag, also when that fill completes in the read's L2
       cycle (C2)
   * - demand read
     - no hit, no live in-flight entry
     - take the reserved tag and queue a demand host read
   * - demand write
     - any
     - clear a matching way, poison the matching in-flight entry, queue the
       host write
   * - host invalidate
     - any
     - clear a matching way, poison the matching in-flight entry
   * - prefetch candidate
     - a valid or pending way without parity error, or a live in-flight entry
     - drop
   * - prefetch candidate
     - no way that may be a victim (section 2.3)
     - drop
   * - prefetch candidate
     - otherwise
     - issue (section 2.3)

HITS and MISSES count at this decision and PF_ISSUED at each issue. PF_USED
counts hits and attaches to prefetch tags, because only prefetched lines enter
the cache.

In each cycle L0 serves the first of these that is ready and not held:

#. a tag write that is due, which takes the tag macros and admits no lookup in
   that cycle
#. a host invalidate, unless the request at the queue head was already at the
   queue output when the invalidate was taken
#. the request queue head, a demand read or a demand write
#. a host invalidate that waits behind that head
#. a prefetch candidate

A demand read is admitted only when a host tag, an entry of the replay
scheduler queue and a slot of the demand host queue are left for it after those
that the older operations in the pipeline may take, and only when no other
demand read is in L0 to L2. Demand reads therefore enter L0 at most once in four
cycles. The tag counts are one cycle old, so the allocation made in the cycle
before is counted with the pipeline. A demand write is admitted when the write
buffer is free and the demand host queue has room, and a prefetch candidate
under the tag rules of section 2.3. With prefetching disabled in CONTROL, L0
takes each candidate offered and drops it.

Demand requests keep their order among themselves. A read accepted after a host
invalidate was taken reaches the request queue output only after the take,
because its write pointer passes a two-flop synchronizer. A taken invalidate
therefore goes ahead of every request that reaches the queue output after it was
taken, so a read accepted after the invalidate cannot hit the old line. The
request that was already at the queue output when the invalidate was taken goes
first, and a queue flush ends that wait. The invalidate may pass later requests
accepted before it, which *Guanaco-SB interface*, section 6, allows. A request
of another set may enter L0 while the set interlock holds the invalidate's set.
An invalidate thus waits behind at most one request, and a run of invalidates to
one set holds a demand read of that set for at most one invalidate and the set
interlock (AR-1). host_inv_ready stays low while a taken invalidate waits for
L0.

An operation enters L0 only when no older operation in L1 to L3 of the same set
may change a valid, pending or in-flight entry of that set (set interlock, C1).
Every demand write, host invalidate, prefetch candidate and demand read counts,
except a demand read that has hit at L2 with no parity error in its set. A
demand read in L1 counts, because its compare result comes too late for the L0
decision. An outstanding fill does not hold a lookup, because the pending flops
keep its way out of hits (DR-11).

A demand read that matches a live in-flight entry at L1 waits on that tag from
then on (C2). A fill never completes in the L1 cycle of a demand read (section
2.2). When the fill of the matched tag completes in the read's L2 cycle, the
read still attaches, and the fill writes the line into the reorder buffer for it
as well as for the reads already queued. The read enters the replay scheduler
queue in that cycle, so the tag is not freed under it. A read whose L1 cycle
comes after the fill has completed finds the line in the cache if the line
was prefetched, and otherwise misses and takes a new tag like any other miss.
Because a read enters L0 only with its tag reserved, no read finds at L2 that
no tag is free (C6).

2.2 Macro ports and fill buffer
-------------------------------

Each macro has a single port. The users of each port are listed below, highest
priority first. A user that loses waits for the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Macros
     - Users
   * - tag, four
     - tag write at prefetch issue, L0 lookup read
   * - data, four
     - L1 demand hit read, fill write
   * - reorder buffer, two
     - L3 hit write, fill write, replay read
   * - restart table, one
     - clearing sweep after a core reset, training sequencer

A response is assembled from its two 256-bit beats in a one-line fill buffer.
Its low half is staged separately, so that a fill that waits a cycle is not
overwritten by the next response. A fill writes the data macros and the reorder
buffer in the same cycle, and waits whenever L1 or L3 holds a demand read, hit
or not. Because demand reads enter L0 at most once in four cycles, a fill waits
at most one cycle, and the next response completes no earlier than two cycles
after the last. host_rsp_ready therefore stays high outside reset and the
start-up sweep. The replay read gives way in every fill cycle, also when the
fill does not write the reorder buffer. An assertion in the design checks that
no macro port has two users in one cycle (DR-2).

2.3 Prefetch allocation
-----------------------

A prefetch candidate that survives L2 is issued. It takes a host tag, takes the
victim way of its set, marks the way pending and invalid, and writes the tag of
the line into the tag macro of that way at the next tag write. The victim is
chosen in L1 and registered for L2. One rotating pointer serves all sets. From
the pointer, the victim is the first way that is neither valid nor pending, or
else the first way that is not pending. Ways with a tag write still waiting and
ways with a parity error are skipped. The pointer moves past each issued way, so
consecutive issues take different ways and can share one tag write cycle,
because each way has a separate tag macro. Under a full candidate stream L0
settles into the pattern P P T P T (P a candidate lookup, T a tag write), so
only one tag write in two carries two issues. A prefetched line therefore costs
about 1.67 tag port cycles (five cycles for three lines), which is within the
two core cycles per line at which the host returns data (DR-1, AR-6). Because
valid and pending bits are flops, fills and invalidates do not write the tag
macros.

A prefetch candidate is admitted to L0 only while more than four tags are free
and prefetch reads hold fewer than PF_TAG_CAP tags, or 60 for larger values,
both counted with the allocations in the pipeline, and while the prefetch host
queue has room. This leaves four tags for demand reads. Prefetches take no new
tag while they hold PF_TAG_CAP tags or more, and lowering PF_TAG_CAP takes no
tag back (AR-5). The demand and the prefetch host queues hold four requests
each, and demand reads and writes go ahead of waiting prefetch reads on the host
request channel (DR-7). Headers and write data leave the block through a
two-entry output queue. host_req_valid, host_req_data and host_req_last come
straight from its head register, and host_req_ready reaches only the head
register and the valid flags of the two entries. The queues above push a beat
only while a registered flag shows the second entry empty, so the nine beats of
a write still leave back to back. The head register may reload while
host_req_valid is low, which *Guanaco-SB interface*, section 1, allows. One
write buffer takes the data of a write as it enters L0, so a second write waits
at the head of the request queue until the eighth data beat of the first has
entered the output queue.

A demand read that attaches to a prefetch whose host read is still queued moves
that host read to the tail of the demand queue, so that it keeps its place ahead
of any later emulator write of the line (C5). The moved read keeps header bit 55
at 1, still counts against the prefetch cap and still fills the cache.

2.4 Invalidation and poison
---------------------------

A demand write or host invalidate whose line matches a way at L1, valid or
pending, clears both bits of that way at L2. It also poisons the live in-flight
entry of the line. A poisoned entry leaves the line match, and a later read of
the line therefore takes a new tag and its host read follows the write on the
host channel (DR-3). Poison only stops the cache write. A demand read that
attached before the write or invalidate still takes the returned line. A clear
and a fill of the same way in one cycle leave the way invalid (DR-4).

A host invalidate waits in a one-entry buffer, and host_inv_ready is low while
the buffer is full. The buffer enters L0 ahead of the request queue, unless the
request at the queue head was visible when the invalidate was taken, in which
case that request goes first, and it waits while an operation of its set is in
L0 to L2. The longest wait while the host takes every request beat as offered
is behind a second emulator write that waits for the write buffer. If the
first write enters L0 at edge *e*, it reaches the demand queue at *e+3*, its
header leaves at *e+4* and its eight data beats at *e+5* to *e+12*. The second
write then enters L0 at *e+13* and leaves L2 at *e+16*, and an invalidate taken
at *e+1* in the same set enters L0 at *e+17*. Tag writes, which go first, can
take one cycle before each of the two, so host_inv_ready is low for at most 18
core cycles. A request at the head that waits for a host tag or a place in the
demand queue holds the invalidate for as long as it waits.

Each tag word holds two parity bits. Bit 26 is the even parity of tag bits 12 to
0 and bit 27 that of tag bits 25 to 13. A parity error reads as a miss and
clears the valid and pending bits of the way. The in-flight entry that owns that
set and way is poisoned as well, so that its fill cannot store another line's
data as valid (C3).

2.5 Fill and return
-------------------

The fill buffer writes a line in one cycle. It goes into the reorder buffer when
a demand read waits on the tag, including a read that attaches in the fill
cycle, and into the four data macros, setting the way valid, when the tag is a
prefetch whose way is still pending, not poisoned and not in error. Only
prefetched lines enter the cache, and a demand miss is never installed. A
response with host_rsp_error on either beat does not enter the cache, and a
demand read waiting on its tag is answered with emu_rsp_error (DR-8). A tag is
free when its line is in, from the host or from a hit at L3, and no read in the
replay scheduler queue refers to it. A hit therefore holds its tag until the
answer slot of its read is loaded or its window closes, and a tag whose reads
were discarded is freed as soon as its line is in.

2.6 Replay window
-----------------

The emulator link stamps each read with a 4-bit sequence number and its load
count, which is the emulation count at the edge after which the answer starts
(the accepting edge plus three). The replay scheduler moves each demand line
from the reorder buffer into answer slot (sequence mod 2), which holds 512 bits,
the stamp (a valid bit and the sequence number) and an error bit. The link
checks the stamp at the load edge and answers with the line when the stamp is
that of the read and the error bit is clear, and with error otherwise. It reads
the four beats of the slot at the load edge and the three edges after it.
emu_rsp_error is the only register of the link that samples the stamp. The
first beat is loaded from the slot whatever the stamp, and emu_rsp_error zeros
the data at the port, so the error flag and all four beats follow one sampled
value of the stamp. The
scheduler writes the slot once for each read that reaches it inside its window,
with the line or with the error bit. A read that reaches the scheduler after its
window gets no slot write. A stamp is cleared when the synchronized count shows
the load count plus one, so a read without a slot write always finds an invalid
stamp and a 4-bit stamp cannot alias.

A slot write may start up to REPLAY_WINDOW = 24 core cycles after the cycle in
which the synchronized count first shows the edge before the load edge. The last
error write of a read therefore lands 25 cycles after the synchronizer output
changes, and the last data write, which reads the reorder buffer first, 26
cycles after it. For a read accepted at edge *k* at time *t*, with emulation
period *T*, the events are placed as below, in core cycles and in nanoseconds
at the two core clock periods of the block.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Event after edge *k+2*
     - Core cycles
     - At 1.0 ns
     - At 0.909 ns
   * - Gray count register shows *k+2*
     - 0
     - 0
     - 0
   * - count seen in the core after the two-flop synchronizer
     - 1 to 3
     - 1 to 3 ns
     - 0.9 to 2.7 ns
   * - window closes, last slot write
     - 27 to 29
     - 27 to 29 ns
     - 24.5 to 26.4 ns
   * - load edge *k+3*
     -
     - *T*, at least 40 ns
     - *T*, at least 40 ns

The first flop of the synchronizer samples the count at the next core edge, or
one edge later if it resolves late, and the second flop adds one cycle. The last
slot write therefore lands at least 11 ns before the earliest load edge at a
1.0 ns core clock, and 13.6 ns before it at 0.909 ns. The rule asks for 10 ns.
The constraints bound the paths from the slots into the link at one core
period, measured without clock latency, so a slot value reaches the link at
least 10 ns before the load edge, less the difference between the insertion
delays of the two clock trees, which is a few hundred ps. That leaves ample time
for setup.

The return path, from the edge that takes the last beat of a response to the
slot write, takes between 3 and 7 core cycles (fill buffer, reorder buffer
write, reorder buffer read and slot write, with a wait of at most one cycle for
the fill and at most three for the replay read). Assertions in the design hold
both waits. A line whose last beat is taken no later than 20 core cycles after
*t + 2T* thus reaches its slot by the earliest close, 27 cycles after *t + 2T*.
A line taken more than 26 cycles after *t + 2T* cannot reach its slot before
the latest close at 29 cycles. *Guanaco-SB interface*, section 3.3, promises
data up to 10 ns after *t + 2T* and error later than 30 ns after it. At a
1.0 ns core clock the RTL keeps 10 ns inside the data limit (20 ns) and 4 ns
inside the error limit (26 ns), and at 0.909 ns 8.2 ns (18.2 ns) and 6.4 ns
(23.6 ns). The reference model holds the design to these counts of core cycles
at the period of the run. The close does not depend on *T*, and a longer
period only widens the margin to the load edge.

The window opens when the read reaches the replay scheduler. The same slot was
last read by the link for the read two sequence numbers earlier, which was
accepted at least eight edges before, and its last beat was read at least two
edges before this read was accepted. A slot write therefore cannot meet an edge
at which the link reads the slot for another read. Assertions in the link check
that a slot that holds the stamp of its read at the edge before the load edge
keeps it through the load edge, unless a core reset clears the stamp, and that
the slot data stay stable until the last beat has been read.

A core reset clears only the valid bits of the stamps. The sequence numbers and
error bits are written only together with the valid bit and count only behind
it, so they have no reset, and the slot data are kept. A core reset therefore
changes one bit that the link reads. It can fall at any time against emu_clk,
so emu_rsp_error may sample that bit as it changes. The answer is then an error
answer or, when the slot holds the read's own line, that line. It is never a
beat torn between the two, and never the line of another read.

3 Prefetcher
============

3.1 Stride table
----------------

Each stream entry is a group of flops with the fields below, 106 bits in all.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Field
     - Bits
     - Written by
   * - valid
     - 1
     - training
   * - source
     - 8
     - training
   * - last demand line
     - 32
     - training
   * - stride, signed, in lines
     - 16
     - training
   * - state (Init, Transient, Steady)
     - 2
     - training
   * - run of trained reads
     - 8
     - training
   * - restart expected
     - 1
     - training
   * - used, for replacement
     - 1
     - training
   * - next prefetch line
     - 32
     - issue and training
   * - count issued ahead
     - 5
     - issue and training

Demand reads train the table in the order in which they enter L0, and the entry
is matched on the source. A read whose source matches no entry takes the lowest
entry whose used bit is clear and starts it in Init. Training sets the used bit
of its entry. When that would set the last clear bit, training sets it and
clears all the others (not-recently-used replacement). Entries are freed only by a core
reset, so free entries are taken first. An entry whose STREAM_EN bit is 0 still
trains but does not issue. The states follow *Performance Potential of Two-level
Stride Value Predictor*, section 2.2, with line addresses in place of values:

* In Init, the next read sets the stride to its distance from the last line and
  moves the entry to Transient.
* In Transient, a read at the distance of the stride moves the entry to Steady,
  and a read at another distance makes that distance the stride.
* In Steady, the entry predicts the last line plus the stride. A correct read
  advances the last line and the run. A read at another distance moves the entry
  to Transient with the new stride, unless the restart table predicted that
  read, in which case the entry stays in Steady as section 3.2 of the same paper
  prescribes.

Distances and prefetch lines are computed modulo 2\ :sup:`32`. A distance that
does not fit in 16 signed bits sends the entry to Init, unless the restart
table predicted that read, and a mispredict in Steady with such a distance is
stored in the restart table like any other. A read of the same line as the
stream's last read changes only the used bit. The run is 0 after the read that
takes the entry, after a mispredict in Steady and after a restart. Every other
trained read adds one, up to 255, so the run at a loop's last read is the same
on every pass.

3.2 Restart table
-----------------

The restart table is the initial value table of section 3.2 of the same paper,
held in one 32x46 macro. The stream's run stands in for the branch history,
because it tells a loop's restart point from the middle of a run (DR-5). An
entry holds a valid bit, the run length as history tag (8 bits), the restart
line (32), a confidence count (2) and a stream check (3), which is source bits 7
to 5. The index is source bits 4 to 0, XOR source bits 7 to 5 at index bits 4 to
2, XOR run bits 4 to 0, XOR run bits 7 to 5 at index bits 2 to 0. Given the run,
the check and the index, source bits 4 to 0 follow, so a matching tag and check
identify the stream.

At a mispredict of a Steady entry that the table did not predict, the table
stores the run and the actual line at the index of the source and that run, with
confidence 1. An entry at that index with another key and confidence 2 or more
is not replaced, and its confidence is lowered by one instead. A read that the
table predicted wrongly only clears the word's confidence and is not stored,
also when it mispredicts the stride. After each read
that leaves its entry in Steady, the table is read at the index of the source
and the new run. A valid entry with matching tag and check and confidence 1 or
more predicts that the next read of the stream is the restart line, sets the
restart expected bit and sends the issue engine to that line. The next read of
the stream reads the same word again, at the run before its update, to check the
prediction. As in the paper, the restart is selected over the stride when both
predict, and only a Steady entry consults the table. A correct restart raises
the confidence up to 3, and a wrong one clears it, which disables the entry
until a mispredict writes it again.

A four-entry training queue takes each demand read at the end of its L0 cycle,
and a sequencer trains on one read at a time. A read that finds the queue full
is not trained on. Demand reads arrive at most once per four emulation cycles,
so only a burst out of the request queue can fill it. The steps for a read
that finds the queue empty and the sequencer idle at edge *k* are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Step
     - Ends at edge
     - Work
   * - match
     - *k+1*
     - the source is matched, or the victim chosen
   * - entry read
     - *k+2*
     - the entry is copied into working registers
   * - table read
     - *k+3*
     - the restart table is read at the run before the update, and the
       distance from the last line is registered
   * - compare
     - *k+4*
     - the word read is checked against the key and the line
   * - decide
     - *k+5*
     - the new state, stride, run and confidence are registered
   * - write
     - *k+6*
     - the entry and the issue engine take the update, and the table is
       written if needed
   * - second table read
     - *k+7*
     - only for an entry left in Steady, the table is read at the new run
   * - prediction
     - *k+9*
     - a predicting word is registered at *k+8*, and the entry and the issue
       engine take the restart line at *k+9*

A read of the same line as the last read ends after the decide step, and a read
that leaves its entry outside Steady ends after the write. The table is
therefore read twice for a read that leaves its entry in Steady and once for
any other, and written at most once. After a core reset a 32-cycle sweep clears
every word of the table before training starts.

3.3 Issue engine
----------------

In each cycle in which the draw below passes and training updates no stream, the
issue engine picks one eligible stream by round robin. A stream is eligible when
prefetching is enabled in CONTROL, its entry is enabled in STREAM_EN, it is in
Steady, and its count issued ahead is below PF_DISTANCE. Values of PF_DISTANCE
over 16 are taken as the maximum of 16 lines. A candidate that L0 does not take,
because the tag rules of section 2.3 stop it, is offered again at a later pick.
The pick is registered one-hot. The working copy of the picked entry sits in an
issue register with a bypass. Back-to-back issues of one stream then loop
through the stride adder and one 2:1 multiplexer. The NUM_STREAMS-way read
multiplexer and the write-back are register-to-register paths that the clock
schedule can balance. This loop is the second path that sets the schedule.

The pick is gated by a Bernoulli draw, as in the branch decider of *A Proposal
of an Architecture with Dynamically Controllable Approximation Level*, section
3.6. A 5-bit maximal-length LFSR (x\ :sup:`5` + x\ :sup:`3` + 1) steps once per
core cycle and draws a value from 1 to 31, and the pick issues when the draw is
at most PF_LEVEL. With the level and the LFSR both 5 bits wide, a pick issues
with probability PF_LEVEL/31. The 5-bit level follows section 3.3 of that paper,
with level 31 issuing on all picks and level 0 on none.

A candidate that L0 accepts counts in the count issued ahead, even if L2 drops
it. The next prefetch line and the count issued ahead follow these rules (C4):

* An issue advances the next prefetch line by the stride and adds one to the
  count.
* A correctly predicted demand read subtracts one from the count. With the count
  already at zero, it reloads the next prefetch line as the demand line plus the
  stride.
* A new stride reloads the next prefetch line as the demand line plus the
  stride, a restart prediction reloads it as the restart line, and both clear
  the count.
* The read that moves an entry to Steady reloads the next prefetch line as the
  demand line plus the stride and clears the count.
* A wrong restart reloads the next prefetch line as the demand line plus the
  stride and clears the count, also when the stride predicted the read.
* When issue and training update one entry in the same cycle, the training
  reload wins and the issue is not counted. A training update of the stream in
  the issue register is forwarded into it.

4 Memories
==========

The block holds eleven ASAP7 fakeram macros, each behind its wrapper. Their
contents and sizes are listed below, with the sizes taken from their LEF
abstracts.

.. list-table::
   :header-rows: 1
   :widths: 17 5 26 30 10 12

   * - Macro
     - Count
     - Instances
     - Contents and address
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - 4
     - u_line_cache.u_data0 to u_data3
     - cache data, macro *k* holds 128-bit word *k* of all lines, address
       {set, way}
     - 16.72 x 84.0
     - 5,617.9
   * - fakeram7_64x28
     - 4
     - u_line_cache.u_tag0 to u_tag3
     - cache tags, one macro per way, tag[25:0] and two parity bits, address
       set
     - 14.63 x 6.0
     - 351.1
   * - fakeram7_64x256
     - 2
     - u_reorder.u_rob_lo, u_rob_hi
     - reorder buffer, low and high half of each returned line, address host
       tag
     - 33.25 x 46.8
     - 3,112.2
   * - fakeram_32x46
     - 1
     - u_prefetch.u_restart
     - restart table (section 3.2), address the hash of source and run
     - 6.08 x 11.2
     - 68.1
   * - Total
     - 11
     -
     -
     -
     - 9,149.3

Striping a line across the four data macros lets one access read or write a
whole line. All macros read in one cycle, with data after the edge that samples
the chip enable. Note that the timing views of the macros are typical only.
Figures that rest on them are estimates, and sign-off derates the macros by 10%.
The simulation models of the four macros are written by the project and live in
``model/sram/``.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The four clocks are listed below. The names are those of the ports and of the
SDC clocks.

.. list-table::
   :header-rows: 1
   :widths: 13 15 32 28 12

   * - Clock
     - Period
     - Source
     - Relation
     - Mode
   * - core_clk
     - 1.000 ns
     - host controller clock (DDR5-8000 controller at 1:4)
     - synchronous with the host interface
     - func
   * - emu_clk
     - 40 ns or longer
     - emulator cable
     - asynchronous to all, may stop
     - func
   * - cfg_clk
     - 20 ns
     - board controller
     - asynchronous to all
     - func
   * - scan_clk
     - 10 ns
     - tester
     - shift only
     - shift

A clock mux (sb_clock_mux) at each functional clock root selects scan_clk when
test_mode is 1.

5.2 Modes
---------

The two modes are set by case analysis on test_mode and scan_en, as below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - test_mode
     - scan_en
     - Effect
   * - func
     - 0
     - 0
     - each root takes its functional clock
   * - shift
     - 1
     - 1
     - all roots take scan_clk, all clock gates are held open by their test
       enable, and all reset synchronizer outputs are bypassed to inactive

5.3 Resets
----------

Each domain has an active-low asynchronous reset input (rst_core_n, rst_emu_n,
rst_cfg_n). It is synchronized in its domain by sb_reset_sync and used
synchronously, because ASAP7 scan flops have no asynchronous reset. Each unit
retimes the synchronized reset through one register, so that its fanout closes
at 1 GHz. The prefetcher is the exception and takes the core reset straight from
the synchronizer. emu_req_ready and reg_ack therefore fall three edges after their reset
pin falls. While the reset is asserted it clears the pointers, flags, valid and
pending bits, toggles and counters of its domain, and it forces open the clock
gates of the groups that it clears (section 7). The core's acknowledgement
toggle of the register handshake is not cleared but follows the request
(section 5.3.3). Data registers, macros and the
read pointer of the request queue (section 5.3.1) are not reset. Each domain
publishes a synchronized ready flag to the others, and no port takes a transfer
while the logic behind it is in reset or in its start-up sweep. What each reset
alone loses and keeps at the ports is given in *Guanaco-SB interface*, section
7.

Each reset must be held for at least 8 cycles of the clock of its domain. The
count uses that clock only, because any other clock may be stopped during the
reset. The stages that the reset must pass are listed below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - the asynchronous assertion reaches the synchronizer, one edge late at
       worst
     - 1
   * - the two flops of the reset synchronizer
     - 2
   * - the retiming register in each unit
     - 1
   * - the clock gate latch, which passes the enable that the reset forces
     - 1
   * - the clear edge of the pipeline, handshake and table state
     - 1
   * - margin
     - 2
   * - total
     - 8

The receiving synchronizers of a domain are not reset. They hold the other
domains' present values after three cycles of a running clock (two flops and the
register that follows them), which the eight cycles also cover from an unknown
start state. A domain that leaves reset can therefore catch up to them in its
first cycle.

5.3.1 Core reset
~~~~~~~~~~~~~~~~

A core reset clears the valid and pending bits of all 256 ways, frees all 64
tags, and empties the in-flight table, the request queues to the host, the
lookup pipeline, the fill buffer and the replay scheduler. It clears the valid
bits of both slot stamps, the counters and the stream entries, but not the slot
data, so a read whose load edge has passed when the reset takes effect still
gets its data (section 2.6).
After the reset a 32-cycle sweep clears the restart table, and host_rsp_ready,
host_inv_ready and the core ready flag stay low until it ends. The host
interface shares this reset, and the host drops the responses still owed for
requests sent before it. No response can therefore meet a freed tag, and a
response cut after its first beat by the reset is not written. The core then
holds the default configuration until the next round of the register handshake
brings the present values (section 5.3.3).

The request queue is flushed by catching up, never by zeroing one side. The read
pointer keeps its value through a core reset. In its first cycle out of reset,
with the writer's ready flag high, the reader adds the distance from its read
pointer to the synchronized write pointer to the lost count (LOST) and sets its
read pointer to that write pointer. While the writer's flag is low, the reader
follows the write pointer without counting. A reader that leaves reset while
rst_emu_n is low does the same until rst_emu_n rises, because emu_clk may not yet
have cleared the writer's flag and pointer. rst_emu_n reaches the reader through
a 2-flop synchronizer of the core domain for this. Each side ignores the other's
pointer while the other's ready flag is low and for two cycles after it rises,
and the writer takes no request while the reader's ready flag is low. A core
reset with emu_clk stopped therefore leaves the emulator side untouched, and no
old request is sent to the host again (DR-9).

LOST is exact only under the two conditions that *Guanaco-SB interface*,
section 5.2, places on the clocks and resets. Their reasons are listed below.

* core_clk runs at least three times as fast as emu_clk, so that the reader
  sees the writer's flag fall before the write pointer is cleared.
* rst_core_n and rst_emu_n are not low at the same time after power-up, because
  requests left in the queue while both sides are in reset are counted by
  neither.

5.3.2 Emulation reset
~~~~~~~~~~~~~~~~~~~~~

An emulation reset clears the link, the emulation count, the sequence number and
the write pointer, and lowers the link ready flag. When the core sees the flag
fall, it adds the requests left in the queue to LOST and discards all demand
reads that it has taken from the request queue, wherever it is in the core. The
lines of those reads are dropped on arrival and their tags freed. Writes that
have left the queue still go to the host. The core then clears the valid bits of
both slot stamps and lowers its acknowledgement (DR-10).

The link raises its ready flag only after it has seen the acknowledgement low,
and accepts no request until it sees the acknowledgement high again. The core
raises the acknowledgement two cycles after it sees the flag return, and ignores
the Gray count while the link is not ready and for those two cycles. This
four-phase exchange holds whichever clock is stopped. With core_clk stopped the
link waits with emu_req_ready low. With both clocks running, emu_req_ready
returns 8 emulation cycles after rst_emu_n rises.

5.3.3 Register reset
~~~~~~~~~~~~~~~~~~~~

One toggle handshake between the register side and the core runs continuously,
with at most one toggle in flight. Each round carries the configuration to the
core and a snapshot of the counters back. The core takes a round only at a
toggle of its synchronized request, when the held configuration and the
register side's copy are at rest, and assertion take_on_toggle checks this.
While the core domain is in reset, the core acknowledges each toggle at once
without taking it, and loads a cleared snapshot at the edge of the
acknowledgement. The loop therefore keeps running through a core reset, a
counter read then returns the cleared count, and a reset makes no
acknowledgement edge of its own. The core takes the configuration again in the
first round after the reset.

A register reset returns the registers to their defaults and clears the request
toggle of the register side to 0. The defaults reach the core within 5 register
cycles plus 16 core cycles of the rise of rst_cfg_n, and traffic runs on with
the old configuration until then. After the reset synchronizer and the
retiming register, the register port acknowledges an access that is waiting at
the fourth rising edge of cfg_clk after rst_cfg_n rises, or at the fifth when
the synchronizer's first stage resolves late. An access to a counter waits two
rounds for the first snapshot after the reset, so that a read returns no older
copy than *Guanaco-SB interface*, section 5.2, allows. Its reg_ack rises at
the eighth edge, or at the tenth at the latest when synchronizer stages resolve
late. This holds while the core domain is in reset or in its start-up sweep,
too. Only while core_clk is stopped does a counter access after a register
reset wait for the clock.

6 Crossings
===========

Each signal that passes between clocks uses one of the schemes below. Each
crossing path is bounded with set_max_delay, measured without clock latency, and
has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 16 38 16

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - request queue pointers
     - both
     - Gray code, 2-flop synchronizer
     - one core period
   * - request queue words
     - emu to core
     - held data qualified by the synchronized write pointer
     - one core period
   * - emulation count
     - emu to core
     - Gray code (8 bits), 2-flop synchronizer
     - one core period
   * - answer slots
     - core to emu
     - written only inside the window of section 2.6, stability asserted in
       the design; a core reset changes only the stamp valid bit, which only
       emu_rsp_error samples
     - one core period
   * - link ready, core acknowledgement, core ready, queue ready flags,
       STATUS flags
     - between domains
     - 2-flop synchronizer
     - one core period
   * - configuration to core, counter snapshot to register side
     - both
     - held data with a toggle handshake, which keeps running through a core
       reset, with a cleared snapshot and no take (section 5.3.3)
     - one core period
   * - reset inputs
     - into each domain, and rst_emu_n into the request queue reader
     - reset synchronizer, 2-flop synchronizer
     -

A bound of one core period keeps the bits of a Gray value within one core
cycle of each other, and makes a request word arrive before the synchronized
pointer can show it. A request is written into the queue at the edge that accepts its last beat,
which for a read is the accepting edge.

6.1 Gray-coded registers
------------------------

Three registers cross in Gray code: the request queue write pointer (wr_gray)
into core_clk, the request queue read pointer (rd_gray) into emu_clk, and the
emulation count (emu_count_gray) into core_clk. Each changes in one bit at an
edge of its own clock, except in the moves listed below. Assertions in the
source domain check each register and the conditions of its moves. They have
no reset term, because the moves happen in and around reset, and they are on
in every bench run, random-start runs included.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Register
     - Moves in more than one bit
     - Assertions
   * - wr_gray
     - cleared to 0 in an emulation reset, at least one edge after the writer's
       flag fell; no request is written at the edge at which the flag falls
     - wr_gray_steps, push_keeps_open
   * - rd_gray
     - set to the synchronized write pointer while the reader follows it: in
       the first cycle out of a core reset, while the writer's flag is seen
       low, and while rst_emu_n is seen low. With the writer's flag seen high
       the jump is forward by at most the queue depth of 4.
     - rd_gray_steps
   * - emu_count_gray
     - cleared to 0 in an emulation reset, at the edge at which link_ready
       falls or later
     - count_steps

During such a move the receiving synchronizer can capture any mix of old and
new bits at one edge of its clock. The arguments below show that no such value
lets the other side overrun, lose or repeat a request. They rest on the bound
of one core period on each crossing path, within which a first stage that goes metastable
settles before the next core edge, and on the condition of *Guanaco-SB
interface*, section 5.2, that core_clk runs at least three times as fast as
emu_clk. The testbench asserts that condition on its clock generators whenever
both clocks run.

*Write pointer clear.* The flag falls at the first edge of an emulation reset,
and the pointer is cleared at a later edge, so at least one emu_clk period of
three core cycles lies between the two. The flag reaches the reader's
synchronizer output within three core edges and the first cleared bit no
sooner than that. The reader therefore takes LOST from the pointer as it was
before the clear, in its first cycle with the flag seen low. From then on it
only copies the write pointer, whatever mix it shows, and reads no word, until
it sees the flag high again. The writer raises the flag at least one edge after
the clear and writes its first request at least one edge after that, so the
reader's last copy is the cleared pointer and its first word is the first one
written.

*Read pointer jump.* The reader jumps forward to a value that the write
pointer has held. The writer uses the read pointer for its fill and, while its
flag is low, for the test that raises the flag.

* Fill. Before the jump from *A*, the writer's copy of the read pointer is a
  value that the read pointer held at or before *A*, so the write pointer is at
  most *A* + 4. A mix can decode to any value and may allow one more write,
  after which the queue holds at most (*A* + 5) - (*A* + 1) = 4 requests. The
  queue is then full but not overrun. A jump can show as a mix at one
  emu_clk edge at most, because the read pointer then keeps its new value or
  steps in one bit, so at the following edge the writer again sees a value that
  the read pointer has held. The reader moves its own pointer and reads only
  behind the synchronized write pointer, so it neither loses nor repeats a
  request because of the jump.
* Flag. A mix can pass the test early. This is harmless, because the reader
  keeps following the write pointer until it sees the flag high, and the writer
  writes no request until one edge after the flag has risen. The reader sees
  the flag rise at most three core edges after it, and the first write no
  sooner than one emu_clk period after it, so its last copy is the pointer
  before the first write.

*Emulation count clear.* The count is cleared at the edge at which link_ready
falls, or later. The replay scheduler registers the synchronized count one edge
after its synchronizer (count_seen), and uses that copy only while link_ready
has been seen high in the present and the two previous cycles. Because the flag
and the count change at the same edge at the latest, the flag's fall reaches
its synchronizer output no later than the edge at which a mix of the count
reaches count_seen, and from that edge the copy is not used. The count then
steps in one bit from 0 after link_ready rises, and the scheduler uses it again
only three cycles after it has seen the flag high.

7 Scan and clock gating
=======================

All flops are scan flops except the first stage of each synchronizer
(sync_meta). The flops are stitched into sixteen chains, from scan_in[15:0] to
scan_out[15:0], by location and within one domain and one skew group where
possible, with the chain lengths balanced. Where a chain enters a skew group
clocked later than the one it leaves, a lockup latch is placed at the step
(DR-12). In shift mode all groups take scan_clk through the scheduled tree, and
a step into a later group loses the offset of that group in hold. The chains are
flushed in simulation.

Register groups with an enable are clocked through sb_clock_gate (the ASAP7
integrated clock gate), with the test enable on scan_en. The gated groups are
the stream entries, the in-flight entries, the request queue words, the answer
slots, the fill buffer halves and the register file. From release 1.5 the line
cache's valid and pending bits are gated by groups of 4 sets and the tag flags
(fetch, prefetch, done, error, poisoned) by groups of 8 tags, each gate enabled
only in a cycle that changes a set or tag of its group. Those 832 registers
took a clock edge in every cycle and changed in few (run record r17). A reset forces open the
gate of each group that it clears, so that the group sees the clear edge. In the
core units a reset forces every gate open except the two answer-slot gates,
because the link samples the slots on its own clock and a core reset must change
only the stamps.

8 Floorplan and power
=====================

8.1 Outline
-----------

The outline is a 1.6:1 rectangle with the long sides west and east, fixed from
the synthesized netlist at a starting utilization of 52%. It is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - standard cells, synthesized netlist
     - 6,942.1 um2
   * - macros (section 4)
     - 9,149.3 um2
   * - cells and macros
     - 16,091.4 um2
   * - core area at 52%
     - 30,945 um2
   * - height, the square root of 1.6 times the core area, on the 2.16 um row
       step
     - 222.480 um
   * - width, the core area over the height, in whole sites
     - 139.104 um
   * - core, 139.104 x 222.480 um, at 52.0%
     - 30,947.9 um2
   * - die, with a margin of 2.16 um on each side
     - 143.424 x 226.800 um

The cell area of the netlist at NUM_STREAMS = 32 replaces the estimate of
7,300 um2 made before synthesis.

The RTL is frozen with this outline: die 143.424 x 226.800 um (32,528.6 um2),
core 139.104 x 222.480 um (30,947.9 um2). A later RTL change needs a reason
from a report, a review or a failing test, and keeps the outline.

8.2 Placement
-------------

The floorplan follows the data flow from west to east. The regions are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - west band
     - host port registers (section 10.1), the tag allocator and the in-flight
       table
   * - west centre
     - the two reorder buffer macros stacked, mirrored so that their pins face
       east across a channel toward the cache and the replay scheduler, with
       host data crossing them on M5 to M7
   * - centre
     - the cache cluster, two columns of two data macros with every data pin
       facing west. The west column faces the reorder buffer across its
       channel, and the east column faces the cache channel, which holds the
       four tag macros and the L1 compare logic
   * - north of the cluster
     - the prefetcher and the restart table macro, in 62% of the height left
       beside the cluster (about 27.1 um)
   * - east band
     - the emulator link, the request queue and the answer slots
   * - south band
     - the register port and the scan logic, in 38% of the height left beside
       the cluster (about 16.6 um); it also carries the tag allocator's
       wiring under the west data column, and with 30% (13.1 um, up to
       release 1.5's run r20) the first global route overflowed there (run
       record r21)

The cache cluster is two data macros wide (2 x 16.72 um) with a channel of about
18 um for the tag macros (14.63 um wide) and the L1 logic, and two macros tall
(2 x 84.0 um with 10.8 um between). The reorder buffer stack is 33.25 um wide
and 104.4 um tall. The cell area left across the width is shared out as follows:
22% to the host band, 24% to the reorder buffer channel, 14% and 18% to the
west and east halves of the cache channel, and the rest to the emulator band.

The reorder buffer puts 256 read and 256 write pins on two stretches of 12.2 um
of its edge, one on every M4 track. Facing the west data column away from the
reorder buffer, as first planned, sent the 512-bit line from those macros and
the fill data into them across the column on M6, the only horizontal layer over
a macro, and global routing overflowed in the reorder buffer channel (run r05).
With the west column facing the reorder buffer, the wider channel, a placement
density of 55% and a soft placement blockage of 6.48 um in front of each
reorder buffer bus and 3.24 um in front of each data macro bus, the overflow
fell from 211 to 38 (run r06). The decision and the runs behind it are in the
run record.

8.3 Pins
--------

The pins are placed by edge as listed below, on M4 on the west and east edges
and on M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 15 15

   * - Edge
     - Interfaces
     - Pins
     - Edge (um)
     - Mean pitch (um)
   * - west
     - host request, response and invalidate, core_clk, rst_core_n
     - 369
     - 226.8
     - 0.61
   * - east
     - emulator request and answer, emu_clk, rst_emu_n
     - 305
     - 226.8
     - 0.74
   * - south
     - register port, scan, cfg_clk, scan_clk, rst_cfg_n
     - 112
     - 143.4
     - 1.28

8.4 Power grid and IR drop
--------------------------

Signals route on M2 to M7. Static drop must stay within 2.5% of 0.63 V, which
is 15.75 mV on each rail, at SS, for macros and cells together. The block is
one flat level, and the whole limit applies to it. The grid is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 5.4
     - lower mesh, joins the rails and the macro pins
   * - M5 over tag and restart macros
     - 0.216
     - 1.08
     - macro grid, one pair astride the middle of the pins
   * - M6
     - 0.288
     - 5.4
     - lower mesh
   * - M7
     - 0.544
     - 10.8
     - straps to M8, 10.1% of M7
   * - M8, M9
     - 1.6
     - 10.8
     - upper straps, fed at the M9 pins of the block

The macro views give 3.2 mW for each tag and restart macro and 4.3 mW for each
data and reorder buffer macro at SS, 42.0 mW in all. The drop analysis takes a
macro's current in at the middle of its M4 supply pins, so a tag macro puts
about 5.1 mA into 88 um2. That current sets the grid, because the cells draw
far less per area.

The drop at a tag macro has two parts. The local part runs along the 96 nm M4
pin to the nearest M5 strap and down the V4 cut of 11.8 ohm. With M5 at 5.4 um
the pin carried about 0.65 mA for 0.9 um, some 3 mV, and the cut about 0.5 mA.
The macro grid puts an M5 pair 0.17 and 0.38 um from the middle and more
straps at 1.08 um, and its straps are wide enough for two cuts at each
crossing. The position part runs along M7 to the nearest M8 strap. With M8 at
21.6 um that was up to 10.8 um of M7 carrying up to 2.6 mA, and the four tag
macros read 14.3 to 18.0 mV by their distance from M8. Signals end at M7, so M8
and M9 take the M7 pitch of 10.8 um and the run along M7 is at most 5.4 um.
The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - r05 grid
     - present grid (r06)
   * - worst VDD drop, at a tag macro
     - 18.0 mV (2.86%)
     - 10.7 mV (1.69%)
   * - worst VSS drop, at a tag macro
     - 14.9 mV (2.36%)
     - 9.4 mV (1.49%)
   * - spread over the four tag macros (VDD)
     - 14.3 to 18.0 mV
     - 10.61 to 10.67 mV
   * - worst cell (VDD)
     - 11.0 mV
     - 5.4 mV

The remaining drop at the tag macros is local, at the V4 and V5 cuts above
the pins. The chip must budget its own drop on top of the block's.

The standard cells took 8.82 mW (1.0 GHz) and 10.17 mW (1.1 GHz) at SS on the
workload run in release 1.4 (run r15), about 90% of it in the clock tree, its
gates and the register clock pins. From release 1.5 they may take at most 85%
of that, 7.50 and 8.64 mW. The figure is sign-off's total power less its macro
power, both from the power check, so that a change in the macros' pin
activity moves neither side, and each grade's sign-off configuration binds it
as a goal. The recovery keeps the margins that the block hands off: worst
setup at SS of at least +10 ps (1.0 GHz) and +1.5 ps (1.1 GHz), hold at FF of
at least +5 ps in both modes, and at least half of release 1.4's margin on
the L1 hit path (69 and 55 ps) and on the stride issue loop (41 and 35 ps).
The macros' 42 and 45 mW are estimates from typical views that charge every
clock edge, so they are not targeted.

8.5 Spare cells
---------------

The base of each grade holds spare cells, so that a functional fix after
tape-out can be made in the metal layers alone. The cells stand in clusters
over the standard-cell rows. Every cluster holds the same mix, and every
spare input is tied low by the cluster's own tie cell. The flow places the
clusters after the first global placement, fixes them, and the global
placement that follows spreads the logic around them.

The grid follows from the reach. No point of a standard-cell row may be more
than 15 um from a cluster, and a point of a square grid of pitch *p* is at
most *p*/sqrt(2) from its nearest grid point, so the pitch is 21 um. The
figures below derive the count.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Value
   * - core less macros (section 8.1)
     - 21,799 um2
   * - rows, outside the macro halos
     - 19,195 um2
   * - free rows, less placement blockages and tap cells
     - 18,490 um2
   * - clusters by area alone, at 21 x 21 um each
     - 42
   * - grid points, 7 x 11 at 21 um, centred on the core
     - 77
   * - grid points with a preferred spot within 5.25 um
     - 55
   * - clusters added where a row point lay beyond 15 um
     - 17 (1.0 GHz), 18 (1.1 GHz)
   * - clusters added among the register port cells (u_regs)
     - 3
   * - clusters added among the lookup cells (u_lookup)
     - 4
   * - clusters
     - 79 (1.0 GHz), 80 (1.1 GHz)

The area bound is not reached, because the macros, the halos and the
keep-outs below cut the rows into channels and bands whose points each need
a cluster of their own. The register port and the lookup take most fixes, so
their cells are split into equal shares and each share gets a cluster at its
centre. A cluster stands on three rows (2.70 x 0.81 um). A preferred spot
takes at most a third of the free span of its rows, so that narrow channels,
such as those beside the tag macros, keep their room for logic, and lies at
least 5.4 um beyond the halo of a macro edge that holds signal pins, where
the buses and address wires of the macros crowd the routing. Only a row
point that no preferred spot can reach takes a cluster elsewhere. With the
preferred spots the first global route overflowed on fewer edges than in
release 1.3 in both grades (section 8.5.1). The flow measures to cluster
centres on samples every 1.08 um, and the floorplan check measures every
row at 0.27 um to the nearest cluster edge.

The mix of a cluster is listed below. Every cell is RVT, and none but the
scan flop is on the flow's dont-use list. The scan flop is the design's own
scan type, which the scan swap also creates.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 28

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Cells, 1.0 / 1.1 GHz
   * - dff
     - SDFHx1_ASAP7_75t_R
     - 2
     - 0.729
     - 158 / 160
   * - inv
     - INVx1_ASAP7_75t_R
     - 2
     - 0.087
     - 158 / 160
   * - buf
     - BUFx2_ASAP7_75t_R
     - 1
     - 0.073
     - 79 / 80
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 2
     - 0.175
     - 158 / 160
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 2
     - 0.175
     - 158 / 160
   * - and2
     - AND2x2_ASAP7_75t_R
     - 1
     - 0.087
     - 79 / 80
   * - or2
     - OR2x2_ASAP7_75t_R
     - 1
     - 0.087
     - 79 / 80
   * - ao21
     - AO21x1_ASAP7_75t_R
     - 1
     - 0.087
     - 79 / 80
   * - oa21
     - OA21x2_ASAP7_75t_R
     - 1
     - 0.102
     - 79 / 80
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 1
     - 0.175
     - 79 / 80
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 1
     - 0.044
     - 79 / 80
   * - cluster
     -
     - 15
     - 1.823
     - 1,185 / 1,200

The spare cells take 144.0 um2 in the 1.0 GHz grade and 145.8 um2 in the
1.1 GHz grade, 0.47% of the core, and are 2.2% of the placed cells. The
clusters of the two grades differ in a few places, because the two netlists
differ in the width of the request head block and in the placement of the
register port and lookup cells, from which the flow derives them.

No cluster stands in a macro halo, in the request head block at the
host_req_ready pin, or in the rows between a host port register and its pin
(section 10.1). The pins keep frozen positions, so the flow finds these areas
from the pins and the cells that will be moved against them, with a margin
of 1.08 um for legalization.

A spare flop takes its D from the tie cell and its clock from the root of the
domain of its area, the output of that clock's mux, ahead of every clock gate.
The domain is that of most of the 16 functional flops nearest the cluster: in
the 1.0 GHz grade 48 clusters take core_clk, 26 emu_clk and 5 cfg_clk, and in
the 1.1 GHz grade 54, 21 and 5. The clock tree balances the spare flops with
the other registers of their clock at zero offset, and the final report fails
where a spare flop arrives outside their spread by more than a tenth of it.
Spare flops are scan flops, stitched by location into the chains of their
clock, so the chains stay balanced within one flop.

Spare logic cells, tie cells and tie nets are kept (dont_touch), so that no
repair sizes, buffers, moves or removes them. Spare flops stay free, because
a kept flop stops the clock tree builder and would bar a hold buffer on its
scan input. They are fixed, and the timing ECO keeps them for its sizing.
The flow writes the spare cells with their masters, places, clusters, clocks
and chains to ``spare_cells.tsv`` after placement, and again to
``6_final_spare_cells.tsv`` from the final database, which goes to the
hand-off as ``spare_cells.tsv``. The final report fails if a spare cell has
changed its master or place.

8.5.1 Results
~~~~~~~~~~~~~

The spare-cell base of both grades was built to GDS and signed off on the
release 1.3 RTL in release run r15. The table compares it with release 1.3
(run r13). Timing is sign-off's, and the spare-cell figures are those of the
project's floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.0 GHz, r13
     - 1.0 GHz, r15
     - 1.1 GHz, r13
     - 1.1 GHz, r15
   * - clusters, spare cells
     - none
     - 77, 1,155
     - none
     - 80, 1,200
   * - spare flops on core, emulator and register chains
     - none
     - 98, 46, 10
     - none
     - 120, 32, 8
   * - flops a chain, core, emulator and register
     - 985-986, 954-955, 365
     - 993-994, 970, 375
     - 985-986, 954-955, 365
     - 995-996, 965-966, 373
   * - farthest row point from a cluster
     - none
     - 14.06 um
     - none
     - 13.98 um
   * - utilization, starting and final
     - 52.0%, 59.7%
     - 52.0%, 60.2%
     - 52.1%, 59.5%
     - 52.1%, 60.6%
   * - global-route overflow, first route and after repair (edges)
     - 114, 72
     - 78, 66
     - 187, 138
     - 158, 142
   * - setup, func SS
     - +47.4 ps
     - +54.6 ps
     - +10.9 ps
     - +1.7 ps
   * - hold, func FF
     - +8.9 ps
     - +6.9 ps
     - +4.1 ps
     - +6.6 ps
   * - hold buffers
     - 4.65%
     - 4.43%
     - 3.53%
     - 4.06%
   * - core_clk insertion SS, skew outside the schedule SS and FF
     - 218.7 ps, 20.4 and 15.2 ps
     - 210.4 ps, 26.2 and 21.2 ps
     - 213.4 ps, 30.6 and 23.0 ps
     - 229.9 ps, 25.1 and 18.3 ps

Every spare cell of both final databases has the master and place that it
was given, and every spare flop arrives within the spread of its clock's
registers at SS and FF. In the 1.1 GHz grade the earliest cfg_clk spare flop
arrives 0.8 ps before the earliest cfg_clk register at SS (214.2 against
215.0 ps), inside the final report's tolerance of 5 ps. The spare cells count in the
cell area and the utilization, and not as hold buffers.

The 1.1 GHz base meets setup by only +1.7 ps, on a host_rsp_data input into
the fill register. The flow's own timing reads host input paths 2 to 5 ps
better than sign-off, so the timing ECO stage after routing mends any setup
end within 6 ps of its 8 ps margin and any hold end within 4 ps of its 5 ps
margin (``flow/eco.tcl``). The global-route overflow at the first route fell
in both grades; after repair it rose by 4 edges in the 1.1 GHz grade.

9 Clock tree and skew schedule
==============================

The core_clk tree is built for an insertion delay of at most 350 ps, with the
main register tree at 250 ps or less so that a late group would fit. Offsets
are set from the placed paths of the trial netlist and kept only where a path
needs them, because each one costs hold buffers at FF on the paths into the
later group. Each offset that stays is written with its reason and its
achieved arrival, each achieved arrival must lie within 20 ps of its target,
and skew outside the schedule is at most 80 ps. Port registers are balanced to
the mean arrival, within the 50 ps that sign-off allows for core_clk. The emu_clk and
cfg_clk trees carry no schedule.

The tree is built from the outputs of the three clock muxes, which stand at
their clock pins, each with a buffer beside it on its select and scan clock
inputs (run record r16). Every clock gate is copied for each cluster of at most
32 registers within 50 um so that a copy drives its cluster directly, and each
gate and copy is the smallest LVT cell that drives its cluster: ICGx2 up to 10
registers, ICGx3 up to 20 and ICGx5 above in the 1.0 GHz grade, and ICGx3 up
to 10 and ICGx5 above in the 1.1 GHz grade, where ICGx3 on 19 registers gave a
clock slew of 60.4 ps at TT against the 60 ps limit (run record r17). The
count cannot see the leaf wire: two ICGx2 copies of nine registers over 49 um
of the south band gave 60.0 and 58.6 ps at TT, against 50.3 ps or less for
every other ICGx2 (run record r21, trial t7). These gates are therefore sized
after the first global route and not where the tree is built. An ICGx2 whose
registers see more than 84 ps of clock slew at SS on the routed estimates,
about 57 ps at TT, takes ICGx3 before the timing repair that follows the first
route (``GRT_GATE_SLEW_PS``). Two measurements rule out the tree. Every change
ahead of the first global route moves it, and the release floor of the
1.0 GHz grade (78 edges) lies 6 edges above it. The placement estimate also
cannot see the detour that these copies took through the south band, and it
ranks five ICGx3 gates of the stride issue loop above them. The figures of
the 1.0 GHz grade are given below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Where the copies are sized
     - Gates changed
     - First global route
   * - none (run record r21)
     - 0
     - 72 edges
   * - at the tree, by span over 40 um (trial t8)
     - not kept
     - 100 edges
   * - after the tree, over 84 ps at SS estimated, with the held nets repaired
       there (run record r22)
     - 6
     - 78 edges
   * - none, with the held nets repaired after the tree (run record r22)
     - 0
     - 86 edges
   * - after the first route, over 84 ps at SS on its estimates (run
       record r22)
     - 7
     - 72 edges

The clock slew at SS of the two copies, and of the worst gate of the stride
issue loop, is given below at each point of the flow (run record r22).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gate
     - After the tree
     - After the first route
     - Extracted
   * - u_tag_alloc.g_entry[25] copy 1 (ICGx2)
     - 89.1 ps
     - 101.5 ps
     - 89.4 ps
   * - u_tag_alloc.g_entry[26] copy 1 (ICGx2)
     - 89.0 ps
     - 101.8 ps
     - 86.7 ps
   * - u_prefetch.u_issue.g_entry[1] (ICGx3)
     - 98.2 ps
     - 94.0 ps
     - 80.8 ps

Every gate over 80 ps after the first route read 8 to 23 ps less once
extracted, so the ECO's threshold serves there unchanged. Only the smallest
cell is sized, because the larger gates that the routed estimate flags are
those of the stride issue loop, where a larger gate cost the loop its margin
(run record r19). The timing ECO after routing still judges every gate on the
extracted wires (section 12). The SRAM
clock pins hang on the register tree. The core_clk tree is built in LVT and its buffers and inverters
are then changed to their SLVT twins, which takes about 40 ps off the insertion
delay; the clock gates stay LVT, where an SLVT gate took twice the power (run
record r17), and no other cell is SLVT. In shift mode scan_clk reaches
every register through all three trees, so the layout's repair times the shift
mode beside the functional one from the tree onwards.

The tree nets above the sinks, from the clock ports down to the last buffers
and clock gates, are routed on M4 to M7, and only their pin landings may use
M2 and M3. The global router would otherwise route a net into a clock gate as
a leaf net on the signal layers, so the flow gives every such net the clock
layers by name before global routing. The nets from the last buffers and gates
to the registers may use M2 and M3. The clock wire check reports the wire of
each level by layer and fails on tree wire below M4 beyond one cell row of
landing at each pin (run record r09).

The placed trial netlist met the cache hit path at L1 with 258 ps to spare and
missed the stride issue loop by 1.1 ps before any repair, both with ideal
clocks (run record r03). After routing, with extracted parasitics at SS, the
hit path had about 190 ps to spare and the issue loop 68 ps (run record r05).
With the west data column turned to face west (section 8.2) the hit path has
131.7 ps and the issue loop 80.5 ps (run r07). The macros' offsets change
nothing on the issue loop, which runs between registers of the issue engine,
so no group of the schedule serves it. The schedule therefore holds no offset,
as listed below. The file ``flow/skew_schedule.tsv`` holds the same targets
for the flow and the clock checks, and the achieved arrivals are written
beside them at each run.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Group
     - Target
     - Reason
   * - cache tag macros
     - 0
     - the L1 hit path meets without an earlier launch
   * - cache data macros and their L1 address register
     - 0
     - the way select is captured in time without a later clock
   * - port registers
     - 0
     - port budgets count from the mean arrival

10 Budgets and targets
======================

10.1 Port budgets
-----------------

Port delays count from the mean clock arrival at the block's registers, and the
clock tree of the chip balances the insertion delay of the block against the
host. The time left inside the block at each interface is listed below, less 30
ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Interface
     - Delay outside
     - Left inside
   * - host outputs
     - 650 ps
     - 1,000 ps less 650 ps less 30 ps, which is 320 ps for
       clock-to-output, buffer and wire
   * - host inputs
     - 650 ps
     - 320 ps for wire, buffer and setup
   * - emulator link
     - 40% of 40 ns, 16 ns
     - 24 ns less 30 ps
   * - register port
     - 45% of 20 ns, 9 ns
     - 11 ns less 30 ps
   * - scan pins
     - 45% of 10 ns, 4.5 ns
     - 5.5 ns less 30 ps

The 320 ps holds only the clock-to-output of a register, one buffer and a short
wire, so host_req_valid, host_req_data and host_req_last leave straight from the
head register of the output queue (section 2.3), and host_req_ready reaches its
registers through three logic levels (DR-6). The host port registers are not
fenced at the pins, and timing-driven placement draws them toward the west edge.
A band that held them at the pins raised the global-route overflow from 127 to
1,166 and was dropped.

The output registers and the read mux of the register port are left where
placement puts them, and are not moved against their pins as the host port
registers are (section 12). The register port runs on cfg_clk (20 ns), and
its read path to the pins has many nanoseconds of slack (10.36 ns of setup
slack at SS on the worst reg_rdata bit of the 1.0 GHz grade, run r15). The
distance therefore costs only wire, and only for a metal-only ECO, which
finds the spare clusters added among the u_regs cells (section 8.5) and the
kept net read_value[3] inside u_regs (section 13.2). In the 1.0 GHz base of release
1.4 (run r15) the read data register of reg_rdata[2] was placed at
(11, 143) um and the last gate of its read mux at (11, 144) um, while the
register port pins lie at x = 43 to 50 um on the south edge. ECO 1 ran about
230 um of wire with five repeaters from the flag in the lookup to its
synchronizer near the read mux, and about 150 um with three repeaters from
the STATUS decode at the address pins to the read mux (section 13.4).

10.2 Throughput and latency
---------------------------

The host side moves one line per two core cycles. A response is two beats back
to back, the fill buffer writes one line in a cycle and waits at most one,
host_rsp_ready stays high, and a prefetched line costs one header beat and about
1.67 tag port cycles. The emulator side moves one line per four emulation
cycles, because the link accepts one request per four cycles and an answer is
four beats. The workload run measures both (section 11).

At 25 MHz a read miss gives the host about 80 ns. The read is written into the
request queue at its accepting edge *t*, is seen in the core 1 to 3 ns later,
passes L0 to L2 and the host request formatter, and its header leaves about 10
ns after *t*. Its last response beat must be taken within 10 ns after *t + 2T*,
which is 90 ns after *t* at *T* = 40 ns (section 2.6). A host that is later gets
an error answer, on time.

10.3 Targets
------------

The targets are listed below with the check that measures each. Timing is at SS,
0.63 V, 100 C unless noted, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Target
     - Limit
     - Checked by
   * - setup, func and shift
     - met
     - sign-off timing
   * - hold, at SS and FF
     - met
     - sign-off timing
   * - setup and hold uncertainty
     - 30 ps and 8 ps
     - sign-off constraints check
   * - core_clk insertion delay
     - 350 ps at most
     - project script
   * - skew outside the schedule
     - 80 ps at most
     - project script
   * - achieved arrival against its target
     - within 20 ps
     - project script
   * - port registers against the mean arrival
     - within 30 ps
     - sign-off timing
   * - hold buffers
     - under 10% of standard-cell area
     - project script
   * - SLVT cells
     - 25% of cells at most
     - project script
   * - starting utilization
     - 52%
     - project script
   * - static IR drop per rail
     - 2.5% at most
     - sign-off power grid
   * - host cycles per line
     - 2.0 at most
     - workload run
   * - emulation cycles per line
     - 4.0 at most
     - workload run
   * - hit latency, L0 to the reorder buffer
     - 6 core cycles at most
     - assertion in the design

11 Verification
===============

11.1 Testbench and reference model
----------------------------------

The self-checking top-level testbench is written from *Guanaco-SB interface* and
this specification, independently of the RTL. Its reference model
(``model/sb_ref_model.sv``) keeps the host memory image, applies emulator writes
and host invalidates in the order of section 6 of the interface, and predicts
each answer. A read must return its data when the line was in the cache or its
last beat was taken within the data limit of section 3.3 of the interface, error
after the error limit, and either between them. The model also checks the host
request order, the tags, the counters and the ready signals around each reset.
Internal rules that the ports cannot show, such as single use of each macro
port, the hit latency, the return path range and slot stability, are assertions
in the design. Each is disabled while the reset of its own domain is asserted.
The testbench switches all of them on after the fourth edge of every clock,
because from a random start the synchronized resets are not yet known at the
first three, and they then stay on in every run, random-start runs included.

11.2 Bench runs
---------------

The runs are selected with ``+test=NAME`` and listed below. The core clock
period comes from ``+period_ns`` and the emulation clock period from
``+emu_period_ns`` (40.0 ns when it is not given). The coherence, reset_sweep
and interlock runs use an emulation period of 41.3 ns, which is not a whole
number of core periods at any core clock of the block, so that the phase
between the two clocks moves through the run (section 11.2.2). The other runs
keep emu_clk at 40.0 ns and cfg_clk at 20.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - sustained prefetch streams with a demand mix, the host returning a beat
       in each cycle. It prints ``FIGURE host_cycles_per_line`` over a burst of
       at least 128 lines and ``FIGURE emu_cycles_per_line`` over at least 64
       back-to-back requests, and gives the activity for power.
   * - coherence
     - emulator writes and host invalidates racing fills and in-flight reads,
       read after write, a read of a cached line queued right behind its
       write, the counterexamples of the protocol models, the review cases
   * - host_faults
     - host errors on prefetch and demand tags, a late host with error answers
       on time, the close of the replay window swept in steps of 1 ns, a host
       pause followed by a full burst, every tag held with one let go
   * - reset_core
     - rst_core_n alone in mid-traffic, emu_clk stopped across a core reset,
       an access in the first cycle after
   * - reset_emu
     - rst_emu_n alone in mid-traffic, a read in the first cycle after
   * - reset_cfg
     - rst_cfg_n alone in mid-traffic, a register access in the first cycle
       after, and counter reads with the core held in reset before and after
       a register reset
   * - reset_sweep
     - resets at the minimum length of 8 cycles, alone and together, from a
       random start state, from power-up with all three released together, and
       started in each cycle of a transfer between clocks, and core resets
       between the edge before a read's load edge and the load edge with the
       read answered with host_rsp_error
   * - emu_speed
     - emu_clk at 25 MHz and at 10 MHz, stopped and restarted
   * - streams
     - a stream looping over 100 lines, stride changes, recovery of the count
       issued ahead, with prefetch coverage printed
   * - registers
     - register map, defaults, counters, configuration transfer
   * - parity
     - a tag parity error injected through the tag macro model
       (``+tag_flip_at_ns``), on a valid and on a pending way. STATUS is
       read back to back across the error, and again after a core reset
       with cfg_clk stopped until bit 2 has cleared.
   * - interlock
     - a host invalidate against a demand read, a demand write and a prefetch
       candidate of the same line, the second of the two offered to L0 from 0
       to 3 cycles after the first entered it, in both orders. It prints one
       ``COVER interlock`` line for each kind and order and fails when a
       reachable meeting was not made.

Three planted faults of ``make sim-faults`` check the core reset cases of
sections 2.6 and 5.3.3 at both core periods. ``stamp_cleared_in_core_reset``
clears the stamp sequence numbers and error bits in a core reset, and the
reset_sweep run must stop on the link's assertion that a slot keeps its error
flag through the load edge. ``ack_cleared_in_core_reset`` forces the core's
acknowledgement low in a core reset, and the reset_sweep run must stop on
take_on_toggle. ``loop_stopped_in_core_reset`` stops the handshake in a core
reset, and the reset_cfg run must fail on the count that MISSES reads.

11.2.1 Set interlock meetings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set interlock of section 2.1 holds an operation at L0 while an older
operation of its set is in L1 to L3. The interlock run makes a host invalidate
meet each other kind of lookup on the same line. The distance of a meeting is
the number of cycles from the L0 edge of the first operation to the edge at
which the second one could first have entered L0. At distance 0 both wait at
the arbiter for the same edge.

The testbench sees these edges only at the ports. A taken invalidate enters L0
at the edge at which host_inv_ready rises again. A header is offered
HEADER_AFTER_L0 cycles after the L0 edge of its read, write or prefetch while
the host request channel is idle. A request with nothing ahead of it reaches L0
a fixed delay after its accepting edge (the last beat for a write), and a
waiting prefetch candidate a fixed delay after the fill that frees a tag or
after the demand read that releases it. The run measures each delay first
(2.5 ns for reads and writes, 4.0 ns after a freeing fill and 12.0 ns after a
releasing read) and places every case from them. It counts a meeting
only at the distance that these edges show.

The cases are listed below. A read is strict when it was accepted after the
invalidate was taken, so that *Guanaco-SB interface*, section 6, requires the
new line. Every other read may return either line, and a read of the line
accepted after both operations follows each such case.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Other operation
     - Order
     - Distance
     - Case
   * - demand read
     - invalidate first
     - 0, 1
     - A prefetch candidate of the line's set that waited for a tag enters L0
       2 or 3 cycles before the invalidate is taken, so it and its tag write
       hold the invalidate. The read is strict.
   * - demand read
     - invalidate first
     - 0 to 3
     - Invalidate taken from 1.5 ns after to 1.5 ns before the accepting
       edge. The read is strict at distances 2 and 3.
   * - demand read
     - read first
     - 0
     - An invalidate of another line of the set holds the read, a missing
       one, at the queue output when the invalidate of its own line is taken.
   * - demand read
     - read first
     - 1 to 3
     - Invalidate taken 1 to 3 cycles after the L0 edge of a missing read.
   * - demand write
     - invalidate first
     - 0 to 3
     - Invalidate taken around the edge that accepts the last write beat.
   * - demand write
     - write first
     - 0
     - As for the read, with an invalidate of another line of the set.
   * - demand write
     - write first
     - 1 to 3
     - Invalidate taken 1 to 3 cycles after the write's L0 edge.
   * - prefetch
     - invalidate first
     - 0 to 3
     - A stream at PF_DISTANCE 1 releases one candidate for each read, and the
       invalidate of the candidate's line is taken around its L0 edge.
   * - prefetch
     - candidate first
     - 1 to 3
     - As above, with the invalidate taken after the candidate's L0 edge.

A candidate never meets an invalidate at distance 0 with the candidate first.
A ready invalidate is served ahead of every candidate, and both wait for the
same set, so the run checks instead that no candidate enters L0 ahead of an
invalidate of its set that was already at the arbiter.

The outcome of each case is judged by the reference model at the ports: the
data of every read, the host requests and their order, and the counters read
at the end of the run. The run also names a strict read that returns the line
from before the invalidate, and checks that an invalidate of another line of
the set held the read or write of the distance-0 cases at the queue output.

An invalidate that leaves the interlock changes an output only at distance 0
and 1 of the strict read. At distance 2 the clear in L2 reaches the read's
valid flags through the bypass of the line cache, so only the assertion
clear_away_from_l0 fails, and at distance 3 the invalidate has left L2. The
planted fault ``tests/cases/interlock_without_invalidates.patch`` removes
invalidates from the interlock. ``make sim-fault-interlock_without_invalidates``
fails the interlock run with a read of a cached line, accepted after the
invalidate was taken, that returns the line from before it (distances 0 and
1), and then with the assertion clear_away_from_l0 (distance 2).

The coverage counts that the interlock run printed with seed 1 of ``make sim``
at core clock periods of 1.0 and 0.909 ns (emu_clk 41.3 ns) are listed below.
At 0.95 ns one read meeting moved from the invalidate-first column at distance
0 to the read-first column at distance 0, and every count stayed at least 1.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Other operation
     - Order
     - 0
     - 1
     - 2
     - 3
   * - demand read
     - invalidate first
     - 2
     - 2
     - 1
     - 1
   * - demand read
     - read first
     - 1
     - 1
     - 1
     - 1
   * - demand write
     - invalidate first
     - 1
     - 1
     - 1
     - 1
   * - demand write
     - write first
     - 1
     - 1
     - 1
     - 1
   * - prefetch
     - invalidate first
     - 1
     - 1
     - 1
     - 1
   * - prefetch
     - candidate first
     - not reachable
     - 1
     - 1
     - 1

11.2.2 Clock periods and phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run must pass at any clock relation that *Guanaco-SB interface* allows
(emu_clk at most 25 MHz and core_clk at least three times emu_clk), and
``make ci`` runs the bench at core clock periods of 1.0 and 0.909 ns. Every time
that the bench or the reference model derives from a count of cycles is
therefore the count times the period that the run applies, and each race case
is placed on clock edges that the bench has seen. A case is judged by the
distance in core cycles that it reached, measured from the edges at which the
ports showed its events (the accepting edge, the request header, the last beat
of a response, the take of an invalidate), and not by the time that it planned.
Times are compared within 0.5 ps, because a sum of periods does not fall exactly
on the 1 ps grid.

The places that count cycles are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Rule
   * - clock generators (``sb_tb_clock``)
     - Each clock reads its own period plusarg before its first edge. The low
       phase is rounded to 1 ps and the high phase takes the rest, so the
       period is exact (0.909 ns runs as 455 ps and 454 ps, not 0.910 ns).
   * - cycle counts (bench)
     - ``cycles(n)`` for core cycles, ``emu_cycles(n)`` for emulation cycles,
       ``core_edge_after(t)`` for the first core edge after a time. A core edge
       that coincides with an emulation edge samples the old value of an
       emulation flop, so it does not count as after it.
   * - cycle counts (model)
     - ``core_cycles(n)``, with the core period measured from the last two
       core edges.
   * - in-flight window (model)
     - A demand read must attach to a fetch of its line whose last beat was
       taken later than HEADER_AFTER_L0 core cycles before the read's header.
   * - data and error allowances (model)
     - 20 and 26 core cycles after *t + 2T* (section 2.6), no longer 20 and 26
       ns.
   * - start limits (model)
     - The limits after a core reset, CORE_START_LIMIT, count core cycles.
   * - host and invalidate agents
     - A response latency, the lead time of a released line and the lead time
       of an invalidate count core cycles.
   * - request placement (``plan_edge``)
     - Waits until the emulator master is idle and the link has dropped
       emu_req_ready after the previous request, then takes the edge two
       emulation cycles after an observed edge. Before, a read still queued by
       the previous case could take the planned edge, and the race case was
       accepted two emulation cycles late.
   * - lookup edges
     - A read enters L0 a measured number of core cycles (``lookup_cycles``)
       after the first core edge behind its accepting edge, and a write
       ``write_cycles`` after the first core edge behind the edge that takes
       its last beat. A read that misses is placed by its host header, which
       leaves HEADER_AFTER_L0 cycles after its L0 edge.
   * - coherence races
     - The write, invalidate and read races against a fill, the invalidate
       against a read, the protocol model cases and the review cases AR-2 and
       AR-3 place the fill or invalidate a number of core cycles from the
       other operation's L0 edge and judge by the distance reached.
   * - host_faults
     - The close of the replay window is still swept in steps of 1 ns, and a
       response is judged by the core cycles from the first core edge behind
       *t + 2T* to its last beat.
   * - reset_sweep
     - A core reset across a read falls half a cycle before a core edge a
       number of cycles after the read's first core edge, and one around a
       response at -2.5 to -0.5 cycles from its last beat. The emulation reset
       is placed in emulation cycles.
   * - interlock
     - The read, write and candidate delays are measured in core cycles, the
       invalidate of the held-candidate cases is taken at the last core edge
       before the read's accepting edge, and each meeting is judged from the
       actual acceptance.

Each race prints a ``COVER`` line with the distances that it reached, and a
distance that no case of the race reached fails the run. The required
distances are listed below, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Race
     - Distances required
   * - AR-2 and AR-3, fill against the L0 edge of a read
     - -3 to 3
   * - write against a fill, last beat from the write's L0 edge
     - -30 to 35
   * - invalidate against a fill, take less last beat
     - -8 to 8
   * - read against a fill, from the read's first core edge
     - -4 to 14 in steps of 2
   * - invalidate against a read, from the read's first core edge
     - -6 to 2 in steps of 2
   * - invalidate after a prefetch issue, take less header
     - 2 to 14
   * - interlock meetings (section 11.2.1)
     - 0 to 3, both orders

Two further checks keep the bench honest. Every clock edge that a generator
makes must be seen by the bench, because the simulator's timing mode was found
to hide an edge of one clock from every process when a process resumed from a
delay at that edge and then waited for it (reset_sweep at 0.92 ns and
41.3 ns). The bench's delays end with a zero delay, which removes the hazard.
A read that the link accepts in the edges after rst_emu_n falls, before its
synchronizer passes the reset on, may still reach the host, and the model
counts it as never answered.

11.3 Protocol models
--------------------

Two Murphi models, run by ``make model`` outside CI, check ownership of lines
and tags, data, order and deadlock at the smallest size at which requests
collide. sb_messages models the messages between the emulator, the core and the
host, and a message that a state does not expect is an error. sb_lookup_pipeline
models the lookup pipeline cycle by cycle, with the tags, valid and pending
bits, in-flight table and fill buffer, and only the stalls and bypasses of
section 2. Both reduce the prefetcher to candidates offered at any time and the
cache to one set, and leave out the answer timing of section 2.6 and the resets,
which the bench runs cover. The pipeline model checks the attach of section 2.1
(C2) and the tag reservation at L0 with its one-cycle-old counts (C6), with
tags freed at their fill rather than when no queued read refers to them and
with no tags kept for demand reads. Each counterexample becomes a case of the
coherence run, or of the host_faults run for the tag reservation.

11.4 Sign-off
-------------

The block is signed off as one level, guanaco_sb, with its limits in
``signoff/guanaco_sb.limits.toml``, in the modes func and shift and at the ASAP7
corners SS, TT and FF. The sign-off command checks the testbench on the RTL and
the netlists, coverage and mutants, equivalence, the crossings, timing, the port
budgets and the layout. Scripts of the project cover the scan flush through all
sixteen chains, a four-state simulation in which no control output is unknown
after reset, and the targets of section 10.3 that the command does not measure.

11.4.1 Mutant survivors
~~~~~~~~~~~~~~~~~~~~~~~

The function checks of the whole sign-off of the release run r08 passed. The
testbench caught 29 of the 30 mutants drawn over all modules and 19 of the 20
drawn in control logic, and coverage reached 98.7% of lines and 97.7% of
branches. In the release run r13 of release 1.3, with the RTL
unchanged, the mutant checks of both speed grades ended alike: 29 of 30 and 19 of 20 caught, with the same survivors 28 and 96,
and no new survivor. Release 1.5 changed the RTL (STATUS bit 2 and the
clock gates of section 7), which renumbered the draw: in runs r18, r19 and
the release runs r20 and r21, both grades caught 29 of 30 and 18 of 20, and the
survivors were 27 (the former 28), 97 (the former 96, now at line 213) and
107, new in that draw. In release run r23 of release 1.6 the two grades and
the wide derivative each caught 29 of 30 and 18 of 20, with the same three
survivors. Release 1.7 changed the RTL (the core reset mends of sections 2.6
and 5.3.3), which renumbered the draw again: in release run r24 the two
grades and the derivative each caught 29 of 30 and 18 of 20, and the
survivors were 27, 96 (the former 97, at line 213) and 106 (the former 107),
the same three changes. In the derivative, mutant 27 lies at the same line
of its own line cache, ``rtl/wide/sb_line_cache.sv``. The table gives each
survivor under its number in the draw of r24, with the mutant that
survived run r05.

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 42

   * - Mutant
     - Location
     - Change
     - Test that kills it, or reason
   * - 27
     - ``sb_line_cache.sv``, line 178, in the logic of l1_pending
     - The way compare of the L0 allocation bypass is stuck at 1, so an
       allocation to the set that L0 reads marks every way pending in L1.
     - Survives. It cannot change an output, because the set interlock of
       section 2.1 keeps a prefetch issue at L2 off the set that L0 reads, so
       the bypass acts only when L0 holds no lookup, and the L1 flags are then
       unused. The proof of the mutants check does not decide this within its
       time. The bench passes with the mutant applied. The assertion
       alloc_away_from_l0 checks the interlock in every run, but the mutants
       check removes assertions.
   * - 96
     - ``sb_regs.sv``, line 213, enable of the held clock gate
     - The reset term is stuck at 1, so the held configuration loads in every
       cfg_clk cycle instead of on a turn of the handshake.
     - Survives. A register write may then reach the core one handshake round
       sooner, where the take comes more than one register cycle after its
       turn, which needs a stopped core_clk. *Guanaco-SB interface*, section 5.2, bounds
       only the latest arrival, so no port check can fail it. The real fault
       is held data that changes while the handshake carries it, which a
       simulation without delays cannot show. The assertion held_stable catches
       the mutant in five of the eleven runs, but the mutants check removes
       assertions.
   * - 106
     - ``sb_tag_alloc.sv``, line 331, fill_release as the line cache reads it
     - Stuck at 0, so a prefetch fill that returns with an error leaves its
       way pending instead of free.
     - Survives. The way is never made valid, so no read is answered from
       it; a pending way is only passed over by the victim choice, and the
       runs never fill every way of a set with such a way. A test that kills
       it needs a run that returns errors on prefetch fills until a set has
       no free way, which the locked testbench of release 1.5 does not make.
   * - 102
     - ``sb_replay.sv``, line 132, since_change
     - Bit 2 of the value loaded on a count change is inverted, so the replay
       window closes four core cycles early.
     - Killed by host_faults. The last-beat sweep requires data for a last
       beat up to 23 core cycles after *t + 2T* with the host idle, and the
       mutant answers the steps at 21 to 23 ns with error.

12 The 1.1 GHz speed grade
==========================

A second grade of the block serves a host controller at 1.1 GHz: core_clk has
a period of 0.909 ns, and everything else in sections 1 to 11 holds unchanged,
the host port budgets of 650 ps included. The grade drops into the same
channel slot of the chip: the same die (143.424 x 226.800 um), the same pin
positions, the same supply grid and the same macro placement.

Both grades build from one RTL and one set of constraints. The core period is
``CORE_PERIOD_PS`` (1000 or 909 ps), set once in each grade's sign-off
configuration, ``signoff/guanaco_sb.toml`` and ``signoff/guanaco_sb_1100.toml``
(the vars of their modes), and every bound that follows the core period
(resets, crossings, scan pins) takes it from there. ``design_1100.json``
differs from ``design.json`` only in the core_clk period. ``make GRADE=1100``
builds the grade in ``build/grade_1100`` with the flow variant
``grade_1100``, and its skew schedule is ``flow/skew_schedule_1100.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - core_clk period
     - 1.0 ns
     - 0.909 ns
   * - host port budget, each side
     - 350 ps a cycle, 320 ps after uncertainty
     - 259 ps a cycle, 229 ps after uncertainty
   * - host request pair (ready in plus data out, each bit, at placement)
     - at most 640 ps
     - at most 458 ps
   * - clock offsets
     - none
     - none
   * - limits
     - ``signoff/guanaco_sb.limits.toml``
     - ``signoff/guanaco_sb_1100.limits.toml``

Host ports. host_req_ready cannot be registered: a registered ready would
repeat a beat or halve the rate. It stays one gate ahead of the load enable of
the request head register (section 2 and *Guanaco-SB interface*). Every other
host input goes straight into a register and every host output comes straight
from one. The layout puts those registers against their pins, and the request
head flops with their multiplexers and the second entry in one block at the
host_req_ready pin, with one copy of the enable gate for each four rows of the
block. Port registers stay at the mean clock arrival, from which the port
budgets count. The project check of section 11 requires, at placement and for
each request bit, the host_req_ready input path plus the data output path to
be at most twice the budget after uncertainty: 458 ps at 0.909 ns.

Internal paths. The trial of the grade on the RTL of release 1.2 (run r12)
met the distance configuration path, the stride issue loop and the L1 hit path
after routing, so the RTL is that of release 1.2 and the grade's schedule holds
no offset. A change made for the faster grade would need a report of the
grade that asks for it, would keep the function, the latencies and the
throughput, and would go into both grades.

Closure. The last setup and hold misses after detailed routing are mended by a
timing ECO on the routed database (``flow/eco.tcl``), in both modes and at both
corners. The flow reads more slack than sign-off, by a hold gap at FF and a
setup gap at SS (``FLOW_HOLD_GAP_PS`` and ``FLOW_SETUP_GAP_PS`` in
``flow/config.mk``, 1 and 2 ps as the correlation run r16 measured them). A
design rule pass comes first: slew and capacitance are repaired on the
extracted wires to within 5% of their limits, with the func mode's constant
ports (test_mode, scan_en, scan_clk) let go for the pass. The timer and the
wire estimates skip a net held by case analysis, while sign-off judges every
net, so the repair that follows the first global route lets the same ports go
and keeps 10% inside the limits on the routed estimates (``GRT_DRV_MARGIN``),
and the constants are set again before any timing repair. Up to run record
r21 only this pass saw those nets: in trial t7 test_mode ran to both clock
muxes' select buffers behind one BUFx2 over 300 um, 425 ps at SS against
320 ps. A clock gate pass follows: a gate whose registers see more than
84 ps of clock slew at SS takes the next cell of its grade's list, and its
nets, clock nets included, are routed again, the tree nets on the clock
layers (section 9). In run record r22 neither pass changed a cell in either
grade, and both stay in the stage to catch what the estimates miss. Where setup is less than 2 ps above its gap, a setup pass sizes cells, SLVT allowed,
to 4 ps above it. Hold is then timed again on the new wires, because that pass
can speed up gates on host inputs, and hold buffers are added wherever hold is
less than 5 ps above its gap. No pass may move a hold buffer, or a cell that
the leakage recovery raised, to a faster threshold: such cells are kept during
both passes, and the stage fails if one of them changed. Every changed cell is
listed in ``5_2_eco_cells.tsv`` with the pass that changed it. Up to release
1.4 the stage repaired hold only where it was under 4 ps, as read before its
setup pass, and in the functional mode alone (section 8.5.1).


13 Spare cells and metal-only ECOs
==================================

From release 1.4 the base layout of both grades holds spare cells, so that a
functional fix after tape-out can be made in the metal layers alone. The base
is built and signed off with its spare cells, and a metal-only ECO is then
made on a copy of the routed base and signed off against it. Release 1.4 made
the first such ECO, ECO 1, which added bit 2 of STATUS. Since release 1.5 that
bit is built from the RTL (section 13.3), so no ECO uses the spare cells of
the release 1.5 base, and all of them are free.

13.1 Spare cells
----------------

The spare cells, their grid, mix, clocks and scan chains are described in
section 8.5. An ECO takes a free spare of the kind that it needs, and of the
clock that it needs for a flop, nearest to the logic that it changes. A spare
logic cell is free while its output drives nothing, a spare flop while its D
pin is tied low.

13.2 Kept nets
--------------

An ECO taps registers wherever it can, because registers keep their names
through synthesis and layout. A combinational net that an ECO must tap is
kept by name in the base synthesis (``flow/kept_nets.txt``, read by the
synthesis script), and held with dont_touch again after global placement.
The base build stops if a listed net is missing from the synthesized
netlist, and ``make check-kept-nets`` checks the synthesized and routed
netlists; ``check-kept-nets-bad`` must fail on a copy of the netlist in which
read_value[3] was merged into its load.

The kept nets of release 1.4 (u_lookup.parity_valid and
u_regs.read_value[2]) served ECO 1. Release 1.5 builds that change from the
RTL, so the kept nets were chosen again for the next ECO. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Reason
   * - u_regs.read_value[3]
     - Bit 3 of the register read mux, the next free bit of STATUS, ahead of
       the read strobe and the read data register. A new status flag is ORed
       in here, so that the existing strobe and reset logic stay in use.
   * - u_lookup.l2_good_hit
     - The hit decision of the L2 stage: exactly one way hits and that way
       has no parity error. A fix to the choice between hit, attach and miss
       would land on this net.

13.3 STATUS bit 2, TAG_PARITY
-----------------------------

Release 1.4 added bit 2 of STATUS, TAG_PARITY, as the first metal-only ECO.
A tag macro parity error reads as a miss and clears the way (*Guanaco-SB
interface*, section 6), and before this change nothing recorded it, so
software could not tell a failing tag macro from a falling hit rate.

Since release 1.5 the bit is built from the RTL. A sticky flag in the lookup
(tag_parity_seen, core_clk) is set by parity_valid and cleared while the
lookup's retimed core reset (rst_q) is low. The status synchronizer of the
register port is three bits wide, so that the flag passes two cfg_clk flops
like bits 0 and 1, and the STATUS read returns it in bit 2. The bit's reset
value and its lag after a parity error and after a core reset are given in
*Guanaco-SB interface*, section 5.3. The flag's path into the first
synchronizer stage is bounded by the set_max_delay of one core period between
core_clk and cfg_clk, which the constraints hold for every crossing, and
the sign-off configurations of both grades list u_lookup.tag_parity_seen as
a synchronizer crossing. The three planted faults of the bit (a flag that is
never set, a flag kept through a core reset, and STATUS read from the first
synchronizer stage) are RTL faults of ``make sim-faults``, each of which must
fail the parity run at both core periods.

13.4 ECO 1 as release 1.4 built it
----------------------------------

The rest of this section records how release 1.4 made the change as a
metal-only ECO. Its patches, scripts, ECO records and sign-off
configurations are in commit 64ec74a, and they left the build in release
1.5, when the change moved into the RTL. The figures are those of run r15.

The RTL, testbench and model changes were patches under ``eco/`` that make
applied to a copy of the sources. The layout change was made by
``eco/eco1.tcl`` on the spare cells of the routed base of each grade, with
no cell added, moved, removed or resized. The following table lists the
spare cells that it used. The script picked the nearest free spare of each
kind and clock by query, so cluster numbers differ between the grades.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Function
     - Spare kind
     - Connection
   * - tag_parity_seen
     - scan flop, core_clk
     - D = NOR2(rst_q QN, keep); its QN stays on its scan chain
   * - true flag
     - INV
     - from the flag's QN
   * - keep
     - NOR2
     - NOR2(flag, parity_valid)
   * - next flag
     - NOR2
     - NOR2(rst_q QN, keep), to the flag's D
   * - synchronizer, first stage
     - scan flop, cfg_clk
     - D = flag
   * - synchronizer, second stage
     - scan flop, cfg_clk
     - D = INV(first stage QN), so that both stages hold the true flag
   * - STATUS decode
     - 3 NOR2, 3 NAND2, 1 OR2
     - reg_addr == 8'h07, at the address port buffers
   * - STATUS read of the flag
     - NOR2
     - NOR2(not STATUS, second stage QN)
   * - read mux
     - OR2
     - read_value[2] OR the flag read; the loads of read_value[2] move to
       its output
   * - repeaters
     - 8 BUF
     - about every 40 um on the flag's wire to the first synchronizer stage
       and on the STATUS select's wire to the read mux (5 and 3 in the
       1.0 GHz grade, 4 and 4 in the 1.1 GHz grade)

In each grade the ECO took 24 spare cells: 3 scan flops, 2 inverters,
6 NOR2, 3 NAND2, 2 OR2 and 8 buffers. The spare flops were clocked from
ungated leaves of their domains in the base, so the ECO changed no clock
net. The read strobe and the address decode of STATUS were not kept nets,
because decoding reg_addr at its port buffers with seven spare gates cost
fewer spare cells than a kept strobe and select would have saved. A single
spare cell drove the flag's wire across the block (about 230 um in the
1.0 GHz grade) with a slew of 0.53 ns at the synchronizer's D, over the
0.32 ns limit, so both wires that cross the block got spare buffers on their
way.

Only the 47 nets that the ECO changed were routed, in both grades, and every
other net kept the wiring of the base. Nets that lost a pin (the clusters'
tie nets, read_value[2]) lost their wires, and nets that only gained a pin
kept their wires, to which the router added the branch. Routed on the
patched database, the router also moved the wires of neighbouring nets to
make way (9 nets in the 1.0 GHz grade and 1 in the 1.1 GHz grade, a clock
leaf among them), and neither a FIXED wire type nor dont_touch held them.
The ECO was therefore laid out in three steps:

1. ``eco/eco1.tcl`` rewired the spare cells on a copy of the routed base and
   wrote the patched DEF.
2. ``eco/route_changed.tcl`` read the patched DEF in a session of its own,
   made every net outside the record a special net with its wiring as
   special wires, and routed the changed nets. A changed net whose pins lie
   more than 40 um apart was routed on M6 and M7 at double spacing (the
   clock tree's non-default rule). Without that, the router put most of the
   flag's reset net (130 um) on M5 or beside held wires, and its slew at SS
   (0.44 ns, and 0.33 ns on M6 and M7 alone) broke the 0.32 ns limit. The
   step stopped if violations remained.
3. ``eco/splice_nets.py`` put the changed nets' wiring into the patched DEF
   and failed if the routing session had wired any other net.
   ``eco/load_spliced.tcl`` read the spliced DEF, checked the whole layout
   for opens, spacing and antennas, stopped on any fault, and wrote
   6_1_fill.odb, which the flow's final report and GDS steps then read.

After the ECO's final report the wiring of every net was compared with the
base (``scripts/eco_nets.py``), and every net whose wiring differed had to
be in the ECO record. The record of each grade had to equal its committed
copy, ``eco/record_1000.tsv`` or ``eco/record_1100.tsv``, whose flag flop
and net count the ECO's sign-off configuration named. ``make eco-nets``
failed otherwise, and also on a record without the tie nets.

In the ECO's sign-off configurations the flag had the same crossing entry
as in section 13.3. An inverter between the two synchronizer stages
kept both stages holding the true flag and added to their hold margin.

``make eco-equiv`` proved the synthesis of the patched RTL against the
patched RTL, and then a copy of the ECO's routed netlist against that
synthesis, register by register. In that copy the three spare flops took the
names of the RTL registers that they stood for (from the ECO record), and
the spare cells that the ECO left unused were left out, their outputs read
low, because they drive only scan inputs, which scan_en = 0 holds unread. A
copy with the read OR2 turned into an AND2 had to fail (``eco-equiv-bad``).
The ECO of each grade was then signed off with its own configuration, whose
``[frozen]`` table started from the routed base of that grade.

14 The wide-memory derivative
=============================

The derivative ``guanaco_sb_wide`` holds the line cache data in two 256x256
macros (fakeram7_256x256, 33.25 x 84.0 um) instead of four 256x128 macros,
and replaces the 1.0 GHz grade in the same channel slot. It has the same
function, registers and ports, the same die (143.424 x 226.800 um), the same
signal and supply pins and port timing that holds against the chip's clock
balance of release 1.5. It has two fewer SRAM instances to test and repair,
two fewer macro clock pins on the core_clk tree, and about 5.6 mW less macro
power under the kit's typical views, which charge each instance the same
clock-edge power whatever its size. The module keeps the name ``guanaco_sb``,
so a chip takes either the 1.0 GHz grade or the derivative.

14.1 Design and sources
-----------------------

The derivative differs from the 1.0 GHz grade only in the line cache's data
store. ``u_data_lo`` holds beats 0 and 1 (line bits 255:0) and ``u_data_hi``
beats 2 and 3 (bits 511:256), each a fakeram7_256x256 behind the wrapper
``sb_sram_256x256``, addressed by {set, way} as before. The way bits and the
chip enable drive two address ports instead of four, and the read data still
go to the hit line register.

The derivative's own files stand in ``rtl/wide`` (the line cache and the
wrapper). Every build takes its RTL files and macro masters from its grade's
design description, so ``rtl/wide`` is read only through
``design_wide.json``, and the released grades build from the files of release
1.5, unchanged. A second module of the same name in ``rtl/`` would have broken
every build that read the whole folder.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz grade
     - Derivative
   * - design description
     - ``design.json``
     - ``design_wide.json``
   * - sign-off configuration and limits
     - ``signoff/guanaco_sb.toml``, ``guanaco_sb.limits.toml``
     - ``signoff/guanaco_sb_wide.toml``, ``guanaco_sb_wide.limits.toml``
   * - line cache data
     - four fakeram_256x128, ``u_data0`` to ``u_data3``
     - two fakeram7_256x256, ``u_data_lo`` and ``u_data_hi``
   * - SRAM macros
     - 11
     - 9
   * - build, flow variant, skew schedule
     - ``build``, ``base``, ``flow/skew_schedule.tsv``
     - ``build/wide``, ``wide``, ``flow/skew_schedule_wide.tsv``

``make GRADE=wide`` runs any build or check target for the derivative. The
limits add a drop allowance of 3.0 mW for each 256x256 (the sum of the two
256x128 macros that it replaces), a total power goal of 44.0 mW and the
1.0 GHz grade's standard-cell goal of 7.50 mW, both at SS on the workload
run.

14.2 Floorplan
--------------

Every pin of a 256x256 is on one 84 um edge, on M4 at a pitch of 0.144 um
(one M4 track in three): the 256 read data outputs in the lowest 36.8 um,
the 256 write data inputs from 39.7 to 76.5 um, then the address, the
enables and the clock. Each macro therefore lands 512 data wires on one
edge, twice the density of a 256x128. A macro bars M1 to M4, so over a
33.25 um wide macro M6 is the only horizontal layer, and release 1.5's
remaining overflow lay at such M6-only gcell edges (run record r21). The
floorplan is built around the two pin edges, and no bus is planned across a
data macro from west to east.

The two macros form one column, ``u_data_lo`` (R0) south of ``u_data_hi``
(MX), so that both address groups meet in the middle of the column and the
read data lie at its ends. The column's pin edge faces west, across the
reorder buffer channel, toward the reorder buffer stack, whose pins face
east. The channel holds the registers that the two edges serve: the fill
register that writes the macros, the hit line register that they feed and
that feeds the reorder buffer, the replay slots and the reorder buffer's
write multiplexers. The tag macros and the L1 compare stand east of the
column and face it; only the way select and the chip enable cross the
column, on M6, to the address pins. The prefetcher and the restart table
stay north of the cluster, and the emulator band east of the tags.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Width
     - Contents
   * - host band
     - 20% of the free width (11.6 um)
     - host port registers, tag allocator, in-flight table
   * - reorder buffer stack
     - 33.25 um
     - two 64x256 macros, pins east
   * - reorder buffer channel
     - 32% (18.6 um)
     - escape bands of both pin edges, fill and hit line registers, replay
       slots, write multiplexers
   * - data column
     - 33.25 um
     - ``u_data_lo`` and ``u_data_hi``, pins west, 10.8 um apart
   * - cache channel
     - 12% (7.0 um)
     - L1 compare and way select
   * - tag stack
     - 14.63 um
     - four 64x28 macros, pins west
   * - emulator band
     - the rest (20.9 um)
     - emulator link, request queue

The free width is the core width less the reorder buffer, the data column and
the tags (58.0 um). The channel's width follows from the pin count and the
tracks. A wire that leaves a pin on M4 takes one vertical track to turn
toward its register row. M3 and M5 give 27.8 and 20.8 tracks per um, of
which about four fifths are free of cell pins and supply straps, so the 256
pins of one 36.8 um stretch need about 256 / (48.6 x 0.8) = 6.6 um of
depth. The soft blockage in front of each data bus is therefore 6.48 um
deep, as in front of the reorder buffer's buses, whose 256 pins lie on every
M4 track of 12.2 um. Between the two escape bands stand the hit line
register's 512 flops, 187 um2 of cells, which at the placement density of 52%
need 187 / 0.52 / 73.6 um = 4.9 um in front of the two read data stretches.
The channel is thus 6.48 + 6.48 + 4.9 = 17.9 um, and 32% of the free width
gives 18.6 um. With 30% (17.4 um) the first global route overflowed 66 and,
once every request head bit stood in its block, 91 gcell edges, all along
the reorder buffer's pin edges and between its two macros; 32% gave 31
(run record r23). The horizontal tracks do not bind: the 512 wires of an edge
leave on one M4 track in three, and M2, the rest of M4, and M6 stay free
beside them.

The cluster starts at 38% of the free height (16.6 um south of it), as in the
1.0 GHz grade. The starting utilization is 52.1% (6,992.4 um2 of cells and
9,117.4 um2 of macros in the core of the slot, ``flow/outline_wide.mk``),
which the floorplan check measures.

Power grid. The core grid is that of the 1.0 GHz grade, so the block's M9
supply pins are unchanged. The 256x256 macros take the grid of the large
macros (M4 pins joined to the M5 straps over them), since their supply pins
run on M4 across the macro as those of the 256x128 did. Each 256x256 draws
the current of the two 256x128 macros that it replaces from about their
footprint (2,793 against 2 x 1,404 um2), so the current per area stays
that of the 1.0 GHz grade.

Clock schedule. The derivative's schedule (``flow/skew_schedule_wide.tsv``)
holds no offset. Its two data macro clock pins stand where the column's
address pins are, and trial w1 left no path between two register groups that
needs an offset (L1 hit path +145.7 ps, stride issue loop +64.5 ps at SS).

Spare cells, kept nets and scan. The spare cell grid is derived from the
layout by the rules of section 8.5, which gave 79 clusters and no row point
farther than 13.85 um from a cluster in trial w1. The kept nets are those of
section 13.2, since the units that take ECOs (the register port and the
lookup) are unchanged. The scan chains are stitched by location after the
first placement of the derivative, as for the grades.

14.3 Verification
-----------------

The function is the 1.0 GHz grade's, so the locked testbench and reference
model run the derivative unchanged at 1.0 ns, and its sign-off runs the bench,
coverage and mutants on the derivative's own RTL. The 256x256 model
(``model/sram/fakeram7_256x256.sv``) behaves as the locked 256x128 model at
256 bits: a write replaces the word, read data are unknown after every cycle
that is not a read, and an unknown control corrupts the array. The kit's own
behavioural model is not used, because it ORs a write into the old word and
returns the old word during a write. ``make sram-model-test`` compares the
model with two locked 256x128 models, one for each half of the word, in four
states over directed and random traffic, and ``sram-model-test-bad`` must fail
on the kit's model. CI runs the derivative's lock, design and bench items,
its placement with the early check and the floorplan check, and the
equivalence of its placed netlist.

14.4 Drop-in compatibility
--------------------------

The derivative's abstract must hold the signal and supply pins of the 1.0 GHz
grade's abstract (name, direction, use, layer and each rectangle), and its
port tables, computed against the 1.0 GHz grade's mean arrivals of every
clock at SS and FF, must keep every margin at or above zero. The chip balances
each clock to those arrivals (in release 1.5, core_clk 228.8 ps at SS and
148.0 ps at FF, emu_clk 201.6 and 117.6 ps, cfg_clk 214.3 and 128.0 ps), and
the smallest port margins depend on that balance. ``make GRADE=wide
dropin-check`` compares the derivative's views with the 1.0 GHz grade's views
built from the same sources in the same run (``scripts/dropin_check.py``), and
``dropin-check-bad`` must refuse a copy of the abstract with host_rsp_valid
one M4 track north and a copy of the fast view whose emu_req_data hold arcs
need 10 ps more.
