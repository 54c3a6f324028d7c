Run 18: a whole run of 6369970, stopped in sign-off; trials for the next one
=============================================================================

Run 18 is ``make signoff THREADS=8 RECORD=--record`` in a clean clone of
commit ``6369970`` (release 1.0 with trunk pin spacing, clock leaf splits
and clock gate sizing in the ECO round), with an empty ``HOME``. Every flow
stage ran to the final database and GDS. The ``signoff run`` started and was
stopped after six minutes, since the ECO round's routing had left two nets
routed round the die (SS setup -1,090.7 ps) and the verdict was known. It
has no sign-off record; the figures below come from the flow's logs and
from the own checks run by hand on the final database.

Flow times: synthesis 236 s, power grid 75 s, global placement 915 s,
detailed placement 84 s, tree 387 s, scan 58 s, repair 397 s, global route
1,053 s, detailed routing 2,298 s, ECO round 376 s, its routing 4,884 s in
four attempts, finish 36 s. Synthesis listed 96,665 cells; the final
database holds 121,113 (``check_vt.py``: SLVT 7.3%, 8,886 cells).

Trunk wire below M5 (class 1, attempt 3)
----------------------------------------

The global-route stage spaced the trunk pins (``flow/trunk_spacing.tcl``,
commit ``255d754``)::

    flow: trunk spacing round 1, 4447 trunk pin pairs closer than 2.0 um
    flow: trunk spacing leaves 284 trunk pin pairs closer than 2.0 um

A probe of the global-routed database counted the trunk nets by their
closest pair of pins, in GCells: 1, 6, 24, 414, 1,305 and 1,496 at 0, 1, 2,
3, 4 and 5 or more (run 15: 262, 1,020, 738, 368, 245 and 570), and 90 trunk
nets with guides over one GCell on M2 to M4 or M7 (1,190.2 um).

``check_rules.py`` on the stage databases:

.. list-table::
   :header-rows: 1

   * - database
     - segments
     - length
   * - run 16, final (release 1.0)
     - 7,911
     - 3,605.0 um
   * - run 18, detailed routing, before the ECO round
     - 2,782
     - 2,092.6 um
   * - run 18, final
     - 3,501
     - 2,486.3 um

Attempt 3 cut the count to 44% of run 16's, the best so far, and not to
zero. A probe sorted the 2,782 routed segments by the trunk pins that each
group of low shapes touches: 883 (847.4 um) join the pins of two or more
cells (run 15: 6,499), 1,266 (908.6 um) serve one pin over more than 1.0 um
(run 15: 622), and 633 (336.6 um) touch no pin (run 15: 356). Spacing
removed most hops between neighbouring cells; what is left is mostly the
router's way from one pin up to M5.

A second probe measured each piece of trunk wire over 0.5 um on M2 to M4
against the M5 power straps (pairs of 0.12 um straps every 5.4 um, with via
stacks down to the rails). 511 of the 1,527 pieces lay under a strap or
within 0.25 um of one, a band that held 14% of the trunk pins: 0.33 pieces
for each pin there, against 0.10 elsewhere. A trunk pin under a strap cannot
stack its vias straight up to M5, so the router walks on M4 to the next free
track. This is the cause taken up by attempt 4 below.

The ECO round's routing, of 1,427 nets, added 719 segments.

Clock gates and the size of the ECO round
-----------------------------------------

Before the ECO round, on the routed extraction::

    flow: after routing, ss setup WNS -54.2 ps TNS -4900.9 ps, hold WNS -1.4 ps TNS -1.4 ps
    flow: after routing, ff setup WNS 223.9 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps

against ``ss setup WNS -9.4 ps``, ``ff hold WNS 7.7 ps`` at the end of global
routing: 44.8 ps of setup lost between the two (run 16: 61.0 ps).

