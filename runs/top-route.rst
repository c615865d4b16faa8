Top global route
================

The top's signals cross the south row of partitions on M7 alone, because the partitions
obstruct M1 to M6. Placement run 7 (``runs/top-place.rst``) left 13,250 of global-route
overflow there, all of it on M2 to M6 over the partitions, where those layers have no
capacity, while M7 stood at 8% use.

Cause
-----

OpenROAD's global router blocks the top layer of its range over a block whose
obstructions end one layer below it, on the grounds that nothing can reach that layer
there. With ``-signal M2-M7`` the partitions' M6 obstruction therefore took every M7
track over the partitions out of the router's model, and each stream bit was detoured
along the strip under the south row and up the channels on lower layers. The detailed
router has no such rule, and the real M7 is free over the partitions apart from the
supply straps.

The free M7 tracks per 10 um of die width, read from the router's grid after a global
route of three signal nets alone on run 7's placement:

.. code-block:: text

   range   row of gcells          free / total M7 tracks (three 10 um bins)
   M2-M7   under the south row    124/152  126/160  114/151
   M2-M7   over the south row       0/152    0/160    0/151
   M2-M7   spine                  124/152  126/160  114/151
   M2-M8   over the south row      50/160   42/151   46/151

Fix
---

Global routing now runs with M8 in its range and an adjustment of 1.0 on M8, so that M7
is no longer the end layer and keeps its tracks, while no signal is given M8
(``flow/top_groute.tcl``). Detailed routing stays on M2 to M7, and its stage fails if a
signal shape lands above M7. The router still halves M7 over the partitions for via
access (the last line above), so M7 gets no further adjustment, and M2 to M6 keep 0.25.

Neither the pins, the floorplan nor the placement needed a change for the overflow. The
channels, the spine and the pin groups route with room to spare once M7 counts.

.. list-table::
   :header-rows: 1

   * - placement
     - partition view
     - global route
     - overflow
     - wirelength (um)
     - WNS (ps)
     - TNS (ps)
     - runtime
   * - run 7
     - placed, as written
     - M2-M7, 0.25 on every layer
     - 13,250
     - 677,409
     - -44.1
     - -57.5
     - 4:01
   * - run 7
     - placed, as written
     - M2-M8, M8 closed
     - 0
     - 584,764
     - -30.0
     - -103.7
     - 1:30
   * - run 9
     - placed, clock tree path zeroed
     - M2-M8, M8 closed
     - 0
     - 594,665
     - -81.1
     - -464.4
     - 2:17

Usage after the fix on run 7's placement:

.. code-block:: text

   M5    911384    67642    7.42%    0 / 0 / 0
   M6    618908    68366   11.05%    0 / 0 / 0
   M7   1444783   212200   14.69%    0 / 0 / 0
   M8         0        0    0.00%    0 / 0 / 0

Timing figures are at SS on ideal clocks with global-route parasitics, before any repair.

Partition view
--------------

The partition's placed timing model carries a ``max_clock_tree_path`` of 3,942 ps (rise)
at SS, taken from the unbuffered clock net, while its arcs were written with an ideal
clock. OpenSTA subtracts that path from every clock-to-output arc, so every partition
output looked 3.7 ns early at the top, and placement neither saw nor repaired those
paths:

.. code-block:: text

   u_part3/scan_out[7] (spmv_partition)   -3705.9   as written, WNS +13.9
   u_part3/scan_out[7] (spmv_partition)     236.1   path zeroed, WNS -143.7 at scan_out[31]

Placed again with the path zeroed in a run-time copy of the views (run 9), the top
placement repaired them and closed at +4.1 ps (TNS 0, hold +34.2 ps ideal). A view from the routed partition, written with a
propagated clock, gives a true insertion delay.

Detailed route
--------------

