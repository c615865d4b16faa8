Releases
========

Release 1.1
-----------

Release 1.1 is built from the partition of commit ``4b81460`` and the top of run G7, which
is run G6 with the supply mesh drawn again for the five-row bump map (``make top-final``
with the scripts of ``e38f859``, run record Top on the passing partition, section Run G7).
It is the first release with every project check passing, the drop at 1.25 times full
load included. As for release 1.0, the layouts were built step by step in one build
folder, and no clean ``make signoff`` rebuilt them.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - minutes
     - result
   * - mesh stage, final stage and GDS
     - ``make top-final`` (stages ``eco_bump.odb`` to ``final.gds``)
     - 5
     - flow's check: setup +1.0 ps at SS, hold +4.3 ps at FF
   * - top sign-off, recorded
     - ``signoff run signoff/spmv_top.toml -j 8 --record``
     - 87
     - ``SIGNOFF PASS spmv_top: 29 passed``
   * - project layout checks
     - ``make build/signoff_run/layout.status``, beside the top's sign-off
     - 57
     - every check passes, ``ir-full-load`` at 1.71% and 2.21%
   * - flat timing
     - ``make -j 3 flat-timing FLAT_THREADS=1``, on the sign-off run's parasitics
     - 21
     - every mode and corner passes
   * - hand-off views
     - ``make views``, beside flat timing
     - 17
     - every view written, pin order of both abstracts matches
   * - top sign-off, release bars
     - ``signoff run signoff/spmv_top.toml --release -j 8 --out build/signoff/spmv_top_release``
     - 106
     - ``SIGNOFF PASS spmv_top: 30 passed``
   * - partition sign-off, release bars
     - ``signoff run signoff/spmv_partition.toml --release -j 4 --out build/signoff/spmv_partition_release``, beside it
     - 55
     - ``SIGNOFF PASS spmv_partition: 29 passed``

