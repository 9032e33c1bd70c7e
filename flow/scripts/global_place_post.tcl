# SRAM interface registers, scan chains by location, then spare cells off the chains
# Each script runs in a scope of its own, since they share variable names.
foreach step {sram_registers scan_stitch spare_cells} {
    apply {{path} {source $path}} [file join [file dirname [info script]] $step.tcl]
}
