# Power intent against the final netlist

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design mds_top
read_upf -file $::env(UPF_FILE)
set block [ord::get_db_block]

# List the domains with their elements, and the isolation strategies
set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] [lsort [$domain getElements]]
    puts "upf: domain [$domain getName]: [lsort [$domain getElements]]"
}
set strategies {}
foreach strategy [$block getIsolations] {
    lappend strategies [$strategy getName]
    puts "upf: isolation [$strategy getName] on [$strategy getAppliesTo] of [[$strategy getPowerDomain] getName]"
}

# Check that the switched domain holds exactly the four slice instances, each in the netlist, and
# that both of its sides have a strategy
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mds_slice"} {
        lappend slices [$inst getName]
    }
}
set failures {}
if {![dict exists $domains PD_SLICE] || [dict get $domains PD_SLICE] ne [lsort $slices] || [llength $slices] != 4} {
    lappend failures "PD_SLICE holds [expr {[dict exists $domains PD_SLICE] ? [dict get $domains PD_SLICE] : {nothing}}], the netlist's slices are [lsort $slices]"
}
if {![dict exists $domains PD_TOP]} {
    lappend failures "no domain PD_TOP"
}
foreach name {slice_outputs slice_inputs} {
    if {$name ni $strategies} {
        lappend failures "no isolation strategy $name"
    }
}
if {[llength $failures]} {
    puts "UPF CHECK FAILED: [join $failures {; }]"
    exit 1
}
puts "UPF CHECK PASSED: PD_SLICE holds the netlist's four slices, with both isolation strategies"
