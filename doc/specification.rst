Essequibo-SPMV specification
============================

Design
------

Essequibo-SPMV multiplies a sparse matrix, held in compressed-column form, by
a dense FP32 vector. One block serves 8,192 rows of the result, and the solver
chip carries sixteen blocks, four beside each HBM3 stack. The block is built in
ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C).

The matrix arrives column by column. Every nonzero is multiplied by its
column's vector element and added to the partial sum of its row, and when the
last column has been consumed the sums are streamed out. The rows are split
into eight bands of 1,024, and each band is owned by one partition, which
holds its partial sums in SRAM for the whole run. The partitions never
exchange data, so the only shared traffic is the vector, which every partition
needs in full.

.. list-table::
   :header-rows: 1
   :widths: 11 17 17 15 24 16

   * - level
     - module
     - copies
     - planned size
     - outline
     - macros
   * - partition
     - ``spmv_partition``
     - 8, ``u_part0`` to ``u_part7``
     - 32,300 cells
     - 127.386 x 85.32 um, 10,869 um2
     - 4 ``fakeregfile_128x64``
   * - top
     - ``spmv_top``
     - 1
     - 17,200 cells of its own
     - die 550 x 220 um, 121,000 um2
     - the eight partitions

The partition is hardened once and placed eight times. Its parameter
``NUM_BANKS`` accepts 2 to 5 and is set to 4. A row goes to bank
``row mod NUM_BANKS``, and each bank has as many SRAMs as its rows need at 256
sums each, so only 2 and 4 banks keep 32 SRAMs in the block. Four banks are
needed for the throughput (section Throughput). The sizes are given at four
banks and derived in section Size.

Data flows as follows. Each partition reads its own 128-bit matrix stream,
two nonzeros per beat. The top receives the 256-bit vector stream into a FIFO
at the centre of the spine and gives each partition up to two elements per
cycle over a credit link. In the partition, the column stage pairs each
nonzero with its element, two FP32 multipliers form the products, and a merge
stage orders the pair by row and steers it through a two-by-four crossbar into
the queues of four accumulator banks. Bank ``b`` holds rows with
``row mod 4 = b`` and adds each product into a sum read from and written back
to its own SRAM. Once the column count has been reached and the pipeline is
empty, the drain unit reads the sums in row order and sends two per cycle to
the top, which merges the eight drains onto a 256-bit result stream of four
64-bit lanes. The top also holds the control registers on AXI4-Lite, a TAP for
memory BIST, and the reset and clock logic. The ports, formats and register
map are given in the Essequibo-SPMV interface.

Throughput
~~~~~~~~~~

The target is 13 nonzeros per cycle across the block in the sustained
workload, counted from the first accepted matrix beat to the last written sum.
The testbench's workload case has 2,048 columns, and the measured rate depends
on that count, because the pipeline's fill at the start of a run and its
emptying at the end do not grow with it. In that workload each band has on
average three nonzeros per column, with uniformly random rows, so about 5% of
the columns of a band are empty
(e^-3) and cost one slot each. A beat then carries 2 x 3 / 3.05 = 1.97
nonzeros, and eight partitions reach 15.7 per cycle at most. The target is 83%
of that, which leaves 17% for the imbalance between bands, for two products of
one beat meeting in one bank, and for same-row waits. Each bank takes one
product per cycle against an average load of at most 0.49, and its eight-entry
queue absorbs the collisions. At two banks the load is 0.99 and the queues
fill. The workload then reached 12,629 nonzeros per 1,000 cycles, against
15,230 at four banks (run record Bank count of the partition).

Size
~~~~

The sizes were first estimated at 26,000 cells per partition and 15,000 of
the top's own. Synthesis of the frozen RTL (``flow/synth.tcl`` and
``flow/top_synth.tcl``, RVT at SS, with the SRAMs and partitions as macros)
gives the standard-cell counts below, from the Yosys statistics after
mapping. The partition's total is that of run partition-names-3, and the top's
that of runs top-closure-E and top-closure-G5. The netlist is flattened, so
only flip-flops keep a unit name, and the XOR, XNOR and majority gates stand
for the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - cell class
     - partition
     - top's own
   * - flip-flops (``DFFHQNx1``, and ``DFFASRHQNx1`` in the TAP)
     - 4,853
     - 6,308
   * - clock gates (``ICGx2``)
     - 8
     - 81
   * - XOR, XNOR and majority gates (multipliers, adders, counters)
     - 2,670
     - 257
   * - other logic gates
     - 20,266
     - 10,259
   * - inverters
     - 1,651
     - 3,318
   * - buffers and ties
     - 2,816
     - 1,510
   * - total
     - 32,264
     - 21,733
   * - first estimate
     - 26,000
     - 15,000
   * - planned
     - 32,300
     - 17,200

The flip-flops stay below the counts assumed for power in section Idle and
partial load (about 5,500 per partition and 8,000 in the top), so the excess
lies in the gates around them. Most of it has three causes.

* Buffers. The mapping inserts fanout buffers against the SS Liberty, with a
  ``BUFx2`` driver and 3.9 fF loads assumed, 2,815 in the partition
  and 1,508 in the top. Neither estimate allowed for them.
* Inverters. Flip-flops are mapped to ``DFFHQNx1``, which has only an
  inverted output like the scan flop swapped in after the floorplan. The top
  carries 3,318 inverters for its 6,308 flip-flops, the partition 1,651 for
  4,853.
