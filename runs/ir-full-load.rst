Static drop at 1.25 times full load
===================================

The check passes on run G7 and the partition of ``4b81460``, with 1.71% on VDD and 2.21% on
VSS against 3% (section Run G7). It failed on runs E to G6. Three attempts led there: the
mesh geometry study, the mesh ECO of run G4, and on run G7 the partitions' load moved to
their vias in the check together with the five-row bump map and wider straps in the layout.

``make ir-full-load`` was first run on copies of the final databases, parasitics and
abstract of run E's top (the route of ``13f5588`` rebuilt through the ECO stage of
``1e2083a``, see ``top-closure``) and of the partition of ``7015570``, with the
workload activity that ``make power-ratio`` wrote for those netlists. The method is the
specification's (Power, Drop at 1.25 times full load). The check failed on both rails.

Power
-----

The SRAM enables are high in 47.3 to 48.4% of the workload's cycles, so ``r`` is 2.07
to 2.11. Standard cells rise from 14.4 mW per partition and 11.5 mW in the top in the
workload (``make power-ratio``) to the figures below. SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells at full load (mW)
     - SRAMs (mW)
     - at 1.25 times (mW)
   * - each partition copy
     - 23.16 to 23.28
     - 10.0
     - 41.46 to 41.60
   * - top's own cells
     - 26.62
     -
     - 33.28
   * - block
     - 212.3
     - 80.0
     - 365.4

Drop
----

.. code-block:: text

   VDD worst u_part2: 22.458 mV at the top's pins and 4.666 mV inside, total 27.124 mV (3.875%); the top's own worst 22.458 mV (3.208%)
   VSS worst u_part1: 27.769 mV at the top's pins and 8.222 mV inside, total 35.991 mV (5.142%); the top's own worst 27.769 mV (3.967%)
   FAIL VDD drops 3.875% of the supply, over 3.0%
   FAIL VSS drops 5.142% of the supply, over 3.0%
   ir_full_load: FAIL

The top's drop at the pins ranges over the copies from 6.4 to 22.5 mV on VDD and 19.0 to
27.8 mV on VSS, worst in the south row. Inside a copy, VDD drops 4.6 to 4.8 mV and VSS
8.2 to 8.5 mV. The partition's worst VSS nodes lie in its north rows, about 3 um above
its last M6 pair, among the port and hold buffers (``hold6657`` at 55.3, 85.1 um). The
worst VDD node is the clock buffer of bank 1's SRAM (52.7, 31.9 um).

Each VSS pad has two M9 straps under it, against three under most VDD pads, and the
top's VSS drop is a quarter above its VDD drop. A separate session fed the top along
every M9 strap, as sign-off's ``ir`` does for want of bump sources in its configuration.
The same loads then drop 11.2 mV (1.60%) on VDD, half the figure at the bumps, and close
to sign-off's 0.87% at 190.6 mW scaled to 365 mW (1.67%). Scaled linearly to the
workload's own activity with the SRAMs at 2.5 mW (258.5 mW at 1.25 times), the totals
would be about 2.8% on VDD and 3.7% on VSS (estimate, not run), so VSS misses without
the ratio too. No grid change was made.

The M8 and M9 resistance
------------------------

The first runs passed. The grid sessions read no Liberty, so that the solver takes only
the given instance powers, and ``set_layer_rc -layer M8 -resistance 0.01`` was read in
OpenSTA's default units, 0.01 ohm/m, leaving the mesh without resistance. The solution
showed it: about 15,000 cell pins sat above the supply, and with only the westmost bump
column left the worst VDD drop fell from 10.5 to 8.2 mV instead of rising. The sheet
resistance of M8 and M9 is now set on the layers (0.4 ohm a square).

.. list-table::
   :header-rows: 1

   * - figure
     - M8 and M9 at 0.01 ohm/m
     - at 0.4 ohm a square
   * - VDD, top at the worst copy's pins (mV)
     - 10.49
     - 22.46
   * - VSS, top at the worst copy's pins (mV)
     - 10.21
     - 27.77
   * - VDD total (%)
     - 2.17
     - 3.88
   * - VSS total (%)
     - 2.65
     - 5.14

Mesh geometry
-------------

