source flow/asap7.tcl
suppress_message STA 1212

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set sram_power [expr {1e-3 * $::env(IR_SRAM_MW)}]

# design at TT
read_db $::env(IR_DB)
read_timing_libraries {RVT LVT SLVT} TT
foreach liberty $::env(IR_EXTRA_LIBERTY) {
    read_liberty $liberty
}
set clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set scene [sta::cmd_scene]
set cycle [sta::time_ui_sta [get_property [get_clocks clk] period]]

# clock network at full rate
# Every pin of the clock tree is given two transitions per period of its own
# clock, as if every clock gate were held open.
set pins [get_pins -hierarchical *]
foreach port [all_inputs] {
    lappend pins [sta::get_port_pin $port]
}
set clock_pins [dict create]
foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set period inf
    foreach clock [get_property $pin clocks] {
        set period [expr {min($period, [sta::time_ui_sta [get_property $clock period]])}]
    }
    if {$period ne "inf"} {
        dict set clock_pins $pin [expr {2.0 / $period}]
    }
}
if {[dict size $clock_pins] == 0} {
    error "ir_power: no clock pins in $level"
}

# Data pins keep the workload's duty and take its toggle rate times the ratio,
# capped at one transition per clk cycle, the most that a register output can make.
proc apply_full_load {ratio} {
    global pins clock_pins cycle

    # Setting one pin's activity makes OpenSTA propagate again on the next read, so
    # every pin is read before any is set.
    set measured {}
    set data_pins 0
    foreach pin $pins {
        if {[dict exists $clock_pins $pin]} continue
        incr data_pins
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "saif"} {
            lappend measured $pin $density $duty
        }
    }
    if {[llength $measured] < 3 * 0.95 * $data_pins} {
        error "ir_power: [expr {[llength $measured] / 3}] of $data_pins pins have workload activity"
    }
    foreach {pin density duty} $measured {
        sta::set_power_pin_activity $pin [expr {min($ratio * $density, 1.0 / $cycle)}] $duty
    }
    dict for {pin density} $clock_pins {
        sta::set_power_pin_activity $pin $density 0.5
    }
}

# Instance powers times the scale, one file a copy. Each SRAM counts at 2.5 mW
# whatever its Liberty gives, and a partition instance at the top is left to its
# own run.
proc write_powers {file} {
    global scale scene sram_master sram_power
    set standard 0.0
    set srams 0
    set handle [open $file.new w]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {$master eq $sram_master} {
            set power $sram_power
            incr srams
        } elseif {$master eq "spmv_partition"} {
            continue
        } else {
            set power [lindex [sta::instance_power $inst $scene] 3]
            set standard [expr {$standard + $power}]
        }
        if {$power > 0} {
            puts $handle [format "%s %.6e" [[sta::sta_to_db_inst $inst] getName] [expr {$scale * $power}]]
        }
    }
    close $handle
    file rename -force $file.new $file
    return [list $standard $srams]
}

if {$level eq "partition"} {
    # every instance's outline, by which its power is split over the feed vias
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $out/partition_cells.box.new w]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    close $handle
    file rename -force $out/partition_cells.box.new $out/partition_cells.box

    set table [open $out/partition_power.tbl.new w]
    puts $table "copy enable_duty ratio std_mw sram_mw full_mw scaled_mw"
    foreach {copy saif} $::env(IR_ACTIVITY) {
        read_saif -scope spmv_partition $saif

        # full-load ratio from the SRAM enables
        set duties {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
            if {[get_property $pin lib_pin_name] ni {ren_in wen_in}} continue
            lassign [get_property $pin activity] density duty origin
            if {$origin ne "saif"} {
                error "ir_power: $copy has no workload activity on [get_full_name $pin]"
            }
            lappend duties $duty
        }
        if {[llength $duties] == 0} {
            error "ir_power: $copy has no SRAM enables"
        }
        set duty [expr {[tcl::mathop::+ {*}$duties] / [llength $duties]}]
        if {$duty <= 0} {
            error "ir_power: $copy shows no SRAM access in the workload"
        }
        set ratio [expr {1.0 / $duty}]

        apply_full_load $ratio
        lassign [write_powers $out/$copy.power] standard srams
        set full [expr {$standard + $srams * $sram_power}]
        puts $table [format "%s %.4f %.4f %.4f %.4f %.4f %.4f" $copy $duty $ratio [expr {1e3 * $standard}] \
            [expr {1e3 * $srams * $sram_power}] [expr {1e3 * $full}] [expr {1e3 * $scale * $full}]]
        puts [format "ir_power: %s enables %.1f%% of cycles, ratio %.3f, standard cells %.3f mW at full load" \
            $copy [expr {100 * $duty}] $ratio [expr {1e3 * $standard}]]
    }
    close $table
    file rename -force $out/partition_power.tbl.new $out/partition_power.tbl
} else {
    # The top has no SRAM of its own, so its ratio comes from the partitions' mean
    # enable duty, read back from their table.
    set handle [open $out/partition_power.tbl]
    gets $handle
    set duties {}
    while {[gets $handle line] >= 0} {
        lappend duties [lindex $line 1]
    }
    close $handle
    if {[llength $duties] == 0} {
        error "ir_power: no partition rows in $out/partition_power.tbl"
    }
    set duty [expr {[tcl::mathop::+ {*}$duties] / [llength $duties]}]
    set ratio [expr {1.0 / $duty}]

    read_saif -scope spmv_top $::env(IR_ACTIVITY)
    apply_full_load $ratio
    lassign [write_powers $out/top.power] standard srams
    set table [open $out/top_power.tbl.new w]
    puts $table "level enable_duty ratio std_mw sram_mw full_mw scaled_mw"
    puts $table [format "top %.4f %.4f %.4f 0.0000 %.4f %.4f" $duty $ratio [expr {1e3 * $standard}] \
        [expr {1e3 * $standard}] [expr {1e3 * $scale * $standard}]]
    close $table
    file rename -force $out/top_power.tbl.new $out/top_power.tbl
    puts [format "ir_power: top ratio %.3f, standard cells %.3f mW at full load" $ratio [expr {1e3 * $standard}]]
}
