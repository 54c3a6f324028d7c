Run 20: a whole run with port registers balanced after trunk spacing and an estimate for the ECO round's new nets
=================================================================================================================

Run 20 is ``make signoff RECORD=--record`` in a clean clone of commit
``5de771c``, with an empty ``HOME``, on a new machine with an empty build
folder. It rebuilt every stage from the RTL, ran the whole ``signoff run``
with ``--record``, the own checks and the hand-off views.

How it ran: make was started on the clone of ``124508f`` and stopped during
global placement, once the two flow changes below were committed; the clone
was then brought to ``5de771c`` and make started again. The stages that had
ended (synthesis to ``2_5_rules``) have the same inputs in both commits, and
make, which redoes a stage when the content of its inputs changes, kept them.
Make was next run to ``5_2_route.odb`` with ``THREADS=8``, and then
``make signoff THREADS=12 RECORD=--record`` ran the rest in the same clone.
The flow pins its own thread counts (four, eight, fourteen for detailed
routing, six for the ECO stages) whatever ``THREADS`` is; ``THREADS`` sets
the sign-off command's cores. The own checks and ``make views`` were also
started by hand in the same clone, with ``THREADS=4``, once the final
database existed and while the sign-off command ran.

Flow changes since run 19
-------------------------

1. ``1e4150b``: the ECO round estimates every net on the placement before it
   reads the routed extraction over the estimate, so that the nets that its
   repair makes or changes carry a placement estimate instead of no wire
   (run 19: 0.434 ns of pin slew at the far end of a net that the round
   buffered with no wire on it). It also reports its slew misses, its slack
   and the port registers furthest from the register mean after the repair.
2. ``5de771c``: the trunk spacing stage balances the port registers again on
   the placement estimate after the spacing and the clock gate sizing, with
   the tree stage's window of 35 ps, so that hold misses from delayed leaves
   are repaired at global route and not in the ECO round on the routed
   database (runs 18 and 19: 64 leaves delayed and 431 and 638 hold buffers
   in the ECO round).

Flow times: synthesis 302 s, power grid 96 s, global placement 1,303 s,
detailed placement 112 s, tree 405 s, scan 72 s, repair 515 s, trunk spacing
and gate sizing 215 s, global route 1,515 s with 0 overflow, detailed
routing 2,795 s to 0 markers (passes: 51,226, 8,300, 6,134, 201, 5, 0), ECO
round 397 s, its routing 3,601 s in three attempts to 0 markers (passes of
the third: 1,882, 68, 21, 3, 3, 0), finish 35 s. Part of the global
placement ran beside CI's ``make test`` on the same machine.

Trunk spacing, gate sizing and port balance (``5_0_space``)
-----------------------------------------------------------

::

    flow: trunk spacing leaves 52 trunk pin pairs closer than 2.0 um and 318 trunk cells with a pin within 0.3 um of an M5 strap
    flow: 1179 clock gates stepped up for output slew over 45 ps at SS on the placement estimate (ICGx2_ASAP7_75t_R 1175 ICGx3_ASAP7_75t_R 4)
    flow: port registers within 39.3 ps of the mean, 0 leaves late and 14 early by over 35.0 ps
    flow: round 0 raised 0 gates or leaves and delayed 14 leaves
    flow: port registers within 37.1 ps of the mean, 0 leaves late and 6 early by over 35.0 ps
    flow: round 1 raised 0 gates or leaves and delayed 6 leaves
    flow: port registers within 28.4 ps of the mean, 0 leaves late and 0 early by over 35.0 ps
    flow: 40 clock nets changed to balance the port registers

The tree stage had left the port registers within 34.9 ps of the mean; the
spacing and the sizing moved them to 39.3 ps on the same estimate, and 20
delay buffers brought them to 28.4 ps.

Global route and detailed routing
---------------------------------

