Run 17: trunk pin spacing, leaf splits and clock gate sizing (trials)
====================================================================

Run 17 tried three flow changes on run 15's databases, stage by stage, while
run 16 (the release run) was in progress. None of them has been through a
whole run, and none is in release 1.0.

Trunk pin spacing (class 1, attempt 3)
--------------------------------------

Run 15's rules report counted 7,477 segments of clock trunk wire below M5 on
3,203 trunk nets. A probe of its final database sorted the segments by the
pins that each low group of shapes touches:

.. list-table::
   :header-rows: 1

   * - group of shapes on M2 to M4
     - segments
     - length
   * - joins the pins of two or more cells
     - 6,499
     - 2,582.1 um
   * - serves one pin, over 1.0 um
     - 622
     - 418.8 um
   * - touches no pin
     - 356
     - 143.4 um

Most of the first kind are short hops. The tree builder puts a gated
branch's root buffer beside its clock gate (805 such nets counted) and sets
buffers side by side. Global routing's GCells are 0.57 um wide, and a net
whose pins lie in the same or neighbouring GCells gets only the guide stacks
of its pin GCells, which reach from M1 to M5. The detailed router then joins
the pins inside those stacks on M2 and M3. By the closest pair of pins on a
trunk net, counted in GCells, the share of nets that broke the rule was:

.. list-table::
   :header-rows: 1

   * - closest pins, GCells apart
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 or more
   * - trunk nets (run 15)
     - 262
     - 1,020
     - 738
     - 368
     - 245
     - 570
   * - of them with counted segments
     - 99.6%
     - 97%
     - 63%
     - 23%
     - 21%
     - 28%

The fix, ``flow/trunk_spacing.tcl`` (commit ``255d754``), runs at the start
of the global-route stage. It moves one cell of each pair of trunk pins
closer than ``TRUNK_PIN_SPACING_UM`` (2.0 um, three GCells) to the nearest
spot where every trunk pin of that cell is far enough from the other pins of
its nets: a load buffer first, then a driving buffer, then a clock gate.
Registers and macros stay. Offsets are whole GCells and pairs of rows, and
five rounds of moves and legalisation run. On run 15's repaired database::

    flow: trunk spacing round 1, 4337 trunk pin pairs closer than 2.0 um
    flow: trunk spacing round 1 moved 2452 cells, 0 pairs left as they are
    flow: trunk spacing round 5, 300 trunk pin pairs closer than 2.0 um
    flow: trunk spacing leaves 299 trunk pin pairs closer than 2.0 um

Most of the 299 pairs that legalisation pulled back lie 1.5 to 2.0 um apart.
The global-route stage then ran on the committed scripts (1,442,711 um of
wire against 1,424,466 um, 0 overflow):

.. list-table::
   :header-rows: 1

   * - end of global route
     - run 15
     - run 17
   * - trunk nets with pins within 2 GCells
     - 2,020
     - 45
   * - trunk nets with guides over one GCell on M2 to M4 or M7
     - 65 (775.8 um)
     - 90 (1,159.9 um)
   * - SS setup
     - -3.7 ps
     - -4.5 ps
   * - FF hold
     - +11.7 ps
     - -30.2 ps (TNS -115.3 ps)

The counts come from a probe of each stage's database, not from a committed
script. The hold miss at the end of the stage lies behind one gated trunk,
``clknet_1_0__leaf__089482_``, a ``BUFx16f`` driving 13 leaf buffers over
50 um, whose estimate put 88.7 ps of wire delay at FF before one of them
(run 15: 71.1 ps on the same net). The ECO round repairs hold on the routed
extraction.

The trunk rule counts segments after detailed routing, and this database
has not been routed yet. From the shares above, a routed count of about a
third of run 15's is to be expected, not zero: nets whose pins stand three
or more GCells apart still broke the rule in about a quarter of cases,
where the router took M4 beside a pin or between two M5 pieces.

Clock leaf splits (class 2)
---------------------------

Run 15's clock slew miss at TT sat on three sinks at the end of a 91 um
leaf (``clknet_leaf_8_u_arbiter.kc_clock``, 12 sinks): 84.3, 80.6 and
79.9 ps at SS, TT and FF, almost the same at every corner, so the wire and
not the driver set it. The ECO round had stepped the driver up from
``BUFx8`` to ``BUFx10``. The round now splits a leaf whose worst sink slew
exceeds its driver's output slew by more than half the limit, and gives the
sinks over the limit a ``BUFx4`` of their own at their centre (commit
``255d754``). On run 15's routed database::

    flow: leaf clknet_leaf_8_u_arbiter.kc_clock at 85.3 ps, its driver's output at 38.3 ps
    flow: clknet_leaf_8_u_arbiter.kc_clock split, 6 of 12 sinks over 55 ps moved to a buffer at (105.02, 75.19)
    flow: 1 clock leaves split for slew in their wires
    flow: 4 clock leaf drivers stepped up for slew over 55 ps at SS

The four leaves stepped up are macro leaves whose driver's own output is
the slow part (77 to 78 ps).

Clock gate sizing (class 5)
---------------------------

Run 16's worst routed path at SS (-70.6 ps before its ECO round) was
launched behind ``u_replay.u_head_gate.u_cell``, an ``ICGx1`` whose output
slew was 147.4 ps and whose delay was 82.4 ps, driving its branch's root
buffer through 9.5 fF of wire. A probe of run 16's routed database found 43
of about 1,190 clock gates over 60 ps at their output at SS, all ``ICGx1``
with one load. The ECO round now steps a gate up until its output slew at SS
is within the leaf limit of 55 ps (commit ``4c9146e``). On run 15's routed
database 46 gates stepped up, 45 to ``ICGx2`` and one to ``ICGx3`` (123.4 ps
to 46.8 ps), and the round routes 219 nets again instead of 78.

Not run
-------

Detailed routing of the spaced database, the routing of either ECO
database, and sign-off of any of them. These are for the next whole run.
