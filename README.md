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

![Layout of run 10, the final database with its grid](runs/layout_run10.png)

**Status: not signed off.** The latest whole `signoff run` came from
`make signoff` in a clean checkout (run 13, runs/13_clean_rebuild.rst):
`SIGNOFF FAIL`, with 23 checks passed. rtl and slack failed only on their
pending rows, under which nothing fails any more (both rows removed): setup
and hold are met in both modes at every corner (func SS setup +0.5 ps, FF
hold +2.9 ps). Open: clock slew at TT (7 pins over 60 ps) and port skew at SS
(56.9 ps against 55.6 ps), and pin slew (6 pins over 0.32 ns at SS). The own
rule check misses on clock trunk wire below M5 (7,699 segments). Synthesis
repeats exactly from commit `05173a1`, after run 13; no whole run has judged
its netlist. The target table below still quotes run 10 where run 13 is not
yet entered.

RTL freeze was declared at run 05 (commit `07d202c`): the RTL, the macro row
and the outline (332.64 x 166.32 um) stay as they are. Run 06 added the
0.54 um gap between stacked macros, which moves no column and changes no
outline. No RTL has changed since.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency | at most 7 cycles | 6 cycles | bench `workload` under `signoff --only bench` |
| feedthrough latency | exactly 2 cycles | 2 cycles | bench `workload` |
| translations per cycle on hits | at least 1.0 | 1.0 | bench `workload` |
| setup and hold in every mode, SS with OCV and FF, routed | met | missed by hold at FF: -0.3 ps on 1 endpoint in both modes; setup met (func SS +1.9 ps, TT +156.8 ps, FF +224.1 ps); hold SS +18.9 ps, TT +13.5 ps | run 10, whole `signoff run` |
| SLVT share | at most 32% of cells | 6.7% (7,670 of 114,716 cells, `check_vt.py` on the final database) | run 10 |
| static IR drop | at most 2% per rail | 1.43% (10.0 mV) on VDD, 1.05% (7.35 mV) on VSS, worst in the macro row | run 10, whole `signoff run` |
| clock trunk wire below M5 | zero | missed: 7,330 segments, 3,203.5 um on M2 to M4 (`check_rules.py` on the final database) | run 10 |
| block shapes on reserved M7 tracks | zero | 0, and 0 closer than the minimum spacing (`check_rules.py`, routed wires and grid) | run 10 |
| one site of padding on scan flops and cells of four or more inputs | kept | kept: 0 padded cells with a neighbour closer than one site (`check_rules.py`) | run 10 |
| global route with no overflow before detailed routing | zero | missed in the judged run 10: 383 (M5 91, M6 292); 0 in run 11, not yet routed | run 10, run 11 |
| detailed routing clean | zero markers | 0 markers after the ECO round's routing, 0 antenna violations (the router's own check); the sign-off routing, DRC and LVS checks find nothing that fails | run 10, whole `signoff run` |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | run 10, whole `signoff run` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is listed below | run 10, whole `signoff run` |
| cells | about 50,000 (estimate) | 96,148 synthesised at `NUM_WALKS` = 8 (130,884 at 16 in run 01); 114,850 placed in the final database | run 10, whole `signoff run` |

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
`rumur` (Debian package), which `.ci/run` installs.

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
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, SDC, the pin order and the rules report |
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

CI runs `.ci/run`, which installs `rumur` and calls `make test`. A run of it
from a clean clone of commit `e72f1bc` with an empty `HOME` took 2,474 s
(41 minutes) on this machine, with a detailed-routing job of fourteen
threads beside it; global placement took 1,572 s of that, and the sign-off
function checks with mutants and coverage about 8 minutes. That is inside
the 180-minute limit but above the 20-minute aim, because global placement
of about 97,000 cells dominates.

`build/` holds every generated file. Set `THREADS` to pin the thread count of
each tool.
