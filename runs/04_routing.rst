Run 04: global and detailed routing
===================================

This run took the repaired database of run 03 into routing. Global routing
finished with congestion left over the macro row. Detailed routing stopped
in its first pass, so no routed layout, GDS or whole sign-off run exists yet.

Global routing
--------------

The first global route used the kit's adjustment of 0.25 on every layer and
the trunk rule (double width and spacing on M5 and M6) on all 3,255 trunk
nets. After two congestion rounds it reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1112794        419096           37.66%             3 /  0 / 637
    M5             1184240        233353           19.70%             2 /  9 / 681
    M6              961576        389321           40.49%             9 /  1 / 2764
    Total          6462508       2065076           31.95%            17 / 12 / 4109

All of it was horizontal and lay over the translation-cache ways and the line
buffer, between x = 80 and 180 um and below y = 90 um. Over the macro row only
M6 runs east-west, and the gated clock branches, a few microns each, carried
the trunk rule there too. With congestion rounds of about a minute each, two
full runs of 30 rounds were stopped.

The flow now lowers the adjustment to 0.1 on M5 to M7, keeps the trunk rule
only above the clock gates (2,570 nets lose it), and gives global routing
three congestion rounds::

    M4             1124279        405514           36.07%             1 /  0 / 16
    M5             1344546        203280           15.12%             1 /  7 / 371
    M6             1256675        431071           34.30%             2 /  1 / 158
    Total          7020006       2011558           28.65%             4 /  8 / 545
    Total wirelength: 1383335 um

Timing on the global-route estimate (SS setup, FF and SS hold)::

    flow: ss setup WNS -83.7 ps TNS -10188.3 ps, hold WNS -82.9 ps TNS -2503.9 ps
    flow: ff setup WNS 154.8 ps TNS 0.0 ps, hold WNS -79.0 ps TNS -11137.6 ps

The worst setup paths start at ``kc_request[18]`` and end in the key cache's
write and generation registers. The ECO stage is meant to repair these on
extracted parasitics; it has not run.

Detailed routing
----------------

Detailed routing was started with the 545 overflow left, against the rule of
starting only from a clean global route, to learn early whether
the router could take it. After pin access and about a fifth of the first
pass it stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net u_park.g_store\[1\].u_store.rdata\[11\]
        in worker of routeBox ( 287280 79800 ) ( 291270 83790 ).
    Error: route.tcl, 9 DRT-0255

All 64 nets that failed end on macro pins (``rd_out`` and ``wd_in`` of eleven
SRAMs and ``rdata_out`` of the order banks). The pins are 24 nm squares on M4
at the macro edge, and in each pair of columns two pin edges face one channel
of 15 um that also holds standard cells. Letting vias land in the M4 pins
(``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``) was tried once and
was worse: pin access then found no access point at all for ``rd_out[0]`` of
seven macros (DRT-0073).

A hard placement blockage of 3 um beside each pin edge, followed by detailed
placement, was tried next; detailed placement could not legalise 3,480 cells
(DPL-0004, DPL-0033), and the blockage is not in the flow.

A count of the macro pins against the M4 track grid (origin 0.012 um, pitch
0.048 um) then found the cause that every macro shares: each of the 4,130
signal pins of the 19 macros has its centre exactly 24 nm, half a pitch, off
the tracks. The macros are placed with their origin on the track grid, but
every one is flipped about x (R180 or MX), which moves the pins by the
macro's height. The router reaches most of these pins with off-track jogs and
gives up where a channel is crowded.

Checks on the repaired database
-------------------------------

With the repaired database of run 03 standing in for the final one, these
parts of ``signoff run`` were run with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - pass, 22 of 22 (every bench run on the synthesised and the scan-stitched, repaired netlist, 2,009 s)
   * - structure
     - pass, 7 of 7, with the interface's 36 constant outputs and the unread ``axi_rlast`` listed
   * - crossings
     - pass, with the command and status handshakes, the held words and both resets listed
   * - placement, macros, grid
     - pass, 4 of 4, 27 of 27, 7 of 7
   * - sdc, constrained, exceptions
     - not run: extraction finds no routed net before detailed routing

The own checks on the global-routed database: SLVT share 7.0% (7,889 of
112,705 cells), clock trunk wire below M5 0 and shapes on reserved M7 tracks
0 (no detailed wires yet, so only the grid was judged), and the floorplan
check passes with all sixteen chains traced from ``scan_in`` to
``scan_out``. The rules report notes 16,482 padded cells with a neighbour
closer than one site.

The macro stage now raises each macro until its pins sit on the tracks
(24 nm for every macro here), and the floorplan check counts pins off the
tracks: all 4,130 on the old floorplan, none on the new one. As a trial, the
repaired database was shifted by the same 24 nm and routed again with the
same scripts. Global routing then left 384 overflow (M4 2, M5 214, M6 168),
and detailed routing went past the point of the earlier failure without a
DRT-0255::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 50512 violations.
    [INFO DRT-0199]   Number of violations = 65313.
    [INFO DRT-0195] Start 1st optimization iteration.

The first pass ends with many markers, as it usually does; whether the later
passes clear them was not seen.

The trial was stopped before it finished, and its database is
not the one the committed flow builds, since placement runs after the macro
stage.

Next steps
----------

* Run the flow again from the macro stage, which now puts the pins on the
  tracks.
* Keep standard cells out of the pin-side strip of each channel from global
  placement on, rather than by legalising afterwards.
* Judge the change at global route: no overflow before detailed routing.
* Then run the ECO stage on extracted parasitics, the finish stage and the
  whole sign-off run.

What was not run: detailed routing to completion, antenna check, fill, GDS,
the ECO stage, and every sign-off check that needs a routed layout.
