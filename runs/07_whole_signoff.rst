Run 07: the first whole sign-off run to its verdict
===================================================

Run 07 judged run 06's routed database after the mended ECO stage, in
``build/r4b``: the same placement, clock trees and detailed routing as run 06,
with parasitics extracted in a session of their own, so that the router's
219,866 patch rectangles reach the final database and the GDS. The ECO repair
round was off (``ECO_REPAIR`` 0), as in run 06. The flow is that of commit
``703d011``, and the bench and configuration those of ``27a1621``.

``signoff run signoff/chital_mtt.toml -D flow=build/r4b/flow -j 8 --record``
ran alone from 20:16 and gave its verdict after 9,766 s::

    SIGNOFF FAIL chital_mtt (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, clocks;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures are in runs/signoff.csv.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, coverage, placement, equiv, gatesim, grid, mutants, crossings, parasitics, corners, power, exceptions, constrained, sdc, macros, goals
     - pass (gatesim 22 of 22; mutants with the one survivor that the README describes)
   * - lvs, drc, routing
     - fail only on their pending rows, which named run 06's dropped patches: nothing fails under them now.
       LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck). DRC ran on 116 of
       578 windows, with 62,264 markers in 14 rules that stock blocks break too, which are not judged
   * - slack (open)
     - func SS setup -14.0 ps (8 endpoints, -66.3 ps in all); hold -18.6 ps at SS, -9.1 ps at TT and
       -3.1 ps at FF, the same in scan_shift, all at scan inputs
   * - electrical (open)
     - slew over 0.32 ns on 94 pins at SS and 38 at TT and FF (worst 0.420 ns at FF)
   * - clocks
     - fail: clock slew at TT up to 108.8 ps against 60 ps, on 68 of 26,107 register clock pins
   * - ir
     - fail: 8.80% on VDD (61.6 mV) and 5.22% on VSS (36.6 mV), against 2%
   * - rtl
     - fail: 8,693 register next states, 172 outputs and 38 macro inputs differ, with 5,880 RTL registers
       and 3,872 final registers unpaired
   * - antenna, rebuilt, frozen, levels, faults, record
     - N/A (no antenna rules in the kit, no view or fault listed, nothing frozen, no hardened block; the
       record is written, not compared)

Worst setup and hold slack, as the slack check printed them:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - -14.0 ps
     - -18.6 ps
     - +155.1 ps
     - -9.1 ps
     - +225.1 ps
     - -3.1 ps
   * - scan_shift
     - +4,378.0 ps
     - -18.6 ps
     - +4,559.8 ps
     - -9.1 ps
     - +4,662.9 ps
     - -3.1 ps

The run's area figures are die_area_um2 55,325 and core_area_um2 53,188,
with 18,983 um2 of standard cells and 13,309 um2 of macros (60.7% of the
core). Power is 122.9 mW at the [power] corner.

Register names and the rtl check
--------------------------------

The rtl check pairs registers of the final netlist with the RTL's by name.
Synthesis had let memory port widening merge array words: ``u_event``'s
eight 128-bit entries became two 512-bit words, and ``u_walker``'s line
tags two words of about 1,880 bits, so their registers carried names such as
``u_event.entry_data[0][511]`` that the RTL does not have. With 5,880 RTL
registers unpaired, the check found differences from states that only the
unpaired registers allow. equiv, which compares the final netlist with the
synthesis netlist, passed, and so did the gate-level bench.

Synthesis now maps the arrays to word registers before flattening, with
widening off (commit ``afe9d9d``). In its netlist 5,102 of the 5,880 names
are present, at 96,167 cells (96,769 before). Most of the rest are the 11 top
bits of each of the walker's 64 line tags, which synthesis removes as
constant. No netlist of the new synthesis has been judged by the rtl check
in this run.

IR drop
-------

The drop is worst in the macro row and lowest in the logic band above it.
The maximum drop over each 20 x 12 um tile (VDD, mV; y upward from the core's
south edge):

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 80
     - x 80 to 200
     - x 200 to 260
     - x 260 to 332
   * - 108 to 166
     - 4 to 13
     - 7 to 19
     - 12 to 19
     - 5 to 14
   * - 84 to 108
     - 10 to 19
     - 18 to 30
     - 18 to 26
     - 13 to 23
   * - 0 to 84 (macro row)
     - 15 to 42
     - 33 to 48
     - 34 to 62
     - 17 to 43

The sources are the 15 VDD and 16 VSS pin shapes on M9, taken as ideal. The
limit is 14 mV. The logic band stays within 19 mV over the same M8 and M9
mesh, while the macro row, whose current must reach M6 through the macros'
M5 straps, drops up to 62 mV. The grid over the macro row is therefore the
first part to strengthen. This reading has not been tested by a changed
grid.

Clock slew
----------

The 68 clock pins over 60 ps at TT hang on nine leaf nets of 5 to 20 sinks
each, driven by BUFx8, BUFx12f and BUFx16f buffers, for example::

    clknet_leaf_13__090779_   13 of 19 sinks over   BUFx8_ASAP7_75t_SL
    clknet_4_7_0__090754_     13 of 18              BUFx12f_ASAP7_75t_SL
    clknet_leaf_5_clk_regs     7 of 20              BUFx8_ASAP7_75t_SL

Since the drivers are large for so few sinks, long leaf wires are the likely
cause. The wires were not measured.

Own checks
----------

On ``build/r4b/flow/final.odb`` and its netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass, 7.0% (7,864 of 113,115 cells)
   * - rules
     - fail: clock trunk wire below M5 6,882 segments, 2,891.3 um; 0 shapes on reserved M7 tracks and 0 too
       close; 0 padded cells with a neighbour closer than one site
   * - floorplan and scan targets
     - pass
   * - scan shift simulation, all 16 chains
     - pass
   * - four-state reset simulation
     - pass
   * - flat timing against the sign-off figures
     - see below

The trunk segments below M5 are short hops between a cell and the tree
buffer beside it. Of the 3,145 trunk nets, 1,193 join a clock gate to the
single buffer under it and 1,163 join two buffers of a level-balancing chain;
816 of the nets with one load have the two cells within 2 um.

What was not done
-----------------

The ECO repair round was off, so the routed misses of run 06 stand. The
changed ECO stage has repaired the same routed database in ``build/r5``,
but no sign-off check has judged that result.

The hand-off views were written again from this database (``make views``
in ``build/r4b/views``): GDS, abstract LEF, netlists, SPEF, SDC files, the
pin order, the rules report and Liberty at SS, TT and FF, one session a
corner.
