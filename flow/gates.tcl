# Flow gates

# Read constraints, and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $messages]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings while reading the constraints"
    }
    puts "gate constraints: $file read without warnings"
}

# Messages that are notes, not gaps, in the router's own words
set accepted_notes {}
if {[info exists ::env(ROUTER_NOTES)]} {
    source $::env(ROUTER_NOTES)
}

# Stop on any timing gap that check_setup finds.
# An SI pin with no net is left out, because the chains are stitched after placement.
proc accepted_note {line} {
    foreach pattern $::accepted_notes {
        if {[regexp $pattern $line]} {
            return 1
        }
    }
    return 0
}

proc check_constrained {} {
    set open_scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
        }
    }

    # Inputs that nothing reads have no path to time; the sign-off's structure check lists them
    set unread_inputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            dict set unread_inputs [$bterm getName] 1
        }
    }

    tee -quiet -variable report [list check_setup -verbose -unconstrained_endpoints -no_input_delay \
        -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]

    # Each warning gives a count and lists its objects, indented
    set faults {}
    set kind ""
    set skipped 0
    set unread 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
            set listed($kind) 0
            set counted($kind) $count
        } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> object]} {
            incr listed($kind)
            if {[string match unconstrained* $kind] && [dict exists $open_scan_inputs $object]} {
                incr skipped
            } elseif {[string match unconstrained* $kind] && [dict exists $unread_inputs $object]} {
                incr unread
            } else {
                lappend faults "$kind: $object"
            }
        } elseif {[accepted_note $line]} {
            puts "gate constrained: note: $line"
        } elseif {[string trim $line] ne ""} {
            lappend faults "unread line: $line"
        }
    }
    foreach kind [array names counted] {
        if {$listed($kind) != $counted($kind)} {
            lappend faults "$kind: $counted($kind) counted, $listed($kind) listed"
        }
    }

    puts "gate constrained: $skipped unconstrained scan inputs left out, of [dict size $open_scan_inputs] still open"
    puts "gate constrained: $unread inputs that nothing reads left out, of [dict size $unread_inputs]"
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] timing gaps"
    }
    puts "gate constrained: every endpoint is timed"
}

# Stop on a macro that is not placed and fixed, leaves the core, overlaps another, or has a pin
# off the manufacturing grid or off its layer's tracks
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    foreach inst $macros {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM FIXED LOCKED}} {
            lappend faults "$name: $status, not placed and fixed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name: [$box xMin] [$box yMin] [$box xMax] [$box yMax] leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $step || $y % $step} {
            lappend faults "$name: origin $x $y off the manufacturing grid of $step"
        }

        # Signal pins across their layer's direction
        set off {}
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set layer_name [$layer getName]
            if {![info exists tracks($layer_name)]} {
                set grid [$block findTrackGrid $layer]
                set tracks($layer_name) {}
                if {$grid ne "NULL"} {
                    set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
                    foreach coordinate $coordinates {
                        dict set tracks($layer_name) $coordinate 1
                    }
                }
            }
            set pin_box [$pin getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            } else {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            }
            if {$centre != int($centre) || ![dict exists $tracks($layer_name) [expr {int($centre)}]]} {
                lappend off "[$mterm getName] ($layer_name at $centre)"
            }
        }
        if {[llength $off]} {
            lappend faults "$name: [llength $off] pins off their tracks, such as [lrange $off 0 2]"
        }
    }

    # Overlaps, pair by pair
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }

    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro faults"
    }
    puts "gate macros: [llength $macros] macros placed, fixed, inside the core, apart and on the tracks"
}

# Stop on a supply pin that is open or on a net other than the level's supplies
proc check_supplies {power_nets ground_nets} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type eq "POWER"} {
                set wanted $power_nets
            } elseif {$type eq "GROUND"} {
                set wanted $ground_nets
            } else {
                continue
            }
            incr count
            set net [$pin getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$net_name ni $wanted} {
                lappend faults "[$inst getName]/[[$pin getMTerm] getName]: on $net_name, wanted one of $wanted"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 49] \n]
        error "[llength $faults] of $count supply pins are not on the supply nets"
    }
    puts "gate supplies: all $count supply pins on $power_nets $ground_nets"
}
