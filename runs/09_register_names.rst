Run 09: register names kept through synthesis, and two probes
=============================================================

Run 09 rebuilt the block in ``build/r6`` from synthesis to global routing
with commit ``afe9d9d``, whose synthesis maps register arrays to word
registers with memory port widening off. The grid was still that of run 07.
Detailed routing was not run, because the grid change of run 10 followed
the IR probe below.

Synthesis and placement
-----------------------

Synthesis gave 96,167 cells (96,769 in run 06) in 176 s, with no register
left under a generated name (9 before). The stages then ran as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement (8 threads)
     - 1,782 s
   * - placement
     - 97,119 cells, worst setup slack +12.0 ps at SS, SLVT 2.0%
   * - clock trees
     - registers at 411.2 ps, macros 36.4 ps ahead of them; 3,152 trunk nets
   * - global route with repair
     - overflow 360 (M5 105, M6 255; run 06: 184); on the estimate SS setup -2.6 ps,
       hold +24.1 ps at SS and +14.7 ps at FF

rtl check on the new netlist
----------------------------

``signoff run signoff/chital_mtt.toml --only rtl`` judged the synthesis
netlist of this run, read through the floorplan database (``build/rtl_test``,
whose ``final.odb`` is the floorplan of run 09). It took 1,984 s::

    OPEN  rtl   4 of 6 items passed
          fail registers: 12166 of 27177 registers' next states differ from the RTL
          fail macros: 38 of 1971 macro inputs differ from the RTL
          note: 71 registers of the RTL have no partner
          note: 10 registers of the final netlist have no partner

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (old synthesis)
     - run 09
   * - outputs that differ
     - 172 of 1,050
     - 0 (pass)
   * - RTL registers without a partner
     - 5,880
     - 71
   * - final registers without a partner
     - 3,872
     - 10
   * - register next states that differ or stay unmatched
     - 8,693 of 22,584
     - 12,166 of 27,177

The registers still unpaired are all in a few places:
``u_walker.slot_access_q``, ``u_walker.slot_state_q`` and
``u_walker.req_op_q``, where the netlist's names have the wrong depth
(``u_walker.slot_access_q[0]`` for ``u_walker.slot_access_q[0][0]``, and
``req_op_q[2]`` on a two-bit register), and ``u_replay``'s note and clear
queues and ``u_key_cache.write_word``. These registers feed most of the
walker and replay logic, so the differing next states are expected to follow
from them; that has not been shown. The rtl check stays open.

IR probe
--------

To choose the grid of run 10, OpenROAD's ``analyze_power_grid`` was run on
this run's ``5_1_grt.odb`` with the SS libraries, each SRAM at 2.0 mW, the
M9 straps as sources and M8 and M9 at 8.4 and 8.9 mohm per square. The grid
was removed and built again with each setting in the same session (the M7
routing blockages removed first, since pdngen stops with PDN-0179 on them).
Worst drop:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
   * - as built (M7 every 10.752 um, M8 and M9 every 21.6 um)
     - 65.6
     - 38.4
   * - the same, removed and built again
     - 65.6
     - 38.4
   * - M7 four times as dense (about 2.7 um)
     - 28.3
     - 18.6
   * - M7 four times as dense, M6 every 5.4 um
     - 15.2
     - 15.1
   * - M7 every 1.28 um, M8 and M9 every 10.8 um
     - 12.8
     - 8.9
   * - M7 every 0.768 um, M8 and M9 every 10.8 um (run 10)
     - 10.1
     - 7.4
   * - M7 every 1.28 um, M6 every 5.4 um, M8 and M9 every 10.8 um
     - 6.0
     - 6.0

On the grid as built, the probe read 65.6 mV where sign-off read 61.6 mV
(run 07). Run 10 takes the M7 and mesh change and leaves M6 alone, because
M6 carries the most overflow at global routing and M7 only 3% of the
demand. An M8 pitch of 5.4 um is refused by pdngen (PDN-0175, at least 6.4).

Clock slew probe
----------------

A trial step after the tree split every leaf net whose clock pins read over
45 ps at SS on placement parasitics into two halves, each with a buffer of
the driver's size. On this run's tree the count rose from 39 to 58 and 92
nets over three rounds: the leaf buffers of the gated trees
(``u_check.tc_clock``, ``u_xlate_cache.cmt_clock``,
``u_key_cache.chk_clock``) see input slews of up to 338 ps, so a split leaf
inherits the slow edge. The step was not kept. The macro leaf buffers
(BUFx4 with two SRAM clock pins) read 141 ps at their output.
