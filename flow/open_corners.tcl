# Stage start, slow and fast corners

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
source [file dirname [info script]]/gates.tcl
set_thread_count $::env(THREADS)

# Read both corners. The SRAMs have one view, which serves both; the blocks have one a corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# Supplies of the level's cells and blocks
set power_nets [list $power_net]
if {[info exists slice_power_net]} {
    lappend power_nets $slice_power_net
}

# Write worst slack and total negative slack of setup and hold at each corner to a summary
proc report_slack {file title} {
    set summary [open $file a]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {check kind} {setup max hold min} {
            set worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]]
            set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
            puts $summary "$title ${check}_${corner}_worst_slack_ps $worst"
            puts $summary "$title ${check}_${corner}_total_negative_slack_ps $total"
            puts "$title: $check at $corner, worst slack $worst ps, total negative slack $total ps"
        }
    }
    close $summary
}

# Write insertion delay and skew of the clocks at each corner to a report
proc report_clocks {file} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        tee -append -file $file [list report_clock_latency -scenes $corner -digits 1]
        tee -append -file $file [list report_clock_skew -setup -scenes $corner -digits 1]
        tee -append -file $file [list report_clock_skew -hold -scenes $corner -digits 1]
    }
}

# Time the shift paths as well as the functional ones, so that hold repair reaches each scan input.
# The functional modes hold scan_en at 0 and the shift mode times it at 10 ns, so its own paths to
# the scan enables need no setup check at the core clock.
proc time_scan_paths {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Find the clock port at the root of a clock net, tracing back through the tree's buffers. A net
# behind a clock gate, or driven by other logic, has none.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}
