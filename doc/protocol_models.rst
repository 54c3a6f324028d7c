Protocol models
===============

The order, park and replay rules of Chital-MTT are checked by two Murphi
models in ``protocol/``. The message model, ``messages.m``, follows every
message between the request ports, the order and park logic, the replay unit,
the walker, host memory and the driver, one message at a time. The pipeline
model, ``pipeline.m``, follows the commit pipeline cycle by cycle, with the
order state read in ARB and written in CMT four edges later. Both are checked
with Rumur at the smallest size at which requests collide.

You run both with ``make -f protocol/model.mk model`` from the top of the
repository. The target generates each verifier into ``build/model/``,
compiles it with ``cc -O2 -mcx16``, runs it on four threads and fails on any
error, counterexample, deadlock or a run longer than five minutes. It needs the
``rumur`` package and is not part of CI.

Message model
-------------

Each queue is ``OPEN``, ``BLOCKED``, ``FAULTED`` or ``REPLAY``. A request is
accepted into its port register, passes ARB and CMT in one step, and is
answered, parked as the head of a new list or appended to its queue's list.
Every parked request takes one park slot, and the next-slot links are separate
from the slots, so an append writes the old tail's link. A miss takes a walk
slot, or sets the queue's bit in the deferred-walk mask when no slot is free.
The replay unit restarts a deferred head when a slot frees, and sends the head
of a ``REPLAY`` queue through the lookup.

A walk reads its line from host memory in two steps. Host memory takes the
line at some point after the read address is sent, and the beat returns later,
so a remap and an invalidation can fall between the two. A key result enters
CMT with its head. If the key is invalid, the queue faults. If the head fails
its checks, the head is answered with an error and the walk slot is released.
Otherwise the key cache is filled and a continue command goes to the walker,
which carries on with the table walk in the same slot. A table walk takes its
line from the line buffer when the line holds a valid entry, and from host
memory otherwise. A result that faults sends one event and makes the queue
``FAULTED``.

The driver reads events, writes resolutions (retry or abort) and may repeat a
resolution until it reads the next event of that queue. It also remaps the key
and the page (either can become invalid) and invalidates the key. An
invalidation clears the key cache, the translation cache and the line buffer,
and marks every allocated walk slot stale in the same step. It stays busy until
every beat that was in flight has returned. A stale slot discards its beat or
its result, fills nothing and starts again from the key read.

Every cached or fetched item carries a ghost bit that says whether it still
matches host memory. A remap clears the bit on every copy.

Pipeline model
--------------

The pipeline model has the arbiter and four pipeline registers (KC, CHK, TC
and CMT). On each clock edge CMT commits its operation and writes the order
word, the pipeline advances, and the arbiter selects one operation. The
arbiter takes a walk result first, then a replay or a deferred restart, then a
resolution, then the two ports in turn. It admits an operation only with its
credits, which it holds until CMT. A port request holds a response entry on
its port and one park slot, a replay and an abort hold a response entry, a
result holds a response entry or, when it faults, an event entry, and a
deferred restart holds a walk slot.

The order state register file is read on the edge that ends ARB. When CMT
writes the same queue on that edge, the read returns the old word. CMT takes
the newest of the four writes made since the read edge, that edge included,
and the read word otherwise. The park store keeps one request per slot and the
links in a separate array. The replay unit keeps, for each queue in
``REPLAY``, the next slot to send and the newest tail that CMT has given it.
It sends the slot, reads its link unless the slot is that tail, and waits at
the tail until CMT hands over a new one. CMT hands over the tail on every
append to a ``REPLAY`` queue, and the head and tail when a queue enters
``REPLAY``. A replayed request is acted on only when it is the head and the
queue is ``REPLAY``. Otherwise it is dropped and stays listed.

Walk slots end after any number of cycles with one of four outcomes: a page
(the head is answered), a fault, a failed check on the key entry (the head is
answered with an error) or a key result that continues with the table walk.
The lookup of a port request or replay at CMT hits or misses freely.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - every used park slot is on exactly one list, and a list holds only its
       queue's requests (no double allocation, no leak)
     - invariant
     - invariant
   * - every live request sits in exactly one place (port, pipeline, park
       slot or response queue)
     - invariant
     - invariant
   * - a walk slot belongs to a ``BLOCKED`` queue, at its head, one slot per
       queue, and a ``BLOCKED`` queue holds a walk slot or its deferred bit
     - invariant
     - invariant
   * - responses of one queue leave in arrival order across both ports
     - checked on each response
     - checked on each response
   * - a walk result, a continue command or a deferred restart finds the
       state that expects it
     - checked on each message
     - checked at CMT
   * - a replayed request that is acted on carries the current contents of
       its park slot
     - 
     - checked at CMT
   * - after an invalidation that followed a remap has completed, no
       response carries a page that does not match host memory
     - checked on each response
     - 
   * - a resolution acts only on the fault that its event reported
     - checked at CMT
     - 
   * - a state with a request outstanding always has an enabled step
       (deadlock)
     - stuck-state check
     - stuck-state check

A drained state has a rule of its own that changes nothing, so the stuck-state
check reports only a state in which a request is outstanding and nothing can
move.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time (4 threads)
   * - message
     - 2 queues, 2 ports, 2 park slots, 2 walk slots, 3 request identities,
       response and event queues of one entry, at most 3 requests, 1 remap
       and 1 invalidation, each resolution sent at most twice
     - 10,217,328
     - 39,158,764
     - 148 s
   * - pipeline
     - 2 queues, 2 ports, 3 park slots, 2 walk slots, 4 request identities,
       response and event queues of one entry, at most 4 requests
     - 5,951,075
     - 15,849,896
     - 82 s

