Chital-MTT interface
====================

Chital-MTT takes DMA requests on two request ports, checks each memory key
against its region, translates the page and answers on the response port of
the same side. This document gives everything that is visible at the ports and
registers. You can build a testbench or a driver from it alone.

Every transfer on a valid/ready interface happens on a rising edge of ``clk``
with both ``valid`` and ``ready`` high. A source holds ``valid`` and its data
until the transfer. Bit 0 is the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - core clock (1.111 ns) and core reset, active low, asserted
       asynchronously
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - 
     - APB clock (10 ns, asynchronous to ``clk``) and APB reset, active low
   * - ``txreq_valid``, ``txreq_ready``, ``txreq_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - transmit DMA requests
   * - ``rxreq_valid``, ``rxreq_ready``, ``rxreq_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - receive DMA requests
   * - ``txrsp_valid``, ``txrsp_ready``, ``txrsp_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - responses to transmit requests
   * - ``rxrsp_valid``, ``rxrsp_ready``, ``rxrsp_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - responses to receive requests
   * - ``ftin_data``, ``ftin_be``, ``ftin_side``
     - in
     - 512, 64, 24
     - ``clk``
     - host-DMA write bus, west side
   * - ``ftout_data``, ``ftout_be``, ``ftout_side``
     - out
     - 512, 64, 24
     - ``clk``
     - host-DMA write bus, east side
   * - ``axi_ar*``
     - out (``axi_arready`` in)
     - 91
     - ``clk``
     - AXI4 read address channel (see below)
   * - ``axi_r*``
     - in (``axi_rready`` out)
     - 266
     - ``clk``
     - AXI4 read data channel
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - fault event records
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - 47
     - ``pclk``
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 34
     - ``pclk``
     - APB completer signals
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - 18
     - 
     - scan control and chain inputs; hold all at 0 in functional mode
   * - ``scan_out[15:0]``
     - out
     - 16
     - 
     - chain outputs; 0 in functional mode until scan is stitched

The AXI read address channel holds ``axi_arvalid``, ``axi_arready``,
``axi_araddr[63:0]``, ``axi_arid[4:0]``, ``axi_arlen[7:0]``,
``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arcache[3:0]`` and
``axi_arprot[2:0]``. The read data channel holds ``axi_rvalid``,
``axi_rready``, ``axi_rdata[255:0]``, ``axi_rid[4:0]``, ``axi_rresp[1:0]`` and
``axi_rlast``.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - queue
     - queue number, 0 to 1023
   * - 17:10
     - key variant
     - low byte of the memory key, compared with the key entry's variant
   * - 41:18
     - key index
     - index of the key entry in the host's key table
   * - 105:42
     - virtual address
     - byte address of the first byte of the segment
   * - 125:106
     - length
     - bytes in the whole DMA segment; 0 is illegal
   * - 127:126
     - access
     - 0 local read, 1 local write, 2 remote read, 3 remote write

The memory key is bits 41:10, with the index in its upper 24 bits.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - queue
     - the request's queue
   * - 13:10
     - status
     - see the status codes
   * - 65:14
     - physical address
     - physical page from the translation, offset (11:0) from the request;
       0 unless the status is OK
   * - 85:66
     - length
     - bytes granted in this page: the smaller of the request's length and
       the bytes to the end of its 4 KiB page; 0 unless the status is OK
   * - 87:86
     - access
     - the request's access
   * - 95:88
     - attributes
     - the page's attributes from its table entry; 0 unless the status is OK

A segment that crosses a page boundary is granted up to the end of its first
page. The DMA engine asks again for the rest with a new request.

Status codes
------------

