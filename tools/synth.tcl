# gatesyn tools/synth.tcl files=LIST out=DIR lib=DIR sdc=FILE [threads=N] [lanes=N] [keep=MODULES]

set options [dict create threads 4 lanes 4 top polaris_jd keep {}]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    dict set options $key $value
}
foreach key {files out lib sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key=... is missing" }
}
set out [dict get $options out]
set lib_dir [dict get $options lib]
set top [dict get $options top]
file mkdir $out

set_thread_count [dict get $options threads]

# libraries: the derived standard cells first, since the first library sets the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# buf_16 and inv_16 are kept for the clock tree
set channel [open $lib_dir/dont_use.txt r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $dont_use

# sources
set channel [open [dict get $options files] r]
set sources {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend sources $line }
}
close $channel
# modules kept whole, for an area breakdown by unit
set keep [split [dict get $options keep] ,]
if {[llength $keep]} { set_keep_hierarchy {*}$keep }

read_rtl -top $top -parameter LANES=[dict get $options lanes] {*}$sources

# registers stay as written, so that the sign-off comparison with the RTL pairs them by name and
# each stores the value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# cells placed by hand in the RTL: clock gates, root clock muxes; a gate whose enable is tied
# high would else be taken out as a plain wire
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_*" *]
if {[llength $placed]} { set_dont_touch $placed }
puts "synth: [llength $placed] cells placed by hand are kept"

file delete -force $out/stages
# the high effort builds twice and keeps the better netlist: 3.6% less logic area than the default
# for about a minute more at 3 threads
synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical.txt

# cell counts by kind
set counts [dict create all 0 logic 0 buffer 0 tie 0 register 0 clock_gate 0 macro 0]
set area [dict create all 0.0 logic 0.0 buffer 0.0 tie 0.0 register 0.0 clock_gate 0.0 macro 0.0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $name]} {
        set kind tie
    } elseif {[string match sg13g2_*gcp_* $name]} {
        set kind clock_gate
    } elseif {[regexp {^sg13g2_s?dfr} $name]} {
        set kind register
    } else {
        set kind logic
    }
    set cell_area [get_property $cell area]
    foreach key [list all $kind] {
        dict incr counts $key
        dict set area $key [expr {[dict get $area $key] + $cell_area}]
    }
}
set channel [open $out/cell_counts.txt w]
puts $channel [format "%-12s %10s %14s" kind cells area_um2]
foreach kind {logic register clock_gate buffer tie macro all} {
    puts $channel [format "%-12s %10d %14.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
set logic_cells [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]
puts $channel [format "%-12s %10d" without_buffers_and_ties $logic_cells]
close $channel

puts "synth: [dict get $counts all] cells, $logic_cells without buffers and ties, worst slack [worst_slack -max]"
