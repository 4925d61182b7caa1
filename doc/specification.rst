==========================
Hemipode-VDC specification
==========================

The design
==========

Hemipode-VDC is the level-one data cache of one core in a capability-based
application processor. Every process of the chip lives in one 64-bit virtual
address space, so the cache is indexed and tagged by the global virtual address,
and translation to physical addresses happens only on the way to memory, in the
memory-side translation unit. Protection is checked on every access by a
protection lookaside buffer (PLB) of page entries, each tagged with a protection
domain and read and write rights. The PLB is searched in the same cycle as the
tag read, because a store that lacks the write right must never write a bank.

Two load/store ports each accept one 16-byte access (one capability) per cycle.
A hit returns its data four cycles after the access was accepted. Misses go to
memory over credit-based links that carry 256-bit beats, and the cache keeps up
to four misses and two write-backs in flight. An APB completer on its own clock
gives software the enable, a flush, a PLB clear and an error log. The ports,
links and registers are specified in the interface document
(*Hemipode-VDC interface*).

The block is built in ASAP7 at 900 MHz as one flat level, ``hemipode_vdc``, with
24 SRAM macros. The specification asks for about 47,000 cells, and synthesis of
the bank-column RTL gives about 59,000 (see `Units and cell count`_). There are
two revisions. The base revision is described here. The final revision adds
four base-and-bound range entries to the PLB and keeps the base's outline and
pins (see `Final revision`_).

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Size
     - How it follows
   * - Capacity
     - 64 KiB
     - 4 ways of 256 sets of 64-byte lines
   * - Access
     - 16 bytes
     - one capability, aligned (``addr[3:0]`` is zero)
   * - Word banks
     - 4
     - a line holds four 16-byte words, bank = ``addr[5:4]``
   * - Data macros
     - 16 ``fakeram_256x128``
     - one for each way and bank, 256 words of 128 bits (4 KiB) each
   * - Tag macros
     - 8 ``fakeram_256x64``
     - one for each way, duplicated for each port
   * - Tag
     - 50 bits
     - ``addr[63:14]``
   * - PLB
     - 16 page entries
     - parameter ``PLB_ENTRIES``, legal 16 to 32, set by the cell count
   * - Misses in flight
     - 4 miss entries
     - one link request credit each
   * - Write-backs in flight
     - 2 write-back entries
     - a line each
   * - Fill buffer
     - 2 lines
     - 4 beats of 256 bits, the memory side's 4 fill credits
   * - Input queue
     - 4 entries per port
     - see `Input queue`_
   * - Store buffer
     - 4 entries per port
     - see `Store buffer`_
   * - Hit latency
     - 4 cycles
     - the specification allows 5
   * - Clocks
     - ``clk`` 900 MHz, ``pclk`` 100 MHz
     - asynchronous to each other

An address is split as follows. Tag and set together form the line address
``addr[63:6]``, which is what the memory links carry.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Use
   * - Tag
     - ``addr[63:14]``
     - compared with the 50-bit tag of each way
   * - Set
     - ``addr[13:6]``
     - address of every tag and data macro
   * - Bank
     - ``addr[5:4]``
     - selects the data macros of the access, one per way
   * - Byte in word
     - ``addr[3:0]``
     - must be zero, otherwise the access faults (alignment)
   * - Page number
     - ``addr[63:12]``
     - searched in the PLB (``vpn``)

Units and cell count
--------------------

Each unit is one module in its own file. The planned figures were estimated
for ASAP7 before any synthesis. The synthesized figures come from a second
mapping of the RTL with bank columns, with the hierarchy kept (``make
synth-units``) so that each unit's cells stay apart, before the miss unit's
command was registered. The flow's own flat synthesis gave 56,907 cells for that
RTL and 55,999 with the registered command (run r16), because it optimises
across the unit boundaries. With the read registers of the bank columns it
gives 58,944.

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Function
     - Planned cells
     - Synthesized cells
   * - ``vdc_port`` (x2)
     - input queue, replay slot, stage registers, store merge, store buffer,
       response register
     - 10,000
     - 23,964
   * - ``vdc_plb``
     - ``PLB_ENTRIES`` page entries, two search ports, refill, walker request,
       replacement
     - 10,000
     - 4,819
   * - ``vdc_tag_way`` (x8)
     - one tag macro with its write multiplexer and parity
     - 2,500
     - 2,496
   * - ``vdc_data_bank`` (x4)
     - the four way macros of one word bank, its write multiplexer and set
       address, its read registers and pre-selection
     - 9,000
     - 5,092
   * - ``vdc_hit`` (x2)
     - tag compare, parity, hit and dirty for one port
     - 3,000
     - 1,092
   * - ``vdc_arbiter``
     - one access for every data bank and one owner for every tag macro in
       every cycle
     - 1,500
     - 529
   * - ``vdc_miss``
     - miss entries, fill buffer, victim read-out, write-back entries, link
       credits
     - 8,000
     - 20,015
   * - ``vdc_ctrl``
     - registers, tag initialisation, flush walk, error log
     - 2,000
     - 771
   * - ``vdc_apb``
     - APB4 completer in the ``pclk`` domain and its handshake to ``clk``
     - 500
     - 440
   * - top level
     - S3 gather of the bank buses for both ports
     -
     - 1,465
   * - Total
     -
     - 46,500
     - 60,697

