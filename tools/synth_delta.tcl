# gatesyn tools/synth_delta.tcl file=VERILOG top=MODULE out=DIR lib=DIR sdc=FILE [threads=N]
# the small module of an ECO, mapped with the design's cell list and register policy

set options [dict create threads 4]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth_delta.tcl: expected key=value, got '$word'" }
    dict set options $key $value
}
foreach key {file top out lib sdc} {
    if {![dict exists $options $key]} { error "synth_delta.tcl: $key=... is missing" }
}
set out [dict get $options out]
set lib_dir [dict get $options lib]
set top [dict get $options top]
file mkdir $out
set_thread_count [dict get $options threads]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set channel [open $lib_dir/dont_use.txt r]
set_dont_use [split [string trim [read $channel]] "\n"]
close $channel

read_rtl -top $top [dict get $options file]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc [dict get $options sdc]

synthesize -effort high
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
puts "synth_delta: [llength [get_cells *]] cells, worst slack [worst_slack -max]"
