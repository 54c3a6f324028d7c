Run 06: the whole flow again, with repair at global routing
===========================================================

This run rebuilt the block from synthesis in ``build/r4`` with the flow of
commit ``11585e5`` and the bench of ``545360a``. It changed three things
against run 05:

* Stacked macros stand 0.54 um apart (``MACRO_STACK_GAP``). Run 05's five
  detailed-routing markers were M4 spacing at the top pin of the lower macro
  of each stack, where the upper macro abutted it.
* The global-route stage repairs timing on its own estimate (SS setup margin
  20 ps, hold margin 15 ps), so that detailed routing takes the new cells
  once. Run 05 left every repair to the ECO stage, whose first round moved
  routed cells and was stopped.
* Global placement runs with eight threads.

The ECO stage ran with its repair round switched off (``ECO_REPAIR`` 0). It
extracted and reported only, so that a whole sign-off run could start in the
time left.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis, floorplan, macros, pins, grid, rules
     - 4
     - 5 min
   * - global placement
     - 8
     - 1,905 s
   * - placement, clock trees, scan, repair
     - 4, 8, 8, 8
     - 116, 402, 70, 423 s
   * - global route with repair
     - 8
     - 737 s
   * - detailed routing
     - 14
     - 3,633 s
   * - ECO (extraction and report), finish and stream
     - 14, 8
     - 235, 80 s

Placement, clock trees, scan and repair
---------------------------------------

* Placement: 97,668 cells, worst setup slack +26.7 ps at SS on placement
  parasitics; 16 nested clock gates merged.
* Clock trees: register mean arrival 414.8 ps at SS (493.9 in run 05); the
  macro tree with 8 delay buffers at 375.3 ps, 39.5 ps ahead of the
  registers; 3,145 trunk nets under the trunk rule.
* Scan: 16 chains, 15 on ``clk`` of 1,720 to 1,733 flops and one on ``pclk``
  of 219.
* Repair: 3,461 hold buffers (6,218 in run 05). After legalisation::

      flow: ss setup WNS 1.1 ps TNS 0.0 ps, hold WNS 1.6 ps TNS 0.0 ps
      flow: ff setup WNS 217.6 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -120.8 ps

Global routing and its repair
-----------------------------

The first global route left 184 overflow (411 in run 05)::

    M4             1123478        423852           37.73%             1 /  0 / 13
    M5             1344360        199128           14.81%             1 /  2 / 40
    M6             1256675        405863           32.30%             3 /  1 / 131
    Total          7019225       2014764           28.70%             5 /  3 / 184

The router also took the trunk rule off 18 clock nets to relieve
congestion (GRT-0273), among them ``clknet_0_clk_regs`` and
``clkbuf_macro_branch_2_out``.

Repair on the estimate then went as follows::

    flow: before repair, ss setup WNS -77.5 ps, hold WNS -30.4 ps
    flow: before repair, ff setup WNS 216.5 ps, hold WNS -62.9 ps
    (setup repair: 200 cells resized, 2 buffers, to +20.0 ps on its own estimate)
    flow: before hold repair, ss setup WNS 26.9 ps, hold WNS -6.2 ps
    flow: before hold repair, ff setup WNS 231.1 ps, hold WNS -27.1 ps
    (hold repair: 3,386 buffers for 2,892 endpoints)
    flow: ss setup WNS -1.8 ps TNS -1.9 ps, hold WNS 18.6 ps TNS 0.0 ps
    flow: ff setup WNS 229.0 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps

Two attempts failed on the way, and the stage was mended each time:

* The incremental route after legalisation stopped with GRT-0232
  (congestion too high); both incremental routes now allow congestion, as
  the first route does.
* Hold repair under global-route parasitics reroutes globally after every
  buffer (``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``,
  seen in the debugger), and after 40 minutes it had not printed its first
  row. The estimate is now written as SPEF and read back over placement
  parasitics, so that only the nets that repair changes get a placement
  estimate. The first try of that legalised outside incremental routing and
  crashed in ``GlobalRouter::addDirtyNet``; incremental routing now starts
  before the hold repair.

Detailed routing
----------------

Pass 0 took 19 minutes (33 in run 05)::

    [INFO DRT-0199]   Number of violations = 49347.

The passes then converged to zero::

    pass      1     2     3   4   5
    markers 7567  5441  183   1   0

The antenna check found 0 net and 0 pin violations. The gap between stacked
macros removed run 05's five markers.

