# Counter-clear patch on the frozen top

source flow/open.tcl
source $::env(PATCH)
set out $::env(ECO_DIR)
set patch_instance_region csr
set report [open $out/apply.rpt w]

proc note {text} {
    puts "apply: $text"
    puts $::report $text
}

# Start cells, locked for the whole edit
set start_insts [$block getInsts]
set start_status {}
foreach inst $start_insts {
    dict set start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
note "start database: [llength $start_insts] cells"

# Look up a register of the register block by its name without the cell suffix
set registers {}
foreach inst $start_insts {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${patch_instance}/(\[^\$\]+)\\$" $name -> register]} {
        dict set registers $register $inst
    }
}

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "apply: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

# Patch nets take the register block's prefix and an eco_net_ mark, so that they meet no start net
# and no new cell, which may not share a name in the netlist
proc patch_net {name} {
    set full "$::patch_instance/eco_net_[string map {[ _ ] _} $name]"
    set net [$::block findNet $full]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $full]
        lappend ::new_nets $net
    }
    return $net
}

# Resolve a signal reference of the patch to a net of the layout
proc signal_net {reference} {
    switch [lindex $reference 0] {
        net {
            return [patch_net [lindex $reference 1]]
        }
        reg {
            set net [[[register_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
        }
        pin {
            set net "NULL"
            foreach anchor [lindex $reference 1] {
                lassign $anchor name pin
                set inst [$::block findInst "$::patch_instance/$name"]
                if {$inst ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                    break
                }
            }
        }
        port {
            set port [$::block findBTerm [lindex $reference 1]]
            if {$port eq "NULL"} {
                error "apply: no port [lindex $reference 1]"
            }
            set net [$port getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [lindex $reference 1]]
                $port connect $net
                lappend ::new_nets $net
            }
            return $net
        }
        default {
            error "apply: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "apply: reference $reference has no net"
    }
    return $net
}

set new_nets {}
set new_insts {}
set changed_nets {}

proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] $net
    }
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        mark_changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "apply: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master "$::patch_instance/$name"]
    if {$inst eq "NULL"} {
        error "apply: cell $::patch_instance/$name exists already"
    }
    lappend ::new_insts $inst
    return $inst
}

# Add the gates of the patched cones
foreach gate $patch_gates {
    lassign $gate name master connections
    set inst [new_inst $master "eco_[string trim $name _]"]
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "apply: no pin $pin on $master"
        }
        connect_pin $iterm [signal_net $reference]
    }
}

# Add the registers, scan flops as every register of the layout
set new_registers {}
foreach register $patch_registers {
    lassign $register name master clock data output
    set inst [new_inst $master [string map {[ \\[ ] \\]} $name]]
    connect_pin [$inst findITerm D] [signal_net $data]
    connect_pin [$inst findITerm QN] [signal_net $output]
    lappend new_registers [list $inst $clock]
}
note "added [llength $patch_gates] gates and [llength $patch_registers] registers of the patch ($patch_synthesized_cells synthesized cells)"

# Trace a net back through buffers and inverters to the first other driver; returns the driver pin
# and whether the net carries its complement
proc origin {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach port [$net getBTerms] {
                return [list [$port getName] $inverted]
            }
            return [list "" $inverted]
        }
        set master [[$driver getInst] getMaster]
        set master_name [$master getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^INV} $master_name]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $driver $inverted]
        }
    }
    error "apply: no origin within 64 buffers of [$net getName]"
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

