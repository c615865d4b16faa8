source flow/asap7.tcl
set out $::env(TOP_OUT)
suppress_message STA 1212

# Hold ECO on the routed top, after the threshold swaps and the port register ECO.
#
# The hold buffers placed at global route lose part of their margin to the
# detailed wires (run E: up to 46 ps at SS on a stream input, 95th percentile
# 28 ps), and no global-route margin is known to cover every endpoint. This stage
# therefore reads the extracted routes at SS, TT and FF together, finds every clk
# endpoint whose hold slack at any corner is under the margin, and puts delay
# buffers in front of its data pin. Only clk-to-clk paths are taken: with several
# corners in one session, the divided clocks get mixed latencies (a false -400 ps
# on the AXI4-Lite inputs), and sign-off judges those paths one corner a session.
# The new and the cut nets lose their wires and are routed by the net ECO stage;
# every other wire stays.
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

# Flat timing reads hold out of the partitions worse than the partition's timing
# model does: by up to 12.3 ps at FF over the 869 endpoints under 30 ps on run G4
# (10 ps on average, in every partition). Those paths are held to that loss and a
# little more.
set partition_hold_margin 14.0

proc corner_slacks {side limit} {
    # endpoint pin name -> slack in ps at each corner, clk-to-clk paths under the
    # limit, paths out of the partitions less their margin
    global corners partition_hold_margin
    set result [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 5000 \
                -endpoint_path_count 3 -slack_max [expr {$limit + $partition_hold_margin}]] {
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            if {$start_clock eq "" || $end_clock eq ""} {
                continue
            }
            if {[get_name $start_clock] ne "clk" || [get_name $end_clock] ne "clk"} {
                continue
            }
            set slack [get_property $path slack]
            if {[string match u_part* [get_full_name [get_property $path startpoint]]]} {
                set slack [expr {$slack - $partition_hold_margin}]
            }
            if {$slack >= $limit} {
                continue
            }
            set pin [get_full_name [get_property $path endpoint]]
            if {![dict exists $result $pin $corner] || $slack < [dict get $result $pin $corner]} {
                dict set result $pin $corner $slack
            }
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
    close [open $::env(HOLD_ECO_NETS) w]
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
# swap floor. Buffers follow only if an endpoint stays under the buffer floor.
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
# A swap makes the registers below the leaf earlier, so it must also keep every
# port register below it inside the window around the mean clk arrival (less a
# margin), unless that register was already further out.
source flow/top_ports.tcl
set ports [port_registers]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set window [expr {0.05 * $period}]
set skew_limit [expr {$window - 2.0}]
measure_ports
proc window_kept {names saved} {
    global arrivals means skew_limit
    foreach name $names {
        dict for {corner time} [dict get $arrivals $name] {
            set offset [expr {abs($time - [dict get $means $corner])}]
            set old [expr {abs([dict get $saved $name $corner] - [dict get $means $corner])}]
            if {$offset > $skew_limit && $offset > $old + 0.05} {
                return 0
            }
        }
    }
    return 1
}

proc swap_pass {leaves mode} {
    global block log state base_setup setup_floor swapped arrivals
    foreach name $leaves {
        set leaf [$block findInst $name]
        set below [ports_below $leaf]
        while {[set twin [faster_twin [[$leaf getMaster] getName]]] ne ""} {
            set master [[$leaf getMaster] getName]
            set saved $arrivals
            $leaf swapMaster [[ord::get_db] findMaster $twin]
            update_ports $below
            set kept [window_kept $below $saved]
            lassign $state cost worst
            set new_state [hold_state]
            lassign $new_state new_cost new_worst
            set new_setup [setup_misses $setup_floor]
            if {$mode eq "sum"} {
                set better [expr {$new_cost > $cost + 0.05}]
            } else {
                set better [expr {$new_worst > $worst + 0.05 && $new_cost >= $cost - 0.2}]
            }
            if {$better && $new_setup <= $base_setup && $kept} {
                puts $log [format "  %s: %s %s -> %s: hold sum %.1f ps, worst %.1f ps" $mode $name $master \
                    $twin $new_cost $new_worst]
                set state $new_state
                incr swapped
            } else {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                set arrivals $saved
                puts $log [format "  %s: %s %s -> %s refused: hold sum %.1f ps, worst %.1f ps, %d setup paths%s" \
                    $mode $name $master $twin $new_cost $new_worst $new_setup \
                    [expr {$kept ? "" : ", a port register leaves the window"}]]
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
    close [open $::env(HOLD_ECO_NETS) w]
    write_db $::env(HOLD_ECO_OUTPUT)
    exit
}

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

# The cut nets lose their wires, and the net ECO stage routes them and the new
# nets on a copy of the top that holds every other wire. The detailed router on
# the routed top redraws it whole (3 h 22 min at 6 threads on run E's copy).
# insert_buffer appends a number to the names given, so the nets are taken from
# the new cells' pins.
set routed_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend routed_nets [[$iterm getNet] getName]
        }
    }
}
set routed_nets [lsort -unique $routed_nets]
foreach name [lsort -unique $cut_nets] {
    if {[lsearch -exact $routed_nets $name] < 0} {
        error "top hold eco: the cut net $name is on no new buffer"
    }
}
set removed 0
foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
set handle [open $::env(HOLD_ECO_NETS) w]
puts $handle $routed_nets
close $handle
puts $log "nets left for the net ECO: [llength $routed_nets], wires removed: $removed"
close $log
puts "top hold eco: $count buffers, [llength $routed_nets] nets left for the net ECO"
write_db $::env(HOLD_ECO_OUTPUT)
