source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_slow_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# die, core and rows
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
foreach layer $track_layers {
    make_tracks $layer -x_pitch [lindex $track_pitch 0] -x_offset 0 \
        -y_pitch [lindex $track_pitch 1] -y_offset 0
}
lassign $supply_track layer pitch offset
make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# banks by master and instance name
set banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $master] >= 0
        && [regexp {u_(sample|response|factor|vector)_bank(\d+)} [$inst getName] -> kind index]} {
        dict set banks $kind$index $inst
    }
}
if {[dict size $banks] != 14} {
    error "expected 14 banks, found [dict size $banks]: [dict keys $banks]"
}

# macro placement: each bank's box and halos (west south east north) in microns
set macro_boxes [dict create]
proc place_bank {name x y pin_edge halos} {
    global banks pin_edge_orient dbu macro_boxes
    set inst [dict get $banks $name]
    set master [$inst getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $pin_edge_orient $pin_edge]
    $inst setPlacementStatus FIRM
    dict set macro_boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}] $pin_edge $halos]
}

# the lane region's width
set fixed_width $east_strip_width
foreach column $macro_columns {
    lassign $column space_name space north
    set master [[dict get $banks $north] getMaster]
    set fixed_width [expr {$fixed_width + [$master getHeight] / double($dbu)}]
    if {$space ne "rest"} {
        set fixed_width [expr {$fixed_width + $space}]
    }
}
set rest_width [expr {$core_x1 - $core_x0 - $fixed_width}]
if {$rest_width < 400.0} {
    error [format "the lane region would be %.2f um wide" $rest_width]
}

set column_x $core_x0
set spaces [dict create]
foreach column $macro_columns {
    lassign $column space_name space north south pin_edge
    if {$space eq "rest"} {
        set space $rest_width
    }
    set x [expr {$column_x + $space}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    dict set spaces $space_name [list $column_x $x]
    set master [[dict get $banks $north] getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]
    set west_halo [expr {$pin_edge eq "west" ? $halo_pin : ($x == $core_x0 ? 0.0 : $halo_back)}]
    set east_halo [expr {$pin_edge eq "east" ? $halo_pin : $halo_back}]
    place_bank $south $x $core_y0 $pin_edge [list $west_halo 0.0 $east_halo $halo_end]
    place_bank $north $x [expr {$core_y1 - $height}] $pin_edge [list $west_halo $halo_end $east_halo 0.0]
    set column_x [expr {$x + $width}]
}
dict set spaces east_strip [list $column_x $core_x1]

set corridor_y0 [lindex [dict get $macro_boxes sample1] 3]
set corridor_y1 [lindex [dict get $macro_boxes sample0] 1]
foreach bank $vector_banks {
    lassign $bank name side pin_edge
    set master [[dict get $banks $name] getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]
    set x [expr {$core_x1 - $width}]
    set y [expr {$side eq "north" ? $corridor_y1 : $corridor_y0 - $height}]
    place_bank $name $x $y $pin_edge [list $halo_pin $halo_end 0.0 $halo_end]
}

# rows stop at the back-edge and end halos, and blockages widen the pin-edge halos
cut_rows -halo_width_x $halo_back -halo_width_y $halo_end

# halos as hard blockages, and a half-density strip beyond each pin edge
foreach name [dict keys $macro_boxes] {
    lassign [dict get $macro_boxes $name] x0 y0 x1 y1 pin_edge halos
    lassign $halos west south east north
    set box [list [expr {max($x0 - $west, $core_x0)}] [expr {max($y0 - $south, $core_y0)}] \
        [expr {min($x1 + $east, $core_x1)}] [expr {min($y1 + $north, $core_y1)}]]
    lassign $box bx0 by0 bx1 by1
    odb::dbBlockage_create $block [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
        [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
    if {$pin_edge eq "east"} {
        set strip [list $bx1 $by0 [expr {$bx1 + $pin_strip_width}] $by1]
    } else {
        set strip [list [expr {$bx0 - $pin_strip_width}] $by0 $bx0 $by1]
    }
    lassign $strip sx0 sy0 sx1 sy1
    set blockage [odb::dbBlockage_create $block [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
        [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]]
    $blockage setMaxDensity $pin_strip_density
}

# pins
set die_height [lindex $die_area 3]
set pin_spans [dict create \
    corridor [list [expr {$corridor_y0 + $pin_region_margin}] [expr {$corridor_y1 - $pin_region_margin}]]]
foreach name [dict keys $spaces] {
    lassign [dict get $spaces $name] x0 x1
    dict set pin_spans $name [list [expr {$x0 + $pin_region_margin}] [expr {$x1 - $pin_region_margin}]]
}
set edge_names {west left east right south bottom north top}
foreach group $pin_groups {
    lassign $group edge span patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "no port matches $patterns"
    }
    lassign [dict get $pin_spans $span] begin end
    set_io_pin_constraint -pin_names $ports \
        -region [dict get $edge_names $edge]:[format %.2f $begin]-[format %.2f $end]
}
place_pins -hor_layers $io_hor_layer -ver_layers $io_ver_layer

# figures
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_um2 0.0
foreach name [dict keys $macro_boxes] {
    lassign [dict get $macro_boxes $name] x0 y0 x1 y1
    set macro_um2 [expr {$macro_um2 + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "floorplan: core %.2f x %.2f um, macros %.0f um2 (%.1f%% of the core)" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $macro_um2 [expr {100.0 * $macro_um2 / $core_um2}]]
puts [format "floorplan: corridor %.2f to %.2f um" $corridor_y0 $corridor_y1]
foreach name [dict keys $spaces] {
    lassign [dict get $spaces $name] x0 x1
    puts [format "floorplan: %-10s %8.2f to %8.2f um, %7.2f wide" $name $x0 $x1 [expr {$x1 - $x0}]]
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
