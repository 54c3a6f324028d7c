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

Detailed routing of run 12 was started with 14 threads at the end of this
record's session.