Counts are for all instances of a unit together. The wrappers
``vdc_sram_256x128``, ``vdc_sram_256x64``, ``vdc_clock_gate``, ``vdc_sync`` and
``vdc_reset_sync`` add only a few cells. ``PLB_ENTRIES`` is set within 16 to 32
to bring the total nearest 47,000 cells. A PLB entry costs about 300 cells, and
every legal setting is far above the plan, so 16 is the nearest. The count is
about a third over the plan because ``vdc_miss`` and ``vdc_port`` came out at
two to three times their estimates: the miss unit holds two 512-bit fill slots
and two write-back lines in flops, and each port holds four store-buffer entries
and four queue entries of a full 128-bit access. The S1 rework for timing added
registered candidates on top. The bank columns brought the data macros' logic
down from 22,712 cells, when each of the sixteen macros had its own write
multiplexer and each way selected a bank for each port, to 5,092, and took the
way select of the victim line out of the miss unit. The figures were taken
before the macros' read data was registered in the columns (see `Read data
path`_), which adds 2,048 flops and 16 clock gates to ``vdc_data_bank``.

Pipeline
========

Both ports run the same pipeline. We name the clock edges after the access. E0
is the edge at which ``valid`` and ``ready`` are both high, and the access is
written into the port's input queue at that edge. Each stage then ends at the
next edge.

.. list-table:: Stages
   :header-rows: 1
   :widths: 12 16 72

   * - Stage
     - Cycle
     - Work
   * - S1
     - E0 to E1
     - read of the queue entry, arbitration of every data bank and tag macro,
       address, enable and write data driven to the tag and data macros
   * - S2
     - E1 to E2
     - tag read-out, compare and parity, PLB match and rights, alignment check,
       the data macros' words and the reader's way registered in the bank
       columns, forwarding source chosen, outcome registered (hit, miss, fault
       or replay)
   * - S3
     - E2 to E3
     - way pre-selection in the bank columns and gather of the port's column
       (see `Read data path`_), forwarded word taken, response register
       loaded, store merged into the store buffer, miss entry allocated
   * - Response
     - E3 to E4
     - ``rsp_valid`` high for one cycle, sampled by the core at E4

A hit therefore returns at E4, four cycles after acceptance, against the
specification's five. The word of a hit is selected in S3, not in S2, because
the hit way is known only late in S2 (see `Timing budget`_). Both ways of every
pair of facing macros are registered at E2 ahead of the pair multiplexers (256
flops a pair, 2,048 in all), so S2 ends at the tag compare and S3 starts from
registers placed beside the macros.

In S1 a port reads all four ways of one bank, and its own copy of the four tag
macros. Two ports therefore proceed together whenever their banks differ.

Input queue
-----------

Each port has a four-entry input queue, whose registers sit next to the port's
pins. An accepted access is written into a free entry at E0 and stays there
until its S2 outcome is registered. A hit, a miss that allocates an entry, or a
fault releases the queue entry at that edge. A replay keeps it. Accesses enter S1
from the queue in the order in which they were accepted.

.. list-table:: Queue entry states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Free
     - can take the next accepted access
   * - Waiting
     - accepted, or cancelled by an older replay, and not yet in S1
   * - In flight
     - in S1 or S2
   * - Replay
     - the oldest access of the port, waiting in the replay slot for its cause
       to clear

``ready`` is a register. At every edge it is set for the next cycle when the
entries held before the edge, with an access accepted at it, are three or
fewer. An entry released at the edge still counts, so ``ready`` may fall a cycle
early. An access accepted at the next edge therefore always finds a free entry.
``ready`` is low while ``rst_n`` or the tag initialisation lasts, and while
``CTRL.ENABLE`` is 0.

For example, a port accepts A, B, C and D at E0, E1, E2 and E3, and A misses in
the PLB. A's outcome is registered at E2, and in the cycle after it B is in S2
and C in S1. Both are cancelled and go back to waiting. After E2 the queue holds
A, B and C, so ``ready`` is still high and D is accepted at E3 into the fourth
entry. After E3 all four entries are held and ``ready`` falls. No accepted
access is lost.

S1 and holds
------------

In S1 the access asks the arbiter for everything that it needs: the four tag
macros of its own port's copy, and its bank, of which it reads all four ways. A store also needs a store-buffer reservation. When an access cannot
have all of them in one cycle, it holds S1 and asks again in the next cycle. It
keeps its place, and nothing younger of that port enters S1 meanwhile. Holding
is not a replay, and cancels nothing.

.. list-table:: Hold causes
   :header-rows: 1
   :widths: 55 45

   * - The access holds S1 when
     - It proceeds when
   * - its bank, or one of its tag macros, is granted to a higher class or to
       the other port in the same class
     - the bank and macros are free in a later cycle
   * - its set is claimed by a fill or a flush step
     - the fill or step has written its tags
   * - a tag macro of its copy is written (every tag write goes to both copies)
     - the write cycle is over
   * - the miss unit takes the port's response slot
     - one cycle later
   * - the miss unit is idle and a fill slot holds a beat with
       ``mem_fill_error`` (both ports hold, which covers the failed fill's
       first step)
     - the miss unit has left idle, or no slot holds a failed beat
   * - it is a store, and the port's valid store-buffer entries, its stores in
       S2 and its store hits in S3 are four together
     - a buffer entry is written, or a store leaves S2 or S3 without taking an
       entry

Two ports in S1 on the same bank always conflict, and the order between them is
given in `Arbitration`_. Two accesses to one word are in one bank, so they never
pass S1 in the same cycle.

Read data path
--------------

The data macros stand in four bank columns (``vdc_data_bank``), one for each
word bank, and a column holds the four ways of its bank. A column has at most
one reader in S2: the port whose S1 access it served in the cycle before, or
the miss unit in the cycle after a victim or flush read. At E2 the column
registers the words of its macros and the reader's way, one 128-bit register
for each macro, next to its pair. In S3 the registered way selects the word
inside the column, so that one 128-bit bus leaves each column.

.. list-table:: Read registers in a column
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Bits
     - Loaded at E2
   * - Word of way ``w``
     - 128 each
     - from the macro's output, when the column has a port reader or the miss
       unit reads way ``w``, else held
   * - Read way
     - 4
     - one-hot way of the reader in S2, zero without a reader or when the
       reader missed, in every cycle

.. list-table:: Read selection in a column
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Selection
     - Placed
   * - North pair
     - way 1 or way 0, a 2-to-1 multiplexer per bit
     - between the facing macros of ways 0 and 1
   * - South pair
     - way 3 or way 2, a 2-to-1 multiplexer per bit
     - between the facing macros of ways 2 and 3
   * - Merge
     - the pair that holds the reader's way
     - under the column

The way is one-hot. For a port it is the hit way of its tag compare
(``vdc_hit``), taken by the column whose bank the port's S2 registers name. For
the miss unit it is a register that is loaded with the read's way at the edge
that ends the read, so the column registers it with the macros' data one edge
later. A column whose read way is zero drives zero in S3.

Each port's S3 word is the OR of the four column buses, each gated by a
register that is set at E2 when the port's S2 access was in that bank. A
victim or flush read takes the four column buses side by side as the line, bank
0 in bits 127:0, two cycles after the read. Forwarding from the store buffers
and the stores in S3 then replaces the port's word when a newer copy exists
(see `Store buffer`_).

For example, port 0 loads from bank 2 and hits in way 3, while port 1 loads from
bank 0 and hits in way 0. At E2 column 2 registers its four words and way 3,
and column 0 its four words and way 0. In S3 column 2 takes way 3 in its south
pair and merges the south pair, and column 0 takes way 0 in its north pair.
Port 0's gather passes only column 2's bus and port 1's only column 0's.

The registers decouple the column from the next access. A bank that a port
reads in S1 while the previous reader's word is selected in S3 loads its
registers only at the following edge, and a store-buffer write or an install
into the bank in S3 does not change the registered word.

S2 outcome
----------

S2 registers exactly one outcome for each access, in this order of precedence.

.. list-table:: S2 outcome
   :header-rows: 1
   :widths: 6 50 44

   * - #
     - Condition
     - Outcome
   * - 1
     - ``addr[3:0]`` is not zero
     - fault, kind 1 (alignment)
   * - 2
     - no PLB entry matches the page and domain
     - replay, cause PLB, and a walker request
   * - 3
     - the matching entries lack the right (read for a load, write for a store)
     - fault, kind 0 (rights)
   * - 4
     - a valid way with good parity holds the tag
     - hit
   * - 5
     - the line matches a miss entry, port 0's miss in S2 (for port 1), or
       either port's miss in S3
     - replay, cause second miss
   * - 6
     - no miss entry is free, counting the S3 allocations of both ports and,
       for port 1, port 0's miss in the same S2 cycle
     - replay, cause miss entries full
   * - 7
     - otherwise
     - miss, with a miss entry allocated in S3

A misaligned access never asks the walker, whatever its page. When no PLB entry
matches, both rights read as 0, but the replay comes first.

A faulting access writes nothing and allocates nothing. A store with ``be`` of
zero is an ordinary store that changes no byte. It needs the write right, and it
can miss and make a line dirty.

S3
--

In S3 a hit or fault loads the port's response register. A store that hits
merges its enabled bytes into the word that the columns registered at E2 (or
the word forwarded to it) and leaves the merged word in the port's store
buffer, and its response is given at the same edge. A miss moves the whole
access into its miss entry, and gives no response until the fill.

Replay slot
-----------

When an access replays, it stays at the head of its port's queue, marked with
its cause. We call this the replay slot. Its state is registered at E2, together
with the outcome, and the port starts again from the head of its queue. The port's
younger accesses in S1 and S2 are cancelled. They stay in their queue entries
and enter S1 again in order after the slot has drained. While the slot holds an
access, the port sends nothing into S1, and whatever the port has in S2 is
dropped. When the cause clears, the access enters S1 again in the replay class,
ahead of new accesses. It may then hit, miss, fault or replay again.

.. list-table:: Replay causes
   :header-rows: 1
   :widths: 22 40 38

   * - Cause
     - Found in S2 when
     - The slot wakes when
   * - PLB
     - no PLB entry matches
     - any walk is done, with its refill written or discarded
   * - Second miss
     - the line matches a miss entry or either port's miss in S3, or, for
       port 1, port 0's miss in S2 (two ports that miss one line in the same
       cycle would otherwise both replay)
     - the cycle after any miss entry is released
   * - Miss entries full
     - no miss entry is free
     - the cycle after any miss entry is released

The release of a miss entry reaches the waiting slots as a registered pulse,
which is why those slots wake a cycle later.

A PLB replay asks for a walk in the cycle after E2, and ``plb_req_valid`` rises
at E3, unless a request is already outstanding. Only one is outstanding at a
time. Every walk done wakes every slot that waits on the PLB, also a walk done
for a refill that came without a request. Each of those accesses replays and
asks the walker only if it misses again, so two ports that miss one page cost
one walk. An access whose PLB miss is found in S2 in the cycle in which a walk
is done does not ask at all and replays at once, because the refill just
written may be its page.

A miss whose line is held by a write-back entry that has not been acknowledged
is not a replay. It allocates a miss entry, and the miss unit holds its link
request until the acknowledgement.

Store buffer
------------

Each port has a four-entry store buffer, which is full when all four entries
are valid. A store may enter S1 only when the port's valid entries, its stores
in S2 and its store hits in S3 are fewer than four together, so a store that
hits always finds an entry in S3.

.. list-table:: Store buffer entry
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - Valid
     - 1
     - entry in use
   * - Set
     - 8
     - set of the word
   * - Way
     - 2
     - way that the store hit
   * - Bank
     - 2
     - bank of the word
   * - Word
     - 128
     - the whole merged word, written without a byte mask
   * - Make dirty
     - 1
     - the tag read in S2 showed the line clean
   * - Tag
     - 50
     - tag of the line, written back with valid and dirty set when make dirty
       is set

When a store enters a buffer, any older entry for the same set, way and bank in
either port's buffer is cancelled, and the new entry takes over its make dirty
bit. There is therefore at most one entry for a word in both buffers together.
The cancelled word is never written, but its bytes are in the newer word because
the newer store read the word through forwarding.

An entry is written in a cycle in which it gets its bank, and when make dirty is
set, the tag macros of its way in both copies. The data and the tag are
written in the same cycle and the entry is then free. Each buffer offers the
arbiter two write candidates, chosen a cycle ahead and held in registers.

* A is the oldest entry, or the oldest entry whose set is claimed by a fill or a
  flush step when there is one.
* B is the oldest clean entry (make dirty not set) in another bank than A.

The arbiter grants A or B, never both, so a port writes at most one entry per
cycle. Because the candidates are registers, every bank's write bus comes from
registers only (the candidates and the miss unit's line), and the grants steer
the enables but never the data. For the same reason no buffer
writes in a cycle in which the miss unit may write a macro.

A full buffer writes A in the highest class of the arbiter. In a buffer that is
not full, only an entry whose set is claimed goes to the highest class, and it
does so from the cycle after the claim, because the fill cannot start before it
and a port that reads its bank on every cycle would otherwise keep it waiting
for ever. The claim flags are registered, so in the first cycle of a claim an
older unclaimed entry may still be written first in the highest class. Otherwise the buffer writes A or B in the lowest class, into a bank
that no S1 access of either port and no miss-unit command asks for, and no
buffer in the highest class takes, in that cycle. The buffer steps aside for such a request even
when it is not granted. An entry that makes
its line dirty therefore waits for a cycle without any S1 access, since every
S1 access reads the tags of its copy, and without a command on the tags of its
way.

When both buffers' candidates name one bank, in the same way or not, port 0's go
first, unless in the previous cycle only port 1's buffer was in the highest
class. The choice is
made a cycle ahead, like the candidates.

In S2 every access looks for its word (set, bank and tag) in both ports'
buffers and in both ports' stores in S3. A store in S3 is newer than any buffer
entry, and the newest copy is forwarded. Forwarding compares addresses only, so
it does not wait for the hit. The choice is registered at E2 with its word, and
in S3 the forwarded word replaces the gathered one with one multiplexer.

.. list-table:: Forwarded word, registered at E2
   :header-rows: 1
   :widths: 30 70

   * - Newest copy in S2
     - Taken in S3 from
   * - own port's store in S3
     - the own buffer entry that the store takes at E2, chosen by a one-hot
       register
   * - other port's store in S3
     - the other port's buffer entry that the store takes at E2, chosen the
       same way
   * - a buffer entry
     - a 128-bit register loaded at E2 with the entry's word
   * - none
     - the column gather

A store in S3 merges its word only late in S3, so a load in S2 behind it does
not take that word at E2. The store's merged word is written into a free
buffer entry at that same edge, and the entry cannot be freed and taken again
before the next edge, so the load reads it there in S3. Every forwarded word
therefore comes from registers in S3.

Response register
-----------------

Each port has one response register next to its pins. It is loaded from the S3
outcome of a hit or a fault, or from a parked access of the miss unit in a
response slot (see `Parked responses`_). ``rsp_valid`` is high for one cycle for
each response. ``rsp_rdata`` carries the load data and is zero for stores and
faults.

Order
-----

The ordering rules that the ports guarantee are given in the interface document
(*Hemipode-VDC interface*, section Order). Three mechanisms give them. A port's
accesses enter S1 in order, and a replay holds back everything younger. A second
miss to a line waits for the first, so a load behind a parked store sees the
store after the fill. Forwarding from both ports' stores in S3 and store buffers,
with same-word cancellation, lets a load see every store answered before it, and
keeps the bytes of two stores to one word.

Arbitration
===========

The arbiter gives every data bank one access and every tag macro one owner in
every cycle. A bank access is either a read of one to four of its ways at one
set (a port's S1 access, a victim read-out or a flush read) or one write (a
store-buffer entry or an install). The four macros of a bank share one set
address and one write bus, so two accesses to different ways of one bank are
never granted together. A store buffer therefore steps aside from the banks of
a victim or flush read, two store buffers never write one bank in the same
cycle, and a store buffer never shares a bank with the miss unit. The arbiter
serves the classes below in order. A grant is all or nothing, so an access that
cannot have every bank and macro it needs takes none. The order between the two
store buffers is given in `Store buffer`_.

For example, the miss unit reads the dirty victim in way 1 of set 12, and port
0's buffer holds a store to way 3 of set 40 in bank 0. Both would drive the
column of bank 0 with one set address, so the store would land in set 12 and
the write-back would carry the word of set 40 as set 12's. The store waits for
a later cycle instead, or, in class 1, goes first and the read-out waits.

Two S1 accesses of one class that want one bank take turns. A flag for each of
the two S1 classes records whether port 1 lost the last time the ports met on
one bank in that class. If it did, port 1 goes first at the next such meeting,
and otherwise port 0 does. The flag changes only at a meeting, so a cycle in
which a higher class or a tag write holds both ports leaves the turn as it was.
Without the turns, port 0 loading from one bank on every cycle (a tight polling
loop) would hold off a store of port 1 to that bank for as long as it runs, and
for ever if port 0 polls for that very store. The flags are registers, which
keeps them off the S1 grant path.

.. list-table:: Arbitration classes, highest first
   :header-rows: 1
   :widths: 8 37 55

   * - Class
     - User
     - Banks and macros
   * - 1
     - store buffer that is full, or holds an entry whose set is claimed by a
       fill or flush step (candidate A only)
     - the entry's bank, writing its way, and both tag copies of the way when
       make dirty is set
   * - 2
     - miss-unit command (initialisation, fill step, flush step, response slot)
     - as the step needs, see `Fill sequence`_ and `Flush`_. A victim or flush
       read and an install take all four banks.
   * - 3
     - replayed access in S1
     - own port's four tag macros, and its bank, reading all four ways
   * - 4
     - new access in S1
     - as class 3
   * - 5
     - any other store buffer (candidate A or B)
     - as class 1, only in a bank and tag macros that no S1 access or command
       asks for and no class 1 buffer takes

A tag write always goes to both copies of a way in the same cycle. Every S1
access reads all four tag macros of its copy, so a tag write holds both ports'
S1 for that cycle. In a cycle in which the miss unit may write a macro (an
install, or the invalidation of a flush step) no store buffer writes, whatever
its class.

The set address of a bank is not built from the grants, which settle late in
the cycle. It is taken from the first of these that names the bank: a class 1
buffer that writes it, the miss-unit command, an S1 access, and otherwise the
store-buffer owner, which is chosen from registers like the write data. Each
user in this order keeps off whatever the ones before it ask for, so the first
one that names a bank is the one granted it. When both ports' S1 accesses name
the bank, the choice between them uses only the turn and the holds of each port
alone, because a hold that they share leaves the bank unused. A bank that
nobody is granted has its enables low, so its address does not matter.

For example, the miss unit asks for all four banks to read a dirty victim,
while port 0's full buffer writes bank 1 and port 1's buffer, not full, holds
a word for bank 2. The read-out waits for the full buffer, bank 1 takes the
full buffer's set, and banks 0, 2 and 3 take the victim's set with their
enables low. Port 1's buffer waits too, although bank 2 stays unused in that
cycle.

Memories
========

Tags
----

Each tag macro holds one way of one port's copy, and a port reads its four tag
macros together. Entry ``s`` of way ``w`` holds the tag of set ``s``.

.. list-table:: Tag entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 49:0
     - Tag
     - ``addr[63:14]`` of the line
   * - 50
     - Valid
     - the way holds a line
   * - 51
     - Dirty
     - the line differs from memory
   * - 52
     - Parity
     - exclusive OR of bits 51:0, so bits 52:0 have even parity
   * - 63:53
     - Unused
     - written as zero, not checked

A way is checked for parity only when its valid bit is set. A valid way whose
bits 52:0 have odd parity never hits, is never written back, and is logged in
the error log with its set and way. An access in S2 that finds such a way hits
on another way or misses. A fill or flush that finds one treats it as invalid.

Data
----

Data macro (way ``w``, bank ``b``) holds at entry ``s`` the word of bank ``b`` of
the line in way ``w`` of set ``s``, which is line bytes ``16b`` to ``16b+15``.
Byte ``i`` of a word is bits ``8i+7:8i``. The macros have no byte mask, so a
store writes a whole word merged from the word that S2 read. A fill beat of 256
bits carries two banks: beat 0 holds banks 0 and 1 (line bytes 0 to 31), beat 1
banks 2 and 3 (bytes 32 to 63). Line byte ``32k+j`` is bits ``8j+7:8j`` of beat
``k``. Write-back beats use the same order.

The four macros of bank ``b`` form one column (instance
``g_data_bank[b].u_data_bank``, macro ``g_way[w].u_sram.u_macro`` for way
``w``). They share one set address and one 128-bit write bus, driven by the
bank's one owner in the cycle, and each has its own enable and write enable. A
bank therefore serves either a read of any of its ways at one set or a write of
one way in a cycle, as `Arbitration`_ grants it. Its read data leaves through
the registers and the pre-selection of `Read data path`_.

A macro read returns data in the cycle after the read, and the column registers
it at the end of that cycle. Its output is not used after a cycle in which the
macro was not enabled. A read in the cycle of a write
to the same macro returns the old data, but the arbiter never grants a read and
a write in one bank.

Initialisation
--------------

SRAM contents are not reset. After ``rst_n`` the control unit writes every set
invalid in all four ways of both copies, one set per cycle, which takes 256
cycles. Only then do the ports raise ``ready``, and ``STATUS.READY`` reads 1.

Protection lookaside buffer
===========================

The PLB holds ``PLB_ENTRIES`` page entries. Both ports search it in S2, from the
page number and domain that their S2 registers captured at E1.

.. list-table:: PLB entry
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - Valid
     - 1
     - entry in use, cleared by reset, flush and ``PLB_CLEAR``
   * - Size
     - 2
     - 0 for 4 KiB, 1 for 2 MiB, 2 and 3 for 1 GiB
   * - VPN
     - 52
     - page number ``addr[63:12]``, bits below the page size ignored
   * - Domain
     - 12
     - protection domain
   * - Read, write
     - 2
     - rights

An entry matches when it is valid, its domain equals the access's domain, and its
page number equals the access's above the page size. The compared bits are
``vpn[51:0]`` for 4 KiB, ``vpn[51:9]`` for 2 MiB and ``vpn[51:18]`` for 1 GiB.
When several entries match, their rights are ANDed. A load needs read and a
store needs write, otherwise the access faults with kind 0 and writes nothing.

When no entry matches, the access replays with cause PLB and its port asks the
walker with the page number and domain, as `Replay slot`_ describes. Port 0 goes
first when both ports ask in the same cycle. No request is started during the
tag initialisation or in a cycle in which a refill is written. Each request is
answered by exactly one refill. A refill taken at edge E is written at E+1 into
the page entry chosen by a round-robin counter, which advances on every refill
written into a page entry, whether or not a free entry exists. The walk is done
in the cycle from E to E+1, and the waiting accesses of both ports enter S1
again in the cycle after the refill is written (E+1 to E+2).

The kind of a refill is not stored. In the base revision a refill of kind range
is written like a page entry, from its size, page number and domain, with both
rights clear, so that the access faults instead of asking again. The walker
answers an address without any mapping in the same way, with a 4 KiB refill
that has no rights.

A write of 1 to ``CTRL.PLB_CLEAR``, or one to ``CTRL.FLUSH`` that starts a
flush, clears every PLB entry in the cycle after the register write. A walker
request that is outstanding in that cycle, or is taken by the walker in it,
becomes stale. Its refill is accepted and
discarded, and the walk is still done, so the waiting accesses replay, miss
again and ask again. A refill that arrives while no request is outstanding is
written like any other, because the walker is trusted. When the clear falls in
the cycle in which a refill is written, the clear wins and the refill is not
kept.

Replacement
===========

A fill chooses its victim from the tags of its set in port 0's copy.

#. A way whose entry already holds the fill's line. This can happen only after a
   tag parity error in port 1's copy, which made port 1 miss on a line that port
   0's copy still holds. The way is reused without a write-back. Dirty data in
   it is lost, which we accept because the parity error has been logged.
#. Otherwise the lowest-numbered way that is invalid or fails parity.
#. Otherwise the way given by a 2-bit counter, which advances on every install,
   into an invalid way too.

The counter is common to all sets and starts at 0 after reset. A fill that ends
in an error installs nothing and does not advance it.

Port 1's copy is not read, which leaves one known gap. When port 0's entry fails
parity while port 1's copy still holds the line in that way, the fill may choose
another way, and port 1's copy then holds the line twice.

Misses, fills and write-backs
=============================

Miss entries
------------

A miss allocates one of four miss entries in S3. The entry holds the whole access
(line address, bank, write, data, byte enables, id and port), so the port goes on
with later accesses. The miss unit sends the line address on ``mem_rd`` when it
holds a request credit and the line is not held by a write-back entry that is
waiting for its acknowledgement, and never before the cycle after E4 of the
missing access. When several entries can send, the lowest-numbered goes first.
The entry's index is the request's id.

Fill buffer and set claim
-------------------------

The fill buffer has two line slots. A fill's first beat claims its set as soon
as it arrives, and from then on every new S1 access to that set holds. The fill
starts when no access to the set is in S2 or S3 and no store-buffer entry of
either port names the set. Without the early claim, a stream of hits to the set
could keep the fill from ever starting.

Fill sequence
-------------

A fill runs as one miss-unit command, step by step, in class 2 of the arbiter.

.. list-table:: Fill steps
   :header-rows: 1
   :widths: 22 40 38

   * - Step
     - Work
     - Macros
   * - Tag read
     - read the set's tags in port 0's copy
     - the four tag macros of port 0's copy
   * - Decide
     - check parity and choose the victim. With a clean victim and both beats
       in the slot, this cycle is the install.
     - all 16 data macros and all 8 tag macros, whatever the victim
   * - Victim read-out
     - only for a dirty victim: all four banks of the victim way read in one
       cycle (512 bits), once both beats are in the slot without an error and a
       write-back entry is free. A fill that fails leaves its victim in place,
       so an earlier read-out would put a second write-back of that line in
       flight
     - the four data macros of the victim way
   * - Capture
     - only for a dirty victim: the read-out line registered in the columns.
       The write-back entry is loaded from the columns at the end of the next
       cycle, which for a fill is the install
     - none
   * - Install
     - all four banks of the way written (a parked store's bytes merged in),
       tag written valid, and dirty when the parked access is a store, in both
       copies
     - all 16 data macros and all 8 tag macros

With a clean victim a fill takes two cycles, the tag read and the install. The
tag read of the next fill overlaps the arrival of its second beat, so
back-to-back fills reach one every two cycles, which is the link's rate. With a
dirty victim a fill takes five cycles (tag read, decide, read-out, capture,
install), and the write-back entries and their acknowledgements may slow it
further.

For a clean victim and idle ports the timing is as follows, with cycle ``k``
running from edge ``k`` to edge ``k+1``.

.. list-table:: Back-to-back fill timing, clean victim
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - beat 0 on the ``mem_fill`` pins
   * - 1
     - beat 0 in its slot, set claimed, tag read in port 0's copy once the set
       has drained, beat 1 on the pins
   * - 2
     - beat 1 in the slot, victim chosen, install (response slot for both
       ports), beat 0 of the next fill on the pins
   * - 3
     - miss entry released, ``mem_fill_credit`` for beat 0, tag read of the
       next fill
   * - 4
     - ``mem_fill_credit`` for beat 1, install of the next fill
   * - 5
     - parked response in the response register, ``rsp_valid`` high

The credit of each beat returns three cycles after the beat, so the memory
side's four credits carry one beat every cycle only when it sends a beat in the
cycle after a credit pulse. This loop has no spare cycle. The install waits
until beat 1 has arrived, so a late second beat delays it cycle by cycle.

Parked responses
----------------

A parked load returns its word from the fill data. A parked store returns a plain
response. The response goes through the port's response register in a cycle in
which the port's S3 holds nothing. For this the miss unit takes a response slot:
the arbiter holds that port's S1 for one cycle, and the response is loaded at
the edge that would have ended S3 of the held access, at the end of the second
cycle after the slot. The install step holds both ports' S1 anyway, so it is a
response slot for both. Parked responses come out of order with respect to later
accesses of the port.

Release and wake-up
-------------------

A miss entry is released after its install step, or after its fill ended in an
error. Every release, with or without a line installed, wakes every replay slot
that waits on a miss entry, in the next cycle. Those accesses then hit, miss or
replay again.

Write-back entries
------------------

The two write-back entries hold a dirty victim's line address and 512 bits. An
entry is loaded from the column registers at the end of the second cycle after
its read-out, and it counts as busy from that cycle on, so a read-out in the
same cycle takes the other entry. Each sends its two beats in order, beat 0
then beat 1, using one ``mem_wb`` credit per beat, and the beats of two
write-backs are never interleaved. An entry is freed by its ``mem_wb_ack``. An
acknowledgement with its error flag set also frees the entry, and the error is
logged. When both entries hold a line, the older sends
first, and the four beats go out back to back as far as the credits allow.

A miss whose line is held by a write-back entry waiting for its acknowledgement
allocates its miss entry, but its ``mem_rd`` is sent only after that
acknowledgement, so memory has taken the write-back before it serves the read.
If the acknowledgement carries an error, the read is still sent.

Errors
------

A fill is in error when either of its beats carries ``mem_fill_error``. The miss
unit waits for both beats, and then takes a response slot for the parked
access's port. When the error is known before the fill's first step (its tag
read, or its response slot when both beats arrived first), that one cycle holds
both ports' S1. Nothing is installed, the parked access responds with a fault
of kind 2 (memory error), the error is logged with the line address, and the
entry is released as usual. A parked store that faults this way has written
nothing.

Flush
=====

A write of 1 to ``CTRL.FLUSH`` starts a flush. A write of 1 while a flush runs,
or before ``STATUS.READY`` is set, is ignored. The PLB is cleared in the cycle
after the register write. The flush then waits until the miss entries that were
busy at the write have been released, so that every parked store is in the
cache. It then walks sets 0 to 255. Each set is claimed under the fill's rule
(new S1 accesses to it hold, and the step starts once S2, S3 and both store
buffers hold nothing for it). The step reads the set's tags, reads out every
valid dirty way into a write-back entry, a way at a time and waiting for a free
entry, and then writes all four ways invalid in both copies. A set takes at
least two cycles. Fills and flush steps run one at a time in the miss unit, and
take turns when both wait. The flush is done when no set step is in progress,
every write-back entry that the flush filled has been acknowledged, and every
write-back entry that was busy when the walk ended has been acknowledged too.
``CTRL.FLUSH`` and ``STATUS.FLUSH_BUSY`` then read 0.

Accesses go on during a flush. When the flush is done, every line that was valid
at the write, or installed by a miss busy at that time, has been invalidated,
and every store answered before the write that the walk found in a dirty line
has reached memory. A line installed by a miss that started after the write may
stay in the cache. A fill that evicts a dirty line before the walk reaches its
set fills a write-back entry of its own, and the flush waits for that entry too,
because it is still busy when the walk ends. So every store answered before the
write has reached memory when the flush is done.

Error log
=========

Three errors are logged: a fill error, a write-back acknowledgement with an error,
and a tag parity error. The first error is captured in ``ERR_INFO``,
``ERR_ADDR_LO`` and ``ERR_ADDR_HI``, and later ones are counted. A tag parity
error is found by either port's S2 and by the tag read of a fill or flush step.
The capture, count and overflow rules, how often a parity error is logged, and
the fields are in the interface document (section Registers).

.. list-table:: Logged address and way
   :header-rows: 1
   :widths: 30 45 25

   * - Error
     - Address
     - Way
   * - Fill error
     - line address of the miss
     - 0
   * - Write-back acknowledgement error
     - line address of the write-back
     - 0
   * - Tag parity
     - stored tag and set of the failing way
     - the failing way

Clocks and resets
=================

Clocks
------

``clk`` runs the whole cache at 900 MHz (1,111 ps), the LPDDR5X-7200 CK rate,
which the memory-side translation unit uses too. ``pclk`` runs only the APB
completer at 100 MHz and is asynchronous to ``clk``. In scan shift both clocks
run at 100 MHz.

Every APB access crosses from ``pclk`` to ``clk`` by a four-phase request and
acknowledge handshake. The ``pclk`` side raises the request and holds address
and data stable while it is high. The ``clk`` side sees the request through a
two-flop synchroniser, performs the access once, and raises the acknowledge,
which the ``pclk`` side sees through its own synchroniser. The request then
falls, and the acknowledge follows. The ``pclk`` side also sees the ``clk``
domain's ready state (reset over and tags initialised) through a synchroniser.
While it is low, an access completes at once with ``PSLVERR`` and never reaches
the registers. When ``rst_n`` falls in the middle of a transfer, an access whose
acknowledge the ``pclk`` side has already seen completes with its own answer,
and any other is aborted with ``PSLVERR``. After any reset the ``pclk`` side
waits for the acknowledge to be low before it raises the next request. Register
accesses are idempotent, so a handshake that repeats after a reset of one side
does no harm. The wait states that this gives at 900 and 100 MHz are in the
interface document (section APB).

The crossings are the request, the acknowledge and the ready state, each through
``vdc_sync``, and the address and data, which are held stable while they are
sampled. No other signal crosses between the domains. The three synchronisers
have no reset, so through a reset of either side they keep showing the other
side's true level, and a side that comes out of reset can tell a live request
or acknowledge from one left over from before. Clock gates
(``vdc_clock_gate`` around the ICG cell) cover every register group with an
enable: the pipeline stage registers, PLB entries, miss entries, the fill and
write-back buffers, and the control registers. Their test enable is ``scan_en``,
and their enable includes the domain's reset, so a reset reaches gated flops at
the same edge as the others.

Clock tree
----------

The RTL has 66 clock gates, and some of them clock a few hundred flops spread
over half the core (the S3 registers of a port, for example, reach from the
pins to the data macros). Built as they are, such branches end in long leaf
wires, and the tree misses both the clock slew limit (60 ps at the typical
corner) and the port register limit. Before the tree is built, the flow
therefore splits every gate's flops into groups of at most 24 flops and 40 um of
half-perimeter, by repeated halving along the wider side, and gives each group
its own copy of the gate (ICGx4, same clock, enable and test enable) at its
centre. The free-running ``clk`` flops are grouped the same way behind BUFx4
buffers. The tree builder then sees about 900 gates and group buffers, each with
a short local net, and balances them on one tree of BUFx12 with its wire model
on M5.

The SRAM macros are taken off the clock net while the tree is built, because
the builder would put them on a tree of their own, clocked well ahead of the
registers. Afterwards each macro gets a BUFx4 beside the nearest clock gate, on
that gate's clock net, so it is clocked with the registers around it and its
25 fF clock pin stays off the tree. Clocking the macros earlier would ease
their 55 ps input hold, but the store data paths into the macros are among the
longest after placement, so the few hold misses are mended by delay buffers
instead.

Resets
------

Both resets are active low and asserted asynchronously at the pin. Each enters
its domain through ``vdc_reset_sync``, two flops that sample the pin as data,
and acts inside as a synchronous reset. ASAP7 scan flops have no asynchronous
reset, so every flop has a synchronous reset or none. In ``test_mode`` the
synchroniser is bypassed and the pin drives the reset directly.

The synchroniser samples the pin as data, so the internal reset follows the pin
by two edges, or three when a sample goes metastable, and is released the same
way. The block therefore keeps running for about two cycles after ``rst_n``
falls, and responses, link transfers and credits can still appear in them. A pin
held low for two cycles of its clock is sampled low at least once and resets its
domain, so two cycles is the least that the design itself needs. The minimum
lengths that we ask for are longer.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - two clear the ``clk`` domain. The memory-side translation unit restarts
       from the same pin, and its credits restart with ours, so the rest covers
       its synchroniser and leaves a margin.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - two clear the APB completer, and the rest is margin

Neither reset has to outlast the other domain's handshake. After ``rst_n`` the
``clk`` domain stays not ready for the 256-cycle tag initialisation, which is 28
``pclk`` cycles, long enough for the ``pclk`` side to see it through its
synchroniser and abort a waiting access. After ``presetn`` the ``pclk`` side
waits for the acknowledge to fall before its next request, however long the
``clk`` side takes to drop it.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - The whole cache restarts. Lines, dirty data, misses, write-backs, PLB
       entries, the error log and ``CTRL`` are lost or return to their reset
       values, and accesses in flight get no response once the internal reset
       is asserted. No port takes a
       transfer and no credit is returned until the tag initialisation is
       over, about 260 cycles after the pin rises (up to three for the
       synchroniser, 256 for the initialisation and one for the registered
       ``ready``). APB accesses complete with ``PSLVERR`` until then.
   * - ``presetn``
     - Only the APB completer restarts, and ``apb_pready`` stays low while it
       is in reset. A register access in flight may or may not take effect.
       The cache and its registers run on.

Test
====

Every flop is scanned. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` domain and chain 7 the
``pclk`` domain, so no chain crosses a clock and none needs a lockup latch. No
chain ends on the first flop of a synchroniser. ``scan_en`` shifts the chains
and is the clock gates' test enable. ``test_mode`` bypasses the reset
synchronisers. Shift runs at 100 MHz on both clocks, with a budget of 4 ns at the
scan ports.

