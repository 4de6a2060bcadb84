# mdet layout settings

# Platform views
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set store_master fakeram_256x128
set buffer_masters {fakeram_256x64 fakeram7_256x32}
set macro_masters [concat $store_master $buffer_masters]
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]
set cell_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
set macro_libs [lmap name $macro_masters { string cat $platform/lib/NLDM/$name.lib }]
set slvt_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slvt_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
}
set slvt_cells *_ASAP7_75t_SL
set fast_cell_libs {}
set fast_slvt_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend fast_cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_FF_nldm_2*.lib*]
    lappend fast_slvt_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_FF_nldm_2*.lib*]
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# Floorplan
# Keep the core outline of the last sizing run, so that the bump feed points in
# signoff/mdet.toml stay on their straps; empty sizes the core from the netlist again.
set core_size {410.832 205.74}
set utilization 0.54
set aspect 2.0
set logic_growth 0.15
set core_margin 1.08
set pin_channel 10.0
set pair_gap 1.08
set store_buffer_gap 2.16
set macro_halo 1.08
set row_min_width 14.0
set tap_distance 25.0

# Store macro names: bank and word slice
set store_bank_pattern {bank\D{0,3}(\d+)}
set store_slice_pattern {slice\D{0,3}(\d+)}

# Pins and layers
set pin_layer M5
set pin_depth 0.5
set signal_layers M2-M7

# Power grid: straps as width, pitch and offset in um
set rail_width 0.018
set m5_strap {0.12 2.16 0.5}
set m6_strap {0.288 4.32 1.0}
set m7_strap {0.288 8.64 3.0}
set m8_strap {1.6 8.64 2.0}
set m9_strap {1.6 8.64 2.0}
set sram_m5_strap {0.12 2.16 0.8}

# Placement
set place_density 0.62
set max_fanout 24

# Timing repair
# SLVT stays under a fifth of the cells, so that the later frequency step has room under its cap.
set slvt_cap 0.20
# Repair aims 30 ps past the clock, which the clock tree and routing will take.
set setup_repair_margin 30

# Scan
set core_chains 15
set ring_chain 15
set scan_strip_height 4.32
# Stitch the chains again along the clock trees once they stand
set scan_restitch 1

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# The tree builder may also take BUFx8 cells, which cut the tree's power by a third (run r25)
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set pad_cell $clock_buffer
set clock_wire_layer M5
set clock_max_skew 30
# Gates of the top tree with this many registers or more are reported as branches
set branch_min_registers 100
# The SRAM clock pins arrive this many ps before the register mean, so that hold into
# their inputs needs few delay cells; the read paths from them can afford it.
set sram_clock_lead 40
set sram_clock_tolerance 10
# The routed ECO sizes a cluster's first buffer again when a pin lies outside the window less this margin, in ps
set sram_lead_margin 1
set sram_channel_buffer BUFx12_ASAP7_75t_L
set repeater_step 60.0
set chain_step_delay 30.0
set cluster_span 100.0
set sram_delay_buffer BUFx4_ASAP7_75t_L
# The last pad of a moved gate and the first buffer of each SRAM chain may be sized down by one of these, weakest
# last, to land nearer their aim than a whole buffer can
set trim_buffers {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set tree_setup_margin 15
# Hold repair after the tree aims past the shift that routing brings to most ends; the repair after global
# routing, and the routed ECO, take the rest (plan, Timing margins).
set tree_hold_margin 4
set hold_repair_margin 10
# Hold repair may take the kit's delay cells, which the barred list holds for every other step
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The sign-off's extraction reads hold a few ps below the flow's, so the routed ECO aims further.
set eco_hold_margin 12
set port_buffer BUFx4_ASAP7_75t_L

# Routing
set route_adjustment 0.15
set route_setup_margin 10
# Detailed routing stops after this many seconds, with what violations are left, so that a
# route that does not converge is judged rather than waited for.
set route_time_limit 3000
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set layer_map $platform/KLayout/asap7.lyt
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
