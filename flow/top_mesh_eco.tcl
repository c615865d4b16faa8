source flow/asap7.tcl

read_db $::env(MESH_ECO_INPUT)
set block [ord::get_db_block]

# layer of a special-wire shape, or the layer pair of a via
proc shape_key {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
}

proc count_shapes {net} {
    set counts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            dict incr counts [shape_key $box]
        }
    }
    return $counts
}

# old mesh
set mesh_keys {M8 M9 M7-M8 M8-M9}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set before($name) [count_shapes $net]
    set removed [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set key [shape_key $box]
            if {$key ni $mesh_keys} continue
            dict incr removed $key
            odb::dbSBox_destroy $box
        }
    }

    # The M9 straps double as the rail's pins, so their pin boxes go with them.
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set on_mesh 1
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {M8 M9}} {
                    set on_mesh 0
                }
            }
            if {$on_mesh} {
                dict incr removed pins
                odb::dbBPin_destroy $bpin
            }
        }
    }
    # A special wire left without shapes would be written to DEF as an empty ROUTED
    # statement, which the GDS step cannot read.
    foreach swire [$net getSWires] {
        if {[llength [$swire getWires]] == 0} {
            odb::dbSWire_destroy $swire
            dict incr removed wires
        }
    }
    puts "mesh_eco removed $name: $removed"
}

# bump mesh
# Nine strap pairs per 50 um bump pitch put exactly three straps of each rail wholly
# under every 16 um pad, VDD or VSS. VDD sits half a pair step before each bump centre
# and VSS half a step after it. The pitch is rounded to the 1 nm grid, so the pattern
# drifts by 0.04 um across the die. The first bump row and the strap width are the
# stage's (BUMP_Y0, MESH_WIDTH). Straps wider than 1.77 um break the deck's 1 um space
# between long M8 or M9 edges.
set bump_pitch 50.0
set bump_x0 25.0
set bump_y0 $::env(BUMP_Y0)
set pad_size 16.0
set mesh_width $::env(MESH_WIDTH)
set mesh_pitch [expr {round(1000 * $bump_pitch / 9) / 1000.0}]
set mesh_spacing [expr {floor(100 * ($mesh_pitch / 2 - $mesh_width)) / 100}]
set pair_step [expr {$mesh_width + $mesh_spacing}]

# pdngen's offset is the first strap's centre from the core edge, and pdngen places a
# strap whose centre lies inside the core even where its edge does not. The pair count is
# cut so that every strap lies wholly inside the core, as in the old mesh.
set core [$block getCoreArea]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer {M9 M8} bump_start [list $bump_x0 $bump_y0] \
    core_start [list [$core xMin] [$core yMin]] core_end [list [$core xMax] [$core yMax]] {
    set core_start [ord::dbu_to_microns $core_start]
    set core_end [ord::dbu_to_microns $core_end]
    set first [expr {$bump_start - $pair_step / 2}]
    while {$first - $mesh_pitch - $mesh_width / 2 >= $core_start} {
        set first [expr {$first - $mesh_pitch}]
    }
    set count [expr {int(floor(($core_end - $mesh_width / 2 - $first) / $mesh_pitch)) + 1}]
    set last_ground [expr {$first + ($count - 1) * $mesh_pitch + $pair_step}]
    if {$last_ground <= $core_end && $last_ground + $mesh_width / 2 > $core_end} {
        incr count -1
    }
    set offset [expr {round(1000 * ($first - $core_start)) / 1000.0}]
    puts "mesh_eco $layer offset $offset pairs $count"
    add_pdn_stripe -grid mesh -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
        -offset $offset -number_of_straps $count
}

# M7 straps are taken from the database, and pdngen lands the M7-M8 vias on them.
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# Stop if pdngen touched anything below the mesh, since signal routing is not redone.
foreach name {VDD VSS} {
    set after [count_shapes [$block findNet $name]]
    set added [dict create]
    foreach key [lsort -unique [concat [dict keys $before($name)] [dict keys $after]]] {
        set old_count [expr {[dict exists $before($name) $key] ? [dict get $before($name) $key] : 0}]
        set new_count [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
        if {$key in $mesh_keys} {
            dict set added $key $new_count
        } elseif {$old_count != $new_count} {
            error "mesh_eco: $name $key changed from $old_count to $new_count"
        }
    }
    puts "mesh_eco added $name: $added"
}

# feed points on each rail's own M9 straps under its bumps
set out $::env(MESH_ECO_BUMPS)
file mkdir $out
set supply 0.70
set die [$block getDieArea]
foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set handle [open $out/bumps_$net.loc w]
    set points 0
    for {set row 0} {$bump_y0 + $row * $bump_pitch < [ord::dbu_to_microns [$die yMax]]} {incr row} {
        for {set column 0} {$bump_x0 + $column * $bump_pitch < [ord::dbu_to_microns [$die xMax]]} {incr column} {
            if {($row + $column) % 2 != $parity} continue
            set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
            set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
            set under 0
            foreach x [lsort -unique -real $straps] {
                if {abs($x - $bump_x) > ($pad_size - $mesh_width) / 2} continue
                incr under
                foreach offset {-6.0 0.0 6.0} {
                    puts $handle "$x, [expr {$bump_y + $offset}], $mesh_width, $voltage"
                    incr points
                }
            }
            if {$under != 3} {
                error "mesh_eco: $net pad at ($bump_x, $bump_y) has $under straps of its rail under it"
            }
        }
    }
    close $handle
    puts "mesh_eco feed points $net: $points"
}

write_db $::env(MESH_ECO_OUTPUT)
