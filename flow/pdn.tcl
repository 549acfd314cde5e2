source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/pdn
file mkdir $stage_dir

read_db $build_dir/scan/$design.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $strap_tm1 width spacing pitch
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch \
    -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank grids: once upright, the banks' Metal4 supply bars run east-west and each bar is split between
# the periphery supply near the pin edge and the array supply, so the TopMetal1 straps reach every
# piece through Metal5 straps laid on the bars
foreach {master bars} $bank_bars {
    lassign $bars lower upper count
    define_pdn_grid -name $master -macro -cells $master -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $bank_bar_width -spacing $bank_bar_width \
        -pitch $bank_bar_pitch -offset $lower -number_of_straps $count -starts_with POWER
    add_pdn_stripe -grid $master -layer Metal5 -width $bank_bar_width -spacing $bank_bar_width \
        -pitch $bank_bar_pitch -offset $upper -number_of_straps $count -starts_with GROUND
    add_pdn_connect -grid $master -layers {Metal4 Metal5} -max_rows 3 -max_columns 3
    add_pdn_connect -grid $master -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
