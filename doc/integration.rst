Integration notes
=================

Chital-MTT is placed once on the chip and serves all 1,024 queues of the
SmartNIC. It sits between the transmit and receive DMA engines on its west
side, their consumers on its east side, and the host interface and the event
engine to its north, and it carries the host-DMA write bus from west to east.
The port contract is in the Chital-MTT interface document.

Outline and orientation
-----------------------

The block is a rectangle of 332.64 x 166.32 um (55,324.7 um2 in run 16), long
axis east-west, with a core margin of 2.16 um. The 19 SRAMs stand in one row
along the south edge, at most 84 um tall, and the logic fills the band above
them.

Place the block unrotated (R0). Every interface has its edge, and a rotated
or mirrored block puts the interfaces on the wrong sides. Put the block's
origin on a multiple of 0.064 um (the M7 pitch) in x, so that its reserved M7
tracks fall on your M7 tracks.

Pins and budgets
----------------

Signal pins sit on M4 and M6 at the west and east edges, and on M5 at the
north and south edges. Run 02's floorplan check found all 2,262 signal pins on
their edges and layers, and run 16's check of the final layout passed, as
did its check of the abstract against the pin order (2,323 rows).

The budgets count from the mean arrival of the block's own clock at its
registers. A budget on an interface binds every signal of it, the ready in the
other direction too, and the minimum delay is 0 in both modes. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the block's
constraints, clocks and resets included.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, layer
     - clock
     - func, in and out
     - scan_shift, in and out
   * - ``ftin_*``
     - 600
     - west, M6
     - ``clk``
     - 500 ps in
     - 2,500 ps
   * - ``txreq_*``, ``rxreq_*``
     - 260
     - west, M4
     - ``clk``
     - 445 ps
     - 2,500 ps
   * - ``ftout_*``
     - 600
     - east, M6
     - ``clk``
     - 500 ps out
     - 2,500 ps
   * - ``txrsp_*``, ``rxrsp_*``
     - 196
     - east, M4
     - ``clk``
     - 500 ps
     - 2,500 ps
   * - ``axi_*``
     - 357
     - north, M5
     - ``clk``
     - 610 ps
     - 2,500 ps
   * - ``evt_*``
     - 130
     - north, M5
     - ``clk``
     - 445 ps
     - 2,500 ps
   * - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - north, M5
     - ``pclk``
     - 4.0 ns
     - 2,500 ps
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - south, M5
     - 
     - see Clocks, Resets and Scan
     - 
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 30
     - south, M5
     - ``clk``
     - 500 ps
     - 2,500 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - south, M5
     - ``pclk``
     - 500 ps
     - 2,500 ps

The feedthrough pins enter and leave on M6 at matching heights, lane by lane
with each byte enable beside its data. The scan pins sit at the mouths of the
channels between the macro columns.

Run 16 met hold with these budgets in both modes at every corner, and missed
func setup at SS by 13.3 ps on 4 endpoints inside the block (run 13 met
both, func setup +0.5 ps at SS).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - scan_shift
     - pin
     - drives
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - south edge, between translation way 3 and the line buffer
     - every core register, the 19 SRAMs and the feedthrough stages
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - north-west corner
     - the APB registers and the ``pclk`` side of the command crossing

The two clocks are asynchronous, and the block bounds its own crossings.
``pclk`` must not run faster than ``clk``; within that, the two need no
relation. ``pclk`` can stop, or not run at all, while ``clk`` runs, and
commands and status copies then wait. The block's constraints use 30 ps of
setup and 8 ps of hold uncertainty, 5% derates early and late, and a further
10% on the SRAMs.

The block builds its own trees from the two pins, so its Liberty models give
the insertion delay in their port arcs. If your tree delivers the edge to the
block's registers when it reaches your own, the budgets above are what you
have. The tree holds the registers on port paths near the mean arrival of
their clock: it taps a clock gate whose port registers arrive late one level
higher in the tree, and delays a leaf whose port registers arrive early, until
they lie within 35 ps on its own estimate; the ECO stage measures them again
on the routed extraction with a 50 ps window. In run 16 one port register,
``kc_aux[44]``, arrived 66.7 ps after the mean of ``clk`` at SS (58.8 ps at
TT), against the sign-off limit of 55.6 ps (5% of the period); every other
port register was within it. In runs 14 and 15 they spread up to 41.9 and
43.1 ps, and in run 13, before this step, 56.9 ps.

