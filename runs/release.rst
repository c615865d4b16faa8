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

``make signoff`` was started at 10:35 on a clean clone of commit ``3efa0b4`` with an empty
``build/``, at the lowest priority beside the runs above. That commit's flow is run G6's,
without the second mesh stage, and its stages up to the marker repair are those of
``e38f859``. Its results were compared with the step-by-step build folder by SHA-256.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - against the step-by-step build
   * - partition, synthesis to views (``part-final``, ``part-views``)
     - 11:51
     - synthesis and final netlists, final DEF, abstract and the three Liberty views equal; the GDS equal once the dates in its library and structure headers are cleared
   * - partition sign-off, beside the top's build
     - 12:30
     - ``SIGNOFF PASS spmv_partition: 28 passed``, the lock check not applicable in a folder outside the project's
   * - top, synthesis to clock tree
     - 12:07
     - synthesis netlist and the floorplan, grid, placement and clock-tree databases equal
   * - top, global route with its hold passes
     - 13:31
     - every database of the stage equal
   * - top, detailed routing (12 threads, 2 h 8 min)
     - 15:45
     - routed database equal
   * - top, threshold swap and port register ECOs
     - 15:50
     - both databases equal
   * - top, hold ECO and the first mesh stage
     - 15:58
     - both databases and the hold ECO's net list equal

   * - top, net ECO, rounds 1 to 3 of eight at most
     - 16:53
     - router logs of the three rounds equal to run G5's but for run times, spliced database's report equal, and the same 32 rule-check markers after round 3

When this record was written the rebuild was in the fourth round of the net ECO, whose
rounds took 16 to 21 minutes here. The rest of the net ECO, the marker repair, the second
mesh stage and the top's sign-off had not run, so the rebuild is not complete and its wall
time is not known. Rounds 6 to 8 of run G5 were run by hand with the stage's passes, so
the rebuild's last rounds may differ from run G5's. The stages measured here took
5 h 23 min from an empty folder to the first mesh stage, at the lowest priority beside the
release runs.
