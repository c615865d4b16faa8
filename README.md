# Essequibo-SPMV

Essequibo-SPMV is the column-wise sparse matrix-vector engine of an HBM near-memory solver
chip. One block serves 8,192 result rows: eight identical partitions (`spmv_partition`),
each owning a band of 1,024 rows with four accumulator banks on four SRAMs, and a top
(`spmv_top`) whose spine feeds them the vector, merges their results into one 256-bit
stream and holds the AXI4-Lite registers and the TAP. It is built in ASAP7 for 900 MHz at
the SS corner with the team's own Yosys and OpenROAD scripts, driven by make.

![spmv_top, routed](doc/pictures/spmv_top_final.png)

The routed top of run E (layout of commit `13f5588`, 550 x 220 um die): eight partitions
(light blue) with the north row mirrored, the vector unit (orange) at the spine's centre,
and the register file and TAP at the west end. The signed-off partition of `4b81460` is
drawn in `doc/pictures/spmv_partition_final.png` (`make pictures`): the four SRAMs (black)
on the south edge, the banks (blue) against their pin edges, the multipliers (orange) and
the column stage (green) under the stream ports on the north edge.

**Status: the partition is signed off; the top is not, and release 1.0 has not been
made.** The partition built by the scripts of commit `4b81460`, with the bank's reset fix
and the frozen outline, ended in `SIGNOFF PASS spmv_partition: 29 passed`. No single `make
signoff` from a clean checkout has yet run both levels. The top's last full sign-off run
is run E, which failed on hold at the stream inputs, three slew pins and the router
patches that its ECO stage dropped. The top built with the new margins (run F) was
stopped at global route, where its repairs did not hold. Static drop at 1.25 times full
load misses 3% on both rails. Every miss is listed in `signoff/pending`.

## Targets and results

Each figure names the run and the commit whose scripts built the layout it was measured
on. Run E is the top's fourth full sign-off run (`runs/top-closure.rst`). The partition
of `4b81460` is the rebuild after the bank's reset fix with the frozen outline
(`runs/bank-reset.rst`), signed off with `signoff run signoff/spmv_partition.toml -j 4`.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 13,000 nonzeros per 1,000 cycles | 15,230 | bench run `workload` on the RTL, partition sign-off of `4b81460` | met |
| core clock, partition, setup at SS | 1.111 ns, 5% OCV, 33 ps uncertainty | +14.7 ps, all modes | sign-off, partition of `4b81460` | met |
| hold, partition, every corner | no violation, 8 ps uncertainty | +16.8 ps | sign-off, partition of `4b81460` | met |
| partition die area | at most 10,870 um2 | 10,868.6 um2 (127.386 x 85.32 um) | sign-off, partition of `4b81460` | met (10,892 um2 on `556a5d9`, before the outline was frozen) |
| core clock, top, setup | as the partition | +2.0 ps at SS after the threshold-swap ECO | sign-off, run E, `13f5588` | met |
| hold, top | no violation | -17.0 ps at SS, -4.7 ps at TT, -13.1 ps at FF, stream inputs | sign-off, run E, `13f5588` | missed |
| port registers, top | within 55.6 ps of the mean arrival | every corner | sign-off's clocks, run E | met |
| clock-pin slew at TT | at most 60 ps | passes | sign-off's clocks, run E | met |
| slew and capacitance | Liberty's limits | partition clean; top: 3 pins at up to 329.5 ps against 320 ps at SS | sign-off, `4b81460` and run E | missed at the top |
| top die area | at most 121,000 um2 | 121,000 um2 (550 x 220 um) | floorplan, run E | met |
| partition utilization | 56%, within 3 points | 55.4% | sign-off's cell and core areas, `4b81460` | met |
| SLVT share | at most 32% per level | partition 3.4%, top 0.5% | `make vt-mix`, partition of `7015570`, run E | met |
| static IR drop at the workload's power | 0.6% partition, 1.8% top | partition 0.49%; top 0.87% fed along every M9 strap | sign-off, `4b81460` and run E | met, but see the next row; the top is fed at its bumps since `4820cf9` |
| static IR drop at 1.25 times full load | 3% per rail, both levels added | VDD 3.88%, VSS 5.14% at 365 mW (estimate) | `make ir-full-load`, run E and the partition of `7015570` | missed |
| DRC and LVS | clean | partition clean; top fails where run E's ECO dropped the router's patches | sign-off, `4b81460` and run E | missed at the top |
| scan shift | every chain shifts | partition 8 chains, top 72 chains | `make scan-shift-partition` on `4b81460`, `make scan-shift-top` on run E | met |
| four-state reset | no unknown control output | 0 unknown samples | `make xcheck-partition` on `4b81460`, `make xcheck-top` on run E | met |
| memory BIST | passes, fails on an injected fault | passes on the final netlists, a stuck bit in every partition flagged | sign-off's gatesim, `4b81460` and run E | met |
| idle standard-cell power | at most 15% of full load | 3.8% | `make power-ratio`, run E | met |
| partial-load power, two partitions | at most 40% of full load | 26.3% | `make power-ratio`, run E | met |
| SRAM enables only on accessing cycles | by rule | no enable without an access in the workload, idle and partial runs (10,120 read enables in idle, 32 fewer than before the fix) | `make sram-enables POWER_STAGE=place` on the placed netlists of the partition of `556a5d9` and run F | met on placed netlists; final netlists not yet run |
| channels between partitions | at most 10 um | 9.99 um | `make channels`, run E | met |
| flat timing | no violation across the levels | hold misses as above; -44.3 ps at SS on 5 scan_in paths in func and bist | `make flat-timing`, run E | missed; scan_in is timed for hold only in func and bist since `a71c452` |
| size | 32,300 cells per partition, 17,200 of the top's own | 32,371 and 21,733 after synthesis | sign-off's size check (1.5 times, without buffers), `4b81460` and run E | within sign-off's bar; the top is over its planned size |

