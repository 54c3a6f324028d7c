Run 16: release 1.0, a clean rebuild of 654dfd2
===============================================

Run 16 is ``make signoff THREADS=8 RECORD=--record`` in a clean clone of
commit ``654dfd2``, with an empty ``HOME``. It rebuilt every stage from the
RTL, ran the whole ``signoff run`` with ``--record``, then the own checks and
the hand-off views, in 19,931 s (5 h 32 min). Make ended with status 2: the
sign-off command ended with 0 (``SIGNOFF OPEN``), and the own checks with 2,
on ``check-rules`` alone. It is the run of release 1.0.

To fit the session, the own checks and ``make views`` were also started by
hand in the same clone and build folder, with the same targets and thread
count, once the final database existed and while the sign-off command was
running; ``make signoff`` then ran its own checks again after the command
and found the views current. The figures below come from those outputs.

Flow times: synthesis 281 s, power grid 92 s, global placement 1,198 s,
detailed placement 123 s, tree 549 s, scan 68 s, repair 611 s, global route
1,479 s with 0 overflow, detailed routing 2,550 s to 0 markers (passes:
48,787, 7,533, 5,717, 147, 12, 0), ECO round 383 s, its routing 3,878 s in
two attempts to 0 markers, finish 81 s. Part of the flow ran beside the
trials of run 17, so these times are longer than the flow alone needs.

Timing through the flow
-----------------------

