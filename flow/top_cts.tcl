source flow/asap7.tcl
set out $::env(TOP_OUT)
suppress_message STA 1212

# slow corner alone
# OpenSTA gives a generated clock one source latency for every corner in a session,
# so aclk and s_axil_aclk are timed one corner a session. Hold is repaired at FF in
# flow/top_hold.tcl.
read_db $out/place.odb
read_timing_libraries {RVT LVT SLVT} SS
read_liberty $::env(PARTITION_LIB)
read_sdc constraints/spmv_top.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set lvt_cells [get_lib_cells *_ASAP7_75t_L]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $lvt_cells
set_dont_use $slvt_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition clock pins
# The tree builder puts the partitions and the spine's clock gates into one macro
# tree. The partitions are taken off the clock here and get a trunk of their own
# after the spine's tree is built.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        lappend partition_pins $iterm
    }
}

# spine tree
# The tree and its wire repair stay RVT, since LVT and SLVT are opened for setup
# repair alone. The clock wires are estimated at M5, which is close to the M4 and
# M6 that the tree uses, because the platform's single clock figure is about three
# times too resistive.
set_wire_rc -clock -layer M5
repair_clock_inverters
# Clusters are kept within 20 um and buffers within 40 um of each other, because
# the ungated registers lie scattered along the spine and a leaf spanning 100 um
# of M5 reached 170 ps of slew at TT.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -distance_between_buffers 40 -repair_clock_nets -dont_use_dummy_load
repair_clock_nets -max_wire_length 40

# divider gates
# The builder sees no clk path through the divider's gates to the aclk registers
# (CTS-0179), takes their branches for empty and pads each gate with about twenty
# delay buffers. The padding that serves a gate alone is removed again.
proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

set divider_gates [get_cells -hierarchical *u_clock_div2*u_icg]
foreach gate $divider_gates {
    set clock_pin [[$block findInst [get_full_name $gate]] findITerm CLK]
    set driver [clock_driver $clock_pin]
    while {$driver ne "" && [string match delaybuf_* [$driver getName]]
            && [llength [[$clock_pin getNet] getITerms]] == 2} {
        set input [[$driver findITerm A] getNet]
        set padding [$clock_pin getNet]
        $clock_pin connect $input
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $padding
        set driver [clock_driver $clock_pin]
    }
}

# trunk root
# The clock pin sits at the centre of the south edge below the channel between
# u_part1 and u_part2, so the pin's wire runs up the channel to the root, which
# stands on the spine's south edge to keep that unbuffered run short.
set clock_net [[$block findBTerm clk] getNet]
set spine_loads [$clock_net getITerms]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A run of repeaters at most 40 um apart ends in the named buffer.
set repeater_spacing [expr {40 * $dbu}]
proc clock_run {name master from_x to_x y input} {
    set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::repeater_spacing))))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
        set suffix [expr {$step == $steps ? "" : "_repeater$step"}]
        set net [clock_buffer $name$suffix $master $x $y $net]
    }
    return $net
}

