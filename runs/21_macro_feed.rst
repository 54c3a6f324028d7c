Run 21: macros fed from the register tree, and the mended RTL to global route
==============================================================================

Run 21 is a set of stage trials, not a whole run, and nothing in it went
through detailed routing or the sign-off command. It judged the clock tree
change of ``7405412`` at the tree, the first repair and global route, and
took the mended RTL of the four defects found after run 20 through the same
stages.

- Trial A compared two tree stages on one placement, made with the flow of
  ``f12f131`` on this machine (``make place``): the macro tree of
  ``f12f131``, fed from the ``clk`` port, and the feed from the register
  tree. Each then went through scan, repair, trunk spacing and global route
  (``make build/flow/5_1_grt.odb``). Its synthesis and placement are of the
  RTL as it stood before the mends.
- Trial B is a clean clone of ``089c202`` (its child ``3416e71`` changes
  only the specification), with the mended RTL, the macro
  feed, the scan ports in the port register search and the ECO wire scale,
  built with ``make build/flow/5_1_grt.odb``.

Macro feed (trial A)
--------------------

Three ways of hanging the macros were tried at the tree stage. Each macro
leaf fed beside its nearest register leaf left the macros 30 to 83 ps behind
the register mean, because those leaves' own feeds stand 30 to 140 um from
the macro clock pins and their wires slow the leaves (probe of the tree
stage's database). Stepping each leaf up the tree until it led pulled long
wires onto the trunks and left the port registers within 95.9 ps of the mean
before their balance. The change kept the four branches along the macro row
and feeds each from the register tree, at the lowest level early enough for
the 30 ps lead::

    flow: clkbuf_macro_branch_0 fed from delaynet_191_clk, 8 levels above a register leaf, with 0 delay buffers, macros 30.5 ps ahead of the registers
    flow: clkbuf_macro_branch_1 fed from clk_regs, 7 levels above a register leaf, with 0 delay buffers, macros 37.0 ps ahead of the registers
    flow: clkbuf_macro_branch_2 fed from clk_regs, 7 levels above a register leaf, with 0 delay buffers, macros 32.8 ps ahead of the registers
    flow: clkbuf_macro_branch_3 fed from delaynet_191_clk, 8 levels above a register leaf, with 0 delay buffers, macros 22.0 ps ahead of the registers

Every branch rose to the root of the ungated register tree, after the
tree builder's chain of eleven ``BUFx16f`` delay buffers there (72.7 to
250.7 ps at SS, and 278.0 ps at ``clk_regs``), so the macro paths share 250
to 278 ps of the register mean of 423 ps with the registers. The
placement estimate at the end of the tree stage:

.. list-table:: Tree, repair and global route on one placement
   :header-rows: 1

   * - figure
     - macro tree from the port (``f12f131``)
     - macros fed from the register tree
   * - macro lead at SS after scan, per macro
     - 12.6 to 50.8 ps
     - 1.2 to 45.7 ps
   * - macro lead at FF after scan, per macro
     - 7.7 to 45.0 ps
     - -16.4 to 28.4 ps
   * - port registers after the tree's balance
     - 36.6 ps, 4 leaves early
     - 31.4 ps
   * - macro input endpoints under 10 ps of FF hold before repair
     - 254
     - 708
   * - hold buffers of the first repair
     - 1,191, stopped with RSZ-0064 (FF hold -24.2 ps)
     - 5,749 (FF hold +6.3 ps)
   * - global route overflow
     - 0
     - 0
   * - setup at SS after global route repair
     - -191.0 ps, TNS -1,935.2 ps
     - -37.9 ps, TNS -1,109.9 ps
   * - hold at FF after global route repair
     - -117.2 ps, TNS -3,025.3 ps
     - -62.8 ps, TNS -1,825.8 ps

The branch wires hold more of the macro path than the register tree's
buffers do, so the lead shrinks at FF, where the buffers speed up and the
wires do not. The macros then need more hold buffers on their inputs, which
the first repair placed. Neither tree reached global route as run 20 did
(SS -12.5 ps, FF hold +12.3 ps): both stopped hold repair with RSZ-0064,
and the worst FF hold paths of both pass through a gated trunk that global
route sent far round. In the feed trial, ``clknet_0_u_arbiter.kc_clock``
spans 73.0 um between its pins and has 328.3 um of guides on M5 and M6,
which puts 93.9 ps at FF on the stage into ``clkbuf_1_0_0_u_arbiter.kc_clock``
and makes ``kc_request[76]`` late by 62.8 ps of hold. In the port-fed trial
the worst is the same kind of stage on ``u_xlate_cache.cmt_clock``
(127.6 ps at FF). This placement differs from run 20's, which was made on
another machine, and its gated trunks along the macro row's upper edge
detour further.

Mended RTL (trial B)
--------------------

Synthesis and placement of the mended RTL: 97,403 cells and 16,672.5 um2 at
placement (trial A's RTL: 97,183 and 16,602.7 um2), worst setup +2.6 ps at
SS on the placement estimate. The tree stage fed three branches from the
root of the register tree and one two levels above it, with two delay
buffers, for leads of 26.1 to 42.1 ps, and left the port registers within
38.7 ps of the mean. The first repair placed 2,235 hold buffers and met
both corners on the placement estimate. Trunk spacing and the second port
register balance, which now counts the ends of the scan chains, moved
between 47.0 and 56.7 ps in three rounds and stopped at 51.5 ps, with 30
leaves still late by over 35 ps. Global route::

    flow: before repair, ss setup WNS -278.6 ps, hold WNS -57.0 ps
    flow: before repair, ff setup WNS 128.0 ps, hold WNS -71.9 ps
    flow: ss setup WNS -16.2 ps TNS -95.5 ps, hold WNS 29.9 ps TNS 0.0 ps
    flow: ff setup WNS 232.1 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -0.7 ps

with 0 overflow and 3,445 hold buffers, without RSZ-0064. The worst setup
path runs from the port register ``kc_request[19]`` to
``chk_key_generation[6]``. Against run 20 at the same stage (SS -12.5 ps,
FF hold +12.3 ps) setup is 3.7 ps and hold 13.0 ps worse.

.. image:: clock_run21.png
   :alt: Clock trees of trial B at global route, with the macro leaves along the south edge

Bench tests of the mends
------------------------

Each of the four mends was undone alone on the merged RTL (``git revert``
of that commit only, in a scratch checkout), and the bench run of the four
new tests failed on its own test each time: ``held_result`` (RX head of
queue 30 not answered within 300 cycles), ``shared_queue`` (514 requests in
1,000 cycles), ``reset_status`` (``STATUS`` 0x02 and ``FAULTS`` 1 at offset
0) and, after ``8027b84``, ``walk_slot`` (queue 2 answered 0 of 2 requests,
at offset 4 and lead 0 in both passes). Before ``8027b84`` the walker's
mend could be undone without any test failing, since the response entry
reserved at the take had closed the window that the first case relied on.

Not run
-------

Trial B's detailed routing was started and stopped in its second
optimisation pass (51,647 violations after the first pass, 8,487 after the
first optimisation pass), with no routed figure. Neither trial was judged by
the sign-off command, so no
figure here replaces one of run 20 in the README's table. The detours of
gated trunks at global route are not yet mended, and the second port
register balance no longer settles inside its 35 ps window once the scan
chain ends count.