Global route ended with 0 overflow, and on its estimate::

    flow: ss setup WNS -12.5 ps TNS -71.2 ps, hold WNS 29.5 ps TNS 0.0 ps
    flow: ff setup WNS 225.9 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps

On the routed extraction, before the ECO round::

    flow: after routing, ss setup WNS -39.5 ps TNS -670.7 ps, hold WNS 22.2 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 227.5 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps

Setup lost 27.0 ps between the two (run 19: 23.5 ps; run 16: 61.0 ps).

Port registers on the routed extraction
---------------------------------------

A probe (not committed) read the clock arrival of every register at SS on
the placement estimate and on the routed extraction of ``5_2_route.odb``.
The register mean fell from 403.3 to 393.5 ps, and the port registers moved
by -9.2 to +2.5 ps against it, interface by interface (for instance the
``tx_head_data`` registers -6.5 ps, ``u_rx_request`` -8.3 ps, the
feedthrough's first stage +0.3 ps). The ECO round then read::

    flow: port registers within 35.1 ps of the mean, 0 leaves late and 0 early by over 50.0 ps

where runs 18 and 19 read 83.4 and 86.2 ps and delayed 64 leaves. The
round delayed no leaf and inserted 1 hold buffer (run 19: 638).

ECO round
---------

::

    flow: 3 clock leaves split for slew in their wires
    flow: 4 clock leaf drivers stepped up for slew over 55 ps at SS
    flow: clock gate _159998_ at 149.6 ps, now ICGx5_ASAP7_75t_R at 69.8 ps
    flow: 2 clock gates stepped up for output slew over 55 ps at SS
    flow: 4 slew or capacitance misses after the repair, on the round's estimate
    flow: after the repair, on the round's estimate, ss setup WNS 5.1 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps
    flow: after the repair, on the round's estimate, ff setup WNS 227.5 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
    flow: 130 nets to route again

The repair inserted 19 slew buffers on 22 nets, removed 3 buffers, resized
83 cells for setup (24 up, 59 a change of threshold voltage only), swapped
pins on 3 and inserted 1 buffer, then 1 hold buffer: 130 nets to route again
(run 19: 1,349). The 4 misses left on the estimate are the 4 pins that
sign-off later found over the slew limit (below).

The clock gate ``_159998_`` drives its branch's root buffer through a net of
12.4 um of half-perimeter whose global-route guides ran 90.6 um: 149.6 ps of
output slew on the routed extraction, against at most 45 ps on the
placement estimate at global route. At ``ICGx5``, the largest size, it
reads 69.8 ps.

The first two routing attempts each met ``DRT-1231`` on an untouched scan
enable pin (``u_walker.tag_address_q[36][5]`` and ``[56][43]``); the third
routed to 0 markers. On the routed extraction after it::

    flow: after the ECO, ss setup WNS -46.8 ps TNS -205.4 ps, hold WNS 22.1 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 227.2 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps

The round cut the total negative slack from -670.7 to -205.4 ps but left
the worst path 7.3 ps worse than before it, and 51.9 ps worse than its own
estimate.

Setup: the worst path
---------------------

The worst path runs from the tag macro ``u_xlate_cache.g_way[3].u_tag`` to
``u_xlate_cache.write_tag[3]`` (``5_4_reroute_timing.txt``). Before the
round it read -36.4 ps. Two nets carry most of its loss:

- ``u_xlate_cache.g_way[3].u_tag.rdata[26]``, the macro's output, has 8
  pins over 137.0 um of half-perimeter and 198.5 um of routed wire: about
  190 ps of wire delay reach the ``INVx1`` at its far end, before and after
  the round alike.
- ``net15208``, a ``BUFx6f`` driving 14 loads over 79 um, feeds
  ``place15206``. The round stepped ``place15206`` up from ``BUFx6f`` to
  ``BUFx12f`` (its own load is 9.4 fF), which moved it by 0.11 um and routed
  ``net15208`` again: its wire grew from 118.4 to 139.6 um (guides 152.2 to
  184.7 um), and the stage from ``place15209`` to ``place15206`` took 106.6 ps
  where it took 60.2 ps.

The round judged both changes on the placement estimate. A probe (not
committed) over 2,810 sampled signal nets of the routed database read
routed wire capacitance at 1.11 times the placement estimate in all, 1.03
times for nets under 1 fF of estimate and 1.14 times for nets over 10 fF.
A net that the round routes again in a crowded area, like ``net15208``, can
come out longer still. Since ``1e4150b`` a resized cell's nets are
estimated again on the placement (before it they kept their routed values,
and new nets had no wire at all); both ways the round's estimate of what it
changed was optimistic. The round needs its estimate scaled to the routed
design, or a second repair on the routed extraction of the nets that it
changed; neither has been tried.

Sign-off
--------

``signoff run signoff/chital_mtt.toml -D flow=build/flow -j 12 --record``
started at the end of the flow and took 7,747 s (routing was its last
check). Its verdict::

    SIGNOFF OPEN chital_mtt (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lines of its open items::

    OPEN  electrical   7 of 13 items passed, 1898 s
            fail slew/func/SS: 4 pins over; worst clkbuf_leaf_43_u_xlate_cache.cmt_clock/A 0.3371 ns (at most 0.32), clkbuf_leaf_44_u_xlate_cache.cmt_clock/A 0.3282 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst clkbuf_leaf_43_u_xlate_cache.cmt_clock/A 0.3315 ns (at most 0.32), clkbuf_leaf_44_u_xlate_cache.cmt_clock/A 0.3225 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst clkbuf_leaf_43_u_xlate_cache.cmt_clock/A 0.3324 ns (at most 0.32), clkbuf_leaf_44_u_xlate_cache.cmt_clock/A 0.3232 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 1900 s
            fail setup/func/SS: -0.046845 ns (at least 0), u_xlate_cache.g_way[3].u_tag.g_256x34.u_macro/rd_out[26] to u_xlate_cache.write_tag[3]$_SDFF_PN0_/D; 17 of 55235 endpoints miss, by 0.2054 ns in all
    OPEN  clocks       13 of 16 items passed, 7159 s
            fail port_skew/func/SS/clk: 0.1145 ns (at most 0.05555), cmt_key_entry[18]$_DFF_P_/CLK at 0.5083, mean 0.3938; 3 of 4847 port registers over
            fail port_skew/func/TT/clk: 0.11094 ns (at most 0.05555), cmt_key_entry[18]$_DFF_P_/CLK at 0.4161, mean 0.3052; 3 of 4847 port registers over
            fail port_skew/func/FF/clk: 0.10904 ns (at most 0.05555), cmt_key_entry[18]$_DFF_P_/CLK at 0.3684, mean 0.2593; 3 of 4847 port registers over
    PASS  ir           2 of 2 items passed, 7552 s
    PASS  routing      6 of 6 items passed, 7747 s

(and the same pin slew misses in mode ``scan_shift``). ``lock`` was not
applicable in the clone, which holds no copy of the locked limits beside it
(CI's run compares them); ``rebuilt``, ``frozen`` and ``antenna`` were not
applicable. Every other check passed: size, structure, bench,
design, coverage, placement, equivalence, grid, crossings, the gate-level
bench, mutants, LVS, DRC (1,010 s), RTL, power, parasitics, corners, macros,
exceptions, constrained, sdc, IR (10.0 mV, 1.43%, on VDD and 7.37 mV, 1.05%, on VSS), routing and goals. Figures: die 55,325 um2, cell area 19,806 um2,
96,520 cells synthesised, power 124.9 mW, wire 1.215 m.
In the clocks check, clock slew passed; port skew missed at every corner.

.. list-table:: Worst slack by mode and corner (the command's timing reports)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -46.8 ps (17 of 55,235 endpoints)
     - +21.0 ps
   * - func
     - TT
     - +141.8 ps
     - +15.8 ps
   * - func
     - FF
     - +226.8 ps
     - +1.1 ps
   * - scan_shift
     - SS, TT, FF
     - +3,174.9, +4,480.8 and +4,679.2 ps
     - as func

Sign-off's worst setup at SS equals the flow's extraction (-46.8 ps), and
its hold at FF is 1.1 ps, where the flow read +1.1 ps too.

Pin slew: the 4 pins are the leaf buffer inputs at the far end of
``clknet_2_0_0_u_xlate_cache.cmt_clock`` (0.337, 0.328, 0.326 and 0.323 ns
at SS), the same 4 pins that the ECO round's report listed on its estimate.
Run 19's misses on long data nets (0.434 ns) are gone.

Port skew: sign-off puts 3 of 4,847 port registers outside the window, the
worst ``cmt_key_entry[18]`` 114.5 ps late at SS. The ECO round's own measure
read every port register within 35.1 ps on the routed extraction, and the
probe of the port registers above found no ``cmt_key_entry`` group: the
flow's search for port registers (``port_registers`` in
``flow/clock_tune.tcl``) does not count these registers, so neither the tree
stage nor the ECO round balanced them. In the same probe the latest register
outside that search read +113.9 ps on the routed extraction against at most
+28.1 ps for any of them on the placement estimate. Why the search misses
them, and which clock path routed late (the gate ``_159998_``, whose output
net was routed through guides 7.3 times its half-perimeter, is one
candidate), has not been traced.

Own checks and hand-off views
-----------------------------

Run by hand in the same clone (``make -k check-final-floorplan check-vt
check-rules check-flat-timing scan-sim reset-sim views THREADS=4``):

- ``check-final-floorplan``: pass (utilisation at the floorplan 52.2%,
  placed 62.2%, every one of 26,091 scan flops on a chain).
- ``check-vt``: pass, SLVT 7.1% (8,510 of 119,132 cells).
- ``check-rules``: FAIL, clock trunk wire below M5 2,253 segments,
  1,680.5 um (run 19: 2,724 and 2,304.2 um; run 18: 3,501; run 16: 7,911);
  0 shapes on reserved M7 tracks, 0 too close; 0 padded cells with a
  neighbour closer than one site.
- ``check-flat-timing``: FAIL in the run by hand, since the sign-off run had
  not yet written its ``report.json``; ``make signoff`` was running it
  again after the command when this record was written.
- ``scan-sim``: pass (16 chains traced and shifted); ``reset-sim``: pass.
- ``make views``: every view written; ``check-abstract`` pass (reserved M7
  tracks open, 2,323 pin order rows matched); ``check-timing-model`` pass
  (7,808 arcs at each corner, largest difference 0.00 ps). The model
  sessions read worst setup of +43.0, +220.0 and +279.4 ps and hold of
  +30.3, +24.0 and +13.3 ps at SS, TT and FF, on nominal delays with the
  ports undriven.

After the run
-------------

Commit ``a1969e6`` (after ``5de771c``, so not in this run) splits the far
sinks of clock nets above the leaves whose sink slew is over 288 ps (the
0.32 ns limit less the round's 10% margin) onto a ``BUFx12f`` halfway
between the driver and the sinks, since ``repair_design`` leaves clock
nets alone. In an ECO stage trial on this run's routed database the round
split ``clknet_2_0_0_u_xlate_cache.cmt_clock`` (337.0 ps) and
``clknet_2_3__leaf_u_arbiter.kc_clock`` (299.1 ps), and its slew and
capacitance misses on its estimate fell from 4 to 0. The trial's routing was
stopped by the machine's memory (the kernel ended it while the sign-off run
was using 26 GB), so the change has not been routed or signed off.

Not run
-------

The trunk split of ``a1969e6`` on a routed database, any change to the ECO
round's estimate, and a second whole run.