set south_row [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set trunk_net [clock_buffer clk_trunk BUFx16f_ASAP7_75t_R $centre_x $south_row $clock_net]
foreach iterm $spine_loads {
    $iterm connect $trunk_net
}

# partition trunk
# From the centre, a run to each half of the spine feeds one run per column,
# which ends between that column's two clock pins. Each pin has a buffer of its
# own beside it, since the placed partition's clock pin loads 47 fF.
set columns {}
foreach iterm $partition_pins {
    set x [[$iterm getBBox] xCenter]
    dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
set partition_root [clock_buffer clk_partition BUFx16f_ASAP7_75t_R $centre_x $centre_y $trunk_net]
foreach half {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half_net [clock_run clk_partition_$half BUFx12f_ASAP7_75t_R $centre_x $half_x $centre_y $partition_root]
    foreach x $pair {
        set column [lsearch $column_xs $x]
        set column_net [clock_run clk_partition_column$column BUFx12f_ASAP7_75t_R $half_x $x $centre_y $half_net]
        foreach iterm [dict get $columns $x] {
            set pin_y [[$iterm getBBox] yCenter]
            set y [expr {$pin_y < $centre_y ? $pin_y + 2 * $dbu : $pin_y - 3 * $dbu}]
            set name clk_[[$iterm getInst] getName]
            $iterm connect [clock_buffer $name BUFx16f_ASAP7_75t_R $x $y $column_net]
        }
    }
}

# insertion delay balance
# Each partition's registers lie behind its own tree, whose delay its timing model
# states as max_clock_tree_path. Delay stages are added at the root of the shorter
# side until the partition pins lead the spine's mean register arrival by that delay
# at SS, within half a stage. Each stage is legalized before it is timed, because
# the stages stack at the spine's centre, where the vector unit leaves little room.
proc clock_tree_path {liberty} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set pattern {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}
    if {![regexp $pattern $text -> delay]} {
        error "top cts: no max_clock_tree_path in $liberty"
    }
    return $delay
}

proc pin_arrival {name clock} {
    set pin [sta::get_port_pin_error pin $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
}

proc partition_lead {} {
    set register_mean [mean_clock_arrival clk]
    set pin_sum 0.0
    foreach iterm $::partition_pins {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin_sum [expr {$pin_sum + [pin_arrival $name clk]}]
    }
    set pin_mean [expr {$pin_sum / [llength $::partition_pins]}]
    return [expr {$register_mean - $pin_mean}]
}

# A stage goes between the given loads and their net, which then feeds the stage.
proc delay_stage {name loads} {
    set first [lindex $loads 0]
    set source [$first getNet]
    set location [[$first getInst] getLocation]
    set net [clock_buffer $name BUFx4_ASAP7_75t_R {*}$location $source]
    foreach iterm $loads {
        $iterm connect $net
    }
    return [list [[[ord::get_db_block] findInst $name] findITerm A]]
}

# leaf balance
# The spine's registers are balanced in flow/top_skew.tcl with the procedures below.
# A leaf whose net also feeds buffers or clock gates is an inner node, and is left alone.
proc register_leaf {leaf} {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

source flow/top_skew.tcl

set insertion [clock_tree_path $::env(PARTITION_LIB)]
set_propagated_clock [all_clocks]
# The balance may have removed buffers that stood on the trunk, so the spine's
# loads are taken from the trunk again.
set spine_head {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_partition"} {
        lappend spine_head $iterm
    }
}
set partition_head [list [[$block findInst clk_partition] findITerm A]]
set stage_delay 25.0
set stages 0
while {1} {
    detailed_placement
    estimate_parasitics -placement
    set error [expr {[partition_lead] - $insertion}]
    if {abs($error) < $stage_delay / 2 || $stages >= 40} {
        break
    }
    if {$stages > 0 && abs($error - $last_error) < 5.0} {
        error [format "top cts: delay stage %d moved the partition lead by %.1f ps" $stages [expr {$error - $last_error}]]
    }
    set last_error $error
    incr stages
    if {$error > 0} {
        set partition_head [delay_stage clk_partition_delay$stages $partition_head]
    } else {
        set spine_head [delay_stage clk_spine_delay$stages $spine_head]
    }
}
puts [format "top cts: %d delay stages, partition pins lead by %.1f ps (target %.1f)" \
    $stages [partition_lead] $insertion]

# forwarded clock
# The AXI4-Lite budgets count from s_axil_aclk at its pin, so the port gate is
# delayed until the pin is no earlier than the aclk registers' mean arrival.
set port_gate [[$block findInst [get_full_name [get_cells -hierarchical *u_port_gate*u_icg]]] findITerm CLK]
proc port_lag {} {
    set register_mean [mean_clock_arrival aclk]
    return [expr {[pin_arrival s_axil_aclk s_axil_aclk] - $register_mean}]
}
set port_head [list $port_gate]
set port_stages 0
while {[port_lag] < -$stage_delay / 2 && $port_stages < 20} {
    incr port_stages
    set port_head [delay_stage clk_port_delay$port_stages $port_head]
    detailed_placement
    estimate_parasitics -placement
}
puts [format "top cts: %d port stages, s_axil_aclk %.1f ps after the aclk registers" $port_stages [port_lag]]

# propagated clocks
# The SDC is read again, so that the port budgets count from the built tree's
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/spmv_top.sdc
source flow/top_limits.tcl
detailed_placement
estimate_parasitics -placement
set reports $out/cts_reports
file mkdir $reports
report_clock_skew -setup -digits 1 > $reports/skew_before_repair.txt
report_clock_skew -hold -digits 1 >> $reports/skew_before_repair.txt
report_worst_slack -max -digits 1 > $reports/slack_before_repair.txt
report_tns -digits 1 >> $reports/slack_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/slack_before_repair.txt

# setup repair
# LVT and SLVT are opened for setup only, so that hold buffers stay RVT.
unset_dont_use $lvt_cells
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -repair_tns 100 -setup_margin 5
set_dont_use $lvt_cells
set_dont_use $slvt_cells

# hold repair
# Hold is fixed with 5 ps to spare, since a partition's hold reads a few ps
# worse in flat timing than through its timing model.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts_tree.odb

# reports
set handle [open $reports/slack_ss.txt w]
foreach side {max min} {
    puts $handle [format "%s wns %.1f tns %.1f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts $handle [format "partition lead %.1f target %.1f" [partition_lead] $insertion]
puts $handle [format "s_axil_aclk lag %.1f" [port_lag]]
close $handle
report_clock_latency -digits 1 > $reports/latency_ss.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_cts -out_file $reports/cts.txt
set slvt_share [dict get [report_cells $reports/cells_tree.txt] SL]

if {$slvt_share > 0.32} {
    error [format "top cts: SLVT is %.1f%% of the cells, over 32%%" [expr {100 * $slvt_share}]]
}
