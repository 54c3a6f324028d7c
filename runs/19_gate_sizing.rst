Run 19: clock gates sized before global routing, and a plain global route in the ECO round
==========================================================================================

Run 19 is a stage trial, not a whole run. It took run 18's repaired database
(``4_3_repair.odb`` of the clean clone of ``6369970``) through the flow of
commits ``83545ee`` and ``d94f3ac`` to GDS, stage by stage, with
``make -f flow/flow.mk build/t20/flow/final.odb BUILD=build/t20 THREADS=8
-o build/t20/flow/4_3_repair.odb``, and judged the final database with
``signoff run --only``. Synthesis, placement, the tree, scan and the first
repair are therefore run 18's. Its aim was the two faults that stopped run
18: the size of the ECO round, and the two nets that its incremental global
route sent round the die.

.. list-table:: Figures against run 16 (release 1.0) and run 18
   :header-rows: 1

   * - figure
     - run 16 (whole run)
     - run 18 (whole run, no sign-off)
     - run 19 (stage trial, ``--only``)
   * - clock gates stepped up in the ECO round
     - none (no such step)
     - 146
     - 3 (1,180 before global routing)
   * - nets routed again after the ECO round
     - 53
     - 1,427
     - 1,349
   * - ECO routing attempts
     - 2
     - 4
     - 1 (after the pin-swap fix)
   * - func SS setup, worst
     - -13.3 ps
     - -1,090.7 ps (flow)
     - -26.8 ps
   * - hold, worst
     - +5.0 ps
     - -8.9 ps at FF (flow)
     - +3.0 ps at FF
   * - clock slew at TT
     - met, 42.4 ps
     - not judged
     - met
   * - port skew at SS (limit 55.55 ps)
     - 66.7 ps
     - not judged
     - 56.2 ps
   * - pin slew (limit 0.32 ns)
     - met
     - not judged
     - 0.434 ns on 4 pins
   * - trunk wire below M5, final
     - 7,911 segments
     - 3,501
     - 2,724

Flow times: trunk spacing and gate sizing 150 s, global route 1,657 s
(``make test`` of a CI check ran beside it), detailed routing 3,105 s to 0
markers, ECO round 497 s (its second run), its routing 2,915 s in one attempt to 0
markers (passes: 3,121, 167, 136, 14, 7, 7, 0), finish 38 s.

Probes behind the changes
-------------------------

**Clock gate output slew.** A probe (``estimate_parasitics -placement``) on
the attempt-4 database of run 18's trials, after trunk spacing, read every
one of the 1,193 ``ICGx1`` gates at 41.0 to 121.2 ps of output slew at SS.
The ECO round on the routing of that database stepped up 385 of them (output
slew over 55 ps on the routed extraction) and routed 2,351 nets again. For
those 385 gates, the routed slew was a median 1.06 times the placement
estimate; every one of them read 49.8 ps or more on the estimate, and the
808 others 41.0 to 59.5 ps.

**EST-0104.** Sizing the gates inside the global-route session, before the
global route this time, stopped ``repair_design`` with EST-0104 (an
inconsistent estimate) once more, the fourth such stop. The spacing and the
sizing now form a stage of their own, ``5_0_space``, that writes its
database; the global-route stage reads it in a new session.

**Round-the-die guides.** On run 18's ECO database, a plain
``global_route`` with the global-route stage's layer adjustments, in a new
session, routed the 1,560 nets without wires and left the guides of every
routed net as they were (952 nets changed guides, none of them with wires).
The worst net had guides of 5.8 times its half-perimeter plus 2 um (80.9 um
for 11.9 um, a scan-enable net with many pins, whose guides stay in its own
box); ``_034455_`` and ``net14922``, which the incremental route had given
744.0 and 745.2 um of guides, got straight ones. The ECO round now routes
its nets this way.

Spacing and gate sizing (``5_0_space``)
---------------------------------------

