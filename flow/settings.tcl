set top fallow_fac

# FLOORPLAN
set utilization 0.62
set growth 0.175            ;# cell area that the clock tree and repairs add
set aspect 1.5              ;# core width over height
set core_margin {20.16 22.68} ;# about 20 um, x on the Metal2 tracks and y on the rows
set site CoreSite
set halo 40.0
set pin_reach 60.0          ;# pin registers stand within this of their SRAM's pin edge
set pin_channel 160.0       ;# FFT datapath between facing pin edges
set pin_channel_min 80.0   ;# least gap between any two facing pin edges
set back_gap 40.0           ;# between SRAMs that stand back to back
set equalizer_channel 160.0 ;# least room for the equalizer and egress
set error_channel 120.0     ;# error unit between the two rows of lanes
set register_gap 200.0      ;# least room for the registers between DLY and FFT0
set lane_density 0.62       ;# planned density of a lane region, with the growth above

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
