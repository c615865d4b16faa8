# Essequibo-SPMV

Essequibo-SPMV is the column-wise sparse matrix-vector engine of an HBM near-memory solver
chip. One block serves 8,192 result rows: eight identical partitions (`spmv_partition`),
each owning a band of 1,024 rows with four accumulator banks on four SRAMs, and a top
(`spmv_top`) whose spine feeds them the vector, merges their results into one 256-bit
stream and holds the AXI4-Lite registers and the TAP. It is built in ASAP7 for 900 MHz at
the SS corner with the team's own Yosys and OpenROAD scripts, driven by make.

![spmv_partition, routed](doc/pictures/spmv_partition_final.png)

The routed partition (127.4 x 85.3 um): the four SRAMs (black) along the south edge in two
facing pairs, the banks (blue) against their pin edges, the multipliers (orange) and the
column stage (green) under the stream ports on the north edge. Grey cells carry no unit
name after synthesis, and fill is not drawn.

**Status: the partition is signed off; the top is not.** The partition's third full
`signoff run`, on the layout of commit `7015570`, ended in `SIGNOFF PASS spmv_partition: 27
passed`. The top has reached GDS and two full `signoff run`s in all three modes, on the
previous partition layout's views. Its timing, clock and port-budget items are open, and it
has not yet been built on the partition that passes. What is open
is listed in `signoff/pending`.

![spmv_top, routed](doc/pictures/spmv_top_final.png)

The routed top (544.4 x 217.8 um core inside a 550 x 220 um die): eight partitions (light
blue) with the north row mirrored, the vector unit (orange) at the spine's centre, and the
register file and TAP at the west end.

## Targets and results

Partition figures come from `signoff run signoff/spmv_partition.toml -j 6 --record` on the
layout built by the scripts of commit `7015570` (record `runs/partition-names.rst`, figures
in `runs/signoff.csv`). Top figures come from the second `signoff run
signoff/spmv_top.toml -j 8 --record` on the layout built by the scripts of commit `7bd2161`
with the previous partition layout (commit `0e3826d`) as its eight copies (record
`runs/top-route.rst`). The
power ratios and SRAM enable counts come from `make power-ratio sram-enables` on the final
netlists of the top's first final database (commit `7babdde`), whose netlist the second
build did not change.

| target | required | measured | state |
|---|---|---|---|
| throughput, sustained workload | 13,000 nonzeros per 1,000 cycles | 15,230 (bench run `workload`) | met |
| core clock, partition, setup at SS | 1.111 ns, 5% OCV, 33 ps uncertainty | +20.7 ps worst slack, all modes | met |
| hold, partition, every corner | no violation, 8 ps uncertainty | +1.9 ps | met, with little margin for flat timing |
| core clock, top, setup at SS | as the partition | -82.2 ps (38 endpoints), output setup -32.1 ps | missed |
| hold, top | no violation | -26.4 ps at SS, -22.2 ps at TT | missed |
| partition utilization | 56% | 55.2% (`make utilization`) | met, within 3 points |
| SLVT share | at most 32% per level | partition 3.4%, top 0.6% (`make vt-mix`) | met |
| static IR drop | 0.6% partition, 1.8% top, of the 3% budget | partition passes sign-off's `ir`; the top's `ir` passes | met |
| DRC and LVS | clean | 0 violations and LVS passed at both levels | met |
| scan shift | every chain shifts | partition 8 chains; top 72 chains on its final netlist | met |
| four-state reset | no unknown control output | 0 unknown samples on both final netlists | met |
| memory BIST | passes, fails on an injected fault | gate-level runs of the final netlists pass | met |
| idle standard-cell power | at most 15% of full load | 3.3% (final netlists) | met |
| partial-load power, two partitions | at most 40% of full load | 25.9% (final netlists) | met |
| SRAM enables only on accessing cycles | by rule | every access has its enable, but each SRAM gets one read enable in the second cycle of a reset | missed |
| channels between partitions | at most 10 um | 9.996 um (`make channels` on the final top) | met |
| size | 26,000 cells per partition, 15,000 of the top's own | 32,264 and 17,210 after synthesis | over the estimate, within sign-off's bar |

## What is closed and what is open

Closed for the partition: everything that sign-off judges. Its register names now survive
synthesis word by word (`memory -nowiden`), which closed the `rtl` comparison, and its slew
repair runs again after hold repair, which closed `electrical`. The project's scan shift (8
chains of 606 and 607 flops), four-state reset, utilization and Vt checks pass on its final
netlist and database.

Closed for the top: GDS; sign-off's lock, size, structure, design, bench, coverage, equiv,
rtl, gatesim, mutants, placement, macros, grid, routing, LVS, DRC, power, IR, corners,
parasitics, constrained and exceptions; the scan shift (72 chains), four-state reset, Vt mix, channel and power-ratio
checks on its final netlist.

Open:
- Top timing: setup -82.2 ps and hold -26.4 ps at SS, slew over the limit on 134 pins, and
  the port registers of `clk` spread 289 ps from their mean arrival against 55.6 ps.
- Top configuration: the TAP ports' budgets need to count from tck's mean arrival, and the
  crossing entry that commit `bcea644` corrects has not yet been judged.
- The top must be built again on the partition that passes (its core grew to 126.8 x 84.8
  um with the new synthesis), which also closes sign-off's `levels` at the top.
- Flat timing (`make flat-timing`) fails in every session: the functional figures match the
  top's run, hold out of the partitions reads -13.4 ps at FF, and the shift sessions read
  false hold misses because OpenSTA passes no edge through a clock gate whose test enable
  is held at 1.
- One read enable per SRAM in the second cycle of a reset, before the bank queue's count
  is reset (`make sram-enables`). The fix is a change to the bank's RTL after freeze, with
  this check as its reason, and has not been made.
- The locked size limits state 52,000 cells for a partition and 30,000 for the top, twice
  the requirements' estimates; this is listed in `signoff/pending` too.

CI runs on every landing (`bash .ci/run`, 25.5 minutes in a clean clone of commit `7015570` with an empty HOME, passed): sign-off's lock, design, bench,
mutants and coverage checks on the top, lock, design, bench and coverage on the partition,
the partition flow through placement with `scripts/check_floorplan.tcl`, and
`signoff run --early` on both levels.

RTL freeze is declared at commit `0e3826d`. Later RTL changes need a reason from a report, a
review or a failing test, and are listed in `runs/`. None has been made since.

## Using it

Tools on the machine: `signoff` (the project's sign-off command, required), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with
NumPy, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| command | does |
|---|---|
| `bash .ci/run` | the test command of every landing (`make ci`) |
| `make part-final part-views` | the partition to GDS, netlist, SPEF, abstract and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make congestion-picture` | the top's track-use map from its global route |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make own-checks` | scan shift and four-state reset runs, flat timing, Vt mix, utilization, channels |
| `make function` | sign-off's design, bench, coverage and mutant checks |
| `make pictures` | the layout pictures in `doc/pictures` from the final databases |
| `python3 model/spmv_model.py` | regenerates the bench's cases in `tests/cases/` |

`build/` holds every result and is never committed. Stages rerun when the content of their
inputs changes, and each stage hashes only its own section of the settings.
`NUM_THREADS` (default 4) pins the thread count of each OpenROAD run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/` | FP32 arithmetic, the reference model and case generator, the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, unit and netlist benches, bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage, settings, pin orders, make fragments |
| `scripts/` | the project's own checks, the GDS stream and the pictures |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