In the RTL ``scan_out`` is tied low. The flow swaps every flop for a scan flop
(SDFH) after the floorplan and stitches the chains by location after global
placement. Each domain's flops are ordered by clock gate, and the flops of one
gate along horizontal bands of 10.8 um in alternate directions, so that
neighbours on a chain mostly share a leaf of the clock tree and the shift paths
need few hold buffers. The order is cut into chains of equal length, and the
second stage of every synchroniser follows its first stage. The last flop of a chain
drives ``scan_out`` through an AND gate with ``scan_en``, so the port stays low
in functional mode, where the scan inputs must be held low too. Chains 0 to 6
hold 1,782 or 1,783 flops and chain 7 holds 59. The scan flops have only an
inverting output, so a chain of odd length inverts. A simulation of our own
(``make scan-shift``) shifts a pattern through every chain of the placed
netlist.

Floorplan
=========

Utilisation and outline
-----------------------

Utilisation is the standard-cell area (taps, buffers and clock tree included,
fill and decap left out) over the core area less the macro area. The
specification's two figures fix this reading, because about 4,000 more cells on
47,000 move the utilisation from 52% to 56% only when the macros are left out.
The macros take 28,090 um2: 16 data macros of 16.72 by 84 um and 8 tag macros of
16.72 by 42 um.

