source flow/asap7.tcl
suppress_message STA 1212
# Hold and setup slack of every register data pin (D and SI) in func, one corner a
# session, on a database with its global routes (estimated) or with a SPEF. A report
# for scripts/hold_loss.py, which sets one such dump against another.
set corner $::env(CORNER)
read_db $::env(CHECK_DB)
read_timing_libraries {RVT LVT SLVT} $corner
read_liberty $::env(PARTITION_LIB)
set ::clock_tree_built 1
read_sdc constraints/spmv_top_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/top_layers.tcl
    estimate_parasitics -global_routing
}
set handle [open $::env(OUT) w]
foreach pin [get_pins -hierarchical */D] { lappend pins $pin }
foreach pin [get_pins -hierarchical */SI] { lappend pins $pin }
foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts $handle "[get_full_name $pin] $hold $setup"
}
close $handle