* Register names. Memories are mapped to flip-flops word by word
  (``memory -nowiden``), so that sign-off can pair the bank queues' registers
  with the RTL. This adds 1,921 cells to the partition, which had 30,343
  before (run record Partition register names and the second layout).

The top's planned 17,200 rests on a first count of 17,210 (33 buffers, 307
inverters), made with flip-flops that have a true output (``DFFHQx4``) and
without the fanout buffering. The flow's synthesis of the same RTL has 4,523
cells more, 4,486 of them buffers and inverters, and so stands 4,533 cells
above the planned size. Sign-off's size check leaves buffers and ties out and
allows 1.5 times the planned size, so it compares 29,448 partition cells with
48,450 and 20,223 top cells with 25,800.

The bank's reset fix after RTL freeze (runs partition-reset-1 and
partition-reset-2, run record SRAM read enable in reset) brought the partition
to 32,371 cells after synthesis, 71 over the planned size and within sign-off's
bar.

Scan and hold repair are not in these counts. The scan swap replaces each
flip-flop with its scan twin, and the partition's hold repair placed 1,087
buffers at layout (run partition-route-3, run record Partition clock tree,
routing and sign-off).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 16 30

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``
     - 1.111 ns, 10 ns in ``shift``
     - everything but AXI4-Lite and the TAP
   * - ``aclk``
     - ``clk`` gated on alternate cycles in ``spmv_clock_div2``
     - 2.222 ns
     - register file and AXI4-Lite
   * - ``s_axil_aclk``
     - a second gate on the same enable, driving the output port
     - 2.222 ns
     - the AXI4-Lite master
   * - ``tck``
     - port ``tck``
     - 20 ns
     - TAP, asynchronous to ``clk``

``aclk`` rises on alternate rising edges of ``clk``. The SDC defines it as a
generated clock of ``clk`` with edges 1, 2 and 5, and paths between the two
clocks are timed as ordinary single-cycle paths of 1.111 ns. The block forwards
the same phase on ``s_axil_aclk``, defined as a generated clock on the port,
and the master must run on it. An outside master that divided ``clk`` by itself
would be in the opposite phase half of the time. The divider's toggle register
has no reset and keeps toggling through reset, so ``aclk`` runs at 450 MHz
whenever ``clk`` runs. A one-cycle pulse at the release of the synchronized
reset forces the toggle low once. This can only lengthen one ``aclk`` period,
and it makes the divider known after reset in four-state simulation.

``tck`` is asynchronous to the other clocks. The TAP loads its instruction and
``bist_start`` on the falling edge of ``tck`` in Update-IR and Update-DR, as
IEEE 1149.1 requires, so a BIST request takes effect even when ``tck`` stops
low right after Update-DR. The TAP crosses into ``clk`` only through
``bist_start``, which each partition synchronizes, and back through
``bist_done`` and ``bist_fail``, which pass two-flop synchronizers side by side
in the TAP. A done is taken only when the synchronized done reads 1 on two
``tck`` edges in a row, with the synchronized fail of the first of them.
Because the fail flag is final two ``clk`` cycles before done rises, that
sample holds the final fail. Because ``rst_n`` clears both flags at one ``clk``
edge, the second sample of done shows that they had not been cleared when fail
was sampled. MBIST therefore never pairs a fresh done with a cleared or
changing fail.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk``, ``aclk``, ``s_axil_aclk``, ``tck``
     - ``test_mode = 0``, ``scan_en = 0``, BIST select off
   * - ``shift``
     - ``clk``, ``aclk`` and ``s_axil_aclk`` at 10 ns, ``tck``
     - ``test_mode = 1``, ``scan_en = 1``
   * - ``bist``
     - ``clk``, ``aclk``, ``s_axil_aclk``, ``tck``
     - ``test_mode = 0``, ``scan_en = 0``, SRAM inputs from the BIST engine