The core is 189.054 by 302.94 um (1.60 to 1) inside a die of 191.214 by
305.1 um. The width is set by the eight macros of a row, the strips and the
channels (see Widths). The height is the two 84 um data rows, the 42 um tag tier
and the spine, and the spine is sized by what the detailed router can finish in
its middle, rather than by the total. On a spine of 63.7 um (run r23) the spine
held 6,050 um2 of cells on 9,972 um2 of rows (60.7%, and 66.2% with the final
revision's range entries, which add about 545 um2), and its detailed route did
not converge (r25: 30,178 violations after three iterations). A spine of 77.2 um
(r26 to r32) held 49.3%, yet its middle stayed full: all through traffic
between the two ports' halves and the columns crosses it, beside the densest
logic, and the global route's guides took 80% to 102% of the M2 to M4 tracks
there. Its detailed route stopped at 7,123 violations after three iterations
(r29), nearly all in that middle; more reserve over the middle (r31) left
12,193 of overflow, and a density cap there (r32) only moved the peak to the
spine's west end. A spine of 90.72 um (r33) gives the middle a sixth more
horizontal tracks: the spine holds 43.8% (47.6% with the range entries), its
global route after the tree had no overflow after three extra iterations
(1,488,778 um of wire), the guides leave 9 squares of M4 at 80% or more
against 23, and setup after the tree reads -13.3 ps. Its detailed route ended
with 36 violations, 33 of them in one 5 um square of the spine's middle.

The price is utilisation. On the 29,182 um2 left by the macros, r33's placed
base (10,422 um2) is at 35.7%, against about 52% for the base and 56% for the
final revision at the freeze (r26 placed 38.7% on the 77.2 um spine, r23 42.7%
on the 63.7 um spine). The spine
and the router bind, so shrinking
the whole would only overfill it, and moving logic out of the spine into the
data channels is the way back towards the utilisation figures. The die is taller
than wide, because the two data rows and the tag tier (210 um together) do not
fit across the short side.

Arrangement
-----------

::

   north  +------+-----------------------------------------------------+------+
          |      | w0 |c| w1 | w0 |c| w1 | w0 |c| w1 | w0 |c| w1 |      |  data row, 84 um
          |      |  bank 0   |  bank 1   |  bank 2   |  bank 3   |      |
          |  W   +-----------------------------------------------------+  E   |
   west   |      | spine: port stages, PLB, compare, arbiter, miss     |      |  east
   pins   |      | entries, each column's merge and write data         |      |  pins
          |      +-----------------------------------------------------+      |
          |      | t0 |c| t1 | t2 |c| t3 | t0 |c| t1 | t2 |c| t3 |      |  tag tier, 42 um
          |      |  port 0 copy          |  port 1 copy          |      |
          |      +-----------------------------------------------------+      |
          |      | w2 |c| w3 | w2 |c| w3 | w2 |c| w3 | w2 |c| w3 |      |  data row, 84 um
   south  +------+-----------------------------------------------------+------+
                       APB and test pins on the south edge

The data macros are grouped by word bank. Column ``b`` holds bank ``b``: ways 0
and 1 in the north row and ways 2 and 3 in the south row. Each pair stands face
to face, MY on the west with its pins on its east face and R0 on the east with
its pins on its west face, around one channel (c). Bit ``i`` of both macros lies
at the same height, so the pair's 2-to-1 read multiplexer sits between the two
pins. Neighbouring pairs abut back to back, since those faces have no pins, so a
row has four channels and the strips (W, E) face no macro pins. The eight tag
macros stand as one tier directly on the south row, in the same columns and
orientations: port 0's copy in columns 0 and 1, port 1's in columns 2 and 3. The
spine above the tier is then one band, 90.72 um tall, with every horizontal layer
free. Macros are placed in R0 or MY only, so their M4 pins stay on a vertical
edge. M8 and M9 carry power only.

A column needs one write bus, one set address and one read bus, so nearly all
of a bank's traffic stays in its column. The spine under each column holds its
merge, write data and address registers. Port 0's and port 1's pins, input
queues and response registers are in the west strip (port 0 beside the north
row, port 1 beside the south row and the tier), the refill, walker, ``clk`` and
``rst_n`` pins enter at the spine's west end, and the east strip holds the link
registers, the fill buffer and the write-back entries. The scripts
``flow/scripts/floorplan.tcl`` and ``flow/scripts/pdn.tcl`` build the floorplan
by querying the macros by name.

Widths
------

The core's width is the eight macros of a row (133.76 um), the two strips and
four channels. A channel faces the pins of two macros that share their write
data and set address, so about 280 signals leave it towards the spine: the write
bus (128), the pre-selected read bus (128), the set address and the enables. At
about 44 free vertical tracks per um on M3, M5 and M7 after the supply grid and
the router's reserve, that needs 6.4 um. The channel also holds the pair
multiplexers and the pair's 256 read registers (93 um2). We use
7.0 um, which leaves 499 um2 of rows after the 0.5 um keep-outs. The strips take
the rest: 12.5 um in the west and 14.8 um in the east, where the link registers,
fill buffer and write-back lines (about 2,800 flops) outnumber the west's input
queues and response registers (about 1,400 flops).

The tier stands 2.16 um above the south row (one row keep-out of 1.08 um on each
side). The south row's channel buses turn in that gap and cross the tier on M5
and M7 over the tag macros, and the tier channels, in line with the data
channels, carry only the tag pins. Every density below is measured over the rows
left after keep-outs.

Regions
-------

Each region is held to 65% by the CI floorplan check. The placer is steered by
partial placement blockages: the strips are capped at 60% and the data channels
at 40% during global placement, and the caps are released before detailed
placement. Global placement pulls the pairs' read registers towards the S3 logic
that reads them, into the spine, so after global placement each of them is moved
to the height of its macro's ``rd_out`` pin against the macro's face of the
channel, and its clock gate to the middle of its registers
(``flow/scripts/word_registers.tcl``). Detailed placement then legalises them.

.. list-table:: Regions of the base revision, placed (run r23)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Region
     - Rows
     - Cells
     - Density
     - With reserve
   * - West strip (north row, spine, south row and tier)
     - 3,340 um2
     - 1,278 um2
     - 37.6, 41.2, 37.2%
     -
   * - East strip (north row, spine, south row and tier)
     - 3,967 um2
     - 1,452 um2
     - 37.6, 41.3, 33.6%
     -
   * - Data channels (8)
     - 499 to 504 um2 each
     - 125 to 140 um2 each
     - 25.0 to 27.8%
     -
   * - Tier channels (4)
     - 262 to 265 um2 each
     - 98 to 120 um2 each
     - 37.3 to 45.6%
     -
   * - Spine
     - 9,972 um2
     - 6,050 um2
     - 60.7%
     - 66.2% (range entries)
   * - Core
     - 24,078 um2
     - 10,287 um2
     - 42.7%
     -

The spine holds most of the logic. The final revision's four range entries
(about 4,000 cells, 547 um2 at the placed cell size) go there, next to the PLB,
which brings it to 66.2%, over the 65% limit. Holding the read registers in
their channels during global placement, rather than moving them after it, drew
the pair multiplexers out of the spine as well and read 57.7% (63.2% with the
range entries) in a trial placement (run r24). That run's hold repair after the
tree gave up after 25 buffers (RSZ-0064) with four endpoints short, the worst by
6.2 ps, so the change is not in the flow yet.

Crossings
---------

The script ``scripts/crossing_table.tcl`` counts, on a placed database, the nets
that cross each vertical cut (the spine's ends, the channel centres and the
middle), the nets that leave each channel beyond its row, and the nets that
cross the tag tier, and it sets them against the free routing tracks there after
the supply grid and a reserve of 0.25. The full tables are in the run record
(``runs/r14_r15_bank_columns.rst``). Its main figures:

.. list-table:: Crossings, first floorplan (run r10) and bank columns (run r15)
   :header-rows: 1
   :widths: 40 30 30

   * - Place
     - Way quadrants (r10)
     - Bank columns (r15)
   * - Middle cut, all bands
     - 5,395 nets
     - 2,849 nets
   * - Middle cut, spine (free tracks)
     - 2,277 in two bands (2,340)
     - 2,027 (2,252)
   * - Leaving a channel (free tracks in it)
     - 391 to 712 (389 to 403)
     - 309 to 399 (312 to 326)
   * - Crossing the tier in a column (free tracks)
     - no tier on a row
     - 493 to 600 (1,145 to 1,161)

A channel's own vertical tracks are nearly all taken, and the rest of its nets
leave over the neighbouring macros on M5 and M7. The middle of the spine is at
90% of its horizontal tracks from long wires alone. The nets there are mostly
each port's own logic spread along the spine (373 of port 1, 324 of port 0), the
victim and fill words between the miss unit and the far banks (about 600), and
the miss unit's own wiring (268). The nets between a port and the miss unit,
which carry the parked access's data and byte enables, are about 100, so
keeping them in the port would not relieve the middle and is not done. The
global route of the placed design decides whether the middle and the channels
route.

Power
-----

M1 and M2 carry the rails, stripes on M5 to M7 reach the macros' M4 pins, and M8
and M9 carry the block's grid, whose pins are the M9 straps. The supply model and
the drop limit are in the integration notes (*Hemipode-VDC integration notes*,
section Power).

.. list-table:: Power by region
   :header-rows: 1
   :widths: 30 23 23 24

   * - Region
     - Macros
     - Logic
     - Total
   * - North row and its channels
     - 20 mW
     - 1.2 mW
     - 21.2 mW
   * - South row, tier and their channels
     - 32 mW
     - 2.5 mW
     - 34.5 mW
   * - Spine
     -
     - 12.7 mW
     - 12.7 mW
   * - West strip
     -
     - 5.6 mW
     - 5.6 mW
   * - East strip
     -
     - 6.1 mW
     - 6.1 mW

The macro figures are the specification's (2.5 mW a data macro, 1.5 mW a tag
macro). The logic figures come from OpenSTA on the placed design of run r15 at
the slow corner with an input activity of 0.1 and no clock tree, so they are a
planning estimate. The sign-off power check uses the workload's activity.