``detailed_route`` no longer takes ``-bottom_routing_layer`` and ``-top_routing_layer``
and stops at once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``flow/top_route.tcl`` now sets the signal layers to M2 to M7 with ``set_routing_layers``
ahead of the router, which then reads the global route's guides from the database (none
lie on M8). A trial on run 9's tree, with four threads, reached 30% of the first
iteration in 29 minutes with 2,849 violations and was stopped there:

.. code-block:: text

   Completing 20% with 2277 violations.
       elapsed time = 00:20:01, memory = 10718.11 (MB).
   Completing 30% with 2849 violations.
       elapsed time = 00:29:13, memory = 10570.89 (MB).

At that rate the first iteration alone takes about 100 minutes at four threads.

Not run
-------

No detailed route has finished, so fill, extraction, the clock checks on extracted
parasitics and the GDS have not been run on a routed top.

On the partition's final views
------------------------------

The top was built again from synthesis with the register file's last RTL change, the top's
own scan chains (6,211 flops in chains 64 to 71, the TAP left out) and the routed
partition's views, whose SS model states 282.8 to 394.3 ps of clock insertion. Eight
threads were used.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - note
   * - clock tree
     - -30.5 (TNS -227.2)
     - +4.8 at FF, -151.4 at SS before the FF repair
     - partition pins lead the spine's mean by 404.3 ps (target 394.3)
   * - global route, before repair
     - -156.6 (TNS -2,868)
     - -64.9
     - overflow 0, 714,701 um
   * - global route, after repair
     - -65.0 (TNS -3,664)
     - -49.3 at SS
     -

The worst setup paths after global route run from ``scan_in[61]`` and ``scan_in[57]`` on
the west edge into ``u_part7`` at the east end, and from ``res_ready`` into the clock-gate
enables of the drain slices and the result merge:

.. code-block:: text

   scan_in[61] (input port clocked by clk) -> u_part7          -65.0
   res_ready (input port clocked by clk)   -> u_port7.u_drain_slice.u_skid_gate.u_icg   -55.7
   scan_in[57] (input port clocked by clk) -> u_part7          -51.9
   res_ready (input port clocked by clk)   -> u_port7.u_drain_slice.u_out_gate.u_icg    -46.6

The scan inputs cross the whole die within the 333 ps that the functional mode gives them,
because the partition's timing model times its scan inputs in every mode. Either the scan
ports of the far partitions move to the east edge, or the partition's views are written per
mode. The ``res_ready`` paths are those of the earlier runs, and need the clock gates'
enables from a register rather than from the port.

.. figure:: ../doc/pictures/spmv_top_groute.png

   The top after global routing on the partition's final views (drawn by
   ``scripts/layout_picture.py``): the eight partitions (light blue), the vector unit at the
   spine's centre (orange), the register file and TAP at the west end.

Detailed routing was started on that database. Its first iteration took 47 minutes and
left 18,995 violations, and the second was at 90% with 4,751 violations about an hour
later, when this record was written. Fill, extraction, the GDS and the top's sign-off run
had not been reached.

Second build on the final views
-------------------------------

The slow corner's worst path at global route was read again on the database that the
fast hold session had written, one corner and one mode a session as sign-off reads them.
The scan input ``scan_in[61]`` on the west edge drove ``u_part7/scan_in[5]`` at the east
end through 500 um of unbuffered wire:

.. code-block:: text

   1   96.2   20.3   27.6 1193.4 ^ input1242/Y (BUFx16f_ASAP7_75t_SL)
            2157.0  716.3 1909.7 ^ u_part7/scan_in[5] (spmv_partition)
                           -277.3   slack (VIOLATED)

The partition's timing model gives its input pins no slew limit, so neither repair saw a
violation on that net. The slow session had left it at -65.0 ps, and the fast session,
which routes again from the same settings and sees no setup at SS, gave it a longer route.
The flow now holds every pin of the top to the cells' 320 ps and has ``repair_design``
buffer wires over 150 um (``flow/top_limits.tcl``, read after the SDC at placement, the
tree and global route).

