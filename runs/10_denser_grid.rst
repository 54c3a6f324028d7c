Run 10: the denser grid, the new synthesis and the ECO round
============================================================

Run 10 built the block in ``build/r7`` with commit ``f0cb668`` (the flow of
commit ``c750af0`` from the ECO stage on): run 09's synthesis and floorplan,
then the grid with M7 straps 0.768 um apart and the M8 and M9 mesh at
10.8 um, and every later stage. Its final database was judged by a whole
sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - grid, global placement (8 threads), placement
     - 96 s, 1,440 s, 80 s
   * - clock trees
     - registers at 419.3 ps, macros 23.3 ps ahead after 9 delay buffers; 3,169 trunk nets (250 s)
   * - scan, repair
     - 71 s, 349 s
   * - global route with repair
     - overflow 383 (M5 91, M6 292); on the estimate SS setup +19.6 ps, hold +24.0 ps at SS and
       +6.1 ps at FF (839 s)
   * - detailed routing (14 threads)
     - 4,280 s, with a CI run beside it for most of the time; markers per pass 49,689, 8,222, 6,165,
       201, 17, 0; 0 antenna violations

Timing after detailed routing, on the flow's extraction at the start of the
ECO stage::

    flow: after routing, ss setup WNS -42.0 ps TNS -400.1 ps, hold WNS 5.2 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 215.7 ps TNS 0.0 ps, hold WNS -2.8 ps TNS -2.8 ps

Setup lost 62 ps from the global-route estimate to the routed extraction
(run 06: 12 ps), and the overflow was twice run 06's. The worst of the 112
failing endpoints was an SRAM address input
(``u_order.g_bank[0].u_file.u_macro/raddr_in[4]``). The paths were not read
one by one, because the ECO round closed them.

ECO round
---------

The repair round (``5_3_eco``, 6 threads) inserted 19 buffers on 20 nets
with slew violations, resized 23 cells for setup and added 9 hold buffers.
The 114,804 unchanged cells stayed locked during legalisation, which moved
46 cells by 44.6 um in all, and 104 nets lost their wires. Their routing
(``5_4_reroute``) took 2,562 s and met no DRT-1231. Markers per pass were
1,220, 93, 33, 1, 1 and 0::

    flow: after the ECO, ss setup WNS 1.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 215.9 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -0.3 ps

Whole sign-off run
------------------

``signoff run signoff/chital_mtt.toml -D flow=build/r7/flow -j 8 --record``
ran for about 7,100 s on ``build/r7/flow/final.*``, beside placement and
global routing trials of run 11::

    SIGNOFF FAIL chital_mtt (not signed off): 23 passed; failed: ir; open: rtl, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

ir failed only because its pending row from run 07 no longer had anything
under it: the drop now passes, and the row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 10
   * - func setup at SS, TT, FF
     - -14.0, +155.1, +225.1 ps
     - +1.9, +156.8, +224.1 ps
   * - hold at SS, TT, FF (both modes)
     - -18.6, -9.1, -3.1 ps
     - +18.9, +13.5, -0.3 ps (1 endpoint)
   * - static IR drop, VDD and VSS
     - 8.80%, 5.22%
     - 1.43% (10.0 mV), 1.05% (7.35 mV)
   * - clock slew at TT
     - 108.8 ps, 68 pins over 60 ps
     - 127.5 ps, 100 of 26,098 pins over
   * - pins over the 0.32 ns slew limit at SS, TT, FF
     - 94, 38, 38
     - 37, 37, 39
   * - rtl: differing next states, macro inputs
     - 8,693, 38; 172 outputs
     - 12,166, 38; every output matches
   * - utilisation, cell area, power
     - 60.7%, 18,983 um2, 122.9 mW
     - 61.4%, 19,099 um2, 123.0 mW

DRC ran on 116 of 578 windows with no judged violation (113,923 markers in
16 stock rules, not judged), and LVS traced the GDS to the cells' pins. The
remaining misses are in signoff/pending. The slew misses sit at far loads of
high-fanout nets (``net17419``, a BUFx6f with 38 loads: 83 ps at the driver,
456 ps at ``_097866_/B2``); the flow's and sign-off's extraction agree on
them, and the ECO round's ``repair_design`` did not report them.

Own checks on the final database: SLVT 6.7% (7,670 of 114,716 cells, pass),
clock trunk wire below M5 7,330 segments and 3,203.5 um (miss), shapes on
reserved M7 tracks 0 and 0 too close (pass), floorplan pass, scan shift
through all 16 chains pass, four-state reset simulation pass, flat timing
pass (12 figures, each 0.0 ps from sign-off's). The hand-off views were not
written again from this database.

The layout picture is ``runs/layout_run10.png`` (the final database with its
grid, from ``flow/final.tcl``). The CI stages of the flow (synthesis,
floorplan, grid, global placement, ``signoff --early`` and both floorplan
checks) passed on this run's global placement.
