Chital-MTT specification
========================

Chital-MTT checks and translates the memory keys of the DMA requests of the
SmartNIC. A request names a queue, a memory key, a virtual address, a length
and an access. The block looks the key up in a two-way key cache, checks the
request against the key's domain, rights and region, and translates the page
through a four-way translation cache. On a miss the walker reads the key entry
and then the page's table entry from host memory over an AXI4 read master. A
request whose key or page proves invalid is parked, with every later request
of its queue, until the driver resolves the fault over APB. One block serves
all 1,024 queues. It is closed flat in ASAP7 at 900 MHz with 19 SRAM macros.

All work passes through one pipeline that admits one operation a cycle. Port
requests, walk results, replays of parked requests and maintenance commands
share it, and every decision about a queue is taken in one stage, CMT. The
order rules follow from the pipeline order. The one hazard is the
read-modify-write of the per-queue order state, which CMT corrects with a
bypass of the five newest writes. CMT never stalls, because the arbiter admits
an operation only when everything that CMT might need for it is reserved.
Around the pipeline sit the park store with its per-queue lists, the replay
unit, the walker with ``NUM_WALKS`` = 8 walk slots and a line buffer of 64
table lines, the event queue, a response queue per port, the APB block on its
own clock, and two register stages for the 600-bit host-DMA write bus.

You find the ports and registers in the interface document, and what you must
provide around the block in the integration notes. Figures that rest
on the typical-only Liberty of the SRAM macros are marked as estimates.

Units
-----

Macros, clock gates and synchronisers are reached only through the wrappers
``mtt_sram_1rw``, ``mtt_rf_1r1w``, ``mtt_clock_gate``, ``mtt_sync`` and
``mtt_reset_sync``.

====================  ===================================================  ===================================
unit                  function                                             main storage
====================  ===================================================  ===================================
``mtt_req_in`` (x2)   skid buffer on a request port                        2 entries of 128 bits
``mtt_arbiter``       admission, port order, credits, holes, reset sweep   KC register, credits, order flags
``mtt_key_cache``     two-way key lookup and fill, generations             2 fakeram7_256x32, 2 fakeram_256x128
``mtt_check``         key checks, relative pages, granted length           TC register
``mtt_xlate_cache``   four-way translation lookup and fill, bounds         4 fakeram7_256x34, 4 fakeram_256x64
``mtt_order``         CMT stage, order state and bypass, fault tags        4 fakeregfile_128x64, 512 x 4 tags
``mtt_park``          park store, write buffer, links, free-slot pool      2 fakeram_256x128, 512 x 9 links
``mtt_replay``        result holder, resolution heads, list replay         pending and deferred masks
``mtt_walker``        walk slots, AXI read master, line buffer, decode     8 slots, fakeram7_64x256
``mtt_event``         event queue and its credits, ``FAULTS``              8 entries of 128 bits
``mtt_rsp_out`` (x2)  response queue with the cross-port order rule        8 slots of 96 bits
``mtt_apb``           APB registers and command issue on ``pclk``          ``ARG0`` to ``ARG2``, copies
``mtt_cdc``           command and status crossing                          held command, status hold
``mtt_feedthrough``   two register stages for the write bus                2 x 600 flops
====================  ===================================================  ===================================

Hit pipeline
------------

Every operation carries its kind, the request word, the port, a park slot and
a 90-bit auxiliary field from ARB to CMT. Each stage has a valid bit that is
clocked on every edge and a payload register behind a clock gate that the
incoming valid opens.

=====  =====  ==================================================================
cycle  stage  work
=====  =====  ==================================================================
1      ARB    Choose the operation. Read both key tags and entries at set = key
              index 7:0. Read the order bank of queue 1:0 at row queue 8:2.
2      KC     Two tag compares and the 128-bit way select. Choose the key fill
              way and generation. Pick the order half (queue 9). Add virtual
              address and length less one.
3      CHK    Length, key valid, variant, domain and rights checks. Subtract the
              region start page from the first and last page (37 bits).
              Granted length. Translation set = relative page 7:0 XOR key slot
              7:0, and the translation read. Read of the slot's link.
              Key-cache hole write.
4      TC     Four tag compares and the 64-bit way select in the read cycle. A
              write that hits an entry that is not writable counts as a miss.
              Bounds check, status ranking, table line address, translation
              fill way, bypass select for the order word, link correction.
5      CMT    Order decision. Park and link writes, slot free, walk request,
              response or event record, replay notices. Translation hole
              write. The order word is written on the next edge.
6      OUT    The response queue's offer register drives ``txrsp_valid`` or
              ``rxrsp_valid``.
=====  =====  ==================================================================

The request is registered in its skid buffer on the accepting edge and can
enter ARB in the next cycle, which gives the hit latency of 6 cycles that the
interface document states. The limit is 7 cycles, which leaves room for one
more stage if timing calls for it. Hits on both ports sustain one operation a
cycle with no bubble, whatever the walker is doing. When both port heads are
admissible, the ports take turns.

The arbiter takes, in this order: the reset sweep (alone while it runs), a
held walk result, an invalidation (which holds back everything below it until
the pipeline has drained), a replayed request, a list fetch, ``SET_DOMAIN``,
``RESOLVE``, a sweep step that has waited 7 cycles, the two ports in turn, and
a sweep step in an otherwise idle cycle. A cycle kept free as a hole admits
nothing. The choice is flat. Each candidate is gated by the OR of the
candidates above it, and the admitted request word is an AND-OR of the
one-hot choices, because it addresses the key and order macros in the same
cycle. The flags that head the choice are registers. These are the reset
sweep state, the credit flags of both response ports and the port order
flags.

Ports
-----

Request ports
~~~~~~~~~~~~~

Each request port has a skid buffer of two entries, the head and the second
entry. A request is registered on the accepting edge, and the port's
``ready`` is a register that falls when both entries will be full. Both ports
close while the core is not enabled, during the reset sweep and while the park
store is full.

Requests of one queue keep their arrival order across both ports. The arbiter
keeps four registered flags, one for each pair of a TX entry and an RX entry,
that tell which of the two arrived first. An entry that stays keeps its flags
when it moves from second to head. A new arrival is younger than every entry
that stays, and of two arrivals on one edge the TX request is the older. A
port's head waits while the head or the second entry of the other port holds
an older request of its queue, even when that request still waits for its
credits. Each check is then one queue compare and one flag.

Response queues
~~~~~~~~~~~~~~~

Each response port has eight slots of 96 bits. CMT writes a response into the
first empty slot, and the response stays there until it leaves the port. On
arrival it records the slots of both ports that hold older responses of its
queue, in two 8-bit masks, and the slots of its own port that hold older
responses of any queue, in an 8-bit age row. A bit clears when the response in
that slot leaves.