.. list-table::
   :header-rows: 1

   * - mean arrival at the registers (run 16)
     - SS
     - TT
     - FF
   * - ``clk``
     - 396.4 ps
     - 307.0 ps
     - 261.0 ps
   * - ``pclk``
     - 148.0 ps
     - 109.5 ps
     - 89.2 ps

Resets
------

``rst_n`` and ``presetn`` are active low and can be asserted at any time
without a clock. Each passes a two-flop synchroniser on its own clock, which
releases it on the second rising edge after the pin rises. With
``test_mode`` at 1 both synchronisers pass their pin straight through, and
each side leaves reset as soon as its pin rises.

A port never accepts a transfer while the logic behind it is in reset. The
core's handshakes are ANDed with the output of the core reset synchroniser,
which is asserted asynchronously, so they close before the first edge in
reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports
     - what you must do
   * - ``rst_n``
     - ``txreq_ready``, ``rxreq_ready``, ``txrsp_valid``, ``rxrsp_valid``,
       ``evt_valid``, ``axi_arvalid`` and ``axi_rready`` are low. Requests in
       flight, parked requests, walks, queued responses and events are
       dropped. ``ftout_side`` is cleared in both stages, so ``ftout_side[0]``
       is 0 for two edges after the release. ``ftout_data`` and ``ftout_be``
       are not reset and can show a beat whose write-valid bit the reset
       cleared. After the release the block sweeps its
       tags for 517 cycles, and both request ports stay closed until the sweep
       has ended and the driver has sent ``ENABLE``. The APB port keeps
       working; ``STATUS`` shows ``ENABLED`` at 0 and ``SWEEP`` at 1 meanwhile,
       ``FAULTS`` and ``DROPPED`` count again from 0, and a command in flight
       is finished or dropped, never repeated.
     - Reset the host interface's AXI read path with ``rst_n``. A beat that
       was outstanding when ``rst_n`` fell must not reach the block
       afterwards, because ``axi_arid`` values are reused from the first walk
       after the reset. The driver must then set domains, the key table base
       and the AXI attributes again before ``ENABLE``.
   * - ``presetn``
     - ``apb_pready`` is low, and the APB registers return to their reset
       values. The first access after the release may see wait states until
       the synchroniser has released the APB side. Every ``clk`` port keeps
       working, and the core takes no command while ``presetn`` is low. A
       command in flight is taken at most once.
     - Nothing beyond the APB bus.

Asserting both resets does to each side what its own reset does.

Feedthrough
-----------

The host-DMA write bus crosses the block from west to east in exactly two
``clk`` cycles. ``ftin_side[0]`` is the write-valid bit. The block registers
data and byte enables only in cycles with write-valid set, so downstream logic
must qualify them with ``ftout_side[0]``. The sideband is registered every
cycle and cleared by ``rst_n``.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with their
pins on the south edge. Chains 0 to 14 hold the ``clk`` registers in strips
of equal length, and chain 15 holds the ``pclk`` registers alone, so no chain
mixes clock domains. In run 06 the ``clk`` chains held 1,720 to 1,733 flops
and chain 15 held 219. No chain ends on the first stage of a synchroniser.
The flow writes the order of each chain to
``build/flow/reports/scan_chains.txt``, and ``make scan-sim`` shifts a
pattern through every chain of the final netlist (passed in run 16).

Every scan flop has only an inverted output (``QN``), so take each chain's
inversion from the final netlist, as the shift simulation does.

