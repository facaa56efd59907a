..
   ==========================================================================
   protocol_models.rst : Murphi models of line coherence and lookup order
   ==========================================================================

======================================
Guanaco-SB protocol models
======================================

1 Design
========

Two Murphi models check the coherence and ordering rules of the block before
the lookup pipeline, the tag allocator and the line cache are written. The
message model (``model/murphi/sb_messages.m``) treats each message as one atomic
step and checks the rules of the interface document, sections 3.4, 4.1 and 6.
The pipeline model (``model/murphi/sb_lookup_pipeline.m``) steps the lookup
pipeline one core cycle at a time, with the L0 arbiter and its tag
reservation, the L1 compare, the L2 decision, the L3 reorder buffer write, the
valid and pending flops, the tag macro, the in-flight table with poison, the
one-line fill buffer and the set interlock. A message that a state does not
expect stops either model with an error.

The pipeline model merges L0 and L1 into one step, so an operation admitted in
one cycle is compared in the next and decided in the one after. The compare
uses the valid and pending flags as they stood at the start of its cycle,
because the RTL registers them at the end of L0, and it uses the tag macro
output of the cycle before. Updates that L2 or the fill buffer make in the
compare cycle are therefore not seen by it.

Each model carries one boolean constant per ordering rule that it checks. With
every constant true the model must pass. With one constant false the model must
report a counterexample. ``make model`` runs both.

2 Checked properties
====================

Both models check the properties listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Data
     - A read answered with data carries every emulator write of the line
       accepted before it, none accepted after it, and every write of another
       agent whose invalidate was taken before the read was accepted.
   * - Ownership
     - At most one unpoisoned in-flight entry per line. A pending way has a
       live prefetch entry, and a live prefetch entry owns the pending way.
       A valid way holds its own line, at the version that host memory holds,
       unless an invalidate of the line is still on its way.
   * - Order
     - The host applies requests in channel order per line. Demand reads and
       writes go ahead of waiting prefetch reads.
   * - Deadlock
     - A state with no enabled step other than an idle clock is an error. The
       end of a run returns to the start state, so it is not taken for one.
   * - Unexpected message
     - A host response for a free tag, a read attached to a completed or
       reused tag, a read or prefetch that finds no free tag at L2, a fill that
       finds its way in a state it cannot own, and an overflow of the fill
       buffer or host queue.

3 Size
======

The sizes below are the smallest at which the requests of the review cases
collide.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Parameter
     - Message model
     - Pipeline model
     - Reason
   * - Lines (one set)
     - 1
     - 2
     - two lines are needed for a way reused by another line
   * - Ways
     - 1
     - 1
     - a line uses one way at a time
   * - Host tags (prefetch cap)
     - 2 (1)
     - 2 (2)
     - a demand read and a prefetch, or two reads across a write
   * - Tags kept for demand reads
     - 0
     - 0
     - a reserve of four of 64 tags does not scale to two
   * - Emulator requests
     - 3
     - 3
     - read, write, read
   * - Other-agent writes
     - 1
     - 1
     - one invalidate against a fill
   * - Prefetch candidates
     - 2
     - 2
     - one before and one after a clear
   * - Host errors, parity errors
     - 1, 0
     - 0, 1
     -

4 Rules the specification must state
====================================

The models pass only with the rules below. The specification states each of
them. Rules 1 to 8 are bench cases in the ``coherence`` run, and rules 9 and 10
in the ``host_faults`` run, which lets one tag go while every tag is held and
reads wait at L0.

#. A poisoned in-flight entry leaves the address match. A later read of the
   line takes a new tag, and its host read follows the write on the channel.
#. When a demand read attaches to a prefetch read whose header has not left the
   block, that header moves to the demand queue. Without this a later demand
   write overtakes the prefetch header, and the earlier read returns the
   written data.
#. The set interlock holds an operation at L0 while any older operation of its
   set in L1 to L3 may change a valid, pending or in-flight entry. A demand read
   in L1 counts, because its compare result is too late for the arbiter. A
   demand read known at L2 or L3 to hit does not count.
#. A demand read that matches a live in-flight entry at L1 attaches to its tag,
   also when that fill completes in the read's L2 cycle. The fill then answers
   the read as well.
#. A tag parity error that clears a pending way poisons the in-flight entry
   that owns the way.
#. A prefetch writes its tag into the tag macro at issue, so an invalidate or
   write of the line matches the pending way and clears it.
#. A clear at L2 and a fill write in the same cycle leave the way invalid.
#. The fill buffer writes a line when neither L1 drives the data macros nor L3
   writes the reorder buffer. At the host rate of one response per two cycles
   the model never finds the buffer full when a response completes.
#. A demand read enters L0 only while the registered count of free tags
   exceeds the number of tags that the older reads and prefetches in the
   pipeline may still take. Every read counts, because a hit also takes a tag
   for its reorder buffer write. A prefetch enters under the same count and
   under the prefetch cap, both counted with the pipeline. A read at L2 then
   always finds a free tag and never goes back to L0.
#. The tag counts are registered, so they lag by one cycle and miss the
   allocation that L2 made in the cycle before. The arbiter adds that
   allocation, which sits in L3 by then.

5 Counterexamples
=================