A last repair with both corners loaded at global route was tried in place of the fast
session, so that hold buffers would respect setup at SS. With both corners loaded, the
register file's ``aclk`` paths read -185 ps of setup and -419 ps of hold at SS, because the
divided clock's latency mixes the corners, and the incremental route then stopped with
``GRT-0229`` (an edge usage of 65,535). The stage keeps one corner a session, and each
corner and mode is now judged alone after the repairs (``flow/top_check.tcl``). Shift is
judged there by the flow's own SDC, since OpenSTA passes no edge through an ICG whose test
enable is held at 1 and reads the shift mode's gated registers with no tree ahead of them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - clock tree
     - -34.5 (TNS -141.0)
     - -6.2
     - +4.7
   * - global route, before repair
     - -112.0 (TNS -4,796)
     - -50.5
     -
   * - global route, after both sessions, func
     - -42.6 (TNS -190.6)
     - -24.9 (TNS -400.3)
     - -3.5
   * - the same, flow SDC
     - -42.6 (TNS -194.1)
     - -24.9
     - -3.5

Global route had no overflow (711,336 um). Detailed routing was started on this database
with eight threads.

Detailed route, fill and GDS
----------------------------

``make top-route top-final`` ran at eight threads on that global route. The router's
check for signal wires above M7 read ``dbWire getShapes``, which Tcl does not offer, and
would have stopped the stage after routing without writing ``route.odb``; the first
attempt was stopped 22 minutes in, and the check now decodes each wire for its layers.
The second attempt routed clean after five optimization passes and 21 passes on stubborn
tiles:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19049.     (first pass)
   [INFO DRT-0199]   Number of violations = 4438.
   [INFO DRT-0199]   Number of violations = 3195.
   [INFO DRT-0199]   Number of violations = 192.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 0.       (21st stubborn-tile pass)
   elapsed time = 03:03:39
   top route: 0 violations, 0 signal nets above M7

Wire length is 644,769 um. Fill, extraction, the netlist and the GDS (169 cells, the eight
partitions merged from their own GDS) followed in five minutes. Judged on the extracted
SPEF one corner and one mode a session (``flow/top_check.tcl``):

.. list-table::
   :header-rows: 1

   * - SDC
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - func
     - -82.2 (TNS -710.4)
     - -21.3 (TNS -168.1)
     - +215.8
     - -16.7 (TNS -353.5)
   * - flow (scan enable free)
     - -82.2 (TNS -710.4)
     - -21.3
     - +215.8
     - -16.7 (TNS -416.5)

Setup lost 40 ps from global route. The worst endpoints at SS are the vector unit's
``element_data`` registers, which lie in the hot spot of the congestion map, and the drain
slices' clock-gate enables behind ``res_ready``:

.. code-block:: text

   element_data[0]$_DFF_P_/D                        1773.4 1855.6  -82.2 (VIOLATED)
   element_data[13]$_DFF_P_/D                       1774.0 1814.9  -40.9 (VIOLATED)
   u_port6.u_drain_slice.u_skid_gate.u_icg/ENA      1573.6 1611.0  -37.4 (VIOLATED)
   res_valid[2] (output)                            1365.7 1396.1  -30.4 (VIOLATED)
   u_vec_unit.entry[2].u_entry_gate.u_icg/ENA       1553.5 1576.6  -23.1 (VIOLATED)

Hold misses lie on the stream slices and the result merge:

.. code-block:: text

   u_result_merge.lanes[3].valid$_SDFFE_PN0P_/D     583.4  566.8  -16.7 (VIOLATED)   FF
   u_vec_unit.entry[2].beat[22]$_DFF_P_/D            452.2  436.3  -15.9 (VIOLATED)   FF
   u_port0.u_mat_slice.skid_data[12]$_DFF_P_/D       422.0  407.9  -14.1 (VIOLATED)   FF

