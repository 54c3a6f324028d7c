Integration notes
=================

Chital-MTT is placed once on the chip and serves all 1,024 queues of the
SmartNIC. It sits between the transmit and receive DMA engines on its west
side, their consumers on its east side, and the host interface and the event
engine to its north. This note lists what you must provide around the block
and what you can rely on. The port contract is in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - note
   * - ``clk``
     - 1.111 ns (900 MHz)
     - south edge, M5
     - drives every core register, the 19 SRAMs and the feedthrough stages
   * - ``pclk``
     - 10 ns (100 MHz)
     - north edge, M5
     - drives the APB registers only; asynchronous to ``clk``

In mode ``scan_shift`` both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1. The block builds its own clock trees from the two pins, so
you see the insertion delay in the Liberty model's port timing. Hold
``scan_en`` and ``test_mode`` at 0 in functional mode.

Scan chains
-----------

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with their
pins on the south edge. Chains 0 to 14 hold the ``clk`` registers, about 1,726
each, and chain 15 holds the 219 ``pclk`` registers. Every scan flop has only
an inverted output, so a chain of odd length returns the shifted pattern
inverted. The flow writes the order of each chain to
``build/flow/reports/scan_chains.txt``, and ``make scan-sim`` shifts a pattern
through every chain of the final netlist. No chain ends on the first stage of
a synchroniser.

Resets
------

``rst_n`` and ``presetn`` are active low and can be asserted at any time
without a clock. Each is synchronised inside the block on its own clock and
released two edges after it rises.

.. list-table::
   :header-rows: 1

   * - reset
     - what you must do around it
   * - ``rst_n``
     - Reset the host interface's AXI read path with it. Read beats that were
       outstanding when ``rst_n`` fell must not reach the block afterwards,
       because ``axi_arid`` values are reused from the first walk after the
       reset. After the release the block sweeps its tags in 512 operations (517 cycles) and
       keeps both request ports closed until the driver sends ``ENABLE``, so
       the driver must reprogram domains, the key table base and the AXI
       attributes first.
   * - ``presetn``
     - Nothing beyond the APB bus. The core keeps serving requests, and a
       command in flight is executed at most once.

A reset of one side alone never disturbs the other side. While a side is in
reset its ports take no transfer.

Timing budgets
--------------

The block meets the budgets below against the mean arrival of its own clock
tree. A budget on an interface binds every signal of it, the ready in the
other direction too, and the minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay
     - output delay
   * - ``txreq_*``, ``rxreq_*``
     - west
     - 445 ps
     - 445 ps
   * - ``txrsp_*``, ``rxrsp_*``
     - east
     - 500 ps
     - 500 ps
   * - ``axi_*``
     - north
     - 610 ps
     - 610 ps
   * - ``evt_*``
     - north
     - 445 ps
     - 445 ps
   * - ``ftin_*`` / ``ftout_*``
     - west / east
     - 500 ps
     - 500 ps
   * - ``apb_*``
     - north
     - 4.0 ns on ``pclk``
     - 4.0 ns on ``pclk``

Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the
block's constraints.

Feedthrough
-----------

The host-DMA write bus crosses the block from west to east in exactly two
``clk`` cycles. ``ftin_side[0]`` is the write-valid bit. The block registers
data and byte enables only in cycles with write-valid set, so downstream logic
must qualify them with ``ftout_side[0]``. The sideband is registered every
cycle and cleared by ``rst_n``.

Physical view
-------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - rectangle, 2:1, long axis east-west
   * - west edge pins
     - ``ftin_*``, ``txreq_*``, ``rxreq_*`` on M4 and M6
   * - east edge pins
     - ``ftout_*``, ``txrsp_*``, ``rxrsp_*`` on M4 and M6
   * - north edge pins
     - ``axi_*``, ``evt_*``, ``apb_*``, ``pclk``, ``presetn`` on M5
   * - south edge pins
     - ``clk``, ``rst_n``, ``scan_*`` on M5
   * - signal layers
     - M1 to M7
   * - power
     - mesh on M8 and M9; connect your straps to it on M9
   * - reserved tracks
     - every fourth M7 track, counted from the kit's track origin, carries no
       block shape and is free for chip-level routing

The static IR-drop limit of 2% per rail is the block's own share. Your grid
above the block adds its own drop, so budget the two together. For the
block's analysis each SRAM is taken at 2.0 mW.

Deliverables
------------

The hand-off views (GDS, netlist, abstract LEF, Liberty for each corner, SPEF,
the SDC of each mode, the pin order and the rules report) are not built yet,
because the block is placed but not routed. When they are, the Liberty models
will be written from an SDC without a driving cell on the clock ports, one
corner per session.
