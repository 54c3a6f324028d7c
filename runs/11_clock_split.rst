Run 11: register bits, slow clock nets and full M5 and M6 capacity
==================================================================

Run 11 built the block in ``build/r8`` from the flow of commit ``9a8e59d``
and the clock-tree step of ``f87eef1``. It answers three misses of run 10:
the rtl check's unpaired registers, the clock slew at TT and the
global-route overflow. The run went through detailed routing and the ECO
round's repair; the routing of the ECO's changes was stopped to free the
machine for run 12.

Synthesis
---------

Run 09's synthesis netlist left 71 RTL registers without a partner in the rtl
check. Two causes were found in the synthesis log. A word of a register
array that keeps one bit (``u_walker.slot_access_q[k]``, whose bit 1 is
never read) gave its register the word's name, without the bit. And FSM
extraction recoded ``u_walker.req_op_q`` and ``u_replay.inflight_kind`` to
one-hot. Synthesis now splits the words into bits right after mapping the
arrays, and runs with FSM recoding off. A small test module showed both
names coming out as the RTL's. On run 11's synthesis netlist (with the
floorplan database as the layout), ``signoff --only rtl`` passed every item
in 1,404 s, and failed only on its pending row, which had nothing left
under it::

    FAIL  rtl          7 of 8 items passed, 1404 s
            fail pending/*: nothing fails under the pending row chital_mtt:rtl: remove the row
            note: not a full proof: 38 of 82592 compare points rest on 20000 random cycles

The row stays, because run 10's final netlist, which is the one judged,
still fails. Synthesis took 293 s (96,392 cells,
27,432.7 um2 of area in the synthesis report, against 96,167 and
27,395.9 um2 in run 09).

Clock trees
-----------

Run 10's routed tree had 100 clock pins over 60 ps at TT in sign-off. A
probe at TT on the flow's extraction (``make clock-slew``, in
``scripts/clock_slew.tcl``) found the same worst pin
(``cmt_key_entry[17]/CLK``, 127.5 ps) and 108 pins over on 20 nets, leaf
nets of 3 to 20 sinks with pins spread over 36 to 128 um. The placement estimate after
the tree found only 47, because it takes clock wires at M5's resistance,
while the leaf wires route on M2 and M3. Trials on run 11's placement, each
through the tree step and measured with the same probe on the placement
estimate at TT:

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins over 60 ps at TT
     - worst
   * - run 10's settings (on run 10's placement)
     - 47
     - 125.5 ps
   * - clusters of 20 within 40 um, -distance_between_buffers 60
     - 13
     - 84.7 ps
   * - clusters of 12 within 24 um, -distance_between_buffers 60
     - 8
     - 100.6 ps

``-distance_between_buffers`` left branches of 143 and 160 um, so it was
dropped. In both trials, and without the option too, the tree builder left
the clock pin of one clock gate (``_160310_/CLK``) open without a message.
The scan stage found it, as a flop without a clock root. The tree step now
joins such a pin to the nearest leaf of its clock (0.3 um away here).

After the tree, every clock net whose worst sink slew at SS exceeds 40 ps
is split. The estimate for the split takes clock wires at M2's resistance.
Two ways of splitting were compared at global route:

.. list-table::
   :header-rows: 1

   * - split
     - buffers
     - SS setup
     - FF hold
   * - new buffers one level below the leaf, at M5's resistance
     - 38
     - -3.3 ps
     - +11.2 ps
   * - new buffers one level below the leaf, at M2's resistance
     - 48
     - -36.3 ps
     - -45.0 ps (TNS -595.6 ps)
   * - a copy of the driver on its own input net, at M2's resistance
     - 35
     - +17.2 ps
     - +2.5 ps

The copies keep the moved sinks at their level of the tree, which the
added level did not. The last row is run 11.

Global route
------------

With M5 and M6 at their whole capacity and up to 15 congestion rounds,
global routing ended with no overflow in all three trials (run 10: 383, on M5
and M6). M5 carried 12.3% of its capacity and M6 28.1%. Global routing took
4 minutes and 17 seconds::

    Total          7229284       1997936           27.64%             0 /  0 /  0
    flow: ss setup WNS 17.2 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
    flow: ff setup WNS 217.5 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps

On the global-route estimate, the probe at TT still finds 11 clock pins over
60 ps on 4 nets (worst 225.8 ps at ``u_order.tc_word[3]/CLK``). They are
leaves of small gated trees whose buffer stands at a branch point of the tree,
15 to 60 um from its sinks, so that their wires run on M2 and M3.

Detailed routing
----------------

Detailed routing (10 threads, beside the rtl check) took 3,221 s and ended
with 0 markers (49,974, 8,096, 6,051, 140, 0 per pass). On the flow's
extraction at the start of the ECO stage::

    flow: after routing, ss setup WNS -7.2 ps TNS -10.8 ps, hold WNS 6.7 ps TNS 0.0 ps
    flow: after routing, ff setup WNS 212.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -1.8 ps

Setup lost 24 ps from the global-route estimate (run 10: 62 ps). The
repair round inserted 28 buffers on 57 nets with slew violations, resized
61 cells, cloned 2 and added 7 hold buffers, leaving 209 nets to route
again. The probe at TT on the routed extraction found 9 clock pins over
60 ps on 3 nets (worst 202.2 ps at ``u_order.tc_word[3]/CLK``), against
108 in run 10. The three nets are the leaves described below.

Leaf buffers away from their sinks
----------------------------------

A trial (``build/r9``) moved every leaf buffer that stood more than 8 um
from the centre of its sinks there (258 buffers) before the split. On its
global-route estimate only 2 clock pins were over 60 ps (worst 69.0 ps), but
the moves upset the tree's balance: global route ended at SS setup -37.1 ps
and FF hold -77.3 ps (TNS -2.0 ns), so the change was not kept. Run 12 moves only the leaf buffers of the nets
that the split step finds slow.
