# KIT
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_master fakeram7_64x256
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set corner_names {slow SS typical TT fast FF}
set corner_volts {slow 0.63 typical 0.70 fast 0.77}
# ohms a square and ohms a cut, as the platform's RC settings give them
set grid_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2
}
# the kit gives M8 and M9 no resistance, so they are taken as M7
set thick_ohms {M8 0.401 M9 0.401 V8 6.3}

# TILE FLOORPLAN
set tile_utilization 0.58
set tile_aspect 1.2                    ;# height over width
set tile_pin_margin 1.0                ;# east edge of the core to the die
set tile_west_margin 0.54              ;# keeps the rails off the west edge
set tile_pin_layers {M4 M6}
set tile_mem_pins {mem_rdata rd_out mem_wdata wd_in mem_addr addr_in mem_we we_in mem_req ce_in}
set tap_distance 25
set tile_layers {M2 M6}

# TILE POWER GRID
set rail_width 0.018
set tile_m5_width 0.12
set tile_m5_spacing 0.072
set tile_m5_pitch 5.4
set tile_m6_width 0.288
set tile_m6_spacing 0.096
set tile_m6_pitch 5.4

# SCAN
set scan_swaps {DFFHQNx SDFHx DFFLQNx SDFLx}     ;# plain flop and its scan twin, by name prefix
set scan_chains(pdec_tile) {0 clk 1 clk}
set scan_chains(pdec_top) {16 clk 17 pclk}
set scan_tile_segment(pdec_top) {clk 374} ;# top flops ahead of each tile chain, for 17 clk chains of 2,104 to 2,110
set scan_band 5.4                      ;# height of one serpentine row
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_strong_buffer BUFx6f_ASAP7_75t_R

# TILE PLACEMENT
set tile_density 0.68
set tile_slack_target -50              ;# ps at the slow corner

# TILE CLOCK TREE
set tile_clock_latency 200             ;# ps, the tile's share of the insertion delay
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
set tile_clock_layers {M4 M6}
set tile_repair_corners {slow fast}
set tile_hold_margin 10                ;# ps over the SDC's hold uncertainty
set tile_setup_margin 0
set input_buffer BUFx2_ASAP7_75t_R

# TILE ROUTING
set tile_layer_adjustment 0.25         ;# share of each layer's tracks kept from global routing
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# every Vt, to match the implant beside each gap

# TILE DROP
set tile_ir_budget_pct 0.8
set ir_corner typical
set ir_activity 0.2                    ;# transitions per clock on every pin, for full load

# TOP FLOORPLAN
set top_tiles_per_column 4
set top_tile_channel 8.64              ;# least gap between the tiles of a column
set top_strip 16.0                     ;# sram_port logic between tile and SRAM
set top_spine_centre 40.0
set top_south_band 30.24
set top_margin 4.32
set top_grid 0.192                     ;# common pitch of the M4 and M6 tracks
set top_macro_halo 1.08
set top_sram_port_levels 2             ;# SRAM name to its sram_port, in name levels
set top_layers {M2 M7}
set top_clock_pin_layer M5
set top_pin_layers_vertical {M5 M7}

# TOP POWER GRID
set top_m7_width 0.544
set top_m7_spacing 0.128
set top_m7_pitch 5.4
set top_m5_width 0.12
set top_m5_spacing 0.072
set top_m5_pitch 5.4
set top_m6_width 0.288
set top_m6_spacing 0.096
set top_m6_pitch 5.4
set bump_pitch 40.0                    ;# VDD and VSS bumps in a checkerboard
set bump_size 16.0
set bump_strap_pair 8.0                ;# VDD to VSS strap centres under a bump
set top_m8_width 1.6
set top_m9_width 1.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# TOP PLACEMENT
set top_density 0.6

# TOP DROP
set top_ir_budget_pct 1.6
set tile_power 0.030                   ;# W, the placed tile's own estimate
set sram_power 0.003                   ;# W, an SRAM while accessed

# TOP CLOCK TREE
set top_repair_corners {slow fast}
set top_clock_layers {M4 M7}
set top_clock_target 500               ;# ps from the clk pin to the top's flops at SS
set top_clock_tolerance 50
set top_delay_buffer BUFx4_ASAP7_75t_SL
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set test_mode_buffer BUFx6f_ASAP7_75t_R
set top_hold_margin 10                 ;# ps over the SDC's hold uncertainty
set top_setup_margin 0

# TOP ROUTING
set top_layer_adjustment 0.25
set tile_clock_insertion {137.7 146.6 159.7}  ;# ps at SS from the tile's pin to its first, mean and last flop
set top_tile_match 5                   ;# ps, tile flops' mean against the top's