The stage's own report, which loads both corners in one session, reads -396 ps of hold at
SS and -401 ps at FF. Those come from the divided clock's latency mixing the corners, and
the per-corner figures above are the ones to read.

A timing ECO on the routed database was written as a stage of its own and tried first on
the partition, where it had to add one buffer to one net. After ``global_route
-start_incremental`` on the database read from disk, the detailed router's first pass
reported over a million violations and the run stopped with a segmentation fault, so the
stage was taken out of the chain, and the misses above stand.

.. figure:: ../doc/pictures/spmv_top_final.png

   The routed top (``make pictures``): the eight partitions (light blue), the vector unit
   (orange) at the spine's centre, the register file and TAP at the west end.

.. figure:: ../doc/pictures/spmv_top_congestion.png

   Track use of the top's global route (``make congestion-picture``), the busiest of M2 to
   M7 in each 2 um bin: white is free, red is full, black is over. The vector unit at the
   spine's centre reaches 120% on M2 in the guides' count; 60 of 30,250 bins are over.

Flat timing
-----------

``make flat-timing`` read sign-off's netlists of both levels and sign-off's SPEF of the top
for each corner. Sign-off's run of the partition keeps no SPEF in its folder, so the
partition's parasitics came from the flow's own extraction (``FLAT_PARTITION_SPEF``), which
uses the same rules. Every session failed:

.. code-block:: text

   mode   corner result    setup     hold     into   out of     into   out of
   func   SS     FAIL      -82.2    -26.4    -65.3     52.8    104.0     -5.6
   func   TT     FAIL      132.1    -22.2    160.0    237.7     48.9     -2.6
   func   FF     FAIL      218.2    -20.4    268.4    341.5     19.9    -13.4
   shift  SS     FAIL      466.0   -577.5    591.4    466.0    114.6     14.2
   bist   FF     FAIL      218.2    -20.4    268.4    341.5     19.9    -13.4

The functional figures agree with sign-off's top run through the partition's timing model,
apart from hold out of the partitions, which reads 13.4 ps short at FF in flat timing and
passes through the model. The shift sessions' hold figures of -330 to -578 ps are not
real: in shift the clock gates' test enable is held at 1, through which OpenSTA passes no
clock edge, so the gated registers are read with no tree ahead of them. The script does
not yet time shift on the flow's own SDC, and its shift results stand as misses.

Second full run
---------------

The first full sign-off run of the top (``SIGNOFF FAIL``, figures in ``signoff.csv``) found
17,591 M2 minimum-area misses and 3,487 M3 corner-spacing misses on a route that the router
had closed with none, and ten M2 wires of the database missing from the GDS. The final stage
wrote its database after extraction, which drops the router's patches. It now writes the
database, DEF and netlist ahead of extraction, as the partition's final stage does, and
KLayout no longer reports joined short segments while streaming. The configuration gained
``[[allow]]`` entries for the constant partition bits of ``res_tag`` and the AXI4-Lite
responses and for the unread byte offsets and upper write-data bits, and ``[[crossing]]``
entries for the BIST fail flags (qualified by the synchronized done flags), the BIST start
(synchronized inside each partition) and ``trst_n``.

The final stage was rerun by hand on the same routed database, with the recipe's commands,
because make would first have rebuilt the partition with its new synthesis. In the second
run, on commit ``7bd2161``, routing, LVS and structure passed, and crossings failed only on
an old entry (``u_tap.*bist_done*``) that now matches nothing, which commit ``bcea644``
removes. DRC passed as well (306,209 markers lie in 18 rules that stock blocks break too,
which sign-off does not judge). The run ended in ``SIGNOFF FAIL spmv_top: 20 passed``, with
crossings failing on that entry, routing, DRC and LVS failing only on their pending rows,
which are now removed, and slack, clocks, electrical, sdc and levels open. Timing, clocks,
slews and the TAP's port budgets are unchanged from the first run.
