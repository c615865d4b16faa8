Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition-place-1
     - partition
     - placement
     - -1.6
     - -14.9
     - +9.4 (ideal)
     - 0.194 (placer)
     - not run
     - 4,480 cells, 53.7%
     - partition-place
   * - partition-place-2
     - partition
     - placement
     - -225.2
     - -8,728
     - not kept
     - not kept
     - not run
     - not kept
     - partition-place
   * - partition-place-3
     - partition
     - placement
     - -10.0
     - -199.9
     - +15.8 (ideal)
     - 0.193 (placer)
     - not run
     - 4,483 cells, 53.8%
     - partition-place
   * - partition-place-4
     - partition
     - placement
     - -20.9
     - -121.0
     - +16.9 (ideal)
     - 0.194 (placer)
     - not run
     - 4,445 cells, 53.4%
     - partition-place
   * - partition-place-5
     - partition
     - placement
     - -8.4
     - -24.5
     - +16.9 (ideal)
     - 0.194 (placer)
     - not run
     - 4,433 cells, 53.3%
     - partition-place
   * - partition-place-6
     - partition
     - placement
     - -8.4
     - -24.5
     - +16.9 (ideal)
     - 0.194 (placer)
     - not run
     - 4,433 cells, 53.3%
     - partition-place
   * - partition-route-1
     - partition
     - clock tree
     - +1.6
     - 0
     - -170.3 (FF)
     - not run
     - not run
     - 4,565 cells, 54.6%
     - partition-route
   * - partition-route-3
     - partition
     - global route
     - -14.8
     - -173.1
     - +11.5 (FF)
     - 0
     - not run
     - 4,575 cells, 54.7%
     - partition-route
   * - partition-route-3
     - partition
     - GDS, sign-off
     - +6.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,574 cells, 54.7%
     - partition-route
   * - top-place-3
     - top
     - global route
     - -719.8
     - -36,103
     - +26.6 (ideal)
     - 16,823
     - not run
     - 3,572 cells
     - top-place
   * - top-place-5
     - top
     - placement
     - +6.3
     - 0
     - +33.9 (ideal)
     - not run
     - not run
     - 3,587 cells
     - top-place
   * - top-place-6
     - top
     - global route
     - -40.0
     - -71.0
     - +35.6 (ideal)
     - 23,881
     - not run
     - 3,591 cells
     - top-place
   * - top-place-7
     - top
     - placement
     - +13.9
     - 0
     - +34.1 (ideal)
     - not run
     - not run
     - 3,595 cells
     - top-place
   * - top-place-7
     - top
     - global route
     - -44.1
     - -57.5
     - +36.4 (ideal)
     - 13,250
     - not run
     - 3,595 cells
     - top-place
   * - top-place-8
     - top
     - placement
     - +13.9
     - 0
     - +34.1 (ideal)
     - not run
     - not run
     - 3,595 cells
     - top-place
   * - top-cts-t4
     - top
     - global route, placed partition views
     - -8.6
     - -15.2
     - -7.5 (FF)
     - 0
     - not run
     - 4,146 cells
     - top-cts
   * - top-route-final-views
     - top
     - clock tree
     - -30.5
     - -227.2
     - +4.8 (FF)
     - not run
     - not run
     - 6,211 scan flops
     - top-route
   * - top-route-final-views
     - top
     - global route
     - -65.0
     - -3,664
     - -49.3 (SS)
     - 0
     - not run
     - 714,701 um of wire
     - top-route
   * - top-route-2
     - top
     - global route
     - -42.6
     - -190.6
     - -24.9 (SS), -3.5 (FF)
     - 0
     - not run
     - 711,336 um of wire
     - top-route
   * - top-route-2
     - top
     - GDS and full sign-off
     - -82.2
     - -710.4
     - -26.4 (SS), -22.2 (TT)
     - 0
     - router 0; sign-off's rules open
     - 644,769 um of wire
     - top-route
   * - top-route-3
     - top
     - GDS and full sign-off
     - -82.2
     - -710.4
     - -26.4 (SS), -22.2 (TT)
     - 0
     - clean, LVS passed
     - 644,769 um of wire
     - top-route
   * - partition-names-1
     - partition
     - GDS and full sign-off
     - +23.2
     - 0
     - +1.5
     - 0
     - clean
     - 4,764 cell area; slew open
     - partition-names
   * - partition-names-3
     - partition
     - SIGNOFF PASS
     - +20.7
     - 0
     - +1.9
     - 0
     - clean
     - 4,765 cell area
     - partition-names
   * - top-closure-A
     - top
     - global route, stopped in detailed route
     - -47.2
     - -147.5
     - -19.9 (SS), -16.5 (FF)
     - 0
     - not run
     - 4,965 cell area
     - top-closure
   * - top-closure-B
     - top
     - GDS and full sign-off
     - -31.9
     - -110.1
     - -11.0 (SS), -12.7 (FF)
     - 0
     - clean, LVS passed
     - 5,050 cell area at global route; equiv, rtl and gatesim fail
     - top-closure
   * - top-closure-C
     - top
     - global route
     - -37.5
     - -124.9
     - +5.7 (SS), -0.5 (FF)
     - 0
     - not run
     - 5,167 cell area
     - top-closure
   * - top-closure-D
     - top
     - global route, stopped
     - -55.6
     - -308.9
     - +8.4 (SS), -1.0 (FF)
     - 0
     - not run
     - not kept
     - top-closure
   * - top-closure-E
     - top
     - GDS and full sign-off
     - +4.6 (flow check after the ECO)
     - 0
     - -17.0 (SS), -4.7 (TT), -13.1 (FF)
     - 0
     - DRC and LVS fail on the router patches that the ECO dropped
     - 5,049 cell area at global route
     - top-closure

   * - partition-reset-1
     - partition
     - GDS and full sign-off
     - +12.2
     - 0
     - +14.6
     - 0
     - clean
     - 4,841 cell area, die 10,892 (goal 10,870 missed)
     - bank-reset
   * - partition-reset-2
     - partition
     - GDS and full sign-off, SIGNOFF PASS
     - +14.7
     - 0
     - +16.8
     - 0
     - clean
     - 4,834 cell area, die 10,868.6
     - bank-reset
   * - top-closure-F
     - top
     - global route, stopped
     - -51.5 (flow check, func)
     - -185.5
     - +7.1 (SS), -4.4 (FF), -8.6 (TT)
     - 0
     - not run
     - not kept
     - top-closure
   * - top-closure-G
     - top
     - GDS and full sign-off (``39ce1b6``)
     - met (sign-off); +1.1 (flow check, func)
     - 0
     - -1.4 (SS), -0.4 (TT), -3.7 (FF)
     - 0
     - clean
     - die 121,000
     - top-closure
   * - top-closure-G2
     - top
     - run G with the hold ECO's leaf swaps, full sign-off (``16b64ce``)
     - +3.5 (sign-off)
     - 0
     - +0.26 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - top-closure
   * - top-closure-G4
     - top
     - run G through the port register, hold, mesh and net ECO stages, full sign-off (``890949b``)
     - +0.67 (sign-off)
     - 0
     - +4.18 (sign-off, worst corner)
     - 0
     - 25 corner-spacing markers
     - die 121,000
     - top-closure
   * - top-closure-G5
     - top
     - run G with 14 ps of hold kept out of the partitions and the net ECO checked on the spliced top, full sign-off and flat timing (``765d99b``)
     - +0.61 (sign-off)
     - 0
     - +4.35 (sign-off, worst corner)
     - 0
     - 10 corner-spacing markers in the routing check
     - die 121,000
     - top-closure
   * - top-closure-G6
     - top
     - run G5 with the net ECO's last markers repaired beside kept neighbours, full sign-off (``SIGNOFF PASS``) and flat timing (``355a34d``)
     - +0.62 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - top-closure
   * - release-1.0
     - both
     - run G6 and the partition of ``4b81460`` under ``signoff run --release`` (``SIGNOFF PASS`` at both levels), project checks and views
     - +0.62 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - release
   * - top-closure-G7
     - top
     - run G6 with the mesh drawn again for five bump rows and 1.76 um straps, full sign-off (``SIGNOFF PASS``), every project check passing, the drop at 1.25 times full load at 1.71% and 2.21% (``e38f859``)
     - +0.96 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - top-closure, ir-full-load
   * - release-1.1
     - both
     - run G7 and the partition of ``4b81460`` under ``signoff run --release`` (``SIGNOFF PASS`` at both levels), every project check, flat timing and views
     - +0.96 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - release
   * - clean-rebuild
     - both
     - ``make signoff`` from an empty ``build/`` in a clean clone (``3efa0b4``, then ``19f485b``), layouts equal to run G7's and the partition of ``4b81460``; ``SIGNOFF PASS`` at both levels, every project check and flat timing
     - +0.96 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - release
   * - signoff-settings
     - top
     - run G7's final layout at ``5287f13`` with the top's sign-off at 12 jobs and flat timing's nine sessions together (``SIGNOFF PASS spmv_top: 30 passed``, flat timing unchanged; 80 min for that part against 99)
     - +0.96 (sign-off)
     - 0
     - +4.33 (sign-off, worst corner)
     - 0
     - clean
     - die 121,000
     - release
   * - groute-hold-20
     - top
     - global route from run G's tree with the hold margin at FF raised from 10 to 20 ps (4,385 more cells than run G, +5.7% cell area); detailed route clean in 2 h 18 min, then no endpoint under the routed hold ECO's trigger (run G7: 174 buffers); later stages not run
     - -20.6 (func, SS, estimate)
     - -20.6
     - +20.0 (FF, estimate)
     - 0
     - not routed
     - die 121,000
     - release
   * - H
     - top
     - the top of the vector unit and TAP mends from synthesis, global-route hold margin 20 ps at FF, on the partition rebuilt unchanged; routed clean in 63 min, setup ECO, port register ECO, hold ECO (19 buffers), net ECO of 34 port nets and the hold ECO's nets
     - -30.8 (func, SS, after the setup ECO)
     - not kept
     - +15.0 (FF, global route)
     - 0
     - clean (detailed route)
     - 39,524 cells at global route, die 121,000
     - vector-tap-mends
   * - I
     - top
     - run H with the TAP's falling-edge update, from synthesis, on the same partition; port ECO on ``vec_valid`` and ``res_ready``, setup ECO at its intended margin, threshold swaps again after the net ECO, a swap and hold-buffer stage before the final; routed clean in 57 min; ``SIGNOFF PASS spmv_top: 29 passed`` (recorded)
     - +10.1 (sign-off)
     - 0
     - +0.17 (sign-off, worst corner)
     - 0
     - clean (detailed route)
     - 41,134 cells at global route, die 121,000
     - vector-tap-mends

Other records: ``partition-route`` (clock tree, routing and the partition's first full
sign-off run), ``bank-count`` (cell counts and throughput at two and four banks) and
``function`` (bench, mutants and the faults they found). The top's clock-tree and routing
runs are in ``top-cts`` and ``top-route``, and the partition's register-name fix and
its sign-off runs in ``partition-names``. The top's runs on the passing partition are in
``top-closure``, the static drop at 1.25 times full load in ``ir-full-load``, and the
bank's reset fix with the partition's rebuild in ``bank-reset``. The vector unit and TAP
mends and the top's runs H and I on them are in ``vector-tap-mends``.
The top's runs 1, 2 and 4 are in the ``top-place`` record. ``signoff.csv`` is written by
``signoff run --record`` and holds the main figures of the last recorded sign-off run.

RTL freeze
----------

The RTL is frozen at commit ``0e3826d``, whose last change held the register file's start
samples in reset until ``aclk`` leaves reset, after the four-state reset check on the top's
netlist found unknown ``mat_ready`` and ``res_valid`` outputs. Later RTL changes need a
reason from a report, a review or a failing test, and are recorded here.

