source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(PICTURE_DEF)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

# the cells that the ECO added, highlighted over the east strip where they stand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_CELLS)]
set xs {}
set ys {}
foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name master x y
    select -type Inst -name $name -highlight 0
    lappend xs $x
    lappend ys $y
}
close $stream
set margin 40.0
set view [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco picture: [llength $xs] cells in [format {%.0f %.0f %.0f %.0f} {*}$view]"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
save_image -area $view -width 1200 $picture_dir/eco_cells.png
