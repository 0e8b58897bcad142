# Scan chain stitching by location

# Find the clock port that reaches a pin, through clock gates, buffers and inverters
proc clock_source {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set pin [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

# Order units in bands of the given height, north to south or south to north, each band
# crossed in the other direction from the last
proc snake_order {units band_height southward} {
    set bands {}
    foreach unit $units {
        set anchor [lindex $unit end]
        set band [expr {int([inst_y $anchor] / $band_height)}]
        dict lappend bands $band $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$southward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row {}
        foreach unit [dict get $bands $key] {
            lappend row [list [inst_x [lindex $unit end]] $unit]
        }
        set row [lsort -real -index 0 $row]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend ordered [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Net on a pin, made when the pin has none
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops by clock. A synchroniser's first stage goes with its second stage, so that
# it feeds only that stage and never ends a chain.
set flops_by_clock {}
set pairs {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "stitch: no clock port reaches [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
}
set units_by_clock {}
dict for {clock flops} $flops_by_clock {
    set first_stages {}
    foreach inst $flops {
        if {[string match $scan_sync_first [$inst getName]]} {
            dict set first_stages [$inst getName] $inst
        }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $first_stages $name]} continue
        set unit [list $inst]
        foreach {first_name first} $first_stages {
            if {[string map $scan_sync_second $first_name] eq $name} {
                set unit [list $first $inst]
                dict unset first_stages $first_name
                break
            }
        }
        lappend units $unit
    }
    if {[dict size $first_stages] > 0} {
        error "stitch: synchroniser first stages without a second stage: [dict keys $first_stages]"
    }
    dict set units_by_clock $clock $units
}

# Stitch each clock's flops into its chains: one strip of the core a chain, west to east. A chain
# runs south through the strip's west half and back north through its east half, so that both
# ends lie near the test pins.
set chain_file [open $::env(LEVEL_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of $::env(LEVEL), written by the placement stage"
set chain_count 0
foreach {clock chains first_port} $scan_chains {
    if {![dict exists $units_by_clock $clock]} {
        error "stitch: no scan flops on clock $clock"
    }
    set units [dict get $units_by_clock $clock]
    dict unset units_by_clock $clock
    set sorted {}
    foreach unit $units {
        lappend sorted [list [inst_x [lindex $unit end]] $unit]
    }
    set sorted [lsort -real -index 0 $sorted]
    set total [llength $sorted]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $sorted [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west {}
        foreach entry [lrange $strip 0 [expr {$half - 1}]] {
            lappend west [lindex $entry 1]
        }
        set east {}
        foreach entry [lrange $strip $half end] {
            lappend east [lindex $entry 1]
        }
        set order [concat [snake_order $west $scan_band_height 1] [snake_order $east $scan_band_height 0]]

        # Join scan_in to the first flop, each flop's output to the next one's scan input
        set port [expr {$first_port + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "stitch: no ports scan_in\[$port\] and scan_out\[$port\]"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $previous
        }
        set flops {}
        foreach unit $order {
            foreach inst $unit {
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne "NULL"} {
                    $scan_input disconnect
                }
                $scan_input connect $previous
                set previous [pin_net $block [$inst findITerm QN] "scan_chain_${port}_[llength $flops]"]
                lappend flops [string map {\\ ""} [$inst getName]]
            }
        }

        # Take scan_out off its tie cell and onto the last flop's output
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            if {[llength [$old getBTerms]] == 0} {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    foreach iterm [$old getITerms] {
                        set tie [$iterm getInst]
                        set others 0
                        foreach output [$tie getITerms] {
                            if {[$output getNet] ne "NULL" && [$output getNet] ne $old && [$output isOutputSignal]} {
                                incr others
                            }
                        }
                        if {[string match TIE* [[$tie getMaster] getName]] && $others == 0} {
                            odb::dbInst_destroy $tie
                        }
                    }
                    odb::dbNet_destroy $old
                }
            }
        }
        $scan_out connect $previous

        puts $chain_file "chain $port $clock scan_in\[$port\] scan_out\[$port\] [llength $flops]"
        foreach name $flops {
            puts $chain_file "  $name"
        }
        puts "stitch: chain $port on $clock, [llength $flops] flops"
        incr chain_count
    }
}
if {[dict size $units_by_clock] > 0} {
    error "stitch: scan flops on clocks without chains: [dict keys $units_by_clock]"
}

# Pass the blocks' chains through, as the RTL joins them to the level's test ports
foreach {instance_pattern first_port block_chains} $scan_block_chains {
    set file [open $block_chains]
    set block_chain_list {}
    foreach line [split [read $file] \n] {
        if {[regexp {^chain \d+ (\S+) \S+ \S+ (\d+)} $line -> clock length]} {
            lappend block_chain_list [list $clock $length {}]
        } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
            lset block_chain_list end 2 [concat [lindex $block_chain_list end 2] [list $flop]]
        }
    }
    close $file
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $instance_pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set port $first_port
    foreach name [lsort -dictionary $names] {
        foreach entry $block_chain_list {
            lassign $entry clock length flops
            puts $chain_file "chain $port $clock scan_in\[$port\] scan_out\[$port\] $length"
            foreach flop $flops {
                puts $chain_file "  $name/$flop"
            }
            incr port
        }
    }
}
close $chain_file
puts "stitch: $chain_count chains stitched"
