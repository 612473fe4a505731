set top fallow_fac

# FLOORPLAN
set utilization 0.62
set die_area_max 5800000    ;# um2, the specification's goal
set growth 0.08             ;# cell area that the clock tree and repairs add, as measured
set aspect 1.5              ;# die width over height
set core_margin {20.16 22.68} ;# about 20 um, x on the Metal2 tracks and y on the rows
set site CoreSite
set halo 40.0
set pin_reach 60.0          ;# pin registers stand within this of their SRAM's pin edge
set pin_channel 240.0       ;# FFT datapath between facing pin edges, wide enough at its west mouth
set pin_channel_min 80.0   ;# least gap between any two facing pin edges
set back_gap 40.0           ;# between SRAMs that stand back to back
set equalizer_channel 160.0 ;# least room for the equalizer and egress
set error_channel 120.0     ;# error unit and sequencer above the last lane
set register_gap 200.0      ;# least room for the registers between DLY and FFT0
set lane_gap 120.0          ;# least south edge left beside each lane SRAM
set lane_density 0.62       ;# highest planned density of a lane region, with the growth above
set lane_rows 1             ;# rows of lane regions, two for a U
set error_column 0.0        ;# west column beside the lanes for the error unit and sequencer
set lane_sram_ends {east east east} ;# end of each lane's region that its SRAM stands at
set lane_channel 0.0        ;# unfenced channel between facing lane regions

# Instance names of the SRAM macros, by role.
set sram_pattern(delay) {*u_delay*}
set sram_pattern(fft) {*u_fft*}
set sram_pattern(equalizer) {*u_equalizer*}
set sram_pattern(lane) {*lane*}

# PINS
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set corner_pins {core_clk axil_aclk core_rst_n}
set corner_span 160.0

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# PLACEMENT
set signal_layers Metal2-Metal5
set place_density 0.62
set region_density_limit 0.70

# CLOCK TREE
set trunk_cell sg13g2_buf_16
set trunk_step 450.0        ;# between trunk buffers
set trunk_offset 20.0       ;# axil_aclk's trunk beside core_clk's
set clock_cluster 8         ;# the library's fanout limit holds on clock nets too
set clock_max_skew 0.3      ;# the tree builder's share of the 0.6 ns between any two sinks
set clock_max_slew 0.2      ;# at register clock pins, slow corner
set cts_repair_design 1     ;# electrical repair after the tree

# ROUTING
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.5
set route_adjustment(upper) 0.15
set antenna_cell sg13g2_antennanp
set antenna_margin 10       ;# percent kept below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