Each constant set false gives the counterexample below. The trace printed by
the model is in ``build/model/NAME_CONSTANT.log``. The search runs on two
threads, so a printed trace may hold unrelated steps ahead of the sequence
given here.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Constant (model)
     - Rule
     - Sequence
   * - FIX_POISON_LEAVES_MATCH (both)
     - 1
     - Read A misses and sends host read tag 0. Write A (or invalidate A)
       poisons tag 0. Read B of A attaches to tag 0 and returns the line from
       before the write.
   * - FIX_ATTACH_PROMOTES (message)
     - 2
     - Prefetch A takes tag 1, header waits. Read A attaches to tag 1. Write A
       is sent ahead of the prefetch header. The host answers tag 1 with the
       written line, and the read returns data from a later write.
   * - FIX_INTERLOCK_ALL_UPDATES (pipeline)
     - 3
     - Write A enters L0 in cycle n with A valid. Read A enters L0 in cycle
       n+1. In cycle n+2 the write clears the way in L2 while the read compares
       the old valid flop in L1, hits and returns the old line. A run may print
       the same sequence with an invalidate in place of the write.
   * - FIX_ATTACH_ON_FILL (pipeline)
     - 4
     - Prefetch A is pending on tag 0. Read A in L1 misses the pending way and
       matches tag 0. The response for tag 0 is written from the fill buffer in
       the read's L2 cycle. The read attaches to the freed tag and is never
       answered. With the fix the fill also answers the read that attaches in
       its cycle.
   * - FIX_PARITY_POISONS (pipeline)
     - 5
     - Prefetch A is pending on tag 0. A lookup reads the way with a parity
       error and clears it. Prefetch B takes the way and tag 1. The response
       for tag 0 installs line A under tag B, so a read of B returns A.
   * - FIX_TAG_WRITE_AT_ISSUE (pipeline)
     - 6
     - Prefetch A is pending with the old tag in the macro. Invalidate A
       misses the way and poisons the entry. The way stays pending with no
       owner, and the fill is dropped.
   * - FIX_CLEAR_BEATS_FILL (pipeline)
     - 7
     - Invalidate A in L1 matches the pending way. In the next cycle the clear
       in L2 and the fill of tag 0 from the fill buffer meet, the fill wins,
       and the old line stays valid.
   * - FIX_TAG_RESERVED_AT_L0 (pipeline)
     - 9
     - Read A misses and holds tag 0, and prefetch B holds tag 1. Read B
       enters L0 with no tag free. A parity error clears the pending way of B
       and poisons its entry, so read B neither hits nor attaches, and it
       finds no free tag at L2.
   * - FIX_COUNT_L3_ALLOCATION (pipeline)
     - 10
     - Read A holds tag 0. Prefetch B takes tag 1 at L2 in cycle n. In cycle
       n+1 the registered count still shows one free tag, read C enters L0,
       and at L2 it finds no free tag.

6 What the models leave out
===========================

The models leave out the emulator clock, the answer slots and the replay
window, so late host responses and stamp checks are not checked here. The
message model has no cycle timing. The pipeline model has one set and one way,
so victim choice among four ways, the shared tag write of two issues and the
drop of a candidate when all four ways are pending are reduced to one way.
Host errors are checked only in the message model and parity errors only in the
pipeline model. The pipeline model keeps one host queue in order and leaves
the demand-first choice to the message model. Resets are not modelled.

The tag reservation is modelled with the registered free count and the
allocation in L3 as the RTL has them, but with these differences:

* A tag is freed when its fill completes or, for a hit, at the reorder buffer
  write. The RTL keeps it until no queued read refers to it. The reservation
  never counts on a release, but a case that needs a tag held longer is not
  reached here.
* No tags are kept for demand reads (four of 64 in the RTL), so a prefetch
  enters under the same free count as a read. The demand reserve is checked by
  the host_faults run of the testbench instead.
* The admission rules that do not concern tags are left out: a single demand
  read in L0 to L2, room in the replay scheduler queue and in the demand and
  prefetch host queues, and the write buffer.

7 Runs
======

The figures below were printed by ``make model`` on 2026-12-24, with each
model searched on two threads, with the fixes on (pass) and with one fix off
(fail). The whole target took 2 minutes 12 seconds, compilation included.

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 16 14

   * - Model
     - Constant set false
     - Result
     - States
     - Seconds
   * - sb_messages
     - none
     - pass
     - 24,474
     - 0.1
   * - sb_messages
     - FIX_POISON_LEAVES_MATCH
     - fail
     - 973
     - 0.0
   * - sb_messages
     - FIX_ATTACH_PROMOTES
     - fail
     - 2,166
     - 0.0
   * - sb_lookup_pipeline
     - none
     - pass
     - 8,481,132
     - 72.2
   * - sb_lookup_pipeline
     - FIX_INTERLOCK_ALL_UPDATES
     - fail
     - 127,008
     - 0.6
   * - sb_lookup_pipeline
     - FIX_ATTACH_ON_FILL
     - fail
     - 28,557
     - 0.1
   * - sb_lookup_pipeline
     - FIX_PARITY_POISONS
     - fail
     - 56,671
     - 0.3
   * - sb_lookup_pipeline
     - FIX_POISON_LEAVES_MATCH
     - fail
     - 20,746
     - 0.1
   * - sb_lookup_pipeline
     - FIX_TAG_WRITE_AT_ISSUE
     - fail
     - 26,178
     - 0.1
   * - sb_lookup_pipeline
     - FIX_CLEAR_BEATS_FILL
     - fail
     - 10,951
     - 0.1
   * - sb_lookup_pipeline
     - FIX_TAG_RESERVED_AT_L0
     - fail
     - 56,574
     - 0.3
   * - sb_lookup_pipeline
     - FIX_COUNT_L3_ALLOCATION
     - fail
     - 3,004
     - 0.0

The state counts of the failing runs vary from run to run because two threads
search at once.