## What is closed and what is open

Closed for the partition: sign-off (`SIGNOFF PASS spmv_partition: 29 passed`, goals
included) on the layout of `4b81460`, with the bank's pipeline enables masked by the
reset, 20 ps of hold margin and the frozen outline. Its scan shift (8 chains) and
four-state reset pass on that final netlist.

Closed for the top (run E, layout of `13f5588`): GDS; sign-off's lock, size, design,
structure, equiv, rtl, bench, gatesim, placement, grid, parasitics, power, ir, corners,
crossings, coverage, macros, exceptions, constrained, sdc, clocks, mutants and levels;
the project's channels, Vt mix, four-state reset, scan shift, power ratios and idle check.

Open, each with its figure in `signoff/pending`:
- Top hold on the stream inputs. Run E lost up to 46 ps between the global route's
  estimate and the extracted route. The repair now sees the stream data inputs 30 ps early
  from global route on (`61dc397`). The top built with it (run F) crashed in its first
  global-route pass (GRT-0229, a usage underflow of the global router); routed again
  without incremental repair, its hold repairs lost much to each new route (-26.3 ps at SS
  and -32.6 ps at FF, counting the 30 ps margin). It was stopped before detailed routing;
  at the end of global route the flow's check read hold +7.1 ps at SS, -8.6 ps at TT and
  -4.4 ps at FF. A trial found buffer removal in the setup repair to trigger the fault;
  without it the incremental route runs, but still took about 50 ps from the hold repair
  on a stream endpoint. The flow leaves buffer removal out since `43e682c`, and run G's
  first pass ran through with it. Why the routes take back the repair is not yet known.
- Three pins over the slew limit at SS in run E: a scan-enable pin, whose slew rose from
  243 ps at global route to 330 ps, and two stream inputs whose port wires the detailed
  router took around a partition on M2 and M3. The last global-route pass keeps a 35%
  slew margin since `a71c452`; the detours are not addressed.
- Routing, DRC and LVS on a layout built with the ECO stage of `1e2083a`.
- Flat timing: run E's hold misses, and the scan inputs, now cut for setup in func and
  bist with the testbench's check that scan_en stays low (`make scan-en-bad-input`).
- Static drop at 1.25 times full load: 3.88% and 5.14% against 3%. Strap geometry within
  the deck's rules takes at most 18% off the top's drop (`runs/ir-full-load.rst`), so the
  target needs more feed points, a lower full-load power or both.
- Five mutants survive sign-off's draw: three that show only in power, which `make
  idle-check` catches on the RTL, and two that no legal input shows.

RTL freeze was declared at commit `0e3826d`. Since then one RTL change was made, in the
bank, for the failing SRAM enable check (`runs/bank-reset.rst`).

CI runs on every landing (`bash .ci/run`): sign-off's lock, design, bench, mutants and
coverage checks on the top, lock, design, bench and coverage on the partition, the unit
benches and their bad input, the partition flow through placement with
`scripts/check_floorplan.tcl`, and `signoff run --early` on both levels. It passed in a
clean clone of `1e192e3` with an empty HOME in 1,649 s (27.5 minutes, over the 20 aimed
at). Later commits change only documents and the picture.

## Using it

Tools on the machine: `signoff` (the project's sign-off command, required), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with
NumPy, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| command | does |
|---|---|
| `bash .ci/run` | the test command of every landing (`make -j2 --output-sync=target ci`: the function checks beside the partition build) |
| `make part-final part-views` | the partition to GDS, netlist, SPEF, abstract and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make congestion-picture` | the top's track-use map from its global route |
| `make signoff` | both levels to GDS, the partition's sign-off beside the top's layout, the top's sign-off beside the layout checks, then flat timing; verdicts and wall time in `build/signoff_run` |
| `make own-checks` | scan shift and four-state reset runs, flat timing, Vt mix, utilization, channels, power ratios, SRAM enables, the idle check, IR drop at 1.25 times full load |
| `make ir-full-load` | static drop of each rail at 1.25 times full load on both final layouts (`make ir-full-load-bad-input` shows it failing on half the bumps) |
| `make views` | the hand-off views of both levels in `build/views`, with the pin order checked (`make views-bad-input` shows the check failing) |
| `make unit` | the bank and partition unit benches (`make unit-bad-input` runs the bank bench on the frozen bank, which must fail) |
| `make scan-en-bad-input` | a bench run with a scan_en pulse, which the testbench must report |
| `make idle-check` | the bench's runs on the RTL with the idle clock-gate and BIST checks bound in |
| `make function` | sign-off's design, bench, coverage and mutant checks |
| `make pictures` | the layout pictures in `doc/pictures` from the final databases |
| `python3 model/spmv_model.py` | regenerates the bench's cases in `tests/cases/` |

`build/` holds every result and is never committed. Stages rerun when the content of their
inputs changes, and each stage hashes only its own section of the settings.
Layout stages run at the thread counts named in the Makefile (`PART_THREADS` 8, `TOP_THREADS` 8,
`TOP_ROUTE_THREADS` 12), since placement and routing results depend on them. `NUM_THREADS`
(default 4) serves the checks and benches.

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