The grid is sized by region. The spine holds most of the logic and gets an M6
pair every 5.4 um. Over the macro rows and the tier M6 is the only free
horizontal signal layer, and there the macros' 2.5 or 1.5 mW need little, so the
M6 pair comes every 16.2 um, which takes 4% of M6 there instead of the first
grid's 17%. M5 (a pair every 5.4 um) and M7 (every 10.8 um) run over the whole
core and feed the strips and channels. The M9 straps come every 10 um, VSS at
x = 5 + 10k um and VDD at 10 + 10k um of the die, so that every 16 um bump pad of
the package model covers two straps of its net. We plan the static drop at 2.5%
on each rail, which keeps 0.5% of the 3% for the final revision: 1.5% in the M8
and M9 mesh from the bump feed points, 0.6% in M7 to M5, and 0.4% in the rails.

The first routed base (r33, sign-off run s1) had M9 every 12 um, which put one
or two straps under a pad and left the VSS bumps 18 feed points against 36 for
VDD. Its drop was 3.32% on VDD and 4.54% on VSS at the sign-off's 135.5 mW, the
worst at the west macros, which have no VSS bump within 23 um. The grid was
tried on r33's routed database with only its supply wires drawn again (runs irB
to irH in the run table, each a sign-off ``power`` and ``ir`` run):

