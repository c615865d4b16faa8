source flow/asap7.tcl
suppress_message STA 1212

set design $::env(DESIGN)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)

# corners
# All three corners are loaded, so that each port budget's reference register is
# the one nearest the mean arrival at every corner.
define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [kit_liberty $vt [string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $sram_liberty
    if {[info exists ::env(PARTITION_VIEWS)]} {
        read_liberty -corner $corner $::env(PARTITION_VIEWS)/spmv_partition_$corner.lib
    }
}

# parasitics
# Only the committed SDC needs them, to find the clock's mean arrival. The written
# one names its reference registers and is read back without them.
if {$::env(VIEWS_PASS) eq "write"} {
    foreach corner {ss tt ff} {
        read_spef -corner $corner $out/${design}_$corner.spef
    }
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_WRITTEN)
