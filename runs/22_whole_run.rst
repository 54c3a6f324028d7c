Run 22: a whole run of the mended RTL with the macros fed from the register tree
===============================================================================

Run 22 is ``make signoff THREADS=12 RECORD=--record`` in a clone of commit
``3c5ce09``. It holds the four RTL mends made after run 20 (``c37ed12``,
``c0ec726``, ``8409907``, ``5276617``), the macro branches fed from the
register tree (``7405412``), the scan ports in the port register search
(``2db047c``), the ECO round's wire scale (``56e9c48``) and its split of
slow clock nets above the leaves (``a1969e6``).

How it ran: the clone is run 21's trial B, made from ``089c202`` (run 21's
record names ``3416e71``, its child, which changes only the specification)
and built there with ``make build/flow/5_1_grt.odb`` from an empty build
folder; its detailed routing had been stopped. The clone was brought to
``3c5ce09``, whose RTL, flow, constraints, scripts, ``design.json`` and
sign-off configuration equal ``089c202``'s (``git diff 089c202 3c5ce09``
over those paths is empty), and ``make signoff`` kept every stage up to
global route, since make redoes a stage when the content of its inputs
changes, and ran the rest: detailed routing, the ECO round and its routing,
the finish, the whole ``signoff run`` with ``--record``, the own checks and
the hand-off views. The flow pins its own thread counts (four, eight,
fourteen for detailed routing, six for the ECO stages) whatever ``THREADS``
is; ``THREADS`` sets the sign-off command's cores.

