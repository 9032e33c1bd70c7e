# Scan flops

# Each register becomes the scan flop of its kind, with scan_en on SCE and SCD left for stitching.
# Synchronizer registers keep their plain flops and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> flop]} continue
    if {[string match $::env(PAE_SYNC_PATTERN) [$inst getName]]} continue

    set name [$inst getName]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "Scan flops: $swapped registers swapped"
