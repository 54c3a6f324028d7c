Run 03: clock trees, scan chains and repair
===========================================

This run took the placed design of run 02 through the clock trees, scan
stitching and timing repair. It was done twice. The first pass used the tree
builder as it comes, hung each SRAM clock pin on the nearest ungated leaf net
and stitched the chains by location before the tree. The second pass is the
flow as it now stands in ``flow/``.

First pass
----------

The tree builder put the 1,176 clock gates on a tree of their own and delayed
the register tree by a chain of 15 buffers to balance the gated branches. The
gates of the three RTL clock gates that drive further gates (park store
buffer, event entries, replay entries) ended a whole gated branch ahead of
the registers::

    u_park.u_buffer_gate.u_cell/CLK   ICGx1   1383.5 (capture, 272 ps latency)
    cmd_valid$_SDFFE_PP0P_/CLK        SDFHx1   536.0 (launch latency)
    slack (VIOLATED)                          -359.3

The SRAMs, hung on leaf nets up to 104 um away, were clocked 530 to 771 ps
after the clock port against a register mean of 495 ps. Chains ordered by
location crossed from leaf to leaf at nearly every flop, so 17,824 endpoints
missed hold at FF (worst -142.8 ps at the line buffer's write data). Setup
repair met timing (+0.2 ps), but hold repair stopped with RSZ-0064 after
1,287 buffers, at -124.6 ps.

Fixes
-----

* Placement merges a clock gate that sits behind another gate into one gate
  on the ungated clock whose enable is the AND of both (16 gates). Both
  latches capture at the same rising edge and both test enables are
  ``scan_en``, so the gated edges are the same.
* The SRAM clock pins are held off the tree builder. Each macro gets its own
  leaf buffer beside its pins, four branch buffers serve the row, and a delay
  chain at the root is lengthened until the macros sit 30 ps ahead of the
  register mean (within 10 ps). The lead covers the SRAM input hold of about
  50 ps and helps the tag-compare read paths.
* Scan chains are stitched after the tree. Flops are grouped by leaf net, the
  groups split into fifteen strips of equal flop count, and each chain
  finishes a group before it moves to the next.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - register clock mean at SS
     - 495 ps
     - 463.5 ps
   * - SRAM clock at SS
     - 530 to 771 ps
     - 439.0 ps mean, 11 delay buffers
   * - setup WNS before repair
     - -359.3 ps
     - -251.9 ps
   * - hold WNS before repair
     - -142.8 ps
     - -106.2 ps
   * - endpoints missing hold
     - 17,824
     - 6,346
   * - hold buffers
     - 1,287 (stopped)
     - 6,027
   * - setup WNS after repair, SS
     - +0.4 ps
     - +3.0 ps
   * - hold WNS after repair, FF
     - -124.6 ps
     - +7.7 ps
   * - utilisation after repair
     - 63%
     - 61%

All figures use placement parasitics with the clock trunks estimated on M5.
Chains are fifteen on ``clk`` of 1,710 to 1,742 flops and one on ``pclk`` of
219 flops.
