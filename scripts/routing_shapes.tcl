# global-route guides of a database, one line each: layer x0 y0 x1 y1 (um), with the
# die, the gcell size, the blocks and the routing layers' pitches ahead of them
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(SHAPES) w]

proc microns {box} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

puts $handle "die [microns [$block getDieArea]]"
set grid [$block getGCellGrid]
set columns [$grid getGridX]
puts $handle [format "gcell %.3f" [expr {([lindex $columns 1] - [lindex $columns 0]) / $units}]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $handle [format "layer %s %s %.4f" [$layer getName] [string tolower [$layer getDirection]] \
            [expr {[$layer getPitch] / $units}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $handle "block [microns [$inst getBBox]]"
    }
}

# guides
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        puts $handle "[[$guide getLayer] getName] [microns [$guide getBox]]"
    }
}
close $handle
