============================
Hemipode-VDC protocol models
============================

Two Murphi models check the parts of the cache whose correctness is a matter of
ordering and hand-over rather than of logic: the credit links to the memory-side
translation unit, and the port pipeline with the miss unit, cycle by cycle. Both
are written from *Hemipode-VDC specification* and are checked exhaustively with
rumur at the smallest size at which requests collide. This document says what
each model contains, what it checks and leaves out, what the runs found and the
rules that the specification took from them.

Running the models
==================

``make model`` (or ``make -C model``) generates each verifier with rumur,
compiles it with ``cc -std=gnu11 -O2 -mcx16``, runs it with two threads and
judges the log with ``model/run.sh``. A model passes only when rumur reports no
error and no deadlock, every cover property is reached at least once, and the
run finishes within 300 s. A run that is cut off, or a log without a result,
fails. The work files and logs go to ``build/model``. rumur comes from the
Debian package ``rumur``.

Each model has a constant for each rule that a counterexample or a review case
rests on. After the two models, ``make model`` runs one variant for each such
rule with the constant set to false, and each variant must fail with the error
that the rule is there to prevent. The variants show that every check can fail, and each one reproduces a
counterexample below.

Link model
==========

The link model (``model/link.m``) has the cache's miss entries, fill slots and
write-back entries on one side and the memory-side unit on the other, connected
by the three memory links (``mem_rd``, ``mem_fill``, and ``mem_wb`` with its
acknowledgement) and their credits. Rules fire one at a time in any order, so the two
sides run with arbitrary relative speed. Each message wire is one register deep
and keeps its order, and the credit wires carry counts. The core is reduced to
two actions, a miss on an absent line and a store that turns a clean line dirty.
A fill installs into one set of two ways, and a dirty victim needs a free
write-back entry. The memory side serves read requests in any order and reads
memory when it serves one, may put an error on beat 0 or beat 1 of a fill, and
accepts a complete write-back at any later time, with or without an error, as
the acknowledgement says. Each line holds a one-bit value, and a ghost copy
follows the value that the core last wrote.

.. list-table:: Link model sizes
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Design
     - Model
   * - miss entries (request ids)
     - 4
     - 4
   * - request credits
     - 4
     - 4
   * - fill slots and fill-beat credits
     - 2 and 4
     - 2 and 4
   * - write-back entries and beat credits
     - 2 and 4
     - 2 and 4
   * - lines, ways
     - 256 sets by 4 ways
     - 4 lines in one set of 2 ways
   * - data
     - 512 bits a line
     - 1 bit a line, the same in both beats

Every message is handled by a receive rule that reports an error for any state
that does not expect it: a fill beat for an entry that sent no request or is not
at that beat, a beat 0 without a free fill slot, a request or write-back beat
without a credit, a request id reused before its fill, two beats of one
write-back that disagree, and an acknowledgement for an entry that is not
waiting for one.

The model checks the following.

* Each credit count is conserved: the sender's credits, the messages in flight,
  the entries or beats held by the receiver and the credits on their way back
  always add up to the initial count, so no count goes below zero or above its
  start. A returned credit that would exceed its start is also an error.
* Every miss gets exactly one fill. A second fill for an entry is an unexpected
  message, and once the core stops issuing every path must end with all
  entries free.
* A line has at most one miss entry and at most one unacknowledged write-back,
  and a line with a miss entry is not cached.
* A fill carries the latest value of its line, a write-back carries the latest
  value, and an uncached line without a write-back matches memory. With a read
  sent before the acknowledgement this fails (see `Rules of the earlier
  plan`_).
* Deadlock. At any point the core may stop issuing, and from then on a state
  with no rule to fire before everything has drained is a deadlock (rumur's
  stuck-state check).

The model leaves out the cycle timing of the wires (it allows any delay, which
includes the real ones), the data width, the memory-side translation, and a
memory side that makes its acceptance of write-backs wait for fills. We assume,
and the integration notes must require, that the memory-side unit accepts
write-back beats and returns their acknowledgements without waiting for
fill-beat credits. Otherwise two fills that wait for write-back entries can
block the acknowledgements that would free them. An error on both beats of one
fill is left out, because the cache treats it as an error on beat 0.

Pipeline model
==============