From the mesh stage to the top's release verdict the release took 207 minutes. The
project checks are those of release 1.0 with run G7's figures: scan shift 8 and 72
chains, four-state reset, Vt mix (SLVT 0.6% of the top's cells), utilization (55.8%),
channels (9.99 um), power ratios (idle 3.9%, partial load 26.3%), SRAM enables and the
idle check pass, and the drop at 1.25 times full load is 1.71% on VDD and 2.21% on VSS
(estimate, 369.8 mW). What stays open is in ``signoff/pending`` (the five mutant
survivors) and in the README.

Release 1.0
-----------

Release 1.0 is built from the partition of commit ``4b81460`` and the top of run G6, whose
layout ``make top-final`` built with the scripts of commit ``355a34d`` (run record Top on
the passing partition, section Run G6). The release run is the last stretch of that build:
the top's marker repair and final stage, both sign-off runs, the project's own checks and
the hand-off views. The partition's layout and the top's stages up to the net ECO were
built in earlier runs and were not rebuilt for the release, so this is not a clean
``make signoff``.

Stages and wall times
~~~~~~~~~~~~~~~~~~~~~

Times are wall clock on the project's 15-core machine, with the stages side by side as
listed.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - minutes
     - result
   * - marker repair, six rounds
     - ``make top-final`` (stage ``eco_fix.odb``, 12 threads)
     - 75
     - 0 markers left
   * - final stage and GDS
     - ``make top-final``
     - 6
     - flow's check: setup +0.6 ps at SS, hold +4.3 ps at FF
   * - partition sign-off, release bars
     - ``signoff run signoff/spmv_partition.toml --release -j 4``, beside the marker repair
     - 49
     - ``SIGNOFF PASS spmv_partition: 29 passed``
   * - top sign-off, recorded
     - ``signoff run signoff/spmv_top.toml -j 8 --record``
     - 88
     - ``SIGNOFF PASS spmv_top: 29 passed``
   * - project layout checks
     - ``make build/signoff_run/layout.status``, beside the top's sign-off
     - 57
     - every check passes but ``ir-full-load``
   * - flat timing
     - ``make -j 3 flat-timing FLAT_THREADS=1``, on the sign-off run's parasitics
     - 25
     - every mode and corner passes
   * - hand-off views
     - ``make views``
     - 18
     - every view written, pin order of both abstracts matches
   * - top sign-off, release bars
     - ``signoff run signoff/spmv_top.toml --release -j 8 --out build/signoff/spmv_top_release``
     - 87
     - ``SIGNOFF PASS spmv_top: 30 passed``

The release bars need the record of the same layout, so the top's release run followed
its recorded run. From the start of the marker repair to the top's release verdict the
release run took 258 minutes, about four and a quarter hours.

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result on run G6 and the partition of ``4b81460``
   * - ``make scan-shift-partition``, ``make scan-shift-top``
     - pass, 8 and 72 chains shifted their traced lengths
   * - ``make xcheck-partition``, ``make xcheck-top``
     - pass, no unknown control output after reset
   * - ``make vt-mix``
     - pass, SLVT 0.6% of the top's cells (limit 32%)
   * - ``make utilization``
     - pass, 55.8% of the partition's core (56% within 3 points)
   * - ``make channels``
     - pass, 9.99 um between partitions, 4.68 um at the south and north edges
   * - ``make power-ratio``
     - pass, idle 3.9% and partial load 26.3% of full load (limits 15% and 40%)
   * - ``make sram-enables``
     - pass in the workload, idle and partial runs
   * - ``make idle-check``
     - pass, every run of the bench with the idle checks bound in
   * - ``make ir-full-load``
     - fail, VDD 3.261% and VSS 3.762% against 3.0% at 369.8 mW (estimate)
   * - ``make flat-timing``
     - pass, setup +0.6 ps at SS, hold +4.3 ps at FF, +5.6 ps on paths out of the partitions

What is missed
~~~~~~~~~~~~~~

The static drop at 1.25 times full load misses its 3% on both rails, and it is listed in
``signoff/pending`` with its two recorded attempts. Five mutants of sign-off's draw
survive (``signoff/pending``). The port registers of ``clk`` pass by 0.39 ps at SS. No
single ``make signoff`` from a clean checkout has rebuilt both levels, and rounds 6 to 8
of run G5's net ECO, whose result the marker repair started from, were run by hand with
the stage's passes.

Partition rebuilt from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``977017b`` with an empty ``build/`` ran ``make part-final`` in 84
minutes (at lower priority, beside the top's release run). Its synthesis netlist, final
netlist and final DEF are byte for byte those of the signed-off partition, and its SPEF
differs only in the date line. The top was not rebuilt this way.

Clean rebuild
~~~~~~~~~~~~~

``make signoff`` rebuilt both levels from an empty ``build/`` in a clean clone, over two
working sessions. It was started at 10:35 on a clone of commit ``3efa0b4`` (run G6's flow,
without the second mesh stage), at the lowest priority beside the release runs above, and
the end of that session stopped it in the fourth round of the net ECO. At 17:12 the clone
was brought to commit ``19f485b``, whose flow is run G7's (``e38f859``, with only records
and ``signoff/pending`` changed since), and ``make signoff`` was run again in the same build
folder, at normal priority. It ended at 22:25 with ``make signoff: 313 min, make exit 0``
and every verdict passing. Since every stage is redone when the content of its inputs changes, the second run kept
the stages built before and started at the first mesh stage, whose settings had changed
with the second mesh stage. Each result was compared by SHA-256 with the step-by-step build
folder of run G7 and the partition of ``4b81460``.

.. list-table::
   :header-rows: 1

   * - stage
     - ran
     - against the step-by-step build
   * - partition, synthesis to views (``part-final``, ``part-views``)
     - 10:35 to 11:51
     - synthesis and final netlists, final DEF, abstract and the three Liberty views equal; the GDS equal once the dates in its library and structure headers are cleared
   * - partition sign-off, beside the top's build
     - 11:51 to 12:30, and again 17:12 to 17:53
     - ``SIGNOFF PASS spmv_partition: 28 passed`` both times
   * - top, synthesis to clock tree
     - 11:51 to 12:07
     - synthesis netlist and the floorplan, grid, placement and clock-tree databases equal
   * - top, global route with its hold passes
     - 12:08 to 13:31
     - every database of the stage equal
   * - top, detailed routing (12 threads)
     - 13:37 to 15:45
     - routed database equal
   * - top, threshold swap and port register ECOs
     - to 15:50
     - both databases equal
   * - top, hold ECO and the first mesh stage
     - to 15:58
     - both databases and the hold ECO's net list equal
   * - top, net ECO, rounds 1 to 3 (first session, stopped in round 4)
     - 15:59 to 17:00
     - router logs equal to run G5's but for run times; 32 rule-check markers after round 3, as in run G5
   * - top, first mesh stage again (second session)
     - 17:12 to 17:13
     - database equal
   * - top, net ECO, eight rounds from the start
     - 17:13 to 19:39 (146 min)
     - 10 markers left after round 8, as in run G5; database equal to run G5's, whose rounds 6 to 8 had been run by hand with the stage's passes
   * - top, marker repair, six rounds
     - 19:39 to 20:40 (61 min)
     - 0 markers; database equal
   * - top, second mesh stage, final stage and GDS
     - 20:40 to 20:46
     - mesh and final databases, final netlist and DEF equal; the GDS equal once its header dates are cleared
   * - top sign-off, and the project's layout checks beside it
     - 20:47 to 22:10 (83 min); layout checks 20:47 to 21:43
     - ``SIGNOFF PASS spmv_top: 29 passed`` (setup +0.962 ps, hold +4.325 ps); every layout check passes, the drop at 1.25 times full load at 1.707% (VDD) and 2.206% (VSS) as on run G7
   * - flat timing
     - 22:10 to 22:26
     - every mode and corner passes: setup +1.0 ps at SS, hold +4.3 ps at FF, +5.7 ps on paths out of the partitions

The second run's summary (``build/signoff_run/summary.txt``):

.. code-block:: text

   make signoff: 313 min, make exit 0
   0 flat-timing
   0 scan-shift-partition
   0 scan-shift-top
   0 xcheck-partition
   0 xcheck-top
   0 vt-mix
   0 utilization
   0 channels
   0 power-ratio
   0 sram-enables
   0 idle-check
   0 ir-full-load
   0 SIGNOFF PASS spmv_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   0 SIGNOFF PASS spmv_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Outside the project's folder, sign-off finds no locked limits to compare, so the lock check
did not apply in the clone (``N/A lock``, since no lock folder lies beside it); otherwise both
levels ran the checks of the recorded runs. The clone's ``signoff/`` folder is the same as
the project's at ``19f485b``, and there ``signoff run signoff/LEVEL.toml --only lock``
passed at both levels.

Wall time. Summed over the stages on the critical path, a single uninterrupted ``make
signoff`` on this flow would take 10 h 28 min: the partition (76 min at the lowest priority,
about 55 at normal), the top's synthesis to clock tree (16), global route (83), detailed
routing (128), the ECOs up to the first mesh stage (13), the net ECO (146), the marker
repair (61), the final stage (6), the top's sign-off (83) and flat timing (16).
That is more than a working session, so this rebuild does not meet the aim that ``make
signoff`` finish well within one, and the item stays open.

Toward a ``make signoff`` within a session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third of that time is the net ECO and the marker repair, which route again the nets of the
hold ECO's delay buffers (347 nets on run G's route) while every other wire stays. The buffers are
needed because hold at FF changes between global and detailed route. ``make hold-loss``
(``scripts/hold_loss.tcl`` and ``scripts/hold_loss.py``) times every register data pin of the
top in ``func``, on run G's global-route database with its global routes and on its routed
database with its extraction, one corner a session:

