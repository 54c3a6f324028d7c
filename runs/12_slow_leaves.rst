Run 12: slow leaves moved to their sinks
========================================

Run 12 built the block in ``build/r9b`` with commit ``8f44aaf``, from run
11's placement. Its tree step moves the buffer of each slow leaf net to the
centre of its sinks before any split, when the buffer stands more than 8 um
away. A net that is still slow in the next round is split by a copy of its
driver, as in run 11.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - leaf buffers moved, split buffers
     - 0, 35
     - 15, 15
   * - global route overflow
     - 0
     - 0
   * - global-route estimate: SS setup, SS hold, FF hold
     - +17.2, +20.7, +2.5 ps
     - +18.2, +20.6, +5.3 ps
   * - clock pins over 60 ps at TT, global-route estimate (probe)
     - 11 on 4 nets, worst 225.8 ps
     - 0, worst 52.3 ps

The probe is ``make clock-slew`` (``scripts/clock_slew.tcl``), which measures and judges nothing: the TT libraries of the kit, the SDC
of the mode ``func``, and every clock input pin of a register, clock gate
or macro. On run 10's routed extraction it read the same worst pin as the
sign-off clocks check (127.5 ps at ``cmt_key_entry[17]/CLK``) and 108 pins
over, against sign-off's 100 register clock pins.

Detailed routing (14 threads) took 2,430 s and ended with 0 markers
(49,885, 7,738, 5,612, 150, 0 per pass). On the flow's extraction at the
start of the ECO stage::

    flow: after routing, ss setup WNS -16.2 ps TNS -70.3 ps, hold WNS 7.1 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 204.3 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -0.3 ps

The probe on the routed extraction found no clock pin over 60 ps at TT
(worst 57.7 ps at ``u_park.link[313][6]/CLK``; run 11: 9, run 10: 108)::

    probe: 27311 clock sinks, 0 over 60 ps on 0 nets, worst 57.7 ps at u_park.link\[313\]\[6\]$_DFFE_PP_/CLK

The ECO round's repair (309 s) inserted 35 buffers on 51 nets with slew
violations, resized 20 cells, cloned 3 and added 6 hold buffers, leaving
116 nets to route again. That routing, the final database and a sign-off
run were not run in this session. The 2.3 ps margin to the clock slew
limit is thin, and only a whole run can show sign-off's reading.