The pipeline model (``model/pipeline.m``) fires one rule per clock cycle. The
rule reads the registered state, works out the arbiter's grants, the S2 outcomes
and the miss-unit step from it, and then writes the next state, so every stage
sees its inputs as the registers hold them. The environment chooses, for each
cycle, whether each port presents its next access, whether a fill beat arrives
(and for which entry, and with or without an error), whether a write-back is
acknowledged, and whether ``CTRL.FLUSH`` is written. Everything else follows the
specification's rules: the input queue and ``ready``, S1 holds, the S2 outcome
table, the replay slot and its squash of S1 and S2 one cycle after the outcome,
the store buffers with reservation, cancellation and forwarding, the five
arbiter classes and the fairness rule between ports, miss entries with parked
accesses, the fill's set claim at the first beat and its steps (tag read, victim
read-out, install), the response slot, release and wake-up, the write-back
entries with the held miss request, and the flush walk per set.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Design
     - Model
   * - ports
     - 2
     - 2
   * - input queue entries per port
     - 4
     - 4
   * - store buffer entries per port
     - 4
     - 4
   * - miss entries
     - 4
     - 2
   * - fill slots
     - 2
     - 2, one per miss entry
   * - write-back entries
     - 2
     - 2
   * - sets, ways
     - 256, 4
     - 2, 2
   * - lines
     - any
     - 4: lines 0 to 2 in set 0, line 3 in set 1
   * - word banks, bytes a word
     - 4, 16
     - 2, 2 (word 0 in bank 0, word 1 in bank 1)

Two miss entries are enough to make the entries-full replay happen with three
missing lines. Each store writes a value of its own, so every byte records the
store that last wrote it. A ghost copy of every byte follows the stores in the
order in which they take effect. A store hit takes effect when it enters its
store buffer at the end of S3, a load hit when its outcome is registered at the
end of S2, after the stores of that cycle, and a parked access at its install.

The accesses come from fixed programs of up to five accesses a port, with every
timing free. One scenario family tries every pair of two-access programs over
seven accesses (loads and stores to lines 0 to 3, hits and misses, clean and
dirty lines). The directed scenarios follow the cases of *Hemipode-VDC
design review*, and each starts from both values of the victim counter.

.. list-table:: Scenarios
   :header-rows: 1
   :widths: 25 55 20

   * - Scenario
     - Programs
     - Also allowed
   * - TwoPortsOneWord
     - both ports store disjoint bytes of one word while port 1's miss fills
       the set (RV-1, DR-3)
     - flush
   * - FlushAgainstBuffer
     - a store to a dirty line and a store miss on the other port (RV-3)
     - flush
   * - BufferReservation
     - five stores to clean lines on port 0, a miss and a store on port 1 (RV-4)
     -
   * - BothPortsStore
     - three stores a port into clean lines of way 0, so the dirty-bit writes
       of both buffers meet (RV-4, DR-3)
     -
   * - PollOtherSet, PollSameSet
     - port 1 stores, misses and waits behind a second miss, while port 0 loads
       from set 1 or set 0 in every cycle, without end (RV-5, SP-1)
     -
   * - SecondMisses
     - both ports miss on one line (DR-4, DR-7)
     - fill errors
   * - ReplayQueue
     - five misses back to back on port 0, past both entries (DR-1, RV-6)
     - fill errors
   * - StoreMissDirtyVictim
     - a store miss evicts a dirty line, which the other port reads at once
       (DR-6, the held miss request)
     - flush, fill errors
   * - StoreAcrossFillStart
     - stores to the victim line around the start of a fill (DR-2)
     - flush
   * - Mixed
     - every pair of two-access programs over seven accesses
     -

The model checks the following.

* Ownership: a set never holds a line twice, a line with a miss entry is not
  cached, a line has at most one write-back entry, a store buffer entry always
  names the line that is in its way, and no buffered store is written into a
  way that a fill or the flush walk is replacing.
* Data: every load returns the latest value of its word in the order above,
  including parked loads, and every fill brings the latest value of its line.
  The latest value of every word is always kept in exactly one place, the
  buffer entry for it, else the cache, else a write-back entry, else memory, so
  a lost store is found in the cycle that loses it. A store's merged word holds
  every older byte, a clean line matches memory, and a word has at most one
  buffer entry.
* Order: the accesses of one port to one word respond in the order of
  acceptance, and every accepted access responds exactly once. A parked
  response never meets an S3 response in the response register.