.. list-table::
   :header-rows: 1

   * - Grid
     - Power
     - VDD
     - VSS
   * - as r33 (s1)
     - 135.5 mW
     - 3.32%
     - 4.54%
   * - M9 every 10 um (irB, taken)
     - 135.5 mW
     - 2.83%
     - 3.03%
   * - and M8 every 10 um (irD)
     - 135.5 mW
     - 2.57%
     - 3.61%
   * - and M8 and M9 2.0 um wide (irE)
     - 135.5 mW
     - 2.21%
     - 3.06%
   * - irB and M6 every 5.4 um over the tag tier (irF)
     - 135.5 mW
     - 2.66%
     - 2.95%
   * - irB and M6 every 10.8 um over both rows (irG)
     - 135.5 mW
     - 2.61%
     - 2.74%
   * - as r33 (irC)
     - 83.5 mW
     - 2.09%
     - 2.90%
   * - irB (irH)
     - 83.5 mW
     - 1.76%
     - 1.97%

The denser M6 of irG cost routing: a build with it (r35) needed 5 extra
global-route iterations against r33's 3, and its global route after the timing
repair ended in congestion (GRT-0116), so M6 stays at 16.2 um. The M9 change
touches no signal layer. Why the denser M8 of irD raised the VSS drop has not
been read.