The checks are made in the order of the table, and the first that fails gives
the status. No physical address, length or attributes are returned with any
status other than OK.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - OK
     - every check passed and the page is mapped
   * - 1
     - LENGTH
     - the request's length is 0
   * - 2
     - VARIANT
     - the key variant differs from the key entry's
   * - 3
     - DOMAIN
     - the key entry's domain differs from the queue's, or the queue's domain
       is 0
   * - 4
     - RIGHTS
     - the key entry's rights lack the request's access
   * - 5
     - BOUNDS
     - bits 63:48 of the virtual address are not 0, the segment's last byte
       lies above 2^48 - 1, or a page of the segment lies outside the region
   * - 6
     - ABORTED
     - the request faulted and the driver aborted it

Codes 7 to 15 are not used. Status LENGTH is decided from the request alone,
before any key lookup. A key entry with valid 0 is a fault (cause 1) and is
judged after LENGTH and before VARIANT. Statuses 2 to 5 are decided on the key entry, whether it
came from the key cache or from a key walk, and always before any read of the
translation table. A request that fails them never causes a table read and
never faults.

Host memory structures
----------------------

The key table starts at the key table base (command ``SET_KEY_BASE``), one
32-byte line per key: entry ``i`` is at base + 32 x ``i``. Only bits 127:0 of
the line are used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - rights
     - bit 0 local read, bit 1 local write, bit 2 remote read, bit 3 remote
       write
   * - 4
     - valid
     - 0: the key is not mapped, and a request on it faults
   * - 7:5
     - 
     - ignored
   * - 15:8
     - variant
     - compared with the request's key variant
   * - 27:16
     - domain
     - protection domain; compared with the queue's domain
   * - 63:28
     - region start page
     - virtual page (address 47:12) of the region's first byte
   * - 87:64
     - region size
     - pages in the region; the region's pages are start to start + size - 1
   * - 127:88
     - table base page
     - physical page (address 51:12) of the region's translation table

Each region has a flat translation table. The entry of relative page ``r``
(the virtual page less the region start page) is 8 bytes at table base + 8 x
``r``, so a 32-byte line holds four entries and entry ``r`` sits at bits
64 x (``r`` mod 4) + 63 : 64 x (``r`` mod 4) of its line.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - 0: the page is not mapped, and a request on it faults
   * - 1
     - writable
     - 0: a write (access 1 or 3) to the page faults
   * - 7:2
     - 
     - ignored
   * - 15:8
     - attributes
     - returned in the response
   * - 23:16
     - 
     - ignored
   * - 63:24
     - physical page
     - physical address 51:12

A write that finds a valid entry that is not writable in the translation cache
is treated as a miss, and the entry is read again from host memory. A result
that would fault is always read from host memory, never taken from the line
buffer, and fills no cache. So a page that the driver has made writable before
a retry is seen as writable.

AXI read master
---------------

Each walk read is a single beat of 32 bytes: ``axi_arlen`` = 0, ``axi_arsize``
= 5, ``axi_arburst`` = 1 (INCR), and ``axi_araddr`` is aligned to 32 bytes.
``axi_arcache`` and ``axi_arprot`` come from the command ``SET_AXI_ATTR``
(reset values 0b0011 and 0b000). ``axi_arid`` is the walk slot number, from 0
to ``NUM_WALKS`` - 1, and no id is reused before its beat has returned.
Returns can come in any order. ``axi_rlast`` is ignored, as every burst is one
beat. A response other than OKAY (``axi_rresp`` not 0) is a bus error. The data
of such a beat is never used, and the request faults.

``axi_rready`` is high whenever the core is out of reset. The host interface
must be reset with ``rst_n``: a beat that returns after a core reset carries an
id that a new walk may already use.

A table walk whose line is held in the line buffer, and whose entry in that
line would not fault, issues no AXI read. Key walks always read their line.
The line buffer has 64 places. Each beat that returns with an OKAY response
for a walk that is not stale, key line or table line, is written into the
place that a round-robin pointer names, and the pointer then moves on to the
next place. It skips places whose lines walks are still reading. The place
that the pointer names holds no line, so no walk can find a line that is about
to be overwritten. A table line stays held until the pointer reaches its place
again, or until an invalidation command or ``FLUSH_LINES`` clears the line
buffer. While walks run one at a time, a table line is therefore held until 63
more lines have been read, and the buffer holds every table line among the 63
lines read last. A walk that finds its line held but its entry faulting reads
the line from host memory again, and the held copy is dropped.

