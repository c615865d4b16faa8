source flow/asap7.tcl
source $::env(SETTINGS)
set out $::env(RESULTS)
suppress_message STA 1212

read_db $out/cts.odb
read_corner_libraries $repair_vt
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed estimates
# The incremental router stopped in the first setup move with GRT-0228 (an edge
# usage of 65,535), so the repair works on the first route's estimates and the
# whole block is routed again after it.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# A hold buffer on the scan enable drove 94 pins at 306 ps here and 350 ps once
# extracted, so slews are repaired again after hold, with a 20% margin. That repair
# uses RVT buffers alone, since an SLVT buffer it placed on the scan enable took
# 25 ps of hold from the SE pins behind it.
set_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $out/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# hold again on the new routes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $out/grt_congestion_hold.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas
check_placement -verbose

write_db $out/grt.odb

# reports
report_worst_slack -max -digits 1 > $out/grt_slack.rpt
report_tns -digits 1 >> $out/grt_slack.rpt
report_worst_slack -min -digits 1 >> $out/grt_slack.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/grt_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $out/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/grt_drv.rpt
report_cells $out/grt_cells.rpt

