# Essequibo-SPMV

Essequibo-SPMV is the column-wise sparse matrix-vector engine of an HBM near-memory solver
chip. One block serves 8,192 result rows: eight identical partitions (`spmv_partition`),
each owning a band of 1,024 rows with four accumulator banks on four SRAMs, and a top
(`spmv_top`) whose spine feeds them the vector, merges their results into one 256-bit
stream and holds the AXI4-Lite registers and the TAP. It is built in ASAP7 for 900 MHz at
the SS corner with the team's own Yosys and OpenROAD scripts, driven by make.

![spmv_top, routed](doc/pictures/spmv_top_final.png)

The routed top of run I (`make top-final` from synthesis with the scripts of commit
`1d94608`, 550 x 220 um die): eight partitions (light blue) with the north row mirrored,
the vector unit (orange) at the spine's centre, and the register file and TAP at the west
end. The signed-off partition of `4b81460` is drawn in
`doc/pictures/spmv_partition_final.png` (`make pictures`): the four SRAMs (black) on the
south edge, the banks (blue) against their pin edges, the multipliers (orange) and the
column stage (green) under the stream ports on the north edge.

**Status: both levels of the current RTL are signed off.** Since release 1.1 three faults
of the top were mended: in the vector unit (a START with ENABLE = 0 left its vector beats
in the FIFO) and twice in the TAP (a reset could pair a fresh BIST done with a cleared
fail, and Update-DR set `bist_start` on the rising edge after it instead of the falling
edge in it), each with a test that fails on the old RTL (`runs/vector-tap-mends.rst`).
The top of the mended RTL is run I, built from synthesis with the scripts of `1d94608`
on the partition of `4b81460`. At `1d94608` it ended `SIGNOFF PASS spmv_top: 29 passed` (recorded in
`runs/signoff.csv`), and the partition, rebuilt unchanged from an empty `build/`, ended
`SIGNOFF PASS spmv_partition: 29 passed` on the same RTL. Every project check passed on
run I's final layout, the drop at 1.25 times full load included (VDD 1.67%, VSS 2.21%
against 3%), and flat timing across both levels passed in every mode and corner. Run H, the first top of the mended RTL, missed setup at SS by
13.5 ps and is kept only in the record. `signoff/pending` holds only the survivors of the
mutant draw, with their three attempts. The layout of release 1.1, run G7, holds the RTL
before the mends. `make signoff` in a clean clone of `48bec1f` with an empty `build/`
rebuilt both levels of run I to the same layouts, byte for byte (the GDS and SPEF up to
their header dates), and passed at both levels with every project check and flat timing,
in one run of 254 minutes (`runs/vector-tap-mends.rst`, section Clean rebuild).
Release 1.1 (tag `v1.1`, commit `84dafae`) is built from run G7 and the partition of
`4b81460`: `signoff run --release` passed at both levels (`SIGNOFF PASS spmv_top: 30
passed`, `SIGNOFF PASS spmv_partition: 29 passed`), and its record is `runs/release.rst`.
Release 1.0 (tag `v1.0`, commit `9cf8b2a`) was built from run G6, before the drop at 1.25
times full load was met.

## Targets and results