# Join the new terms to the old reset of the counters and the read data. Each register's data
# cone is searched back to registers and ports; a pin there that carries the old reset, through
# buffers and inverters, is moved to the new term or its complement. The cells with such pins must
# drive only registers of the same join, or the join would change other logic.
set joins {}
foreach join $patch_joins {
    lassign $join register anchor term
    dict lappend joins [list $anchor $term] $register
}
set join_inverters {}
dict for {key join_registers} $joins {
    lassign $key anchor term
    set root [origin [signal_net $anchor]]
    set root_pin [lindex $root 0]
    set root_inverted [lindex $root 1]
    set targets {}
    foreach register $join_registers {
        dict set targets [[register_inst $register] getName] 1
    }
    set reset_pins {}
    set cone_cells {}
    foreach register $join_registers {
        set queue [list [[register_inst $register] findITerm D]]
        while {[llength $queue]} {
            set queue [lassign $queue pin]
            set net [$pin getNet]
            lassign [origin $net] source inverted
            if {$source eq $root_pin} {
                dict set reset_pins $pin [expr {$inverted != $root_inverted}]
                dict set cone_cells [[$pin getInst] getName] [$pin getInst]
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
            set inst [$driver getInst]
            if {[dict exists $cone_cells visited,[$inst getName]]} continue
            dict set cone_cells visited,[$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue $iterm
                }
            }
        }
    }
    if {![dict size $reset_pins]} {
        error "apply: no pin of the old reset found for $term"
    }

    # Check that the cells with reset pins feed only the join's registers
    dict for {name inst} $cone_cells {
        if {[string match visited,* $name]} continue
        set queue [list $inst]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[is_register $load_inst]} {
                        if {![dict exists $targets [$load_inst getName]]} {
                            error "apply: [$inst getName] also feeds [$load_inst getName], outside the join to $term"
                        }
                    } elseif {![dict exists $seen [$load_inst getName]]} {
                        dict set seen [$load_inst getName] 1
                        lappend queue $load_inst
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    error "apply: [$inst getName] also drives a port, outside the join to $term"
                }
            }
        }
    }

    # Move the pins
    set term_net [signal_net $term]
    set moved 0
    set moved_inverted 0
    dict for {pin inverted} $reset_pins {
        if {$inverted} {
            if {![dict exists $join_inverters $term]} {
                set inverter [new_inst INVx2_ASAP7_75t_R "eco_[string map {[ _ ] _} [lindex $term 1]]_inverse"]
                connect_pin [$inverter findITerm A] $term_net
                set inverse_net [patch_net "[lindex $term 1]_inverse"]
                connect_pin [$inverter findITerm Y] $inverse_net
                dict set join_inverters $term $inverse_net
            }
            connect_pin $pin [dict get $join_inverters $term]
            incr moved_inverted
        } else {
            connect_pin $pin $term_net
            incr moved
        }
    }
    note "joined [llength $join_registers] registers to [lindex $term 1]: $moved pins of the old reset and $moved_inverted of its complement moved"
}

# Gate the data input of the registers whose reset could not be joined: the register loads 0
# while the term is set
set gated 0
foreach entry $patch_gated {
    lassign $entry register term
    set term_name [lindex $term 1]
    if {![dict exists $join_inverters $term]} {
        set inverter [new_inst INVx2_ASAP7_75t_R "eco_[string map {[ _ ] _} $term_name]_inverse"]
        connect_pin [$inverter findITerm A] [signal_net $term]
        set inverse_net [patch_net "${term_name}_inverse"]
        connect_pin [$inverter findITerm Y] $inverse_net
        dict set join_inverters $term $inverse_net
    }
    set data [[register_inst $register] findITerm D]
    set old_net [$data getNet]
    set gate [new_inst AND2x2_ASAP7_75t_R "eco_gate_[string map {[ _ ] _} $register]"]
    connect_pin [$gate findITerm A] $old_net
    connect_pin [$gate findITerm B] [dict get $join_inverters $term]
    set gated_net [patch_net "gate_$register"]
    connect_pin [$gate findITerm Y] $gated_net
    connect_pin $data $gated_net
    incr gated
}
note "gated the data input of $gated registers with [join [lsort -unique [lmap entry $patch_gated {lindex $entry 1 1}]]]"

