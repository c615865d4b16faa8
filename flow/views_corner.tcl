source flow/asap7.tcl
suppress_message STA 1212

set design $::env(DESIGN)
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)
set name ${design}_[string tolower $corner]

read_db $::env(VIEWS_ODB)
read_timing_libraries {RVT LVT SLVT} $corner
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty $::env(PARTITION_VIEWS)/spmv_partition_[string tolower $corner].lib
}

# abstract and netlist
# Written ahead of extraction, which drops the router's patches from the database.
# Taps, fillers and decaps have no timing view, so the netlist leaves them out.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
}

# constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc. The top's
# SDC sets its drivers without the no_driving_cell guard, so set_driving_cell does
# nothing while the level's SDC is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/$design.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
source $platform/setRC.tcl

# parasitics of this corner
# The kit has one set of extraction rules, so every corner is extracted with model 0.
define_process_corner -ext_model_index 0 [string tolower $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
read_spef $out/$name.spef

# timing model
write_timing_model -library_name $name -cell_name $design $out/$name.lib
