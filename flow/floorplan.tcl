# Floorplan

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
source [file dirname [info script]]/gates.tcl
source $::env(LEVEL_DIR)/plan.tcl
set_thread_count $::env(THREADS)

# Read the kit, the blocks and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $::env(LEVEL)
read_constraints $::env(SDC_FILE)
check_constrained

# Outline and tracks
initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep-outs: no rows or cells, and no wires below the lowest supply layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
foreach box $plan_keep_outs {
    create_blockage -region $box
    lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
    foreach name $keep_out_layers {
        odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    }

    # Shorten the rows that run into the keep-out from the west
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1} continue
        lassign [$row getOrigin] row_x row_y
        set site [$row getSite]
        set sites [expr {($x1 - $row_x) / [$site getWidth]}]
        set name [$row getName]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
        }
    }
    puts "keep-out $box: rows shortened, placement blocked, wires blocked on $keep_out_layers"
}

# Regions: the cells of a unit stay inside its box, and no other cell enters it
foreach {name box} $plan_regions {
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp [set ${name}_cells] [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name $box: $count cells"
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
