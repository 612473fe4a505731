set top fallow_fac_l4

# FLOORPLAN
set utilization 0.62
set lanes_set_height 0      ;# the outline comes from the area alone, and the lanes take what the stack leaves
set die_area_max 6530000    ;# um2, the specification's goal
set planned_utilization_max 0.630 ;# ECO 4's equalizer plans 62.95% at the die bound (539 rows)
set routed_utilization_max 0.635 ;# the die bound plans up to 63.0%, and the tree and repairs add up to 0.5%
set growth 0.08             ;# cell area that the clock tree and repairs add, as measured
set aspect 1.5              ;# die width over height
set core_margin {20.16 22.68} ;# about 20 um, x on the Metal2 tracks and y on the rows
set site CoreSite
set halo 40.0
set pin_reach 60.0          ;# pin registers stand within this of their SRAM's pin edge
set pin_channel 255.0       ;# FFT datapath between facing pin edges, wide enough at its west mouth
set pin_channel_min 80.0   ;# least gap between any two facing pin edges
set back_gap 40.0           ;# between SRAMs that stand back to back
set equalizer_channel 255.0 ;# equalizer region, egress and the FFT's spill
set error_channel 0.0       ;# no strip above the lanes, the error unit has a region
set register_gap 200.0      ;# least room for the registers between DLY and FFT0
set lane_gap 120.0          ;# least south edge left beside each lane SRAM
set lane_density 0.65       ;# planned lane density, used only where the lanes set the height
set lane_rows 2             ;# rows of lane regions, two for a U
set error_column 120.0      ;# west column beside the lanes, for the ingress and trunks
set lane_sram_ends {west middle east west} ;# where each lane's SRAM stands on its region's south edge
set west_lane_reach 120.0   ;# the west column's lanes reach this far into the front end
set error_registers {u_canceller.held_* u_canceller.rounded_* u_canceller.round_* u_canceller.e_*} ;# error unit
set error_scope {u_canceller.*}
set error_region_height 300.0
set error_region_at fft_channel ;# level with the FFT datapath channel, west of it
set error_density 0.60
set equalizer_pattern {u_equalizer.* u_egress.*} ;# the egress shares the channel, beside its pins on the east edge
set equalizer_region_density 0.67 ;# of the region's rows less its holes; release 2.2's region, measured so, planned 70.1%, placed 67.8% and routed 69.8%
set equalizer_reach 700.0     ;# the region may reach this far west of the FFT's halo, into the front end, so that it plans at its density
set lane_channel 40.0       ;# unfenced channel between facing lane regions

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
set adopt_subtrees 1        ;# buffers join the region where their whole branch ends

# CLOCK TREE
set trunk_cell sg13g2_buf_16
set trunk_step 450.0        ;# between trunk buffers
set trunk_offset 20.0       ;# axil_aclk's trunk beside core_clk's
set clock_cluster 8         ;# the library's fanout limit holds on clock nets too
set clock_max_skew 0.3      ;# the tree builder's share of the 0.6 ns between any two sinks
set clock_max_slew 0.2      ;# at register clock pins, slow corner
set sram_input_slew 0.45    ;# ns, SRAM input slew that gets a buffer at the driver (limit 0.595)
set sram_output_load 0.045  ;# pF, SRAM output load that gets a buffer at the pin (limit 0.064)
set cts_repair_design 0     ;# electrical repair after the tree
set clock_gates_to_loads 1    ;# each clock gate to the middle of its registers before the tree
set sram_clock_lead 0.06    ;# ns, SRAM clock pin ahead of its earliest pin register; at 0.03 FFT2 ended 6 ps late after extraction
set sram_clock_lead_max 0.30 ;# ns, and no further ahead at either corner

# ROUTING
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.5
set route_adjustment(upper) 0.15
set antenna_cell sg13g2_antennanp
set antenna_margin 10       ;# percent kept below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
