Run 01: first placement
=======================

The first synthesis of the full RTL (``NUM_WALKS`` = 16, every unit and all 19
macros) was taken through floorplan, power grid, scan flop replacement,
timing-driven global placement, ``repair_design``, ``repair_timing`` and
detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesised cells
     - 130,884 (17,382 um2 of cells, 13,309 um2 of macros)
   * - flops
     - 25,140, all replaced by scan flops
   * - outline
     - 349.92 x 174.96 um, 52.0% at the floorplan
   * - placed cells
     - 133,486, 19,875 um2
   * - flavours
     - LVT 41,352, RVT 84,781, SLVT 7,353 (5.5%)
   * - setup at SS
     - WNS -156.2 ps, TNS -252.1 ns

The cell count is 2.6 times the estimate of 50,000. Most of the difference is
storage that the plan's estimate did not count: the 512 x 9 link array of the
park store (4,608 flops), the line buffer's 64 line addresses (3,072 flops),
the deferred-walk and pending masks (2,048 flops), the walk slots, and an
enable multiplexer in front of every payload flop, since the kit has no enable
flop.

A later synthesis wrote into the same build folder while this run was in
progress, so the flow's own summary of it was discarded. The figures above and
below were read afterwards from its placed database and its log.

Worst paths
-----------

Endpoints after repair, grouped by start and end register (estimated
placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - path
   * - -156
     - 2
     - ARB candidate register to the key cache's blocking flags
   * - -149
     - 1,024
     - deferred-walk scan group to the 1,024-bit deferred mask
   * - -138, -126
     - 27
     - ARB candidate register to the key cache SRAM addresses
   * - -113 to -63
     - about 1,700
     - CMT bypass select fanning out to the response queues, counters,
       walker request and order file write data
   * - -97
     - 9
     - replay cursor
   * - -93 to -63
     - 49
     - walker line lookup to its victim and tag registers

Diagnosis and fix
-----------------

The ARB cycle carried arbitration, credits and the SRAM address multiplexer.
The deferred-walk scan searched all 1,024 bits and updated the mask in one
cycle. The CMT stage's bypass select drove the full response word and the walker
request. The RTL was changed to select ARB a cycle ahead, to scan the deferred
mask in two levels, and to keep wide payloads off the CMT decision; synthesis
was given clock gating so that payload flops lose their enable multiplexers.