::

    flow: trunk spacing leaves 71 trunk pin pairs closer than 2.0 um and 318 trunk cells with a pin within 0.3 um of an M5 strap
    flow: 1180 clock gates stepped up for output slew over 45 ps at SS on the placement estimate (ICGx2_ASAP7_75t_R 1176 ICGx3_ASAP7_75t_R 2 ICGx4_ASAP7_75t_R 2)
    flow: after the gates stepped up, 82 trunk pin pairs closer than 2.0 um and 406 trunk cells near an M5 strap

Each step up widens a gate by one site, and the legalisation after it moved
some trunk cells back beside a strap (318 to 406) and left 11 more close
pairs. No spacing round runs after the sizing.

Global route and detailed routing
---------------------------------

Global route ended with 0 overflow, and on its estimate::

    flow: ss setup WNS -14.8 ps TNS -131.0 ps, hold WNS 28.6 ps TNS 0.0 ps
    flow: ff setup WNS 206.3 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

Detailed routing ended with 0 markers. On the routed extraction, before the
ECO round::

    flow: after routing, ss setup WNS -38.3 ps TNS -2768.3 ps, hold WNS 10.9 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 203.6 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps

Setup lost 23.5 ps between the two (run 18: 44.8 ps; run 16: 61.0 ps).

``check_rules.py`` on the routed database: trunk wire below M5 2,502
segments, 2,173.7 um (attempt 4's trial without gate sizing: 2,468 and
2,146.3 um; run 18: 2,782 and 2,092.6 um).

ECO round
---------

::

    flow: 2 clock leaves split for slew in their wires
    flow: 4 clock leaf drivers stepped up for slew over 55 ps at SS
    flow: 3 clock gates stepped up for output slew over 55 ps at SS
    flow: port registers within 86.2 ps of the mean, 0 leaves late and 64 early by over 50.0 ps
    flow: round 0 raised 0 gates or leaves and delayed 64 leaves
    flow: 637 pins of cells that kept their place changed nets
    flow: 1349 nets to route again
    flow: 32 of 1349 ECO nets have guides over 3 times their half-perimeter plus 2 um
    flow: guides 130.5 um for 25.6 um of half-perimeter on net19405

Three gates stepped up, against 146 in run 18 and 385 on the attempt-4
database. The round is still large: the repair inserted 14 slew buffers,
resized 75 cells for setup (49 of them a change of threshold voltage only)
and inserted 638 hold buffers, most of them on the input-port registers
(``kc_request``) whose 64 leaves the round delays for port skew. No net was
routed round the die; the worst guides are 130.5 um for 25.6 um of
half-perimeter.

The first routing of the round's nets stopped after three passes with
DRT-0206 (a pin not reached) on ``net12140`` and ``_086773_``. The setup
repair had swapped the B and C inputs of the ``OA211x2`` ``_145104_``; the
cell kept its place and footprint, so both nets kept their wires, which now
ended on the wrong pins. Commit ``d94f3ac`` routes again the nets of every
pin that changed nets (637 pins, 2 more nets), and the stage was run again
from the routed database.

After the ECO round
-------------------

The second run of the round routed its 1,349 nets in one attempt, to 0
markers. On the routed extraction::

    flow: after the ECO, ss setup WNS -26.8 ps TNS -576.1 ps, hold WNS 24.0 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 208.7 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps

The worst path (``5_4_reroute_timing.txt``) runs from
``u_replay.note_stop_hit`` to the port register ``kc_request[35]``. Its
launch clock comes through the ten delay buffers of the register tree
(443.9 ps at the flop), and its capture clock, through the gate
``u_arbiter.u_kc_gate``, arrives 24.3 ps earlier (419.6 ps). Eight hold
buffers of the round stand at the register's data end, 267.2 ps of the
path's delay; they were placed on wire-load estimates, since their nets had
no parasitics in the round. The round had delayed 64 early port leaves for
port skew and then repaired 145 hold endpoints, mostly ``kc_request``
registers. Whether the delayed leaves made these hold misses, and how much
setup the buffers may take, has not been traced; it is the next thing to
read on this database.

Own checks on the final database: ``check_rules.py`` FAIL, trunk wire below
M5 2,724 segments (2,304.2 um), shapes on reserved M7 tracks 0 and 0 too
close, 0 padded cells with a neighbour closer than one site;
``check_vt.py`` PASS, SLVT 7.2% (8,796 of 121,689 cells). ``make pictures``
drew runs/layout_run19.png and runs/clock_run19.png.