The port offers the oldest response whose two masks are clear and holds the
offer until the transfer. ``txrsp_valid`` and ``rxrsp_valid`` come from a
register, and the response word is an AND-OR of the slots, selected by a
one-hot register of the offered slot. Each queue also sees the other port's
offered slot and dequeue. The next offer is chosen from registers for four
cases, the port's own offer staying or leaving and the other port's offer
staying or leaving, and in each case a mask bit that names a leaving offer
counts as clear. The two ``ready`` inputs only select one of the four at the
end. A response held back only by the other port's offer can thus be offered
on the edge on which that offer leaves. A new response goes straight to the
offer register of an idle port, or of one whose offer leaves, when no held
response can be offered and no older response of its queue stays past that
edge. This keeps the hit latency at 6 cycles.

Responses of one queue therefore leave in arrival order across both ports, at
most one a cycle, and one queue alternating between the ports reaches that
rate. A response waits while an older response of its queue waits on the
other port. Responses of different queues can leave a port out of arrival
order, because a later response of another queue passes one that waits.

Memories
--------

Every macro sits behind ``mtt_sram_1rw`` or ``mtt_rf_1r1w``, which picks the
kit macro by its size. The project's models of fakeram7_64x256 and
fakeregfile_128x64 follow their LEF and Liberty, and the register file returns
the old word when a read and a write meet on one edge. No unit relies on a
read output held past the next edge.

===================  ==================  =====  ===========================================================================
use                  macro               count  word layout
===================  ==================  =====  ===========================================================================
key tags             fakeram7_256x32     2      24 valid, 23:8 key index 23:8, 7:0 generation, 31:25 unused
key entries          fakeram_256x128     2      host key line 127:0 as read (interface document, Host memory structures)
translation tags     fakeram7_256x34     4      33 valid, 32:24 key slot, 23:16 generation, 15:0 relative page 23:8
translation entries  fakeram_256x64      4      39:0 physical page, 47:40 attributes, 48 writable, 63:49 zero
line buffer          fakeram7_64x256     1      one returned beat of 32 bytes, four table entries of 64 bits
park store           fakeram_256x128     2      117:0 request bits 127:10, 118 port (1 for RX), 127:119 zero
order state          fakeregfile_128x64  4      two queue words a row, 31:0 for queue 9 = 0, 63:32 for queue 9 = 1
===================  ==================  =====  ===========================================================================

A key slot is the way times 256 plus the set, 9 bits. Park slot bit 8 selects
the park macro. Each 32-bit order word holds the domain in 11:0, the state in
13:12 (``OPEN`` 0, ``BLOCKED`` 1, ``FAULTED`` 2, ``REPLAY`` 3), the head slot in
22:14 and the tail slot in 31:23.

In the kit's Liberty, which has only a typical view, every macro has 218 ps
from clock to output and 50 ps of setup and hold (estimates). The constraints
derate the macros by a further 10% on top of the 5% of the whole block.

Caches
------

A key lookup hits when a way of the set holds a valid tag with the request's
key index 23:8. The hit gives the key slot and its generation. A translation
lookup hits when a way holds a valid tag with the same key slot, generation
and relative page 23:8. Binding each translation to a key slot and that slot's
8-bit generation lets one tag write retire every translation of a key.

Fill rule
~~~~~~~~~

The caches are single-ported. A fill reads its set in the cycle in which its
operation would read it anyway, takes its way and the current generation from
that read, and writes two cycles later in a hole that the arbiter keeps free.
An operation that needs a hole (a walk result, an invalidation or a sweep
step) admitted in cycle t blocks admission in cycle t+2. The key cache then
sees no read in ARB in cycle t+2, and the key write takes place while the
operation sits in CHK. In t+4 no operation sits in CHK to read the translation
cache, and the translation write takes place while the operation sits in CMT.
Hole-needing operations are at least three cycles apart, which the walker and
the arbiter both ensure. A fill therefore reads its set only after the
previous fill has written it. A page never sits in two ways, and two keys
never share a slot generation.

A key fill reuses the way that already holds the key, without a new
generation. Otherwise it takes an invalid way, else the way named by a toggle,
and increments that slot's generation. A way whose next generation would cross
into the other half while its slot waits for a sweep or is in the running pass
is skipped, and if both are skipped the key is not filled and the later
translation fill is dropped. A translation fill takes the
page's own way, else the first invalid way, else the way of a 2-bit turn
counter. A table result reads its key set again in its own ARB cycle and
fills only if its key slot's tag still holds the same key and generation.

Generations and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

Each key slot has two flags in flops. ``need`` is set when a fill or an
``INV_XLATE`` moves the slot's generation across 127 to 128 or 255 to 0. When
no pass runs and any ``need`` is set, a pass starts, copying every ``need``
into ``in_pass`` and clearing ``need``. The pass issues 256 sweep operations,
one per translation set. Each reads the four tags in CHK, clears in TC every
valid way whose key slot has ``in_pass`` set, and writes in its CMT hole. The
pass ends five cycles after its last step.

A generation step that would cross a half is blocked while ``need`` or
``in_pass`` is set for its slot. The key cache reads the flags of the set's
two slots in KC, beside the macro access. Every translation that carried a
generation value is thus cleared before the value comes round again. The sweep
clears all translations of a swept slot, which loses at most the few filled
since the crossing. A pass takes at most about 2,048 cycles under saturated
hits.

Invalidation
~~~~~~~~~~~~

``INV_KEY`` and ``INV_XLATE`` first drain the pipeline. The arbiter admits
nothing else, apart from a held walk result, until KC to CMT and the result
holder are empty. While the command waits, the replay unit takes no new walk
result, and a held result waits only for holes and spacing, which bounds the
drain. The arbiter then admits the invalidation in cycle t, pulses the
walker's ``invalidate`` in t+1, keeps t+1 and t+2 free, writes the key tag in
t+2 and admits the next operation in t+3. The last walk request before the
command comes from CMT in t-1 and reaches the walker's input register on the
edge that ends t, one edge before the pulse. Every walk requested before the
command is then marked stale, and every request admitted after it reads the
new tag. An invalidation costs about 7 cycles.

``INV_KEY`` clears the tag's valid bit and keeps the generation, which the
next fill of the slot increments. ``INV_XLATE`` increments the generation and
keeps the key. If that step would cross into the other half of the
generation range while the slot waits for a sweep or is in the running pass,
it clears the valid bit instead. An invalidation therefore does not wait, and
the key is then read again on its next use.

Order state, park store and replay
----------------------------------

Order state
~~~~~~~~~~~

Every operation that names a queue reads its order word in ARB and decides
in CMT four cycles later. Its new word, changed or not, enters a write history
of five entries at the end of CMT, and the register file is written from the
newest entry on the next edge. The late decision thus reaches only the
history register. For a read in cycle t, the file does not yet show the
words of the operations in CMT from t-1 to t+3. The word of t-1 is written on
the read edge itself, and the register file returns the old word on such a
collision. In TC the operation's queue is compared with the queue in CMT and
with the four newest history entries, and the result is registered as a
one-hot select of 5 bits. In CMT the select picks the newest matching write,
or the word read when none matches. The loop that must close in one cycle is
history word 0, AND-OR select, decision, next word, history word 0.