.. code-block:: text

   FF: 13067 register data pins timed for hold in both
     hold change, late minus early (ps): 1st percentile -15.3, 5th -10.7, median -0.2, worst -31.1 (u_vec_unit.entry[3].beat[139]$_DFF_P_/D)
     late hold under 0 ps: 37, under 5 ps: 189
     early margin 10 ps: 4 pins under it early, 34 pins at or above it early miss hold late
     early margin 15 ps: 1119 pins under it early, 0 pins at or above it early miss hold late
     early margin 20 ps: 2911 pins under it early, 0 pins at or above it early miss hold late
   SS: 13067 register data pins timed for hold in both
     hold change, late minus early (ps): 1st percentile -23.9, 5th -16.4, median -0.5, worst -61.2 (u_tap.done_sync_stage[4].u_done_sync.stage2$_DFF_P_/D)
     late hold under 0 ps: 1, under 5 ps: 1

The global-route stage repairs hold at FF to 10 ps. On run G, a 15 ps margin would have
left no pin under 0 ps at FF after detailed routing, and it would have taken 1,119 pins
under the margin at global route: 744 SI pins, whose setup slack at SS is at least 758 ps
in ``func``, and 375 D pins. The routed hold ECO also holds paths out of the partitions to
14 ps more than the others, for the gap between the partition's timing model and flat
timing, and that margin would have to move to global route as well.

Two trials started from run G's clock-tree database in a separate build folder, with the
stage's scripts changed by hand (not committed), at the lowest priority beside the clean
rebuild. Both were stopped:

- Global-route adjustments of 0.5 on M2 and 0.4 on M3 (0.25 before). The aim was the
  detailed router's first pass, which on run G (and again in the clean rebuild) left 16,807 violations, most of them on M2
  (5,802 end-of-line keep-out, 1,608 shorts), and took 54 of its 128 minutes. The global
  router still had overflow in its 27th of 30 extra iterations, where run G's was clean
  after 7, so M2 is crowded locally, at the pins, and a smaller capacity everywhere does
  not serve.
- The global-route stage's hold repair at FF with a 20 ps margin and the partitions' arcs
  derated to 0.90 early (0.95 elsewhere). It found 6,231 endpoints under the margin (run
  G: 2,808), the worst at -44.7 ps and -24.3 ns in all counting the margin, and ran 84
  minutes without reporting one iteration. One margin for every endpoint is too coarse.

Neither trial reached detailed routing, so neither says how long the net ECO would take.

