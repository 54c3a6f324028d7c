Run 14: closure trial by class
==============================

Run 14 built the block in ``build/r14`` from synthesis to GDS, stage by
stage: synthesis to placement on commit ``7c25d2f``, and the clock trees
onwards on the scripts of ``b1dcb18`` (the same netlist; the commits in
between change only the stage scripts). It is the first build of a netlist
from the repeatable synthesis of ``05173a1`` (96,539 cells). It was judged
with ``signoff run --only`` and the own checks on its final database, not by
a whole ``make signoff``, so it is a trial of the fixes for the classes of
run 13's misses, not a sign-off run.

Flow times: synthesis 278 s, global placement 1,278 s, tree 542 s, repair
472 s, global route 1,181 s with 0 overflow, detailed routing 2,753 s to 0
markers, ECO round 348 s, its routing about 2,900 s.

Port skew (class 3)
-------------------

On the tree's placement estimate (clock wires at M2's resistance) the port
registers spread from -40 to +47.7 ps around the register mean at SS. The
late ones were the 36 AXI read data registers ``u_walker.beat_data_q``
behind the gate ``_159715_`` (``ICGx1_ASAP7_75t_R``), which placement left
67 um from part of its registers, so its gated tree ran a long branch. Three
trials on the tree's database, with a 35 ps window::

    raise the late leaves one level:       46.9 -> 46.1 -> 51.5 ps (long branch loaded more)
    size up the late leaves and the gate:  46.9 -> 48.2 -> 56.9 ps (same cause)
    tap the gate one level higher:         46.9 -> 34.2 ps in one round

The tree step now taps the clock gate above a late leaf one level higher,
past the buffer that drives its clock pin, and puts a ``BUFx4`` in front of
an early leaf (``balance_port_registers`` in ``flow/clock_tune.tcl``). In
the run it moved one gate and ended at 34.9 ps. On the routed extraction at
the start of the ECO stage the spread was 42.2 ps at SS (run 13's sign-off:
56.9 ps against 55.6 ps), so the ECO round, whose window is 50 ps, changed
nothing.

Clock slew (class 2)
--------------------

The ECO round steps up the driver of each clock leaf whose routed slew at SS
is over 55 ps; it stepped up 8. A step at global route was tried first:
``swapMaster`` on global-route parasitics left the estimator in an
inconsistent state (``EST-0104`` from the next ``repair_design``), so the
global-route stage has no clock step in this run. The sign-off figures are
below.

Pin slew (class 4)
------------------

``repair_design`` now runs with a 20% slew margin before routing and 10% in
the ECO round. At global route it found 313 slew violations and inserted 490
buffers; in the ECO round 61 violations and 47 buffers. The sign-off figures
are below.

Setup correlation (class 5)
---------------------------

The flow's estimate ended global route at SS setup -18.1 ps and FF hold
-12.2 ps; the routed extraction read -62.1 ps and -20.5 ps. The 20 worst
routed endpoints were timed again on the global-route estimate of the same
netlist (a probe of this run, not a committed script). Their data paths, from
the launching clock pin to the endpoint, were up to 84 ps slower routed,
while both clock latencies were 17 to 27 ps shorter routed. The worst path,
``link_b_slot[2]`` to itself, SS::

    stage                          estimate   routed
    link_b_slot[2] CLK->QN           89.6      90.7
    place17544  BUFx2                53.8      55.5
    place17543  BUFx5 (44 loads)     65.6      64.2
    place17542  BUFx10 (100 loads)   94.5     105.7
    _132797_   AND2x2 (far load)    136.6     194.4
    rest of the path (10 cells)     585.3     599.2
    slack                           +22.5     -62.1

The miss sits on one net: a buffer of 100 loads and 76 fF that the
placement's repair built, whose far loads the routed extraction reads 58 ps
later than the estimate. The other worst paths share such nets (the
``u_xlate_cache`` tag read into ``cmt_xlate_entry``, 78 ps; the
``u_park.ready_count`` fan-out into the SRAM read enables, 56 ps). The ECO
round repaired setup to +5.1 ps on the extraction (42 cells resized, one
cloned) and hold to +6.0 ps (26 buffers), but after its routing SS setup was
-58.5 ps again on the same path: the slew repair had put a ``BUFx16f``
(``wire32749``) in front of the 100 loads, which the ECO round's estimate
took as fast and the routing did not. The cause to fix is the fan-out, not
the margin: the next attempt limits fan-out in repair so that no such net
reaches routing.

Clock trunk wire below M5 (class 1)
-----------------------------------

The rule check on the routed database before the ECO round counted 7,281
segments (3,855.5 um), by the kind of net (a probe of this run built on
``check_rules.py``)::

    kind (driver/loads)          nets   segments    um
    tree buffer / buffers        1,498    3,484   2,131.8
    tree buffer / gates            296    1,663     531.2
    clock gate / buffers         1,193    1,638     757.6
    delay buffer / buffers, gates  190      311     154.2
    tree buffer / buffers, regs      4      148     270.5
    macro, port, split              22       37      10.0
    by layer: M2 2,273, M3 3,089, M4 1,919
    by segment length: under 0.5 um 5,164, 0.5 to 1 um 1,240, 1 to 2 um 593, over 2 um 284
    by the net's pin span: under 5 um 4,482 segments, 5 to 20 um 1,983, over 20 um 816

