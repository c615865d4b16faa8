set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top feeds each partition through the M6-M7 vias of its partition grid, so
# those vias, in the partition's own coordinates, are its sources.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spmv_partition"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] == 0} {
    error "ir_feeds: no spmv_partition instance in $::env(IR_DB)"
}

file mkdir $out
foreach name $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "ir_feeds: $name is placed at $orient"
    }
    foreach net {VDD VSS} {
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        set feeds 0
        set handle [open $out/${name}_$net.loc.new w]
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                if {$orient in {MY R180}} {
                    set x [expr {[$box xMax] - $x}]
                } else {
                    set x [expr {$x - [$box xMin]}]
                }
                if {$orient in {MX R180}} {
                    set y [expr {[$box yMax] - $y}]
                } else {
                    set y [expr {$y - [$box yMin]}]
                }
                set size [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                puts $handle [format "%.3f, %.3f, %.3f, %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    [expr {double($size) / $dbu}] $voltage]
                incr feeds
            }
        }
        close $handle
        if {$feeds == 0} {
            error "ir_feeds: no M6-M7 via of $net over $name"
        }
        file rename -force $out/${name}_$net.loc.new $out/${name}_$net.loc
        puts "ir_feeds: $name $net $feeds feed points"
    }
}
