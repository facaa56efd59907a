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
pipeline one core cycle at a time, with the L0 arbiter, the L1 compare, the L2
decision, the L3 reorder buffer write, the valid and pending flops, the tag
macro, the in-flight table with poison, the one-line fill buffer and the set
interlock. A message that a state does not expect stops either model with an
error.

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
       reused tag, a fill that finds its way in a state it cannot own, and an
       overflow of the fill buffer, replay queue or host queue.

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
them, and each is a bench case in the ``coherence`` run.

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
       the old valid flop in L1, hits and returns the old line.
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

6 What the models leave out
===========================

The models leave out the emulator clock, the answer slots and the replay
window, so late host responses and stamp checks are not checked here. The
message model has no cycle timing. The pipeline model has one set and one way,
so victim choice among four ways, the shared tag write of two issues and the
drop of a candidate when all four ways are pending are reduced to one way.
Host errors are checked only in the message model and parity errors only in the
pipeline model. The pipeline model keeps one host queue in order and leaves
the demand-first choice to the message model. A read that finds no free tag at
L2 returns to L0 through a queue of two in the pipeline model, whereas the RTL
reserves the tag at L0, so that reservation is not checked here. Resets are
not modelled.

7 Runs
======

The figures below were printed by ``make model`` on two threads, with the
fixes on (pass) and with one fix off (fail).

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
     - 757
     - 0.0
   * - sb_messages
     - FIX_ATTACH_PROMOTES
     - fail
     - 3,613
     - 0.0
   * - sb_lookup_pipeline
     - none
     - pass
     - 7,173,873
     - 50.0
   * - sb_lookup_pipeline
     - FIX_INTERLOCK_ALL_UPDATES
     - fail
     - 144,585
     - 0.6
   * - sb_lookup_pipeline
     - FIX_ATTACH_ON_FILL
     - fail
     - 10,884
     - 0.1
   * - sb_lookup_pipeline
     - FIX_PARITY_POISONS
     - fail
     - 192,953
     - 0.7
   * - sb_lookup_pipeline
     - FIX_POISON_LEAVES_MATCH
     - fail
     - 69,913
     - 0.3
   * - sb_lookup_pipeline
     - FIX_TAG_WRITE_AT_ISSUE
     - fail
     - 5,809
     - 0.0
   * - sb_lookup_pipeline
     - FIX_CLEAR_BEATS_FILL
     - fail
     - 21,286
     - 0.1

The state counts of the failing runs vary from run to run because two threads
search at once.