The 135.5 mW is not the specification's power. The sign-off adds the 2.5 and
1.5 mW a macro of the limits (52 mW) to the 2.55 mW a macro that the macros'
Liberty views already state, from their clock pins (61.6 mW), so it counts
113.6 mW in the macros against the 52 mW that this section plans for. irC and
irH leave the addition out: 83.5 mW, with the macros still at 61.6 mW, above the
plan. At that power the taken grid drops 1.76% and 1.97%, within the 2.5% planned.
At the sign-off's power its VSS drop is 3.03%, over the limit, and the ``ir``
check stays open (``signoff/pending``).

Timing budget
=============

At SS, 0.63 V, 100 C the ``clk`` period is 1,111 ps. Setup uncertainty takes
33 ps, which leaves 1,078 ps, and the 5% derate makes a path of library delay
``d`` cost ``1.05 d``. The margin of a register-to-register path is therefore
``1,078 - 1.05 d``, and a path closes up to ``d`` = 1,027 ps. The macro models
are typical only, so their figures carry 10% on top (218 ps clock to output
becomes 240 ps, 50 ps setup and hold become 55 ps). Clock-tree derate on the
path that is not common to launch and capture comes out of the margin.

.. list-table:: Paths in ``clk``
   :header-rows: 1
   :widths: 12 52 10 10 16

   * - Path
     - Delays (ps)
     - ``d``
     - ``1.05 d``
     - Margin
   * - S1
     - queue register 45, queue multiplexer 40, arbitration 120, address
       multiplexer 40, wire to the farthest macro (about 370 um) 130, macro
       setup 55
     - 430
     - 452
     - 626
   * - S2 tag
     - macro 240, wire 40, compare and parity 180, both ports' hits combined
       and wired to the four columns' read-way registers 110, setup 25
     - 595
     - 625
     - 453
   * - S2 data
     - macro 240, wire to the read registers in the channel 20, setup 25
     - 285
     - 299
     - 779
   * - S3 data
     - read-way register 45, select fan-out to 128 pair multiplexers 70, pair
       multiplexer 30, channel to spine (up to 127 um) 90, merge, bank gate
       and wire to the port 150, forwarding multiplexer 30, store merge 25,
       setup 25
     - 465
     - 488
     - 590
   * - S2 PLB
     - register 45, address fanout to 32 comparators and 8 tag paths 80,
       masked compare 160, rights select 90, outcome 60, setup 25
     - 460
     - 483
     - 595
   * - Fill install
     - tag macro 240, wire 40, parity and victim choice 100, enables and wire
       to the farthest data macro 130, macro setup 55
     - 565
     - 593
     - 485

