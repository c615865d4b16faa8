Vector unit and TAP mends, runs H and I
=======================================

Three faults of the top were found after release 1.1, all in logic that the
partition does not contain. The top was built again from synthesis as run H on
the partition of ``4b81460``, rebuilt unchanged, with the first two mends, and
as run I with all three.

Empty runs left their vector beats
----------------------------------

A START with ENABLE = 0 and C > 0 is legal and completes at once, but the run
steps still send its ceil(C/8) vector beats. ``spmv_vec_unit`` loaded no beats
to retire for an empty mask, so those beats stayed at the head of the FIFO. If
they came before the next run's, that run took only the rest of the FIFO's four
entries. If they came after the empty START, the next run read them as its own
first elements and every later run was left the same number of beats behind
until ``rst_n``.

The vector unit now keeps a 24-bit count of the beats that empty runs owe and
drops one from the head in each cycle while it is not zero. A run started while
beats are owed holds its readers' launch until the count reaches zero, since
the empty run's DONE is immediate and the next START can be accepted before its
beats arrive. A first version of the mend left a launch held by a run of no
columns, which completes without its readers. The next empty START then fired
it with one beat to retire and no reader, and the following run lost its first
beat and hung. Any start now cancels a held launch.

The bench's ``vector`` run gained four sequences, each run's sums checked
against the model: beats before the empty START, beats after it, the next run's
START before the owed beats, and two empty STARTs around a run of no columns
with every beat sent before the next START. The ``axil`` run and the top's unit
bench had sent no beat for their empty STARTs, against the run steps, and now
send them.

.. code-block:: text

   RTL of 4e44e57, sign-off's bench check
   FAIL  bench        14 of 16 items passed, 65 s
           fail run/test=axil: ... partition 1 pair 1: got 431fb73741886bc5, expected 444343694086d3a3
           fail run/test=vector: ... 4 vector beats taken with vec_ready 0, expected 6 and 0
   first mend, sequence with a run of no columns
   ERROR ... 8 vector beats taken with vec_ready 0, expected 7 and 0
   ERROR ... run 11 not done after 20000 cycles
   mend of 4f14612
   PASS  bench        16 of 16 items passed, 61 s

On the vector unit of ``4e44e57`` the top's unit bench fails with 812 errors
(element value) and passes on the mend.

BIST fail paired with a cleared flag
------------------------------------

``rst_n`` clears ``bist_done`` and ``bist_fail`` at one ``clk`` edge. The TAP
synchronized done and sampled the raw ``bist_fail`` at the edge where the
synchronized done first read 1. A reset shortly after a failing BIST's done
rose left done in the synchronizer while fail already read 0, so MBIST captured
done 1 with fail 0 for a failing SRAM, and a clear at the sampling edge could
leave the raw sample metastable.

``bist_fail`` now passes its own two-flop synchronizer beside done's, and a
done is taken only when the synchronized done reads 1 on two ``tck`` edges in a
row, with the fail sample of the first. The second sample shows that the flags
had not been cleared when fail was sampled. Done reaches a capture at the fifth
``tck`` edge after ``bist_done`` rises (the fourth before), and the clear still
shows as done 0 from the fourth.

``tests/unit/tap_tb.v`` drives the TAP over JTAG, with each partition's flags
as the partition drives them, and captures MBIST in every ``tck`` cycle: the
reported case (done at 137.2 ns, cleared at 162 ns, ``tck`` 20 ns, here 2.88 us
later for the IR load), 40 rise phases against 198 high times, clears on a
``tck`` edge with either flag 1 ps to either side, and the clk-to-tck skew that
the constraints allow between the flags.

.. code-block:: text

   TAP of 4e44e57
   FAIL tap_tb with 10405 errors in 44107 captures
   mended TAP
   PASS tap_tb: 44107 captures over 67420 slots

Two variants, not committed, failed the bench as well: done taken from one
synchronized sample (155 errors), and fail taken from the second of the two
edges (160 errors). Both halves of the mend are therefore needed. The bench
shifts an edge by 1 ps to stand in for metastability and passes no unknown
value through the flops.

BIST requested just before tck stopped
--------------------------------------

