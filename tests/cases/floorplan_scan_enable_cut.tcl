# Deliberate bad input for scripts/check_floorplan.tcl: one scan flop's SCE is moved from scan_en to a net of its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {__sdfrtp_} [[$inst getMaster] getName]]} {
        set floating [odb::dbNet_create $block "scan_enable_cut"]
        [$inst findITerm SCE] connect $floating
        break
    }
}