# Remove the cells that drive nothing any more, as often as that frees more
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    set candidates {}
    dict for {name net} $changed_nets {
        foreach iterm [$net getITerms] {
            dict set candidates [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    foreach inst [dict values $candidates] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                set used 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set used 1
                }
            }
        }
        if {$outputs == 0 || $used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                mark_changed [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        if {[lsearch -exact $new_insts $inst] >= 0} {
            error "apply: patch cell [$inst getName] drives nothing"
        }
        dict unset start_status $inst
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
note "removed [llength $removed] cells that drive nothing: $removed"

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place new cells: each starts at the mean of the placed cells it joins, repeated so that cells
# joined only to new cells follow their neighbours, and a cell that the resizer placed starts where
# it is. Fill near those places is cleared, the cells join the register block's fence, which no
# other cell may enter, and only they are legalised.
proc place_cells {insts title} {
    set positions {}
    foreach inst $insts {
        dict set positions $inst [expr {[$inst isPlaced] ? [inst_center $inst] : ""}]
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $insts {
            if {[$inst isPlaced]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $positions $other_inst]} {
                        set place [dict get $positions $other_inst]
                        if {$place eq ""} continue
                    } elseif {[$other_inst isPlaced]} {
                        set place [inst_center $other_inst]
                    } else {
                        continue
                    }
                    lappend xs [lindex $place 0]
                    lappend ys [lindex $place 1]
                }
            }
            if {[llength $xs]} {
                dict set positions $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            }
        }
    }

    set margin [expr {3 * [$::block getDbUnitsPerMicron]}]
    set fill_boxes {}
    set fence [$::block findGroup $::patch_instance_region]
    if {$fence eq "NULL"} {
        error "apply: no group $::patch_instance_region"
    }
    dict for {inst place} $positions {
        if {$place eq ""} {
            error "apply: no place found for [$inst getName]"
        }
        lassign $place x y
        lappend fill_boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
        $inst setPlacementStatus NONE
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst getGroup] eq "NULL"} {
            $fence addInst $inst
        }
    }
    set removed 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
        lassign [inst_center $inst] x y
        foreach box $fill_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict unset ::start_status $inst
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    incr ::fill_removed $removed
    detailed_placement
    set moved_most 0
    dict for {inst place} $positions {
        lassign $place x y
        lassign [inst_center $inst] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance > $moved_most} {
            set moved_most $distance
        }
    }
    note "$title: [llength $insts] cells legalised, at most [format %.2f [expr {double($moved_most) / [$::block getDbUnitsPerMicron]}]] um\
          from their targets, $removed fill cells removed within 3 um of them"
}

set fill_removed 0
place_cells $new_insts "patch"