IEEE 1149.1 latches the instruction and a data register's parallel output on
the falling edge of ``tck`` in Update-IR and Update-DR. The TAP loaded both on
the rising edge that leaves those states, so ``bist_start`` rose half a ``tck``
period late. With ``tck`` stopped low right after Update-DR, no BIST started
until ``tck`` ran again, and with ``tck`` running a capture on the fifth edge
after the due rise of done could still read done 0. Both registers now take the
falling edge of ``tck`` (commit ``ebb3a18``).

The TAP's unit bench holds ``tck`` low after each Update-IR and Update-DR of
MBIST and checks the instruction and ``bist_start`` there. The design's bench
ends its ``bist`` run with an update of 65 held through 6,000 ``clk`` cycles of
``tck`` stopped low, and with nine updates at ``tck`` periods of 20, 21.5 and
25 ns whose low phase is stretched so that the first edge after the due rise
of done comes 1.5 ns, half a period less 1.5 ns or a period less 1.5 ns after
it. The capture after the stop comes on the fifth edge after ``tck`` starts
again (two in Run-Test/Idle), since done rose while ``tck`` stood still and the
interface takes it from the fifth edge. A capture on the fourth edge reads 0
on the mended TAP as well.

.. code-block:: text

   TAP of 002cc74, tap_tb
   ERROR instruction 0001 with tck held low after Update-IR of MBIST
   ERROR bist_start 00 with tck held low after Update-DR of a5
   FAIL tap_tb with 4 errors in 44108 captures
   TAP of 002cc74, design's bench, run bist (7 errors)
   ERROR at 41449.700 ns, cycle 37308: MBIST reads 0000 after an update of 65 held through a stop of tck, expected 0065
   ERROR at 44912.052 ns, cycle 40425: MBIST reads 0065 on the fifth tck edge after the due done rise of 9a, expected 00ff
   mended TAP
   PASS tap_tb: 44108 captures over 67420 slots
   PASS  bench        16 of 16 items passed, 58 s

The instruction register drives no port, so only the unit bench sees its
timing. The stretched low phases bring the ``bist`` runs' mean ``tck`` period
to 20.27 and 20.31 ns, more than 1% above the constrained 20 ns, while the
other runs keep 20.0 ns. Sign-off's bench check passed all 16 items with them.
It was not checked whether sign-off judges the period over all runs or run by
run.

Run H
-----

Run H is the top of ``4f14612``'s RTL, built from synthesis with the scripts of
``e431ca3`` on the partition rebuilt from an empty ``build/`` (49 min 55 s, the
layout of ``4b81460`` unchanged in its scripts), which passed its sign-off again
(``SIGNOFF PASS spmv_partition: 29 passed``). Global route repairs hold at FF to
20 ps instead of 10 (commit ``b1935e5``), for the hold that detailed routing takes
from a few endpoints. Synthesis, placement and the tree took 8 minutes and global
route 82 minutes, 42 of them in the first hold pass.

.. code-block:: text

   global route         cells    cell area   hold pass at FF             setup SS func   hold FF / TT / SS
   run H                39,524   5,540 um2   4,685 endpoints, 125 bufs   -40.0 (TNS -193.2)   +15.0 / +21.7 / +11.7
   run G                39,804   5,557 um2   2,808 endpoints             -35.6                 +5.0 / +13.5 / +17.4
   trial, 20 ps on G    44,189   5,876 um2   5,814 endpoints             -20.6                +20.0 / +21.9 / +22.3

The second hold pass, after the last setup and slew repair, stopped at +15.0 ps
with two buffers. No layer overflows. Six ``res_data`` outputs on the south edge
read up to 348.3 ps of slew at SS against 320 ps, on wires of about 180 um from
their last buffer in the spine across a partition.

