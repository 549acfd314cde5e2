# openroad -exit scripts/views_readback.tcl, with VIEW_DIR, LIB_DIR and VIEW_PART set
# VIEW_PART: abstract (LEF and Liberty) or netlist (netlist, SPEF and the SDC of VIEW_MODE)

set view_dir $::env(VIEW_DIR)
set lib_dir $::env(LIB_DIR)
set part $::env(VIEW_PART)
set design polaris_jd
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set failures 0

proc fail {message} {
    global failures
    puts "views: FAIL $message"
    incr failures
}

read_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}

if {$part eq "abstract"} {
    # the block as a chip reads it: its abstract and its timing views
    read_lef $view_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$design.lef holds no macro $design"
        exit 1
    }
    set lef_pins {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$type eq "POWER" || $type eq "GROUND"} {
                    lappend supply_layers $layer
                } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                    fail "pin $name lies on $layer"
                }
                set width [$master getWidth]
                set height [$master getHeight]
                if {$type ne "POWER" && $type ne "GROUND"} {
                    set on_edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
                    if {!$on_edge} {
                        fail "pin $name does not reach the edge"
                    }
                }
            }
        }
        if {$type ne "POWER" && $type ne "GROUND"} {
            lappend lef_pins $name
        }
    }
    if {[lsort -unique $supply_layers] ne "TopMetal1"} {
        fail "supply pins on [lsort -unique $supply_layers], expected TopMetal1 alone"
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
    set obstruction_layers [lsort -unique $obstruction_layers]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $obstruction_layers} {
            fail "no obstruction on $layer"
        }
    }
    if {"TopMetal2" in $obstruction_layers || "TopMetal2" in $supply_layers} {
        fail "the abstract uses TopMetal2"
    }
    puts "views: $design.lef: [$master getWidth] x [$master getHeight] dbu, [llength $lef_pins] signal pins, obstructions on [join $obstruction_layers {, }]"

    # each corner's timing view against the abstract's pins
    foreach corner {slow fast} {
        set lib_file $view_dir/${design}_$corner.lib
        read_liberty $lib_file
        set cell [get_lib_cells ${design}_$corner/$design]
        if {$cell eq ""} {
            fail "${design}_$corner.lib holds no cell $design"
            continue
        }
        set lib_pins {}
        foreach pin [get_lib_pins ${design}_$corner/$design/*] {
            lappend lib_pins [get_property $pin name]
        }
        set missing {}
        foreach name $lef_pins {
            regsub {\[\d+\]$} $name {} bus
            if {$name ni $lib_pins && $bus ni $lib_pins} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            fail "${design}_$corner.lib lacks [llength $missing] pins of the abstract: [lrange $missing 0 5]"
        }
        puts "views: ${design}_$corner.lib: cell $design, [llength $lib_pins] pins or buses"
    }
} elseif {$part eq "netlist"} {
    # the block as flat timing reads it: netlist, parasitics and one mode's constraints
    set mode $::env(VIEW_MODE)
    read_liberty [glob $lib_dir/*slow_1p08V_125C*.lib]
    foreach master $sram_masters {
        read_liberty $pdk_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
    read_verilog $view_dir/$design.v
    link_design $design
    set instance_count [llength [get_cells *]]
    if {$instance_count == 0} {
        fail "$design.v links to no instance"
    }
    read_spef $view_dir/$design.spef
    set sdc $view_dir/${design}_$mode.sdc
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if {[regexp -line {^\s*source\M} $text]} {
        fail "${design}_$mode.sdc sources another file"
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set clocks [llength [all_clocks]]
    if {$clocks == 0} {
        fail "${design}_$mode.sdc defines no clock"
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
    puts [format "views: %s.v, %s.spef and %s: %d instances, %d clocks, worst setup %.3f ns, worst hold %.3f ns (slow corner)" \
        $design $design [file tail $sdc] $instance_count $clocks $setup $hold]
} else {
    fail "VIEW_PART must be abstract or netlist, not $part"
}

if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: PASS $part"
