# Hold repair ECO on a routed database, with every mode and corner in one session

set script [file normalize [info script]]
set input $::env(PAE_ECO_INPUT)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
suppress_message STA 1212

# Liberty files and sign-off corner name of each flow corner (slow, fast)
proc corner_libraries {role} {
    return $::env([string toupper $role]_LIB_FILES)
}

proc corner_name {role} {
    set cell_library [lindex [corner_libraries $role] 0]
    regsub {^.*__} [file rootname [file tail $cell_library]] {} name
    return $name
}

proc source_hook {variable} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        source $::env($variable)
    }
}

source [file join [file dirname [info script]] eco_routing.tcl]

# Filler removal and global routing, ready for incremental routing
# Pin access waits until after the change: computed before it, the router stopped on runs S3 and S7 at a pin
# that it found no access point for (DRT-1231), as in the electrical round's first trials. Computed after
# global routing is opened, though, it makes the router route every net again (trial E4: 13,000 violations on
# the first pass with no change at all). With PAE_ECO_ACCESS_RESTART=1 the ECO stage runs the round again after
# a DRT-1231 (eco_route), so pin access then comes first and the routing stays incremental.
proc access_restart {} {
    return [expr {[info exists ::env(PAE_ECO_ACCESS_RESTART)] && $::env(PAE_ECO_ACCESS_RESTART) eq "1"}]
}
proc prepare_routing {} {
    if {[access_restart]} {
        eco_open_routing first
    } else {
        eco_open_routing later
    }
}

# Parasitics of one session, as decided by the parent: "spef FILE" or "global_route"
proc load_scene_parasitics {source} {
    if {[lindex $source 0] eq "spef"} {
        read_spef [lindex $source 1]
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        prepare_routing
        estimate_parasitics -global_routing
    }
}

# Constraints of one scene
# Each mode's SDC picks its port reference register by the mean clock arrival of the scenes that are loaded
# when it is read. Read in a session of their own, at one corner, as sign-off reads them, the constraints are
# then written out with the reference pins resolved, so that the main session can hold every scene at once.
if {[info exists ::env(PAE_ECO_SCENE)]} {
    lassign $::env(PAE_ECO_SCENE) mode role sdc output
    foreach library [corner_libraries $role] {
        read_liberty $library
    }
    read_db $input
    load_scene_parasitics $::env(PAE_ECO_PARASITICS_SOURCE)
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER [corner_name $role]
    set ::SIGNOFF_ROLE $role
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 6 $output
    exit
}

set output $::env(PAE_ECO_OUTPUT)
set report $::env(PAE_ECO_REPORT)
set work $::env(PAE_ECO_WORK)
set modes $::env(PAE_ECO_MODES)
set roles $::env(CORNERS)
set margin $::env(HOLD_SLACK_MARGIN)
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set round_limit [expr {[info exists ::env(PAE_ECO_ROUNDS)] ? $::env(PAE_ECO_ROUNDS) : 5}]
set fast_role [lindex $roles end]
file mkdir $work

set started [clock seconds]
set last_step $started
set timeline {}
proc step_done {name} {
    set now [clock seconds]
    lappend ::timeline [format "%-34s %6d s" $name [expr {$now - $::last_step}]]
    set ::last_step $now
    puts "eco_hold: $name done"
}

# Libraries and database
set libraries {}
foreach role $roles {
    foreach library [corner_libraries $role] {
        if {$library ni $libraries} {
            lappend libraries $library
            read_liberty $library
        }
    }
}
read_db $input
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "$input is not routed"
}
step_done "read database"