Detailed routing ended clean in 63 minutes (run G: 2 h 8 min). The setup ECO
then made 304 threshold swaps and left -30.8 ps at SS (from -83.4 ps), every
cell on the failing paths already SLVT. The port register ECO made 23 swaps and
left no register outside the window (worst 47.7 ps). The routed hold ECO found
9 endpoints under its 2 ps trigger, scan inputs of the configuration registers
in columns 2 and 3 among them, made 6 leaf swaps and placed 19 buffers, so the
net ECO has 37 nets to route again (the trial on run G's placement: none).

The failing setup paths run from ``res_ready`` into the drain slices' clock-gate
enables, and from ``vec_valid`` into the vector FIFO's entry gates:

.. code-block:: text

   after the setup ECO, func, SS
   res_ready -> u_port0.u_drain_slice.u_skid_gate.u_icg   -30.8
   res_ready -> u_port3.u_drain_slice.u_skid_gate.u_icg   -28.1
   res_ready -> u_port7.u_drain_slice.u_skid_gate.u_icg   -18.8
   vec_valid -> u_vec_unit.entry[3].u_entry_gate.u_icg    -11.1

Against the global route's estimate, the path to ``u_port3``'s gate lost 18.7
ps, 22.5 of them in the port net itself (60.4 to 82.9 ps from the pin to its
first buffer, 21.6 to 28.6 fF). That net runs 87.6 um on M3 from its pin on the
south edge, and ``vec_valid`` 90.4 um. So do most of the stream inputs whose
first loads break the slew limit at SS (16 over 320 ps, up to 377.3 ps, on
``mat_data[238]``), 88 to 121 um on M3 (two of them run on M4 and M5 instead). Run G2 had three such inputs,
which the net ECO routed straight up M7 (``runs/top-closure.rst``). Run H's
net ECO list holds the 32 inputs over 285 ps and ``res_ready`` and
``vec_valid``, 34 nets with the hold ECO's 37.

The net ECO (``e5f7151``) routed the 71 nets in four rounds and 27 minutes.
Its rounds freed seven held nets and placed one blockage, and the last left no
marker on a rerouted net. All 32 stream inputs now run 89 to 96 um on M7, and
``res_ready`` and ``vec_valid`` about 90 um on M5. The marker repair had
nothing to do, a case its recipe had never met: it stopped after copying the
database, and now writes empty reports for the steps after it. ``make top-final`` then judged the
final database with its extraction:

.. code-block:: text

   final, func      setup SS         hold FF          hold TT    hold SS
   run H            -17.7 (TNS -45.2) -17.7 (TNS -32.1) +6.6       +6.0
   flow's SDC, SS   -43.9 (TNS -90.3)

   setup, SS
   vec_valid -> u_vec_unit.entry[3].u_entry_gate.u_icg      -17.7
   res_ready -> u_port3.u_drain_slice.u_skid_gate.u_icg      -9.4
   u_part3 -> scan_out[25]                                   -9.0
   res_ready -> u_port0.u_drain_slice.u_skid_gate.u_icg      -8.5
   hold, FF
   scan_in[65] -> part_vec_data[287] (SI)                   -17.7
   -> u_port5.u_drain_slice.skid_data[70] (SI)               -9.5
   -> u_regfile.nonzeros[29] (SI)                            -4.8

No slew limit is broken at SS any more. ``vec_valid``'s port net still costs
84.0 ps to its first buffer (30.8 fF, 135.7 ps of slew), so M5 gained it
nothing. ``scan_out[25]`` leaves ``u_part3`` through RVT buffers of 99 to 141
ps each. The hold misses are scan inputs whose three hold buffers held them at
the routed hold ECO, which judged them on the route stage's extraction.

Run H is therefore not closed. Its stages are those of the scripts of
``413458a``, which have not been run again from an empty folder to check that
they give the same databases. What is left for the next run:

- The stream and control inputs leave the pins on M2 and M3 at global route.
  The net ECO fixes slew after the fact but changes their timing after the
  setup and hold ECOs have judged it. Keeping these nets on M7 from global
  route on lets every repair see their real wires.
- A timing pass after the net ECO, or the net ECO before the setup and hold
  ECOs, so that the last repairs judge the final wires.

Sign-off of run H (``signoff run signoff/spmv_top.toml -j 12``, not recorded,
29 minutes) failed setup and the record check and passed the other 28 checks:

.. code-block:: text

   FAIL  slack        50 of 54 items passed
         fail setup/func/SS: -0.013532 ns (at least 0), vec_valid to u_vec_unit.entry[3].u_entry_gate.u_icg/ENA; 3 of 14147 endpoints miss
         fail output_setup/func/SS: -0.013146 ns (at least 0), u_part3/scan_out[1] to scan_out[25]; 1 of 420 endpoints miss
   FAIL  record       25 of 26 items passed
         fail excepted_endpoints: 876, recorded as 780 (within 0.02)

Sign-off read hold as met in every mode (+21.2 ps at FF, +33.1 at TT, +49.7
at SS, the same in every mode). The three scan-input misses of the flow's
check are therefore not sign-off misses: sign-off's ``func`` holds ``scan_en``
at 0, and its ``shift`` mode, which times those paths, read no hold below
+21.2 ps. The project's
layout checks passed on run H (scan shift and four-state reset at both levels,
Vt mix, utilization, channels, power ratios, SRAM enables, idle check and the
drop at 1.25 times full load, 32 minutes). Flat timing was not run.

Run I
-----

Run I is the top of ``ebb3a18``'s RTL, which adds the TAP's falling-edge update
to run H's, built from synthesis on the same partition with the scripts of
``0418042``. Against run H, those scripts remove the repeaters that the repair
at global route strings along the channel on ``vec_valid`` and ``res_ready``
(a stage after the hold ECO, so that the net ECO routes each pin straight to its
input buffer), take the setup ECO's margin in the STA's units (the ECO had only
ever reached paths below 0 ps), and swap thresholds once more after the net
ECO, where a clock gate at a failing endpoint is swapped too. Before the run
the last two changes were tried on copies of run H's databases: the last swaps
alone took the flow's ``func`` setup at SS from -17.7 to -4.0 ps, and the port
ECO with a net ECO of the two nets and the last swaps to +14.4 ps.

.. code-block:: text

   stage                  run I                                      run H
   synthesis to tree      11 min                                      8 min
   global route           99 min, 41,134 cells, 5,671 um2             82 min, 39,524 cells, 5,540 um2
                          setup SS -10.7 (vec_valid, entry[0] gate)   -40.0
                          hold FF +14.2, TT +10.0, SS +20.0           +15.0 / +21.7 / +11.7
   detailed route         57 min, clean                               63 min, clean
   setup ECO              414 swaps, -52.3 to +10.7                   304 swaps, -83.4 to -30.8
   port register ECO      17 swaps, 88 to 0 outside the window        23 swaps
   hold ECO               9 leaf swaps, no buffer                     6 leaf swaps, 19 buffers
   port ECO               vec_valid: 2 repeaters removed              (none)
   net ECO                34 nets, 2 rounds, no marker left           71 nets, 4 rounds
   last swaps             23 swaps, +0.5 to +10.1                     (none)
   final, func SS setup   +10.1 ps                                    -17.7 ps
   final, func hold       FF -1.0 (one scan input), TT +7.4, SS +21.9  FF -17.7, TT +6.6, SS +6.0
   after the swap stage   setup SS +10.1, hold FF +0.4, TT +11.1, SS +21.9

The net ECO list is run H's (the 32 stream inputs over 285 ps of slew at SS
after run H's detailed route, ``res_ready`` and ``vec_valid``). It was not
drawn again from run I's route. ``vec_valid`` now runs 90 um on M7 and 44 um on
M6 from its pin to its input buffer, and ``res_ready`` 100 um on M7. No path
from either reaches the 30 worst of the final check. The worst setup paths left
run from the vector readers into the partitions' element registers. The hold
miss of the final check is a scan input (``status_ready[2]``) in the flow's
``func`` mode, which does not hold ``scan_en`` at 0.

The first sign-off of run I (``-j 10 --record``, 33 minutes) passed 26 checks
and failed three:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst place9088/A 0.3523 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed
         fail hold/func/FF: -0.000967 ns (at least 0), u_config_centre.columns_in[1]$_SDFFE_PN0P_/QN to status_ready[2]$_SDFF_PN0_/SI
   FAIL  levels       0 of 1 items passed
         fail spmv_partition: build/signoff/spmv_partition/report.json says PASS, but changed since: rtl/spmv_tap.v

``place9088/A`` ends a 126 um net along the spine from ``place9089``, an RVT
BUFx3. The hold miss is a scan stitch from an ``aclk`` register to a ``clk``
register, which the routed hold ECO leaves out because it reads the three
corners in one session, where the divided clock's latency is mixed. The
partition's sign-off was run again on the current RTL and passed
(``SIGNOFF PASS spmv_partition: 29 passed``).

A stage before the final (``flow/top_swap_eco.tcl``, commit ``1d94608``) swaps
``place9089`` to SLVT (307.6 ps at ``place9088/A``, LVT would give 322.9 ps) and
puts one BUFx2 in front of ``status_ready[2]/SI``, whose two nets the net ECO's
passes route on a held copy in one round with no marker and no other wire
changed. A first try made the leaf above ``status_ready[2]`` faster instead
(``clkbuf_regs_0_clk`` to LVT, +1.3 ps there). That moved the register nearest
the mean ``clk`` arrival, which the SDC takes as the port budgets' reference,
25 ps earlier, and the final check then read -7.9 ps of setup on
``scan_out[31]`` and -3.8 ps of hold on ``nonzero_count[2]`` at SS. A clock
swap near the reference can therefore move every port budget, which a delay
buffer does not.

The partition's sign-off passed again on the current RTL (``SIGNOFF PASS
spmv_partition: 29 passed``, 15 minutes). A second sign-off of the top was
started while the partition's was still running. It passed every check but
levels, which found no passing report of the partition at its start, and it
counted the partitions with no power (11.1 mW in its figures). It is not kept.
Run after the partition's, with the swap stage in place (``-j 12 --record``, 36
minutes):