# Buffer the patch's nets where they break the slew, load or fanout limits. Every start cell and
# start net is kept from the resizer, so only the patch's own nets change.
set patch_net_names [lmap net $new_nets {$net getName}]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_insts {$inst getName}]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $patch_net_names]
estimate_parasitics -placement
set before [llength [$block getInsts]]
set known {}
foreach inst [$block getInsts] {
    dict set known $inst 1
}
repair_design
set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $known $inst]} {
        lappend repair_insts $inst
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            mark_changed [$iterm getNet]
        }
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            mark_changed [$iterm getNet]
        }
    }
}
note "repair of the patch's nets: [llength $repair_insts] buffers"
if {[llength $repair_insts]} {
    place_cells $repair_insts "repair buffers"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops of the register block by clock, with their clock leaf and their place in a chain
set neighbours {}
dict for {register inst} $registers {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend neighbours [clock_port [$inst findITerm CLK]] $inst
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Join each new register to the clock leaf of its nearest register on the same clock, and into the
# chain after the nearest register on that clock whose scan output goes to one other scan flop. A
# synchroniser's first stage must feed only its second stage, so no new register follows one.
set chain_insertions {}
set clock_leaves {}
foreach entry $new_registers {
    lassign $entry inst clock
    if {![dict exists $neighbours $clock]} {
        error "apply: no register of the block on clock $clock"
    }
    set by_distance {}
    foreach other [dict get $neighbours $clock] {
        lappend by_distance [list [distance $inst $other] $other]
    }
    set by_distance [lsort -integer -index 0 $by_distance]

    # A new bit of an existing register takes the leaf of its nearest sibling, so that port
    # registers of one bus keep one clock arrival
    set base [regsub {\\\[\d+\\\].*$} [$inst getName] ""]
    set leaf_register [lindex $by_distance 0 1]
    foreach candidate $by_distance {
        set other [lindex $candidate 1]
        if {[string first "${base}\\\[" [$other getName]] == 0 && [lsearch -exact $new_insts $other] < 0} {
            set leaf_register $other
            break
        }
    }
    set leaf [[$leaf_register findITerm CLK] getNet]
    connect_pin [$inst findITerm CLK] $leaf
    dict set clock_leaves [$leaf getName] 1
    set previous ""
    foreach candidate $by_distance {
        set other [lindex $candidate 1]
        if {[string match *.meta* [$other getName]]} continue
        set scan_out [[$other findITerm QN] getNet]
        set next ""
        set count 0
        foreach load [$scan_out getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set next $load
                incr count
            }
        }
        if {$count == 1 && [llength [$scan_out getBTerms]] == 0} {
            set previous $other
            break
        }
    }
    if {$previous eq ""} {
        error "apply: no chain point on clock $clock for [$inst getName]"
    }
    connect_pin [$inst findITerm SE] [[$previous findITerm SE] getNet]
    connect_pin $next [[$inst findITerm QN] getNet]
    connect_pin [$inst findITerm SI] $scan_out
    dict lappend neighbours $clock $inst
    lappend chain_insertions [string map {\\ ""} [$previous getName]] [string map {\\ ""} [$inst getName]]
    note "[$inst getName]: clock leaf [$leaf getName], chain after [$previous getName]"
}

# Write the chains with the new registers in their places
set chains_in [open $::env(START_CHAINS)]
set chains_out [open $out/scan_chains.txt w]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set chain_lines $lines
foreach {previous added} $chain_insertions {
    set index [lsearch -exact $chain_lines "  $previous"]
    if {$index < 0} {
        error "apply: $previous is not in the chain list"
    }
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $added"]
}

# Count the members of each chain again
set header_index -1
set count 0
set counted {}
foreach line $chain_lines {
    if {[string match "chain *" $line]} {
        if {$header_index >= 0} {
            lset counted $header_index [lreplace [lindex $counted $header_index] end end $count]
        }
        set header_index [llength $counted]
        set count 0
        lappend counted [split $line " "]
        continue
    }
    if {[string match "  *" $line]} {
        incr count
    }
    lappend counted $line
}
if {$header_index >= 0} {
    lset counted $header_index [lreplace [lindex $counted $header_index] end end $count]
}
foreach line $counted {
    if {[llength $line] > 1 && [lindex $line 0] eq "chain"} {
        puts $chains_out [join $line " "]
    } else {
        puts $chains_out $line
    }
}
close $chains_out

# Join the supplies of the new cells
global_connect

# Drop the wiring of every net whose pins changed, and list those nets for the router
set net_list [open $out/changed_nets.txt w]
set count 0
dict for {name net} $changed_nets {
    if {[odb::dbNet_getITermCount $net] + [odb::dbNet_getBTermCount $net] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    # A clock leaf only gains a register, so its wiring stays and the router extends it
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $clock_leaves $name]} {
        odb::dbWire_destroy $wire
    }
    puts $net_list [$net getName]
    incr count
}
close $net_list
note "nets to route: $count"

# Count the changes
set added_names {}
foreach inst $new_insts {
    lappend added_names [$inst getName]
}
set added_file [open $out/cells_added.txt w]
puts $added_file [join $added_names "\n"]
close $added_file
set removed_file [open $out/cells_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file
note "cells added: [llength $new_insts], removed: [llength $removed], fill removed: $fill_removed"

# Give the start cells back their placement status
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
close $report

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
