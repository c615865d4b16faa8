read_db $::env(ODB)
set block [ord::get_db_block]

# mat_valid and mat_ready change places on the north edge
set places {}
foreach name {mat_valid mat_ready} {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
}
foreach name {mat_ready mat_valid} place $places {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    $pin setPlacementStatus PLACED
    odb::dbBox_create $pin {*}$place
}

write_abstract_lef -bloat_occupied_layers $::env(CASE_LEF)
