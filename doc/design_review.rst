==========================
Hemipode-VDC design review
==========================

Before any design work the architecture of Hemipode-VDC was read against the
requirements by people who had no part in it. They worked concrete cases through
it (area and pins against the floorplan, budgets, clocks and power, and the
design's own hazards) and reported only faults that they could show with a
failing case. Findings DR-1 to DR-11 came from that review. RV-1 to RV-6 came
from a second reading of the architecture and the requirements, also by cases
worked on paper. DR-12 to DR-16 came from the same kind of review of the bank
column floorplan, which replaced the first floorplan after global routing of
run r12 did not converge. SP-1 and SP-2 turned up while the specification was written.
Every fix is part of the specification.

The last column names the testbench run that covers each finding, by the
plusargs that select it, or the sign-off or CI check that does. The runs and the
cases they contain are listed in *Hemipode-VDC testbench* (sections Runs and
Review findings). What no test covers is listed under `Open`_.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After reset the PLB is empty. Port 0 accepts A, B and C to one page on
       three edges in a row. A misses the PLB and takes the replay slot, then
       B and C miss and find it taken, so an access is lost or overwrites A.
     - high
     - An input queue with a registered ``ready``. A replay keeps the access at
       the head of the queue and sends the younger ones back to it in order,
       and the slot blocks its port until it drains. The queue has four entries
       (RV-6), and a bank conflict holds S1 instead of replaying.
     - ``+test=plb +seed=4``, ``+test=reset +seed=9``,
       ``+test=reset_sweep +seed=10`` (back-to-back PLB misses after each
       reset), ``+test=miss +seed=5`` (back-to-back second misses, an access
       losing its bank twice)
   * - DR-2
     - A store to clean line V (set s, way 2) is in S2 when the fill of set s
       picks way 2 and writes its beats and tag. The store then writes its word
       and the dirty bit into the new line. With a dirty victim the read-out
       copies the old word and the store is lost.
     - high
     - A fill owns its set. It starts only when no access to the set is in S2
       or S3 and no store-buffer entry names it, and S1 accesses to a claimed
       set hold.
     - ``+test=hazard +seed=6`` (stores from 4 cycles before to 8 after the
       start of a fill, clean and dirty victims; and a lone store to the line
       that the fill will evict, 2 to 4 cycles before its first beat, on each
       port and beside each miss entry, which must be written back exactly
       once)
   * - DR-3
     - Port 0 stores to clean line X (set 10, way 2) and port 1 to clean line Y
       (set 20, way 2) in one cycle. Both must write the dirty bit into the
       way-2 tag macros, which take one write, and the lost dirty bit drops a
       store at eviction.
     - high
     - The dirty bit is written from the store buffer and arbitrated like any
       other macro access.
     - ``+test=hazard +seed=6`` (both ports dirty one way in one cycle, every
       way, each line written back exactly once on eviction)
   * - DR-4
     - Loads A and B to missing line L on consecutive edges. B looks for a miss
       entry in S2 before A allocates its entry in S3, so both fetch L and it
       lands in two ways of one set.
     - high
     - A miss is a second miss when its line matches a miss entry, the other
       port's miss in S2 or either port's miss in S3.
     - ``+test=miss +seed=5`` (two misses to one line on one port and on both
       ports in one cycle, the link agent failing any second read of a line)
   * - DR-5
     - The ports store to bank pairs {0,1} and {2,3} in turn. Writes fixed to
       S3 take the banks from new S1 reads, which replay, giving 4 accesses in
       3 cycles against the 2 per cycle required.
     - high
     - A four-entry store buffer per port writes when its bank is free and
       forwards to S2. Two ports storing into the same two banks on every cycle
       reach one access per cycle (1.035 measured), which the specification
       states.
     - ``+test=workload`` (``accesses_per_cycle``), ``+test=store_stream``
       (``store_accesses_per_cycle``, ``store_pairs_accesses_per_cycle``)
   * - DR-6
     - Store P to line L misses and is parked. Load Y to the same word waits.
       After the fill, Y is served before P's replay and returns the word
       without P.
     - high
     - The parked store's bytes are merged into the fill data and the line is
       installed dirty. A parked load takes its word from the fill data.
     - ``+test=miss +seed=5`` (parked store, then a load of the word on the
       same port and on the other port)
   * - DR-7
     - Load A misses line L and load B on the other port waits for it. The fill
       of L fails, A faults and its entry is freed, but B waits for a fill
       that never comes.
     - medium
     - Every release of a miss entry, with or without a line installed, wakes
       every access waiting on a miss.
     - ``+test=errors +seed=8`` (fill error on each beat with second misses
       waiting on both ports, parked load and parked store)
   * - DR-8
     - The final revision reruns the floorplan and pin scripts. A moved pin or
       a changed pin order passes every configured check, although acceptance
       needs the same outline and pins.
     - medium
     - The final revision has its own sign-off configuration with the same
       limits and a ``[frozen]`` table on the base's routed database, and its
       floorplan reads the die, rows and pins from that database.
     - sign-off's ``frozen`` check on the final revision, against the base's
       routed database. The final revision's sign-off configuration is not
       written yet.
   * - DR-9
     - With the tag tier in the spine, ports, PLB, hit, arbiter, control and
       tag wrappers filled 4,400 um2 of spine band to 87%, while the data-row
       channels held 20%. The 56% average hid it, and the final drop and the
       fallback flops would land in the same band.
     - high
     - Macros stand back to back in pairs, so each row ends in a channel at
       the west and east edges. Port registers go in the west channels, the
       link buffers in the east channels, store buffers in the interior
       channels, and miss and write-back entries at the spine's east end. Each
       region has its own density, capped at 65%.
     - the CI floorplan check (``make floorplan-check``), which measures the
       density of each region on the placed design
   * - DR-10
     - The macros alone draw 52 mW, about 1.2 W/mm2. A single feed point per
       bump on a 50 um pitch read 2.7% at 1.6 W/mm2 on this platform, and the
       spine is denser than the average, which leaves no margin on 3%.
     - medium
     - Each bump is modelled with its 16 um pad, and every M9 strap segment
       under a pad is a feed point. The grid is designed for 2.5%, and the
       power of each region is given.
     - sign-off's ``ir`` check with that source model, on both revisions,
       once they are routed
   * - DR-11
     - At 0.13 um2 a cell, the 7,000 or more scan flops at 0.3645 um2 each
       leave about 0.09 um2 for each logic cell. At realistic sizes the base
       reached about 61% in the first outline.
     - low
     - The area is sized from the bottom up (flops, logic cells, taps, tree and
       repair), and the register count of the specified design gives a core of
       178 by 249 um.
     - the CI floorplan check's utilisation on the placed design, and the
       synthesized area, before the outline is fixed
   * - DR-12
     - A data channel carries about 271 signals (6.2 um at about 44 vertical
       tracks per um). A tier channel in line with it carries those and its tag
       pair's 170 to 230, so 10.1 to 11.5 um. Four such channels and three
       back-to-back gaps leave 11.9 um for both strips, whose flops alone need
       about 13.2 um at 65%.
     - high
     - The tier channels carry the tag pins only. The south row's buses cross
       the tier on M5 and M7 over the tag macros, and the crossing table counts
       that supply. Both strips and the channels are sized in the
       specification (Floorplan).
     - the crossing table's tier section and the global route of the placed
       design (runs r14 and r15 in ``runs/r14_r15_bank_columns.rst``)
   * - DR-13
     - Halos on the back-to-back faces and the strip-facing backs take about
       1,050 um2, and the final revision at 56% then fills 65.4% of what is
       left. Spine logic pushed into channels that carry the through-signals
       has no room.
     - high
     - Back-to-back pairs abut with no halo, the keep-out on the other faces is
       0.5 um, the channels are logic regions with their own placement cap, and
       every density is measured net of keep-outs.
     - the CI floorplan check (columns, pairs, tier, channel widths and the
       density of 19 regions over the rows left after keep-outs), seen failing
       on the first floorplan (``runs/check_floorplan_bad_inputs.rst``)
   * - DR-14
     - The miss unit reads the dirty victim at set 12, way 1, bank 0 while port
       0's store buffer writes set 40, way 3, bank 0. With one set address for
       the column, the store lands in set 12 and the write-back sends set 40's
       word as set 12's, silently.
     - high
     - A bank takes one access per cycle, a read of one to four ways or one
       write. Store buffers step aside from the banks of a victim or flush
       read, and one set address serves each column.
     - ``+test=hazard +seed=6`` (stores buffered for another way of the bank
       that a dirty victim read-out or a flush read holds, each read counted
       from port and link events: 7 of 18 read-outs and 6 of 16 flush reads)
   * - DR-15
     - With the pre-selection in the channel, moving the way select to S3
       needs both ways of every channel registered ahead of it: 256 flops a
       channel, 2,048 in all (about 750 um2), not 1,024.
     - medium
     - The way select moved to S3: each channel holds its pair's 256 word
       flops ahead of the pre-selection, moved beside their read pins after
       global placement, and each data channel stays under 65% with them.
     - the floorplan check's density of each data channel, which now holds the
       flops (25.0 to 27.8%, run r23), and the placed S2 and S3 read paths at
       SS (runs r14, r15, r19 and r23)
   * - DR-16
     - About 1,800 signals cross the middle of the die, not 1,100, once the
       miss allocation of whole accesses, the parked load's word, port 1's
       compare and the tag writes are counted, so the middle of the spine sits
       near 75% from long wires alone.
     - medium
     - The crossing table counts every net that crosses, grouped by the units
       at its ends. Keeping a parked access's data in its port was weighed
       against that table (specification, Floorplan).
     - the crossing table at the middle cut of the placed design, and the
       global route's use of M2, M4 and M6 there (runs r14 and r15)
   * - RV-1
     - Port 1 stores byte 0 of word W and port 0 stores byte 1 a cycle later,
       taking port 1's word by forwarding. A fill beat holds W's bank, so both
       buffers hold an entry for W. Port 0 writes first, and port 1's older word
       then overwrites byte 1, although both stores were answered.
     - high
     - A new buffer entry cancels any older entry for the same word in either
       port's buffer and takes over its dirty update, so only the newest copy
       is written and forwarded.
     - ``+test=hazard +seed=6`` (that sequence, with a load of W checking
       both bytes), ``+test=conflict +seed=3`` (random disjoint and
       overlapping stores of both ports to one word)
   * - RV-2
     - Nothing removes a PLB entry. When the operating system grants write
       access to a read-only page, the old entry still matches and the store
       faults again. When it revokes write access, stores still succeed.
     - high
     - A flush or a write of ``CTRL.PLB_CLEAR`` clears every PLB entry, and the
       refill of a request outstanding at the clear is discarded.
     - ``+test=apb +seed=7`` (rights granted and revoked around a PLB clear
       and a flush), ``+test=plb +seed=4`` (a stale refill after a clear)
   * - RV-3
     - A store hits dirty line L and waits in the store buffer with no tag
       update. The flush walk writes L back and invalidates it, then the buffer
       writes its word, which never reaches memory. A parked store filled after
       the walk passed its set also leaves a dirty line behind a finished flush.
     - high
     - The flush waits for the misses busy at its write, claims each set under
       the fill's rule, and finishes only when the write-backs it filled, and
       every write-back busy when the walk ended, have been acknowledged. The
       pipeline model includes the flush.
     - ``+test=apb +seed=7`` (a flush under stores to dirty lines with a store
       miss outstanding at the write, memory checked when ``FLUSH`` reads 0)
   * - RV-4
     - Both ports store in cycles 1, 2 and 3 to clean lines of way 0. A fill's
       tag write holds way 0, both two-entry buffers fill up, and only one of
       them can write the way-0 tags. Port 1's third store reaches S3 with no
       entry, is answered and lost.
     - high
     - A store enters S1 only with a buffer entry reserved, counting the port's
       stores in S2 and store hits in S3, and the buffer has four entries.
     - ``+test=hazard +seed=6`` (stores on three cycles into clean lines of one
       way while fills write that way's tags)
   * - RV-5
     - A fill to set 5 waits while port 0 polls a flag in set 5 with a load
       every two cycles, so S2 or S3 always holds an access to the set and the
       fill never starts. With the store that sets the flag queued behind a
       second miss on port 1, the cache hangs.
     - high
     - A fill claims its set when its first beat arrives, and new S1 accesses
       to the set hold from then on.
     - ``+test=hazard +seed=6`` (that polling loop with the flag store behind
       a second miss, under the watchdog)
   * - RV-6
     - A port accepts A, B, C and D on four edges and A replays. B and C are
       cancelled, D is accepted because ``ready`` was still high, and three
       accesses must go back into a two-entry queue.
     - high
     - A four-entry queue. An access keeps its entry until its S2 outcome, and
       ``ready`` follows the entries held before each edge.
     - ``+test=plb +seed=4`` (four accesses in a row, the first replaying on a
       PLB miss or a second miss, each checked for its response)
   * - SP-1
     - A fill of set s waits for a store-buffer entry that names s. The entry
       may only take macros that no S1 access uses, and the other port reads
       its bank on every cycle, so it is never written. If the entry's port
       waits on the fill (a second miss), the cache hangs.
     - high
     - An entry whose set is claimed by a fill or a flush step goes to the
       highest arbiter class from the cycle after the claim, even in a buffer
       that is not full. The buffer's other entries stay in the lowest class
       until it is full.
     - ``+test=hazard +seed=6`` (a fill waiting on a buffered store whose bank
       the other port reads on every cycle, under the watchdog)
   * - SP-2
     - Port 0 loads from one bank on every cycle (a tight polling loop) and
       port 1 stores to that bank. Port 0 goes first in every cycle, so the
       store never passes S1, and the loop waits for that very store.
     - medium
     - Two S1 accesses of one class that want one bank take turns. A flag for
       each class records whether port 1 lost the last such meeting, and port 1
       then goes first at the next one. Cycles in which a higher class or a
       tag write holds both ports leave the turn as it was.
     - ``+test=hazard +seed=6`` (a store to the bank that the other port polls
       on every cycle, under the watchdog)

Open
====

The following is covered by no test.

* The tag parity path. A tag entry with bad parity cannot be made from the ports,
  because every tag write carries its parity and the initialisation writes every
  set after ``rst_n``. No testbench run therefore reaches the parity check in S2,
  a fill's or flush step's treatment of a failing way, the first victim rule, or
  the error log's kind 2 and its way, and the mutant check leaves mutants of
  that logic alive. Only checks outside the testbench reach it. Sign-off's
  ``equiv`` and ``rtl`` checks show that the netlist keeps the logic as the RTL
  has it, once they run, but not that it behaves as specified.
* The duplicate line in port 1's copy. When port 0's tag entry of a way fails
  parity while port 1's copy still holds the line in that way, a fill of that
  line can choose another way, and port 1's copy then holds the line twice.
  There is no fix, and since no parity error can be made, no test.
* A fill's write-back during a flush. The flush also waits for every write-back
  that is busy when the walk ends, so a dirty line that a fill evicts before the
  walk reaches its set is in memory when ``FLUSH`` reads 0. The testbench checks
  memory after each flush, but no run is built to produce this case.
* DR-8 and DR-10 are covered by sign-off checks that have not run yet, because
  the final revision has no sign-off configuration and neither revision is
  routed.
