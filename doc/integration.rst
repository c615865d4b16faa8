Essequibo-SPMV integration notes
================================

Essequibo-SPMV is delivered as one hard block, ``spmv_top``, in ASAP7. The
solver chip carries sixteen copies, four beside each HBM3 stack, each with its
south edge toward the HBM controllers. The block holds eight copies of the
hardened partition ``spmv_partition`` in two rows about an east-west spine,
which carries the top's own logic. It is instantiated with no parameters. Its
ports, formats and registers are given in the Essequibo-SPMV interface.

Unless stated otherwise, the figures below come from run I, the top's layout
built from synthesis by ``make top-final`` with the scripts of commit
``1d94608`` on the partition of commit ``4b81460`` (run record Vector unit and
TAP mends, section Run I). They are read from the top's sign-off of run I, the
partition's sign-off of ``4b81460``, the project's own checks on the final
netlists of both, and the views that ``make views`` wrote from those layouts. A
figure that was not measured again names its run. Run E is the top's earlier
layout of commit ``13f5588``, and run G7 the layout of release 1.1, which holds
the RTL before the TAP and vector unit mends.

Sign-off passes at both levels: ``SIGNOFF PASS spmv_top: 29 passed`` on run I
and ``SIGNOFF PASS spmv_partition: 29 passed`` on the partition of ``4b81460``, among
them setup and hold in every mode at SS, TT and FF, the port registers, slew,
routing, DRC, LVS and the static drop at the workload's power. DRC ran on 242 of
the die's 1,210 windows, which sign-off draws, so the rest of the die has not
been checked by it. The static drop at 1.25 times full load is met on run I
at 1.67% on VDD and 2.21% on VSS against 3% (section IR drop).


Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 550 x 220 um, 121,000 um2, origin at the south-west corner
   * - core
     - inset 1.08 um on every side, 547.83 x 217.62 um
   * - partitions
     - 127.386 x 85.32 um each, south row ``u_part0`` to ``u_part3`` at ``R0``, north row ``u_part4`` to ``u_part7`` at ``MX``
   * - partition columns
     - x = 5.28, 142.66, 280.03 and 417.41 um, channels of 9.99 um
   * - spine
     - y = 90 to 130 um, the only rows of standard cells

The die is the ``SIZE`` of run I's abstract, the core that of its sign-off,
and the columns and channels those of ``make channels`` on run I.

Every signal pin sits on the south or the west edge. South pins are on M7
(0.032 x 0.4 um) and west pins on M4 (0.4 x 0.024 um). The north and east
edges carry no pins. Each group below is spread evenly over the free tracks of
its span, and south pins keep off the M7 supply straps.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - edge
     - span (um)
     - pins
     - contents, in order from the corner
   * - south
     - x = 12 to 130
     - 260
     - ``mat_valid[0]``, ``mat_ready[0]``, ``mat_data[127:0]``, then the same for partition 4
   * - south
     - x = 146 to 206
     - 260
     - the matrix streams of partitions 1 and 5
   * - south
     - x = 210 to 340
     - 569
     - result lanes 0 and 1, ``res_ready``, ``vec_valid``, ``vec_ready``, ``vec_data[127:0]``, ``clk`` (x = 275.152), ``rst_n``, ``vec_data[255:128]``, result lanes 2 and 3
   * - south
     - x = 344 to 404
     - 260
     - the matrix streams of partitions 2 and 6
   * - south
     - x = 420 to 538
     - 260
     - the matrix streams of partitions 3 and 7
   * - west
     - y = 80 to 98
     - 74
     - ``test_mode``, ``scan_en``, ``scan_in[71:0]``
   * - west
     - y = 99 to 121
     - 113
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``s_axil_aclk`` (y = 99.996), the AXI4-Lite channels, ``sts_irq``
   * - west
     - y = 122 to 140
     - 72
     - ``scan_out[71:0]``

The spans and positions are those of run I's abstract, which holds 1,868
signal pins, 1,609 on the south edge and 259 on the west edge. The exact order
of every pin is the pin-order file listed under Views. The
matrix streams of ``u_part{l}`` and ``u_part{l+4}`` enter under column ``l``.

