======================
Hemipode-VDC interface
======================

Hemipode-VDC is seen through two load/store ports to the core, a walker port to
the core's protection walker, three credit-based links to the memory-side
translation unit, an APB4 completer, and its clocks, resets and scan ports. This
document gives every port and register and the rules that a testbench checks. The
design behind them is in *Hemipode-VDC specification*.

Every signal is active high except the two resets. Every transfer happens at a
rising edge of its clock, ``clk`` for all ports except APB, which uses ``pclk``.
Every output comes straight from a register, and every input goes straight into
one. A valid and ready pair transfers at an edge where both are high. A credit or
response line that is high for one cycle counts once.

Budgets are the specification's input and output delays in ps, taken at the mean
clock arrival of the port registers. An input budget of 450 means the signal can
arrive up to 450 ps after the edge at the pin. An output budget of 500 means the
receiver needs it 500 ps before the next edge, so the block must drive it within
611 ps of its edge.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 50 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - cache clock, 900 MHz (100 MHz in scan shift)
     - clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``-domain reset, asserted asynchronously, at least 8 ``clk`` cycles
     - 1,111 max delay
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``. ``pclk`` must not stop
       while an APB access is in progress.
     - clock
   * - ``presetn``
     - in
     - 1
     - ``pclk``-domain reset, asserted asynchronously, at least 4 ``pclk``
       cycles
     - 1,111 max delay
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chains 0 to 6 in ``clk``, chain 7 in ``pclk``
     - 4,000 in shift
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
     - 4,000 in shift
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable, 0 in functional use
     - 4,000 in shift
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronisers, 0 in functional use
     - static

Load/store ports
================

The two ports ``ls0_*`` and ``ls1_*`` are alike. ``lsN`` stands for either.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 46 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``lsN_req_valid``
     - in
     - 1
     - request valid
     - 450 in
   * - ``lsN_req_ready``
     - out
     - 1
     - the cache takes a request at this edge if it is valid
     - 500 out
   * - ``lsN_req_write``
     - in
     - 1
     - 1 for a store, 0 for a load
     - 450 in
   * - ``lsN_req_addr``
     - in
     - 64
     - byte address, bits 3:0 zero, otherwise an alignment fault
     - 450 in
   * - ``lsN_req_wdata``
     - in
     - 128
     - store data, byte ``i`` in bits ``8i+7:8i``
     - 450 in
   * - ``lsN_req_be``
     - in
     - 16
     - byte enables of a store, ignored for a load
     - 450 in
   * - ``lsN_req_domain``
     - in
     - 12
     - protection domain of the access
     - 450 in
   * - ``lsN_req_id``
     - in
     - 6
     - returned with the response, not interpreted
     - 450 in
   * - ``lsN_rsp_valid``
     - out
     - 1
     - one response, high for one cycle, no back-pressure
     - 500 out
   * - ``lsN_rsp_id``
     - out
     - 6
     - id of the request
     - 500 out
   * - ``lsN_rsp_rdata``
     - out
     - 128
     - load data, zero for stores and faults
     - 500 out
   * - ``lsN_rsp_fault``
     - out
     - 1
     - the access faulted and wrote nothing
     - 500 out
   * - ``lsN_rsp_fault_kind``
     - out
     - 2
     - 0 rights, 1 alignment, 2 memory error, 3 unused, 0 without a fault
     - 500 out

Requests
--------

A request is taken at a ``clk`` edge where ``lsN_req_valid`` and
``lsN_req_ready`` are both high. While ``ready`` is low the cache takes nothing,
and the core may change or drop its request. ``ready`` is low during ``rst_n``
and the tag initialisation after it, while ``CTRL.ENABLE`` is 0, and for the
cycle after an edge at which four accepted accesses of the port are held, an
access whose S2 outcome was registered at that edge included. It is low at no
other time.

A store with ``be`` of zero is an ordinary store that changes no byte. It needs
the write right and may miss.