For shift, run both clocks at 10 ns and hold ``scan_en`` and ``test_mode`` at
1. Every clock gate is then open, and both resets reach the registers
straight from their pins, which the tester must hold steady through the
shift. The ``scan_shift`` constraints give every port 2,500 ps of the period
each way. In mode ``func`` both controls are held at 0, and the chain ends
keep the 500 ps budget because they are functional flops. Mode
``scan_shift`` times ``scan_en`` as a scan port, and no mode times
``test_mode``, which therefore changes only while both clocks are stopped.

Power and IR drop
-----------------

``VDD`` and ``VSS`` are pins on M9: vertical straps 1.6 um wide, a pair every
10.8 um, with ``VDD`` and ``VSS`` 1.6 um apart. Connect your grid to them on
M9. Below them the block has its own mesh on M8, straps on M7 (on free tracks
only), M6 and M5, M5 straps over every macro joined to its M4 supply
stripes, and rails on M1 and M2.

The chip's static drop must stay within 2% per rail, and the drops of the
levels add. In run 16 the block dropped 1.43% (10.0 mV) on ``VDD`` and 1.05%
(7.36 mV) on ``VSS`` of the 0.7 V typical supply, with its M9 pins taken as
ideal sources and each SRAM at 2.0 mW (run 10 found the worst drop in the
macro row). That leaves 0.57% (4.0 mV) on ``VDD`` and 0.95% (6.64 mV) on
``VSS`` for your grid down to the block's pins. Run 16 put the block's power
at 124.5 mW on the sign-off workload at 1.111 ns, with each SRAM at 2.0 mW.

Reserved tracks and the abstract
--------------------------------

Every fourth M7 track from the kit's track origin is reserved for your
routing: x = 0.016 um + n x 0.256 um in the block's coordinates, 1,300 tracks
across the die (run 02). The block puts no shape on them, its own grid
included. Run 16 counted 0 shapes on them and 0 closer than the minimum
spacing.

The abstract LEF blocks every layer that the block uses over the whole
outline, with two exceptions. On M7 the obstruction is cut into strips that
leave a gap over each reserved track, one wire wide plus one minimum spacing
on either side, so your wire on the track is legal. M9 carries no
obstruction, only the supply pins. Your signals can therefore cross the
block on the reserved M7 tracks, and M9 is left to your supply straps.

Figures that are estimates
--------------------------

The kit has only a typical Liberty view of its SRAMs, and the block reads it
at the slow and fast corners alike, with a further 10% derate. The following
figures rest on it and are estimates:

- the SRAM clock-to-output (218 ps typical, about 240 ps with the derate) and
  the setup and hold at the SRAM inputs (about 50 ps of hold) at SS and FF;
- the slack of every path that starts or ends at an SRAM pin, at SS and FF,
  and with it the block's worst slack where such a path is the worst;
- the SRAM power of 2.0 mW each (38 mW in all), and with it the power and the
  IR drop above.

Sign-off status
---------------

The block is not signed off. Release 1.0 is commit ``654dfd2``, and its run,
run 16, was ``make signoff`` from a clean checkout of it. The sign-off
command ended with ``SIGNOFF OPEN``: 25 checks passed, and slack and clocks
are open.

.. list-table::
   :header-rows: 1

   * - item
     - run 16
   * - setup, func, SS, TT and FF
     - open: -13.3 ps at SS on 4 endpoints inside the block; +163.8 and
       +233.3 ps at TT and FF
   * - hold, both modes, SS, TT and FF
     - met: +5.0, +7.3 and +5.6 ps
   * - scan_shift setup
     - met: +3,121.3 ps at SS
   * - clock slew at TT
     - met: 42.4 ps against 60 ps
   * - port register skew on ``clk``
     - open: 66.7 ps at SS and 58.8 ps at TT against 55.6 ps, on
       ``kc_aux[44]`` alone
   * - pin slew, routing, DRC, LVS, IR, power, equivalence, gate-level
       bench, coverage, mutants, exceptions
     - pass
   * - clock trunk wire below M5 (own rule check)
     - miss: 7,911 segments, 3,605.0 um
   * - shapes on reserved M7 tracks (own rule check)
     - pass: 0, and 0 too close
   * - SLVT share, floorplan, scan shift, reset simulation
     - pass (SLVT 7.3%)
   * - abstract and timing model checks of the views
     - pass (largest model difference 0.00 ps at SS, TT and FF)

