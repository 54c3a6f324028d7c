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

![Layout of run 15's final database: standard cells, SRAM macros and routing by layer](runs/layout_run15.png)

![Clock trees of run 15: trunk nets, leaf nets, buffers and clock gates](runs/clock_run15.png)

**Status: not signed off.** The latest whole `signoff run` came from
`make signoff` in a clean checkout (run 13, runs/13_clean_rebuild.rst):
`SIGNOFF FAIL`, with 23 checks passed and clocks and electrical open. Setup
and hold were met in both modes at every corner (func SS setup +0.5 ps, FF
hold +2.9 ps); clock slew at TT (7 pins over 60 ps), port skew at SS (56.9 ps
against 55.6 ps) and pin slew (6 pins over 0.32 ns at SS) were open, and the
own rule check missed on clock trunk wire below M5 (7,699 segments).

Run 14 (runs/14_closure_trial.rst) and run 15 (runs/15_locked_tree.rst) are
stage-by-stage trials of fixes for those classes on their own databases, not
whole runs. Run 14 brought port skew inside its limit (41.9 ps at SS). Run 15
limits fan-out in repair, holds the clock tree's cells in place through
global routing, and starts the ECO routing in a new session when a pin loses
its access point: its ECO routing ended with 0 markers (run 14: 1,293), and
in a whole `signoff run` on its database (`SIGNOFF FAIL`: 24 passed, open
slack and clocks, and failed only on stale pending rows and the record of
run 13), pin slew and static IR drop (1.43% on VDD, 1.05% on VSS) were met,
port skew held (43.1 ps), and func SS setup missed by 22.2 ps on 5 endpoints
(run 14: 58.5 ps on 29) and clock slew at TT by 80.6 ps on 5 pins. Clock trunk wire below M5
still misses (7,477 segments). Each open item is in signoff/pending with its
best figure.

RTL freeze was declared at run 05 (commit `07d202c`): the RTL, the macro row
and the outline (332.64 x 166.32 um) stay as they are. Run 06 added the
0.54 um gap between stacked macros, which moves no column and changes no
outline. No RTL has changed since.

## Targets

Each row gives the figure of the latest run that measured it. Run 13 is the
latest whole run (`make signoff` from a clean checkout of `ae179ac`); run 14
is a stage-by-stage trial on `b1dcb18`, judged with `signoff run --only`; run
15 is a stage-by-stage trial on `d53f152`, judged by a whole `signoff run` on
its database; the CI run is `.ci/run` from a clean clone of `771a8f4`.

| target | limit | measured | run |
|---|---|---|---|
| hit latency | at most 7 cycles | 6 cycles | CI run, bench `workload` |
| feedthrough latency | exactly 2 cycles | 2 cycles | CI run, bench `workload` |
| translations per cycle on hits | at least 1.0 | 1.0 | CI run, bench `workload` |
| setup and hold in every mode, SS with OCV and FF, routed | met | met: func SS setup +0.5 ps, TT +131.4 ps, FF +187.5 ps; hold SS +21.9 ps, TT +12.4 ps, FF +2.9 ps; scan_shift setup at least +4,443.2 ps, hold as func | run 13, whole `signoff run` |
| | | missed: SS setup -58.5 ps on 29 of 55,235 endpoints in func (`link_b_slot[2]`), hold met | run 14, `signoff run --only slack` |
| | | missed: func SS setup -22.2 ps on 5 of 55,235 endpoints (`u_park.ready_count[1]` to an SRAM read enable); TT +151.8 ps, FF +228.5 ps; hold SS +24.2 ps, TT +14.0 ps, FF +5.3 ps; scan_shift setup at least +3,184.0 ps, hold as func | run 15, `signoff run` |
| SLVT share | at most 32% of cells | 7.4% (8,397 of 113,927 cells) | run 13, `check_vt.py` |
| | | 7.1% (8,319 of 116,507 cells) | run 14, `check_vt.py` |
| | | 7.1% (8,451 of 119,029 cells) | run 15, `check_vt.py` |
| static IR drop | at most 2% per rail | passed; the per-rail figures were not copied into the records | run 13, whole `signoff run` |
| | | 1.43% (10.0 mV) on VDD, 1.05% (7.35 mV) on VSS, worst in the macro row, on the same grid | run 10, whole `signoff run` |
| | | passed: 1.43% (10.0 mV) on VDD, 1.05% (7.37 mV) on VSS (the sign-off IR tool's logs) | run 15, `signoff run` (ir) |
| clock slew at TT | at most 60 ps at every clock pin | missed: 113.7 ps, 7 of 26,095 pins over | run 13, whole `signoff run` |
| | | missed: 172.6 ps, 6 of 26,095 pins over, on leaves that the ECO round's routing left with shorts | run 14, `signoff run --only clocks` |
| | | missed: 80.6 ps, 5 of 26,095 pins over (`kc_aux[21]`) | run 15, `signoff run` |
| port skew at every corner | within 55.6 ps of the register mean | missed: 56.9 ps at SS on `clk`, 33 of 4,848 port registers | run 13, whole `signoff run` |
| | | met: 41.9 ps at SS | run 14, `signoff run --only clocks` |
| | | met: 43.1 ps at SS | run 15, `signoff run` |
| pin slew | at most 0.32 ns | missed: 0.348 ns, 6 pins at SS, 1 at TT | run 13, whole `signoff run` |
| | | missed: 0.448 ns, 14 pins at SS, 11 at TT, 10 at FF | run 14, `signoff run --only electrical` |
| | | met at every corner in both modes | run 15, `signoff run` (electrical) |
| clock trunk wire below M5 | zero | missed: 7,699 segments, 4,157.0 um on M2 to M4 | run 13, `check_rules.py` |
| | | missed: 7,383 segments, 3,973.4 um | run 14, `check_rules.py` |
| | | missed: 7,477 segments, 3,144.4 um | run 15, `check_rules.py` |
| Liberty models against flat nominal timing | within 5 ps on every port arc | met: 7,808 arcs at each corner, largest 0.00 ps at SS, TT and FF, at zero external load (the load axis of the output tables is not compared: flat timing on SPEF leaves a port's `set_load` out) | run 14 and run 15, `check-timing-model` after the fix to the flat session |
| abstract: reserved M7 tracks open, pins on their edges and layers | kept | kept: 1,300 tracks open, 2,323 pin order rows matched | run 14 and run 15, `make views` (`check-abstract`) |
| block shapes on reserved M7 tracks | zero | 0, and 0 closer than the minimum spacing | run 13 and run 14, `check_rules.py` |
| one site of padding on scan flops and cells of four or more inputs | kept | kept: 0 padded cells with a neighbour closer than one site | run 14, `check_rules.py` |
| global route with no overflow before detailed routing | zero | 0 | run 13 and run 14 |
| detailed routing clean | zero markers | 0 after the ECO round's routing; routing, DRC and LVS checks pass | run 13, whole `signoff run` |
| | | missed: 1,293 markers after the ECO round's routing (0 before the round) | run 14 |
| | | 0 markers after the ECO round's routing; routing, DRC and LVS checks pass | run 15, `signoff run` |
| outline (goal) | 55,324 to 55,325 um2 | 55,324.7 um2 (332.64 x 166.32 um) | run 13, whole `signoff run` |
| coverage | 90% of lines and branches | 99.24% lines, 98.80% branches | CI run |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is listed below | CI run |
| power | reported | 124.6 mW on the sign-off workload | run 13, whole `signoff run` |
| | | 124.6 mW | run 15, `signoff run` |
| cells | about 50,000 (estimate) | 96,368 synthesised, 113,927 in the final database | run 13, whole `signoff run` |
| | | 96,539 synthesised (repeatable synthesis), 116,507 in the final database | run 14 |
| | | 96,539 synthesised, 119,029 in the final database (2,241 fan-out buffers from repair) | run 15 |

One mutant survives the bench in the whole sign-off runs of runs 06, 07 and 10: bit 4 of
the reset constant of the arbiter's hole register inverted
(`rtl/mtt_arbiter.sv` line 344). No test can catch it, by this reading of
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
run shows every failure. A run of it from a clean clone of commit `c8d1a5f`
with an empty `HOME` took 1,477 s (25 minutes), with the hand-off views of
run 14 (four threads) beside it: synthesis 289 s, floorplan about 110 s,
global placement 975 s, then the early sign-off run and the floorplan checks,
and the function checks (388 s) entirely beside synthesis and placement. An
earlier run from `771a8f4`, beside an eight-thread place-and-route job, took
2,024 s, and a run from `d53f152`, beside run 15's six-thread ECO routing,
1,940 s. All are inside the 180-minute limit and above the 20-minute aim,
because global placement of about 97,000 cells dominates.

`build/` holds every generated file. Set `THREADS` to pin the thread count of
each tool.
