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

![Placed layout](runs/layout_placed.png)

**Status: not signed off.** The design is placed (run 02); scan stitching,
clock trees, routing and a whole sign-off run have not been done yet, so the
routed timing, IR drop and clock trunk figures below are not measured. The
project's own checks for the routed design (SLVT share, clock trunk layers,
reserved M7 tracks on the routed database, a scan shift simulation, a
four-state reset simulation and flat timing) are not written yet; the SLVT
share and reserved-track figures below come from the placement stage and the
floorplan check. RTL freeze has not been declared.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency | at most 7 cycles | 6 cycles | bench `workload` under `signoff --only bench` |
| feedthrough latency | exactly 2 cycles | 2 cycles | bench `workload` |
| translations per cycle on hits | at least 1.0 | 1.0 | bench `workload` |
| setup at SS after placement | WNS no worse than -56 ps | +1.6 ps, TNS 0 (estimated parasitics, ideal clocks) | runs/02 |
| setup and hold in every mode, SS with OCV and FF, routed | met | not run | |
| SLVT share | at most 32% of cells | 2.1% (placed) | runs/02 |
| static IR drop | at most 2% per rail | not run | |
| clock trunk wire below M5 | zero | not run | |
| block shapes on reserved M7 tracks | zero | 0 grid shapes (placed, floorplan check) | runs/02 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` |
| cells | about 50,000 (estimate) | 96,747 synthesised at `NUM_WALKS` = 8 (130,884 at 16) | runs/01, runs/02 |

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
| `flow/` | synthesis, floorplan, macro, pin, rules, power grid and placement scripts, and their settings |
| `scripts/` | the project's own checks |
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
| `make test` | what CI runs: the reference model's self-test, `signoff` lock, design, bench and mutants, the flow through global placement, `signoff --early` on it, and the floorplan check with its failing case |
| `make bench` | the testbench under `signoff` |
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make global`, `make place` | the flow stages; each checkpoint is rebuilt when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

CI runs `.ci/run`, which installs `rumur` and calls `make test`. A run of it
from a clean clone took about 56 minutes on this machine: 11 for the sign-off
function checks with mutants, 5 for synthesis and floorplan, 35 for
timing-driven global placement and 5 for the early sign-off run and the
floorplan check. That is well inside the 180-minute limit but above the
20-minute aim, because global placement of about 98,000 cells dominates.

`build/` holds every generated file. Set `THREADS` to pin the thread count of
each tool.
