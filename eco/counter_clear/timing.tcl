# Counter-clear ECO timing and repair

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
source flow/gates.tcl
source eco/counter_clear/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set report_file $::env(REPORT)
file delete $report_file

# Read both corners; the SRAMs have one view, the slices one a corner
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)] {
    read_liberty -corner fast $lib
}

# Read the routed design from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]

# Build the timing graph first: its notes on the libraries and the slice models would otherwise
# be read as warnings of the constraints
sta::worst_slack_cmd max

# Time the mode on the built tree and the extracted wires
# Stop on any warning of the constraints but the note that the slice models' scan enable is held
# by case analysis, which the flat timing of both netlists covers
set ::clock_tree_built 1
tee -variable messages [list read_sdc constraints/mds_top_$mode.sdc]
set warnings [lsearch -all -inline -not [regexp -all -inline -line -nocase {^.*warning.*$} $messages] {*STA-3793*}]
if {[llength $warnings]} {
    error "timing: [llength $warnings] warnings while reading the constraints: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $report_file].spef
read_spef [file rootname $report_file].spef

proc report_mode {title} {
    set summary [open $::report_file a]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {check kind} {setup max hold min} {
            set worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]]
            set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
            puts $summary "$title $::mode ${check}_${corner}_worst_slack_ps $worst"
            puts $summary "$title $::mode ${check}_${corner}_total_negative_slack_ps $total"
            puts "timing: $title, $::mode, $check at $corner: worst slack $worst ps, total negative slack $total ps"
        }
    }
    close $summary
}

proc worst_slack {kind} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

report_mode routed
tee -quiet -append -file $report_file {report_checks -path_delay max -group_path_count 5 -format end}
tee -quiet -append -file $report_file {report_checks -path_delay min -group_path_count 5 -format end}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Repair where the mode fails, with new buffers only. The router's own timing repair also buffers
# and resizes far beyond the failing paths (about 2,000 buffers for two endpoints), so hold is mended
# by delay buffers at each failing endpoint, and a setup miss stops the stage.
proc failing_endpoints {kind margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $pins
}

if {$::env(REPAIR) && [worst_slack max] < 0} {
    error "timing: setup fails in mode $mode: [dict keys [failing_endpoints max 0]]"
}
if {$::env(REPAIR) && [worst_slack min] < 0} {
    set known {}
    foreach inst [$block getInsts] {
        dict set known $inst 1
    }
    # Only the endpoints that fail on the extracted wires are mended, each up to the margin. Start
    # paths that keep positive slack below the margin passed the sign-off of release 1.3 as they
    # are. The new nets have no extracted wires, which counts their delay short, so the margin stays
    # on the safe side.
    set failing [failing_endpoints min 0]
    set count 0
    for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
        set left {}
        dict for {pin slack} [failing_endpoints min $eco_hold_margin] {
            if {[dict exists $failing $pin]} {
                dict set left $pin $slack
            }
        }
        if {![dict size $left]} break
        dict for {pin slack} $left {
            puts "timing: round $round, hold [format %.1f $slack] ps at $pin, one delay buffer added"
            insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
            incr count
        }
    }
    if {[dict size $left]} {
        error "timing: hold still fails after $eco_hold_rounds rounds: [dict keys $left]"
    }

    # Legalise the new buffers with every other cell locked, after clearing fill around them
    set added {}
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $known $inst]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            lappend added $inst
        }
    }
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        foreach buffer $added {
            lassign [$buffer getLocation] x y
            if {abs([$box xMin] - $x) <= $margin && abs([$box yMin] - $y) <= $margin} {
                dict unset status $inst
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    # A buffer inside the register block's fence joins it, since no other cell may stand there
    set fence [$block findRegion $eco_fence]
    set group [$block findGroup $eco_fence]
    foreach buffer $added {
        lassign [$buffer getLocation] x y
        foreach box [$fence getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
            }
        }
    }
    detailed_placement
    dict for {inst state} $status {
        $inst setPlacementStatus $state
    }
    puts "timing: [llength $added] repair buffers added, $removed fill cells cleared around them"

    # List the nets of the new buffers for the router and drop their wiring
    set nets {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set net_file [open $::env(NETS_OUT) w]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $net_file $name
    }
    close $net_file
    set cell_file [open [file rootname $::env(NETS_OUT)].cells w]
    puts $cell_file [join [lmap inst $added {$inst getName}] "\n"]
    close $cell_file
    report_mode repaired
} elseif {$::env(REPAIR)} {
    close [open $::env(NETS_OUT) w]
    close [open [file rootname $::env(NETS_OUT)].cells w]
}

if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
}
