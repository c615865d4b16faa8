Essequibo-SPMV design review
============================

The architecture was reviewed before design work by reading it against the
requirements. Each finding below came with a concrete failing case, and the
fix was made in the Essequibo-SPMV specification before the RTL was written.
Severity is serious where the case hangs the block, loses or corrupts data,
or misses a target, and minor where it costs margin or rests on an estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Every partition register, including the reset pipeline and the start and ``bist_start`` capture, sat behind a root gate that opened only while enabled and busy. After reset the gate is closed, so no synchronous reset takes effect, start is never seen and the first run hangs.
     - serious
     - An always-clocked group holds the reset pipeline, ``cfg_`` and start capture, the ``bist_start`` synchronizer, the ready and credit registers and the gate enables. The root gate opens in reset, clear and BIST and whenever a start, beat or credit is pending.
     - ``make xcheck-partition`` and ``make xcheck-top``, bench run ``idle`` (a start after 3,000 idle cycles), bench run ``bist`` (BIST through the TAP straight after reset with no AXI4-Lite access), sign-off gatesim (bench on both netlists from random starts)
   * - 2
     - ``aclk`` stayed inside the block. An outside master that divides ``clk`` itself runs in the opposite phase half of the time and is left with 11 ps on a path budgeted at 1.1 ns.
     - serious
     - The block forwards ``aclk`` on the output ``s_axil_aclk``, a generated clock on the port, and the AXI4-Lite budgets count from that pin.
     - sign-off slack and sdc in ``func`` and ``bist``, bench run ``axil`` (master clocked by ``s_axil_aclk``), bench run ``resets`` (release in both ``clk`` cycles of an ``aclk`` period)
   * - 3
     - The divider's toggle register under synchronous reset could hold its gate closed, so ``aclk`` had no edge during reset and the register file was never reset, or was unknown.
     - serious
     - The divider's gate was held open during reset, the ``aclk`` reset is the synchronized reset registered again on ``aclk``, and the minimum reset length counts it. The gate was replaced after the second reading (case 2 below).
     - ``make xcheck-top``, bench run ``resets`` (minimum-length resets from random points of a run, an AXI4-Lite write offered in the first cycle after release)
   * - 4
     - The vector FIFO had no run boundary. Beats sent before start were retired at once, a column count not a multiple of 8 left padding at the head of the next vector, and a mask change let two partitions take the next vector's beats.
     - serious
     - Mask and column count are latched at start and nothing is retired before it. Each reader sends exactly the column count, each vector starts on a fresh beat and its tail padding is dropped, and start empties the element FIFO.
     - bench run ``vector`` (beats before start, back-to-back matrices with C = 198 and C = 77, mask changes between runs)
   * - 5
     - One ``res_valid`` covered four lanes with no empty code. With two partitions busy, lanes 2 and 3 never fill, so the merge either stalls or sends stale words with real tags.
     - serious
     - ``res_valid[3:0]``, one per lane. Lane ``l`` takes from ``u_part{l}`` or ``u_part{l+4}``, a beat goes when any lane is valid, and the order across partitions is free.
     - bench run ``partial`` ({0, 1}, {0, 4}, {2, 6} and {7} alone)
   * - 6
     - STATUS was a pipelined copy of the partitions' flags, so a read a few ``aclk`` cycles after start returned the previous run's DONE.
     - serious
     - The START write sets BUSY and clears DONE in the register file, and DONE is set only by done reports carrying that start's run number.
     - bench run ``axil`` (STATUS read in the cycle of the START write and in each of the five ``aclk`` cycles after it)
   * - 7
     - BIST could own the SRAMs while functional logic ran. ``rst_n`` restarted BIST from a held start level while the clear pass and ``mat_ready`` went ahead, and the TAP's synchronous reset did nothing with ``tck`` stopped.
     - serious
     - BIST starts on a rising edge of the synchronized request and only while idle, and the partition behaves as in reset at its ports while it runs. ``rst_n`` aborts it and a clear pass follows every BIST. The TAP resets asynchronously on ``trst_n`` and is off the scan chains.
     - bench run ``bist`` (beats and a start offered during BIST), bench run ``resets`` (``rst_n`` during BIST, ``trst_n`` in mid-traffic and mid-BIST)
   * - 8
     - The spine ran short of horizontal tracks at the centre, about 680 to 810 wires against about 770 usable M4 and M6 tracks in a 30 um spine (estimate).
     - serious
     - Spine of 40 um, lane ``l`` beside column ``l``, configuration and status on one pipelined bus. The specification counts the tracks at each cut.
     - run record Top global route, section Fix (no overflow) and section Detailed route, fill and GDS (congestion map)
   * - 9
     - The top's 1.8% IR share needs about 2.5 times the strap coverage of the kit's own case, because alternating bumps give each rail half the feed points (estimate).
     - serious
     - The M8 and M9 mesh is sized by a grid-only analysis at the first top floorplan, with the bumps as feed points. On the final layout it has 1.76 um straps, three of each rail under every bump, fed by five bump rows.
     - sign-off ir at both levels (passes), ``make ir-full-load`` (passes on run I at 1.67% and 2.21%; failed up to run top-closure-G6)
   * - 10
     - The element credit loop is eight registered cycles, so 16 credits at two elements per cycle leave no slack, and one more register caps the link at 1.78 per cycle.
     - minor
     - Element FIFO of 32 entries, and the specification counts the loop.
     - bench run ``vector`` (one nonzero per column, ``FIGURE link_elements_per_kcycle`` at least 1,850)
   * - 11
     - BIST done and fail were synchronized separately, so a fail on the last read could arrive after done and read as a pass.
     - minor
     - Fail is final two cycles before done. Each flag has its own synchronizer, and the TAP takes a done only when it reads 1 on two tck edges in a row, with the fail sample of the first, so that a reset clearing both flags can't pair a fresh done with a cleared fail.
     - bench run ``bist`` with ``+sram_fault`` (a stuck bit in every partition, one at the last address), ``tap_tb`` in ``make unit`` (flags cleared across the tck period), sign-off crossings
   * - 12
     - The top's skid buffers showed ``mat_ready`` high before the partition behind them left reset, so a beat in the first cycle went to a partition in reset.
     - minor
     - Each partition returns ``sts_ready``, and the top holds its ready low and its credits at zero until then.
     - bench run ``resets`` (every port offered a transfer in the first cycle after ``rst_n``, a TAP access in the first ``tck`` cycle after ``trst_n``)
   * - 13
     - Choosing ``NUM_BANKS`` by cell count alone could pick 2 banks and miss 13 nonzeros per cycle, and 3 or 5 change the SRAM count.
     - minor
     - The value nearest 26,000 cells that keeps 32 SRAMs and reaches the throughput is taken, 4 as expected.
     - run record Bank count of the partition
   * - 14
     - Utilization left out the tap cells, which sign-off counts (about half a point).
     - minor
     - The core is sized from cells, taps and SRAMs.
     - ``make utilization``, and ``make part-check`` on the placed partition in CI
   * - 15
     - 576 SRAM inputs with 50 ps hold could take about five hold buffers each, about 23,000 in the block.
     - minor
     - SRAM clock pins are reached about 30 ps ahead of their bank's registers, and the estimate allows about 1,000 hold buffers per partition.
     - run record Partition clock tree, routing and sign-off, section Clock tree (1,087 hold buffers)
   * - n1
     - The throughput figure stops at the last written sum and leaves out the drain.
     - note
     - No change. The figure stands as defined, and the bench also prints it to the last result beat.
     - bench run ``workload`` (``FIGURE nnz_per_kcycle_to_last_beat``)
   * - n2
     - The sustained workload was not defined.
     - note
     - Defined as random rows with three nonzeros per column per band on average, empty columns included.
     - bench run ``workload``
   * - n3
     - The flow's SDC leaves ``scan_en`` free.
     - note
     - No change. OpenSTA passes no edge through an ASAP7 clock gate whose test enable is held at 1, so shift paths behind gates would get no hold repair. Sign-off holds it by case analysis.
     - sign-off slack in ``shift``, ``make scan-shift-partition`` and ``make scan-shift-top``

