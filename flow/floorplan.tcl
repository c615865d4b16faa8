source flow/asap7.tcl
source flow/scan.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(RESULTS)
suppress_message STA 1212

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_timing_libraries $repair_vt SS
read_verilog $out/synth.v
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
set swapped [scan_swap_flops $block $scan_enable_port]
puts "scan: $swapped flops swapped to SDFH"

# core size
# Cells are counted after the scan swap and grown by the margin that repair, the
# clock tree and hold buffers take. Taps need about 0.6% of the core.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_width [expr {[$master getWidth] / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set ranked {}
foreach macro $macros {
    lappend ranked [list [$macro getName] $macro]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $ranked] {
    lappend macros [lindex $entry 1]
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set tap_share 0.006
set core_area [expr {($cell_area * $cell_growth + $macro_area) / ($utilization - $tap_share)}]

set site_width 0.054
set row_pair [expr {2 * $row_height}]
set height [expr {round(sqrt($core_area / $aspect_ratio) / $row_pair) * $row_pair}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at the utilization" \
    $cell_area $macro_area $width $height]

# The outline is frozen with the RTL, so the core keeps it once given, and the
# utilization follows the netlist.
if {[info exists core_size]} {
    lassign $core_size width height
    puts [format "floorplan: core %.3f x %.3f um as frozen, utilization %.1f%%" $width $height \
        [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
}

# The core stands one row inside the die, because pdngen drops the vias of rails
# that lie on the die edge. SRAMs and pins sit on the die edge itself.
set margin $row_height
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_layer] getRoutingLevel]

# SRAMs
# The four SRAMs stand on the south edge in two facing pairs. MY turns the pin
# edge east, so bank logic sits between each pair, against both pin edges.
set middle [expr {$margin + round($width / 2 / $site_width) * $site_width}]
set slots [list 0 [expr {$middle - $macro_width}] $middle [expr {$die_width - $macro_width}]]
if {[llength $macros] != [llength $slots]} {
    error "floorplan: [llength $macros] SRAMs for [llength $slots] slots"
}
foreach macro $macros x $slots orientation $macro_orientations {
    $macro setOrient $orientation
    $macro setLocation [expr {round($x * $dbu)}] 0
    $macro setPlacementStatus FIRM
}

# pins
# Ports go on the north edge in the committed order, one per few M5 tracks, and
# skip the tracks under the M5 supply straps.
set names {}
set handle [open flow/$design.pins]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        lappend names $line
    }
}
close $handle
if {[llength $names] != [llength [$block getBTerms]]} {
    error "floorplan: pin order lists [llength $names] pins, the design has [llength [$block getBTerms]]"
}

set track_pitch 0.048
set track_offset 0.012
set pin_width 0.024
set pin_depth 0.240
set strap_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set tracks {}
for {set x [expr {$track_offset + 20 * $track_pitch}]} {$x < $die_width - 20 * $track_pitch} {set x [expr {$x + $track_pitch}]} {
    set past_strap [expr {fmod($x - $margin - [dict get $m5_strap offset] + $track_pitch, [dict get $m5_strap pitch])}]
    if {$past_strap > $strap_pair + 2 * $track_pitch} {
        lappend tracks $x
    }
}
set stride [expr {[llength $tracks] / [llength $names]}]
if {$stride < 2} {
    error "floorplan: [llength $tracks] free tracks for [llength $names] pins"
}
set first [expr {([llength $tracks] - $stride * ([llength $names] - 1)) / 2}]
set pin_y [expr {$die_height - $pin_depth / 2}]
foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [lindex $tracks $first] $pin_y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr first $stride
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "floorplan: taps %.1f um2, utilization now %.1f%%, after growth %.1f%%" $tap_area \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}] \
    [expr {100 * ($cell_area * $cell_growth + $tap_area + $macro_area) / ($width * $height)}]]

write_db $out/floorplan.odb