Behaviour on a request
----------------------

Normal operation:

1. A request is accepted on its port. If its key is in the key cache and its
   page is in the translation cache, the response is valid on the sixth
   rising edge after the accepting edge (hit latency 6 cycles, when no
   earlier request of its queue is pending and no walk result or maintenance
   operation competes).
2. On a key or translation miss the request becomes the head of its queue's
   parked list, and a walk reads the key entry, then the table entry, from
   host memory. Later requests of that queue are parked behind it. When the
   walk returns, the caches are filled, the head is answered, and the parked
   requests are replayed in order.
3. If the walk finds the key or page invalid, a write to a page that is not
   writable, or a bus error, the head faults: one event is sent and the queue
   waits for the driver's resolution. Other queues keep flowing.

Sustained hits on both ports are translated at one request per cycle in total.
One port alone also takes a hit every cycle. With both ports busy, the ports
are served in turn.

Order rules
-----------

.. list-table::
   :header-rows: 1

   * - requests meet on
     - outcome
   * - one queue, on one port or both
     - processed and answered in arrival order, across both ports. Of two
       requests accepted on one edge, the TX request is the older. A
       response waits while an older response of its queue waits on the other
       port.
   * - different queues
     - the order is free. A queue that is blocked or faulted never delays
       another queue, except through shared capacity (the park store, the
       response queues and the walk slots).
   * - one key or one page, different queues
     - each request that misses starts its own walk; both are answered
       correctly and their order is free. Each walk fills the caches, and a
       page never sits in two ways.
   * - one key set (key index 7:0) or translation set
     - fills of the same set are serialised; each request gets its own key's
       entry and pages.
   * - an invalidation and traffic
     - see Invalidation
   * - a resolution and traffic
     - see Fault resolution

Faults and events
-----------------

A fault parks the queue's head and every later request of that queue until
the driver resolves it. One event is sent per fault. The event names the head's
park slot, which the resolution must quote.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - queue
     - the faulting request's queue
   * - 18:10
     - park slot
     - the head's park slot, 0 to 511
   * - 21:19
     - cause
     - 1 key entry invalid, 2 page entry invalid, 3 write to a page that is
       not writable, 4 bus error on the key read, 5 bus error on the table
       read
   * - 23:22
     - access
     - the request's access
   * - 55:24
     - memory key
     - the request's key (index and variant)
   * - 103:56
     - virtual address
     - the request's virtual address, bits 47:0
   * - 123:104
     - length
     - the request's length
   * - 127:124
     - fault tag
     - a number that the core gives each event, counting up modulo 16; the
       resolution must quote it

Events leave in the order of the faults. An event can leave before responses
of older requests of its queue that still wait at their port. While
``evt_ready`` is low, events wait in a queue of eight; while that queue is
full, walk results that fault wait, and other walk results and all hits go on.

The park store holds 512 requests in total, one slot each. While it is full,
both request ports hold their ``ready`` low; replays, walks and resolutions go
on, so the store drains once the driver resolves faults.

Fault resolution
----------------

The driver resolves a fault with command ``RESOLVE`` (queue, park slot,
fault tag, action).

- Retry: the head is looked up afresh, from the key cache onwards. It may hit,
  miss and walk again, or fault again with a new event.
- Abort: the head is answered with status ABORTED, and the rest of the queue is
  replayed in order.

A resolution whose queue is not faulted, whose park slot is not the queue's
head, or whose fault tag differs from that of the head's current fault, is
dropped and counted in ``DROPPED``. So a repeated resolution does not act on a
later fault of the same queue, whether the later fault is the same head
faulting again after a retry or a later request that took the freed slot.
The tag has 4 bits, so a repeated resolution that arrives after exactly a
multiple of 16 further events, for the same queue and slot, is not told
apart. The driver must therefore resolve each event once.

