SRAM read enable in reset
=========================

This is the first change to the frozen RTL (freeze at ``0e3826d``). Its reason is a
failing project check: ``make sram-enables`` on the final netlists of the layout of
commit ``13f5588`` found one read enable per SRAM at the second clk edge of every reset,
with no access behind it. The check counted 96 such enables in the workload, idle and
partial runs (32 SRAMs, one reset each).

.. code-block:: text

   read enables 10152, write enables 14232, without an access 32, accesses without an enable 0
   FAIL u_part0 bank 0: read enable at 1666 ps without an access
   FAIL u_part0 bank 3: 337 read enables, the ports allow 256 to 336

Cause
-----

The partition's reset reaches the banks through two flops in ``spmv_part_ctrl``. In the
cycle after it arrives the bank queue's free count still holds its power-up value, so
``queue_empty`` can read low, the pipeline issues, and the read enable goes to the SRAM at
the next edge, before the count is cleared. The pipeline's write enable (``sum_valid``)
has the same exposure, which the runs did not show because its power-up value was 0.

Fix
---

``rtl/spmv_bank.v`` masks the pipeline's read and write enables with the bank's reset
(``pipeline_read``, ``pipeline_write``). The access port, which BIST and the drain drive
from registers that are themselves reset, is unchanged. The change adds two AND gates per
bank.

``tests/unit/bank_tb.v`` now fails on any SRAM enable while the reset is held, in
four-state simulation, so an unknown enable fails too. ``make unit-bad-input`` runs it on
the frozen bank and sees it fail at cycle 0. ``make unit`` passes the bank and partition
unit benches on the new RTL, and ``make idle-check`` passed all 12 runs of the top-level
testbench on it.

Layout
------

The partition was built again from synthesis (commit ``556a5d9``). Its hold margin rose
from 12 to 20 ps, since flat timing had left +0.2 ps at FF on its outputs and +1.9 ps
inside. The first attempt read -5.1 ps of hold at FF at global route, on ``scan_en`` into
an SE pin: the slew repair after hold had placed an SLVT buffer on the scan enable. The
repair now uses RVT buffers only and hold is repaired once more on the new routes, which
gave +19.8 ps at global route.

The rebuilt partition (layout of ``556a5d9``) passed every sign-off check but its new
die-area goal: setup +12.2 ps and hold +14.6 ps, against +20.7 and +1.9 ps before the
change. Its floorplan had sized the core from the netlist, whose 32,371 cells (against
32,264) gave a die of 127.656 x 85.32 um (10,892 um2, the goal is 10,870). The floorplan
keeps the frozen outline since ``4b81460``.

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 10892 (at most 10870)
   SIGNOFF FAIL spmv_partition (not signed off): 28 passed; failed: goals

``make sram-enables POWER_STAGE=place``, on the placed netlists of this partition and of
the top's run F, found no enable without an access in any of the three runs:

.. code-block:: text

   read enables 53100, write enables 57433, without an access 0, accesses without an enable 0
   sram_enables workload: PASS
   read enables 10120, write enables 14232, without an access 0, accesses without an enable 0
   sram_enables idle: PASS
   read enables 34899, write enables 39104, without an access 0, accesses without an enable 0
   sram_enables partial: PASS

The idle run's read enables fell from 10,152 to 10,120, one per SRAM. The check has not
been run on final netlists of this partition, since no top was routed on it. The
project's scan shift (8 chains) and four-state reset (0 unknown samples) pass on its final
netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - partition of ``7015570``
     - partition of ``556a5d9``
   * - cells after synthesis
     - 32,264
     - 32,371
   * - setup at SS (ps)
     - +20.7
     - +12.2
   * - hold (ps)
     - +1.9
     - +14.6
   * - die (um)
     - 127.386 x 85.32
     - 127.656 x 85.32
   * - read enables without an access, three runs
     - 96 (final netlists)
     - 0 (placed netlists)

Frozen outline
--------------

The partition was built once more with the frozen outline, in a folder of its own from
synthesis on (the same netlist), by the partition scripts of ``4b81460``. The floorplan
reports the fixed core and the utilization that follows:

.. code-block:: text

   floorplan: cells 4487.0 um2, macros 1123.6 um2, core 127.116 x 84.780 um at the utilization
   floorplan: core 126.846 x 84.780 um as frozen, utilization 52.2%
   floorplan: taps 43.3 um2, utilization now 52.6%, after growth 55.9%

``signoff run signoff/spmv_partition.toml -j 4`` on it ended in ``SIGNOFF PASS
spmv_partition: 29 passed``: setup +14.7 ps, hold +16.8 ps, die 10,868.6 um2, static drop
0.49% at 22.6 mW. The project's scan shift (8 chains) and four-state reset (0 unknown
samples) pass on its final netlist. It was not recorded with ``--record``, so
``signoff.csv`` still holds the earlier partition's figures.