# Parasitics
# Sign-off's extracted SPEF when it is newer than the database, else OpenRCX with the kit's rules of each corner
# (PAE_ECO_RCX_RULES: the maximum rules at the slow corner, the minimum at the fast one, as the electrical and
# ports rounds extract), else the platform's single rule file for every corner, else global routing. Nets on the
# cells that the ECO adds or resizes are estimated in every case.
# Each extraction runs in a session of its own: in this one the router later stops on the wires that OpenRCX
# leaves behind (DRT-1010, non-orthogonal wire).
proc extract_spef {rules file log} {
    set extract_script [file rootname $file].tcl
    set out [open $extract_script w]
    puts $out "read_db [list $::input]"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file [list $rules]"
    puts $out "write_spef [list $file]"
    close $out
    file delete $file
    if {[catch {exec $::openroad -exit -no_init -threads $::threads $extract_script >& $log}] || ![file exists $file]} {
        error "extraction failed, see $log"
    }
}
proc rules_for_every_role {rules roles} {
    foreach role $roles {
        if {[catch {dict exists $rules $role} present] || !$present} {
            return 0
        }
    }
    return 1
}
set spef_folder [expr {[info exists ::env(PAE_ECO_PARASITICS)] ? $::env(PAE_ECO_PARASITICS) : ""}]
set corner_rules [expr {[info exists ::env(PAE_ECO_RCX_RULES)] ? $::env(PAE_ECO_RCX_RULES) : ""}]
set spef_files {}
foreach role $roles {
    set file $spef_folder/[corner_name $role].spef
    if {$spef_folder ne "" && [file exists $file] && [file mtime $file] > [file mtime $input]} {
        dict set spef_files $role $file
    }
}
if {[dict size $spef_files] == [llength $roles]} {
    set parasitics "sign-off SPEF, one a corner: [join [dict values $spef_files] {, }]"
} elseif {[rules_for_every_role $corner_rules $roles]} {
    set spef_files {}
    set used {}
    foreach role $roles {
        set rules [dict get $corner_rules $role]
        if {![file exists $rules]} {
            error "extraction rules of corner $role not found: $rules"
        }
        extract_spef $rules $work/extracted_$role.spef $work/extract_$role.log
        dict set spef_files $role $work/extracted_$role.spef
        lappend used "$role $rules"
    }
    set parasitics "OpenRCX with the kit's rules of each corner: [join $used {, }] (no sign-off SPEF newer than the database)"
} elseif {[info exists ::env(RCX_RULES)] && [file exists $::env(RCX_RULES)]} {
    extract_spef $::env(RCX_RULES) $work/extracted.spef $work/extract.log
    set spef_files {}
    foreach role $roles {
        dict set spef_files $role $work/extracted.spef
    }
    set parasitics "OpenRCX with $::env(RCX_RULES), for every corner (no sign-off SPEF newer than the database)"
} else {
    set parasitics "global-route estimates (no sign-off SPEF newer than the database, and no extraction rules)"
}
step_done "parasitics"

# Constraints by scene
set scenes {}
foreach {mode sdc} $modes {
    foreach role $roles {
        set scene ${mode}_$role
        set resolved $work/$scene.sdc
        set ::env(PAE_ECO_SCENE) [list $mode $role $sdc $resolved]
        set ::env(PAE_ECO_PARASITICS_SOURCE) [expr {[dict exists $spef_files $role] ? [list spef [dict get $spef_files $role]] : "global_route"}]
        file delete $resolved
        if {[catch {exec $openroad -exit -no_init -threads $threads $script >& $work/$scene.log}] || ![file exists $resolved]} {
            error "constraints of scene $scene were not written, see $work/$scene.log"
        }
        lappend scenes $scene $mode $role $sdc
    }
}
unset ::env(PAE_ECO_SCENE)
step_done "constraints by scene"

# Scenes
# OpenSTA switches to a mode only when it creates it, so each scene is its own mode, set up in one pass.
foreach file [lsort -unique [dict values $spef_files]] {
    read_spef -name [file rootname [file tail $file]] $file
}
foreach {scene mode role sdc} $scenes {
    set_mode $scene
    set arguments [list -mode $scene -liberty [corner_libraries $role]]
    if {[dict exists $spef_files $role]} {
        lappend arguments -spef [file rootname [file tail [dict get $spef_files $role]]]
    }
    define_scene $scene {*}$arguments
    read_sdc $work/$scene.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
step_done "scenes"

# Timing summary and worst hold paths at the fast corner
proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc short_endpoints {scene} {
    return [llength [find_timing_paths -path_delay min -scenes $scene -slack_max $::margin \
        -group_path_count 1000000 -endpoint_path_count 1]]
}

proc short_list {scene} {
    set lines {}
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $::margin -sort_by_slack \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        lappend lines [format "%-12s %8s  %s" $scene [ns [$end slack]] [sta::get_full_name [$end pin]]]
    }
    return $lines
}