At the end of global routing (flow's estimate)::

    flow: ss setup WNS -9.6 ps TNS -20.6 ps, hold WNS 19.9 ps TNS 0.0 ps
    flow: ff setup WNS 226.6 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps

On the routed extraction, before the ECO round::

    flow: after routing, ss setup WNS -70.6 ps TNS -3832.6 ps, hold WNS -5.0 ps TNS -5.0 ps
    flow: after routing, ff setup WNS 226.0 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps

Setup lost 61.0 ps between the two (run 15: 35.3 ps). Every one of the 20
worst routed paths starts at ``held_head_port``, whose clock comes through
the clock gate ``u_replay.u_head_gate.u_cell``: an ``ICGx1`` with 147.4 ps
of output slew and 82.4 ps of delay, driving its branch's root buffer
through 9.5 fF. Past the register, a ``NAND3x1`` into 13.2 fF (219.9 ps of
slew) and an ``OA222x2`` into 23.8 fF (200.8 ps) are slow in their routed
load. Report: ``5_3_eco_routed_paths.txt``.

The ECO round stepped up 5 clock leaves, found the port registers within
49.4 ps of the mean, inserted 9 slew buffers, resized 45 cells for setup
(32 of them a change of threshold voltage only, which now keeps their wires)
to +5.3 ps on its estimate, and inserted 2 hold buffers: 53 nets to route
again (run 15: 134). Its first routing attempt met ``DRT-1231`` at
``u_park.link[388][5]$_DFFE_PP_/D``, and the second attempt routed to 0
markers (passes: 1,136, 44, 21, 2, 2, 0). After it::

    flow: after the ECO, ss setup WNS -13.3 ps TNS -33.3 ps, hold WNS 5.0 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 228.4 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps

The round's estimate was 18.6 ps better than its routing (run 15: 28.0 ps).
The worst path is the ``held_head_port`` path into the read address of
``u_order.g_bank[2]``: the gate's slow output was not repaired in this run.
Commit ``4c9146e`` (run 17) now steps such gates up in the ECO round.

Sign-off
--------

``signoff run signoff/chital_mtt.toml -D flow=build/flow -j 8 --record``
(7,740 s; its clocks check ended at 7,434 s)::

    SIGNOFF OPEN chital_mtt (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    OPEN  slack        fail setup/func/SS: -0.013251 ns (at least 0), held_head_port$_DFF_P_/QN to
                       u_order.g_bank[2].u_file.u_macro/raddr_in[4]; 4 of 55235 endpoints miss, by 0.03331 ns in all
    OPEN  clocks       fail port_skew/func/SS/clk: 0.066746 ns (at most 0.05555), kc_aux[44]$_SDFF_PP0_/CLK at
                       0.4631, mean 0.3964; 1 of 4848 port registers over
                       fail port_skew/func/TT/clk: 0.058818 ns (at most 0.05555), kc_aux[44]$_SDFF_PP0_/CLK at
                       0.3658, mean 0.307; 1 of 4848 port registers over
    N/A   record       23 figures were written to runs/signoff.csv, not compared

``lock`` was not applicable in the clone, which holds no copy of the locked
limits beside it; CI's run compares them. Every other check passed: routing,
DRC (0 judged markers), LVS, IR, power, electrical (pin slew met at every
corner in both modes), parasitics, corners, equivalence, the gate-level
bench, coverage, mutants, crossings, exceptions (18 exceptions, 9,696
excepted endpoints), goals and the rest.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -13.3 ps (4 of 55,235 endpoints)
     - +5.0 ps
   * - func
     - TT
     - +163.8 ps
     - +7.3 ps
   * - func
     - FF
     - +233.3 ps
     - +5.6 ps
   * - scan_shift
     - SS, TT, FF
     - +3,121.3, +4,409.6, +4,675.9 ps
     - as func

Clock slew, worst at TT: 42.4 ps (limit 60 ps). Mean arrival at the
registers of ``clk``: 396.4 ps at SS, 307.0 ps at TT, 261.0 ps at FF; of
``pclk``: 148.0, 109.5 and 89.2 ps. Port skew missed on ``kc_aux[44]``
alone, 66.7 ps late at SS. IR: 10.0 mV (1.43%) on VDD and 7.36 mV (1.05%) on
VSS. Power 124.5 mW. Die 55,324.7 um2. Cells: 96,646 synthesised, 120,847 in
the final database.

Own checks and hand-off views
-----------------------------

- ``check-final-floorplan``: pass (utilisation at the floorplan 52.2%, every
  one of 26,091 scan flops on a chain).
- ``check-vt``: pass, SLVT 7.3% (8,782 of 120,713 cells).
- ``check-rules``: miss. Clock trunk wire below M5: 7,911 segments,
  3,605.0 um (3,246 trunk nets, 6,052 pin access groups left out). Reserved
  M7 tracks: 0 shapes on them and 0 too close. Padded cells with a neighbour
  closer than one site: 0.
- ``scan-sim``: pass, 16 chains shifted in Verilator on the final netlist.
- ``reset-sim``: pass.
- ``check-flat-timing``: pass, 12 figures agree within 10 ps (0.0 ps at
  every mode and corner), in ``make signoff``'s own pass after the command.
  In the pass started by hand it had failed, since the sign-off run had not
  yet written its report.
- ``make views``: ``check-abstract`` passed (1,300 reserved tracks open,
  2,323 pin order rows matched) and ``check-timing-model`` passed (7,808
  arcs a corner, largest difference 0.00 ps at SS, TT and FF).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 13 (whole)
     - run 15 (trial)
     - run 16 (release)
   * - func SS setup
     - +0.5 ps
     - -22.2 ps, 5 endpoints
     - -13.3 ps, 4 endpoints
   * - hold, worst corner
     - +2.9 ps (FF)
     - +5.3 ps (FF)
     - +5.0 ps (SS)
   * - clock slew at TT
     - 113.7 ps, 7 pins
     - 80.6 ps, 5 pins
     - 42.4 ps, met
   * - port skew at SS
     - 56.9 ps
     - 43.1 ps
     - 66.7 ps, 1 register
   * - pin slew
     - 0.348 ns, 7 pins
     - met
     - met
   * - trunk wire below M5
     - 7,699 segments
     - 7,477 segments
     - 7,911 segments
   * - ECO nets routed again
     - 150
     - 134
     - 53
   * - setup lost from global route to routing
     - 57 ps
     - 35.3 ps
     - 61.0 ps

Pictures
--------

``runs/layout_run16.png`` and ``runs/clock_run16.png`` were drawn by
``make pictures`` from the final database.