* Flush: when the flush is done, every line that no store touched after the
  write of ``CTRL.FLUSH`` (a store parked in a busy miss entry at the write
  counts as before it) has its latest value in memory and is not dirty. Every
  line that was valid at the write, or was installed by such a parked access,
  is no longer valid unless a later miss brought it back.
* Progress: a deadlock is a state whose every successor is itself (rumur's
  default check). Starvation is checked with bounded counters, because it needs
  traffic that never ends. A fill in the fill buffer, or a flush step, may wait
  on the pipeline (S2, S3 or a buffer entry naming its set) for at most
  ``WAIT_LIMIT`` = 4 cycles, and an S1 access may lose to the other port's
  access of its class for at most two cycles running. The longest wait in the
  model is 4 cycles: with a limit of 3 it fails, and with 4 and 6 it passes
  with the same state count.

The model leaves out the PLB (misses, refills, faults and clears), alignment
faults, tag parity, initialisation after reset, ``CTRL.ENABLE``, the APB path,
and the link credits, which the link model covers. Memory answers a miss request
in the cycle it is sent, with beats at any later time, one beat a cycle and not
interleaved between fills. A write-back is modelled as a single acknowledgement
at any time after the read-out, without errors. Only the two poll scenarios
have traffic without end.

Results
=======

.. list-table:: Runs of ``make model`` (two threads)
   :header-rows: 1
   :widths: 36 18 20 12 14

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - link
     - 3,200,507
     - 19,313,597
     - 153
     - pass
   * - pipeline
     - 1,642,717
     - 4,195,595
     - 191
     - pass

The whole of ``make model``, with compilation and the twelve variants below,
took 23 minutes. With two threads a variant may report a different first error,
and a different number of states before it, from one run to the next. The
patterns that ``model/Makefile`` accepts cover the errors seen.

.. list-table:: Variants in the same run, each of which must fail
   :header-rows: 1
   :widths: 34 40 14 12

   * - Variant (rule set false)
     - First error
     - States
     - Time (s)
   * - link_no_hold (``HOLD_READ_FOR_WB``)
     - fill returned stale data
     - 79,138
     - 3
   * - pipeline_symmetric_second_miss (``SECOND_MISS_PORT0_WINS``)
     - deadlock
     - 253,206
     - 14
   * - pipeline_claimed_set_not_top (``CLAIMED_SET_IN_TOP_CLASS``, wait limit 10)
     - a waiting fill starts within the limit
     - 1,458,075
     - 164
   * - pipeline_no_fairness (``HELD_PORT_GOES_FIRST``)
     - an S1 access loses to the other port at most twice running
     - 108,873
     - 6
   * - pipeline_early_read_out (``READ_OUT_AFTER_LAST_BEAT``)
     - a line has at most one write-back entry
     - 1,067,603
     - 111
   * - pipeline_claim_at_start (``CLAIM_AT_FIRST_BEAT``, wait limit 10)
     - deadlock
     - 1,529,513
     - 158
   * - pipeline_fill_ignores_set (``FILL_WAITS_FOR_SET``)
     - a store buffer entry names the line in its way
     - 663,716
     - 51
   * - pipeline_second_miss_blind_to_s3 (``SECOND_MISS_SEES_S3``)
     - a missing line is not cached
     - 758,262
     - 54
   * - pipeline_no_cancel (``CANCEL_OLDER_ENTRY``)
     - every store is kept
     - 438,946
     - 25
   * - pipeline_no_reservation (``RESERVE_BUFFER_AT_S1``, two buffer entries)
     - store finds its buffer full
     - 675,663
     - 45
   * - pipeline_flush_ignores_misses (``FLUSH_WAITS_FOR_MISSES``)
     - flush completes with a store not in memory
     - 1,213,822
     - 124
   * - pipeline_flush_without_claim (``FLUSH_CLAIMS_SET``)
     - a store buffer entry names the line in its way
     - 108,336
     - 6

Counterexamples
===============

Cycle ``n`` below is the ``n``-th clock of the trace. An access accepted at the
end of cycle ``n`` is in S1 in cycle ``n+1``, in S2 in ``n+2`` and in S3 in
``n+3``. Line 0 starts clean in set 0 way 0 and line 3 in set 1 way 0 unless
said otherwise.

Both ports miss on one line in one cycle
----------------------------------------

Found with the second-miss rule as first written, where each port treats the
other port's miss in S2 as a second miss (scenario SecondMisses).

