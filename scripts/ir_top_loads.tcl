set out $::env(IR_OUT)
set feeds $::env(IR_FEEDS)

read_db $::env(IR_DB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A partition copy at the top is one instance, and the solver joins its supply pin at
# the middle of each M6 pin shape, so that the copy's whole current crowds along its
# pins to those points. Each copy is taken off its supply nets and its power placed
# instead on small loads, one on the M7 strap over each of its M6-M7 vias.
set library [odb::dbLib_create $db ir_loads $tech /]
set half 100
foreach rail {VDD VSS} type {POWER GROUND} {
    set master [odb::dbMaster_create $library IR_LOAD_$rail]
    $master setType BLOCK
    $master setWidth [expr {2 * $half}]
    $master setHeight [expr {2 * $half}]
    set pin [odb::dbMPin_create [odb::dbMTerm_create $master $rail INOUT $type]]
    odb::dbBox_create $pin [$tech findLayer M7] 0 0 [expr {2 * $half}] [expr {2 * $half}]
    $master setFrozen
    set masters($rail) $master
}

set powers [open $out/top_loads.power.new w]
foreach copy $::env(IR_COPIES) {
    set inst [$block findInst $copy]
    if {$inst eq "NULL"} {
        error "ir_top_loads: no instance $copy"
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "ir_top_loads: $copy is placed at $orient"
    }
    foreach rail {VDD VSS} {
        set iterm [$inst findITerm $rail]
        if {$iterm eq "NULL"} {
            error "ir_top_loads: $copy has no $rail pin"
        }
        $iterm disconnect

        set net [$block findNet $rail]
        set handle [open $feeds/${copy}_$rail.load]
        set count 0
        while {[gets $handle line] >= 0} {
            lassign [split $line ","] x y power
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set x [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
            set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
            set name ir_load_${copy}_${rail}_$count
            set load [odb::dbInst_create $block $masters($rail) $name]
            $load setLocation [expr {$x - $half}] [expr {$y - $half}]
            $load setPlacementStatus FIRM
            [$load findITerm $rail] connect $net
            puts $powers "$name [string trim $power]"
            incr count
        }
        close $handle
        if {$count == 0} {
            error "ir_top_loads: no load for $copy $rail"
        }
        puts "ir_top_loads: $copy $rail $count loads"
    }
}
close $powers

# The solver crashed on loads made in its own session, so they are written to a copy
# of the database that the solving sessions read.
write_db $out/top_loads.odb
file rename -force $out/top_loads.power.new $out/top_loads.power
