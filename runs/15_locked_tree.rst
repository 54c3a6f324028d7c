Run 15: fan-out limit, clock tree held through global routing, ECO routing in a new session
============================================================================================

Run 15 built the block in ``build/r15`` stage by stage, on run 14's netlist
and placement (synthesis to placement unchanged, the stage stamps carried
over), with the clock tree stage run again on the committed scripts. The
tree came out the same as run 14's: the scan stage's input, compared by
content, was equal, so that stage was not run again. The stages from repair
onwards ran on the scripts of commit ``d53f152``. It was judged by a whole
``signoff run`` on its final database (not a ``make signoff`` from a clean
checkout) and by the own checks and the hand-off views, so it is a trial of
the fixes, not a sign-off run.

Flow times: tree 385 s, repair 413 s, global route 1,528 s with 0 overflow
(the rejected first trial below: 1,707 s), detailed routing 2,721 s to 0
markers (passes: 49,508, 7,905, 6,159, 160, 5, 0), ECO round 370 s, its
routing 3,011 s in two attempts to 0 markers, finish 62 s.

What changed
------------

- ``repair.tcl`` and ``grt.tcl``: ``set_max_fanout 32`` in the flow's
  sessions, so that repair splits every signal net above 32 loads (class 5;
  run 14's worst path crossed a ``BUFx10`` of 100 loads). In repair it found
  1,295 fan-out violations and inserted 2,241 buffers.
- ``grt.tcl``: the 7,121 cells that drive clock nets are ``LOCKED`` through
  the global-route stage and set back to ``PLACED`` at its end (class 1).
- ``reroute.tcl`` and its rule in ``flow/flow.mk``: when a pin loses its
  access point (``DRT-1231``), the stage writes the pin down and ends, and
  make starts it again from the ECO's database with that pin's net unrouted
  (routing class of run 14).
- ``views_flat.tcl`` and ``compare_model.py``: the timing model check (see
  below).

Global route (classes 1 and 5)
------------------------------

A first trial routed globally once more from scratch at the end of the
stage, after the hold repair. It cut the trunk nets with guides longer than
one GCell on M2 to M4 or M7 from run 14's 143 (1,696.8 um) to 91, but the
new route took one gated trunk, ``clknet_2_1_0_u_xlate_cache.cmt_clock``,
over 95 um of M4 (run 14: 8.6 um), and its leaf read 126.6 ps at FF. Hold
repaired before that route no longer held, and the stage ended at SS setup
-79.9 ps and FF hold -74.4 ps (TNS -7,358 ps). That trial was stopped
before detailed routing.

The cause of run 14's trunk guides was that legalisation after each repair
moved clock buffers and gates, whose nets incremental global routing then
routed again without the clock layers. With the tree's cells locked, the
stage ended at (flow's global-route estimate)::

    flow: ss setup WNS -3.7 ps TNS -6.0 ps, hold WNS 30.9 ps TNS 0.0 ps
    flow: ff setup WNS 233.3 ps TNS 0.0 ps, hold WNS 11.7 ps TNS 0.0 ps

against run 14's SS setup -18.1 ps and FF hold -12.2 ps, with 0 overflow
and 65 trunk nets with such guides (776 um: M2 52.4, M3 201.2, M4 522.1 um;
a probe of this run on the stage's database, not a committed script). By
the loads of the net (run 15's database, probe): all 4 trunk nets that feed
buffers and register clock pins together have them, which fits the global
router's taking a clock net with a register clock pin as a leaf, on the
signal layers; none of the 305 nets that feed only clock gates has them; 61
of 2,861 nets that feed only buffers, and 14 clock gate outputs, have them.

Routing and the ECO round
-------------------------

On the routed extraction, before the ECO round::

    flow: after routing, ss setup WNS -39.0 ps TNS -1272.7 ps, hold WNS 15.7 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 242.1 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps

Setup lost 35.3 ps between the global-route estimate and the routed
extraction (run 14: 44.0 ps, run 13: 57 ps). The worst routed path,
``link_b_slot[4]`` to ``u_park.hit_data[77]`` (-34.7 ps), now crosses no
net of over 18 loads; it loses its time in weak drivers of routed
capacitance: the launching ``SDFHx1`` drives 12 loads and 19.3 fF at a slew
of 168 ps (112.5 ps), an ``INVx1`` then takes 138.0 ps, and a ``BUFx3``
into 35 fF sets up 129.7 ps in the next gate. The other worst paths are the
same fan-out and the ``u_xlate_cache`` tag read into
``cmt_xlate_entry`` (-39.0 ps). Report: ``5_3_eco_routed_paths.txt``.

The ECO round stepped up 5 clock leaves (slew over 55 ps at SS), found the
port registers within 43.0 ps of the register mean (no change), inserted 16
slew buffers, resized 26 cells for setup (+5.8 ps on its estimate) and
inserted 6 hold buffers: 134 nets to route again (run 14: 285).

Its routing met ``DRT-1231`` about six minutes into the first attempt, at
``u_park.link[311][5]$_DFFE_PP_/D``, a pin of a net the round had not
touched. The stage ended, and the second attempt, from the ECO's database
with that net unrouted too (140 nets), reached 0 markers (passes: 1,157, 32,
8, 2, 2, 0). In run 14 the same error had been retried inside the session,
and the aborted attempt's wires stayed: 1,293 markers through twelve passes.

After the ECO round, on the flow's extraction::

    flow: after the ECO, ss setup WNS -22.2 ps TNS -39.4 ps, hold WNS 19.2 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 242.1 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps

The round's own estimate had +5.8 ps; after its routing the worst path is
``u_park.ready_count[1]`` into the read enable ``ren_in`` of
``u_order.g_bank[3]`` (-22.2 ps). The same path, timed in the round's state
(its database with the routed SPEF, and placement estimates for the nets
without wires) and after its routing (probes of this run, not committed
scripts), differs at one stage::

    stage                                   ECO estimate   after routing
    _095344_ OA211x2, with its input wire       62.6           105.9
    slack at ren_in                            +20.6           -22.2

Its input net, ``net13163``, runs 121 um from ``place13164`` (``BUFx6f``).
The round dropped that net's wires because a cell on it changed, so the
round timed it on the placement estimate, which reads a wire of that length
43 ps faster than its routing. Most of the round's resizing was a change of
threshold voltage only (21 of 26 cells), which keeps the footprint and the
pins (the kit's LEF views of ``BUFx3`` in its three flavours differ only in
the cell's name and its threshold-voltage layer), so those nets need not lose
their wires at all; nets that must be
routed again need a routed or global-route estimate in the round. Neither is
in this run.

Sign-off items and own checks on the final database
---------------------------------------------------

``signoff run signoff/chital_mtt.toml -D flow=build/r15/flow -j 8``, a whole
run on the staged database (7,154 s; its clocks check took 6,578 s)::

    SIGNOFF FAIL chital_mtt (not signed off): 24 passed; failed: routing, electrical, record;
    open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   fail pending/*: nothing fails under the pending row chital_mtt:electrical: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row chital_mtt:routing: remove the row
    OPEN  slack        fail setup/func/SS: -0.022209 ns (at least 0), u_park.ready_count[1]$_SDFF_PN0_/QN to
                       u_order.g_bank[3].u_file.u_macro/ren_in; 5 of 55235 endpoints miss, by 0.05151 ns in all
    OPEN  clocks       fail slew/func/TT: 80.596 ps (at most 60), kc_aux[21]$_SDFF_PP0_/CLK; 5 of 26095 pins over
    FAIL  record       cell_area_um2, excepted_endpoints, setup_slack_ns, wire_length_um differ from runs/signoff.csv

``routing`` and ``electrical`` failed only on their pending rows, which are
removed. ``record`` compares with runs/signoff.csv, which holds run 13's whole
run; this staged run was not recorded there. ``goals`` passed (6 of 6,
outline 55,324.7 um2), and so did ``ir``: 10.0 mV (1.43%) on VDD and 7.37 mV
(1.05%) on VSS, static, with the M9 pin shapes as ideal supplies. Power
124.6 mW.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS / TT / FF
     - -22.2 / +151.8 / +228.5 ps
     - +24.2 / +14.0 / +5.3 ps
   * - scan_shift SS / TT / FF
     - +3,184.0 / +4,500.6 / +4,679.4 ps
     - as func

Clock insertion (mean arrival at the registers): ``clk`` 391.8 / 302.6 /
256.5 ps and ``pclk`` 149.7 / 110.7 / 90.1 ps at SS / TT / FF.

Pin slew is met at every corner in both modes: ``electrical`` failed only
on its pending row, which is removed. Setup misses at SS by 22.2 ps on 5
endpoints (run 14: 58.5 ps on 29); every other setup and hold item of both
modes at SS, TT and FF passed. The mutant that survives, as in runs 06 to
13, is bit 4 of the reset constant of ``u_arbiter.hole``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (``--only``)
     - run 15 (whole run on the staged database)
   * - func setup SS
     - -58.5 ps, 29 endpoints
     - -22.2 ps, 5 endpoints
   * - pin slew (limit 0.32 ns)
     - 0.448 ns, 14 pins at SS, 11 at TT, 10 at FF
     - met at every corner
   * - markers after the ECO round's routing (flow)
     - 1,293
     - 0
   * - clock slew at TT (limit 60 ps)
     - 172.6 ps, 6 pins over
     - 80.6 ps, 5 pins over (``kc_aux[21]``)
   * - port skew at SS (limit 55.6 ps)
     - 41.9 ps
     - 43.1 ps
   * - clock trunk wire below M5 (``check_rules.py``)
     - 7,383 segments, 3,973.4 um
     - 7,477 segments, 3,144.4 um
   * - SLVT share (``check_vt.py``)
     - 7.1% (8,319 of 116,507 cells)
     - 7.1% (8,451 of 119,029 cells)

Reserved M7 tracks: 0 shapes on them and 0 too close. The hand-off views were
written from this database by ``make views``: ``check-abstract`` passed
(1,300 reserved tracks open, 2,323 pin order rows matched) and
``check-timing-model`` passed (7,808 arcs a corner, largest difference
0.00 ps at SS, TT and FF). ``make views`` had first stopped because the rules
report, a view, was deleted when its check missed; the report is now kept,
and ``check-rules`` still fails on the miss (commit ``98d1ee3``).

Not run on this database: the scan and reset simulations and flat timing.

After this run, commit ``044b126`` keeps the wires of cells that change only
their threshold voltage in the ECO round. On this run's routed database its
ECO stage routes 76 nets again instead of 134; its routing and sign-off were
not run.

Timing model check
------------------

Run 14's ``check-timing-model`` miss was in the check, not in the models.
With SPEF parasitics on a net, OpenSTA's delay calculation leaves a port's
``set_load`` out: the arrival at ``ftout_side[15]`` at FF was 484.53 ps with
0 fF and with 10 fF (a probe on run 14's database). The flat session had
recorded the constraints' 10 fF, and the model was read that far along its
load axis, so every clock-to-output arc came out 7.6 ps (FF) to 16.1 ps (SS)
late, the driver's delay over 10 fF. The flat session now takes the load off
the outputs as the model session does, and the comparison reads the model at
the pin's own capacitance. On run 14's database all 7,808 arcs a corner then
matched, the largest difference 0.00 ps at SS, TT and FF; the bad case still
fails with its three faults. The load axis of the output tables is not
compared by this check.

Pictures
--------

``runs/layout_run15.png`` and ``runs/clock_run15.png`` were drawn by
``make pictures`` from the final database.
