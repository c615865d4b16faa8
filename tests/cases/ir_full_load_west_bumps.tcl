# only the bumps of the die's west half feed the rail, as if the east half of the bump map were missing
set handle [open $sources]
set bumps [split [string trim [read $handle]] "\n"]
close $handle
set columns [lmap bump $bumps {lindex [split $bump ","] 0}]
set middle [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2}]
set sources $out/bumps_west_$net.loc
set handle [open $sources w]
foreach bump $bumps {
    if {[lindex [split $bump ","] 0] < $middle} {
        puts $handle $bump
    }
}
close $handle
