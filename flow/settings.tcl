# design and inputs
set design polaris_jd
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$flow_root/build"}]]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$flow_root/constraints/func.sdc"}]
set thread_count 4

# kit
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
set macro_slow_libs {}
foreach master $sram_masters {
    lappend macro_lefs $pdk_dir/sg13g2_sram/lef/$master.lef
    lappend macro_slow_libs $pdk_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# the cell views come from the derived library, which drops the cells that the cell list bars
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$build_dir/lib"}]
proc read_slow_libraries {} {
    global lib_dir macro_slow_libs
    set cell_libs [glob -nocomplain $lib_dir/*slow_1p08V_125C*.lib]
    if {[llength $cell_libs] != 1} {
        error "expected one slow-corner cell library in $lib_dir, found [llength $cell_libs]"
    }
    foreach lib [concat $cell_libs $macro_slow_libs] {
        read_liberty $lib
    }
}

# both corners of the clock tree and repair: setup binds at the slow one, hold at the fast one
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_corner_libraries {{names {}}} {
    global lib_dir pdk_dir sram_masters corners
    if {$names eq {}} {
        set names [dict keys $corners]
    }
    define_corners {*}$names
    foreach corner $names {
        lassign [dict get $corners $corner] cell_corner macro_corner
        set cell_libs [glob -nocomplain $lib_dir/*${cell_corner}*.lib]
        if {[llength $cell_libs] != 1} {
            error "expected one $corner cell library in $lib_dir, found [llength $cell_libs]"
        }
        set libs $cell_libs
        foreach master $sram_masters {
            lappend libs $pdk_dir/sg13g2_sram/lib/${master}_${macro_corner}.lib
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# buf_16 and inv_16 are kept for the clock tree
set dont_use_cells {sg13g2_buf_16 sg13g2_inv_16 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# floorplan: outline, core and rows
set site CoreSite
set site_width 0.48
set row_height 3.78
set die_area {0 0 2870.88 2302.02}
set core_area {18.24 15.12 2852.64 2286.90}
set outline_max_mm2 7.0
set outline_ratio 1.25
set utilization_target_pct 66.0
set utilization_band_pct {60.0 70.0}
set slice_density_max 0.72

# tracks match the cells' pin grid, not the layer pitches of the technology file
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set supply_track {TopMetal1 3.28 1.64}

# macro columns, west to east: the space before the column (name, width), north bank, south bank,
# pin edge; the lane region takes what the other spaces and the east strip leave
set macro_columns {
    {west_edge  0     sample0   sample1   east}
    {sample_ch  200   sample2   sample3   west}
    {back_s     20    response0 response1 east}
    {lanes      rest  response2 response3 west}
    {back_f     20    factor0   factor1   east}
    {factor_ch  130   factor2   factor3   west}
}
set east_strip_width 310.74
# the vector banks stand against the east edge of the core, beside the corridor
set vector_banks {
    {vector0 north west}
    {vector1 south west}
}
set pin_edge_orient {east R90 west R270}

# keep-outs: pin edge, back edge, and the short ends towards the corridor
set halo_pin 30.0
set halo_back 20.0
set halo_end 10.0
# a strip at half density beyond each pin-edge halo leaves tracks for the pin escapes
set pin_strip_width 20.0
set pin_strip_density 50.0

# pins: edge, the stretch of that edge (corridor or a space named above), ports
set io_hor_layer Metal3
set io_ver_layer Metal2
set pin_groups {
    {west  corridor    {s_axis_*}}
    {east  corridor    {m_axis_*}}
    {south lanes       {clk_core clk_fabric scan_clk rst_core_n test_mode scan_en scan_in* scan_out*}}
    {south east_strip  {h* irq}}
}
set pin_region_margin 20.0

# routing layers
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set banned_layers {TopMetal2}

# power grid
set rail_width 0.44
set strap_tm1 {4.0 26.0 60.0}
set strap_tm1_offset 12.0
# Metal5 straps lie on the banks' supply bars, which the upright macros run east-west. Counted from
# the bank's south end: the centre of the first power bar of the lower half, that of the first ground
# bar of the upper half, and the bar pairs in each half; the bars between the halves are irregular.
set bank_bars {
    RM_IHPSG13_1P_512x64_c2_bm_bist {5.665 424.755 32}
    RM_IHPSG13_1P_256x32_c2_bm_bist {5.665 236.755 16}
}
set bank_bar_width 2.81
set bank_bar_pitch 11.24

# scan
set scan_enable_port scan_en
set scan_flop_map {sg13g2_dfrbp_ sg13g2_sdfrbp_ sg13g2_dfrbpq_ sg13g2_sdfrbpq_}

# placement
set place_density 0.62
set place_seed 1
set slew_margin 10
set cap_margin 10
# a weak gate on a long net reads met at placement and misses by half a nanosecond once routed
# (the pivot chain's group index into the feed's ready, 146 fF on a nand2_1), so long nets get buffers
set max_wire_length 400
# setup repair rebuilds cones of logic and may spend area on slack: the repair that only sized and
# buffered was taken back whole at placement, as timed in full it ended worse than it began
set repair_area_per_period 20

# scan stitch
set scan_chain_count 12
set scan_chain_max 2500
set scan_in_port scan_in
set scan_out_port scan_out
set scan_port_buffer sg13g2_buf_2
set clock_mux_pattern {*_clock_mux.*}
set fabric_clock_port clk_fabric
set scan_clock_port scan_clk
# first and second stages of the jd_sync and jd_reset_sync synchronisers
set synchroniser_pattern {*_sync.stage[12]*}
set scan_enable_fanout 8
set scan_enable_cells {leaf sg13g2_buf_2 invert sg13g2_inv_2 branch sg13g2_buf_4}

# worst slack of one corner over all path groups (max for setup, min for hold)
proc worst_slack_at {path_delay corner} {
    with_output_to_variable report {report_checks -path_delay $path_delay -scenes $corner -format slack_only -digits 3}
    set slacks {}
    foreach line [split $report "\n"] {
        if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {$slacks eq {}} {
        error "no $path_delay slack at the $corner corner"
    }
    tcl::mathfunc::min {*}$slacks
}

# clock tree
set clock_cells {sg13g2_buf_16 sg13g2_inv_16}
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set core_clock_port clk_core
set bank_clock_pin A_CLK
# the banks' clock leads the register tree's mean by this much at the slow corner, within the
# tolerance, and the other trees come within a gap of the core tree's mean. In shift the fabric
# registers launch into the core domain's data pins on the same scan_clk, so a fabric tree 1 ns
# early left 1.2 ns of shift hold, whose repair delayed the bridge's functional paths
set bank_lead 1.2
set shift_tree_gap 0.2
set tree_delay_tolerance 0.05
set tree_delay_cell sg13g2_buf_8
set tree_delay_cells_max 30

# timing repair after the tree; hold into the banks needs 0.1 ns in hand on this kit
set setup_margin 0.0
set hold_margin 0.1
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "$flow_root/constraints/shift.sdc"}]
# the crossings between the core and fabric trees in shift mode lose about 0.1 ns of hold from
# placement to the routed, extracted layout
set shift_hold_margin 0.15

# routing; a crowded Metal2 slows the detailed router most
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