A second reading of the fixed architecture found six more cases, and writing
the specification found a seventh. All are fixed in the specification and the
interface.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 8 16

   * - no.
     - failing case
     - fix
     - status
     - covered by
   * - 1
     - The drain could start once the queues were empty while the last products were still in the column, multiply or merge stages, so their sums were lost or written behind the drain.
     - The drain waits until the column count has been reached and the column, multiply and merge stages, every bank queue and every bank pipeline are empty.
     - fixed
     - bench run ``hazards`` (a gap of 12 to 40 cycles before each partition's last beat)
   * - 2
     - With the divider's gate held open through reset, ``s_axil_aclk`` ran at 900 MHz during reset and drove the outside master past its rating.
     - The divider keeps dividing through reset. One pulse at the release of the synchronized reset forces its toggle low, which can only lengthen one period and makes it known in four-state simulation.
     - fixed
     - bench run ``resets``, ``make xcheck-top`` (``s_axil_aclk`` and the control outputs known after release), ``make unit`` (the top's unit bench in Icarus finds no ``s_axil_aclk`` period under two ``clk`` periods outside test mode; a divider with its enable tied high fails it)
   * - 3
     - A start that met BIST was refused by that partition while the others ran, so DONE never came and the block hung.
     - A start during BIST or a clear pass is held and taken after. A start and a BIST request in the same cycle go to the start, and a BIST request during a run waits for it to end.
     - fixed
     - bench run ``bist`` (a start written while BIST runs)
   * - 4
     - A stream slice whose clock stopped kept ``mat_ready`` high, so beats offered then were lost.
     - Ready is cleared before a slice's clock stops, and a slice stops only when it holds no beat.
     - fixed
     - bench runs ``vector`` (beats offered right after START to partitions left out of the previous run) and ``partial``, ``make idle-check`` (no slice of a partition left out of a run clocked)
   * - 5
     - The first elements of a run could reach a partition before it took its start, and the start then emptied them from its element FIFO.
     - Each reader waits until its partition reports ``sts_started_run`` equal to the run.
     - fixed
     - bench run ``vector`` (matrix and vector queued before START)
   * - 6
     - The element credits after BIST were not defined, so a new grant could double the top's count and overflow the element FIFO.
     - BIST leaves the credits on both sides unchanged, and the grant follows ``rst_n`` only.
     - fixed
     - bench run ``bist`` (a stalled matrix after BIST, so that the element FIFOs fill exactly)
   * - 7
     - The run number has four bits. A partition left out of fifteen runs keeps its old ``sts_started_run`` and ``sts_done_run``, and when the count wraps back to that number the partition reads as started and done before it takes its start.
     - The register file skips any run number that equals the last run number of a partition enabled in the new run.
     - fixed
     - bench run ``axil`` (RUN wrapped past 15 with partitions 1 to 7 holding 0)

Finding 9 is covered on run I, the top of the current RTL. The top stays within its share at
1.25 times full load, while each partition copy drops more than its share on VSS
inside, so the block meets its 3% on the sum.
