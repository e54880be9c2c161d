# Hayle-GEMM

Hayle-GEMM is the lookup-dequantization GEMM engine of an edge NPU. It
multiplies an INT8 activation vector by a matrix of 2-, 3- or 4-bit weight
codes. Each code selects one of 16 learned INT8 levels of its row's table
for a group of 128 channels, scaled by a power of two, and up to eight
outlier channels per layer go through a narrow INT8 multiply-accumulate.
Eight hardened tiles of four lanes bin 64 weights a cycle beside a spine of
nine SRAMs, stream ingest, sequencer, result unit, AHB-Lite registers and
memory BIST. The block is built in ASAP7 for a core clock of 1.0667 GHz at
SS, 0.63 V, 100 C.

![Routed tile with its decaps after its ECO (run tile-signoff-5), 78.6 x 86.4 um, metals M3 to M6 from its GDS](runs/tile-signoff-5.png)

The design is not signed off. The control unit changed at commit c128d90
for three faults of resets meeting the exchanges between the clocks
(design review rows D2, D3 and D7), so the top has no routed database of
the current RTL yet. Its rebuild reached global route, with hold met
(+13.0 ps) after the delay-cell repair and setup 23.7 ps short at SS
(run top-grt-8), and was stopped there. The tile, whose RTL did not
change, was rebuilt on a new machine, and its whole sign-off run ends
SIGNOFF PASS with power and IR drop over the virus window (0.429% against
0.6%, run tile-signoff-12). The last routed top (top-eco-7, on the RTL
before c128d90) passed 22 sign-off checks (run top-signoff-4), with hold,
LVS, routing, slews and size open, and its flat timing missed setup by
4.6 ps (run top-flat-4). The top's mutants bar now misses, 24 of 30 (run
mut-1), because the sign-off's proof cuts the reset synchronizer cells;
this stands as a `tool:` row in `signoff/pending`, and no own check
stands in for it yet.

RTL freeze was declared at commit 5704bdf. The control unit changed after
it at commit c128d90, for the faults above, found in simulation at the
ports.