Responses
---------

Every accepted request gets exactly one response on its own port, unless
``rst_n`` is asserted first. The block runs on for about two cycles after
``rst_n`` falls, so responses can still come in those cycles. There is no
back-pressure, and the core must take every response.

.. list-table:: Responses
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Response
   * - Load hit
     - ``rdata`` holds the word, in the fourth cycle after acceptance (from edge
       E3, sampled at E4) when nothing held it
   * - Store hit
     - plain response, same timing
   * - Alignment fault
     - ``fault`` with kind 1, same timing
   * - Rights fault
     - ``fault`` with kind 0, same timing once the page is in the PLB
   * - Miss
     - after the line has been filled, with the load's word or a plain store
       response
   * - Fill error
     - ``fault`` with kind 2, nothing written
   * - PLB miss
     - no response of its own, the access is retried after the walk

An access accepted at E0 never responds before E3. Bank conflicts, replays and
accesses waiting ahead of it in the port's queue delay it. Checks are made in
this order: alignment, PLB match, rights, then the cache lookup. A faulting
access writes nothing, and a faulting load returns zero data.

Order
-----

* The accesses of one port to one word take effect in the order in which they
  were accepted. A load sees every older store of its own port.
* A load sees every store of either port whose response was given before the
  load was accepted.
* Accesses to one word on different ports that are in flight together (neither
  responded before the other was accepted) complete in a free order. A load sees
  each such store whole or not at all. When both are stores, every byte that
  either enables is written, and a byte that both enable takes one of the two
  values.
* One port's hits and faults respond in the order of acceptance. Responses of
  misses come later, in any order, and are told apart by ``rsp_id``.

Protection walker and refill
============================

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 46 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``plb_req_valid``
     - out
     - 1
     - walker request
     - 500 out
   * - ``plb_req_ready``
     - in
     - 1
     - walker takes the request
     - 450 in
   * - ``plb_req_vpn``
     - out
     - 52
     - ``addr[63:12]`` of the access
     - 500 out
   * - ``plb_req_domain``
     - out
     - 12
     - domain of the access
     - 500 out
   * - ``plb_fill_valid``
     - in
     - 1
     - refill valid
     - 500 in
   * - ``plb_fill_ready``
     - out
     - 1
     - registered, high except during ``rst_n`` and the tag initialisation
     - 500 out
   * - ``plb_fill_kind``
     - in
     - 1
     - 0 page, 1 range
     - 500 in
   * - ``plb_fill_size``
     - in
     - 2
     - 0 4 KiB, 1 2 MiB, 2 1 GiB, 3 taken as 1 GiB
     - 500 in
   * - ``plb_fill_vpn``
     - in
     - 52
     - page number, bits below the page size ignored
     - 500 in
   * - ``plb_fill_limit``
     - in
     - 52
     - range limit, unread in the base revision
     - 500 in
   * - ``plb_fill_domain``
     - in
     - 12
     - domain of the entry
     - 500 in
   * - ``plb_fill_read``
     - in
     - 1
     - read right
     - 500 in
   * - ``plb_fill_write``
     - in
     - 1
     - write right
     - 500 in

An access whose page and domain match no PLB entry makes the cache raise
``plb_req_valid`` with its page number and domain. They stay unchanged until the
walker takes them with ``plb_req_ready``. The request is outstanding from the
rise of ``plb_req_valid`` until its refill is taken, and the cache raises no
other request meanwhile. When both ports need the walker in the same cycle, port
0 asks first.

The walker answers every request with exactly one refill, at an edge after it
took the request. The refill's domain is the request's, and its page number at
its size covers the request's page number. A refill that does not cover it is
still written, and the access then asks again. An address with no mapping is
answered with a 4 KiB refill that has neither right, and the access faults. In
the final revision a range refill carries the segment's first page number in
``plb_fill_vpn`` and its last in ``plb_fill_limit``, and ``plb_fill_size`` is
not read. In the base revision a range refill must cover the request's page at
its size, like a page refill. It is written as a page entry of its size, page
number and domain with both rights clear, so the access faults.

