source flow/asap7.tcl
set out $::env(TOP_OUT)
suppress_message STA 1212

# Hold ECO on the routed top, after the threshold swaps.
#
# The hold buffers placed at global route lose part of their margin to the
# detailed wires (run E: up to 46 ps at SS on a stream input, 95th percentile
# 28 ps), and no global-route margin is known to cover every endpoint. This stage
# therefore reads the extracted routes at SS, TT and FF together, finds every clk
# endpoint whose hold slack at any corner is under the margin, and puts delay
# buffers in front of its data pin. Only clk-to-clk paths are taken: with several
# corners in one session, the divided clocks get mixed latencies (a false -400 ps
# on the AXI4-Lite inputs), and sign-off judges those paths one corner a session.
# The new and the cut nets lose their wires, and the incremental global route and
# the detailed router route them again; every other wire stays.
read_db $::env(HOLD_ECO_INPUT)
set block [ord::get_db_block]
set corners {ss tt ff}
define_corners {*}$corners
set partition_lib [dict create ss $::env(PARTITION_LIB) tt $::env(PARTITION_LIB_TYPICAL) \
    ff $::env(PARTITION_LIB_FAST)]
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach lib [kit_liberty $vt [string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $::sram_liberty
    read_liberty -corner $corner [dict get $partition_lib $corner]
}
set ::clock_tree_built 1
read_sdc constraints/spmv_top.sdc
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}

set reports $out/hold_eco_reports
file mkdir $reports
set log [open $reports/hold_eco.txt w]

# margins in ps: the ECO runs only if an endpoint is under the trigger at some
# corner, and then buffers every endpoint under the margin; an endpoint keeps the
# setup slack given at SS after its buffers
set hold_trigger 2.0
set hold_margin 5.0
set setup_keep 15.0
set buffer_cell BUFx2_ASAP7_75t_R
# delay of one buffer in a chain at each corner, from the kit's tables at a
# light load, rounded down so that the chain is long enough
set buffer_delay [dict create ss 26.0 tt 16.0 ff 11.0]
set max_chain 8

proc corner_slacks {side limit} {
    # endpoint pin name -> slack in ps at each corner, clk-to-clk paths under the limit
    global corners
    set result [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            if {$start_clock eq "" || $end_clock eq ""} {
                continue
            }
            if {[get_name $start_clock] ne "clk" || [get_name $end_clock] ne "clk"} {
                continue
            }
            set pin [get_full_name [get_property $path endpoint]]
            dict set result $pin $corner [get_property $path slack]
        }
    }
    return $result
}

proc setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -corner ss -to [get_pins $pin] -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