![Routed top after its ECO (run top-eco-7), 320 x 280 um, metals M3 to M9 from its GDS](runs/top-eco-7.png)

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each result names its run in `runs/`, and the runs
were made at the commit that adds them, unless the run record says
otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput (workload) | at least 63,000 weights per 1,000 cycles | 63,044 | tile-signoff-5 |
| Throughput at K = 128, 1024, 4096, 4224 (64, 8, 4 and 17 strips) | at least 63,000 | 63,015, 63,015, 63,015, 63,010 | tile-signoff-5 |
| Tile netlist simulation (every bench run) | every run passes | 24 of 24 | tile-signoff-5 |
| Testbench on RTL | every run passes | 16 of 16 | top-bench-5 |
| Line and branch coverage | at least 90% | 99.7%, 98.5% | top-bench-5 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 24 of 30 since c128d90, pending as a `tool:` row (miss); tile 27 of 30, 18 of 20 | mut-1, tile-signoff-12 |
| Four-state simulation after reset | no control output unknown | every one known for 600 core cycles | top-bench-5 |
| Scan shift through every chain | every chain flushes | tile 10 of 10, longest 441; top 116 of 116, longest 441, after its ECO | tile-signoff-5, top-flat-4 |
| Tile cells | at most 46,000 | 27,811 after synthesis, 30,262 routed | tile-signoff-5 |
| Top cells, tiles aside | at most 32,000 (48,000 after synthesis) | 60,924 after synthesis, 54,839 routed, buffers and ties aside (miss) | top-route-4, top-signoff-3 |
| Tile setup and hold, SS and FF, routed | no violation | setup +20.1 ps at SS, hold +3.4 ps at FF | tile-signoff-5 |
| Tile clock skew | at most 80 ps | 31.5 ps at SS, 28.2 ps at FF | tile-signoff-5 |
| Tile clock-pin slew (TT) | at most 60 ps | 23.0 ps | tile-signoff-3 |
| Tile slew, capacitance, fanout | kit limits | no violation | tile-signoff-5 |
| Tile DRC, LVS, routing | clean | DRC and LVS pass, routing check passes (198 router markers on double-spacing clock nets, not judged) | tile-signoff-5 |
| Tile static IR drop at virus power | at most 0.6% | VDD 0.415%, VSS 0.429%, over the workload's virus window | tile-signoff-12 |
| Tile virus power | - | 8.26 mW over the workload's virus window (124.2 to 16,203.3 ns of its 16,696.4) | tile-signoff-12 |
| Tile outline and utilization | near square at 56% | 78.6 x 86.4 um (1.099), 62.8% routed | tile-signoff-5 |
| Channel between tiles | at most 12 um | 1.4 um | tile-place-1 |
| Die height | odd multiple of 40 um | 280 um | top-place-3 |
| SLVT share | at most 25% of cells | tile 17.2% routed, top 15.9% after its ECO | tile-signoff-5, top-flat-4 |
| Scan chains | at most 500 flip-flops | tile 441, top 433 at most | tile-place-1, top-place-3 |
| Top setup (SS) and hold (FF) at global route, after repair | no violation | setup -1.4 ps, hold -41.2 ps (hold repaired at the clock-tree stage only), 0 overflow (miss) | top-grt-6 |
| Top setup at SS, routed before its ECO | no violation | -14.5 ps, TNS -83.0 ps, hold -5.8 ps at SS, 29 router violations (miss) | top-route-14 |
| Top sign-off after its ECO | every check passes | 22 pass, setup, clocks, DRC and IR included; hold, LVS (2 shorts), routing (29 violations), slews and size open (miss) | top-signoff-4 |
| Both levels signed off on one commit | SIGNOFF PASS at each | tile SIGNOFF PASS at 15a9784, top SIGNOFF FAIL at c55e646 (two stale pending rows, five checks open), commits that differ only in the top's ECO script (miss) | tile-signoff-10, top-signoff-4 |
| Top static IR drop at virus power | at most 1.8% | VDD 1.48%, VSS 1.17%, from power averaged over the whole workload run and not over its virus window, so below the virus figure (miss until a run with the window) | top-signoff-4 |
| Top virus power | - | 165.0 mW over the whole workload run, not its virus window (99.6 mW in top-signoff-2, not traced) | top-signoff-4 |
| Skew across the hierarchy | at most 100 ps | 84.2 ps at SS, 71.4 ps at FF | top-flat-4 |
| Top timing after its ECO | no violation | sign-off: setup +5.1 ps at SS and met at every corner, hold -21.8 ps at FF (12 endpoints), -0.7 ps at TT (1); flat timing of the same database: setup -4.6 ps at SS (TNS -8.5 ps, `m_res_tready` to the result unit's `out_data[1]`), so the 420 ps input budget of `m_res_tready` is not met (miss) | top-signoff-4, top-flat-4 |
| Top hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | GDS, netlist, SPEF and SDC built; the LEF and the Liberty of three corners are built by `make top` and have not been built in any run yet (miss) | top-eco-7 |

Every miss is listed in `signoff/pending`, and the checks that have not run
are listed in the last section of `runs/README.rst`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the Tcl stages from scan to placement |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks and picture generators |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | inputs written for the project's own checks |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout with its Python module (for the
layout pictures, with `PYTHON_EXE` or the system `klayout`). Only the
ASAP7 platform as installed is used.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/hayle_gemm.toml --only lock,design,bench,coverage,mutants`,
takes the tile through synthesis, scan, floorplan, power grid and global
placement with the flow's own checks, runs `signoff run --early` on both
levels (the top with the tile's early views), runs the four-state
simulation with its bad case and the top's GDS stream script on its own
cases, and holds the placed tile and the flow
settings to the floorplan and scan targets. Other targets are listed in
the following table.

| Target | Result |
|---|---|
| `make tile` | routed tile after its ECO (`11_eco`), GDS, abstract and timing views of three corners |
| `make top` | top on the routed tile's views, through its ECO to GDS, with its abstract and timing views of three corners (`build/flow/hayle_gemm/views/`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the tile and then the top, then the own checks |
| `make four-state`, `make four-state-case` | Icarus reset simulation and its bad case |
| `make scan-shift-tile`, `make scan-shift-top`, `make scan-shift-case` | scan shift through every chain of the final netlists, and its bad cases |
| `make check-targets-tile`, `make check-targets-top` | SLVT share, outline, utilization, channels, die height and tile skew on the final layouts |
| `make stream-case` | the top's GDS stream script (`scripts/stream_gds.py`) on a macro drawn as in the library and on one drawn otherwise |
| `make feed-points` | IR feed points of both levels, written into `signoff/` |
| `make pictures` | placement pictures under `build/pictures/` |

The sign-off command does not limit clock-path slew through the SDC here
(no `set_max_transition -clock_path`), so no clock-slew script of the
project's own is needed. Flat timing across the hierarchy
(`scripts/flat_timing.tcl`) reads the final netlists and parasitics of both
levels' sign-off runs (last run: top-flat-4, on the top's ECO database).

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes. Stages run pinned to
`CPU_LIST` with `NUM_CORES` threads.