Two causes show. First, the global route stage's incremental rerouting
(after its repair and legalisation) gave 143 trunk nets guides longer than
one GCell on M2 to M4 and M7 (1,696.8 um), while a plain global route of the
same database gave 1 net 6.3 um: the incremental router does not keep the
clock layers of ``set_routing_layers``. Second, most segments are short hops
between cells a few microns apart (a gate and the first buffer of its gated
tree, chained delay buffers), where the pin GCells' guide stacks on M1 to M4
let the detailed router join the pins below M5. Neither is fixed in this
run.

The final database counts 7,383 segments (run 13: 7,699).

Scan shift constraints
----------------------

In mode ``scan_shift``, ``set_case_analysis 1`` on the ``scan_en`` port
reached the clock gates' ``SE`` pins, and OpenSTA then dropped the gates'
only rising ``CLK`` to ``GCLK`` arc, a default arc without a ``when``
condition, because the condition ``ENA + !ENA * SE`` of a falling arc was
true: 20,716 of 26,114 register clock pins had no rising edge in an OpenSTA
session of the mode (run 14's database after scan stitching, ideal clocks).
The constraints now hold ``SE`` at the 26,091 scan flops and give
``scan_en`` the scan ports' budget (commit ``21b1da5``); with them every
register clock pin is clocked, and sign-off's early run on the same
database passed its five timing checks with 9,696 excepted endpoints.

Sign-off items and own checks on the final database
---------------------------------------------------

``signoff run signoff/chital_mtt.toml -D flow=build/r14/flow --only
slack,clocks,electrical,parasitics,goals -j 8``::

    OPEN  electrical   7 of 13 items passed, 688 s
    PASS  parasitics   3 of 3 items passed, 690 s
    FAIL  slack        41 of 42 items passed, 692 s
            fail setup/func/SS: -0.058476 ns (at least 0), link_b_slot[2]$_DFFE_PP_/QN to link_b_slot[2]$_DFFE_PP_/D; 29 of 55235 endpoints miss
    OPEN  clocks       14 of 16 items passed, 2901 s
            fail slew/func/TT: 172.58 ps (at most 60), kc_aux[21]$_SDFF_PP0_/CLK; 6 of 26095 pins over
    ERROR goals        0 of 4 items passed, 0 s
    SIGNOFF FAIL chital_mtt (not signed off): 1 passed; failed: slack, goals; open: clocks, electrical

``goals`` cannot be judged in a partial run, because three of its four goals
are bench figures that only the bench check measures; the outline is
unchanged (332.64 x 166.32 um).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (whole run)
     - run 14 (``--only``)
   * - port skew at SS, ``clk`` (limit 55.6 ps)
     - 56.9 ps, 33 port registers over
     - 41.9 ps, passes
   * - clock slew at TT (limit 60 ps)
     - 113.7 ps, 7 pins over
     - 172.6 ps, 6 pins over
   * - pin slew (limit 0.32 ns)
     - 0.348 ns, 6 pins at SS, 1 at TT
     - 0.448 ns, 14 at SS, 11 at TT, 10 at FF
   * - func setup SS / TT / FF
     - +0.5 / +131.4 / +187.5 ps
     - -58.5 / +153.2 / +230.0 ps
   * - func hold SS / TT / FF
     - +21.9 / +12.4 / +2.9 ps
     - +15.5 / +12.0 / +6.8 ps
   * - scan_shift setup SS
     - +4,443.2 ps
     - +3,937.1 ps
   * - clock insertion at SS / TT / FF, ``clk``
     - not recorded
     - 397.1 / 307.0 / 260.6 ps
   * - clock insertion at SS / TT / FF, ``pclk``
     - not recorded
     - 150.2 / 111.1 / 90.5 ps
   * - markers after the ECO round's routing
     - 0
     - 1,293
   * - clock trunk wire below M5 (``check_rules.py``)
     - 7,699 segments
     - 7,383 segments
   * - SLVT share (``check_vt.py``)
     - 7.4%
     - 7.1% (8,319 of 116,507 cells)

The slowest clock pin, ``kc_aux[21]``, hangs on the leaf
``clknet_leaf_8_u_arbiter.kc_clock``, one of the 8 leaves that the ECO round
stepped up (to ``BUFx10``) and one of the nets that its routing left with 12
shorts, so its slew is that of an unfinished route. Likewise the new pin slew
misses sit in the ECO round's routing. The ECO round of this run did more
than run 13's (285 nets to route against 150), and its routing did not
converge; the next attempt has to keep that round small, which the fan-out
limit before routing is meant to do.

Reserved M7 tracks: 0 shapes on them and 0 too close. The hand-off views
were written from this database, and ``check-abstract`` passed (1,300
reserved tracks open, 2,323 pin order rows matched).

``check-timing-model`` failed: 3,050 of 7,808 port arcs differ from flat
nominal timing by more than 5 ps at each corner, the largest 28.88 ps at SS,
18.54 ps at TT and 13.10 ps at FF, all on clock-to-output arcs where the
model is later (``scan_out[8]`` from ``clk``); the ``ftout_*`` clock-to-output
arcs are all about 7.6 ps late at FF, an offset whose cause was not found in
this run. Report: ``build/r14/views/model_report.txt``.

Not run on this database: the whole sign-off run (function, logic, layout,
decks, IR and power), the scan and reset simulations and flat timing.

Pictures
--------

``runs/layout_run14.png`` and ``runs/clock_run14.png`` were drawn by
``make pictures`` (``scripts/layout_picture.py``) from the final database.