A refill is taken at an edge where ``plb_fill_valid`` and ``plb_fill_ready`` are
both high, and written at the next edge into the entry that a round-robin
counter names. The accesses waiting for the walk then retry and see the new
entry, and an access that still misses asks again. A write of 1 to
``CTRL.PLB_CLEAR``, or one to ``CTRL.FLUSH`` that starts a flush, clears every
entry in the cycle after the register write, and a request outstanding then
becomes stale. Its refill is taken and discarded, and the access asks again. A
refill taken while no request is outstanding is written like any other, because
the walker is trusted.

Memory links
============

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 46 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``mem_rd_valid``
     - out
     - 1
     - one read request, uses one request credit
     - 600 out
   * - ``mem_rd_addr``
     - out
     - 58
     - line address ``addr[63:6]``
     - 600 out
   * - ``mem_rd_id``
     - out
     - 2
     - miss entry index
     - 600 out
   * - ``mem_rd_credit``
     - in
     - 1
     - returns one request credit
     - 600 in
   * - ``mem_fill_valid``
     - in
     - 1
     - one fill beat, uses one fill credit
     - 600 in
   * - ``mem_fill_id``
     - in
     - 2
     - id of the read request
     - 600 in
   * - ``mem_fill_beat``
     - in
     - 1
     - 0 for line bytes 0 to 31, 1 for bytes 32 to 63
     - 600 in
   * - ``mem_fill_data``
     - in
     - 256
     - line byte ``32k+j`` in bits ``8j+7:8j`` of beat ``k``
     - 600 in
   * - ``mem_fill_error``
     - in
     - 1
     - the beat failed, the whole fill is then in error
     - 600 in
   * - ``mem_fill_credit``
     - out
     - 1
     - returns one fill credit
     - 600 out
   * - ``mem_wb_valid``
     - out
     - 1
     - one write-back beat, uses one write-back credit
     - 600 out
   * - ``mem_wb_id``
     - out
     - 1
     - write-back entry index
     - 600 out
   * - ``mem_wb_addr``
     - out
     - 58
     - line address, the same on both beats
     - 600 out
   * - ``mem_wb_beat``
     - out
     - 1
     - 0 then 1, data laid out as for fills
     - 600 out
   * - ``mem_wb_data``
     - out
     - 256
     - line data
     - 600 out
   * - ``mem_wb_credit``
     - in
     - 1
     - returns one write-back credit
     - 600 in
   * - ``mem_wb_ack_valid``
     - in
     - 1
     - the write-back was translated and taken
     - 600 in
   * - ``mem_wb_ack_id``
     - in
     - 1
     - write-back entry index
     - 600 in
   * - ``mem_wb_ack_error``
     - in
     - 1
     - the write-back failed
     - 600 in

Credits
-------

Each link sends a transfer only with a credit. A pulse on a credit line returns
one. The memory-side translation unit runs on the same ``clk`` and ``rst_n``, so
both ends restart from these counts together.

.. list-table:: Credits
   :header-rows: 1
   :widths: 14 18 10 16 42

   * - Link
     - Held by
     - After reset
     - One credit buys
     - Returned when
   * - ``mem_rd``
     - the cache
     - 4
     - one request
     - the memory side has taken the request
   * - ``mem_fill``
     - the memory side
     - 4
     - one beat
     - the cache has freed the beat's place in its two-line fill buffer
   * - ``mem_wb``
     - the cache
     - 4
     - one beat
     - the memory side has taken the beat

A credit returned by a pulse in one cycle can be used from the next cycle on. The
credits of a fill return only after both of its beats have arrived, so the
memory side sends beat 1 with a credit that it already holds and never waits for
a credit pulse between the two beats of one fill. The cache sustains one fill
every two cycles only when the memory side sends a beat in the cycle after a
credit pulse. The cache returns each fill credit three cycles after its beat
when the two beats come back to back, the ports are idle and the victim is
clean.