The block may be placed at ``R0``, ``MX``, ``MY`` or ``R180`` with no change to
its supply (section Supply and bumps).


Layers
------

The block uses every routing layer of the kit, so the chip routes nothing over
it. Run I's abstract blocks every metal layer from M1 to M9, and the
threshold-voltage implant layers, with one rectangle from (0, 0) to
(548.91, 218.7) um, the die's origin to the upper-right corner of its core. It
lists no cut layer, because every metal layer is blocked. A strip 1.09 um wide
along the east edge and 1.3 um wide along the north edge lies outside the
blockage. Run I's GDS holds no shape in either strip but the cell boundary, so
the chip may route there.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - layer
     - use inside the block
   * - M1 to M6
     - In the spine, cell pins, M1 and M2 followpin rails, M5 and M6 supply straps and signal wiring from M2 up. The partitions block M1 to M6 over their whole outline.
   * - M7
     - north-south signals, among them every stream bit over the south row, the south pins, and supply straps of 0.544 um at a pitch of 5.4 um (VDD and VSS alternating every 2.7 um) over the whole die
   * - M8
     - east-west supply mesh of 1.76 um straps, one VDD and one VSS strap in every 5.556 um (nine pairs per bump pitch), and no signal wire
   * - M9
     - north-south supply mesh as on M8, whose straps are the block's supply pins

The strap widths and pitches in the table are those of run I's GDS.


Supply and bumps
----------------

The block has one supply, VDD, and its ground, VSS. Its supply pins are the M9
straps of the mesh, 97 for each rail in run I's abstract, each 1.76 um wide
and running the height of the core (y = 1.08 to 218.7 um). Each rail's straps
lie at a pitch of 5.556 um, interleaved with the other rail's. The mesh is
designed to be fed by bumps directly above it, on a 50 um grid of 11 columns
and 5 rows with VDD and VSS alternating. The first site is at (25, 10) um from
the block's south-west corner, and a site in column ``c`` and row ``r`` is VDD
when ``c + r`` is even.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - row y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 10, 110 and 210
     - 25, 125, 225, 325, 425, 525
     - 75, 175, 275, 375, 475
   * - 60 and 160
     - 75, 175, 275, 375, 475
     - 25, 125, 225, 325, 425, 525

That is 28 VDD and 27 VSS sites. Each site was modelled as a 16 um pad, under
which exactly three M9 straps of its own rail pass. The outer rows' pads reach
to 2 um of the south and north edges. With 11 columns and 5 rows, a mirror about
either axis, or ``R180``, maps every site onto one of the same rail. The die is
11 pitches wide and 4.4 high, so a copy abutted on the east continues the 50 um
grid but meets the same rail at the joint (x = 525 and 575 in row 10), and a
copy abutted on the north lies 20 um off the grid of the one below. A copy must
be placed with its south edge 10 um below a row of the chip's bump grid.

Up to run G6 the map had 4 rows from y = 35 um (44 sites) and the straps were
1.6 um wide. The five-row map and the wider straps were taken for the drop at
1.25 times full load (section IR drop).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 54

   * - clock
     - dir
     - frequency
     - use
   * - ``clk``
     - in
     - 900 MHz in ``func`` and ``bist``, 100 MHz in ``shift``
     - the core, the streams and the scan chains
   * - ``s_axil_aclk``
     - out
     - 450 MHz, and ``clk`` itself in ``shift``
     - the AXI4-Lite master
   * - ``tck``
     - in
     - 50 MHz, asynchronous to ``clk``
     - the TAP