proc scene_figures {scene} {
    set object [sta::find_scene $scene]
    return [list [ns [sta::worst_slack_scene $object max]] [ns [sta::total_negative_slack_scene_cmd $object max]] \
        [ns [sta::worst_slack_scene $object min]] [ns [sta::total_negative_slack_scene_cmd $object min]] \
        [short_endpoints $scene]]
}

proc timing_table {} {
    set rows {}
    foreach {scene mode role sdc} $::scenes {
        dict set rows $scene [scene_figures $scene]
    }
    return $rows
}

# Worst hold endpoint of each mode at the fast corner, and its path; with pins, the paths to those endpoints
proc hold_paths {{pins {}}} {
    set text ""
    set worst {}
    foreach {mode sdc} $::modes {
        set scene ${mode}_$::fast_role
        set end [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1] 0]
        set targets [list [sta::get_full_name [$end pin]]]
        if {[dict exists $pins $mode] && [dict get $pins $mode] ni $targets} {
            lappend targets [dict get $pins $mode]
        }
        dict set worst $mode [lindex $targets 0]
        foreach target $targets {
            sta::redirect_string_begin
            report_checks -scenes $scene -path_delay min -to $target -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3
            append text [sta::redirect_string_end]
        }
    }
    return [list $worst $text]
}

proc log_table {title rows} {
    puts "eco_hold: $title"
    dict for {scene figures} $rows {
        puts [format "  %-12s setup %8s (TNS %9s)  hold %8s (TNS %9s), %d under the margin" $scene {*}$figures]
    }
}

set timing_before [timing_table]
lassign [hold_paths] worst_before paths_before
log_table "before" $timing_before
step_done "timing before"

# Incremental routing starts
# Fillers come out first, so that repair and legalisation find free sites.
prepare_routing
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
step_done "global routing"

# Placement check with the flow's padding: the count, the cells named, and each violation as
# {category cell x1 y1 x2 y2} in microns
package require json
proc placement_violations {file} {
    file delete $file
    catch {check_placement -report_file_name $file}
    if {![file exists $file]} {
        return [list 0 {} {}]
    }
    set stream [open $file]
    set report [json::json2dict [read $stream]]
    close $stream
    set names {}
    set entries {}
    dict for {tool tool_entry} $report {
        dict for {category category_entry} [dict get $tool_entry category] {
            foreach violation [dict get $category_entry violations] {
                set cells {}
                foreach source [dict get $violation sources] {
                    if {[dict get $source type] eq "inst"} {
                        lappend cells [dict get $source name]
                        dict set names [dict get $source name] 1
                    }
                }
                set xs {}
                set ys {}
                foreach shape [dict get $violation shape] {
                    foreach point [dict get $shape points] {
                        lappend xs [dict get $point x]
                        lappend ys [dict get $point y]
                    }
                }
                if {![llength $cells] || ![llength $xs]} {
                    error "$file: a $category violation without a cell or a shape"
                }
                lappend entries [list $category [join $cells ,] [tcl::mathfunc::min {*}$xs] \
                    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            }
        }
    }
    return [list [llength $entries] [dict keys $names] $entries]
}

# The ECO may add no violation to those of BASELINE (the input's, or those after the antenna rounds), and
# none on a cell that it placed
proc check_placement_kept {file {baseline {}}} {
    if {$baseline eq ""} {
        set baseline $::placement_before
    }
    set found [placement_violations $file]
    set misplaced {}
    foreach inst $::changed {
        if {[$inst getName] in [lindex $found 1]} {
            lappend misplaced [$inst getName]
        }
    }
    if {[llength $misplaced] || [lindex $found 0] > [lindex $baseline 0]} {
        error "[lindex $found 0] placement violations against [lindex $baseline 0] before\
            ([llength $misplaced] on changed cells), see $file"
    }
    return $found
}

# The antenna rounds place each diode beside the gate that it protects, as the flow's own antenna repair does,
# and so inside that cell's padding. After them a violation that was not there before must be a padding
# failure within REACH microns of a diode that the rounds added, and on no changed cell.
proc check_placement_antennas {file before diodes reach} {
    set found [placement_violations $file]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst $diodes {
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    set known {}
    foreach entry [lindex $before 2] {
        dict set known [lindex $entry 1] 1
    }
    set changed_names {}
    foreach inst $::changed {
        dict set changed_names [$inst getName] 1
    }
    set new 0
    foreach entry [lindex $found 2] {
        lassign $entry category cell x1 y1 x2 y2
        if {[dict exists $known $cell]} continue
        incr new
        if {[dict exists $changed_names $cell]} {
            error "$category at $cell, a cell that the round placed, after the antenna rounds; see $file"
        }
        if {$category ne "Padding_failures"} {
            error "$category at $cell after the antenna rounds; see $file"
        }
        set near 0
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x1 <= $bx2 + $reach && $bx1 <= $x2 + $reach && $y1 <= $by2 + $reach && $by1 <= $y2 + $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            error "padding failure at $cell after the antenna rounds, with no new diode within $reach um; see $file"
        }
    }
    return [list $found $new]
}

source_hook PRE_DETAIL_PLACE_TCL
set placement_before [placement_violations $work/placement_before.json]

# New and resized cells, against the input
proc changed_cells {} {
    set added {}
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::masters_before $name]} {
            lappend added $inst
        } elseif {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    return [list $added $resized]
}