CHK uses the domain from the word read in ARB without the bypass. A
``SET_DOMAIN`` therefore keeps the five cycles after it free of admissions,
since its word reaches the register file on the edge after CMT, and the first
operation admitted after the holes reads the new domain.

CMT acts on each kind of operation as follows, with the state S, head H and
tail T taken after the bypass.

==============  ===================================  ===========================================================================
operation       condition                            action
==============  ===================================  ===========================================================================
port request    S = ``OPEN``, complete               Answer it (data or error status) and free its slot.
port request    S = ``OPEN``, miss                   Park it as head and tail, ``BLOCKED``. Request a key walk, or a table walk
                                                     with the cached key entry, or set the deferred bit if no slot is free.
port request    S not ``OPEN``                       Park it behind T as the new tail. Tail notice if S = ``REPLAY``.
replay of p     S = ``REPLAY``, H = p                Answer and advance if complete. On a miss, ``BLOCKED``, walk or deferred
                                                     bit, stop notice.
replay of p     S = ``REPLAY``, H not p              Stop and pending notices. The list restarts from its head.
replay of p     S not ``REPLAY``                     Drop the copy. The request stays listed.
key result      S = ``BLOCKED``, H = its head        On a fault, ``FAULTED``, one event, release the walk. On a failed check,
                                                     answer the error, advance, release. Else continue with the table read.
table result    S = ``BLOCKED``, H = its head        On a fault with the checks passing, ``FAULTED`` and one event. Else answer
                                                     (error if the checks, run again with the current domain, fail), advance.
resolution      S = ``FAULTED``, H = slot, same tag  A retry makes it ``REPLAY`` with a pending notice. An abort answers
                                                     ``ABORTED`` and advances. Any other resolution counts in ``DROPPED``.
fetch           S = ``REPLAY``                       Start notice with H and T.
fetch           S = ``BLOCKED``, deferred            ``REPLAY`` and a start notice with H and T.
fetch           other states                         A failed start.
``SET_DOMAIN``  any                                  Write the domain field.
==============  ===================================  ===========================================================================

To advance from slot p, CMT frees p. If p is the tail the list is empty and
the queue is ``OPEN``, with a stop notice if it was ``REPLAY``. Otherwise H
becomes the link of p and the queue is ``REPLAY``, with a tail notice if it
was already ``REPLAY`` and a pending notice if not. The link of p is read in
CHK. TC and then CMT each correct it with the link write that CMT made in the
cycle before. A walk
result whose queue is not in the state that expects it is dropped, and a key
result then also releases its walk slot.

Park store
~~~~~~~~~~

Each parked request takes one slot of the two fakeram_256x128 macros, and its
next-slot link sits apart in a 512 x 9 flop array. An append writes the
request into its own slot and the new link into the old tail's link flop. A
link write from CMT is registered and applied one edge later, and both link
read ports (for CMT and for the replay unit) forward that pending write. The
port for CMT takes the slot from KC and registers two one-hot decodes of it,
32 groups and 16 entries, so that the read in CHK is two AND-OR levels
instead of a 512:1 select.

Writes pass through a five-entry write buffer. Reads have priority on the
macro ports, the oldest buffered write drains in a cycle in which its macro is
not read, and a read takes the newest buffered write of its slot. A port
request takes a write-buffer credit at admission (see Credits).

Free slots are kept in a 512-bit map and an eight-entry ready list. A slot
freed at CMT is registered and goes on the next edge to the ready list if it
has room and otherwise to the map. A two-step picker refills the ready list,
choosing a group of 16 from a summary one edge old and then the first free
slot of that group in the current map. An empty pool sets ``PARK_FULL`` and
closes both request ports. The count behind ``PARK_FULL`` takes a freed slot
from the same register, on the edge on which the slot enters the pool.

Replay and the tail hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replay unit reads the park store for the head of a walk result, then the
head named by a waiting ``RESOLVE``, then the list being replayed. It replays
one queue at a time. A queue that becomes ``REPLAY`` sets its bit in a
1,024-bit pending mask. The unit fetches the picked queue, and the start
notice gives it the head and newest tail from the order word. It then reads
the slot at its cursor with that slot's link and sends each request through a
three-entry queue to the arbiter. It never reads past the newest tail that CMT
has given it. CMT hands over the tail on every append to a ``REPLAY`` queue
and on every head advance. When a new tail arrives while the unit waits at the
old one, it resumes through the link of the old tail. A hand-over that does
not change the tail is ignored, and the link flop of a released slot is not
read. A stop notice for the replayed queue flushes the unit's queue of
replayed requests.

Deferred walks
~~~~~~~~~~~~~~

The walker has no queue of waiting walks. A miss that finds no free walk slot
sets its queue's bit in a 1,024-bit deferred mask in the replay unit, and the
queue stays ``BLOCKED`` with its head parked. The mask is scanned only while
the walker reports a free slot. A fetch then turns the queue to ``REPLAY`` and
its head is replayed. It hits, requests its walk, or sets its bit again if
another miss took the slot first. This cannot deadlock, because a deferred
queue has no walk in flight and nothing else changes its state. There is no
fairness reservation, and a deferred queue can wait while new misses keep
taking every freed slot.

Fetch scan
~~~~~~~~~~

The pending and deferred masks are scanned in two steps. The unit registers
the 32-bit words of one group of both masks with the group's number, and in
the next cycle it finds the first set bit of those words, counting deferred
bits only while the walker reports a free slot. A pick registers the fetch,
and the picked bit is cleared one edge later from a register. A bit is never
picked twice, because the next pick waits for the start notice of this fetch,
at least six cycles later. The scan stays on a group with a set bit while the
unit replays a list or waits for a fetch, and moves to the next group after a
pick. A group without a set bit is left for the group of a new pending or
deferred notice, if one has arrived, and otherwise for the next group.

Credits
~~~~~~~

Every operation holds the entries that CMT might need for it until CMT. The
arbiter admits a port request, a replay or a resolution only with its entries
free and reserves them in ARB. A walk result reserves its entries when the
replay unit takes it into the holder, so the held result waits in ARB only
for holes and spacing. A result whose entries are not free is refused and
stays in the walker (see Decode). Walk results need no walk slot.

===============  ========================  ================================================================  ============================
operation        held from                 entries held until CMT                                            returned early
===============  ========================  ================================================================  ============================
port request     ARB                       a response entry on its port, a park slot, a write-buffer credit  at CMT if not parked
replay           ARB                       a response entry on its port
walk result      the take into the holder  a response entry on the head's port, an event entry if it faults  the event entry if none sent
resolution       ARB                       a response entry on the head's port
all other kinds                            nothing
===============  ========================  ================================================================  ============================