The grid stage's own estimate (``flow/top_pdn.tcl``: 30 mW a partition and 20 mW in the
spine, 260 mW in all, fed at the bumps) was repeated on the floorplan of commit
``b28b0b8`` with the M8 and M9 straps varied within the deck's rules. Straps are at most
2 um wide, and wide straps need 1 um of space (M8.W.5, M8.S.8 and the same on M9). At
8.5 strap pairs per bump pitch the pattern shifts by half a pair between a VDD and a VSS
bump, so that both rails get three straps under a pad.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - pairs per 50 um
     - VDD (mV)
     - VSS (mV)
   * - 1.6 um (the flow's)
     - 8
     - 16.1
     - 19.9
   * - 1.6 um
     - 8.5
     - 17.5
     - 17.1
   * - 2.0 um
     - 8
     - 14.1
     - 16.8
   * - 2.0 um
     - 7.5
     - 16.5
     - 16.3

The best arrangement takes the worse rail from 19.9 to 16.3 mV, 18% less. Scaled to
365 mW, the top alone would still drop about 23 mV (3.3%), against a share of 1.8%, so
strap geometry alone cannot meet the target. The grid was not changed, and the top of
this session was built on the flow's grid.

Run G4
------

Run G4 (layout of ``890949b``) takes run G's route through a stage that draws the M8 and
M9 mesh again with nine strap pairs per bump pitch, so that every pad has exactly three
straps of its own rail under it (198 feed points a rail, against 192 and 132). ``make
ir-full-load`` in ``make build/signoff_run/layout.status`` on run G4 and the partition of
``4b81460``, at the same 369.8 mW:

.. code-block:: text

   VDD worst u_part6: 17.849 mV at the top's pins and 4.977 mV inside, total 22.826 mV (3.261%); the top's own worst 17.849 mV (2.550%)
   VSS worst u_part1: 18.662 mV at the top's pins and 7.670 mV inside, total 26.332 mV (3.762%); the top's own worst 18.662 mV (2.666%)
   ir_full_load: FAIL

Sign-off's drop at the workload's power fell to 1.37% and 1.44% (2.14% on VSS before).
The top's own share at 1.25 times full load is still above 2.4%, and a partition's VSS
drop (1.10%) is above its 0.6% share, so both levels need a denser grid or the full-load
power must fall.

Run G7: the partitions' load at their vias, and the bump map
------------------------------------------------------------

The top's solve took each partition copy as one instance, and the solver joins an
instance's supply pin at the middle of each of its M6 pin shapes. A copy's current then
ran along its pins to those points, through the few M6-M7 vias beside them. A separate
session showed it on run G6: with the M8 and M9 resistance cut to a hundredth, so that the
mesh no longer counts, the copies still read 2.2 to 8.4 mV at their pins, and the figure
changed from copy to copy with the place of the M7 straps over the pins' middles. With the
same copy's power spread in equal parts over small loads on its vias, they read 0.2 to
0.9 mV.

.. list-table::
   :header-rows: 1

   * - M8 and M9 at a hundredth of their resistance, run G6
     - VDD at a copy (mV)
     - VSS at a copy (mV)
   * - each copy one instance
     - 2.15 to 8.39
     - 4.17 to 8.21
   * - each copy's power on its vias, equal parts
     - 0.23 to 0.92
     - 0.22 to 0.49

The check now replaces each copy's supply pins in a copy of the top's database by one
load on the M7 strap over each of its vias (``scripts/ir_top_loads.tcl``). Each cell of
the copy draws its power from the nearest via of its rail, and each SRAM from the vias
over it in equal parts (``scripts/ir_via_loads.py``), with the instance powers of the
partition's own solve. The top's figure for a copy is its worst via, and the total adds
the copy's worst drop inside, wherever the two lie. On run G6 the check then read:

.. code-block:: text

   VDD worst u_part7: 10.681 mV at the top's vias and 5.201 mV inside, total 15.882 mV (2.269%); the top's own worst 12.260 mV (1.751%)
   VSS worst u_part0: 13.131 mV at the top's vias and 7.900 mV inside, total 21.031 mV (3.004%); the top's own worst 13.131 mV (1.876%)
   ir_full_load: FAIL

VSS still missed by 0.03 mV, at the worst via of ``u_part0`` in the south-west corner.
Two changes to the mesh were tried on copies of run G6's final database, each drawn by
the mesh stage's script and solved by the corrected check:

.. list-table::
   :header-rows: 1

   * - mesh
     - bumps
     - VDD
     - VSS
   * - 1.6 um straps, four bump rows from 35 um (run G6)
     - 44
     - 2.269%
     - 3.004%
   * - 1.76 um straps, four rows from 35 um
     - 44
     - 2.257%
     - 2.806%
   * - 1.76 um straps, five rows from 10 um
     - 55
     - 1.666%
     - 2.206%

Straps of 1.76 um are the widest that keep the deck's 1 um between long M8 or M9 edges
(M8.S.8, M9.S.8) at nine pairs per bump pitch. The 220 um die holds five rows of the
50 um grid when the first lies between 8 and 12 um, so that every 16 um pad stays on the
die, and rows from 10 um give 55 bumps against 44 (28 VDD and 27 VSS). With the
alternation and 11 columns, every orientation of the block then maps each site onto one of
its own rail.

Run G7 is run G6 with one stage more, ``bump_eco`` (``eco_bump.odb``), which draws the mesh
again on the repaired database with both changes and writes the bumps' feed points. The
script stops if anything below the mesh changes, so no signal wire moves. The first mesh
stage stays where it was, since the net ECO's database was built on it. Its script now
takes the first bump row and the strap width from make, and, rerun with the old values, it
wrote a database identical byte for byte to run G6's. A special wire that the second
drawing left empty was written to DEF as an empty ``ROUTED`` statement, which the GDS step
could not read, so the script now removes empty special wires.

``make build/signoff_run/layout.status`` on run G7 and the partition of ``4b81460``, at the
same 369.8 mW, passed every layout check, the drop at 1.25 times full load included:

.. code-block:: text

   VDD worst u_part3: 6.277 mV at the top's vias and 5.384 mV inside, total 11.661 mV (1.666%); the top's own worst 11.947 mV (1.707%)
   VSS worst u_part0: 7.540 mV at the top's vias and 7.900 mV inside, total 15.440 mV (2.206%); the top's own worst 10.382 mV (1.483%)
   ir_full_load: PASS

On VDD the worst point is one of the spine's own cells (1.71%). The top's worst via lies
between 5.3 and 7.5 mV for every copy, within its 2.25% share at 1.25 times full load
(15.75 mV). Each copy still drops 7.7 to 7.9 mV on VSS inside (1.10 to 1.13%), above its
0.75% share, at its north rows beyond the last M6 pair. The total stays under 3% because
the top uses less than its share.

.. list-table::
   :header-rows: 1

   * - figure
     - run G6, one load a copy
     - run G6, loads at the vias
     - run G7
   * - VDD, top at the worst copy (mV)
     - 17.849
     - 10.681
     - 6.277
   * - VSS, top at the worst copy (mV)
     - 18.662
     - 13.131
     - 7.540
   * - VDD total (%)
     - 3.261
     - 2.269
     - 1.707
   * - VSS total (%)
     - 3.762
     - 3.004
     - 2.206

Bad inputs
----------

``make ir-full-load-bad-input`` solves the top again with the bumps of the die's west half
alone (``tests/cases/ir_full_load_west_bumps.tcl``) and fails as it must. On run G7:

.. code-block:: text

   FAIL VDD drops 29.710% of the supply, over 3.0%
   FAIL VSS drops 28.669% of the supply, over 3.0%
   VDD: 11.661 mV on every bump, 207.969 mV on the west half
   VSS: 15.440 mV on every bump, 200.686 mV on the west half

On run E, before the loads moved to the vias, the same run read 35.0% and 40.4%.
``scripts/ir_via_loads.py`` was given two bad inputs by hand: a power file with one more
line for an instance that the partition does not hold ended in ``ir_via_loads: FAIL
instance no_such_cell has power but no outline``, and an empty feed file in ``FAIL no feed
via in .../u_part0_VSS.loc``, each with exit status 1. A drop table cut after four copies, given to ``scripts/ir_full_load.py`` by hand, ended
in ``ir_full_load: FAIL ... has no row for u_part4 VSS`` with exit status 1, and one value
set to ``nan`` ended in ``... is not a number``.

Run time
--------

On run E the whole check took 6 min 4 s from an empty output folder, while other builds
loaded the machine. On run G7 it took 22 minutes beside the top's sign-off run (eight
jobs) and a build at low priority, with the loads' database (about two minutes) between
the power and the top's two rails. The bad-input run took 2 min 1 s on the tables of run
E.

Not run
-------

The check on run G7 was run in the step-by-step build folder, not in one made by a clean
``make signoff``. The split of a copy's power over its vias takes each cell to its nearest
via, which is a model: the partition's own solve feeds it from every via at one voltage,
and the currents it draws through each via were not read back. The V6 cut between the
top's strap and the partition's pin counts at neither level. Current density is not judged.