proc changed_nets {} {
    set nets {}
    foreach inst [concat {*}[changed_cells]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Parasitics after repair
# The resizer gives every net that it tries a global-route estimate, also where it then leaves the net as it
# was, and at the fast corner those estimates run slow and hide hold misses. The SPEF is read again, and
# only the nets on changed cells keep an estimate, from their placement.
proc restore_parasitics {} {
    if {![dict size $::spef_files]} {
        estimate_parasitics -global_routing
        return
    }
    foreach file [lsort -unique [dict values $::spef_files]] {
        read_spef -name [file rootname [file tail $file]] $file
    }
    foreach name [dict keys [changed_nets]] {
        est::estimate_parasitic_net [get_nets $name]
    }
}

# Hold repair
# repair_timing sees every scene, so a buffer for one mode is checked against setup and hold of the other.
# Rounds repeat while some scene still has hold under the margin, because a round can leave endpoints
# (RSZ-0064) and misses that its own estimates hid.
set rounds_run 0
set round_log {}
for {set round 1} {$round <= $round_limit} {incr round} {
    set short 0
    foreach {scene mode role sdc} $scenes {
        incr short [short_endpoints $scene]
    }
    if {$short == 0} {
        break
    }
    set cells_before [llength [lindex [changed_cells] 0]]
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin -verbose
    restore_parasitics
    incr rounds_run
    set rows [timing_table]
    log_table "after round $round" $rows
    set cells_added [expr {[llength [lindex [changed_cells] 0]] - $cells_before}]
    lappend round_log [list $round $short $cells_added]
    if {$cells_added == 0} {
        break
    }
}
step_done "hold repair"

# Remaining endpoints
# A round can end with endpoints still short, because the resizer's own estimates on the nets that it tries
# hide the miss from it. Each one then gets a delay cell in front of its pin: the first of PAE_ECO_DELAY_CELLS
# that brings it to the margin and leaves it the setup margin in every scene.
proc endpoint_slack {pin side} {
    set worst ""
    foreach {scene mode role sdc} $::scenes {
        foreach end [find_timing_paths -path_delay $side -scenes $scene -to $pin -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

set delay_cells [expr {[info exists ::env(PAE_ECO_DELAY_CELLS)] ? $::env(PAE_ECO_DELAY_CELLS) : {}}]
set short_pins {}
foreach {scene mode role sdc} $scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        dict set short_pins [sta::get_full_name [$end pin]] 1
    }
}
set delay_log {}
foreach pin [dict keys $short_pins] {
    set hold [endpoint_slack $pin min]
    if {$hold >= $margin} continue
    set load [sta::sta_to_db_pin [get_pins $pin]]
    set original [$load getNet]
    set result "left at [format %.3f $hold] ns"
    foreach cell $delay_cells {
        # The tool appends the same number to both names, so a cell and its output net need different stems:
        # with one stem the netlist declares the name twice and no Verilog reader takes it (run S13).
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name eco_hold_delay -net_name eco_hold_delay_net
        set delayed [$load getNet]
        foreach iterm [$delayed getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay_inst [$iterm getInst]
            }
        }
        estimate_nets [list $original $delayed]
        set trial_hold [endpoint_slack $pin min]
        set trial_setup [endpoint_slack $pin max]
        if {$trial_hold >= $margin && ($trial_setup eq "" || $trial_setup >= $setup_margin)} {
            set result [format "%s, hold %.3f to %.3f ns" [$delay_inst getName] $hold $trial_hold]
            break
        }
        $load disconnect
        $load connect $original
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delayed
        estimate_nets [list $original]
    }
    lappend delay_log "$pin: $result"
}
restore_parasitics
step_done "delay cells"

lassign [changed_cells] added resized
set removed {}
dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name ($master)"
    }
}

