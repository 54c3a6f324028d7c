Run 05: the flow again from the macro stage, through detailed routing
=====================================================================

This run rebuilt the block from the macro stage on, with the macros raised
onto the M4 tracks (run 04), in ``build/r3`` with the flow of commit
``07d202c`` (detailed routing at 14 threads, fill of all three flavours). Synthesis and the floorplan stage were
unchanged from run 03 and were reused.

Two faults were found and mended before it started:

* **Padding.** The list of padded masters read only inputs of the SIGNAL
  type, and a flop's ``CLK`` pin has the CLOCK type, so no scan flop was
  padded; the 16,482 crowded cells of run 04 were scan flops and their
  neighbours. With CLOCK pins counted, 267 masters are padded (243 before),
  and a legalisation of run 03's repaired database moved cells by 6,195 um in
  all and left none closer than one site. On this run's global-routed
  database ``check_rules.py`` counts 0 padded cells with a neighbour closer
  than one site.
* **Trunk rule width.** The trunk rule doubled the width on M5 and M6, but
  the kit's width tables there allow 0.024, 0.12 um and up on M5 and 0.032,
  0.16 um and up on M6, not double width. The first pass of run 04's routing
  trial had 10,646 rectangle-only markers on M5 and 649 on M6; the rule now
  doubles the spacing only, and this run's first pass has none.

Placement, clock trees, scan and repair
---------------------------------------

Stage times (4 threads to placement, 8 after): global placement 2,236 s,
placement 196 s, clock trees 723 s, scan 136 s, repair 1,175 s.

* Placement: 97,597 cells, worst setup slack +5.9 ps at SS on placement
  parasitics; 16 nested clock gates merged.
* Clock trees: register mean arrival 493.9 ps at SS (463.5 in run 03: the
  padding spreads the leaves); the macros' own tree with 12 delay buffers at
  459.2 ps, 34.7 ps ahead of the registers; 3,245 trunk nets under the rule.
* Scan: 16 chains, 15 on ``clk`` of 1,707 to 1,743 flops and one on ``pclk``
  of 219.
* Repair: 6,218 hold buffers for 6,206 hold endpoints. On placement
  parasitics::

      flow: ss setup WNS -0.5 ps TNS -0.5 ps, hold WNS 15.4 ps TNS 0.0 ps
      flow: ff setup WNS 189.2 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps

  Design area 32,534 um2, 61% utilisation; SLVT 7.0% (7,857 of 112,902
  cells, ``check_vt.py`` on the global-routed database).

Global routing
--------------

With the trunk rule taken off 2,574 nets below the clock gates::

    M2              929445        368136           39.61%             1 /  0 /  1
    M4             1124254        421173           37.46%             1 /  0 /  8
    M5             1344570        197858           14.72%             1 /  5 / 200
    M6             1256675        416031           33.11%             3 /  0 / 202
    M7              923980         26242            2.84%             0 /  0 /  0
    Total          7019881       2019841           28.77%             6 /  5 / 411
    Total wirelength: 1397426 um

The overflow lies over the translation-cache ways and the line buffer
(x = 120 to 180 um), where only M5 and M6 cross the macros. A second global
route of the same database with no adjustment on M5 to M7 left 260 (M5 76,
M6 184), so the adjustment is not the cause; M6 is the only east-west layer
over the macro row. Timing on the global-route estimate::

    flow: ss setup WNS -112.2 ps TNS -11500.1 ps, hold WNS -59.2 ps TNS -2123.7 ps
    flow: ff setup WNS 204.9 ps TNS 0.0 ps, hold WNS -79.9 ps TNS -15203.9 ps

The worst setup path runs from a register through three high-fanout
buffers (fanouts 12, 33 and 45) into ``link_b_slot[3]``, whose clock comes
through a clock gate about 90 ps before the launching register's.

Detailed routing was started from this global route, with the overflow and
the estimated misses left, because the time left for this pass allowed no
further placement run; the router and the ECO stage then take them.

Detailed routing
----------------

At 14 threads, pin access took about 10 minutes and the first pass 33::

    [INFO DRT-0199]   Number of violations = 48325.
    CutSpcTbl            0      0      0      0    458      0    445      0    235      0     36      0
    EOL                  0   2229      0    506      0    339      0     50      0     56      0     10
    Metal Spacing      295    984      0   2367      0    581      0    378      0    568      0     10
    Recheck             16   7037      0   5255      0   1469      0    326      0     62      0      0
    Short                0   3369    147   1232     59    757     56    422     23    551      2      5
    eolKeepOut           0  13761      0   1739      0   1928      0    277      0    255      0     30

(65,313 in run 04's trial, of which 11,295 were rectangle-only markers on
M5 and M6.)

