Partition register names and the second layout
==============================================

Sign-off's comparison of the partition's netlist with its RTL (``rtl``) paired 549 of
4,708 registers wrongly and left 207 of the RTL's registers without a partner, while the
equivalence of the layout with the synthesized netlist held and the gate-level benches
passed.

Cause
-----

Yosys's ``memory_share``, inside ``synth``, folded each bank queue's eight 40-bit slots
(``entry``) into two rows of 160 bits, and the flops took the rows' names. The flop
``entry[1][0]_reg`` therefore held slot 4, not slot 1, and the comparison, which pairs
registers by name first, started from the wrong pairs. Every register after the queue
head (the issue stage, the hazard compares, the credit loop) and the SRAM read address and
enable followed from those pairs. The synthesis log shows the folding:

.. code-block:: text

   Mapping memory \bank[0].u_bank.u_queue.entry in module \spmv_partition:
     created 2 $dff cells and 0 static cells of width 160.

A run of the check on the synthesized netlist alone, with no scan and no layout, gave the
same 549 and 207, so neither the scan swap nor the layout was involved.

Fix
---

``flow/synth.tcl`` now maps memories to flops word by word (``memory -nowiden``) ahead of
``synth``, so that the queue keeps eight 40-bit words under their RTL names. It costs 6%
more cells (32,264 against 30,343 after synthesis) and 2.5% more cell area.

The partition was then built again from synthesis at six threads (``make part-views``),
with the floorplan sized from the larger netlist (core 126.846 by 84.780 um, against
124.632 by 83.160 at 56% before).

Global route
------------

The incremental global route stopped in the first setup move of the repair:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (207, 71) usage=65535 limit=3300

``flow/grt.tcl`` now repairs on the first route's estimates and routes the whole block again
after the repair.

Slew on the scan enable
-----------------------

The first sign-off run of the new layout passed ``rtl`` (apart from its pending row) and
failed ``electrical``: 28 scan-enable pins of the column's element FIFO reached 350 ps of
slew at SS against 320. A hold buffer on the scan enable drove 94 pins, at 306 ps on the
global route's estimate and 350 ps once extracted. The repair at global route now runs
``repair_design`` again after hold repair, with a 20% margin on slew and capacitance.

An electrical ECO on the routed partition was tried first. It added one buffer on one net,
and the detailed router's first pass then reported over a million violations before the run
stopped with a segmentation fault, so the fix went into the global-route stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - rtl
     - electrical
     - setup (ps)
     - hold (ps)
     - power (mW)
     - cells after synthesis
     - cell area (um2)
     - die (um2)
   * - before the fix
     - 549 of 4,708 registers differ
     - passed
     - +6.2
     - +7.7
     - 22.07
     - 30,343
     - 4,574
     - 10,617
   * - new synthesis, first layout
     - passed (its pending row left)
     - 28 slew misses, 350 ps
     - +23.2
     - +1.5
     - 22.55
     - 32,264
     - 4,764
     - 10,869
   * - the same with slews repaired after hold
     - passed
     - passed
     - +20.7
     - +1.9
     - 22.56
     - 32,264
     - 4,765
     - 10,869

Figures are sign-off's (``signoff run signoff/spmv_partition.toml -j 6 --record``), worst
over every mode and corner. The last run, with the pending rows of the fixed items removed,
ended in ``SIGNOFF PASS spmv_partition: 27 passed``. Hold keeps only 1.9 ps, which is less than the 4 to 6 ps that a
block can lose in flat timing at the top, so the top's flat timing must be read for it.
The top has not yet been built on this partition: its figures in ``top-route`` come from
the previous layout's views.