Run 13 met setup and hold (func SS setup +0.5 ps) but missed clock slew,
port skew and pin slew; run 15, a stage-by-stage trial, met pin slew and
port skew and missed setup by 22.2 ps and clock slew at TT.

The kit has no LVS deck and no antenna rules, so LVS traces the GDS's metal
and vias to the cells' pins (run 07), and the antenna check was not
applicable in run 16. In run 10, the latest record that gives the detail, DRC
ran on 116 of 578 windows and did not judge the markers of 16 rules that stock
blocks also break. Run 16 is the first whole run of a netlist from the
current, repeatable synthesis.

Timing exceptions
-----------------

Each path exception of the constraints is listed below with its written
reason. The endpoint counts come from ``make exceptions``
(``flow/exceptions.tcl``), which reads each mode's constraints as sign-off
does and counts the endpoints of the paths that each exception matches, one
path per endpoint. The counts are those of run 14's database after scan
stitching, with ideal clocks. The
lines are those of ``chital_mtt_func.sdc`` and ``chital_mtt_scan_shift.sdc``.
``chital_mtt_func_scan.sdc`` has no exception, and no constraint sets a
multicycle path.

.. list-table::
   :header-rows: 1

   * - mode, lines
     - exceptions
     - written reason
     - endpoints, each
   * - ``func``, 30 and 31
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - hold scan shift and the test bypass off
     - none; case analysis
   * - ``func``, 87 and 88
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold``, both from ``rst_n``
     - asserted without a clock and released through a two-flop
       synchroniser, so only the reach into the synchroniser is bounded and
       no hold check applies
     - 3: both ``u_core_reset`` flops, and the test bypass gate, where
       ``test_mode`` at 0 ends the path
   * - ``func``, 89 and 90
     - the same from ``presetn``, bounded to 10,000 ps
     - as for ``rst_n``
     - 3: both ``u_apb.u_reset_sync`` flops and their bypass gate
   * - ``func``, 95 and 96
     - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``pclk`` to ``clk``
     - ``mtt_cdc`` holds each word steady through a four-phase handshake
       whose request and acknowledge pass two-flop synchronisers, so a held
       bit must only settle within one core period
     - 76: the 73 command-word registers (``cmd_arg0`` to ``cmd_arg2``,
       ``cmd_opcode``) and the first stages of the request, snapshot-request
       and APB-alive synchronisers
   * - ``func``, 97 and 98
     - the same from ``clk`` to ``pclk``
     - as above
     - 38: the 36 status copies (``copy_faults``, ``copy_dropped`` and four
       status bits) and the first stages of the acknowledge and
       snapshot-acknowledge synchronisers
   * - ``scan_shift``, 33 and 34
     - ``set_case_analysis 1`` on the ``SE`` pins of the 26,091 scan flops
       and on ``test_mode``
     - every scan flop takes its scan input and the reset synchronisers pass
       both resets straight through; ``scan_en`` is held at the flops, not
       at its port, so that it does not reach the clock gates as a constant
     - none; case analysis
   * - ``scan_shift``, 85 and 86
     - ``set_max_delay 10000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - with the test bypass on, both resets reach the registers straight
       from their ports, which the tester holds steady through shift
     - 4,611: the data pins of 4,561 registers that the resets reach, 41
       output ports (the 34 APB completer ports and the seven core
       handshakes), 5 clock-gate enables and the 4 reset-synchroniser flops
   * - ``scan_shift``, 90 and 91
     - ``set_max_delay 10000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``pclk`` to ``clk``
     - the two clocks are still unrelated in shift, and no chain crosses
       between them
     - 75: the 73 command-word registers and the first stages of the
       request and snapshot-request synchronisers
   * - ``scan_shift``, 92 and 93
     - the same from ``clk`` to ``pclk``
     - as above
     - 42: the 36 status copies, the first stages of the acknowledge and
       snapshot-acknowledge synchronisers, and the ``SE`` pins of the four
       ``pclk`` clock gates

