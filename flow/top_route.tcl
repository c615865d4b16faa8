source flow/asap7.tcl
set out $::env(TOP_OUT)

read_db $out/groute.odb
set block [ord::get_db_block]

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check
# finds nothing to repair. It is run to keep the step in the flow.
check_antennas -report_file $out/groute_antenna.rpt

# detailed route
# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -repair_pdn_vias M2 \
    -droute_end_iter 64 -or_seed 1 -or_k 1 -verbose 1
write_db $out/route_unchecked.odb
check_antennas -report_file $out/route_antenna.rpt

# signal wires above M7
# dbWire has no shape list in Tcl, so each wire is decoded for its layers.
proc wire_levels {wire} {
    set levels {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]} {
            dict set levels [[$decoder getLayer] getRoutingLevel] 1
        }
    }
    return [dict keys $levels]
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach level [wire_levels [$net getWire]] {
        if {$level > 7} {
            incr high_wires
        }
    }
}

# The routed database is kept even with violations, which the next stage reports.
set violations [detailed_route_num_drvs]
puts "top route: $violations violations, $high_wires signal nets above M7"
write_db $out/route.odb

if {$high_wires > 0} {
    error "top route: $high_wires signal nets above M7"
}
