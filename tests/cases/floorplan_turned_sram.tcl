# The placed design with one SRAM turned by a quarter, for the floorplan check's failing run

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus $status
        puts "turned [$inst getName] to [$inst getOrient]"
        break
    }
}
write_db $::env(TURNED_DB)