Reads and fills
---------------

The cache sends one request for each miss entry, and reuses the id only after
that request's fill has ended. When several entries can send, the lowest id goes
first. The memory side answers every request with
exactly one fill of two beats under the request's id. The two beats of a fill
come in order, beat 0 then beat 1, with any gap between them, and the beats of
two fills are never interleaved. Fills may come in any order relative to the
requests. A fill is in error when either beat has ``mem_fill_error`` set, and the
cache then installs nothing and answers the waiting access with a memory-error
fault. A fill for an id without an outstanding request breaks the protocol, and
the cache's behaviour is then not specified.

Write-backs
-----------

The cache sends each write-back as two beats in order, beat 0 then beat 1, with
the same id and address on both, and never interleaves the beats of its two
write-back entries. The older entry sends first, and the beats go out back to
back as far as the credits allow. The memory side answers each write-back with one
acknowledgement after both beats. The cache reuses the id only after the
acknowledgement. An acknowledgement with ``mem_wb_ack_error`` frees the entry,
and the error is logged.

A read of a line whose write-back has not been acknowledged is sent only after
the acknowledgement, so memory always serves the read after the write. The
memory side must return credits and acknowledgements, and send fills, without
waiting for the cache to take anything on another link.

APB
===

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 48 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``apb_psel``
     - in
     - 1
     - select
     - 4,000 in
   * - ``apb_penable``
     - in
     - 1
     - access phase
     - 4,000 in
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
     - 4,000 in
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
     - 4,000 in
   * - ``apb_pwdata``
     - in
     - 32
     - write data
     - 4,000 in
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes of a write
     - 4,000 in
   * - ``apb_pprot``
     - in
     - 3
     - bit 0 privileged, bits 2:1 unread
     - 4,000 in
   * - ``apb_prdata``
     - out
     - 32
     - read data, zero on a read with an error, not defined on a write
     - 4,000 out
   * - ``apb_pready``
     - out
     - 1
     - the access completes
     - 4,000 out
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed and had no effect
     - 4,000 out

The completer follows APB4. Every access crosses into ``clk`` by a handshake, so
``apb_pready`` is low for a few cycles of the access phase. With the clocks at
900 and 100 MHz an access with at least one idle ``pclk`` cycle before it has
three wait states, one that directly follows another has four, and no access
has more than eight. A write changes only the bytes whose strobe is set.
All fields are in byte 0 or byte 1, so a write without ``pstrb[0]`` leaves
``CTRL`` and the clear bits of ``ERR_INFO`` alone.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Result
   * - address not in the register map
     - ``PSLVERR``, no effect
   * - write with ``pprot[0]`` at 0 (unprivileged)
     - ``PSLVERR``, no effect
   * - any access while the ``clk`` domain is in reset or initialising
     - ``PSLVERR`` at once, no effect
   * - access waiting for the ``clk`` domain when ``rst_n`` falls
     - its own answer if the ``clk`` side had already answered, otherwise
       ``PSLVERR``
   * - read without privilege
     - completes normally
   * - write to a read-only register or field
     - completes normally, no effect

Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Register
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - 0x00000001
     - enable, flush, PLB clear
   * - 0x004
     - ``STATUS``
     - 0x00000001
     - read only, state of the cache
   * - 0x008
     - ``ERR_INFO``
     - 0x00000000
     - first logged error and the count
   * - 0x00C
     - ``ERR_ADDR_LO``
     - 0x00000000
     - read only, line address bits 31:0 of the first error
   * - 0x010
     - ``ERR_ADDR_HI``
     - 0x00000000
     - read only, line address bits 63:32 of the first error
   * - 0x014
     - ``ID``
     - 0x56444310
     - read only, with ``PLB_ENTRIES`` at 16