The plan first selected the word in S2, behind the hit, with over 400 ps of
margin on paper. Placement showed otherwise (run r15): each port's hit way
reaches the pair multiplexers of all four columns through about 380 ps of
fan-out, because each column's select combines both ports' hits, which come
from opposite ends of the tag tier. The 256 S3 data registers of the ports
missed by up to 126 ps, and the write-back entries, which took the victim line
from the same column buses, by up to 112 ps. The columns therefore register the
macros' words and the read way at E2, and the selection runs in S3 from
registers, as in the table. The hit latency stays at four cycles. The macro
inputs need 55 ps of hold. The plan was to clock the macros a little early
instead of adding thousands of delay cells. After placement the store data paths
into the macros were among the longest, so the macros are clocked with the
registers around them (see Clock tree) and the hold misses at their inputs are
mended by delay buffers. The tree's wire model uses M5.

Every port drives or is driven by a register next to its pin, with no logic in
between except the ready and valid gating inside that register's enable. Port
delays are constrained at the mean clock arrival of the port registers, which
must each stay within 5% of the period (55 ps) of that mean. Inside the block, an
input path is about 60 ps (pin wire 15, buffer 20, setup 25), and an output path
about 85 ps (clock to output 45, buffer 25, wire 15).

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 34 12 16 12 12 14

   * - Ports
     - Outside
     - Left inside
     - ``1.05 d``
     - Skew
     - Margin
   * - ``ls0_*``, ``ls1_*``, ``plb_req_*`` in
     - 450
     - 628
     - 63
     - 55
     - 510
   * - ``plb_fill_*`` in
     - 500
     - 578
     - 63
     - 55
     - 460
   * - ``mem_*`` in
     - 600
     - 478
     - 63
     - 55
     - 360
   * - ``ls*``, ``plb_*`` out
     - 500
     - 578
     - 89
     - 55
     - 434
   * - ``mem_*`` out
     - 600
     - 478
     - 89
     - 55
     - 334
   * - ``apb_*`` (``pclk``, 10 ns)
     - 4,000
     - 5,967
     - 89
     - 55
     - 5,823

The time left inside is the period less the outside delay and 33 ps. The
crossings and the asynchronous reset inputs are bounded by one ``clk`` period
(1,111 ps) without clock latency. In ``shift`` every port has 4 ns at the 10 ns
period. The placed trial gives the worst slack of each path group, which replaces
these estimates.

Throughput and latency
======================

.. list-table:: Rates
   :header-rows: 1
   :widths: 34 30 18 18

   * - Rate
     - Condition
     - Derived
     - Measured
   * - Two accesses per cycle
     - hits, or stores alternating between bank pairs, the two ports on
       different banks
     - 2.0
     - 2.000 (hits), 2.000 (stores)
   * - One access per cycle
     - both ports storing into banks 0 and 1 on every cycle
     - 1.0
     - 1.035
   * - One fill every two cycles
     - clean victims, idle ports, memory side sending a beat in the cycle after
       each credit, groups of four misses streamed back to back
     - 0.5
     - 0.500
   * - Fills with dirty victims
     - idle ports, a write-back entry free at every read-out
     - 0.2
     - 0.200
   * - Hit latency
     - no bank conflict, empty queue
     - 4 cycles
     - 4 cycles

A bank conflict is a cycle in which the access's S1 cannot have its bank or a
tag macro of its port's copy because the other port, a store buffer or the miss
unit takes it, or in which a fill or flush step claims its set.

Stores that alternate between bank pairs (a copy or a clear) keep two accesses per
cycle, because each buffered write finds a bank that the ports are not reading. A
partial store must read its word and later write it, since the macros have no
byte mask, so a bank that both reads and writes every store is busy two cycles
for each. Two ports that store into the same two banks on every cycle therefore
reach one access per cycle. A store to a clean line also writes its tag, in a
cycle in which neither port has an S1 access, so it costs both ports a cycle
only when its port's store buffer fills, or a fill or flush step claims its
set, before such a cycle comes.

A fill with a clean victim takes two cycles of the tag macros (tag read and
install), the same as the link needs for two beats. A dirty victim adds the
decision, read-out and capture cycles, five in all, and the two write-back
entries are freed only by their acknowledgements.

The testbench measures the rates on the RTL. The workload run prints ``FIGURE
accesses_per_cycle``, ``FIGURE fills_per_cycle``, ``FIGURE
dirty_fills_per_cycle`` and ``FIGURE hit_latency_cycles``, and gives the activity
for power. The store-stream run prints ``FIGURE store_accesses_per_cycle`` (both
ports storing into banks 0 and 1) and ``FIGURE store_pairs_accesses_per_cycle``
(alternating bank pairs). The runs are listed in *Hemipode-VDC testbench*,
section Runs.

Protocol models
===============

Two Murphi models check the protocol. One covers the link messages (miss, fill,
write-back, acknowledgement with error, credits), and one the port pipeline cycle
by cycle with its tables (input queue, replay slot, store buffers, miss entries,
fill and flush set ownership, write-back entries). They check ownership, data,
order and deadlock at the smallest size at which requests collide. What they
check, what they leave out and what they found are described in
*Hemipode-VDC protocol models*.

Final revision
==============

The final revision adds four base-and-bound range entries to the PLB for segments
above 1 GiB, searched in S2 in the same cycle as the page entries (about 4,000
cells). A range refill carries the segment's first page number in
``plb_fill_vpn`` and its last in ``plb_fill_limit``, and ``plb_fill_size`` is
not read. It is written into one of the four range entries, named by a
round-robin counter of their own, and the entry matches page numbers from
``vpn`` to ``limit`` in its domain, with rights that apply like a page entry's.
The page entries' counter advances only on page refills. The base revision
already has the ``plb_fill_limit`` and ``plb_fill_kind`` inputs and leaves the
limit unread. In the base revision a range refill must cover the request's page
at its size, like a page refill. The final revision keeps the base's outline,
rows and every pin, read from the base's routed database.