# Legalisation of new and resized cells
# Every other placed cell is locked meanwhile, so that it keeps its site and its wires. A database from an
# earlier flow can break padding that the flow sets now, so only violations that name a changed cell fail.
set changed [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set placement_after [check_placement_kept $work/placement_after.json]
step_done "legalisation"

# Incremental routing
# Wires of every net on a changed cell are destroyed, so that the router connects the moved pins afresh.
set touched [changed_nets]
set route_arguments [list -output_drc $work/route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_arguments $option $::env($variable)
    }
}
set end_iteration ""
foreach variable {PAE_ECO_DROUTE_END_ITERATION DETAILED_ROUTE_END_ITERATION} {
    if {$end_iteration eq "" && [info exists ::env($variable)] && $::env($variable) ne ""} {
        set end_iteration $::env($variable)
    }
}
if {$end_iteration ne ""} {
    lappend route_arguments -droute_end_iter $end_iteration
}
# The reroute moves wires on other nets too, so the flow's antenna rounds follow, as in the other rounds
set antenna_channel [open $work/antenna_rounds.log w]
if {[access_restart]} {
    # The shared routing of the other rounds, with its restart after DRT-1231
    set route_arguments [list eco_route]
    eco_route $block [dict values $touched] $work $antenna_channel $::env(LOG_DIR)/6_0_eco_hold.log
} else {
    eco_pin_access
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $work/congestion.rpt
    step_done "global routing, incremental"
    detailed_route {*}$route_arguments
    eco_antenna_rounds $route_arguments $work $antenna_channel
}
close $antenna_channel
set stream [open $work/antenna_rounds.log]
set antenna_rounds [split [string trim [read $stream]] \n]
close $stream
set diodes {}
foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]] && $inst ni $changed} {
        lappend diodes $inst
    }
}
lassign [check_placement_antennas $work/placement_antennas.json $placement_after $diodes 2.0] \
    placement_antennas antenna_padding
set stream [open $work/route_drc.rpt]
set drc [read $stream]
close $stream
set violations [regexp -all -line {^violation type} $drc]
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set own_violations 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc] {
    foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^(net|inst):} $source {} name
        if {[dict exists $touched $name] || [dict exists $changed_names $name]} {
            incr own_violations
            break
        }
    }
}
step_done "detailed routing"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
set placement_filled [check_placement_kept $work/placement_filled.json $placement_antennas]
global_connect
set antennas_left [eco_antenna_count $work]
# The database is written only when the router left no violation; the report is written either way
if {$violations == 0} {
    write_db $output
}
step_done "fill, supplies and write"