The registers are in the ``clk`` domain and return to these values on ``rst_n``.
``presetn`` leaves them alone. ``STATUS`` is shown as read once the cache is
ready. Bits not listed below read 0 and ignore writes.

.. list-table:: ``CTRL`` (0x000)
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ENABLE``
     - rw
     - 1
     - 0 stops both ports taking requests. Accepted accesses, misses, fills,
       write-backs and walks go on.
   * - 1
     - ``FLUSH``
     - w1, r
     - 0
     - writing 1 starts a flush, reads 1 while it runs. A 1 written during a
       flush, or before ``STATUS.READY`` is set, is ignored, and does not
       clear the PLB either.
   * - 2
     - ``PLB_CLEAR``
     - w1
     - 0
     - writing 1 clears every PLB entry, reads 0

.. list-table:: ``STATUS`` (0x004)
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - 0
     - ``READY``
     - ro
     - reset over and tags initialised
   * - 1
     - ``FLUSH_BUSY``
     - ro
     - a flush runs, the same as ``CTRL.FLUSH``
   * - 2
     - ``WALK_PENDING``
     - ro
     - a walker request is outstanding
   * - 7:4
     - ``MISS_BUSY``
     - ro
     - bit ``i`` set while miss entry ``i`` is in use
   * - 9:8
     - ``WB_BUSY``
     - ro
     - bit ``j`` set while write-back entry ``j`` is in use

.. list-table:: ``ERR_INFO`` (0x008)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``VALID``
     - w1c
     - 0
     - an error is captured. Writing 1 clears ``VALID`` and ``COUNT``.
   * - 1
     - ``OVERFLOW``
     - w1c
     - 0
     - an error arrived while ``VALID`` was set
   * - 3:2
     - ``KIND``
     - ro
     - 0
     - 0 fill error, 1 write-back acknowledgement error, 2 tag parity
   * - 5:4
     - ``WAY``
     - ro
     - 0
     - failing way of a tag parity error, 0 for the other kinds
   * - 15:8
     - ``COUNT``
     - ro
     - 0
     - errors since ``VALID`` was last cleared, the first included,
       saturating at 255

The first error after ``VALID`` was cleared is captured in ``KIND``, ``WAY`` and
the two address registers. They keep their values when ``VALID`` is cleared, and
change only when the next error is captured. Every error adds one to ``COUNT``.
Several errors in one cycle each count and set ``OVERFLOW``, and the one
captured is the first of: fill, write-back acknowledgement, port 0 parity, port 1
parity, the parity check of a fill's or flush step's tag read. An error in the
cycle of a write that clears ``VALID`` is captured as a new first error. A tag
parity error is logged each time a port reads the failing entry, replays
included, and once for each tag read of a fill or flush step, for the
lowest-numbered failing way.

``ERR_ADDR_LO`` and ``ERR_ADDR_HI`` give the line byte address, bits 5:0 zero. For
a tag parity error it is the address that the failing entry names (its stored
tag and its set).

.. list-table:: ``ID`` (0x014)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Access
     - Meaning
   * - 7:0
     - ``ENTRIES``
     - ro
     - ``PLB_ENTRIES``
   * - 31:8
     - ``MAGIC``
     - ro
     - 0x564443 ("VDC" in ASCII)

Flush
-----

A flush clears the PLB in the cycle after the write. When ``FLUSH`` reads 0
again, every line that was valid when it was written, or installed by a miss
that was in flight then, is invalid. Every store answered before the write that
the flush found in a dirty line has reached memory (its write-back was
acknowledged, with an error logged if it failed). A dirty line that a fill
evicted during the flush, before the walk reached its set, is written back on
its own, and the flush also waits for the acknowledgement of every write-back
that is busy when the walk ends, so every store answered before the write has
reached memory. Lines installed by misses that started later may stay.
Accesses go on during the flush.