Flow times: synthesis 301 s, power grid 108 s, global placement 1,130 s,
detailed placement 130 s, tree 1,951 s, scan 65 s, repair 715 s, trunk
spacing and gate sizing 248 s, global route 1,721 s with 0 overflow (the
stages of run 21's trial B);
detailed routing 3,196 s to 0 markers (passes: 39,029, 7,488, 5,599, 165,
0), ECO round 548 s, its routing 7,729 s in four attempts, finish 78 s.

Tree, trunk spacing and port balance (stages of run 21's trial B)
-----------------------------------------------------------------

The tree stage fed the four macro branches from the register tree::

    flow: clkbuf_macro_branch_0 fed from delaynet_191_clk, 8 levels above a register leaf, with 0 delay buffers, macros 35.8 ps ahead of the registers
    flow: clkbuf_macro_branch_1 fed from clk_regs, 7 levels above a register leaf, with 0 delay buffers, macros 36.8 ps ahead of the registers
    flow: clkbuf_macro_branch_2 fed from delaynet_191_clk, 8 levels above a register leaf, with 0 delay buffers, macros 42.1 ps ahead of the registers
    flow: clkbuf_macro_branch_3 fed from delaynet_190_clk, 9 levels above a register leaf, with 2 delay buffers, macros 26.1 ps ahead of the registers

and left the port registers within 38.7 ps of the mean after three rounds
of its balance. After trunk spacing and the clock gate sizing (1,183 gates
stepped up), the second balance did not settle within its 35 ps window::

    flow: port registers within 56.7 ps of the mean, 56 leaves late and 35 early by over 35.0 ps
    flow: round 0 raised 56 gates or leaves and delayed 35 leaves
    flow: port registers within 47.0 ps of the mean, 17 leaves late and 23 early by over 35.0 ps
    flow: round 1 raised 17 gates or leaves and delayed 23 leaves
    flow: port registers within 51.5 ps of the mean, 30 leaves late and 9 early by over 35.0 ps
    flow: round 2 raised 30 gates or leaves and delayed 9 leaves
    flow: 335 clock nets changed to balance the port registers

Global route ended with 0 overflow, and on its estimate::

    flow: ss setup WNS -16.2 ps TNS -95.5 ps, hold WNS 29.9 ps TNS 0.0 ps
    flow: ff setup WNS 232.1 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -0.7 ps

On the routed extraction, before the ECO round::

    flow: after routing, ss setup WNS -30.0 ps TNS -770.8 ps, hold WNS 21.6 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 228.6 ps TNS 0.0 ps, hold WNS -6.9 ps TNS -46.4 ps

Setup lost 13.8 ps between the two (run 20: 27.0 ps).

ECO round
---------

::

    flow: clknet_1_0_0_u_check.tc_clock at 316.3 ps at its sinks, 4 sinks over 288 ps moved to a buffer at (111.71, 71.72)
    flow: 1 clock nets above the leaves split for sink slew over 288 ps
    flow: 2 clock leaves split for slew in their wires
    flow: 4 clock leaf drivers stepped up for slew over 55 ps at SS
    flow: 0 clock gates stepped up for output slew over 55 ps at SS
    flow: port registers within 64.0 ps of the mean, 8 leaves late and 0 early by over 50.0 ps
    flow: round 0 raised 7 gates or leaves and delayed 0 leaves
    flow: 0 slew or capacitance misses after the repair, on the round's estimate
    flow: after the repair, on the round's estimate, ss setup WNS 5.3 ps TNS 0.0 ps, hold WNS 21.6 ps TNS 0.0 ps
    flow: after the repair, on the round's estimate, ff setup WNS 234.1 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
    flow: 1059 nets to route again

The repair inserted 28 slew buffers on 24 nets, removed 12 buffers,
inserted 3 buffers and resized 66 cells for setup (11 up, 55 a change of
threshold voltage only), swapped pins on 3, and inserted 500 hold buffers
for 374 endpoints under the hold margin at FF: 1,059 nets to route again
(run 20: 130 nets and 1 hold buffer). After its raise of 7 gates or leaves
the port registers furthest from the register mean read -47.0 ps
(``u_tx_response.older[2][6]``) and +41.1 ps (``u_rx_response.older[2][2]``)
on the round's estimate.

The first three routing attempts each met ``DRT-1231`` on an untouched pin
(``u_park.link[89][4]`` SE, ``u_park.link[270][1]`` D and
``u_walker.tag_address_q[44][7]`` SI), each late in the attempt; the fourth,
with those three nets routed again too, reached 0 markers (passes: 2,290,
110, 67, 2, 2, 0). On the routed extraction after it::

    flow: after the ECO, ss setup WNS -25.0 ps TNS -75.7 ps, hold WNS 21.0 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 230.1 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps

The round took the routed FF hold from -6.9 to +2.3 ps and SS setup from
-30.0 to -25.0 ps, 30.3 ps short of its own estimate (run 20: 51.9 ps
short, before the wire scale of ``56e9c48``).

Setup: the worst path
---------------------

The worst path (``5_4_reroute_timing.txt``, and the sign-off command's
``setup/func/SS``) runs from ``replay_port``, a register behind the clock
gate ``_161115_``, to ``raddr_in[5]`` of the order bank
``u_order.g_bank[0]``. Its launch clock leaves the ``clk`` pin through
``clkbuf_0_clk``, the root of the gated part of the tree, and reaches the
register at 414.0 ps; its capture clock leaves the pin through the tree
builder's delay chain (``delaybuf_182_clk`` to ``delaybuf_191_clk``), which
feeds the macro branch ``clkbuf_macro_branch_2``, and reaches the macro at
320.3 ps. The two share only the pin, and the report's clock reconvergence
pessimism is 0.00 ps, where register-to-register paths of the same report
get 27 to 57 ps. The macro feed of ``7405412`` gives common path only to
paths between a macro and an ungated register. The data path has 962 ps,
with 106 ps in ``_145256_`` (an ``OA21x2`` driving 25.1 fF) and four
placement buffers in a row ahead of the macro pin.

The specification's clocking section now states this. Feeding the macro
branches from the gated part's trunk, above the clock gates, would give
common path to paths between a macro and a gated register; how many macro
paths start or end behind a clock gate has not been counted, and the change
has not been tried.

Own checks and hand-off views
-----------------------------

Run by hand in the same clone once the final database existed, beside the
sign-off command (``make -k check-final-floorplan check-vt check-rules
scan-sim reset-sim views THREADS=4``); ``check-flat-timing`` needs the
command's ``report.json`` and ran in ``make signoff`` after it, where it
passed (12 figures of both modes at SS, TT and FF agree with sign-off's
within 10 ps, each 0.0 ps apart):

- ``check-final-floorplan``: pass (placed utilisation 62.8%, 26,107 scan
  flops, 0 flops without scan).
- ``check-vt``: pass, SLVT 7.4% (9,063 of 122,198 cells).
- ``check-rules``: FAIL, clock trunk wire below M5 2,688 segments,
  2,179.9 um (run 20: 2,253 and 1,680.5 um, the best); 0 shapes on reserved
  M7 tracks, 0 too close; 0 padded cells with a neighbour closer than one
  site.
- ``scan-sim``: pass (16 chains traced and shifted); ``reset-sim``: pass.
- ``make views``: every view written; ``check-abstract`` pass (1,300
  reserved M7 tracks open, 2,323 pin order rows matched);
  ``check-timing-model`` pass (7,808 arcs at each corner, largest difference
  0.00 ps). The model sessions read worst setup of +38.1, +204.9 and
  +259.2 ps and hold of +33.8, +19.4 and +13.3 ps at SS, TT and FF, on
  nominal delays with the ports undriven.

Pictures: ``runs/layout_run22.png`` and ``runs/clock_run22.png``, drawn from
the final database with ``scripts/pictures.mk``.

Sign-off
--------

``signoff run signoff/chital_mtt.toml -D flow=build/flow -j 12 --out
build/signoff/chital_mtt --record`` started at the end of the flow and took
7,280 s (routing was its last check). Its verdict::

    SIGNOFF FAIL chital_mtt (not signed off): 24 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its failed and open items::

    FAIL  electrical   13 of 15 items passed, 1491 s
            fail pending/slew/func/*: nothing fails under the pending row chital_mtt:electrical:slew/func/*: remove the row
            fail pending/slew/scan_shift/*: nothing fails under the pending row chital_mtt:electrical:slew/scan_shift/*: remove the row
    OPEN  slack        41 of 42 items passed, 1495 s
            fail setup/func/SS: -0.024976 ns (at least 0), replay_port$_DFFE_PP_/QN to u_order.g_bank[0].u_file.u_macro/raddr_in[5]; 14 of 55267 endpoints miss, by 0.09609 ns in all
    FAIL  clocks       16 of 19 items passed, 6406 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row chital_mtt:clocks:port_skew/func/SS/clk: remove the row
            fail pending/port_skew/func/TT/clk: nothing fails under the pending row chital_mtt:clocks:port_skew/func/TT/clk: remove the row
            fail pending/port_skew/func/FF/clk: nothing fails under the pending row chital_mtt:clocks:port_skew/func/FF/clk: remove the row

Every measured item of the clocks and electrical checks passed; each of
their failures is a pending row of run 20 with nothing under it. Port skew
on ``clk``: 48.4, 44.5 and 45.2 ps at SS, TT and FF (worst
``u_event.entry_valid[7]``, 0 of 4,845 port registers over 55.55 ps; run
20: 114.5 ps on ``cmt_key_entry[18]``); clock slew at TT 46.8 ps; pin slew
worst 0.286 ns at SS (``u_walker.req_key_slot_q[4]`` SI) and 0.263 ns at TT
on a clock leaf input (run 20: 0.337 ns). After the run the five rows were
removed from signoff/pending, which keeps the slack row (with this run's
figure) and the own trunk wire row. With that list the same results would
give ``SIGNOFF OPEN`` on slack alone. The clocks check was not run again
(it took 6,406 s); ``signoff run --only electrical,slack`` on the same
database with the narrowed list (``8b1e836``, ``--out
build/signoff/narrow``, 866 s) gave electrical PASS (13 of 13 items) and
slack OPEN with ``setup/func/SS`` at -25.0 ps under its row, verdict
``SIGNOFF PARTIAL``, open slack. ``make signoff`` ended with status 1 from
the command and 2 from the own checks, the latter from ``check-rules``
(trunk wire below M5).

``lock`` was not applicable in the clone, which holds no copy of the locked
limits beside it (CI's run compares them). Every other check passed: size,
structure, bench, design, coverage (99.26% lines, 98.80% branches),
equivalence, placement, crossings, the gate-level bench, LVS, mutants (29 of
30, 20 of 20; the survivor is the arbiter's hole reset constant), DRC,
parasitics, corners, RTL, grid, constrained, exceptions, sdc, power
(125.2 mW), macros, IR (10.0 mV, 1.43%, on VDD and 7.35 mV, 1.05%, on VSS),
routing and goals. Figures: die 55,325 um2, cell area 20,075 um2, 96,692
cells synthesised, wire 1.230 m.

.. list-table:: Worst slack by mode and corner (the command's timing reports)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -25.0 ps (14 of 55,267 endpoints)
     - +21.0 ps
   * - func
     - TT
     - +136.1 ps
     - +9.7 ps
   * - func
     - FF
     - +218.9 ps
     - +2.3 ps
   * - scan_shift
     - SS, TT, FF
     - +2,021.5, +3,679.6 and +4,535.2 ps
     - as func

Sign-off's worst setup at SS equals the flow's extraction after the ECO
round (-25.0 ps), and so does its hold at FF (+2.3 ps).

Not run
-------

The clocks check with the narrowed list; the macro branches fed from
the trunk of the gated tree; a fix for the second port register balance,
which did not settle within its 35 ps window (the sign-off port skew passed
all the same).