restore_parasitics
set timing_after [timing_table]
lassign [hold_paths $worst_before] worst_after paths_after
log_table "after" $timing_after
step_done "timing after"

# Report
proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
    return [join $pins " "]
}

proc loads {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                lappend names "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        foreach port [[$iterm getNet] getBTerms] {
            lappend names "port [$port getName]"
        }
    }
    return [join $names " "]
}

set stream [open $report w]
puts $stream "Hold repair ECO"
puts $stream ""
puts $stream "input      $input"
puts $stream "output     $output"
puts $stream "parasitics $parasitics"
foreach {scene mode role sdc} $scenes {
    puts $stream [format "scene      %-12s %s at %s, from %s" $scene $mode [corner_name $role] $sdc]
}
puts $stream "margin     hold $margin ns, setup $setup_margin ns; $rounds_run repair rounds of at most $round_limit,\
    then delay cells from: $delay_cells"
puts $stream "placement  check_placement violations: [lindex $placement_before 0] in the input,\
    [lindex $placement_after 0] after legalisation, [lindex $placement_antennas 0] after the antenna rounds'\
    [llength $diodes] diodes ($antenna_padding new, each a padding failure beside a new diode),\
    [lindex $placement_filled 0] after fill, none on a changed cell"
puts $stream "routing    detailed_route [join $route_arguments { }]: $violations violations in its report,\
    $own_violations of them on a rerouted net or a changed cell"
foreach line $antenna_rounds {
    if {$line ne ""} {
        puts $stream "routing    $line"
    }
}
puts $stream "antennas   $antennas_left nets break an antenna rule after fill, by the flow's checker"
puts $stream ""
puts $stream "Timing by scene (ns). Nets on changed cells have placement estimates, every other net its SPEF."
puts $stream [format "%-12s %-6s %9s %10s %9s %10s %7s" scene when setup "setup TNS" hold "hold TNS" "<margin"]
foreach {scene mode role sdc} $scenes {
    puts $stream [format "%-12s %-6s %9s %10s %9s %10s %7s" $scene before {*}[dict get $timing_before $scene]]
    puts $stream [format "%-12s %-6s %9s %10s %9s %10s %7s" $scene after {*}[dict get $timing_after $scene]]
}
foreach entry $round_log {
    lassign $entry round short cells_added
    puts $stream "repair round $round: $short scene endpoints under the margin before it, $cells_added cells added"
}
foreach line $delay_log {
    puts $stream "delay cell for $line"
}
puts $stream ""
puts $stream "Hold endpoints still under the margin"
foreach {scene mode role sdc} $scenes {
    foreach line [short_list $scene] {
        puts $stream $line
    }
}
puts $stream ""
puts $stream "Inserted cells ([llength $added])"
foreach inst $added {
    puts $stream [format "%-24s %-34s at %-18s %s; loads %s" [$inst getName] [[$inst getMaster] getName] \
        [location $inst] [pin_nets $inst] [loads $inst]]
}
puts $stream ""
puts $stream "Resized cells ([llength $resized])"
foreach inst $resized {
    puts $stream [format "%-24s %s to %s at %s" [$inst getName] [dict get $masters_before [$inst getName]] \
        [[$inst getMaster] getName] [location $inst]]
}
puts $stream ""
puts $stream "Removed cells ([llength $removed])"
foreach entry $removed {
    puts $stream $entry
}
puts $stream ""
puts $stream "Rerouted nets ([dict size $touched])"
puts $stream [join [dict keys $touched] \n]
puts $stream ""
puts $stream "Runtime"
puts $stream [join $timeline \n]
puts $stream [format "%-34s %6d s" total [expr {[clock seconds] - $started}]]
puts $stream ""
puts $stream "Worst hold path of each mode at the fast corner, before the ECO"
puts $stream $paths_before
puts $stream "After the ECO: the worst hold path of each mode at the fast corner, and the path to the endpoint that was worst before"
puts $stream $paths_after
close $stream
puts "eco_hold: report in $report"
if {$violations > 0} {
    error "eco_hold: the router left $violations violations, see $work/route_drc.rpt; no database written"
}
