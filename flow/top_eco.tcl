source flow/asap7.tcl
set out $::env(TOP_OUT)
suppress_message STA 1212

# Timing ECO on the routed top, one corner a session: setup and hold at SS, then
# hold at FF. Cells that the repair leaves alone are locked, so that only new and
# resized cells move, and only nets whose pins changed lose their wires.
set corner $::env(CORNER)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_timing_libraries {RVT LVT SLVT} $corner
read_liberty $::env(PARTITION_LIB)
set ::clock_tree_built 1
read_sdc constraints/spmv_top.sdc
source flow/top_limits.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
set lvt_cells [get_lib_cells *_ASAP7_75t_L]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $lvt_cells
set_dont_use $slvt_cells

# extraction of the routed wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The extraction reaches timing only through a SPEF read back.
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef

set reports $out/eco_reports
file mkdir $reports
set handle [open $reports/slack_before_[string tolower $corner].txt w]
foreach side {max min} {
    puts $handle [format "%s %s wns %.1f tns %.1f" $corner $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $handle

# cells before the repair
set before {}
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}$location]
}

# repair
source flow/top_layers.tcl
global_route -start_incremental
if {$corner eq "SS"} {
    repair_design -max_wire_length $max_wire_length
    unset_dont_use $lvt_cells
    unset_dont_use $slvt_cells
    set_dont_use $dont_use
    repair_timing -setup -repair_tns 100 -setup_margin 5
    set_dont_use $lvt_cells
    set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin 5

# legalize the changed cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# nets of the changed cells are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
puts "top eco $corner: [llength $changed] cells changed, [dict size $nets] nets rerouted"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/eco_drc.rpt \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -repair_pdn_vias M2 \
    -droute_end_iter 64 -or_seed 1 -or_k 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "top eco $corner: $violations routing violations"
write_db $::env(ECO_OUTPUT)
