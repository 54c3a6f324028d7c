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

![Layout after detailed routing, run 05](runs/layout_routed.png)

**Status: not signed off.** Run 05 (runs/05_full_pass.rst) took the block
from the macro stage through placement, clock trees, scan, repair, global
and detailed routing. Detailed routing converged to 5 markers (M4 spacing at
the top pin of five lower macros in stacked pairs) with no antenna
violation. The ECO stage has not run to its end: its first round moved
routed cells when legalising and was stopped; it now locks unchanged cells,
which is not yet tried. The routed database from before the ECO was
finished (fill, GDS) and judged by one whole `signoff run` (`build/r3p`). Of its checks, slack and
electrical fail (below); gatesim, LVS, DRC, power, equivalence, crossings,
placement, grid, coverage and mutants pass. The run had not ended when this
submission was made: routing, IR drop, the timing audit (sdc, constrained,
exceptions, clocks), rtl, macros, goals and record have no result here, and
there is no verdict.
Every miss stands in signoff/pending. RTL freeze is declared at this run:
the RTL, the macro row and the outline (332.64 x 166.32 um) stay as they
are; the floorplan still needs a gap between stacked macros, which moves no
macro column and changes no outline.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency | at most 7 cycles | 6 cycles | bench `workload` under `signoff --only bench` |
| feedthrough latency | exactly 2 cycles | 2 cycles | bench `workload` |
| translations per cycle on hits | at least 1.0 | 1.0 | bench `workload` |
| setup and hold in every mode, SS with OCV and FF, routed | met | missed before the ECO stage: func SS setup -170.3 ps (463 endpoints); hold -85.2 ps at SS, -91.1 ps at FF (648 endpoints at FF), both modes; slew over 0.32 ns on 170 pins at SS. The flow's own extraction gave the same worst slacks | run 05, whole `signoff run` (before the ECO stage) |
| SLVT share | at most 32% of cells | 7.0% (7,857 of 112,902 cells, `check_vt.py` on the final database) | run 05 |
| static IR drop | at most 2% per rail | not measured: the whole run's IR check had not ended | run 05, `signoff run` |
| clock trunk wire below M5 | zero | missed: 7,713 segments, 3,180.3 um on M2 and M3 (`check_rules.py` on the final database) | run 05 |
| block shapes on reserved M7 tracks | zero | 0, and 0 closer than the minimum spacing (`check_rules.py`, routed wires and grid) | run 05 |
| one site of padding on scan flops and cells of four or more inputs | kept | kept: 0 padded cells with a neighbour closer than one site (`check_rules.py`) | run 05 |
| global route with no overflow before detailed routing | zero | missed: 411 (M5 200, M6 202) | run 05 |
| detailed routing clean | zero markers | missed: 5 (M4 spacing at stacked macros) | run 05 |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` |
| cells | about 50,000 (estimate) | 96,747 synthesised at `NUM_WALKS` = 8 (130,884 at 16); 112,902 after clock trees and repair | runs/01, runs/02, run 05 |

Five mutants survive the bench in the whole sign-off run of run 05 (the
check passes at 27 of 30 and 18 of 20, but each survivor still needs a
better test): the test enable of a clock gate inverted
(`rtl/mtt_clock_gate.sv` line 10), bit 4 of the walker's beat count stuck at
0 (`rtl/mtt_walker.sv` line 318), a reset constant bit in the arbiter's hole
pointer inverted (`rtl/mtt_arbiter.sv` line 344), a replay entry's load
condition stuck at 1 (`rtl/mtt_replay.sv` line 371), and the arbiter's sweep
request stuck at 1 (`rtl/mtt_arbiter.sv` line 312).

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

The own checks cover what the `signoff` command does not measure: the SLVT
share (`scripts/check_vt.py`), the two manufacturability rule counts and the
rules report (`scripts/check_rules.py`: clock trunk wire below M5 apart from
pin access, and shapes on the reserved M7 tracks), the floorplan and scan
targets (`scripts/check_floorplan.py`), a shift through every scan chain in
Verilator and a four-state reset simulation in Icarus on the final netlist
(`scripts/run_scan_sim.py`, `scripts/run_reset_sim.py`), and agreement of
flat timing with the sign-off figures (`scripts/check_flat_timing.py`).

CI runs `.ci/run`, which installs `rumur` and calls `make test`. A run of it
from a clean clone with an empty `HOME` took 65 minutes on this machine,
with a routing job of twelve threads beside it: about 12 for the sign-off
function checks with mutants and coverage, 5 for synthesis and floorplan, 40
for timing-driven global placement and 6 for the early sign-off run and the
floorplan checks. That is inside the 180-minute limit but above the
20-minute aim, because global placement of about 98,000 cells dominates.

`build/` holds every generated file. Set `THREADS` to pin the thread count of
each tool.