.. code-block:: text

   SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS  +10.1 ps  u_vec_unit.reader[3].u_reader.pair[0] to element_data[238]
   hold/func/FF   +0.17 ps  mat_valid[1] to nonzero_count[2] (TT +5.6, SS +15.1, the same in shift and bist)
   port registers 44.1 ps from the mean at SS (at most 55.6), none over in 3,454
   drop           VDD 1.25%, VSS 1.22% at the workload's power

Every layout check of the project passed on run I (scan shift and four-state
reset at both levels, Vt mix with 0.6% SLVT at the top, utilization, channels,
power ratios of 3.9% idle and 26.4% partial, SRAM enables, idle check, and the
drop at 1.25 times full load of VDD 1.67% and VSS 2.21% at 370.1 mW), and
``make views`` wrote both levels' views with the pin order of both abstracts
checked, all on the final database after the swap stage. Flat timing (``make
flat-timing``, on the sign-off run's parasitics) passed all nine sessions:

.. code-block:: text

   mode   corner result    setup     hold     into   out of     into   out of
   func   SS     pass        7.1     15.1    155.5      7.1     79.9     56.1
   func   TT     pass      188.5      5.6    439.9    188.5     33.9     36.5
   func   FF     pass      270.6      0.2    593.9    293.8     10.8     26.2
   flat-timing: every session passed

Bist reads the same as func at every corner, and shift the same hold with more setup.

Clean rebuild
-------------

``make signoff`` was run in a clean clone of ``48bec1f`` with an empty
``build/``, at nice level 5 beside lighter work. It ended after 254 minutes
with ``make exit 0`` and every verdict passing:

.. code-block:: text

   0 SIGNOFF PASS spmv_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 SIGNOFF PASS spmv_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   0 flat-timing
   0 scan-shift-partition, scan-shift-top, xcheck-partition, xcheck-top, vt-mix, utilization,
     channels, power-ratio, sram-enables, idle-check, ir-full-load

The lock check does not apply outside the project's folder. Each result was
compared by SHA-256 with the step-by-step build of run I and the partition of
``4b81460``.

.. list-table::
   :header-rows: 1

   * - stage
     - ran
     - against the step-by-step build
   * - partition, synthesis to views
     - 14:37 to 15:16
     - synthesis and final netlists, final database and DEF, abstract and the three Liberty views equal, the SPEF and GDS equal once their header dates are cleared
   * - partition sign-off, beside the top's build
     - from 15:16
     - ``SIGNOFF PASS spmv_partition: 28 passed``
   * - top, synthesis to clock tree
     - 15:16 to 15:27
     - synthesis netlist and the floorplan, grid, placement and clock-tree databases equal
   * - top, global route with its hold passes
     - 15:27 to 16:56
     - every global-route database equal
   * - top, detailed route
     - 16:56 to 17:52
     - equal, clean
   * - top, ECO stages to the final GDS
     - 17:52 to 18:14
     - every ECO database, the final database, DEF and netlist equal, the SPEF and GDS equal once their header dates are cleared
   * - top sign-off, layout checks and flat timing
     - 18:14 to 18:54
     - every verdict passing; the top's sign-off figures, the flat timing table and the drop at 1.25 times full load equal those of run I (setup +10.1 ps, hold +0.17 ps, 191.9 mW)

