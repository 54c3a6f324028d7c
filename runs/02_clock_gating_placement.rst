Run 02: placement with clock gating at NUM_WALKS = 8
====================================================

This run took the RTL after its timing pass (commit 36d0222 with the
SET_DOMAIN hole of five cycles) through the whole flow to detailed placement.
Synthesis now runs Yosys's ``clockgate`` pass, so groups of four or more flops
that share an enable are clocked through an ``ICGx1_ASAP7_75t_R``, and
``NUM_WALKS`` is 8. The outline was sized again from this synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - ``NUM_WALKS``
     - 16
     - 8
   * - synthesised cells
     - 130,884
     - 96,747
   * - synthesised cell area
     - 17,382 um2
     - 14,429 um2
   * - flops
     - 25,140
     - 26,103
   * - clock gates
     - 20
     - 1,196
   * - outline
     - 349.92 x 174.96 um
     - 332.64 x 166.32 um
   * - utilisation at the floorplan
     - 52.0%
     - 52.2%
   * - placed cells
     - 133,486
     - 97,642
   * - placed cell area
     - 19,875 um2
     - 16,619 um2
   * - SLVT share
     - 5.5%
     - 2.1%
   * - setup WNS at SS
     - -156.2 ps
     - +1.6 ps
   * - setup TNS at SS
     - -252.1 ns
     - 0

Timing is with scan flops, clock gates, 5% derates and 30 ps of uncertainty,
ideal clocks and estimated placement parasitics. The worst path now starts at
the command opcode register and ends at the park store's read-hit register
through the maintenance branch of the arbiter (22 levels, +1.6 ps).
``repair_design`` left the slew of the one shared tie-low net (142 loads)
over its limit; the flow now gives each constant pin its own tie cell with
``repair_tie_fanout`` before placement.

The cell count is still about twice the estimate of 50,000. ``NUM_WALKS`` = 8
is the value in the accepted range that comes nearest, so the planned size is
what this run corrects, not the function.

The floorplan check passed on this database: outline 2:1, all 19 macros in the
south row flipped about x with channels of 14.97 to 14.99 um, 2,262 signal
pins on their edges and layers, no grid shape on any of the 1,300 reserved M7
tracks, and 26,103 scan flops. Chains are not stitched yet.

Stage run times on four threads: synthesis 138 s, floorplan to rules 169 s,
placement about 50 minutes, most of it in timing-driven global placement.

The layout picture ``layout_placed.png`` was written by the placement stage
and reduced to 800 pixels wide.