``clk`` enters at the centre of the south edge and drives the block's own
balanced tree to the partitions and the spine's registers. Its pin presents
15.5 fF at SS, 15.6 fF at TT and 15.9 fF at FF in run I's Liberty views. The
port budgets below count from the mean arrival of ``clk`` at the port
registers. A chip register on a stream path must be clocked at that arrival, or
the difference comes out of the budget. The sign-off timing and the hand-off
SDC assume a setup uncertainty of 33 ps and a hold uncertainty of 8 ps on every
clock, with 5% OCV on cells and nets (derates of 1.05 late and 0.95 early).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - arrival after the pin (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean at the port registers
     - 725.4
     - 513.6
     - 394.3
   * - ``clk``, farthest port register from the mean
     - 44.1
     - 36.2
     - 31.3
   * - ``aclk``, mean at the AXI4-Lite registers
     - 814.6
     - 576.4
     - 442.0
   * - ``tck``, mean at the TAP's port registers
     - 206.3
     - 149.8
     - 118.7
   * - ``clk``, network latency, earliest to latest clock pin
     - 296.5 to 789.4
     - 220.7 to 566.7
     - 176.8 to 440.5
   * - ``clk``, insertion delay in the Liberty view, rise, minimum to maximum
     - 310.1 to 751.8
     - 231.0 to 539.7
     - 185.1 to 198.4

The first four rows are sign-off's clocks figures for run I, over 3,454 port
registers of ``clk``, 169 of ``aclk`` and 21 of ``tck``. The port registers of
``clk`` must lie within 55.55 ps (5% of the period) of their mean. On run I
none lies outside at any corner, and the farthest, at SS, is 11.5 ps inside the
limit. The fifth row is OpenSTA's ``report_clock_latency`` on the final
database with the SPEF of the views, at rising edges and with the SDC's
derates. The earliest pin is a partition's ``clk`` pin and the latest a
register of the top (``status_ready[2]`` at SS, ``status_ready[0]`` at TT and FF).
The last row is the clock-tree arcs of the ``clk`` pin in run I's Liberty
views. At SS and TT their maximum is the latest pin's latency without the late
derate (789.4 / 1.05 = 751.8 ps, 566.7 / 1.05 = 539.7 ps). At FF the maximum
of 198.4 ps is about 220 ps short, since the latest register of the top reads
440.5 ps, or 419.5 ps without the derate.
A partition's ``clk`` pin with a network latency of 198.4 ps and the partition's
own insertion delay of 225.4 ps (its FF view) would arrive at 423.8 ps, later
than that register. OpenSTA's published source of its clock latency search
picks the latest path by its latency with a macro pin's own clock-tree delay
added, while ``write_timing_model`` writes only that path's delay up to the
pin. The chip should take the block's insertion delay at FF from this table,
not from the FF view.

``s_axil_aclk`` is ``clk`` divided by two inside the block, through a second
clock gate on the same enable as the register file's ``aclk`` and beside it,
and is driven out on the west edge. The AXI4-Lite master, and any register
slice in front of the block, must be clocked from this pin. Its budgets of
1.1 ns count from ``s_axil_aclk`` at the pin, and a master that divides
``clk`` itself may run in the opposite phase. No clock-domain crossing is
needed on the master's side. The pin's arrival after ``clk`` at its own pin is
given below. The late arrival is that of sign-off's timing of run I, which
reads the same in every mode. The early arrival was read by OpenSTA on run I's
final database with sign-off's SPEF and the ``func`` SDC, where the late
arrival and the setup slack from ``s_axil_awaddr[7]`` equal sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``s_axil_aclk`` at its pin (ps)
     - SS
     - TT
     - FF
   * - late
     - 881.1
     - 620.3
     - 472.1
   * - early
     - 771.2
     - 543.8
     - 414.8

``s_axil_aclk`` keeps running at 450 MHz through ``rst_n``. At the release one
of its periods may be one ``clk`` cycle longer, and none is ever shorter. The
divider has no reset, so in four-state simulation ``s_axil_aclk`` is unknown
until shortly after the synchronized release.


Port budgets
------------

The chip must meet these budgets at the block's pins. A maximum input delay
is the latest arrival after the reference edge, and a maximum output delay is
the time that the chip needs after the block's pin before the next reference
edge. Every minimum is 0. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to see 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - in (max)
     - out (max)
     - reference
   * - ``mat_valid``, ``mat_data``, ``vec_valid``, ``vec_data``, ``res_ready``
     - 440 ps
     -
     - mean ``clk`` arrival at the port registers
   * - ``mat_ready``, ``vec_ready``, ``res_valid``, ``res_data``, ``res_tag``
     -
     - 500 ps
     - as above
   * - AXI4-Lite inputs
     - 1.1 ns
     -
     - ``s_axil_aclk`` at its pin
   * - AXI4-Lite outputs, ``sts_irq``
     -
     - 1.1 ns
     - as above
   * - ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - 333.3 ps
     - 333.3 ps
     - mean ``clk`` arrival
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 3.0 ns
     - 3.0 ns
     - as above
   * - ``scan_en``, ``test_mode``
     - 111.1 ps, 1.0 ns in ``shift``
     -
     - as above
   * - ``tms``, ``tdi``, ``tdo``
     - 8 ns
     - 8 ns
     - mean ``tck`` arrival at the TAP's port registers
   * - ``rst_n``, ``trst_n``
     - asynchronous
     -
     - reach their first register within 1.111 ns of the pin

The stream and AXI4-Lite budgets hold in all three modes. ``scan_en`` and
``test_mode`` are static within a mode, and every mode's SDC holds them by case
analysis, so their budgets are not timed. ``tdo`` changes on the falling edge
of ``tck``.

Run I's sign-off meets every budget in every mode at SS, TT and FF. The table
gives the worst slack that its timing reports show on a path from or to each
group, over all modes and corners. The stream inputs leave 21.5 ps of setup at
SS, so their 440 ps can hardly be relaxed. At FF the stream inputs leave
0.17 ps of hold against the minimum input delay of 0 (``mat_valid[1]`` into
``nonzero_count[2]``, in every mode), so a chip path into them must never be
faster than that minimum. The AXI4-Lite inputs leave 23.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - ports
     - setup (ps)
     - hold (ps)
   * - stream inputs
     - +21.5 at SS (``mat_valid[3]``)
     - +0.17 at FF (``mat_valid[1]``)
   * - stream outputs
     - +80.5 at SS (``res_tag[35]``)
     - +66.9 at FF (``res_data[99]``)
   * - AXI4-Lite inputs
     - +357.6 at SS (``s_axil_awaddr[7]``)
     - +23.7 at FF (``s_axil_wdata[3]``)
   * - AXI4-Lite outputs, ``sts_irq``
     - +754.1 at SS (``sts_irq``)
     - +41.4 at FF (``s_axil_rdata[31]``)
   * - ``scan_in``
     - +6,242.5 at SS in ``shift`` (``scan_in[22]``)
     - +13.2 at FF (``scan_in[65]``)
   * - ``scan_out``
     - +12.3 at SS in ``func`` and ``bist`` (``scan_out[31]``)
     - +94.0 at FF (``scan_out[64]``)
   * - ``tms``, ``tdi``, ``tdo``
     - +1,613.7 at SS (``tdo``)
     - +35.2 at FF (``tms``)

Flat timing across both levels, on the same netlists and parasitics, also
passes every mode and corner on run I (setup +7.1 ps at SS, hold +0.2 ps at
FF).


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum low time
     - condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` running, asserted and released asynchronously
   * - ``trst_n``
     - 20 ns
     - ``tck`` may be stopped

The chip brings the block up as follows:

#. Start ``clk`` and hold ``rst_n`` low for at least 16 cycles. The AXI4-Lite
   master must be held in reset with it, because a transaction in flight is
   dropped without a response.
#. Release ``rst_n``. The register file accepts AXI4-Lite requests no later
   than 16 ``clk`` cycles after the release.
#. Each partition then clears its SRAMs and sets its bit of STATUS.READY,
   within the bound that the Essequibo-SPMV interface gives in section Resets.
   A START that reaches a partition during the clear is held, so software need
   not wait for READY.

``trst_n`` resets the TAP alone and may be asserted at any time. What each
reset does to the other domain is listed in the Essequibo-SPMV interface,
section Resets.

The four-state reset simulation of run I's final netlists (``make
xcheck-top``) holds ``rst_n`` low for 16 cycles and ``trst_n`` for 20 ns. It
saw no unknown control output from the 17th to the 240th ``clk`` edge after
the release.


Test
----

The TAP follows IEEE 1149.1 and has IDCODE, MBIST and BYPASS only, with no
boundary-scan register. Its instructions and data registers are given in the
Essequibo-SPMV interface, section Test access port. Memory BIST runs through
the MBIST instruction in functional operation, with ``clk`` at 900 MHz and
both ``test_mode`` and ``scan_en`` at 0. The SRAMs are tested by BIST only.

Scan shifts on ``clk`` at 100 MHz with ``test_mode = 1`` and ``scan_en = 1``,
which hold every clock gate and both divider gates open. The block has 72
chains. Chain ``8p + c`` is chain ``c`` of partition ``p``, and chains 64 to
71 are the top's. Some chains pass an odd number of inverting stages, so their
``scan_out`` shows the complement of the bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - chains
     - flip-flops
     - output
     - count
   * - ``8p + c``, ``c`` = 0, 2, 5
     - 606
     - true
     - 24
   * - ``8p + c``, ``c`` = 1, 3, 4, 6, 7
     - 607
     - inverted
     - 40
   * - 64, 66, 68, 70
     - 779
     - inverted
     - 4
   * - 65, 67, 69, 71
     - 780
     - true
     - 4

The chains hold 45,060 flip-flops, and one load takes 780 cycles, 7.80 us at
100 MHz. The scan shift simulation of run I's final netlists (``make
scan-shift-top``) traced 72 chains of 606 to 780 flip-flops, 45,060 in all,
and every chain shifted exactly its traced length, with the split and polarity
of the table. The TAP's 129 registers (97 set/reset flip-flops and 32 others
in run I's netlist), its ``bist_start`` outputs and ``tdo`` included, stay off
the chains. Only shift is a sign-off mode, and capture with
``test_mode = 1`` and ``scan_en = 0`` has not been timed.


Power
-----

Power was computed at TT with the gate-level activity of the bench's runs on
run I's final netlists and extracted parasitics (``make power-ratio``). Full
load is the sustained workload, idle is the block with its clocks running and
no work, and partial load has ``u_part0`` and ``u_part1`` busy.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 14 14 20

   * - load
     - standard cells (mW)
     - of which clock (mW)
     - leakage (mW)
     - ratio to full load
     - SRAMs, kit view, run E (mW, estimate)
   * - full load
     - 128.6
     - 25.4
     - 0.22
     - 100%
     - 154.0
   * - idle
     - 5.0
     - 3.6
     - 0.27
     - 3.9%
     - 4.1
   * - partial load
     - 33.9
     - 9.1
     - 0.26
     - 26.4%
     - 40.8

The standard cells split as 12.6 mW in the spine and 115.9 mW in the
partitions at full load. Counted at 2.5 mW each, the 32 SRAMs add 80 mW, and
full load is 208.6 mW, about 298 mA from VDD at 0.7 V or 10.6 mA for each of
the 28 VDD bumps (estimate). The SRAM column rests on the kit's typical-only
SRAM view, which gives nearly twice the 2.5 mW at full load. It was read on run
E and has not been read again. Power at SS and FF has not been computed.


IR drop
-------

The block's static drop is limited to 3% a rail at 1.25 times full load, which
is 2.4% at full load. The two levels' drops add, so the limit is shared as
below. It counts from ideal supplies at the bumps, and the block uses all of
it, so none is left to the chip. The drop in the package, the bumps and any
chip supply network above them is outside this budget, and the chip must
provide for it on top.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 30 30

   * - share
     - at full load
     - at 1.25 times
     - sign-off, at the workload's power
     - at 1.25 times full load (``make ir-full-load``)
   * - top, bumps to partition pins
     - 1.8%
     - 2.25%
     - VDD 1.25%, VSS 1.22%, at 191.9 mW (estimate)
     - VDD 0.76 to 0.91%, VSS 0.81 to 1.08% at the copies' worst vias, and VDD 1.54%, VSS 1.42% at the top's own worst point (estimate)
   * - partition, pins to cells
     - 0.6%
     - 0.75%
     - VDD 0.47%, VSS 0.49%, at 22.6 mW (partition of ``4b81460``, estimate)
     - VDD 0.71 to 0.79%, VSS 1.10 to 1.13% over the eight copies (estimate)
   * - block
     - 2.4%
     - 3.0%
     - not summed
     - VDD 1.67%, VSS 2.21%, at 370.1 mW (estimate)

Sign-off measures each level alone at the workload's power. It feeds the top at
its bump sites, 252 points on VDD and 243 on VSS along the M9 straps under the
bumps, and the partition over its 16 M6 pins of each rail. ``make ir-full-load``
raises the workload's activity to every bank reading and writing each cycle,
counts each SRAM at 2.5 mW and scales the whole by 1.25. At the top each copy
draws its power through its own M6-M7 vias, and the copy's own drop is added to
the top's drop at its worst via, with the top fed at the same points
(Essequibo-SPMV specification, section Drop at 1.25 times full load). On run I
the worst sums are 11.7 mV on VDD at ``u_part3`` and 15.4 mV on VSS at
``u_part0``, above the top's own worst points (10.8 mV on VDD and 10.0 mV on
VSS), so the block meets its 3% on both rails with 5.6 mV to spare on VSS. The top stays
within its share. A partition exceeds its share on VSS in every copy and on VDD
in some, at its north rows beyond the last M6 pair. Every IR figure counts the
SRAMs, so each is an estimate.


Views
-----

``make views`` writes the hand-off views of both levels into ``build/views/LEVEL/``
from the final databases, where ``LEVEL`` is ``spmv_top`` or ``spmv_partition``. The
partition's views are needed only to time or verify the top again, and the top is built
and signed off against them. The views handed off are those of run I. ``make views``
wrote both levels' views in a checkout whose flow scripts are those of ``1d94608``, from
the top's layout of run I and the partition's layout of commit ``4b81460``. The files
carry no commit of their own, so these commits must be kept with them. On run I every
file below is present, and the pin-order check passed for both
abstracts (1,868 top pins, 1,609 on the south edge on M7 and 259 on the west edge on M4,
and 332 partition pins on the north edge on M5).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - file
     - note
   * - GDS
     - ``LEVEL.gds``
     - the top's holds the partition's layout
   * - LEF abstract
     - ``LEVEL.lef``
     - size, pins by layer, blockages, VDD and VSS pins
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - each corner written by a separate OpenROAD invocation, without a driving cell on the inputs
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - one extraction per invocation, and the kit has one set of rules, so the three agree
   * - Verilog netlist
     - ``LEVEL.v``
     - without taps and fill
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - written by OpenSTA with numbers in every budget, each exception under its reason
   * - pin order
     - ``flow/spmv_top.pins``, ``flow/spmv_partition.pins``
     - committed, and ``make views`` fails when a LEF's pins differ

The kit ships no layout for ``fakeregfile_128x64``. Both GDS files of run I hold an
empty structure of that name at every SRAM position, 4 in the partition and 32 in the
top, and the chip's stream-out must replace it with the memory's layout.

The top's Liberty has no arcs for the AXI4-Lite ports and ``sts_irq``, because their
clocks, ``aclk`` and the forwarded ``s_axil_aclk``, are not defined on input ports. The
chip times that interface from the budgets above, counted from ``s_axil_aclk`` at its
pin. The hand-off SDC picks one reference register per clock for all three corners,
where sign-off picks one per corner. In run I's SDCs it is ``drain_data[262]`` for
``clk`` in ``func`` and ``bist``, ``vec_ready`` in ``shift``, and
``u_tap.dr_shift[2]`` for ``tck``.

The partition's abstract of ``4b81460`` has every signal pin on its north edge
on M5, blocks M1 to M6 over its whole outline, and takes its 16 VDD and 16 VSS
M6 straps as supply pins. ``MX`` keeps its pin order along x, so both rows
present the same order to the spine.

Figures that rest on the SRAM's typical-only view are estimates. Among them
are the timing views around the banks, the SRAM power and every IR figure.