#. Cycle 1: port 0 accepts a load of line 1 word 0, and port 1 a load of line 1
   word 1. The words are in different banks, so both pass S1 in cycle 2.
#. Cycle 3: both miss in S2. Each sees the other's miss on line 1 in S2, so both
   register a replay with cause second miss, and no miss entry is allocated.
#. No miss entry is busy, so no release ever comes. Both replay slots wait for
   ever, and both ports stop.

Decision: port 1 treats port 0's miss in S2 as a second miss, and port 0 does
not treat port 1's. Port 0 allocates, and port 1 wakes when that entry is
released. This is row 5 of the S2 outcome table in *Hemipode-VDC
specification*. The replay cause table in the same section still says "the
other port's miss in S2" and must say "port 0's miss in S2, for port 1".

A store buffer entry keeps a fill from starting
-----------------------------------------------

Found with buffer entries written in class 5 when their buffer is not full
(scenario PollOtherSet).

#. Cycles 1 to 3: port 1 accepts a store to byte 0 of line 0 word 0, a load of
   line 1 word 0 and a load of line 1 word 1.
#. Cycle 4: the store hits the clean line and enters port 1's buffer with make
   dirty set. The load of line 1 misses and takes entry 0.
#. Cycle 5 on: port 0 loads line 3 word 0 in every cycle.
#. Cycle 6: port 1's second load is a second miss and waits in the replay slot.
   Beat 0 of line 1 arrives and claims set 0, so the tag read could follow.
#. The fill cannot start while the buffer entry names set 0. The entry must set
   the dirty bit in both tag copies of way 0, but port 0's S1 reads its copy in
   every cycle and outranks a buffer with a free entry. Port 1 is blocked, so
   its buffer never fills up. The fill has waited 11 cycles when the trace ends,
   and it waits for as long as port 0 polls. If port 0 polls for a flag that
   port 1 sets later, the cache hangs.

Decision: an entry whose set is claimed by a fill or a flush step is written in
class 1, with full buffers (SP-1 in *Hemipode-VDC design review*). With that
rule the longest wait is 4 cycles.

A port's S1 access loses to the other port for ever
---------------------------------------------------

Found with port 0 always first within a class (scenario BufferReservation). Port
0 issues stores to bank 0 on three cycles running, and port 1's load of line 1
word 0 (also bank 0) loses S1 in each of them. With port 0 polling one bank
without end, port 1 never passes S1. Decision: a port held by the other port's
access of the same class goes first in the next cycle (SP-2). With that rule no
access loses more than twice running.

A dirty victim is read out for a fill that then fails
-----------------------------------------------------

Found with the fill steps as the specification times them. A fill starts at its
first beat, so that its tag read overlaps the arrival of beat 1, and nothing
holds the read-out back until beat 1 has arrived (scenario
StoreMissDirtyVictim, line 0 dirty in set 0 way 0, line 2 clean in way 1, victim
counter 0).

#. Cycles 1 to 4: port 1's load of line 1 word 0 misses, takes entry 0, and its
   request is sent.
#. Cycle 5: beat 0 arrives and claims set 0. Cycle 6: the tag read picks way 0,
   which is dirty.
#. Cycle 7: line 0 is read out into write-back entry 0, and in the same cycle
   beat 1 arrives with ``mem_fill_error`` set.
#. Cycle 8: the fill ends in error and installs nothing. Line 0 stays valid and
   dirty in way 0 while write-back entry 0 still holds it.
#. Cycles 9 and 10: a flush reads line 0 out again, into write-back entry 1. Two
   write-backs of line 0 are now waiting, and memory may accept them in either
   order. A store to line 0 between the two read-outs would then be lost if the
   older write-back were accepted last, and the held miss request relies on a
   line having at most one write-back.

Decision, proposed: the victim read-out waits until beat 1 is in its slot
without an error. The tag read may still overlap beat 1, so the dirty-victim
fill keeps its three cycles when beat 1 comes in time. With that rule the model
passes. The other possible fix, invalidating the victim way when a fill ends in
error after its read-out, also keeps one write-back per line, but loses the
clean copy for nothing.

A fill error overtakes a second miss
------------------------------------

Found with the set claimed only from the fill's tag read, as first planned
(scenario StoreMissDirtyVictim).

