Run 10: the denser grid and the new synthesis, to detailed routing
==================================================================

Run 10 built the block in ``build/r7`` with commit ``f0cb668`` (the flow of
commit ``c750af0`` from the ECO stage on): run 09's synthesis and floorplan,
then the grid with M7 straps 0.768 um apart and the M8 and M9 mesh at
10.8 um, and every later stage. When this record was written, the ECO stage
was running, so there is no final database and no sign-off result yet.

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
(run 06: 12 ps), and the overflow was twice run 06's. The cause has not
been read from the paths yet. The CI stages of the flow (synthesis,
floorplan, grid, global placement, ``signoff --early`` and both floorplan
checks) passed on this run's global placement.