In ``shift`` the test enable of every clock gate holds it open, and
``test_mode`` holds the divider's gates open, so every scanned register shifts
on ``clk``. The SDC of that mode gives ``aclk`` and ``s_axil_aclk`` the edges 1,
2 and 3, so they time as copies of ``clk`` at 10 ns. The block has 72 chains,
eight per partition and eight for the top. The top's own chains hold 6,211 flops
(run top-route-final-views, run record Top global route, section On the
partition's final views) and a partition's about 4,850, so the longest chain
holds about 780 flops and shifts in about 8 us. The flow's own SDC leaves
``scan_en`` free, because OpenSTA passes no edge through an ASAP7 clock gate
whose test enable is held at 1, and shift paths behind gates would then get no
hold repair. Sign-off holds it by case analysis.

Resets
~~~~~~

``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer
(``spmv_sync``) on ``clk`` at the centre of the spine. The synchronized reset
is registered twice at the centre, once more beside each partition, and twice
more inside the partition. A third copy at the centre resets the register
file's ``clk`` registers. Every functional register has a synchronous reset,
because the ASAP7 scan flop has none, and every clock gate opens while its
group is in reset. The ``aclk`` reset is the third copy registered on
``aclk``. It is released at least two ``aclk`` edges after the divider's
release pulse, because in four-state simulation ``aclk`` is unknown until that
pulse.

The minimum low time of ``rst_n`` follows from the requirement that every
register of the ``clk`` and ``aclk`` domains is in reset at one and the same
edge, so that no transfer can pass between a register that has left reset and
one that has not yet entered it. Counting ``clk`` edges after ``rst_n`` falls,
in the worst case:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - edge
   * - synchronizer output falls (two flops, one more edge for a metastable first sample)
     - 3
   * - first centre copy
     - 4
   * - second centre copy
     - 5
   * - vector unit, result merge, configuration and status stages, the register beside each partition and the third centre copy
     - 6
   * - top groups beside each partition, gated or not, since their gates open on the reset, and the register file's ``clk`` registers
     - 7
   * - ``aclk`` reset register, at the next ``aclk`` edge
     - 8
   * - partition reset pipeline output
     - 8
   * - partition always-clocked group
     - 9
   * - partition registers behind the root gate and behind the lane, bank and drain gates
     - 10
   * - ``aclk`` registers
     - 10

At release the synchronizer output rises two edges after ``rst_n`` at the
earliest, so a register fed from it sees its last reset edge at L + 1 for a
low time of L cycles. Every register is in reset together when L + 1 >= 10,
that is L >= 9. The interface sets 16 cycles (Essequibo-SPMV interface,
section Resets), which leaves seven for a register that placement may add along
the spine, for the one lengthened ``aclk`` period at the divider's start, and
for a deeper gate nesting than planned. The ``aclk`` reset is released seven
or eight ``clk`` edges after ``rst_n`` rises.

``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 requires, so the
TAP's registers are set/reset flops (``DFFASRHQNx1``) and stay off the scan
chains. Their minimum reset pulse is about 60 ps at SS, and ``trst_n`` needs no
clock. Its 20 ns minimum is one ``tck`` period.

The two reset domains are joined only by the BIST signals. ``rst_n`` aborts a
running BIST and clears the partition's flags, while the TAP keeps its levels.
Each partition starts BIST on a rising edge of its synchronized
``bist_start`` and keeps the previous level through reset, so a level held
high through ``rst_n`` does not restart BIST. ``trst_n`` clears the levels,
and a falling level neither starts nor stops BIST. The outcomes are listed in
the Essequibo-SPMV interface, section Resets.

No port accepts a transfer while the logic behind it is in reset. Every ready
and valid output is a register reset to 0. Each partition returns
``sts_ready`` once its reset pipeline and first clear pass are done, and the
top holds that partition's ``mat_ready`` low and sends it no element until
then.


Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - stage
     - unit
     - depth
   * - port
     - register on every input and output, two-entry skid buffers on the matrix input and the result output
     - 1
   * - column
     - pairs each slot with its column's element from the local element FIFO
     - 1
   * - multiply
     - two FP32 multipliers, radix-4 Booth with a compressor tree
     - 3
   * - merge
     - orders the two products by row and steers them through the two-by-four crossbar
     - 1
   * - bank queue
     - eight entries, two writes and one read per cycle, in order
     - 1 or more
   * - bank
     - read, add in three stages, write, on one masked 1R1W SRAM
     - 4
   * - drain
     - reads the banks in row order and sends two sums of consecutive rows per cycle
     - 2

A row's local index is ``j = row / 4``. Its sum sits in word ``(j >> 1) & 127``
of the bank's SRAM, in bits [31:0] for even ``j`` and [63:32] for odd ``j``,
so one SRAM of 128 words holds the bank's 256 rows.

Element FIFO and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The element link runs by credit between the reader at the spine's centre and
the partition's 32-entry element FIFO. A credit returns to the reader after
eight registered cycles: the reader's output, the link register beside the
partition, the partition's input port, the FIFO entry, the column stage, the
credit output port, the link register on the way back, and the reader's credit
count. At two elements per cycle, 16 credits are in flight around the loop. A
16-entry FIFO would give no slack, and one more register would cap the link at
16 / 9 = 1.78 elements per cycle. With 32 entries the link keeps two per cycle
for a loop of up to 16 cycles, and the other 16 entries absorb the bursts of
empty columns, which consume an element per slot.

Bank pipeline
~~~~~~~~~~~~~

The read-modify-write loop takes four cycles from read to write, within the
six allowed. The SRAM samples the read address at edge 0, and the read data
enters the first adder stage through the operand select. The sum register is
loaded at edge 3, and the SRAM samples the write at edge 4. A product whose row
is in adder stage 2 takes the adder output through the row compare and operand
select on the next cycle, and reads nothing. A product whose row is in an
earlier stage waits in the queue. A read and a write of one SRAM word are never
issued in the same cycle, because the model returns an unknown word for it, so
a product that would read the word being written waits one cycle. The outcome
at each distance is tabled in the Essequibo-SPMV interface, section Meeting
requests. Because the sums of one row are added in stream order, results are
exact against the reference model.

Run, drain, clear and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~

A start latches the run number and column count and empties the element FIFO.
The drain starts once the column count has been reached, the column, multiply
and merge stages hold no product, and every bank queue and bank pipeline is
empty, which also covers a band with no nonzeros. Checking the queues alone
would let the drain overtake the last products still in the multipliers. The
drain reads each word once and writes zero behind it, so the band starts the
next run cleared. A clear pass writes zero to every word after reset and after
every BIST, one word of each bank per cycle, so it takes 128 cycles for each
SRAM of a bank.

The memory BIST engine runs March C- on the four SRAMs at ``clk``, exercising
both halves of each word and every mask bit. Each w0 and w1 after the first w0
is split into two half-word writes with a read between them, so an address
takes 18 steps and an SRAM of 128 words 2,304 cycles. The banks are tested in
parallel and the SRAMs of a bank in turn. It starts on a rising edge of the
synchronized ``bist_start`` while the partition is idle. A request during a run
waits for the drain to end, and a start that meets BIST or a clear pass is held
and taken when they end. A start and a request in the same cycle go to the
start, because the register file has already told software that the run began.
While BIST runs the partition holds ``mat_ready`` low and ``sts_busy`` high.
Only ``rst_n`` aborts it. Its fail flag is final at least two cycles before
``bist_done`` rises, so the TAP's synchronized fail has settled when its
synchronized done first reads 1 (section Clocks, resets and modes). BIST
leaves the element credits alone, because the reader at the top keeps counting
across it.

SRAM enables are asserted only on cycles that access the bank: read for a
product that needs the stored sum, for the drain and for BIST, and write for a
sum, a clear or BIST.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind ``spmv_clock_gate`` (``ICGx2_ASAP7_75t_R``, test enable
on ``scan_en``). An always-clocked group holds the reset pipeline, the ``cfg_``
and ``test_mode`` port registers, the ``bist_start`` synchronizer, the run
control, the ready, credit and status outputs and the gate-enable registers.
The root gate opens during reset, the clear pass and BIST, whenever a start,
a beat or a credit is pending, and until the drain is done. ``mat_ready`` falls
before the gate closes. Gates on each multiplier lane, bank and the drain
follow their valid flags.


Top
---

The top's logic lies in the spine between the two rows of partitions.

Stream slices
   Each partition's matrix stream is registered once in the spine beside that
   partition, with a two-entry skid buffer, because ready is registered at
   every hop. A slice's clock runs while its partition is enabled in the
   current run or the slice holds a beat. Its ready register is in the gated
   group and is cleared while the gate is still open, so a stopped slice never
   shows ready.

Vector unit
   A FIFO of four 256-bit beats at the centre of the spine receives the vector
   stream and feeds eight readers, one per partition. A beat is retired once
   every enabled partition has taken or passed all its elements, so the four
   beats let the fastest partition run at least 24 columns ahead of the
   slowest before the stream stalls, on top of the 32 elements each partition
   buffers. A reader sends only after its partition reports
   ``sts_started_run`` equal to the run, because elements that arrived earlier
   would be emptied by the partition's start. A start with an empty mask runs
   no reader, but its ceil(C/8) beats still arrive, or are already in the FIFO.
   They are added to a 24-bit count of owed beats, and the FIFO drops one beat
   from its head in each cycle while the count is not zero, since the next run
   would otherwise take them as its own vector. A start with partitions enabled
   that comes while beats are owed launches the readers only when the count
   reaches zero, and its partitions wait for elements until then.

Result merge
   Lane ``l`` sits beside column ``l`` and takes drain words from ``u_part{l}``
   and ``u_part{l+4}``, alternating when both have one. Each lane has its own
   valid bit, so a lane whose partitions are idle stays empty.

Register file
   AXI4-Lite at ``aclk``. A start write sets BUSY and clears DONE itself, and
   DONE is set only by done reports that carry the run number of that start,
   so no read after start can see the previous run's DONE. Start travels to
   ``clk`` as a toggle, with the enable mask, run number and column count, to a
   configuration stage at the centre and from there to one stage beside each
   column. Beside each partition the returned status is compared with the run
   number, and four flags per partition (ready, started, done and the echo of
   the start toggle) and a two-bit count of the nonzeros taken return to a
   status stage at the centre.

TAP
   IEEE 1149.1 at ``tck`` with an MBIST instruction whose data register
   starts each partition's BIST and reads its done and fail flags.

Clock and reset
   The reset synchronizer and pipeline, the divider beside the register file
   at the west end, and the scan ports.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - register-to-register stage at SS
     - ns
   * - period
     - 1.111
   * - less setup uncertainty
     - 1.078
   * - less 5% OCV (1.078 / 1.05)
     - 1.027
   * - less ``DFFHQNx1`` clock to output (about 90 ps at 20 ps slew and 3 fF)
     - 0.937
   * - less setup (about 20 ps)
     - 0.917

About 0.92 ns per stage is left for logic and wire, and every pipeline depth
above is set from it. Hold is checked at FF with 8 ps uncertainty.

The SRAM has a typical timing view only (0.7 V, 25 C), so its arcs carry a 10%
derate at SS and the figures that rest on it are estimates. Its 218 ps read
becomes 240 ps. The SRAM clock pins are reached about 30 ps ahead of their
bank's registers. The first adder stage, which starts from the read data, then
has 1.027 - 0.240 - 0.020 + 0.030 = 0.80 ns for the operand select and the
first adder stage (estimate). The issue logic has 1.027 - 0.090 - 0.050 - 0.030
= 0.86 ns to the SRAM's 50 ps address setup (estimate). At FF the SRAM's 50 ps
hold and the 8 ps uncertainty, less the 30 ps advance of the SRAM clock, ask for 28 ps of minimum
path, about the clock-to-output delay of a flop at FF (34 ps), so few hold
buffers are needed (estimate). The partition allows about 1,000 of them.

Partition ports are registered on both sides, and the spine register is less
than 30 um from the pin. The partition's SDC gives 40% of the period (0.444 ns)
outside and keeps 60% inside. The outside part needs the spine register's
clock to output, under 30 um of wire, a buffer and setup, about 0.14 ns, which
leaves about 0.3 ns for skew between the top's tree and the partition's own.

Top ports are counted from the mean clock arrival at the port registers.
Matrix and vector streams in at 0.44 ns leave 1.027 - 0.44 - 0.02 = 0.57 ns
for about 100 um from the south edge to the slices. Results out at 0.5 ns leave
1.027 - 0.5 - 0.09 = 0.44 ns for up to 320 um from the outer lanes to the
south centre, of which an unbuffered M7 wire would take about 0.1 ns
(estimate). AXI4-Lite is counted from ``s_axil_aclk`` at its pin. With 1.1 ns
outside, an input has (2.222 - 0.033 - 1.1) / 1.05 - 0.02 = 1.02 ns and an
output 0.95 ns. ``sts_irq`` is timed with the AXI4-Lite outputs. The divider
sits beside the register file so that ``aclk`` and the forwarded clock share
most of their path.

The test ports are counted from the mean arrival as well. ``scan_en`` and
``test_mode`` fan out to every partition, which keeps 60% of the period for its
own tree, and the spine needs about 300 ps to reach the far columns, so they
get 10% of the period outside and the chain ends 30%. In ``func`` and ``bist``
the scan inputs are timed for hold only, because they reach only the scan
inputs of the chains' first flops, which are read only while ``scan_en`` is
high. The TAP ports get 8 ns of the 20 ns ``tck`` period.

The longest spine link, from the centre to the far end of an outer partition,
is about 270 um and fits one stage with repeaters.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - partition area
     - um2
   * - standard cells after scan, tree and repair
     - 4,700
   * - tap cells
     - 90
   * - four SRAMs of 8.36 x 33.6 um
     - 1,124
   * - total
     - 5,914
   * - core at 56% utilization
     - 10,560

At 3:2 this gives sqrt(10,560 x 1.5) = 125.9 by 83.9 um. Snapped to the
0.054 um site and 0.27 um row, the core is 126.04 by 83.97 um (2,334 sites,
311 rows), 10,583 um2 at 55.9%. Every port is on the north edge, which faces
the spine, at about 330 signal pins on 126 um.

The four SRAMs stand upright along the south edge, flush with it, in two
facing pairs (``MY`` then ``R0``), so that each bank's logic lies against its
SRAM's pin edge (M4). They take 124 of the 311 rows over about a quarter of the
width.
Multipliers and merge sit in the middle under the stream ports, and the drain
between the banks and the result ports. The partition routes M1 to M6. Its grid
has M1 and M2 rails and M5 and M6 straps, and its supply pins are the M6
straps.

Die and spine
~~~~~~~~~~~~~

The top holds two rows of four partitions on either side of an east-west spine,
``u_part0`` to ``u_part3`` in the south row at ``R0`` and ``u_part4`` to
``u_part7`` in the north row at ``MX``, so that every partition faces the
spine. ``MX`` keeps the pin order along x, so ``u_part{l}`` and
``u_part{l+4}`` share column ``l``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - die
     - um
   * - width, 4 x 127.386 + 3 channels x 9.99 + 5.28 and 5.21 at the edges
     - 550
   * - height, 2 x 85.32 + 40 spine + 2 x 4.68 at the edges
     - 220

The partition's outline is frozen at 127.386 by 85.32 um, with a core of 126.846
by 84.78 um, larger than the estimate above because the core was sized again
from the cells after scan, tree and repair (run partition-reset-2, run record
SRAM read enable in reset, section Frozen outline). ``make utilization`` reads
55.8% on it (run top-closure-G4). The die stays at 550 by 220 um, the bump
grid's 11 by 4.4 pitches, and the edges give way: about 5.2 um at the west and
east and 4.68 um at the south and north. The top has rows only in the spine, so
the edges hold wiring alone. A channel is the largest whole number of 0.054 um
sites within 10 um, 9.99 um, so that the placement grid never widens it. The
columns start at x = 5.28, 142.66, 280.03 and 417.41 um, so the centre channel
is at x = 275.04 um. Matrix streams rise on M7 over the south row from the ports
under each column, and the vector and result ports sit at the south centre. The
spine holds all of the top's logic: the vector unit at the centre, each column's
slices, links and result lane beside it, and the register file, TAP and divider
at the west end. Its 22,000 um2 hold 5,602 um2 of cells on run top-closure-G5,
so the spine's height is set by its horizontal wiring, since partitions take M1
to M6 and M7 runs north-south.

The horizontal layers are M4 (pitch 48 nm, 20.8 tracks per um) and M6 (pitch
64 nm, 15.6 tracks per um), as given by the technology LEF and the platform's
track definitions. A 40 um spine has 833 + 625 = 1,458 tracks, and about 1,020
remain after via stacks to the M7 straps, cell pins and blockage (70%). M2
serves the spine's cells and is not counted. Each cut below is taken at the
middle of a column, or at the west face of the vector unit for the centre. A
column's own matrix and drain wires are counted at half, the ones that cross
its middle, because they land on M7 in the order of the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 34 18 8 8 8 8 8

   * - wires crossing the cut
     - per item
     - col 0
     - col 1
     - centre
     - col 2
     - col 3
   * - matrix streams, 128 + 2
     - 130
     - 130
     - 130
     - 0
     - 130
     - 130
   * - drain links, 64 + 9 + 2
     - 75
     - 75
     - 75
     - 0
     - 75
     - 75
   * - element links, 66 + 2
     - 68
     - 136
     - 272
     - 272
     - 272
     - 136
   * - result lanes, 64 + 12 + 1, and ``res_ready``
     - 77
     - 78
     - 155
     - 155
     - 155
     - 78
   * - vector port, half of 258
     - 129
     - 0
     - 0
     - 129
     - 0
     - 0
   * - configuration bus
     - 33
     - 33
     - 33
     - 33
     - 33
     - 33
   * - status flags and summary
     - 3, 10
     - 16
     - 22
     - 12
     - 12
     - 6
   * - BIST
     - 3
     - 24
     - 18
     - 12
     - 12
     - 6
   * - scan in and out
     - 16
     - 128
     - 96
     - 64
     - 64
     - 32
   * - scan enable, test mode, reset
     -
     - 4
     - 4
     - 4
     - 4
     - 4
   * - needed
     -
     - 624
     - 805
     - 681
     - 757
     - 500
   * - usable
     -
     - 1,020
     - 1,020
     - 1,020
     - 1,020
     - 1,020

The worst cut, in column 1, uses 79% of the usable tracks. A 30 um spine would
give 765 and fail there. The count was made for the planned buses, and the
RTL's are wider. Each partition returns six status wires, 29 run from the
status stage to the register file, and each column's configuration stage is
fed from the centre by 28 wires. This adds at most 88 wires at a cut, so the
column 1 cut needs at most 893 of its 1,020 tracks (estimate). The top's global
route must show no overflow at these cuts, and it showed none (run record Top
global route, section Fix).

Clock tree
~~~~~~~~~~

The clock enters at the centre of the south edge, rises through the centre
channel and runs as a balanced trunk east and west along the spine to each
partition's clock pin and the spine's registers, about 810 um of trunk in all.
The top's tree allows for the partition's own insertion delay, which its
timing model states. Inside the partition the SRAM clock pins are reached
about 30 ps ahead of their bank's registers.


Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

Bumps on a 50 um grid, alternating VDD and VSS, cover the die in five rows of
11, the first row 10 um above the die's south edge and the first column 25 um
from its west edge. That gives 55 sites, 28 VDD and 27 VSS. A 220 um die holds
five rows of the grid only with the first row between 8 and 12 um, so that every
16 um pad lies on the die. M8 and M9 carry a mesh fed at the bumps, modelled as
feed points on the M9 straps under each bump. The mesh has nine strap pairs per
bump pitch, so that every bump has exactly three straps of its own rail under
it, with three feed points on each (252 on VDD, 243 on VSS). Its straps are
1.76 um wide, the widest that keep the deck's 1 um space between long M8 or M9
edges at that pitch. M7 straps join the mesh to the partitions' M6 pins and to
the spine's rails.

Static drop is linear in current, so 3% at 1.25 times full load is 2.4% at
full load. It is shared as 1.8% for the top, from the bumps to the partition
pins, and 0.6% inside a partition, because the two drops add. At 0.7 V these
are 12.6 mV and 4.2 mV. Full load draws about 83 mW in standard cells and
80 mW in the 32 SRAMs at 2.5 mW each, about 233 mA in all and about 11 mA per
VDD bump (estimate). Measured on the final netlists of run top-closure-E, full
load is 212.3 mW in standard cells and 80 mW in the SRAMs (run record Static
drop at 1.25 times full load, section Power), well above that estimate.
Alternating bumps give each rail half the feed points of a same-rail grid, so
the mesh is sized by a grid-only analysis at the first top floorplan.

Sign-off's ir check holds each level to its share at the workload's power,
which is below full load, so the drop at 1.25 times full load is measured on
its own (section Drop at 1.25 times full load).

Drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop of each rail is measured on the final layouts of both levels with
OpenROAD's ``analyze_power_grid`` (``make ir-full-load``). For every partition
copy, the top's drop at that copy's pins and the copy's own drop are added, and
the sum must stay within 3% of 0.7 V (21 mV) on each rail. The top's own worst
drop anywhere must stay within the same limit.

Full load is derived from the workload run on the final netlists, with the TT
Liberty and the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - load
     - at full load
   * - data pins
     - the workload's toggle rate times ``r``, at most one transition per ``clk``
       cycle, with the measured duty
   * - clock pins
     - two transitions per period of their own clock, as if every clock gate were open
   * - SRAMs
     - 2.5 mW each, whatever their Liberty gives
   * - partitions, at the top
     - that copy's instance powers, each drawn through the nearest M6-M7 via of
       its rail, and an SRAM's through the vias over it in equal parts

``r`` is one over the mean duty of the SRAM read and write enables in the
workload window, so that every bank reads and writes each cycle. Each copy takes
its own ``r``, and the top takes it from the mean duty of all 32 SRAMs. Every
instance's power is then multiplied by 1.25. The partitions' front ends and the
spine's stream logic already run near their full rate in the workload, so scaling
them by ``r`` as well makes the figure an upper bound. Figures that count the SRAMs
are estimates, because their model is typical only.

A partition copy is fed at the M6-M7 vias that join its pins to the top's M7
straps. The top is fed at the points of ``bumps_VDD.loc`` and ``bumps_VSS.loc``,
which the mesh stage writes on the M9 straps under each bump, and every point
must lie on an M9 strap of its rail. At the top, a copy's supply pins are
replaced by one small load on the M7 strap over each of its vias, since the
solver would join the pins of a single instance at the middle of each pin
shape and crowd the copy's whole current there. The top's figure for a copy is
its worst via, which is added to the copy's worst drop inside wherever the two
lie. M8 and M9 take 0.4 ohm a square, since the platform gives them no
resistance.

On run I with the partition of run partition-reset-2, at 370.1 mW (estimate),
the drop is 1.67% on VDD, at the vias of ``u_part3`` and inside it, and 2.21%
on VSS, at ``u_part0``, within the limit. The top drops at most 0.91% and 1.08%
at a copy's vias, within its share, and a copy 0.79% and 1.13% inside, over its
share on VSS (``make ir-full-load`` on run I, run record Vector unit and TAP
mends).

Idle and partial load
~~~~~~~~~~~~~~~~~~~~~

Clocking is most of the standard-cell power, so the ratios are estimated from
the registers that stay clocked. The figures below are estimates, from the TT
Liberty (0.7 V, 25 C) at 20 ps clock slew and 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - energy per ``clk`` cycle
     - fJ
   * - ``DFFHQNx1`` clock pin, internal, data steady (VDD: rise 0.24, fall 0.35)
     - 0.59
   * - ``DFFHQNx1`` clock pin, 0.47 fF at 0.7 V
     - 0.23
   * - tree wire and buffers per flop, assumed equal to the pin load
     - 0.23
   * - clocked flop
     - 1.05
   * - ``ICGx2`` clock pin, closed, internal
     - 0.17
   * - ``ICGx2`` clock pin, 2.19 fF at 0.7 V, and its tree share
     - 2.14
   * - closed clock gate
     - 2.3

The assumptions are these:

* about 5,500 flops per partition (ports and skid buffers 500, element FIFO
  1,060, multipliers 660, bank queues 1,300, bank pipelines 1,400, the rest
  580) and 8,000 in the top (slices and links 4,900, vector unit 1,900, result
  lanes 600, registers, buses and TAP 600),
* clocking is 60% of a busy unit's dynamic power, at the high end for a
  pipelined datapath, since a lower share lowers the idle ratio and leaves the
  partial ratio nearly unchanged,
* leakage at TT is about 0.7 mW for the block with SLVT at its 32% ceiling
  (about 10 nW per SLVT cell and 0.1 nW per RVT cell),
* a busy partition runs at the workload's 1.63 nonzeros per cycle, or at the
  stream's full 1.97 for the upper partial figure.

Full load is then 52,000 flops x 1.05 fJ / 0.6 = 91 pJ per cycle, 82 mW, and
83 mW with leakage.

These register groups stay clocked when the block is idle:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - flops
     - gates
     - fJ per cycle
   * - per partition: reset pipeline, ``cfg_`` and ``test_mode`` ports, ``bist_start`` synchronizer, run control, ready, credit and status outputs, gate enables
     - 85
     - 2
     - 94
   * - eight partitions
     - 680
     - 16
     - 751
   * - top ``clk``: reset synchronizer and pipeline, divider, start toggle, status flags, ``vec_valid``, ``vec_ready`` and ``res_ready`` registers
     - 80
     - 70
     - 245
   * - top ``aclk``: AXI4-Lite handshake, STATUS and IRQ registers, at half rate
     - 24
     -
     - 13
   * - TAP at ``tck``, at 1/18 rate
     - 72
     -
     - 4
   * - clock trunk, 810 um at 0.145 fF/um, buffers as much again
     -
     -
     - 115
   * - total
     -
     -
     - 1,128

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load (estimate)
     - standard-cell power
     - ratio to full load
   * - full load
     - 83 mW
     - 100%
   * - idle, 1.13 pJ per cycle and leakage
     - 1.8 mW
     - 2.1%
   * - two partitions busy
     - 24.5 to 28.1 mW
     - 30 to 34%

Two busy partitions cost 19.3 to 23.3 pJ per cycle, their slices and links
2.1 pJ, the vector unit 3.3 pJ, two result lanes 0.5 pJ and the idle rest
1.1 pJ. Both ratios are within their limits of 15% and 40%, and the partial
figure has the smaller margin because the vector unit is shared.

``make power-ratio`` measured 3.9% idle and 26.3% with two partitions busy on
the final netlists of runs top-closure-G4 and top-closure-G5 with the partition
of run partition-reset-2 (run record Top on the passing partition, section Run
G4: ECO stages on run G's route).


Verification targets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - target
     - limit
     - measured by
   * - setup, SS 0.63 V 100 C, ``func`` and ``bist``
     - ``clk`` 1.111 ns, ``aclk`` 2.222 ns, ``tck`` 20 ns, 33 ps uncertainty, 5% OCV
     - sign-off timing, extracted
   * - setup in ``shift``
     - 10 ns
     - sign-off timing
   * - hold, SS and FF, every mode
     - 8 ps uncertainty
     - sign-off timing
   * - stream ports
     - 0.44 ns in, 0.5 ns out
     - sign-off port budgets
   * - AXI4-Lite ports and ``sts_irq``
     - 1.1 ns in and out, from ``s_axil_aclk``
     - sign-off port budgets
   * - ``scan_en`` and ``test_mode``
     - 10% of the ``clk`` period in
     - sign-off timing
   * - ``scan_in`` and ``scan_out``
     - 30% of the ``clk`` period in and out, inputs for hold only in ``func`` and ``bist``
     - sign-off port budgets
   * - ``tms``, ``tdi`` and ``tdo``
     - 8 ns in and out, from ``tck``
     - sign-off port budgets
   * - SLVT share, each level
     - at most 32% of cells
     - ``make vt-mix``
   * - partition utilization, taps included
     - 56%, within 3 points
     - ``make utilization``, and ``make part-check`` on the placed partition
   * - channels between partitions
     - at most 10 um
     - ``make channels``
   * - static IR drop at the workload's power
     - partition 0.6%, top 1.8%
     - sign-off ir
   * - static IR drop at 1.25 times full load
     - 3% of the supply per rail, top and partition added
     - ``make ir-full-load``
   * - idle standard-cell power
     - at most 15% of full load
     - ``make power-ratio``, idle run activity
   * - partial-load standard-cell power
     - at most 40% of full load
     - ``make power-ratio``, partial run activity
   * - SRAM enables
     - asserted only on cycles that access the bank
     - ``make sram-enables`` on the final netlists
   * - throughput
     - ``FIGURE nnz_per_kcycle`` at least 13,000
     - workload run
   * - memory BIST
     - passes on each partition's final netlist
     - bist runs on the synthesized and final netlists (sign-off gatesim)

``FIGURE nnz_per_kcycle`` is nonzeros times 1,000 over the cycles from the
first accepted beat to the last written sum. The testbench sees no SRAM write,
so it counts to the first result beat of the last partition to drain, which
adds the drain's fixed latency of a few cycles and errs on the low side. The workload run also prints the
figure counted to the last result beat. The power ratios use the activity of
the workload, idle and partial runs on the final netlists.

The top-level testbench checks every result word against the Python reference
model, and its runs are these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - workload
     - sustained workload, random rows, three nonzeros per column per band on average, empty columns included, throughput and full-load activity
   * - idle
     - clocks running with no work after a run, idle activity
   * - partial
     - two partitions busy ({0, 1}, {0, 4} and {2, 6}) and one alone ({7}), lanes without words, every lane alternating from its first word
   * - hazards
     - same-row products at every distance of the bank loop, both halves of a word, a long gap before the last beat, and one bank of each partition loaded at a time at full rate (``FIGURE bank_products_per_kcycle``, at least 900, since a bank takes one product a cycle)
   * - backpressure
     - random ``res_ready``, ``mat_valid`` and ``vec_valid`` gaps, full vector FIFO
   * - resets
     - each reset alone at minimum length, in mid-traffic, in each cycle of a transfer between clocks, from a random state, both together, and an access in the first cycle after each
   * - axil
     - every register, byte strobes, a read and a write in one cycle, START while busy, STATUS in each cycle after START, master on ``s_axil_aclk``
   * - bist
     - BIST through the TAP on each partition, requests meeting start, runs and resets, an MBIST update followed by 6,000 ``clk`` cycles of ``tck`` stopped low, captures on the fifth ``tck`` edge after the due rise of done at ``tck`` periods of 20, 21.5 and 25 ns in three phases each, and a second run with one stuck SRAM bit in every partition, each in another bank and near the last address
   * - vector
     - vector beats before start, back-to-back matrices with C mod 8 = 6 and C odd, a mask change between runs, a band below two nonzeros per column with the link rate printed, and STARTs with ENABLE = 0 whose beats come before their START, after it, and after the next run's START, with a run of no columns between two of them
   * - special
     - signed zeros, subnormals, infinities, NaNs, ties in rounding, overflow by rounding and cancellation in products and sums

The idle rules of section Idle and partial load are checked on the RTL, by
checks that the bench's build for ``make idle-check`` binds into every
``spmv_clock_gate`` and ``spmv_mbist``. A gate counts as open when its enable or
test enable is high, even behind a closed gate, because the lane, bank and
drain gates follow their own valid flags. While the block is idle, in the idle
run's window and in the last 100 cycles of every run, no gate may be open but
the two of ``spmv_clock_div2``. In the partial run, from the start write until
the last result word, no gate of a partition left out of the run, or of its
port in the spine, may be open. The BIST engine is clocked through every drain
and clear pass, since it shares the drain's gate, and its address, data and
mask must hold from the finish of one BIST to the launch of the next. The
flattened netlists hold neither module, so these checks do not run there.

The project's own scripts also run a scan shift simulation through every chain
(``make scan-shift-partition`` and ``make scan-shift-top``), a four-state reset
simulation in Icarus in which no control output is unknown after reset
(``make xcheck-partition`` and ``make xcheck-top``), and flat timing across the
hierarchy (``make flat-timing``). Figures that rest on the typical-only SRAM
model are reported as estimates.