The ECO round then stepped up 146 clock gates for output slew over 55 ps at
SS (on run 15's data the same step had stepped up 46), split one leaf
(``clknet_3_4_0_clk``, 172.1 ps at its sinks, 31.3 ps at its driver),
stepped up four macro leaf drivers, found the port registers within
83.4 ps of the mean and delayed 64 leaves, and inserted 431 hold buffers::

    flow: clock gate u_replay.u_head_gate.u_cell at 151.8 ps, now ICGx4_ASAP7_75t_R at 45.6 ps
    flow: 146 clock gates stepped up for output slew over 55 ps at SS
    flow: port registers within 83.4 ps of the mean, 0 leaves late and 64 early by over 50.0 ps
    flow: 1427 nets to route again

The cause is the spacing itself. A probe of both routed databases measured
the half-perimeter of each clock gate's output net: in run 16 its median was
1.09 um and 75 of 1,193 nets exceeded 4 um; in run 18 the median was 3.76 um
and 499 exceeded 4 um. The spacing moved each gated branch's root buffer
away from its gate, and an ``ICGx1`` driving a ``BUFx16f`` over that wire
is slow. The stepped-up gates, wider than before, were legalised (up to
5.1 um of movement), their branches' arrivals moved, and the skew and hold
repairs followed.

ECO routing
-----------

The routing of the ECO round's nets stopped three times on a pin without
an access point (DRT-1231), and the flow started it again each time with
that pin's net unrouted (``flow/reroute.tcl``)::

    flow: retry: kc_request\[14\]$_DFF_P_/SE has no access point
    flow: retry: u_park.buffer_data\[0\]\[16\]$_DFFE_PP_/SE has no access point
    flow: retry: u_walker.tag_address_q\[55\]\[15\]$_DFFE_PP_/SE has no access point
    flow: retry: u_park.link\[430\]\[3\]$_DFFE_PP_/D has no access point

The fourth attempt, the flow's last, routed to 0 markers. The four pins
belong to nets that the ECO round had not touched; two of them stand 29.8
and 36.7 um from the nearest cell that it added, resized or moved.

After the round, on the routed extraction::

    flow: after the ECO, ss setup WNS -1090.7 ps TNS -1489.4 ps, hold WNS 16.4 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS -426.2 ps TNS -483.4 ps, hold WNS -8.9 ps TNS -18.5 ps

Two nets give the misses: ``_034455_`` (an ``AND3x1`` into the enable of
the stepped-up gate ``_160204_``, 21.0 um of half-perimeter) and
``net14922`` (a ``BUFx3`` into the ECO round's new ``wire35911``, 25.0 um).
The round's incremental global route gave each of them guides across the
whole die (x 154.5 to 308.4 um, y 0 to 166.3 um, mostly on M2 and M3;
186 and 195 guides), and the routed nets carry 84.9 and 78.8 fF. Of the
1,560 nets without wires in the ECO database, 80 have guides over three
times their half-perimeter plus 2 um (run 16's ECO database: 15 of 147).
Why the incremental route took those two nets round the die has not been
found.

Own checks on the final database
--------------------------------

``make pictures`` drew the final database (``scripts/layout_picture.py``,
in the run's clone): runs/layout_run18.png and runs/clock_run18.png, the
latter with 3,311 trunk nets, 3,930 leaf nets, 6,046 buffers and
inverters and 1,193 clock gates.

``check_rules.py``: FAIL, trunk wire below M5 3,501 segments (2,486.3 um),
shapes on reserved M7 tracks 0 and 0 too close. ``check_vt.py``: PASS,
SLVT 7.3%. The other own checks, the views and the sign-off run were not
run on this database.

Changes after run 18 (not in a whole run yet)
---------------------------------------------

1. Trunk pins keep 0.3 um from the M5 straps (class 1, attempt 4;
   ``TRUNK_STRAP_CLEARANCE_UM``). The spacing rounds now move a trunk cell
   whose pin lies under or beside a strap by whole sites, and prefer spots
   that hold the cell with a site to spare on each side, so that
   legalisation does not push it back.
2. The ECO routing's last attempt (``REROUTE_ATTEMPTS``, now 5) routes every
   signal net again from its guides, with the routing stage's threads,
   instead of stopping the flow on a fifth pin; the first four attempts are
   as before. This path has not run yet.

A third change, stepping slow clock gates up at global route so that the
ECO round stays small, was tried and is not in the flow (below).

Their trials follow. All ran on copies of run 18's repaired database
(``4_3_repair.odb``) in build folders of their own, stage by stage.

Trial: strap clearance (class 1, attempt 4)
-------------------------------------------

The global-route stage with change 1 (8 threads)::

    flow: 355 M5 straps, trunk pins keep 0.3 um from them
    flow: trunk spacing round 1, 4447 trunk pin pairs closer than 2.0 um, 1760 of 7174 trunk cells with a pin near an M5 strap
    flow: trunk spacing leaves 71 trunk pin pairs closer than 2.0 um and 318 trunk cells with a pin within 0.3 um of an M5 strap
    flow: ss setup WNS -16.2 ps TNS -188.3 ps, hold WNS 20.9 ps TNS 0.0 ps
    flow: ff setup WNS 224.8 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps

A first version without the preference for free gaps left 508 cells near a
strap and 302 close pairs, since legalisation pulled about 430 cells back
each round, and ended the stage at FF hold -70.6 ps; a second that moved
cells only into free gaps left 965 and 1,136. The committed version tries
free gaps first and moves the cell anyway where there is none. Trunk pins
under a strap or within 0.25 um of one fell from 1,568 to 243.

Detailed routing of that database (2,353 s, 0 markers), then
``check_rules.py``:

.. list-table::
   :header-rows: 1

   * - detailed routing, before an ECO round
     - segments
     - length
   * - run 18 (attempt 3, spacing)
     - 2,782
     - 2,092.6 um
   * - trial (attempt 4, spacing and strap clearance)
     - 2,468
     - 2,146.3 um

By the same probes: 552 segments (625.2 um) join two or more cells' pins,
1,213 (1,160.7 um) serve one pin over 1.0 um, 703 (360.4 um) touch no pin;
and 303 of the 1,402 low pieces over 0.5 um lie under or beside a strap
(run 18: 511 of 1,527). The clearance removed part of the strap effect and
11% of the segments; most of what is left is the router's way from a single
pin up to M5 away from the straps, which neither spacing nor clearance
reaches. No ECO round or sign-off ran on this database.

Trial: clock gate sizing at global route (not committed)
---------------------------------------------------------

Since the ECO round's gate step-ups started run 18's trouble, the global-
route stage was given the same step on its own estimate, ahead of repair.
On run 18's global route that estimate put 169 gates over 55 ps at SS, 103
of the ECO round's 146 among them; after the strap clearance it put 476,
since the clearance moves cells further from their gates. All three
versions tried stopped the stage in ``repair_design`` with EST-0104 (an
inconsistent estimate): after ``swapMaster`` and a new estimate, after
``replace_cell``, and after ``replace_cell`` inside an incremental global
route with legalisation and a new estimate. The step is therefore not in
the flow, and the ECO round still sizes the gates. Its size in the next
whole run is the open risk of attempt 4.

Not run
-------

The ECO round and its routing on the attempt 4 database, the whole-route
attempt of the ECO routing, and sign-off of any database of this run.
