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

# Time the mode on the built tree and the extracted wires
set ::clock_tree_built 1
read_constraints constraints/mds_top_$mode.sdc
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

# Repair where the mode fails, with new buffers only: every start cell is kept as it is
if {$::env(REPAIR) && ([worst_slack max] < 0 || [worst_slack min] < $eco_hold_margin)} {
    set known {}
    foreach inst [$block getInsts] {
        dict set known $inst 1
    }
    set_dont_touch [get_cells *]
    set before [llength [$block getInsts]]
    if {[worst_slack max] < 0} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning
    }
    if {[worst_slack min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    unset_dont_touch [get_cells *]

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
    estimate_parasitics -placement
    report_mode repaired
} elseif {$::env(REPAIR)} {
    close [open $::env(NETS_OUT) w]
    close [open [file rootname $::env(NETS_OUT)].cells w]
}

if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
}