The passes then converged::

    pass        1      2      3     4     5 to 12
    markers  7526   5677    149    12     8, 8, 5, 5, 5, 5, 5, 5

Detailed routing took 1 h 57 min at 14 threads. The antenna check after it
found 0 net and 0 pin violations. The 5 markers left are M4 metal spacing,
each between the top pin ``rd_out[0]`` of a lower macro in a stacked pair
and the upper macro's M4 obstruction::

    u_key_cache.g_way[1].u_tag ... net u_key_cache.g_way[0].u_tag.rdata[0]      (82.154, 44.136) M4
    u_xlate_cache.g_way[0..3].u_tag ... net u_xlate_cache.g_way[n].u_entry.rdata[0]

The stacked macros abut (the lower one ends at y = 44.184 um, where the upper
one starts), and after the flip about x the lower macro's ``rd_out[0]``
lies 48 nm below that edge. The floorplan needs a gap between stacked macros;
that changes the macro stage and was not done in this run.

Timing after detailed routing, on parasitics extracted by the flow::

    flow: after routing, ss setup WNS -170.3 ps TNS -17085.8 ps, hold WNS -85.2 ps TNS -5805.8 ps
    flow: after routing, ff setup WNS 196.2 ps TNS 0.0 ps, hold WNS -91.1 ps TNS -19371.2 ps

ECO stage
---------

The first ECO round repaired setup to +0.03 ps on its own estimate (403
cells resized, 6 cloned) and inserted 821 hold buffers, leaving hold at
-36.2 ps (RSZ-0064, worst at a scan input). Legalisation then moved cells by
6,029 um in all, so routed cells moved under wires that were kept, and the
router's first pass met 400,969 markers at 30% of the die. That round was
stopped. The ECO stage now locks every unchanged cell while it legalises, so
that only new and resized cells move. A round with that change was started
and stopped again during extraction: the whole sign-off run beside it had
been killed for lack of memory (the sign-off process held 26 GB and the ECO
session about 24 GB of the machine's 47), and the sign-off run had the
priority. The changed ECO stage has therefore not run to its end.

Finish of the routed database
-----------------------------

The finish stage stopped with DPL-0050 (no fillers for the LVT implant),
since only the RVT fillers were listed; with the fillers of all three
flavours it placed 680,174 fillers. To have a whole sign-off run on a routed,
streamed layout while the ECO stage was mended, the routed database from
before the ECO was finished and streamed on its own (``build/r3p``), with
the same finish script and stream-out.

Whole sign-off run
------------------

``signoff run signoff/chital_mtt.toml -D flow=build/r3p/flow -j 8 --record``
on that database (the first attempt, at -j 6 beside the ECO session, was
killed for lack of memory after 16 minutes). Results as printed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, coverage, placement, equiv, crossings, grid, parasitics, corners
     - pass
   * - gatesim
     - pass, 22 of 22 (1,431 s)
   * - lvs
     - pass, 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
   * - drc
     - pass, 3 of 3 (116 of 578 windows; 61,159 markers in 15 rules that stock blocks break too, not judged)
   * - mutants
     - pass, 2 of 2, with five survivors listed in the README
   * - power
     - pass, 4 of 4 (SRAMs at the 2.0 mW of the limits)
   * - slack
     - fail: func SS setup -170.3 ps (463 of 55,259 endpoints); hold -85.2 ps at SS, -87.8 ps at TT and
       -91.1 ps at FF in both modes (648 endpoints at FF)
   * - electrical
     - fail: slew over 0.32 ns on 170 pins at SS, 93 at TT, 99 at FF (worst 0.540 ns)
   * - antenna, rebuilt, frozen
     - N/A (the kit has no antenna rules; no view listed; nothing frozen)
   * - routing, ir, clocks, sdc, constrained, exceptions, rtl, macros, goals, record
     - no result: the run had not ended when this record was written (77 minutes in, the timing audit and
       the routing check's tiles were still running)

The worst slacks equal the flow's own after detailed routing to the tenth of
a picosecond (-170.3 ps setup at SS, -91.1 ps hold at FF).

The own checks on the final database of ``build/r3p``: SLVT share 7.0%
(7,857 of 112,902 cells, pass); floorplan check pass (placed utilisation
60.7%); scan shift simulation of all 16 chains pass; four-state reset
simulation pass; rules check fail on clock trunk wire below M5 (7,713
segments, 3,180.3 um on M2 and M3: short hops from a clock gate or buffer to
the next buffer, inside one GCell), with 0 shapes on reserved M7 tracks and
0 padded cells with a neighbour closer than one site. The flat-timing check
was not run in this session.

The picture ``runs/layout_routed.png`` is OpenROAD's ``save_image -width
1600`` of the detailed-routed database (``5_2_route.odb``), reduced to 1,200
pixels and 96 colours with ImageMagick's ``convert``.
