# Chital-MTT

Chital-MTT is the memory key translation and protection walker of an RDMA
SmartNIC. It takes DMA requests on two request ports (transmit and receive),
checks each memory key against its protection domain, rights and region,
translates the virtual page through a key cache and a translation cache, and
walks the host's key and translation tables over an AXI4 read master on a
miss. A request whose page is not mapped is parked, with every later request
of its queue, until the driver resolves the fault over APB; other queues keep
flowing. One block serves all 1,024 queues. It also carries the 600-bit
host-DMA write bus from west to east through two register stages.

The block is closed flat in ASAP7 at 900 MHz (1.111 ns), with 19 SRAM macros,
by the project's own Yosys and OpenROAD Tcl flow driven by make.

Release 1.0 is commit `654dfd2` (run 16, runs/16_release.rst, `make signoff`
from a clean checkout of that commit: `SIGNOFF OPEN`, open slack and
clocks). The latest whole run is run 22 (runs/22_whole_run.rst), `make
signoff` on commit `3c5ce09`, and the block is not signed off:

    SIGNOFF FAIL chital_mtt (not signed off): 24 passed; failed: clocks, electrical; open: slack

![Layout of run 22's final database: standard cells, SRAM macros and routing by layer](runs/layout_run22.png)

![Clock trees of run 22: trunk nets, leaf nets, buffers and clock gates](runs/clock_run22.png)

**Status: not signed off.** The tree holds run 22's layout: the four RTL
mends after run 20 (a faulting key walk's slot released twice, a walk
result waiting for its port's response entry holding back the other port
and the invalidations, one queue on both request ports at half rate, and
stale status copies during a core reset; commits `c37ed12`, `c0ec726`,
`8409907` and `5276617`, each with a test in the bench), the macro branches
of the clock tree fed from the register tree (`7405412`), the scan ports in
the flow's port register search (`2db047c`), and the ECO round's wire scale
(`56e9c48`) and its split of slow clock nets above the leaves (`a1969e6`).
Commits after `3c5ce09` change only documents, the pending list, run records and pictures.
In run 22:
- func setup at SS missed by 25.0 ps on 14 of 55,267 endpoints (from
  `replay_port` to a read address of the order bank `u_order.g_bank[0]`,
  a register behind a clock gate to a macro: the gated tree leaves the
  `clk` pin ahead of the delay chain that feeds the macro branches, so the
  path shares only the pin and earns no common-path credit); TT +136.1 ps,
  FF +218.9 ps; hold was met (worst +2.3 ps at FF);
- pin slew passed at every corner in both modes (run 20 missed on one clock
  net above the leaves), so the two pending rows of pin slew had nothing
  under them, and the command failed the electrical check on them alone;
- port skew passed at every corner (worst 48.4 ps at SS on `clk`,
  `u_event.entry_valid[7]`, 0 of 4,845 port registers over 55.55 ps) and
  clock slew at TT passed (46.8 ps), so the three pending rows of port skew
  had nothing under them either, and the clocks check failed on them alone;
  the five rows are removed, and with the list as it now stands the
  verdict of the same results would be open on slack only (electrical and
  slack were run again with the narrowed list: electrical PASS, slack
  OPEN under its row; clocks was not run again);
- static IR drop, routing, DRC, LVS and every other check of the command
  passed (IR 10.0 mV, 1.43%, on VDD and 7.35 mV, 1.05%, on VSS);
- the own rule check still misses on clock trunk wire below M5 (2,688
  segments, 2,179.9 um; best 2,253 in run 20); the other own checks
  (floorplan, SLVT, scan and reset simulations, flat timing within 10 ps
  of the sign-off figures) and both view checks passed.

Each open item is in signoff/pending with its figure, and each row names
only the sign-off items that missed in run 22 (for example
`chital_mtt:slack:setup/func/SS`), so a miss of any other item fails the
run. Runs 17 to 20 (runs/17 to runs/20) brought trunk pin spacing, clock
gate sizing before global routing, a plain global route for the ECO round's
nets, an estimate for the nets that the ECO round makes, and a second port
register balance after trunk spacing.

The macro row and the outline (332.64 x 166.32 um) have stayed as they are
since run 05 (commit `07d202c`); run 06 added the 0.54 um gap between
stacked macros, which moves no column and changes no outline. The four RTL
mends change the walker, the replay unit, the arbiter, the order unit, the
response queues and the crossing; their synthesis has 97,403 cells at
placement against 97,183 before them (runs 21 and 22).

## Targets

Each row gives the figure of the latest run that measured it. Run 22 is the
latest whole run (`make signoff` on `3c5ce09`, runs/22_whole_run.rst) and
run 20 the one before it (`make signoff` from a clean checkout of
`5de771c`). Run 16 is the release run (`make signoff` from a clean checkout
of `654dfd2`); run 19, a stage trial from run 18's repaired database judged
by `signoff run --only`, gives the rows of the checks that it ran. Older
figures are in runs/.

| target | limit | measured | run |
|---|---|---|---|
| hit latency | at most 7 cycles | 6 cycles | run 22, bench `workload` |
| feedthrough latency | exactly 2 cycles | 2 cycles | run 22, bench `workload` |
| translations per cycle on hits | at least 1.0 | 1.0 | run 22, bench `workload` |
| setup and hold in every mode, SS with OCV and FF, routed | met | missed: func SS setup -25.0 ps on 14 of 55,267 endpoints (`replay_port`, behind a clock gate, to a read address of `u_order.g_bank[0]`); TT +136.1 ps, FF +218.9 ps; hold SS +21.0 ps, TT +9.7 ps, FF +2.3 ps; scan_shift setup +2,021.5, +3,679.6 and +4,535.2 ps, hold as func | run 22, `signoff run` |
| | | missed: func SS setup -46.8 ps on 17 of 55,235 endpoints (the tag macro `u_xlate_cache.g_way[3].u_tag` to `u_xlate_cache.write_tag[3]`); TT +141.8 ps, FF +226.8 ps; hold SS +21.0 ps, TT +15.8 ps, FF +1.1 ps; scan_shift setup +3,174.9, +4,480.8 and +4,679.2 ps, hold as func | run 20, `signoff run` |
| | | missed: func SS setup -26.8 ps on 17 of 55,235 endpoints (`u_replay.note_stop_hit` to the port register `kc_request[35]`); TT +149.3 ps, FF +220.1 ps; hold SS +24.0 ps, TT +10.7 ps, FF +3.0 ps; scan_shift setup +3,223.7, +4,475.5 and +4,673.8 ps, hold as func | run 19 (stage trial), `signoff run --only` |
| | | missed: func SS setup -13.3 ps on 4 of 55,235 endpoints (`held_head_port` to the read address of `u_order.g_bank[2]`); TT +163.8 ps, FF +233.3 ps; hold SS +5.0 ps, TT +7.3 ps, FF +5.6 ps; scan_shift setup +3,121.3, +4,409.6 and +4,675.9 ps, hold as func | run 16, `signoff run` |
| | | missed: func SS setup -22.2 ps on 5 endpoints; hold met (FF +5.3 ps) | run 15, `signoff run` |
| | | met: func SS setup +0.5 ps, FF hold +2.9 ps | run 13, `signoff run` |
| SLVT share | at most 32% of cells | 7.4% (9,063 of 122,198 cells) | run 22, `check_vt.py` |
| | | 7.1% (8,510 of 119,132 cells) | run 20, `check_vt.py` |
| | | 7.2% (8,796 of 121,689 cells) | run 19 (stage trial), `check_vt.py` |
| | | 7.3% (8,782 of 120,713 cells) | run 16, `check_vt.py` |
| static IR drop | at most 2% per rail | 1.43% (10.0 mV) on VDD, 1.05% (7.35 mV) on VSS | run 22, `signoff run` (ir) |
| | | 1.43% (10.0 mV) on VDD, 1.05% (7.37 mV) on VSS | run 20, `signoff run` (ir) |
| | | 1.43% (10.0 mV) on VDD, 1.05% (7.36 mV) on VSS | run 16, `signoff run` (ir) |
| clock slew at TT | at most 60 ps at every clock pin | met: 46.8 ps | run 22, `signoff run` (clocks) |
| | | met | run 20, `signoff run` (clocks) |
| | | met | run 19 (stage trial), `signoff run --only` (clocks) |
| | | met: 42.4 ps | run 16, `signoff run` (clocks) |
| | | missed: 80.6 ps on 5 of 26,095 pins (`kc_aux[21]`) | run 15, `signoff run` |
| port skew at every corner | within 55.6 ps of the register mean | met: 48.4 ps at SS, 44.5 ps at TT, 45.2 ps at FF on `clk` (`u_event.entry_valid[7]`), 0 of 4,845 port registers over | run 22, `signoff run` (clocks) |
| | | missed: 114.5 ps at SS, 110.9 ps at TT, 109.0 ps at FF on `clk`, 3 of 4,847 port registers (`cmt_key_entry[18]`, late; outside the flow's search for port registers) | run 20, `signoff run` (clocks) |
| | | missed: 56.2 ps at SS on `clk`, 1 of 4,848 port registers (`kc_aux[44]`); met at TT and FF | run 19 (stage trial), `signoff run --only` (clocks) |
| | | missed: 66.7 ps at SS and 58.8 ps at TT on `clk`, 1 of 4,848 port registers (`kc_aux[44]`) | run 16, `signoff run` (clocks) |
| | | met: 43.1 ps at SS | run 15, `signoff run` |
| pin slew | at most 0.32 ns | met at every corner in both modes | run 22, `signoff run` (electrical) |
| | | missed: 4 pins at SS, 3 at TT and FF, all on the clock net `clknet_2_0_0_u_xlate_cache.cmt_clock` (worst 0.337 ns at SS) | run 20, `signoff run` (electrical) |
| | | missed: 4 pins at SS, worst `cmt_request[88]` D at 0.434 ns (long nets that the ECO round buffered on wire-load estimates) | run 19 (stage trial), `signoff run --only` (electrical) |
| | | met at every corner in both modes | run 16, `signoff run` (electrical) |
| clock trunk wire below M5 | zero | missed: 2,688 segments, 2,179.9 um on M2 to M4 | run 22, `check_rules.py` on the final database |
| | | missed: 2,253 segments, 1,680.5 um on M2 to M4 (best) | run 20, `check_rules.py` on the final database |
| | | missed: 2,724 segments, 2,304.2 um on M2 to M4 (best; run 16, release 1.0: 7,911) | run 19 (stage trial), `check_rules.py` on the final database |
| | | missed: 3,501 segments, 2,486.3 um (best whole run) | run 18, `check_rules.py` |
| | | missed: 7,477 segments, 3,144.4 um (best) | run 15, `check_rules.py` |
| Liberty models against flat nominal timing | within 5 ps on every port arc | met: 7,808 arcs at each corner, largest 0.00 ps at SS, TT and FF, at zero external load (the load axis of the output tables is not compared: flat timing on SPEF leaves a port's `set_load` out) | run 22, `check-timing-model` |
| abstract: reserved M7 tracks open, pins on their edges and layers | kept | kept: 1,300 tracks open, 2,323 pin order rows matched | run 22, `check-abstract` |
| block shapes on reserved M7 tracks | zero | 0, and 0 closer than the minimum spacing | run 22, `check_rules.py` |
| one site of padding on scan flops and cells of four or more inputs | kept | kept: 0 padded cells with a neighbour closer than one site | run 22, `check_rules.py` |
| global route with no overflow before detailed routing | zero | 0 | run 22 |
| detailed routing clean | zero markers | 0 after the ECO round's routing; routing, DRC and LVS checks pass | run 22, `signoff run` |
| outline (goal) | 55,324 to 55,325 um2 | 55,324.7 um2 (332.64 x 166.32 um) | run 22, `signoff run` (goals) |
| coverage | 90% of lines and branches | 99.26% lines (1,603 of 1,615), 98.80% branches | run 22, `signoff run` |
| | | 99.26% lines (1,603 of 1,615), 98.80% branches (660 of 668) | `.ci/run` from a clean clone of `3416e71` (the mended RTL) |
| | | 99.24% lines, 98.80% branches | run 16, `signoff run` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is listed below | run 22, `signoff run` |
| | | 29 of 30, 20 of 20 | `.ci/run` from a clean clone of `3416e71` |
| | | 29 of 30, 20 of 20 | run 16, `signoff run` |
| power | reported | 125.2 mW on the sign-off workload | run 22, `signoff run` |
| | | 124.5 mW on the sign-off workload | run 16, `signoff run` |
| cells | about 50,000 (estimate) | 96,692 synthesised, 122,198 in the final database (`check_vt.py` count) | run 22, `signoff run` |
| | | 96,646 synthesised, 120,847 in the final database | run 16, `signoff run` |

One mutant survives the bench in the whole sign-off runs of runs 06, 07, 10 and 16, and
in the function checks of `3416e71` and in run 22: bit 4 of the reset constant of the
arbiter's hole register inverted (`rtl/mtt_arbiter.sv` line 351). No test can catch it, by this reading of
the RTL: the register is read only through `sweeping || hole[0]`, the same
reset sets `sweeping` for 517 cycles, and nothing enters the register while
`sweeping` is high, so the stray bit has shifted out long before `sweeping`
falls. This is an argument from the RTL, not a proof. The four other
survivors of run 05 are caught by new checks in the bench (status copies
never fresher than the crossing allows, beats with ids of no read, a
replayed list ahead of port requests, and the hit latency at every arrival
phase).

The cell count is about twice the estimate at the smallest accepted
`NUM_WALKS`. The difference is storage that the estimate did not count (see
runs/01); the planned size, not the function, is what needs correcting.

The bench's `walk_slot` test catches a second release of a walk slot only
at one offset of its sweep (a key walk of another queue started one cycle
from the release of the faulting beat, behind a `SET_DOMAIN`), so a change
of a few cycles in the walker, replay or crossing latency can move the
catching point outside the sweep and let the test pass without catching it
(run 21, bench tests of the mends).

Both Murphi models pass (`make model`, under five minutes together); see the
protocol models document.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` has the behavioural models of the two macros that the kit ships without one |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `protocol/` | Murphi models of the ordering and replay protocol |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | synthesis, floorplan, macro, pin, rules, power grid, placement, clock tree, scan, repair, routing, ECO, finish and hand-off view scripts, and their settings |
| `scripts/` | the project's own checks and netlist simulations |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`) |

## Tools

The project needs the tools installed on an ASAP7 flow machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off. The Murphi models need
`rumur` (Debian package, `apt-get install rumur`); CI does not run them.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: the reference model's self-test, `signoff` lock, design, bench, mutants and coverage, the flow through global placement, `signoff --early` on it, and the floorplan check with its failing case |
| `make bench` | the testbench under `signoff` |
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `scan`, `repair`, `route`, `final` | the flow stages; each checkpoint is rebuilt when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | rebuilds every stage to GDS, runs the whole `signoff` command, then the own checks and the hand-off views; it takes hours and runs outside CI |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, SDC, the pin order and the rules report; then `check-abstract` (no M7 obstruction on a reserved track, every LEF pin on the edge and layer of the pin order) and `check-timing-model` (each model's port arcs against flat nominal timing at its corner, 5 ps limit, report in `model_report.txt`) |
| `make exceptions` | the endpoints that each timing exception of both modes covers, one session a mode, in `build/exceptions/` |
| `make check-vt`, `check-rules`, `check-flat-timing`, `check-final-floorplan`, `scan-sim`, `reset-sim` | the own checks on the final database and netlist |
| `make checks-bad` | shows each own check failing on its bad input from `tests/cases/` |
| `make clock-slew BUILD=... PROBE_STAGE=5_2_route` | a probe, not a check: clock slew at TT on every clock sink of a flow database, with its SPEF or the placement estimate (`PROBE_SPEF` picks another SPEF) |

The own checks cover what the `signoff` command does not measure: the SLVT
share (`scripts/check_vt.py`), the two manufacturability rule counts and the
rules report (`scripts/check_rules.py`: clock trunk wire below M5 apart from
pin access, and shapes on the reserved M7 tracks), the floorplan and scan
targets (`scripts/check_floorplan.py`), a shift through every scan chain in
Verilator and a four-state reset simulation in Icarus on the final netlist
(`scripts/run_scan_sim.py`, `scripts/run_reset_sim.py`), and agreement of
flat timing with the sign-off figures (`scripts/check_flat_timing.py`).

CI runs `.ci/run`, which checks the installed tools and calls `make test`.
`make test` runs its steps with `make -j 4 -k`: the function checks (six
threads) beside synthesis and global placement (eight threads), so that one
run shows every failure. CI passed on commit `3c5ce09` in 2,113 s. A run of `.ci/run` from a clean clone of `79709c3`
with an empty `HOME` passed in 1,718 s beside the trial flows of run 21.
CI passed on commit `124508f` in 1,741 s, and a
run of `.ci/run` from a clean clone of `1e4150b` with an empty `HOME` took
1,872 s (31 minutes) beside the global placement of run 20. A run from a clean clone of `c8d1a5f`
with an empty `HOME` took 1,477 s beside the hand-off views of run 14:
synthesis 289 s, floorplan about 110 s, global placement 975 s, then the
early sign-off run and the floorplan checks, with the function checks
(388 s) entirely beside synthesis and placement. Runs beside an eight-thread
place-and-route job took up to 2,024 s. All are inside the 180-minute limit
and above the 20-minute aim, because global placement of about 97,000
cells, routability-driven (in run 15, 1,051 of its 1,409 iterations), sets
the length.

`build/` holds every generated file. Set `THREADS` to pin the thread count of
each tool.
