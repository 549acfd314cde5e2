source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/$design.def"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/place/pictures"}]
file mkdir $picture_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# the whole die; without an area the offscreen viewer has no size and writes nothing
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set view [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width_px 2000

# cells, macros, pins and blockages without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $view -width $width_px $picture_dir/placement.png

# the power grid alone
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Shape Types/*" visible true
save_image -area $view -width $width_px $picture_dir/grid.png
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# placement density
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $view -width $width_px $picture_dir/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# congestion from a global route of the placed cells
set_routing_layers -signal [join $signal_layers -]
global_route -allow_congestion -verbose -congestion_report_file $picture_dir/congestion.rpt
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $view -width $width_px $picture_dir/congestion.png
