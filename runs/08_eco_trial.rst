Run 08: the split ECO stage on run 06's routing
===============================================

Run 08 ran the ECO stage of commit ``be22322`` on run 06's routed database
in ``build/r5``, with the repair round on. It was stopped during the routing
of the changed nets, so it has no final database and no sign-off result.

Repair round
------------

``5_3_eco`` took 482 s (six threads). On the extracted routed parasitics it
started from the misses of runs 06 and 07 and changed 54 cells::

    flow: after routing, ss setup WNS -14.0 ps TNS -66.3 ps, hold WNS -18.6 ps TNS -52.5 ps
    flow: after routing, ff setup WNS 218.9 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -3.1 ps
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 16 buffers in 17 nets.
    [INFO RSZ-0051] Resized 20 instances: 5 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    flow: 113230 unchanged cells locked for legalisation
    flow: 133 nets to route again

Routing of the changed nets
---------------------------

``5_4_reroute`` found 135 nets without wires. In the router's first pass
the whole die was checked again, and markers that the first routing had not
reported appeared (484 by 30% of the pass). At 40% the router stopped with
DRT-1231 on a pin of an unchanged register::

    [ERROR DRT-1231] Pin u_park.link\[467\]\[2\]$_DFFE_PP_/D does not have access point

No changed cell lies within 2 um of that register. The stage
(``flow/reroute.tcl``) now catches DRT-1231, drops the wires of the named
pin's net and routes again::

    flow: u_park.link\[467\]\[2\]$_DFFE_PP_/D has no access point, so its net u_park.pending_next\[2\] is routed again

The second attempt reported 1,001 markers at 30% of its first pass and
DRT-1231 again at 50%, on ``u_walker.slot_line_address_q[0][159]/SE``, and
1,336 markers at 60%. The session then held 22.6 GB, and it was stopped so
that the detailed routing of run 10 had the memory.

The extra markers are not new to this stage. ``drt::check_drc`` on a
50 x 45 um box of run 06's ``5_2_route.odb`` found 37 markers (M3 metal
spacing and end-of-line keep-out, with boxes 2 nm tall between via landings
of one net), and the sign-off routing check of run 07 met such markers in its
tiles, yet passed. What the router's first pass does with them on the whole
die was not studied further.

Not done
--------

The repaired database was not routed to the end, so the ECO's slack, slew
and markers are unknown, and no sign-off check judged it.