A write-buffer credit otherwise returns when its entry drains. Each response
port has eight credits, which come back at CMT when no response is enqueued
and otherwise when the response leaves the port. Both kinds of return are
registered before they are counted, and a credit returned in cycle t can
therefore be taken in t+2. A port's count can lose one entry to an admission
and one to a walk result in the same cycle. It keeps three registered flags,
each set from the count left after that cycle's takes, and the ARB choice
reads only these flags.

=================  =========================================  ===========================================================
flag               high when                                  read by
=================  =========================================  ===========================================================
``credit_ok``      two or more entries free, or one and no    the ARB choice of port requests, replays and resolutions
                   claim
``result_credit``  two or more entries free, or one and a     the replay unit's take (``result_ready``)
                   claim
``response_free``  one or more entries free                   the walker's decode pick
=================  =========================================  ===========================================================

A port's claim flag (``claim``) is high from the cycle in which the walker
offers a result of that port until a result of that port is taken, and an
invalidation clears it. The walker announces each result a cycle before the
offer (``result_next_valid``, ``result_next_port``), which lets the flags hold
the claim in the offer cycle. The last free entry of a port thus goes to its
walk results while one is offered, and otherwise to the admissions. Walk
results keep their rank above the other operations, and hits cannot starve
them. With the park store full, both request ports wait while replays, walks
and resolutions go on, and the store drains once the driver resolves faults.

Walker
------

Slots
~~~~~

Each slot holds its state, kind, stale flag, queue, head slot, head port,
access, key index and entry, key slot and generation, line address and line
buffer index. Only the state and the stale flag are reset. CMT starts a walk
in the lowest free slot with op 0 (key walk) or op 1 (table walk with the
cached key entry), which carries the head's port as ``req_port``. It
continues a key walk with op 2 and releases a slot with op 3. The request is
registered at the walker's input, and the walker acts on it one cycle after
CMT.

``slot_free`` is a register. It is high when a slot stays free after the
request in the input register has taken its slot, and when a new walk request
enters that register on the same edge, it needs two such slots. A walk
requested in CMT while ``slot_free`` is high therefore always finds a slot,
and a slot freed on an edge counts one cycle later.

=================  ===========================================  =================================================================
state              meaning                                      left by
=================  ===========================================  =================================================================
``FREE``           unused                                       op 0 to ``WAIT_READ``, op 1 to ``LOOKUP``
``LOOKUP``         table walk in the line tag lookup            hit to ``READY``, miss to ``WAIT_READ``
``WAIT_READ``      wants an AXI read of its key or table line   pick for AR to ``OUTSTANDING``
``OUTSTANDING``    picked, beat not yet back                    beat to ``READY``, stale to ``WAIT_READ``
``READY``          line in the buffer, or a bus error noted     decode pick to ``RESULT``
``RESULT``         in decode, or offered                        key taken to ``WAIT_CONTINUE``, table taken to ``FREE``,
                                                                withdrawn to ``READY``, faulting buffer entry to ``WAIT_READ``
``WAIT_CONTINUE``  key result taken, faulting or not, waits     op 2 to ``LOOKUP``, op 3 to ``FREE``
                   for CMT
=================  ===========================================  =================================================================

A key walk's result goes through the checks with its head. When they pass, CMT
sends op 2 with the key entry, new key slot, generation and line address, and
the same slot reads the table. The final result carries both entries, and the
head cannot miss again. For a key result that faults, fails its checks or is
dropped, CMT sends op 3. A table walk's slot is freed when its result is
taken, and CMT sends no op for it. Each slot is thus freed once per walk.

AR issue
~~~~~~~~

Reads leave through three registers. The pick stage takes one ``WAIT_READ``
slot a cycle in round-robin order, the fetch stage selects its line fields,
and the address stage drives the channel. A key line address is the key table
base plus 32 times the index, formed as a carry-select sum. The low 12 bits
are added in the fetch stage, the next 12 with both carry-ins in the address
stage, and the upper 35 bits select between a copy of the base and a copy
plus one, both loaded on every edge. ``axi_arid`` is the slot
number, and an id is free again only when its slot's beat is back.
``axi_arready`` reaches only the stage enables, and one read a cycle is
sustained.

Return path
~~~~~~~~~~~

Every beat is registered once (256 data bits, id, error), and in the next
cycle it is written into the line buffer at the current victim line. The beat
is kept only if its id belongs to an ``OUTSTANDING`` slot that is not stale
and the response was OKAY. Only then does the victim pointer advance, the slot
become ``READY`` with that line and, for a table line, the line's tag take the
address. A stale, failed or unexpected beat lands in a victim line that has no
valid tag and no reader, and fills nothing. A failed slot goes to ``READY``
with its bus error and decodes no data. The 256 data bits reach one register,
one macro and the decode selector, never the slots.

Line reuse
~~~~~~~~~~

The 64 line addresses and their valid bits are flops. A table walk compares
its line address with all 64 tags, takes the first match that is not the
victim, and checks the victim again in a third cycle. A hit skips the AXI
read. Key reads do not look up. The victim pointer moves round-robin at each
kept beat and skips lines that a ``READY`` or ``RESULT`` slot reads or that
were pinned on the last two edges, at most ``NUM_WALKS`` + 4 of the 64. A line
loses its tag as soon as it becomes the victim, so that no lookup can hit a
line about to be overwritten.

Decode
~~~~~~

The decode stage picks in round-robin order a ``READY`` slot whose port has a
response entry free (``response_free``), reads its line when no beat is being
written, extracts and checks the entry, and registers the result with its
fault cause and port (``result_port``). The other ``READY`` slots wait,
because their results could not be taken and would hold up those of the
other port. An entry from a line-buffer hit that would fault is not offered.
Its slot reads the line from memory instead and the line's tag is cleared. A
faulting result is always read from memory.

The replay unit takes a result (``result_ready``) into its one-entry holder
when the holder is empty, no invalidation waits, the result's port has an
entry for it (``result_credit``) and, if the result faults, an event entry is
free. It reserves both entries on the take, reads the head's park slot in the
same cycle and offers result and head to the arbiter two cycles later. A
refused result is withdrawn when another slot waits behind it and offered
again later, so a result that waits for a response or event entry does not
block the results behind it. A decode read starts only when the result
register is empty, which spaces results three cycles apart. Without
contention a table hit is offered about 8 cycles after CMT requests it, and a
returned beat 5 cycles after ``axi_rvalid``.