.. list-table:: Trunk wire below M5 (``check_rules.py``)
   :header-rows: 1

   * - database
     - segments
     - length
   * - run 16, final (release 1.0)
     - 7,911
     - 3,605.0 um
   * - run 18, final (attempt 3)
     - 3,501
     - 2,486.3 um
   * - run 19, detailed routing (attempt 4, gates sized)
     - 2,502
     - 2,173.7 um
   * - run 19, final
     - 2,724
     - 2,304.2 um

Sign-off items on the final database
------------------------------------

``signoff run signoff/chital_mtt.toml -D flow=build/t20/flow --only
slack,clocks,electrical,parasitics,routing,drc,lvs -j 8 --out
build/t20/signoff``::

    PASS  lvs          7 of 7 items passed, 243 s
    PASS  drc          3 of 3 items passed, 884 s
    FAIL  electrical   7 of 13 items passed, 986 s
            fail slew/func/SS: 4 pins over; worst cmt_request[88]$_DFF_P_/D 0.4339 ns (at most 0.32), u_feedthrough.first_data[218]$_DFF_P_/D 0.3729 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 988 s
    OPEN  slack        41 of 42 items passed, 989 s
            fail setup/func/SS: -0.026769 ns (at least 0), u_replay.note_stop_hit$_SDFF_PN0_/QN to kc_request[35]$_DFF_P_/D; 17 of 55235 endpoints miss, by 0.1151 ns in all

The clocks check followed::

    OPEN  clocks       15 of 16 items passed, 3550 s
            fail port_skew/func/SS/clk: 0.056156 ns (at most 0.05555), kc_aux[44]$_SDFF_PP0_/CLK at 0.4549, mean 0.3987; 1 of 4848 port registers over

Clock slew passed at every corner, with 1,180 gates stepped up and 3 more in
the ECO round. Port skew missed at SS alone, on the same register as in run
16 (``kc_aux[44]``, late), by 0.6 ps (run 16: 66.7 ps at SS and 58.8 ps at
TT).

Then routing, and the verdict of the partial run::

    PASS  routing      6 of 6 items passed, 4167 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.2095e+06 period_ns=1.111 setup_slack_ns=-0.026769 hold_slack_ns=0.00302
    SIGNOFF FAIL chital_mtt (not signed off): 4 passed; failed: electrical; open: slack, clocks; not run: ...

``electrical`` failed because no pending row named it when the run started.
Pin slew now has one, with its cause, since the next whole run of main would
repeat it.

Worst slack by mode and corner, from the command's timing reports: func
setup -26.8 ps at SS, +149.3 ps at TT, +220.1 ps at FF; hold +24.0, +10.7
and +3.0 ps; scan_shift setup +3,223.7, +4,475.5 and +4,673.8 ps, hold as
func. Sign-off agrees with the flow's extraction on the worst setup and
hold (-26.8 ps at SS, +3.0 ps at FF).

Pin slew is a new miss (run 16 met it). Both worst pins end long routed
nets: ``cmt_request[88]`` D (199.0 um after detailed routing, from a
``BUFx3`` 122 um away) and ``u_feedthrough.first_data[218]`` D (205.7 um).
The ECO round's ``repair_design`` found 19 slew violations and inserted 14
buffers; on these two nets it put a ``BUFx2`` (``wire36279``,
``wire36287``) within 10 to 23 um of the old driver, which then drives 201.5
and 185.3 um of routed wire. The new nets had no parasitics in the round,
so the repair judged them on wire-load models. The ECO round needs an
estimate for the nets it creates (a placement estimate of the new nets only,
or routing them before judging), or the long nets need their repeaters
before detailed routing.

Not run
-------

The other sign-off checks (function, logic, placement, grid, antenna, power,
IR, corners, constraints, goals, record and the rest), the flat timing and
scan and reset own checks, and the hand-off views were not run on this
database. No whole ``make signoff`` of main has run since run 18.