The head of a queue whose walk ends is answered within 40 cycles, counted
from the transfer of the walk's last beat to the transfer of the head's
response, with its response port ready and no other walk result waiting.
Requests, appends and replays of other queues do not lengthen it.

While a queue is replayed, new requests of that queue are appended behind the
replayed ones and keep their order. A replayed request that misses blocks the
queue again.

Invalidation
------------

``INV_KEY`` removes a key from the key cache. ``INV_XLATE`` removes every
cached translation of a key and keeps the key. If the key slot's generation
sweep is still pending and the command would move the slot's generation into
the other half of its range, ``INV_XLATE`` removes the key as well, so the
next request on it reads the key entry again. Each command, in the same
cycle:

- removes the cached entries, so that a request admitted after the command
  misses;
- clears the whole line buffer;
- marks every walk in progress or waiting as stale. A stale walk fills no
  cache and no line buffer line, and starts again from its key read, so that
  the key entry and its checks come from host memory afresh.

The command's status bit ``INV_BUSY`` stays high until every beat that was in
flight when the command was taken has returned. A read counts as in flight
from the cycle in which the walker picks it, so this includes up to two reads
that reach ``axi_arvalid`` only after the command was taken. Once the driver
reads ``INV_BUSY`` low, no response is based on an entry of that key read
before the invalidation, and no later read uses a table address taken from the
removed key. Requests admitted before the command may complete with the old
entries, and their order against the command is free.

``FLUSH_LINES`` clears the line buffer alone.

Registers
---------

The registers sit on ``pclk`` and are reached over APB with no wait states.
``apb_pslverr`` is high for an access to an address that is not in the table,
for a write to a read-only register, and for a write to ``CMD`` while
``CMD_BUSY`` is 1; such a write changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D54_0001
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bit 0 ``CMD_BUSY``, bit 1 ``ENABLED``, bit 2 ``SWEEP`` (the reset
       sweep), bit 3 ``INV_BUSY``, bit 4 ``PARK_FULL``
   * - 0x010
     - ``ARG0``
     - RW
     - 0
     - first command argument
   * - 0x014
     - ``ARG1``
     - RW
     - 0
     - second command argument
   * - 0x018
     - ``ARG2``
     - RW
     - 0
     - third command argument
   * - 0x01C
     - ``CMD``
     - RW
     - 0
     - bits 3:0 opcode; a write issues the command, a read returns the last
       opcode written
   * - 0x020
     - ``FAULTS``
     - RO
     - 0
     - events sent since the core reset, 16 bits, wrapping
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - resolutions dropped since the core reset, 16 bits, wrapping

``STATUS`` bits 1 to 4 and the counters are copies of core state, which is
refreshed at least once every 20 ``pclk`` cycles. ``CMD_BUSY`` is set by the write to
``CMD`` and falls only once the core has taken the command and a copy of core
state taken after it has arrived. So once you read ``CMD_BUSY`` low,
``STATUS`` and both counters show the command's effect. After a core reset
``ENABLED`` reads 0 and ``SWEEP`` reads 1 until the sweep ends.