Stale walks and ``INV_BUSY``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the ``invalidate`` pulse every line tag is cleared and the lookup and
decode stages are emptied. A slot in ``LOOKUP``, ``WAIT_READ``, ``READY`` or
``RESULT``, and a walk started from the input register on that edge, return
at once to ``WAIT_READ`` of the key line and drop key entry and line address.
A slot in
``OUTSTANDING`` or ``WAIT_CONTINUE`` is marked stale, discards its beat or
refuses its op 2, and then restarts from its key read unless op 3 frees it.
The key entry and its checks thus come from host memory afresh.

``inv_busy`` is the OR over all slots of stale and ``OUTSTANDING``, taken from
flops. It is high from the cycle after the pulse until the last beat that was
due at the invalidation has been registered, and a slot picked for AR but not
yet handshaken counts as outstanding. ``FLUSH_LINES`` clears the line tags
only.

Faults, events and the fault tag
--------------------------------

The checks run in the order that the interface document gives for the status
codes. A key result that faults makes its head ``FAULTED`` before any check. A
table result whose checks fail when run again, because the queue's domain
changed since the key result, answers the head with that status and returns
its event entry, since the checks come before the page entry.

CMT writes the event record (the interface document, section Faults and
events) into the eight-entry event queue, whose entry was reserved when the
result entered the holder. ``FAULTS`` counts each event from a register one
cycle after it leaves the port, which keeps ``evt_ready`` off the counter.

The fault tag is a 4-bit counter in CMT that resets to 0, goes into bits
127:124 of each event and advances after it. The tag is also written into a
512 x 4 flop array at the head's park slot. That write is registered and
applied one edge later, which keeps the late event decision off the 512 write
enables. A ``RESOLVE`` reads the array with its slot in TC, forwarding the
pending write and an event raised in CMT in the same cycle, and CMT compares
the tag read with the quoted one. The array needs no reset, since a head
becomes ``FAULTED`` only through an event, which writes its tag first.

The replay unit reads the head that a waiting ``RESOLVE`` names, the arbiter
admits the resolution with that head's port, and the command is acknowledged
on admission. A resolution acts only if its queue is ``FAULTED``, its slot is
the head and its tag equals the stored one. Any other resolution is noted in a
register and counted in ``DROPPED`` one cycle after its CMT.

Control
-------

APB block
~~~~~~~~~

The registers sit on ``pclk`` in ``mtt_apb``. ``apb_pready`` is the output of
the APB reset synchroniser, and every other access completes without wait
states. ``apb_prdata`` and ``apb_pslverr`` are decoded combinationally from
the access phase, so that an access whose setup phase fell in the reset still
reads the right data. An accepted write to ``CMD`` loads the opcode and the
three arguments into a hold register on ``pclk``.

The core takes ``ENABLE``, ``SET_KEY_BASE``, ``SET_AXI_ATTR``,
``FLUSH_LINES``, ``NOP`` and opcodes 9 to 15 at once. ``SET_DOMAIN``,
``INV_KEY``, ``INV_XLATE`` and ``RESOLVE`` take a pipeline slot. No command is
taken during the reset sweep. The core configuration (enable, key table base,
AXI attributes) lives in ``clk`` registers, and the domains in the order state.

Command and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command crosses from ``pclk`` to ``clk`` as held data with a four-phase
request and acknowledge, each passing an ``mtt_sync``. ``CMD_BUSY`` is 1 in
every state but ``IDLE``.

==============  ===========================================================  ==========================
``pclk`` state  left when                                                    action
==============  ===========================================================  ==========================
``IDLE``        a write to ``CMD`` is accepted                               load the hold register
``PENDING``     the acknowledge is seen low                                  raise the request
``REQUEST``     the acknowledge is seen high                                 drop the request
``RELEASE``     the acknowledge is seen low
``REFRESH``     a status copy requested in ``RELEASE`` or ``REFRESH`` is in  ``CMD_BUSY`` falls
==============  ===========================================================  ==========================

The core side takes the command when the synchronised request is high, its
acknowledge is low, no command is waiting and the synchronised APB reset is
released. It loads opcode and arguments into ``clk`` registers and raises
``cmd_valid``. On the transfer it drops ``cmd_valid`` and raises the
acknowledge, which falls once the request is seen low. The held data does not
change while the request is up, and it cannot be torn.

Status crosses back in a four-phase loop of its own. The ``pclk`` side raises
a snapshot request, the ``clk`` side captures 36 bits of core status into a
clock-gated hold register and acknowledges, the ``pclk`` side loads its copies
and drops the request, and the ``clk`` side drops the acknowledge. The hold's
clock gate is opened by the capture alone, so the hold changes only on the
edge that raises the acknowledge. While the core is in reset, the capture
loads the reset word (``SWEEP`` at 1, everything else 0). Each
``pclk`` step waits two edges for its synchroniser, and the ``clk`` side
answers within one ``pclk`` period. At the rated clocks a round therefore
takes six ``pclk`` cycles, and the copies are refreshed every six cycles.
Only a copy requested after the command's acknowledge was seen can end
``CMD_BUSY``, and its capture is therefore later than the command's
transfer. The constraints bound both crossings to one
``clk`` period of datapath delay and exclude them from hold checks.

Resets of each domain
~~~~~~~~~~~~~~~~~~~~~

Each domain has its own ``mtt_reset_sync``, two flops that assert
asynchronously and release after two edges of their clock. The synchronised
``pclk`` reset also passes an ``mtt_sync`` into ``clk``, which the core reset
does not reset. It holds off command takes and is the only reset of the ``clk``
side of the status loop, whose request synchroniser has none. Core registers
use the synchronised reset synchronously, and payload registers have none. The
port handshakes (both request readies, both response valids, ``evt_valid``
and ``axi_arvalid``) are ANDed with the output of the core reset synchroniser
and close before the first edge in reset.

=================  ==================================================  ===================================================
reset              ``clk`` side                                        ``pclk`` side
=================  ==================================================  ===================================================
``rst_n`` alone    Idle with the configuration cleared. The command    Keeps running. It sees the command acknowledge
                   acknowledge and request synchroniser reset to 1,    high and takes the command as finished or dropped.
                   and a request that was up is not taken again. The   A command written meanwhile waits in ``PENDING``.
                   status loop keeps running, and the reset sweep      The copies take the core's reset state.
                   follows.
``presetn`` alone  Keeps running. Takes no new command while the       ``IDLE``, requests low, ``ARG``, ``CMD`` read-back
                   synchronised APB reset is low, drops a loaded       and copies 0, ``apb_pready`` low. The hold register
                   command not yet transferred, and holds the          keeps its value. After the release ``PENDING``
                   snapshot acknowledge low.                           waits for a stale acknowledge to fall.
both               as alone                                            as alone
=================  ==================================================  ===================================================

A command is taken at most once and never torn, and it may be dropped.
``STATUS`` reads 0 after an APB reset until the first copy arrives.
``STATUS`` bits 1 to 4, ``FAULTS`` and ``DROPPED`` show the core's reset
state within 20 ``pclk`` cycles of ``rst_n`` falling, at any phase, and
within 20 ``pclk`` cycles of the APB release when ``presetn`` rises during a
core reset.

