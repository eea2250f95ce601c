# DESIGN
set design vole_fxm
set clock_port core_clk
set clock_period_ps 1000
set partition fxm_part
set partition_pattern {^u_part([0-9]+)$}
set partition_clock_pin clk
set sram_master fakeram_256x64
set sram_pattern {u_oh_store([0-9]+)}

# PARTITION VIEWS
# The partition's LEF and per-corner Liberty come from its own build, so they are added to the
# kit's macro lists here.
if {[info commands corner_libs] ne "" && [info commands kit_corner_libs] eq ""} {
  rename corner_libs kit_corner_libs
  proc corner_libs {corner} {
    return [concat [kit_corner_libs $corner] [list $::env(PART_VIEWS)/fxm_part_$corner.lib]]
  }
  rename macro_lefs kit_macro_lefs
  proc macro_lefs {} {
    return [concat [kit_macro_lefs] [list $::env(PART_VIEWS)/fxm_part.lef]]
  }
}

# FLOORPLAN
set west_strip 26.0                     ;# least, for the PHY registers and the compaction pipeline
set east_strip 6.0
set south_band 46.0
set channel 8.64                        ;# the copy grid gives 6.48 or 8.64 um, at most 12
set north_margin 6.0
set aspect 2.0
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set sram_gap 10.26                      ;# west of each SRAM, for its pins and store logic
set macro_halo 2.0
set pin_buffer_cell BUFx2_ASAP7_75t_L     ;# one beside each partition signal pin
set macro_grid_x 0.432                  ;# site (54 nm) and M1, M3, M5 track pitches (36, 36, 48 nm)

# PINS
set pin_length 0.240
set phy_pin_pitch 0.384
set south_pin_pitch 0.240
set scan_pin_pitch 0.240

# POWER GRID
# Pitches are between straps of one net, the other net sitting halfway between.
set rail_width 0.018
set m5_width 0.120                      ;# standard-cell areas and SRAMs only
set m5_pitch 5.40
set m6_width 0.288
set m6_pitch 3.24                       ;# 12 rows
set m7_width 0.544
set m7_pitch 10.0
set m8_width 1.6
set m8_pitch 6.48                       ;# 24 rows and 81 M8 tracks; the copy pitch is a multiple
set m9_width 1.6
set m9_pitch 8.0                        ;# a bump pitch of 40 um is five strap pitches
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# BUMPS
set bump_pitch 40.0                     ;# between bumps of one rail along a row
set bump_size 16.0
set feed_step 2.0
set top_sram_row 22.08                  ;# SRAM row centre above the south core edge
set part_sram_row 21.0                  ;# partition SRAM row centre below its north edge

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.50
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
# Chains 0 to 15 belong to the partitions and pass through the top untouched.
set scan_flop_masters {DFFHQNx*_ASAP7_75t_*}
set scan_cell SDFHx1_ASAP7_75t
set scan_buffer BUFx2_ASAP7_75t_L
set scan_domains {core_clk {16 17 18 19} reg_clk {20}}
# A chain must not end on the first stage of a synchronizer.
set scan_no_end_pattern {*first_stage*}