Timing after detailed routing, on parasitics extracted by the flow::

    flow: after routing, ss setup WNS -14.0 ps TNS -66.3 ps, hold WNS -18.6 ps TNS -52.5 ps
    flow: after routing, ff setup WNS 218.9 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -3.1 ps

The worst setup paths end at ``link_b_slot``, launched by ``_161239_``, as
in run 05. Routed slack was 12 ps (setup) and 11 ps (hold at FF) below the
global-route estimate. The ECO repair round was not run.

Own checks on the final database
--------------------------------

All own checks except flat timing ran on ``build/r4/flow/final.odb`` and
its netlist, during the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``check_vt.py``)
     - pass, 7.0% (7,864 of 113,115 cells)
   * - rules (``check_rules.py``)
     - fail: clock trunk wire below M5 7,045 segments, 2,894.4 um (run 05:
       7,713); 0 shapes on reserved M7 tracks and 0 too close; 0 padded
       cells with a neighbour closer than one site
   * - floorplan and scan targets (``check_floorplan.py``)
     - pass, every chain traced, macros on their columns with the gap
   * - scan shift simulation, all 16 chains
     - pass
   * - four-state reset simulation
     - pass
   * - flat timing against the sign-off figures
     - not run: it needs the whole sign-off run's results

The hand-off views (``make views``) were written from the same database in
``build/r4/views``: GDS, abstract LEF, netlists, SPEF, the SDC files, the pin
order, the rules report and Liberty at SS, TT and FF, one session a corner.
The model sessions, with undriven ports, read worst setup -4.9 ps and hold
-18.6 ps at SS, +165.9 and -9.1 ps at TT, +227.8 and -3.7 ps at FF.

Whole sign-off run
------------------

``signoff run signoff/chital_mtt.toml -D flow=build/r4/flow -j 8 --record``
was started alone at 17:53 on the final database and GDS. Results as
printed 91 minutes in, when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, coverage, equiv, placement, crossings, parasitics, corners, power, grid
     - pass
   * - gatesim
     - pass, 22 of 22 (1,337 s)
   * - mutants
     - pass, 2 of 2 (one survivor, ``rtl/mtt_arbiter.sv`` line 344)
   * - lvs
     - fail, 6 of 7: ``gds/wires``, 35 wires, vias or pins of the database
       missing from the GDS, all on M2 at the SI pin of an SDFHx1 scan flop
   * - drc
     - fail, 2 of 8 (116 of 578 windows): M2.S.6 538, M3.S.6 3,008, M4.S.2 6,
       V1.M2.EN.2 30,806, V1.S.3 17, and the same ``gds/wires`` misses
   * - antenna, rebuilt, frozen
     - N/A (the kit has no antenna rules; no view listed; nothing frozen)
   * - routing, ir, clocks, sdc, constrained, exceptions, slack, electrical, rtl, macros, goals, record
     - no result: the run had not ended (the timing audit of mode func at SS
       and the routing check's tile 17 were still running), so there is no
       verdict and runs/signoff.csv has no row of this run

The LVS and DRC faults were not in run 05, whose routing had the same
router. The routing check's tile logs showed 10,000 Min Area markers on
tiny M2 and M3 stubs, which pointed at the wires. Decoding one net
(``_011193_``) in each database showed it: the routed database held the
router's patch rectangles, and the final database had none, with every wire
re-encoded. Counting over all nets::

    build/r4/flow/5_2_route.odb   219866 patch rectangles
    build/r4/flow/final.odb            0
    build/r4b/flow/final.odb      219866   (ECO stage mended, same routed database)

The ECO stage had run ``extract_parasitics`` in the session that then wrote
``5_3_eco.odb``, and extraction rewrites the wires it reads. Run 05's judged
database came straight from detailed routing and never went through that
session. The stage now writes its database before any extraction, and
extracts in a separate OpenROAD session (``flow/extract.tcl``) from a
written database. The same fault would also explain the 400,969 markers of
run 05's first ECO round, whose detailed routing started from wires that
the extraction had stripped; that was not checked.

The mended stage was rerun on run 06's routed database in ``build/r4b``; its
slack is unchanged (SS setup -14.0 ps, hold -18.6 ps) and its final
database keeps every patch. That database has not been judged by
``signoff``.

The picture ``runs/layout_run06.png`` is a KLayout rendering of the streamed
GDS (M2 to M7 and vias, no supply mesh), reduced to 1,200 pixels and 96
colours with ImageMagick's ``convert``. The kit's fakeram views have no
layout, so the macros show only their routing and supply shapes.
OpenROAD's ``save_image`` failed on this machine (GUI-0078) in its offscreen
mode.