Resets at the ports
===================

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 22 42 36

   * - Ports
     - While ``rst_n`` and the tag initialisation last
     - While ``presetn`` lasts
   * - Load/store
     - ``ready`` and ``rsp_valid`` low
     - unaffected
   * - Walker and refill
     - ``plb_req_valid`` and ``plb_fill_ready`` low, refills not taken
     - unaffected
   * - Memory links
     - ``mem_rd_valid``, ``mem_wb_valid`` and ``mem_fill_credit`` low, all
       inputs ignored
     - unaffected
   * - APB
     - every access completes at once with ``PSLVERR``
     - ``apb_pready`` low, no access completes

The table holds from the internal reset, about two ``clk`` cycles after
``rst_n`` falls. Until then the block runs on, and responses, link transfers and
credits can still appear. The tag initialisation lasts 256 cycles, and ``ready``
rises about 260 ``clk`` cycles after ``rst_n`` rises. After ``rst_n`` accesses
accepted before it get no response, the PLB is empty, every line is invalid and the link credits are back
at their initial counts. After ``presetn`` alone the cache runs on with its
registers unchanged.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two ports on one word, in flight together
     - free order, with each store seen whole and disjoint bytes of two stores
       both kept (see `Order`_)
   * - Two ports on one word, one answered before the other was accepted
     - the answered one comes first
   * - One port's accesses to one word
     - in the order of acceptance
   * - Two ports on one bank in one cycle
     - one waits a cycle, which changes only timing
   * - A store and a fill of its set
     - the store lands in the line it hit before the fill starts (and in the
       write-back, if that line is the dirty victim), or waits and then looks
       up the set after the fill. No store is lost.
   * - A store miss and a later access to the same line
     - the later access waits for the fill, and then sees the store
   * - Two misses to one line
     - one read request, the second access waits and then hits, or misses
       again if the fill failed
   * - A miss and a write-back of its line
     - the read is sent after the write-back's acknowledgement, so the fill
       carries the written data. After an acknowledgement with an error the
       read is still sent.
   * - A miss with all miss entries in use
     - waits for any entry to be released
   * - A fill error and accesses waiting on that line
     - the parked access faults with kind 2, the waiting ones retry and send a
       new request
   * - Both ports missing the PLB in one cycle
     - port 0 asks the walker first, port 1 waits for that walk and then asks
       if it still misses, so one page costs one walk
   * - Two refills
     - one request is outstanding at a time, so two refills answer two
       requests, and each is written into its own entry. Where both match an
       access, the rights are ANDed.
   * - A refill and a PLB clear or flush
     - the clear wins, also when it falls in the cycle in which the refill is
       written. A request outstanding at the clear is stale, its refill is
       taken and discarded, and the access asks again.
   * - A refill without an outstanding request
     - taken and written into the next round-robin entry
   * - A PLB clear and accesses in flight
     - free: an access may use the entries as they were before the clear. An
       access accepted after the APB write completed sees the cleared PLB.
   * - A flush and traffic
     - accesses go on, with the guarantees of `Flush`_
   * - ``CTRL.ENABLE`` written 0 and new requests
     - requests presented during the APB write may or may not be taken. After
       the write completes, none is taken until ``ENABLE`` is 1 again.
   * - Two errors in one cycle, or an error and a clear of ``VALID``
     - see the ``ERR_INFO`` rules above
   * - APB during ``rst_n`` or the tag initialisation
     - ``PSLVERR`` at once, no effect. An access already waiting completes
       with its own answer if the ``clk`` side had answered it, otherwise with
       ``PSLVERR``, and whatever it wrote is reset anyway.
   * - APB during ``presetn``
     - nothing completes. An access cut by ``presetn`` may or may not have
       taken effect.
   * - An access in the first cycle after ``rst_n``
     - not taken, because ``ready`` is low until the initialisation ends. The
       first access taken is handled like any other, and misses the empty PLB.
   * - An APB access in the first cycle after ``presetn``
     - completes normally, possibly with more wait states while the handshake
       settles
   * - Both resets together
     - as each alone. The handshake starts clean on both sides.