Reset sweep
~~~~~~~~~~~

After ``rst_n`` is released the arbiter runs 512 sweep operations, one a
cycle, and admits nothing else. Operation i clears key tag set i 7:0 in both
ways (written in ARB), translation tag set i 7:0 in all four ways (written in
CHK) and order row i 8:2 of bank i 1:0 in both halves (written one edge after
CMT). Each cache set is cleared twice. ``SWEEP`` is 1 for 517 cycles, the 512
operations and five more. The last order row is written at the end of the
fifth cycle after its operation, and the first read after the sweep comes in
the sixth. The request ports open once ``SWEEP`` has fallen and ``ENABLE``
has been taken.

Clocking
--------

``pclk`` drives only the APB registers and the ``pclk`` side of the
crossing, and ``clk`` drives everything else, the 19 macros included. In mode
``scan_shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R``, and every gated clock runs
during shift. The RTL places its own gates behind ``mtt_clock_gate``, with
``scan_en`` on the test enable. They serve the payloads of KC, CHK, TC and CMT
(each opened by the valid entering the stage) and the order word carried to
CMT, the park write buffer and read register, the replay unit's holder, heads
and queue, the event entries, the ``ARG`` and command registers on both
clocks, and the status hold. Each feedthrough stage gates its 576 data and
byte-enable bits by its incoming write-valid bit (``ftin_side[0]``, then
stage 1's bit 0).

Elsewhere the RTL holds a payload with an enable, as in the walker, the skid
buffers, the response queues and the flop arrays. Synthesis turns every group
of four or more such flops that share an enable into a clock gate of the same
cell, which removes the enable multiplexers. It ties the test enables of
these gates low, and placement joins them to ``scan_en`` together with the
scan flop swap. The synthesis gates take only flops without a reset.

Valid bits and the 24 feedthrough sideband bits are clocked on every edge,
because a stage gated by its own valid would repeat its last operation.
Synchronisers, counters and the SRAM clock pins are never gated.

The clock tree starts at the ``clk`` pin on the south edge, in the channel
between translation way 3 and the line buffer. The SRAM clock pins hang on the
register tree, balanced with the flops that drive and capture the macros,
rather than on an early macro tree. Each macro has a ``BUFx8`` leaf beside
its clock pins, and four ``BUFx12f`` branches along the row drive the leaves.
Each branch is fed from the ungated register tree above the register leaf
nearest it, at the lowest level early enough for the macros to lead the
register mean by 30 ps, and delay buffers in front of the branch take up any
remainder. The lead gives the macros' inputs part of their hold. At FF the
branch wires slow the macros against the register tree's buffers, and the
lead shrinks by about 20 ps, so the first repair puts hold buffers on the
macro inputs. From the feed to the macro pins the branch, the leaf and their
wires take 115 to 140 ps at SS, so the feed sits near the root of the
register tree, after the delay chain that the tree builder puts there to
balance the ungated registers with the gated ones. A path between a macro
and an ungated register shares the tree down to the feed, and the early and
late derates apply only below it. The gated part of the tree leaves the
``clk`` pin ahead of that delay chain, so a path between a macro and a
register behind a clock gate shares only the pin, gets no common-path
credit, and the derates apply to the whole insertion of both ends. The
trunks above the leaf buffers run on M5 and M6 with a non-default rule, and
only leaf nets use lower layers.
``pclk`` enters at the north-west corner, above the APB block.

The registers on port paths must arrive within 5% of the period (55.6 ps)
of the mean arrival of their clock at every corner, because the port budgets
count from that mean. The tree holds them there in three steps. After the
tree is built, each leaf whose port registers arrive more than 35 ps late is
tapped one level higher: under a clock gate the gate itself moves up, past
the buffer that drives its clock pin, since a gate placed away from its
registers makes its whole gated tree late. Each leaf whose port registers
arrive more than 35 ps early gets a ``BUFx4`` in front. After the trunk
pins are spaced and the clock gates sized, ahead of global routing, the same
step runs again with the same window, so that hold on the delayed leaves is
repaired at global route. The ECO stage measures the same registers on the
routed extraction and repeats the step for any outside a 50 ps window.

In mode ``scan_shift`` the scan enable is held at 1 on the scan flops' ``SE``
pins, not at the ``scan_en`` port. Held on a clock gate's ``SE`` pin, the
constant makes OpenSTA drop the gate's rising ``CLK`` to ``GCLK`` arc, which
has no ``when`` condition, because the condition ``ENA + !ENA * SE`` of a
falling arc is then true.

Test
----

The block has full scan. Every core flop maps to ``DFFHQNx1`` in synthesis and
is swapped for its scan twin ``SDFHx1`` before placement, with ``scan_en``
connected then so that its buffer tree is placed with the logic (25,140 flops
in the first placement run). The test enables of the clock gates that
synthesis added are joined to ``scan_en`` in the same step. Only the
``mtt_reset_sync`` flops have an asynchronous reset, and they stay off the
chains. In ``test_mode`` each reset synchroniser passes its reset pin straight
through, which gives the tester direct control of both resets.

There are 16 chains. Fifteen hold the ``clk`` flops, about 1,700 each, and the
sixteenth holds the ``pclk`` flops alone, so that no chain mixes clock
domains. The chains are stitched by location after placement and enter and
leave at the south edge between the macro columns. No chain ends on the first
stage of a synchroniser. The ``scan_shift`` constraints give ``scan_in`` and
``scan_out`` 2,500 ps of the 10 ns period each way. Until the chains are
stitched, ``scan_out`` is tied to 0.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, long axis east-west. To size it from a
synthesis, you add the cell area by LEF footprint and the macro area (from the
SIZE lines of the kit's LEF) and divide by the starting utilisation of 52%.
The die is made exactly 2:1 with a margin of 2.16 um (eight rows and 45 M4
tracks, which keeps the pins of macros flush with the core on tracks), its
height on the 0.54 um grid of row pairs.

===================  ================  =====  ==========
macro                size (um)         count  area (um2)
===================  ================  =====  ==========
fakeram_256x128      16.72 x 84.00     4      5,617.9
fakeram7_256x32      8.36 x 42.00      2      702.2
fakeram7_256x34      8.93 x 42.00      4      1,500.2
fakeram_256x64       16.72 x 42.00     4      2,809.0
fakeram7_64x256      33.25 x 46.80     1      1,556.1
fakeregfile_128x64   8.36 x 33.60      4      1,123.6
total                                  19     13,309.0
===================  ================  =====  ==========

The current outline comes from the first synthesis run, which counted 130,865
cells of 17,382 um2 at ``NUM_WALKS`` = 16. The hand-off sheet estimated about
50,000 cells, and the plan sets ``NUM_WALKS`` within 8 to 24 to come nearest
the estimate. The RTL and the flow therefore use ``NUM_WALKS`` = 8. The
design is still about twice the estimate at that value, and the planned size
is corrected rather than the design padded. With
30,691 um2 at 52% the core needs 59,020 um2. The die is 349.92 x 174.96 um,
and its core of 345.60 x 170.64 um gives 52.0%. The outline is being derived
again from a newer synthesis by the same method, and the flow settings hold
the numbers with their derivation.

Macro row
~~~~~~~~~

All 19 macros stand in one row on the south edge, as twelve columns at most
84 um tall. Their signal pins are 24 nm stubs on M4 along one side edge, and
no macro is turned by 90 degrees. The columns stand in pairs that face each
other across a pin channel, and each pair stands back to back with the next.
Every macro is flipped about x so that its read data leaves next to the logic
band (MX), and the west column of each pair is also flipped about y to face
east (R180).

======  ===================================  ==========  ===========  =====
column  macros, bottom to top                width (um)  height (um)  faces
======  ===================================  ==========  ===========  =====
1       key entries, way 0                   16.72       84.0         east
2       key entries, way 1                   16.72       84.0         west
3       key tags, ways 0 and 1               8.36        84.0         east
4       translation way 0, entry and tag     16.72       84.0         west
5       translation way 1, entry and tag     16.72       84.0         east
6       translation way 2, entry and tag     16.72       84.0         west
7       translation way 3, entry and tag     16.72       84.0         east
8       line buffer                          33.25       46.8         west
9       order banks 0 and 1                  8.36        67.2         east
10      order banks 2 and 3                  8.36        67.2         west
11      park store, slots 0 to 255           16.72       84.0         east
12      park store, slots 256 to 511         16.72       84.0         west
======  ===================================  ==========  ===========  =====

The columns are 192.09 um wide in all. The six channels share the free width
equally, up to 15 um and rounded down to the 0.054 um site, and what is left
goes to both ends of the row. Below 10 um the macro pins lack routing room,
and above 15 um the rows in a channel are stranded. The flow stops if a
channel would fall below 10 um. In the current core the free width is 153.51
um, which gives channels of 14.96 um and ends of 31.86 um (first floorplan
run). With 10 um channels the row fits a core 252.09 um wide, and the park
columns need not move to the north-east corner at any outline near the
current one.

=======  ================  ======================  ======================  ==========
channel  x (um)            west column             east column             macro pins
=======  ================  ======================  ======================  ==========
1        50.74 to 65.72    key entries, way 0      key entries, way 1      534
2        90.82 to 105.79   key tags                translation way 0       368
3        139.25 to 154.22  translation way 1       translation way 2       436
4        187.68 to 202.66  translation way 3       line buffer             739
5        244.29 to 259.25  order banks 0 and 1     order banks 2 and 3     840
6        284.34 to 299.32  park store, low half    park store, high half   534
=======  ================  ======================  ======================  ==========

A 14.96 um channel has 415 M3, 311 M5 and 175 free M7 tracks running north,
before the supply straps. Channel 5 has the most pins, but the four order
banks share their addresses, write data and masks, and the two halves of each
write word and mask repeat each other, so it carries only about 310 different
nets. Channel 4 carries about 740, but the line buffer is only 46.8 um tall
and its wires reach the rows above it after a short climb. The channels also
hold the hold buffers of the macro inputs.

Logic band
~~~~~~~~~~

The band runs from 87.24 um (the tallest column plus a 1.08 um row halo) to
the core top at 172.80 um and is 85.56 um tall. Rows also fill the ends of
the row, the channels and the pockets above the line buffer and the order
banks. Global placement found 43,776 um2 free for 22,030 um2 of padded cells,
a density of 0.50 against a target of 0.62 (first placement run).

The logic follows the operations from west to east: request registers and
arbiter at the west, key and check stages above the key columns, translation
above the ways, the walker above the line buffer under the AXI pins, CMT above
the order banks and park store, and the response queues at the east edge. The
event queue sits at the north-east and the APB block at the north-west, each
under its pins.

Feedthrough stage 1 sits in the band at a third of the width (about 117 um)
and stage 2 at two thirds (about 233 um). The bus enters and leaves on M6 at
matching heights, lane by lane with each byte enable beside its data, and runs
straight across on M6, over the macros where needed, since they block only M1
to M4.

Pins
~~~~

Pins sit on M4 and M6 at the west and east edges, and on M5 at the north and
south edges. Signals route on M2 to M7 with M1 for pin access, and M8 and M9
carry power. The tracks count the kit's pitches (M4 and M5 0.048 um, M6 0.064
um) over the span that each group uses in the first floorplan run.

=====  =====  ================================  ================  ======  ==============
edge   layer  pins                              span (um)         tracks  tracks per pin
=====  =====  ================================  ================  ======  ==============
west   M6     600 ``ftin_*``                    2.16 to 172.80    2,666   4.4
west   M4     260 ``txreq_*``, ``rxreq_*``      87.24 to 172.80   1,782   6.9
east   M6     600 ``ftout_*``                   2.16 to 172.80    2,666   4.4
east   M4     196 ``txrsp_*``, ``rxrsp_*``      87.24 to 172.80   1,782   9.1
north  M5     83 ``apb_*``, ``pclk``,           4.00 to 27.90     498     6.0
              ``presetn``
north  M5     357 ``axi_*``                     176.96 to 228.37  1,071   3.0
north  M5     130 ``evt_*``                     320.96 to 345.92  520     4.0
south  M5     4 ``clk``, ``rst_n``,             189.68 to 200.66  229
              ``scan_en``, ``test_mode``
south  M5     32 ``scan_in``, ``scan_out``      channel mouths
=====  =====  ================================  ================  ======  ==============

The 2,262 pins use less than a quarter of the tracks of any edge. The AXI
pins, centred on channel 4 above the walker, are the densest at one pin every
three tracks.

Power grid
~~~~~~~~~~

======  ============================================  ==========  ==========  =================================
layer   shapes                                        width (um)  pitch (um)  joins
======  ============================================  ==========  ==========  =================================
M1, M2  rails along the rows                          0.018       0.54        cells to M5
M5      core straps, VDD and VSS 0.072 apart          0.12        5.4         M2 and M6
M5      macro straps over every macro, 0.5 um halo    0.12        2.16        macro M4 supply stripes and M6
M6      straps, 0.096 apart                           0.288       10.8        M5 and M7
M7      straps one track wide on free tracks          0.032       0.768       M6 and M8
M8, M9  mesh, 1.6 apart                               1.6         10.8        supply pins on M9
======  ============================================  ==========  ==========  =================================

The M5 macro straps connect narrow macros, whose M4 stripes would miss the
M9 mesh. Static IR drop is limited to 2% per rail, 14 mV of the 0.7 V
typical supply at which the analysis runs, as the block's own share. For the
analysis each SRAM is taken at 2.0 mW, 38 mW in all (estimate).

The current reaches M6 from M8 only through the M7 straps, which are one
track wide. With M7 straps every 10.752 um and the mesh at 21.6 um, the
macro row dropped 61.6 mV on VDD in the sign-off run of run 07. M7 carries
under 3% of the signal demand, so its straps now stand three groups of four
tracks apart, and the mesh is twice as dense. On run 09's placement,
OpenROAD's analyze_power_grid (M9 straps as sources, each SRAM at 2.0 mW)
read a worst drop of 10.1 mV on VDD and 7.4 mV on VSS with this grid,
against 65.6 mV and 38.4 mV with the old one.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

Every fourth M7 track from the kit's track origin is reserved, 1,300 tracks
across the die. Each is covered by a routing blockage one wire wide over the
full height, which keeps the router's wires off the track and at legal spacing
from a chip-level wire on it. The grid puts its M7 straps on the first and
third free tracks after a reserved one, and the reserved-track check counts
grid shapes too. Scan flops and logic cells with four or more inputs get one
site of padding on each side (243 masters in the kit). Clock nets above the
leaf buffers route on M5 and M6 only.

Timing budgets
--------------

The port budgets are those of the integration notes. The constraints count
them from the mean clock arrival at the block's registers, with 30 ps of setup
and 8 ps of hold uncertainty, 5% derate and a further 10% on the macros. The
table gives what each budget leaves you inside the block, the period less the
budget and the setup uncertainty.

======================  ======  ======  =====================================================================================
interface               budget  inside  path inside the block
======================  ======  ======  =====================================================================================
request data in         445 ps  636 ps  pin to the skid buffer entry, both at the west
request ready out       445 ps  636 ps  ready register, reset gate, pin
response out            500 ps  581 ps  offer registers, AND-OR of the offered slot, reset gate, pin
response ready in       500 ps  581 ps  select of the next offer on both ports, slot valid bits and masks, registered dequeue
AXI out                 610 ps  471 ps  address register to pin, ``axi_arvalid`` through the reset gate
AXI in                  610 ps  471 ps  ``axi_r*`` into the beat register, ``axi_arready`` to the read stages and slots
events out, ready in    445 ps  636 ps  entry 0 and reset gate to pin, ready to the queue shift, credits, send flag
feedthrough in          500 ps  581 ps  117 um of M6 to stage 1, ``ftin_side[0]`` to the stage 1 clock gate
feedthrough out         500 ps  581 ps  stage 2 to pin over 117 um
APB in and out          4.0 ns  6.0 ns  address and write to ``apb_prdata`` and ``apb_pslverr`` in 2.0 ns
======================  ======  ======  =====================================================================================

The asynchronous resets are bounded to one period of their own clock from the
pin to their synchronisers, with no hold check. The known risks, and the way
the design meets them, are the following:

- The order read-modify-write is one cycle at full rate. The queue compares
  are made a stage early and registered as a one-hot select, which leaves CMT
  the AND-OR select, the decision and the next word. The register file is
  written a cycle later from the newest history entry, so the decision
  drives only that register. The response word does not wait for the
  decision, because only a resolution answers ``ABORTED``. The decision
  reaches one slot's load enable, the valid bits and the offer register of
  the response queue.
- The ARB cycle carries the port head compares, the flat choice, the AND-OR
  of the request word and the key and order macro addresses. Every flag at
  the head of the choice is a register, and the key cache reads its sweep
  flags in KC instead of ARB.
- The fetch scan reads one 32-bit group of the masks into a register and
  picks from it in the next cycle, and the link read for CMT starts from
  registered one-hot decodes, so neither puts a 1,024:1 or 512:1 select on a
  late address.
- The translation tag compare and way select share the macro read cycle. The
  read costs 240 ps with derate (estimate), followed by four 34-bit compares
  and a 4:1 select of 64 bits. Bounds and status ranking run in parallel from
  registers, the read data leaves the macros next to the band, and the macro
  clock pins share the register tree.
- The 256-bit walk return is registered once and written only into the line
  buffer. One decode stage reads it back and selects one entry.
- The bounds check takes two 37-bit subtracts in CHK. The segment's last byte
  address is formed in KC beforehand, and the translation set needs only the
  low 8 bits of the difference, which settle first.
- The 600-bit feedthrough runs on M6 in three segments of about 117 um. Only
  the two stages occupy the band, and padding and the reserved M7 tracks touch
  the bus only where it turns into its registers. The stage 1 clock gate sees
  the clock earlier than the flops behind it, which shortens the budget of
  ``ftin_side[0]`` by the insertion delay of the gated subtree.
- Every macro input needs about 50 ps of hold at every corner (estimate). The
  hold buffers go into the channels beside the pins.
- The reset gate of the six port handshakes is fed by the core reset
  synchroniser, whose output also drives the core's synchronous resets. The
  gate input must meet the tightest port budget, 471 ps at ``axi_arvalid``.

Decisions from the models and the review
----------------------------------------

The table of the design review lists every fault found in the first plan
with its fix and its test, and the protocol models document gives the models'
findings and sizes. These decisions shaped the design:

- CMT bypasses every order write that the register file does not yet show
  to its read, the one on the read edge included. With one of them missing,
  the pipeline model found a second list over a parked head. With the file
  written one edge after CMT, these are the five newest writes.
- The replay unit never reads past the newest tail handed over, resumes
  through the link of the old tail, and ignores an unchanged tail.
- Each event carries a fault tag that ``RESOLVE`` quotes. With queue and slot
  alone, the message model let a repeated resolution act on a later fault.
- An invalidation marks every walk stale and clears the line buffer in one
  cycle, and ``INV_BUSY`` stays high until the marked beats are back.
- Each parked request takes one slot, with the links in separate flops.
- A key result passes the checks before any table read and continues in its
  own slot. Results need no walk-queue entry, and misses without a slot are
  deferred.
- Fills write in a hole two cycles after their read, one every three cycles.
- The request ports keep their order across ports by four registered flags
  that tell which waiting entry arrived first. Arrival stamps put a compare
  of stamps in front of the ARB choice.
- A response stays in its slot until it leaves, and it waits only for older
  responses of its own queue. In a queue per port in arrival order, a
  response that waited for the other port held back every later response of
  other queues (case M2 of the design review).
- The port handshakes are gated by the core reset synchroniser.

The RTL settles four points differently from the pipeline model. A fetch of
a deferred queue holds no walk slot and looks its head up afresh, the form of
the message model, and may be deferred again. A port request takes its park
slot in ARB and returns it at CMT if not parked, and a response credit
returned at CMT is usable two cycles later rather than on the same edge. A
walk result holds a response entry, and an event entry if it faults, from its
take into the holder rather than from ARB. These last three reserve more than
the model does.