#. Cycles 1 to 4: port 1's load of line 1 word 0 misses and takes entry 0.
#. Cycle 5: beat 0 arrives, and port 0 accepts a store to line 1 word 0.
#. Cycle 6: beat 1 arrives with an error. Set 0 is not claimed, so port 0's store
   passes S1.
#. Cycle 7: the store misses in S2 on a line that entry 0 holds, and a replay
   with cause second miss is registered at the end of the cycle. In the same
   cycle the miss unit ends the failed fill and releases entry 0. The release
   comes before the replay slot waits, so the slot never sees it.
#. No entry is busy, and port 0 waits for ever.

With polling traffic in the set, the same variant also keeps a fill from ever
starting, as RV-5 describes. Decision: a fill claims its set at its first beat
and keeps the claim until its entry is released, also when the fill is in
error. No access to the line can then be in S2 when its entry is released, so a
replay slot that only sees releases from the cycle after its outcome is
registered never misses the one it waits for. The specification must keep these
two rules together.

Rules of the earlier plan
-------------------------

These variants drop a rule that *Hemipode-VDC design review* added, and each
fails as the review's case says. They stay in ``make model`` as proof that the
checks can fail.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Variant
     - Error
     - Trace
   * - no same-word cancellation (RV-1)
     - every store is kept
     - Port 1 stores byte 0 of line 0 word 0, and port 0 stores byte 1 a cycle
       later and forwards port 1's word from S3. Port 1's entry cannot write in
       cycle 5 because its S1 load reads bank 0. In cycle 6 port 0 writes both
       bytes, and in cycle 7 port 1 writes its older word, losing byte 1.
   * - no store buffer reservation, at two entries (RV-4)
     - store finds its buffer full
     - Both ports store into clean lines of way 0 on three cycles running.
       Both buffers are full, and each entry must write the way-0 tags. Port 0
       goes first, and port 1's third store reaches S3 with no entry. At four
       entries the model cannot reach this, because its six cached words allow
       at most six entries in both buffers together.
   * - flush walk starts without waiting for parked misses (RV-3)
     - flush completes with a store not in memory
     - Port 1's store to line 1 misses and is parked. The flush is written in
       cycle 5, and the walk clears both sets by cycle 10. The fill installs
       line 1 dirty in cycle 12, and the flush completes.
   * - flush walk without a set claim (RV-3)
     - a store buffer entry names the line in its way
     - The flush is written while port 1's store to line 0 is in S1. The walk
       invalidates set 0 while the store is in S3, and the store then enters
       the buffer for a way that no longer holds line 0.
   * - fill starts without waiting for S2, S3 and the buffers (DR-2)
     - a store buffer entry names the line in its way
     - Lines 0 and 2 are clean in set 0. A store to one of them is in S2 when
       the fill of line 1 reads the tags and picks the store's way as its
       victim. The fill installs line 1 there in the next cycle, as the store
       enters its buffer for that way.
   * - second miss blind to S3 (DR-4)
     - a missing line is not cached
     - Port 1 accepts loads of two words of line 1 on consecutive edges. The
       second is in S2 while the first is in S3 and takes a second entry for
       the same line, which the first fill then installs.
   * - miss request not held by a write-back (link model)
     - fill returned stale data
     - Line 2 is filled and stored to, then evicted into write-back entry 0 by
       another fill. A miss on line 2 sends its request at once, the memory
       side serves it before it accepts the write-back, and the fill brings the
       old value.

Decisions in the models
=======================

The specification is silent on the points below, and the models take them as
stated. They should be written into the specification.

* A replay slot wakes on a release from the cycle after its outcome is
  registered, the cycle in which the port's S1 and S2 are cancelled. A release
  in the S2 cycle itself is not seen, which the set claim makes safe (see `A
  fill error overtakes a second miss`_).
* The miss unit runs one command at a time, in this order of choice: ending a
  fill in error, a flush step, then a fill start, lower entry first. A fill in
  error that has not started ends in one cycle without waiting for its set to
  clear, and takes the parked port's response slot in that cycle. A fill whose
  error shows up after its tag read ends at its next step.
* The fill's tag read uses port 0's tag copy, so port 0's S1 holds in that
  cycle.
* One miss request leaves per cycle, lower entry first.
* Without the take-over of a cancelled entry's make dirty bit every check still
  passes, because a newer store to the same word sees the line clean unless it
  is already dirty. We keep the rule because it costs nothing.