Three more trials went at the net ECO itself, on the inputs of its first round in the clean
rebuild (run G7's routed top, 350 nets), by hand in a separate build folder at the route
stages' 12 threads. None is in the flow:

- The held copy cut to the named nets' area: tiles of 1 um within 3 um of a named net's
  pins or wires (14.7% of the top), with every other held and supply wire left out (613,262
  of them) and M2 to M7 blocked elsewhere (98 rectangles a layer). The router's iteration 0
  took 5 min 11 s (53 cpu-minutes) against 3 min 59 s (37.5) with the whole top held. Its
  shape index for M1 and V1, which the supply rails and their via rows fill along every row,
  went only from 0.95 and 2.34 million shapes to 0.89 and 2.27 million, so the held wires
  are not what the router's passes over the whole top spend their time on. Stopped in
  iteration 1.
- The held nets beside the named ones kept as regular nets with their wires, so that the
  router would check corner spacing against them and could move them: every signal net
  with an M2 or M3 wire within 0.5 um of a named net's box, 10,109 nets. The router routed
  them all again in iteration 0 (1,216 violations at 60% of it after 9 minutes, 15.8 GB).
  Stopped.
- The route pass stopped after iteration 6 instead of 11. In the clean rebuild every route
  of the net ECO and of the marker repair either ended clean by iteration 6 or kept the
  same count of violations from there to the end. The first round's detailed route took
  19 min 16 s against 21 min 57 s, but it freed a different set of held nets (6 of 10 the
  same), since the last iterations move the violations without changing their count. The
  stage would no longer rebuild run G7's layout, for about 3 minutes a failing round.
  Stopped after round 1.

Before the routed hold ECO on run G's route (after the port register ECO), 250 endpoints
are under its 5 ps at FF, 89 of them on paths out of the partitions (with the 14 ps
margin taken off) and 161 on paths from the top's own registers. ``make hold-loss`` puts
59 register pins that had at least 15 ps at global route under 5 ps after detailed
routing, and 1 pin that had at least 20 ps.

What did shorten the run is on the sign-off side, with no layout changed. ``make signoff``
now runs the top's sign-off at 12 jobs (8 before) and flat timing's nine sessions together
(three before; a session takes 4.0 GB at most, measured on ``func`` at SS). On run G7's
final layout, in the main build folder at ``5287f13`` with these two settings
(``make -j 3 -o build/signoff_run/partition.status signoff-all``, so that the partition's
sign-off, which runs beside the top's layout stages, was not run again):

.. code-block:: text

   top sign-off    00:52:25 - 02:05:58  73.5 min (clean rebuild: 83 min)  SIGNOFF PASS spmv_top: 30 passed
                   rule deck done at 4394 s (clean rebuild: 5036 s)
   layout checks   beside it, every one passing (their benches partly built already: 17 min, against 56)
   flat timing     02:06:02 - 02:13:05   7.0 min (clean rebuild: 16 min), every session passing with the
                   same figures as the clean rebuild's
   make            exit 0 after 80 min (clean rebuild, the same part: 99 min)

A global-route trial (the hold repair at FF with a 20 ps margin, from run G's clock-tree
database) ran beside it at the lowest priority, so the top's sign-off did not have the
machine to itself. The stages now add up to about 10 h 10 min.

A third global-route trial started from run G's clock-tree database (its tree stage, run
again because the hold script changed, gave the same database byte for byte) and raised
the hold repair's margin at FF from 10 to 20 ps at global route alone, with no derate
(``flow/top_hold.tcl`` changed by hand in a separate build folder, at the lowest
priority). The first hold pass found 5,814 endpoints under the margin (run G: 2,808) and
took 89 minutes (41), its first half beside the top's sign-off above. The stage ended
without overflow, with 44,189 cells against run G's 39,804 at the same point and 319 um2
more cell area (+5.7%). Its own checks at global route:

.. code-block:: text

   global route    hold FF   hold TT   hold SS   setup SS func   setup SS, flow's SDC
   trial           +20.0     +21.9     +22.3     -20.6           -53.2 (TNS -554.3)
   run G            +5.0     +13.5     +17.4     -35.6           -44.5 (TNS -206.0)

Its detailed route (``make build/spmv_top/eco_hold.odb`` in that folder, at the lowest
priority on an otherwise idle machine) ended clean after 2 h 18 min (run G: 2 h 8 min),
from 16,921 violations after the first pass (16,807). The setup ECO then made 111
threshold swaps for +1.8 ps at SS, and the routed hold ECO found no endpoint under its
2 ps trigger at SS, TT or FF, paths out of the partitions held to their 14 ps more
included, so it made no leaf swap and placed no buffer (run G7 on run G's route: 89 endpoints, 174 buffers,
347 nets for the net ECO). The net ECO would then route only the three stream inputs.
The stages after the hold ECO and sign-off were not run on it.
