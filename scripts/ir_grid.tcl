set level $::env(IR_LEVEL)
set net $::env(IR_NET)
set out $::env(IR_OUT)
set powers $::env(IR_POWERS)
set supply $::env(IR_SUPPLY)

# No Liberty is read, so that the solver takes only the instance powers given
# here. With Liberty loaded it adds OpenSTA's own figure to them.
read_db $::env(IR_DB)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, so they take sign-off's 0.4 ohm a
# square. It is set on the layers, since set_layer_rc reads Liberty's units and, with
# none loaded, takes 0.01 as 0.01 ohm/m.
foreach layer {M8 M9} {
    [[ord::get_db_tech] findLayer $layer] setResistance 0.4
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc load_powers {file} {
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) (\S+)$} $line -> name power]} {
            error "ir_grid: unreadable line in $file: $line"
        }
        set_pdnsim_inst_power -inst $name -power $power
        incr count
    }
    close $handle
    if {$count == 0} {
        error "ir_grid: no instance power in $file"
    }
}

# Every source must lie on a strap of the net on the given layer, because the solver
# otherwise takes the nearest node without a word.
proc check_sources {file layer} {
    global block net
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ","] x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "ir_grid: source $line in $file lies on no $layer strap of $net"
        }
        incr count
    }
    close $handle
    if {$count == 0} {
        error "ir_grid: no source in $file"
    }
}

# Worst drop over the instance pins of the net, which is the worst anywhere on it,
# since a resistive grid has its extremes where current enters or leaves. Returns
# that drop and the worst drop over the via loads of each named partition copy.
proc read_drops {file copies} {
    global net supply
    set handle [open $file]
    gets $handle
    set worst ""
    set pins [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line ","]
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
        if {[regexp {^ir_load_(.+)_(VDD|VSS)_[0-9]+$} [lindex $fields 0] -> copy]} {
            if {![dict exists $pins $copy] || $drop > [dict get $pins $copy]} {
                dict set pins $copy $drop
            }
        }
    }
    close $handle
    if {$worst eq ""} {
        error "ir_grid: no node voltage in $file"
    }
    foreach copy $copies {
        if {![dict exists $pins $copy]} {
            error "ir_grid: no voltage at the $net via loads of $copy in $file"
        }
    }
    return [list $worst $pins]
}

set table [open $out/${level}_drop_$net.tbl.new w]
puts $table "instance net drop_mv drop_pct"

if {$level eq "partition"} {
    # each copy with its own activity and its own feed points
    foreach copy $::env(IR_COPIES) {
        load_powers $powers/$copy.power
        check_sources $::env(IR_FEEDS)/${copy}_$net.loc M6
        analyze_power_grid -net $net -vsrc $::env(IR_FEEDS)/${copy}_$net.loc -voltage_file $out/${copy}_$net.csv
        set worst [lindex [read_drops $out/${copy}_$net.csv {}] 0]
        puts $table [format "%s %s %.3f %.4f" $copy $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
    }
} else {
    # the top's cells, and each partition copy's power on the loads over its vias
    load_powers $powers/top.power
    load_powers $powers/top_loads.power
    set partitions $::env(IR_COPIES)

    set sources $::env(IR_BUMPS)
    if {[info exists ::env(IR_OVERRIDE)] && $::env(IR_OVERRIDE) ne ""} {
        puts "ir_grid: sources from $::env(IR_OVERRIDE)"
        source $::env(IR_OVERRIDE)
    }
    check_sources $sources M9

    analyze_power_grid -net $net -vsrc $sources -voltage_file $out/top_$net.csv
    lassign [read_drops $out/top_$net.csv $partitions] worst pins
    puts $table [format "top %s %.3f %.4f" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
    dict for {copy drop} $pins {
        puts $table [format "%s %s %.3f %.4f" $copy $net [expr {1e3 * $drop}] [expr {100 * $drop / $supply}]]
    }
}

close $table
file rename -force $out/${level}_drop_$net.tbl.new $out/${level}_drop_$net.tbl