The 14 path exceptions and the four case analyses make the 18 exceptions
that sign-off counts. Case analysis adds no endpoints, and each hold-only
false path covers the same endpoints as the bound above it, so every
endpoint is counted once for each of the two lines. The endpoints add up to
240 in ``func`` and 9,456 in ``scan_shift``, 9,696 in all, which is the
figure of sign-off's early run on the same database (run 14, after scan
stitching) and of run 16's whole sign-off run.

In ``scan_shift`` the scan enable is held at the flops rather than at its
port because of the kit's clock gates. Their only rising ``CLK`` to ``GCLK``
arc has no ``when`` condition, and OpenSTA drops such a default arc when the
condition of another arc between the same pins, ``ENA + !ENA * SE`` on a
falling arc, is held true. With ``scan_en`` held at 1 on the gates, 20,716
of the 26,114 register clock pins lost their rising edge in OpenSTA (run 14,
ideal clocks), and their shift paths went untimed. If you time the block's
shift mode with the kit Liberty, use these constraints or hold the gates'
``SE`` pins free in your own. ``scan_en`` itself takes the 2,500 ps budget
of the scan ports.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - format
     - contents
   * - ``chital_mtt.gds``
     - GDSII
     - the final layout, streamed with the kit's layer map; the SRAM cells
       are empty, because the kit's SRAM views have no layout, and you must
       merge their layouts in
   * - ``chital_mtt.lef``
     - LEF abstract
     - outline, signal pins, ``VDD`` and ``VSS`` pins on M9, and the
       obstructions described above
   * - ``chital_mtt.v``
     - Verilog netlist
     - the logic, without taps, fillers and decaps
   * - ``chital_mtt_lvs.v``
     - Verilog netlist
     - every cell with its supply connections, for LVS
   * - ``chital_mtt.spef``
     - SPEF
     - parasitics of the routed nets; the kit has one set of extraction rules,
       so one file serves every corner
   * - ``chital_mtt_ss.lib``, ``chital_mtt_tt.lib``, ``chital_mtt_ff.lib``
     - Liberty
     - timing model of mode ``func`` at one corner each, written without a
       driving cell on the inputs, because a driver on the clock port would
       enter every arc; the models are nominal, so apply the block's derates
       (5% early and late, 10% on the SRAMs) at your level; ``make views``
       compares every port arc with flat nominal timing of the same database
       at zero external load (run 14: 7,808 arcs a corner, largest
       difference 0.00 ps at SS, TT and FF); the load axis of the output
       tables comes from the model writer alone and is not compared, because
       the flat timing on SPEF parasitics leaves a port's ``set_load`` out
   * - ``chital_mtt_func_standalone.sdc``, ``chital_mtt_scan_shift_standalone.sdc``
     - SDC
     - the constraints of each mode as read at SS, with each port delay
       referred to the register clock pin nearest the mean arrival
       (``-reference_pin``); use these
   * - ``chital_mtt_func.sdc``, ``chital_mtt_func_scan.sdc``,
       ``chital_mtt_scan_shift.sdc``
     - SDC
     - the committed constraints, which find the mean clock arrival with the
       sign-off helper they source, so they read only where it is installed
   * - ``chital_mtt_pins.csv``
     - CSV
     - the pin order (see below)
   * - ``rules_report.txt``
     - text
     - the manufacturability rules applied and their counts: clock trunk wire
       below M5, shapes on reserved M7 tracks, and padding

The pin order file has one row per pin shape, under the header ``pin``,
``edge``, ``layer``, ``order``, ``coordinate_um``. The edges come in the
order west, north, east, south. ``order`` counts from 1 along the edge, and
``coordinate_um`` is the centre of the shape along it from the block's
origin: y on the west and east edges, from south to north, and x on the
north and south edges, from west to east. The supply pin shapes come last,
under the edge ``core``, ordered by x.
