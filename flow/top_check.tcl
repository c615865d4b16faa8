source flow/asap7.tcl
suppress_message STA 1212

# One corner and one mode a session, as sign-off judges them. Report only.
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $::env(CHECK_DB)
read_timing_libraries {RVT LVT SLVT} $corner
read_liberty $::env(PARTITION_LIB)
set ::clock_tree_built 1
# OpenSTA passes no edge through an ICG whose test enable is held at 1, so shift
# is judged here by the flow's own SDC (mode flow), which leaves scan_en free.
if {$mode eq "flow"} {
    read_sdc constraints/spmv_top.sdc
} else {
    read_sdc constraints/spmv_top_$mode.sdc
}
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/top_layers.tcl
    estimate_parasitics -global_routing
}
set file $::env(CHECK_REPORTS)/check_${mode}_[string tolower $corner].txt
set handle [open $file w]
foreach side {max min} {
    puts $handle [format "%s %s %s wns %.1f tns %.1f" $mode $corner $side \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $handle
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $file
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