Both runs end with ``No error found``. Queues, park slots, walk slots and
request identities are scalarsets, so symmetric states are stored once. With 3
park slots, 4 request identities and at most 5 requests the pipeline model has
12,704,743 states and also passes, but takes 195 s.

What the models leave out
-------------------------

The models keep one memory key and one page, so the key and translation
caches are single entries and the line buffer holds one line. Set and way
selection, the generation sweep, the fill holes and the rule of one walk
result every three cycles are not modelled. The park store's write buffer is
taken as a store whose writes are visible at once. The skid buffers, the
response queues and the event queue hold one entry. Domain writes, resets, the
APB crossing, AXI identifiers, request lengths and bounds are left out. Bus
errors are in the message model but switched off in the run above
(``BUS_ERRORS``), since they take the same path as an invalid entry.

The message model commits an operation in one step, so it cannot see a
collision inside the pipeline. The pipeline model has no host memory and no
data check. The environment is bounded by a budget of requests, remaps and
invalidations, so every result holds for runs of that length only. The
deadlock check finds states in which nothing can move. It does not find a
cycle in which a queue is starved, such as a deferred head that keeps losing
its walk slot.

Findings
--------

The decisions that the models were built on hold at these sizes. One slot per
parked request with separate link flops leaks and doubles no slot. The key
result that is checked in CHK and continued in CMT needs no walk-queue entry.
The deferred-walk mask and the cross-port rules keep every queue in order
without deadlock. Marking walks stale and holding the invalidation busy until
the marked beats have returned keeps revoked pages out of every later
response.

The message model found that a resolution that quotes only the queue and the
head's park slot can act on a later fault. The head can fault again after a
retry, and a park slot freed by an abort can be taken by a later request that
faults in turn. A repeated resolution then matches the queue and slot of the
new fault. To avoid this, each queue keeps a fault number that changes with
every event. The event carries it and the resolution quotes it, and the core
drops and counts a resolution whose number is not the queue's current one.
With that rule the model passes. The design now carries the rule as a 4-bit
fault tag in each event, which ``RESOLVE`` quotes (the interface document,
sections Faults and events and Fault resolution).

Decisions taken in the models
-----------------------------

The following points are open in the plan, and the models take them as
stated here. The specification should state them.

- A deferred restart holds a walk slot from ARB to CMT, so that a port miss in
  between cannot take it. In the pipeline model the restart launches the walk
  for the head without a new lookup. The message model lets the restart look
  up the head afresh, and both forms pass.
- A park slot is counted as a credit in ARB and taken from the free pool in
  CMT, only when the request is parked.
- A response entry freed by CMT can be given to the operation that the arbiter
  selects on the same edge.
- The replay unit waits at the tail that it was given and resumes through the
  link of that tail when CMT hands over a new tail. A hand-over that does not
  change the tail is ignored. A released slot's link flop is never read.
- The replay unit holds its state for every queue in ``REPLAY``. How the RTL
  stores the replays of several queues is left to its author, but each queue
  must keep its own newest tail.
- A key result refills the key cache with a new generation, so a table fill
  whose generation changed since it was launched is dropped. A key result that
  has been taken but not yet continued is marked stale by an invalidation and
  restarts from the key read when the continue command arrives.
- An abort holds a response entry on the port of the head that it answers,
  found from the park slot that the resolution quotes.

Counterexamples as tests
------------------------

Each model was made to fail once, on a copy under ``build/model/`` with one
rule broken. Each trace is a test case for the testbench.

.. list-table::
   :header-rows: 1

   * - broken rule
     - model, states to the error
     - failure
     - test case
   * - CMT bypasses only the three newest order writes
     - pipeline, 1,327
     - a second list over a parked head, and a park slot on no list
     - On one port, request A on queue 1 misses. Request B on queue 1 enters
       ARB exactly four cycles after A, so its order read meets A's write. B
       must be parked behind A and answered after it. Repeat with B one to
       five operations behind A, on the same port and on the other one.
   * - the replay unit follows the link of the tail it was given
     - pipeline, 469,586
     - the unit reads a freed park slot through a stale link
     - Park requests on queue 1 so that a slot's link is written, answer
       them, and let that slot later become the tail of a new list of queue
       1, so that its link flop still holds the old number. Fault the head,
       retry it, and during the replay append a request at each cycle offset
       from the replay of the tail. The replay must stop at the tail and
       never present a freed slot.
   * - the resolution is matched on queue and park slot alone
     - message, 1,422
     - a repeated retry acts on a later fault of the same head
     - Request A on queue 0 faults. The driver sends RETRY. A faults again
       and a second event is queued. The driver repeats its first RETRY
       before it reads the second event. The repeat must be dropped and
       counted. Also: abort A, let request C take A's park slot and fault,
       then repeat the abort. C must not be aborted.
   * - an invalidation does not mark the walks in flight stale
     - message, 99,851
     - a response after the completed invalidation carries a revoked page
     - A request on queue 1 misses and its key walk fills the key cache. A
       request on queue 0 then misses the translation, and its table beat
       returns with the old entry while the result waits for the arbiter.
       The driver remaps the key and page and sends ``INV_KEY``, and
       ``INV_BUSY`` falls at once because no beat is in flight. The waiting
       result must not answer the head. The walk restarts from the key read,
       and the response carries the new mapping or the new fault.
