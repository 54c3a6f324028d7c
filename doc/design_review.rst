Design review
=============

The plan was read against the hand-off sheet before any design work, and each
fault was shown with a failing case. A second reading of the plan and the
requirements gave six more cases (X1 to X6). The table keeps every finding,
the fix that the design carries, and the test or run that covers it. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A miss on queue q writes BLOCKED in CMT on the edge on which a later
       request of q reads the order state. The later request sees OPEN and
       overtakes the parked one, or starts a second list.
     - serious
     - CMT corrects the order state with the five newest writes, the one on
       the read edge included, as the register file is written one edge after
       CMT and returns the old word on a same-edge collision.
     - bench ``order`` (requests 1 to 5 operations behind a miss and behind
       ``SET_DOMAIN``); pipeline Murphi model
   * - R2
     - Macros on opposite edges of the first outline left a 12 um band, and
       unit zones overlapped.
     - serious
     - One macro row on the south edge, twelve columns paired pin to pin
       across channels, all logic in the band above.
     - floorplan check script; first placement run
   * - R3
     - A segment that crosses a page boundary got one page's address for all
       its bytes.
     - serious
     - The response grants bytes up to the end of the page; the DMA engine
       asks again for the rest.
     - bench ``checks`` (segments ending on a page boundary and crossing it
       by one byte)
   * - R4
     - Walk results waited for walk-queue entries held by queued walks, and
       the block stopped; backpressure on one output stopped both ports.
     - serious
     - Results need no walk-queue entry; a key walk continues into its table
       walk in its slot; misses without a free slot are deferred in a
       1,024-bit mask; event entries only for faulting results; the arbiter
       passes over a result whose entries are not free.
     - bench ``misses`` (cold burst of 24 and more key misses, hits during a
       miss storm), ``backpressure``; message Murphi model
   * - R5
     - A key walk's fill gave a new generation, the head's translation lookup
       missed, and no rule launched the table walk.
     - serious
     - The key result passes the checks with the head, and CMT continues the
       same walk slot with the table read.
     - bench ``misses`` (first request on a cold key)
   * - R6
     - A walk read an old entry, the driver remapped and invalidated, and the
       walk then filled the caches with the freed page.
     - serious
     - Walks in progress at an invalidation are stale, fill nothing and start
       again; the invalidation completes once their beats have returned.
     - bench ``invalidate``; message Murphi model
   * - R7
     - Two keys of one key set missed together and filled one way with the
       same generation, so one key matched the other's translations.
     - serious
     - Every fill reads its set first and writes in a hole two cycles later;
       at most one walk result every three cycles.
     - bench ``misses`` (two keys of one set back to back)
   * - R8
     - A write to a read-only page kept faulting after the driver made the
       page writable.
     - serious
     - A write that hits a read-only translation is a miss; a faulting result
       is read from memory and fills nothing.
     - bench ``faults``
   * - R9
     - During a replay, a request appended into the tail after the replay
       unit read it was lost or acted on twice.
     - serious
     - CMT hands the newest tail to the replay unit on every append and head
       advance; the replay unit never reads past it.
     - bench ``order`` (arrivals at each offset during a replay); pipeline
       Murphi model
   * - R10
     - A reset of one clock side after an odd number of commands executed a
       command, lost the configuration, or reused AXI ids.
     - serious
     - Four-phase handshake, each side's reset returns only that side to idle,
       the command code resets to a no-op, ``presetn`` is synchronised into
       ``clk``; configuration on ``clk``; ``rst_n`` also resets the host
       read path (integration notes).
     - bench ``resets``
   * - R11
     - A stage gated by its own valid held valid high, so one beat or one hit
       repeated.
     - serious
     - Valid bits are clocked every cycle and only payload is gated; the
       feedthrough sideband is never gated.
     - bench ``idle`` (one feedthrough beat, one hit, then idle)
   * - R12
     - An SLVERR beat stayed in the line buffer and a later walk decoded it.
     - serious
     - Only OKAY beats are kept; an error response is a bus-error fault.
     - bench ``faults`` (SLVERR, then another entry of the same line)
   * - M1
     - A repeated abort was taken as the resolution of a later fault.
     - minor
     - The event names the head's park slot, which the resolution quotes; a
       mismatch is dropped and counted.
     - bench ``faults`` (repeated abort)
   * - M2
     - One queue on both ports answered out of order while one response port
       was stalled.
     - minor
     - A response waits while an older one of its queue waits on either
       port. Each response keeps its slot until it leaves, so responses of
       other queues pass one that waits.
     - bench ``order``
   * - M3
     - Thrashing one key set wrapped a generation every 512 misses and
       stopped both ports for a flush.
     - minor
     - When a slot's generation enters a new half, a sweep clears that
       slot's translations; see also X6.
     - bench ``generation``
   * - M4
     - Appends on one queue held the park store's only port, so another
       queue's head waited up to 510 cycles.
     - minor
     - Five-entry write buffer that reads may hit; reads have priority.
     - bench ``order`` (head answered within its stated bound)
   * - M5
     - ``NUM_WALKS`` moves the cell count by about 2,000 cells over its range,
       so it cannot reach 50,000 alone.
     - minor
     - None in the design; ``NUM_WALKS`` is set to come nearest and the
       remaining gap corrects the planned size.
     - first synthesis run record
   * - M6
     - Request paths to eight macros had about 100 ps of margin with the SRAMs
       on an early macro tree.
     - minor
     - Requests are registered before ARB; SRAM clock pins hang on the
       register tree.
     - placed and routed timing of port-to-macro paths
   * - M7
     - Grid via stacks landed on reserved M7 tracks, and narrow macros' M4
       supply stripes met no strap.
     - minor
     - M5 straps over every macro; M7 landings and cuts only on free tracks;
       the reserved-track check counts grid shapes.
     - reserved-track script on the routed database; IR run
   * - X1
     - A revoked key came back from the line buffer after its invalidation
       completed, in either order of invalidation and flush.
     - serious
     - Key reads never use the line buffer, and every invalidation clears the
       whole line buffer in the cycle that marks walks stale.
     - bench ``invalidate``
   * - X2
     - A stale walk kept its revoked key entry and read the freed table after
       the invalidation completed.
     - serious
     - A stale walk drops its key entry and table address and starts again
       from the key read, so its checks are repeated on a fresh entry.
     - bench ``invalidate``; message Murphi model
   * - X3
     - After a key miss the table was read before the checks, at an address
       chosen by the requester, and the request faulted where a cached key
       gave an error.
     - serious
     - The key result passes the checks before any table read; a failure
       answers the head with its error and releases the walk.
     - bench ``checks``
   * - X4
     - Two requests of one queue on different ports were processed out of
       arrival order when the older one waited in its port register.
     - serious
     - The arbiter keeps registered flags that tell which port's waiting
       requests arrived first. A port's request waits while the other port
       holds an older one of the same queue, and TX is older on a tie.
     - bench ``order``; pipeline Murphi model
   * - X5
     - The empty tail slot of every list halved the park store's capacity.
     - serious
     - Next-slot links in a 512 x 9 flop array; each parked request takes one
       slot.
     - bench ``capacity``
   * - X6
     - With hits saturating both ports, the generation sweep made no progress
       and an invalidation wrapped a generation onto unswept translations.
     - serious
     - A pending sweep gets one cycle in every eight at maintenance
       priority. A refill that would enter the next half waits for it, and
       an invalidation in that state removes the key instead of advancing
       its generation.
     - bench ``generation``
   * - X7
     - Found by the message model: the head faults, the driver retries, the
       head faults again and a repeated retry acts on the second fault; or an
       aborted head's slot is reused by a later request that faults, and a
       repeated abort aborts it.
     - serious
     - Each event carries a 4-bit fault tag, which ``RESOLVE`` quotes; a
       resolution with another tag is dropped and counted.
     - bench ``faults`` (repeated retry and repeated abort); message Murphi
       model
