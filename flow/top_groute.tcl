source flow/asap7.tcl
set out $::env(TOP_OUT)
suppress_message STA 1212

# slow corner alone, as in the tree stage, and hold at FF in flow/top_hold.tcl
# The first pass starts from the tree. The last pass follows the hold repair at FF,
# whose buffers on the scan enable broke the slew limit at SS. It repairs slew with
# a margin of 35%, because detailed wires raised a scan enable pin from 243 to 330 ps
# against this estimate, and setup without removing buffers, which would undo the
# hold repair.
set pass $::env(GROUTE_PASS)
read_db $::env(GROUTE_INPUT)
read_timing_libraries {RVT LVT SLVT} SS
read_liberty $::env(PARTITION_LIB)
set ::clock_tree_built 1
set stream_hold_margin 30
read_sdc constraints/spmv_top.sdc
source flow/top_limits.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
set lvt_cells [get_lib_cells *_ASAP7_75t_L]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

source flow/top_layers.tcl

# global route
# The router writes a congestion report only where it finds overflow, so old ones go first.
file delete {*}[glob -nocomplain $out/groute_congestion_${pass}*.rpt]
global_route -congestion_iterations 30 -congestion_report_file $out/groute_congestion_$pass.rpt -verbose
estimate_parasitics -global_routing
set reports $out/groute_reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/slack_before_repair_$pass.txt
report_tns -digits 1 >> $reports/slack_before_repair_$pass.txt
report_worst_slack -min -digits 1 >> $reports/slack_before_repair_$pass.txt

# repair on routed estimates
# Buffer removal is left out of every setup repair: in the incremental route it
# stopped the first pass in its first move with GRT-0229 (an edge usage of 65,535).
if {$pass eq "first"} {
    set design_margins {}
    set setup_moves -skip_buffer_removal
} else {
    set design_margins {-slew_margin 35 -cap_margin 20}
    set setup_moves -skip_buffer_removal
}
global_route -start_incremental
repair_design -max_wire_length $max_wire_length {*}$design_margins
unset_dont_use $lvt_cells
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -repair_tns 100 -setup_margin 10 {*}$setup_moves
set_dont_use $lvt_cells
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/groute_congestion_${pass}_repair.rpt
estimate_parasitics -global_routing

write_db $::env(GROUTE_OUTPUT)

# reports
set handle [open $reports/slack_ss_$pass.txt w]
foreach side {max min} {
    puts $handle [format "%s wns %.1f tns %.1f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $handle
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded > $reports/setup_paths_$pass.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$pass.txt
report_clock_skew -setup -digits 1 > $reports/skew_$pass.txt
report_clock_skew -hold -digits 1 >> $reports/skew_$pass.txt
set slvt_share [dict get [report_cells $reports/cells_$pass.txt] SL]

# A route with overflow is kept for inspection, but the stage fails.
set congested 0
set last_report $out/groute_congestion_${pass}_repair.rpt
if {[file exists $last_report]} {
    set handle [open $last_report]
    set congested [regexp -all {overflow:[1-9]} [read $handle]]
    close $handle
}
if {$congested > 0} {
    error "top global route: $congested congested gcells, see $last_report"
}
if {$slvt_share > 0.32} {
    error [format "top global route: SLVT is %.1f%% of the cells, over 32%%" [expr {100 * $slvt_share}]]
}