Each figure names the run and the commit whose scripts built the layout it was measured
on. Runs E, G, G2 and G4 to G7 are the top's closure runs (`runs/top-closure.rst`); run E
is an earlier full sign-off, on the partition of `7015570`, and runs G4 to G7 take run
G's route through the ECO stages of `890949b`, `765d99b`, `355a34d` and `e38f859`. The partition of `4b81460` is the rebuild after the
bank's reset fix with the frozen outline (`runs/bank-reset.rst`), signed off with
`signoff run signoff/spmv_partition.toml -j 4 --record`. The top's rows are those of run
I, the top of the current RTL (`runs/vector-tap-mends.rst`, section Run I), with run
G7's figure in parentheses where it differs.

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| throughput, sustained workload | 13,000 nonzeros per 1,000 cycles | 15,230 | bench run `workload` on the RTL, partition sign-off of `4b81460` | met |
| core clock, partition, setup at SS | 1.111 ns, 5% OCV, 33 ps uncertainty | +14.7 ps, all modes | sign-off, partition of `4b81460` | met |
| hold, partition, every corner | no violation, 8 ps uncertainty | +16.8 ps | sign-off, partition of `4b81460` | met |
| partition die area | at most 10,870 um2 | 10,868.6 um2 (127.386 x 85.32 um) | sign-off, partition of `4b81460` | met (10,892 um2 on `556a5d9`, before the outline was frozen) |
| core clock, top, setup | as the partition | +10.1 ps (every mode; run G7 +0.96 ps) | sign-off, run I, `1d94608` | met |
| hold, top | no violation | +0.17 ps at FF, +5.6 ps at TT, +15.1 ps at SS, every mode (run G7 +4.33 ps) | sign-off, run I, `1d94608` | met |
| port registers, top | within 55.6 ps of the mean arrival | 44.1 ps at worst, at SS (run G7 55.15 ps) | sign-off's clocks, run I | met |
| clock-pin slew at TT | at most 60 ps | passes | sign-off's clocks, run I | met |
| slew and capacitance | Liberty's limits | clean at both levels (run I before its swap stage: 1 pin at 352.3 ps against 320 ps at SS) | sign-off, `4b81460` and run I | met |
| top die area | at most 121,000 um2 | 121,000 um2 (550 x 220 um) | sign-off's goals, run I | met |
| partition utilization | 56%, within 3 points | 55.4% | sign-off's cell and core areas, `4b81460` | met |
| SLVT share | at most 32% per level | partition 2.9%, top 0.6% | `make vt-mix`, partition of `4b81460`, run I | met |
| static IR drop at the workload's power | 0.6% partition, 1.8% top | partition 0.49%; top VDD 1.25%, VSS 1.22% fed at its bumps (run G7 the same) | sign-off, `4b81460` and run I | met |
| static IR drop at 1.25 times full load | 3% per rail, both levels added | VDD 1.67%, VSS 2.21% at 370.1 mW (estimate; run G7 1.71% and 2.21%) | `make ir-full-load`, run I and the partition of `4b81460` | met |
| DRC and LVS | clean | clean at both levels (the top's deck ran on 242 of its 1,210 windows); run G5 had 10 corner-spacing markers in the routing check and 9 in DRC, beside the net ECO's wires | sign-off, `4b81460` and run I | met |
| scan shift | every chain shifts | partition 8 chains, top 72 chains (606 to 780 flip-flops) | `make scan-shift-partition` on `4b81460`, `make scan-shift-top` on run I | met |
| four-state reset | no unknown control output | 0 unknown samples | `make xcheck-partition` on `4b81460`, `make xcheck-top` on run I | met |
| memory BIST | passes, fails on an injected fault | passes on the final netlists, a stuck bit in every partition flagged | sign-off's gatesim, `4b81460` and run I | met |
| idle standard-cell power | at most 15% of full load | 3.9% | `make power-ratio`, run I and the partition of `4b81460` | met |
| partial-load power, two partitions | at most 40% of full load | 26.4% (run G7 26.3%) | `make power-ratio`, run I and the partition of `4b81460` | met |
| SRAM enables only on accessing cycles | by rule | no enable without an access, and no access without an enable, in the workload, idle and partial runs (idle: 10,120 read and 14,232 write enables) | `make sram-enables` on the final netlists of run I and the partition of `4b81460` | met |
| channels between partitions | at most 10 um | 9.99 um | `make channels`, run I | met |
| flat timing | no violation across the levels | every mode and corner passes: setup +7.1 ps at SS, hold +0.2 ps at FF, and +26.2 ps of hold on paths out of the partitions at FF (run G7: setup +1.0, hold +4.3) | `make flat-timing`, run I and the partition of `4b81460` | met |
| size | 32,300 cells per partition, 17,200 of the top's own | 32,371 and 22,097 after synthesis | sign-off's size check (1.5 times, without buffers), `4b81460` and run I | within sign-off's bar; the top is over its planned size |

## What is closed and what is open

Closed for the partition: sign-off (`SIGNOFF PASS spmv_partition: 29 passed`, goals and
the record check included, under `signoff run --release`) on the layout of `4b81460`,
with the bank's pipeline enables masked by the reset, 20 ps of hold margin and the frozen
outline. Its scan shift (8 chains) and four-state reset pass on that final netlist.

Closed for the top of the current RTL (run I, layout built with the scripts of `1d94608`):
sign-off, `SIGNOFF PASS spmv_top: 29 passed`, recorded in `runs/signoff.csv`; flat timing across both levels in every mode and corner; the project's
scan shift (72 chains), four-state reset, Vt mix, utilization, channels, power ratios
(idle 3.9%, partial 26.4%), SRAM enable counts, idle check and the drop at 1.25 times full
load (VDD 1.67%, VSS 2.21%) on run I's final layout; `make views` on run I, with the pin
order of both abstracts checked. Run I closed run H's setup misses
on `vec_valid` and `res_ready` into clock-gate enables with a stage that removes the
repeaters the global-route repair had strung along the channel on those two inputs, so
that the net ECO routes each pin straight to its input buffer on M7, and with threshold
swaps again after the net ECO (clock gates at failing endpoints included). Its last slew
and hold misses (one pin each) were closed by a swap and hold-buffer stage before the
final. The setup ECO now works to its 5 ps margin: it had read the margin in seconds
where the timer wants ps, and so only ever reached paths below 0 ps.

Closed for the top of the RTL before the vector unit and TAP mends (run G7, layout built
with the scripts of `e38f859`, unless named):
sign-off, `SIGNOFF PASS spmv_top: 29 passed`, recorded in `runs/signoff.csv`; flat timing
across both levels in every mode and corner; the project's scan shift (72 chains),
four-state reset, Vt mix, utilization, channels, power ratios (idle 3.9%, partial 26.3%),
SRAM enable counts, idle check and the drop at 1.25 times full load (VDD 1.71%, VSS 2.21%)
on run G7's final layout; `make views` on run G7, with the pin order of both abstracts
checked. Run G4 closed three misses of run G2 with stages on the routed database
(`runs/top-closure.rst`): threshold swaps of the clock cells above the late port
registers, judged at SS alone; the M8 and M9 mesh drawn again with three straps of each
rail under every bump; and the three stream inputs that detoured round a partition
routed again on M7. Run G5 closed flat timing by keeping 14 ps of hold on paths out of
the partitions. Run G6 closed routing and DRC beside the net ECO's wires with a stage that
routes the rerouted net of each rule-check marker again with its held neighbours kept as
regular nets. Run G7 closed the drop at 1.25 times full load, the third attempt after the
mesh study and run G4's mesh ECO (`runs/ir-full-load.rst`): the check now draws each
partition copy's power through its own vias at the top, where the solver had crowded it
at the middle of each pin (run G6 then read 2.27% and 3.00%), and a stage after the marker
repair draws the mesh again with 1.76 um straps for five bump rows from 10 um, which
moves no signal wire.

Open for the top of the current RTL:
- The top's FF Liberty view (`make views` on run I) gives the `clk` pin a maximum
  clock-tree path of 198.4 ps, where OpenSTA reads the latest register at 440.5 ps on
  the same database (419.5 ps without the derate). The SS and TT views agree with the
  timer. At FF a partition's `clk` pin with its own insertion delay added is the latest
  path, and `write_timing_model` writes only the delay up to that pin. The integration
  notes, section Clocks, give the measured insertion delay for the chip to use.
- Run I's net ECO list is run H's: the 32 stream inputs over 285 ps of slew at SS after
  run H's detailed route, `res_ready` and `vec_valid`. It was not drawn again from run
  I's route, and sign-off found no slew over the limit on those inputs.
- Hold at FF passes by 0.17 ps, on `mat_valid[1]` into `nonzero_count[2]`, an input held
  to the budget's minimum delay of 0 ps. The stages that repair hold judge only clk-to-clk
  paths, and run I's one miss across `aclk` and `clk` needed a named buffer.

Open, with its figure in `signoff/pending`:
- Five mutants survive sign-off's draw: three that show only in power, which `make
  idle-check` catches on the RTL, and two that no legal input shows. Three attempts at
  them are recorded in `runs/function.rst`.

Also open, outside `signoff/pending`:
- The bench's BIST run with stuck SRAM bits names eight faults in a 318-character
  argument, but the SRAM model keeps only the last 256 characters, whose first piece
  matches every SRAM. All 32 SRAMs then get the same stuck bit (word 124, bit 12), where
  the specification's bench table gives one per partition, each in another bank and near
  the last address (seen in the run's log of sign-off's bench check at `4f14612`). BIST
  still flags every partition, but the spread of banks and addresses is not exercised.
- Each partition copy drops 1.10 to 1.13% on VSS inside at 1.25 times full load, above
  its 0.75% share, at its north rows beyond the last M6 pair. The block meets its 3%
  because the top uses less than its share.
- `make signoff` does not finish within eight hours. From an empty `build/` in a
  clean clone it rebuilt both levels, equal byte for byte to the signed-off layouts, and
  ended with `SIGNOFF PASS spmv_partition: 28 passed` and `SIGNOFF PASS spmv_top: 29
  passed` (the lock check does not apply outside the project's folder, and passes in it on
  the same limits), every layout check and flat timing passing. It ran in two parts: the first
  was stopped in the net ECO, and `make signoff` at `19f485b` went on from the stages
  built (313 min). Its stages add up to about 10 h 30 min, a third of it the net ECO and the
  marker repair that route the routed hold ECO's buffers again; the sign-off settings of
  `64005e2` bring that to about 10 h 10 min. `make hold-loss` measures the hold lost
  between global and detailed route (run G: a 15 ps margin at FF would have left no pin
  under 0 ps after detailed routing, and 20 ps one pin under 5 ps). Two trials at global route and three on the net ECO's router (a held copy
  cut to the rerouted nets' area, the nets beside them kept as regular nets, fewer router
  iterations) were stopped: the cut copy routed slower, the kept nets were routed again,
  and fewer iterations no longer rebuilt the same layout. A third global-route trial, a
  20 ps hold margin at FF, added 4,385 cells (+5.7% cell area); after its detailed route
  (clean, 2 h 18 min) the routed hold ECO found no endpoint to repair, where run G7 needed
  174 buffers, so the net ECO would route only three stream inputs. Its later stages and
  sign-off were not run (`runs/release.rst`, section Toward a `make signoff` within a
  session).

RTL freeze was declared at commit `0e3826d`. Since then the RTL was changed in the bank,
for the failing SRAM enable check (`runs/bank-reset.rst`), and in the top's vector unit
and, twice, in its TAP (`runs/vector-tap-mends.rst`).

CI runs on every landing (`bash .ci/run`): sign-off's lock, design, bench, mutants and
coverage checks on the top, lock, design, bench and coverage on the partition, the unit
benches and their bad input, the partition flow through placement with
`scripts/check_floorplan.tcl`, and `signoff run --early` on both levels, the function
checks beside the partition build. It passed in a clean clone of `79c0962` with an empty HOME in 574 s (10 minutes).

## Using it

Tools on the machine: `signoff` (the project's sign-off command, required), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with
NumPy, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| command | does |
|---|---|
| `bash .ci/run` | the test command of every landing (`make -j2 --output-sync=target ci`: the function checks beside the partition build) |
| `make part-final part-views` | the partition to GDS, netlist, SPEF, abstract and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make top-net-eco top-net-fix` | the top's net ECO on the routed database and the repair of its last rule-check markers |
| `make top-bump-eco` | the supply mesh drawn again on the repaired top for the five-row bump map |
| `make top-port-eco top-last-eco top-swap-eco` | the top's repeater removal on `vec_valid` and `res_ready`, the threshold swaps after the net ECO, and the named swaps and hold buffers before the final |
| `make congestion-picture` | the top's track-use map from its global route |
| `make hold-loss` | hold slack of every register data pin of the top at global and at detailed route, at FF and SS, with the loss between them |
| `make signoff` | both levels to GDS, the partition's sign-off beside the top's layout, the top's sign-off beside the layout checks, then flat timing; verdicts and wall time in `build/signoff_run` |
| `make own-checks` | scan shift and four-state reset runs, flat timing, Vt mix, utilization, channels, power ratios, SRAM enables, the idle check, IR drop at 1.25 times full load |
| `make ir-full-load` | static drop of each rail at 1.25 times full load on both final layouts (`make ir-full-load-bad-input` shows it failing on half the bumps) |
| `make views` | the hand-off views of both levels in `build/views`, with the pin order checked (`make views-bad-input` shows the check failing) |
| `make unit` | the unit benches of the bank, the partition, the FP32 adder and multiplier, the top and the TAP (`make unit-bad-input` runs the bank bench on the frozen bank, the FP32 benches on units with broken rounding and the TAP bench on the TAPs of `4e44e57` and `002cc74`, which must fail) |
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
