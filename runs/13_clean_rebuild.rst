Run 13: make signoff from a clean checkout
==========================================

Run 13 is ``make signoff THREADS=8 RECORD=--record`` in a clean clone of
commit ``ae179ac`` with a fresh ``HOME``: every flow stage from synthesis to
GDS, the whole ``signoff run``, the own checks and the hand-off views, in one
invocation of 18,082 s (5 h 1 min). Make ended with status 2: the sign-off verdict
and the trunk-wire rule below.

Flow: synthesis 191 s, global placement 1,283 s, tree 320 s (43 leaf buffers
moved, 29 split buffers), repair 294 s, global route 563 s with 0 overflow,
detailed routing 3,278 s to 0 markers, ECO round 271 s (22 slew buffers,
48 cells resized, 9 hold buffers, 150 nets), its routing 2,738 s to 0 markers::

    flow: after routing, ss setup WNS -57.1 ps TNS -1794.9 ps, hold WNS 13.1 ps TNS 0.0 ps
    flow: after the ECO, ss setup WNS 0.5 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps
    flow: after the ECO, ff setup WNS 184.1 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps

Whole sign-off run::

    SIGNOFF FAIL chital_mtt (not signed off): 23 passed; failed: rtl, slack; open: clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

rtl and slack failed only on their pending rows, under which nothing failed
any more; both rows are removed. lock was not applicable in the clone, which
has no copy of the limits to compare against outside the repository.

- die_area_um2 55,324.7, core_area_um2 53,187.8, utilisation 61.4%.
- func setup SS +0.5 ps, TT +131.4 ps, FF +187.5 ps; hold SS +21.9, TT +12.4,
  FF +2.9 ps. scan_shift setup +4,443.2, +4,606.5, +4,699.3 ps; hold as func.
- clocks: TT clock slew 113.7 ps on 7 of 26,095 pins over 60 ps; port skew at
  SS 56.9 ps against 55.6 ps (33 of 4,848 port registers).
- electrical: 6 pins over 0.32 ns at SS, 1 at TT (worst 0.348 ns).
- ir, power (124.6 mW), drc, lvs, routing, coverage, mutants, gatesim, equiv pass.
- Own checks: SLVT 7.4% (8,397 of 113,927 cells) pass; trunk wire below M5
  7,699 segments, 4,157.0 um (miss); reserved M7 tracks 0 and 0 too close
  (pass); floorplan, scan shift, four-state reset and flat timing (12 figures,
  0.0 ps from sign-off) pass. The hand-off views were written.
- Cells: 96,368 synthesised, 113,927 in the final database (SLVT count basis).

Synthesis of run 13 differed from run 11's for the same inputs. Commit
``05173a1`` makes synthesis repeat (two trials from different folders gave
the same netlist); it came after this run, so run 13's netlist is not its
output, and no whole run has judged a netlist from it. CI (``.ci/run`` from a
clean clone of ``05173a1``, empty ``HOME``) passed in 2,430 s.

The layout picture is ``runs/layout_run13.png``.