Commands
--------

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - arguments
     - effect
   * - 0
     - ``NOP``
     - 
     - none
   * - 1
     - ``ENABLE``
     - ``ARG0`` bit 0
     - 1 opens both request ports, 0 closes them (ready held low)
   * - 2
     - ``SET_DOMAIN``
     - ``ARG0`` 9:0 queue, ``ARG1`` 11:0 domain
     - sets the queue's protection domain; requests admitted after it are
       checked against the new domain, and requests admitted before it may be
       checked against either domain
   * - 3
     - ``SET_KEY_BASE``
     - ``ARG0`` address 31:0, ``ARG1`` address 63:32
     - sets the key table base; bits 4:0 are ignored. It leaves cached keys
       and key reads in progress alone, so send it only while no key is
       cached or being read (after a core reset, or once every key in use has
       been invalidated and no request is in flight)
   * - 4
     - ``SET_AXI_ATTR``
     - ``ARG0`` 3:0 ``arcache``, 6:4 ``arprot``
     - sets the attributes of every later read
   * - 5
     - ``INV_KEY``
     - ``ARG0`` 23:0 key index
     - see Invalidation
   * - 6
     - ``INV_XLATE``
     - ``ARG0`` 23:0 key index
     - see Invalidation
   * - 7
     - ``FLUSH_LINES``
     - 
     - clears the line buffer
   * - 8
     - ``RESOLVE``
     - ``ARG0`` 9:0 queue, ``ARG1`` 8:0 park slot, ``ARG2`` bit 0 action
       (0 retry, 1 abort), ``ARG2`` 7:4 fault tag
     - see Fault resolution

Opcodes 9 to 15 do nothing. The core takes commands in the order written.

Feedthrough
-----------

``ftout_data``, ``ftout_be`` and ``ftout_side`` equal ``ftin_data``,
``ftin_be`` and ``ftin_side`` of exactly two ``clk`` edges earlier.
``ftin_side[0]`` is the write-valid bit. Data and byte enables are captured
only when it is 1, so their value on ``ftout`` is meaningful only where
``ftout_side[0]`` is 1 and otherwise holds the last valid beat. The sideband is
captured on every edge. A core reset clears the sideband of both stages, so
``ftout_side[0]`` is 0 for two edges after it. Data and byte enables are not
reset, and after a core reset ``ftout_data`` can show a beat whose write-valid
bit the reset cleared.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - the core returns to idle: every request in flight, parked request,
       walk, queued response and event is dropped, and the core
       configuration (enable, domains, key table base, AXI attributes) is
       cleared. The core then sweeps its cache tags and order state in 512
       operations. The sweep starts when the core reset synchroniser
       releases, on the second rising edge of ``clk`` after ``rst_n`` rises,
       and ``SWEEP`` reads 1 for its 517 cycles. Both request ports hold
       ``ready`` low until the sweep has ended and the driver has sent
       ``ENABLE``. A command written during the reset or the sweep waits and
       is taken when the sweep ends. With ``ENABLE`` sent earlier, the request
       ports can first accept on the 520th edge after the release. The APB
       side keeps its registers; a command in flight is finished or dropped,
       never repeated.
   * - ``presetn`` alone
     - the APB registers return to their reset values and the command code
       to ``NOP``. The core keeps running and serving requests, and takes no
       command while ``presetn`` is low. A command that was in flight is
       taken at most once.
   * - both
     - as each alone

While its reset is low, or until its synchroniser has released it, no port
accepts a transfer: the request ports hold ``ready`` low, the response and
event ports and ``axi_arvalid`` are low, and ``apb_pready`` is low. This holds
from the first edge after the reset is asserted, since the handshake signals
are gated by the asynchronously asserted reset. The first access on any port
in the first cycle after its reset ends is served normally, except that the
first APB access after ``presetn`` rises may see wait states until the
synchroniser has released the APB side.

Each reset pin passes through a synchroniser on its own clock, which releases
the reset on the second rising edge of that clock after the pin rises. With
``test_mode`` = 1 both reset synchronisers pass their reset straight through,
so that a tester controls both resets directly. The core and the APB side then
leave reset as soon as the pin rises, two edges earlier than in functional
mode.

Limits of the design
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - queues
     - 1,024
   * - key cache
     - 512 entries, two-way
   * - translation cache
     - 1,024 entries, four-way
   * - parked requests
     - 512
   * - walks in flight
     - ``NUM_WALKS``
   * - line buffer
     - 64 table lines
   * - event queue
     - 8 records