puts $log [format "hold before: %s" [join [lmap corner $corners {
    format "%s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]}] ", "]]

# Without an endpoint under the trigger, or with the repair switched off
# (HOLD_ECO_REPAIR = 0), the database passes on unchanged.
set trigger_misses [corner_slacks min $hold_trigger]
puts $log "endpoints under the trigger of $hold_trigger ps: [dict size $trigger_misses]"
dict for {pin slacks} $trigger_misses {
    puts $log "  $pin: [join [lmap {c s} $slacks {format "%s %.1f" $c $s}] ", "]"
}
if {![dict size $trigger_misses] || !$::env(HOLD_ECO_REPAIR)} {
    close $log
    puts "top hold eco: [dict size $trigger_misses] endpoints under $hold_trigger ps, repair $::env(HOLD_ECO_REPAIR), database unchanged"
    write_db $::env(HOLD_ECO_OUTPUT)
    exit
}

# First, without any new wire: the clock leaf buffer of each register under the
# trigger becomes its LVT, then its SLVT twin (same outline and pins), so that the
# register captures a little earlier. The first pass keeps a swap if the clk hold
# misses at the three corners shrink in sum, the second if the worst clk hold slack
# rises while the sum loses at most 0.2 ps. Either way no clk setup path at SS may
# fall under the setup floor (the scan-enable paths excepted, which no sign-off mode
# times at this period). The second pass takes the leaves of the endpoints under the
# swap floor. Buffers, and with them a new detailed route of the whole top (about
# two hours), follow only if an endpoint stays under the buffer floor.
set setup_floor 0.0
set swap_floor 0.5
set buffer_floor 0.0
proc hold_state {} {
    # sum of the negative clk hold slacks over the corners, and the worst slack
    global hold_trigger
    set cost 0.0
    set worst 1e9
    dict for {pin slacks} [corner_slacks min $hold_trigger] {
        dict for {corner slack} $slacks {
            set cost [expr {$cost + min($slack, 0.0)}]
            set worst [expr {min($worst, $slack)}]
        }
    }
    return [list $cost $worst]
}
proc setup_misses {floor} {
    set count 0
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $floor] {
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne "clk" \
                || [get_name $end_clock] ne "clk"} {
            continue
        }
        if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} {
            continue
        }
        incr count
    }
    return $count
}
proc faster_twin {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set twin [string range $master 0 end-[string length $from]]$to
            return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
        }
    }
    return ""
}
proc leaves_of {misses} {
    set leaves {}
    dict for {pin slacks} $misses {
        set flop [sta::sta_to_db_inst [[get_pins $pin] instance]]
        foreach iterm [$flop getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
                    lappend leaves [[$driver getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $leaves]
}
proc swap_pass {leaves mode} {
    global block log state base_setup setup_floor swapped
    foreach name $leaves {
        set leaf [$block findInst $name]
        while {[set twin [faster_twin [[$leaf getMaster] getName]]] ne ""} {
            set master [[$leaf getMaster] getName]
            $leaf swapMaster [[ord::get_db] findMaster $twin]
            lassign $state cost worst
            set new_state [hold_state]
            lassign $new_state new_cost new_worst
            set new_setup [setup_misses $setup_floor]
            if {$mode eq "sum"} {
                set better [expr {$new_cost > $cost + 0.05}]
            } else {
                set better [expr {$new_worst > $worst + 0.05 && $new_cost >= $cost - 0.2}]
            }
            if {$better && $new_setup <= $base_setup} {
                puts $log [format "  %s: %s %s -> %s: hold sum %.1f ps, worst %.1f ps" $mode $name $master \
                    $twin $new_cost $new_worst]
                set state $new_state
                incr swapped
            } else {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                puts $log [format "  %s: %s %s -> %s refused: hold sum %.1f ps, worst %.1f ps, %d setup paths" \
                    $mode $name $master $twin $new_cost $new_worst $new_setup]
                break
            }
        }
        flush $log
    }
}
set state [hold_state]
set base_setup [setup_misses $setup_floor]
set swapped 0
set leaves [leaves_of $trigger_misses]
puts $log [format "leaf swaps: %d leaves, hold sum %.1f ps, worst %.1f ps, %d setup paths under %.1f ps at SS" \
    [llength $leaves] {*}$state $base_setup $setup_floor]
swap_pass $leaves sum
swap_pass [leaves_of [corner_slacks min $swap_floor]] worst
set trigger_misses [corner_slacks min $hold_trigger]
set low [corner_slacks min $buffer_floor]
puts $log [format "after %d leaf swaps: %d endpoints under %.1f ps, %d under %.1f ps, %d under %.1f ps, worst %.1f ps" \
    $swapped [dict size $trigger_misses] $hold_trigger [dict size [corner_slacks min $swap_floor]] $swap_floor \
    [dict size $low] $buffer_floor [lindex [hold_state] 1]]
dict for {pin slacks} $trigger_misses {
    puts $log "  $pin: [join [lmap {c s} $slacks {format "%s %.1f" $c $s}] ", "]"
}
if {![dict size $low] || ([info exists ::env(HOLD_ECO_BUFFERS)] && !$::env(HOLD_ECO_BUFFERS))} {
    close $log
    puts "top hold eco: $swapped leaf swaps, [dict size $low] endpoints under $buffer_floor ps, no buffers"
    write_db $::env(HOLD_ECO_OUTPUT)
    exit
}

# incremental global route from the stored guides
source flow/top_layers.tcl
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
set cut_nets {}
set count 0
for {set round 1} {$round <= 3} {incr round} {
    set misses [corner_slacks min $hold_margin]
    puts $log "round $round: [dict size $misses] endpoints under $hold_margin ps"
    if {![dict size $misses]} {
        break
    }
    set inserted 0
    dict for {pin slacks} $misses {
        set stages 0
        dict for {corner slack} $slacks {
            set need [expr {int(ceil(($hold_margin - $slack) / [dict get $buffer_delay $corner]))}]
            set stages [expr {max($stages, $need)}]
        }
        set stages [expr {min($stages, $max_chain)}]
        set setup [setup_slack $pin]
        set room [expr {int(floor(($setup - $setup_keep) / (1.3 * [dict get $buffer_delay ss])))}]
        if {$room < $stages} {
            puts $log [format "  %s: %d stages wanted, setup %.1f ps leaves room for %d" $pin $stages $setup $room]
            set stages [expr {max($room, 0)}]
        }
        if {$stages == 0} {
            continue
        }
        set sta_pin [get_pins $pin]
        set db_pin [sta::sta_to_db_pin $sta_pin]
        set db_inst [$db_pin getInst]
        lassign [$db_inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set net [$db_pin getNet]
        lappend cut_nets [$net getName]
        for {set stage 0} {$stage < $stages} {incr stage} {
            incr count
            insert_buffer -buffer_cell $buffer_cell -load_pins [list $sta_pin] -location $location \
                -buffer_name hold_eco_$count -net_name hold_eco_net_$count
            incr inserted
        }
        puts $log [format "  %s: %d stages (%s)" $pin $stages [join [lmap {c s} $slacks {format "%s %.1f" $c $s}] ", "]]
    }
    puts $log "round $round: $inserted buffers"
    if {!$inserted} {
        break
    }
}
puts $log [format "buffers: %d on %d nets" $count [llength [lsort -unique $cut_nets]]]

# Only the new buffers move: every other cell is locked while they are legalized.
set locked {}
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        incr moved
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts $log "new cells to legalize: $moved"
flush $log
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The cut nets and the new ones lose their wires and are routed again.
set rerouted 0
foreach name [lsort -unique $cut_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $log "wires removed: $rerouted"
global_route -end_incremental -congestion_report_file $out/hold_eco_congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/hold_eco_drc.rpt -output_maze $out/hold_eco_maze.log \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -repair_pdn_vias M2 \
    -droute_end_iter 64 -or_seed 1 -or_k 1 -verbose 1
set violations [detailed_route_num_drvs]
puts $log "detailed route: $violations violations"
close $log
puts "top hold eco: $count buffers, $violations routing violations"
write_db $::env(HOLD_ECO_OUTPUT)
