include = "signoff/fallow_fac_eco1.limits.toml"
design = "eco/design.json"

# The workload simulation behind the power check ran out of its 40 minutes
# once on a busy machine, so every step gets three times the usual time.
patience = 3
related_clocks = [["core_clk", "axil_aclk"]]

# The three-lane block laid out anew from its patched copy (ECO 1 and ECO 2).
[files]
synth = "build/eco/synth/fallow_fac.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# ECO 2'S AND ECO 3'S RUNS
# The bench holds twelve runs at most, so the runs that ECO 2 and ECO 3 add stand in
# an extra bench of the same file. They count for coverage and mutants, and
# make eco-bench and l4-bench run them after the design's own runs.
[[extra_bench]]
top = "fallow_fac_tb"
files = ["build/eco/src/tb/fallow_fac_tb.sv"]
plusargs = ["+test=fe_reset_slot",
            "+test=fe_late_release +verilator+rand+reset+2 +verilator+seed+12 +seed=12",
            "+test=fe_late_release +verilator+rand+reset+2 +verilator+seed+13 +seed=13",
            "+test=fe_late_release +verilator+rand+reset+2 +verilator+seed+14 +seed=14",
            "+test=fe_late_release +verilator+rand+reset+2 +verilator+seed+20 +seed=20",
            "+test=sym_reset",
            "+test=reference_bpsk",
            "+test=reference_constellation",
            "+test=reference_sync",
            "+test=reference_move",
            "+test=reference_interference",
            "+test=reference_identification",
            "+test=reference_identification_unsmoothed",
            "+test=reference_echo"]

[[mode]]
name = "func"
sdc = ["constraints/fallow_fac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fallow_fac_shift.sdc"]

# The standard cells are timed with the installed kit's own Liberty
# (revision 0.1.4), as the flow times them. The open flow's copy (0.1.3),
# which sign-off reads by default, is 1 to 2% faster at the slow corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.flush_flag", "u_ingress.fe_open"]
reason = "Gray write pointer, flush request and front-end state into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray", "u_ingress.flush_ack", "core_open"]
gated_by = ["u_fe_reset.second_stage", "u_axil_reset.second_stage"]
reason = "Gray read pointer, flush answer and core state into fe_aclk and axil_aclk; the front-end and AXI4-Lite resets clear the first stage of the pointer and core-state synchronizers on an edge, and the flush answer's synchronizer has no reset"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words, read on core_clk only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_open", "u_egress.stream_open"]
modes = ["func"]
reason = "core_rst_n clears core_open and the egress's stream gate at once, so the ports start closing and sym_tvalid falls with the pin; its release meets both flops while the core reset still holds the sweep and so core_open low, so neither changes on that edge; what they reach through logic is cleared by the core reset that follows, or swept, before the ports reopen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core_rst_n, gated by the ports' closed report, asserts the core reset at once and is released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fe_aresetn"]
to = ["u_fe_port_reset.first_stage", "u_fe_port_reset.second_stage"]
modes = ["func"]
reason = "fe_aresetn asserts the front-end port reset at once and is released through a two-flop synchronizer on fe_aclk; that reset clears only fe_tready and the flush request that the core reads, which no fe_aclk flop reads"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_axil_port_reset.first_stage", "u_axil_port_reset.second_stage"]
modes = ["func"]
reason = "axil_aresetn asserts the AXI4-Lite port reset at once and is released through a two-flop synchronizer on axil_aclk; that reset clears only the ready, valid and read data outputs and the port state that the core reads, which no axil_aclk flop reads"

[[crossing]]
scheme = "synchroniser"
from = ["fe_aresetn", "axil_aresetn"]
to = ["u_fe_reset.first_stage", "u_axil_reset.first_stage"]
modes = ["func"]
reason = "plain two-flop synchronizers, from which the rest of the front-end and AXI4-Lite state takes its reset on a clock edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_aresetn", "axil_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every clear from the pins"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY; unmapped addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register field lies above bit 20, so those data bits and the top byte's strobe have nothing to write"

# HAND-OFF VIEWS
# Release 1.2's abstract and timing models, committed beside the release
# 1.0.1 views under names of their own.
[[rebuilt]]
committed = "views/fallow_fac_eco1.lef"
built = "build/eco/views/fallow_fac.lef"

[[rebuilt]]
committed = "views/fallow_fac_eco1_slow.lib"
built = "build/eco/views/fallow_fac_slow.lib"

[[rebuilt]]
committed = "views/fallow_fac_eco1_typ.lib"
built = "build/eco/views/fallow_fac_typ.lib"

[[rebuilt]]
committed = "views/fallow_fac_eco1_fast.lib"
built = "build/eco/views/fallow_fac_fast.lib"

# The kit's extra DRC rules ran for over 100 minutes on this die without a
# verdict; a release of over 10,000 cells leaves them out, and so does every
# run here (the run prints that it does).
[decks]
extra_rules = false

# PLANTED FAULTS
# Each own check, caught on the block's build.
[[fault]]
name = "pin_on_wrong_side"
build = "python3 tests/faults/move_pin.py build/eco/flow/4_place.def fe_tvalid east"
command = "python3 scripts/check_floorplan.py build/eco/flow/4_place.def --settings flow/blocks/fallow_fac_eco1.tcl --kit build/eco/setup/kit.tcl"
says = "pins on their sides: fe_tvalid"
needs = ["build/eco/flow/4_place.def"]

[[fault]]
name = "sram_turned"
build = "python3 tests/faults/turn_sram.py build/eco/flow/4_place.def u_delay.samples.u_macro"
command = "python3 scripts/check_floorplan.py build/eco/flow/4_place.def --settings flow/blocks/fallow_fac_eco1.tcl --kit build/eco/setup/kit.tcl"
says = "u_delay.samples.u_macro stands S"
needs = ["build/eco/flow/4_place.def"]

[[fault]]
name = "placed_slack_short"
build = "sed -i 's/^worst slack max .*/worst slack max -1.250/; s/^tns max .*/tns max -412.800/' build/eco/flow/4_place.log"
command = "python3 scripts/check_placed_timing.py build/eco/flow/4_place.log"
says = "check_placed_timing: FAIL, WNS -1.250"

[[fault]]
name = "routed_setup_short"
build = "sed -i 's/^slow: setup WNS [^ ]* TNS [^,]*,/slow: setup WNS -0.215 TNS -6.930,/' build/eco/flow/7_route.log"
command = "python3 scripts/check_routed.py build/eco/flow/7_route"
says = "miss routed_setup_slow"
needs = ["build/eco/flow/7_route.def"]

[[fault]]
name = "routed_drc_short"
build = "printf 'violation type: Short\\n\\tsrcs: net u_fft._01234_ net u_fft._01235_\\n\\tbbox = ( 812.16, 640.26 ) - ( 812.36, 640.47 ) on Layer Metal2\\n' >> build/eco/flow/7_route.drc.rpt"
command = "python3 scripts/check_routed.py build/eco/flow/7_route"
says = "miss routed_drc"
needs = ["build/eco/flow/7_route.def"]

[[fault]]
name = "routed_net_unrouted"
build = "python3 tests/faults/unroute_net.py build/eco/flow/7_route.def"
command = "python3 scripts/check_routed.py build/eco/flow/7_route"
says = "miss routed_unrouted"
needs = ["build/eco/flow/7_route.def"]

# The clock and wire faults reuse the extraction in build/eco/checks. Make
# would extract again wherever its script or the DEF is newer than the SPEF
# files, so the checks name them as old files.
[[fault]]
name = "clock_driver_weakened"
build = "python3 tests/faults/weaken_clock_driver.py build/eco/flow/final.def clkbuf_0_fe_aclk && python3 tests/faults/weaken_clock_driver.py build/eco/flow/final.def clkbuf_3_0_0_fe_aclk"
command = "make BLOCK=fallow_fac BLOCK_DESIGN=eco/design.json BUILD=build/eco SIGNOFF_CONFIG=signoff/fallow_fac_eco1.toml check-clocks CHECK_MODES=func -o build/eco/checks/parasitics/slow_1p08V_125C.spef -o build/eco/checks/parasitics/typ_1p20V_25C.spef -o build/eco/checks/parasitics/fast_1p32V_m40C.spef"
says = "MISS fe_aclk func slow_1p08V_125C"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/slow_1p08V_125C.spef",
         "build/eco/checks/parasitics/typ_1p20V_25C.spef", "build/eco/checks/parasitics/fast_1p32V_m40C.spef"]

[[fault]]
name = "layer_capacitance_off"
build = "python3 tests/faults/scale_layer_rc.py flow/setup/layer_rc.csv Metal3 cap_ff_per_um 2"
command = "python3 scripts/fit_layer_rc.py build/eco/flow/final.def build/eco/checks/parasitics/typ_1p20V_25C.spef --kit build/eco/setup/kit.tcl --table flow/setup/layer_rc.csv"
says = "Metal3 capacitance"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/typ_1p20V_25C.spef"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/eco/flow/final.v build/eco/flow/4_place.scan.rpt 5"
command = "tests/scan/run.sh build/eco/flow/final.v build/eco/flow/4_place.scan.rpt build/eco/scan_sim"
says = "SCAN chain 5 is broken"
needs = ["build/eco/flow/final.v"]

[[fault]]
name = "band_crowded"
build = "python3 tests/faults/crowd_region.py build/eco/flow/final.def lane2_pins 300"
command = "python3 scripts/check_floorplan.py build/eco/flow/final.def --routed --settings flow/blocks/fallow_fac_eco1.tcl --kit build/eco/setup/kit.tcl"
says = "MISS region lane2_pins density"
needs = ["build/eco/flow/final.def"]

[[fault]]
name = "estimate_half_a_nanosecond_short"
build = "awk '{ printf \"%s %.4f\\n\", $1, $2 - 0.5 }' build/eco/checks/estimate.txt > build/eco/checks/estimate.short && mv build/eco/checks/estimate.short build/eco/checks/estimate.txt"
command = "make BLOCK=fallow_fac BLOCK_DESIGN=eco/design.json BUILD=build/eco SIGNOFF_CONFIG=signoff/fallow_fac_eco1.toml check-correlation -o build/eco/checks/estimate.txt -o build/eco/checks/parasitics/slow_1p08V_125C.spef -o build/eco/checks/parasitics/typ_1p20V_25C.spef -o build/eco/checks/parasitics/fast_1p32V_m40C.spef"
says = "differ by more than 0.39 ns"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/slow_1p08V_125C.spef",
         "build/eco/checks/parasitics/typ_1p20V_25C.spef", "build/eco/checks/parasitics/fast_1p32V_m40C.spef", "build/eco/checks/estimate.txt"]

# The stage-loss fault judges placement alone, since it lowers only that
# stage's margin.
[[fault]]
name = "placement_margin_under_loss"
build = "sed -i 's/^place,[0-9.]*,/place,0.05,/' flow/setup/margins.csv"
command = "python3 scripts/stage_losses.py --margins flow/setup/margins.csv --skip-pin RESET_B place=build/eco/flow/4_place.end.slack:build/eco/flow/5_cts.start.slack"
says = "MISS place margin 0.05 ns"
needs = ["build/eco/flow/4_place.end.slack", "build/eco/flow/5_cts.start.slack"]

[[fault]]
name = "older_cell_liberty"
build = "sed -i 's|/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/|/opt/orfs/flow/platforms/ihp-sg13g2/lib/|g' build/eco/setup/kit.tcl"
command = "make BLOCK=fallow_fac BLOCK_DESIGN=eco/design.json BUILD=build/eco SIGNOFF_CONFIG=signoff/fallow_fac_eco1.toml check-kit-liberty KIT_LIBERTY_RUNS=func_slow -o build/eco/setup/kit.tcl -o build/eco/checks/parasitics/slow_1p08V_125C.spef -o build/eco/checks/parasitics/typ_1p20V_25C.spef -o build/eco/checks/parasitics/fast_1p32V_m40C.spef"
says = "the set-up names revision 0.1.3"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/slow_1p08V_125C.spef",
         "build/eco/checks/parasitics/typ_1p20V_25C.spef", "build/eco/checks/parasitics/fast_1p32V_m40C.spef"]

[[fault]]
name = "front_end_clock_late"
build = "sed -i 's/^\\(ok   fe_aclk func slow_1p08V_125C: .* mean \\)[0-9.]*,/\\114.000,/' build/eco/checks/clocks_func.log"
command = "make BLOCK=fallow_fac BLOCK_DESIGN=eco/design.json BUILD=build/eco SIGNOFF_CONFIG=signoff/fallow_fac_eco1.toml view-budgets -o build/eco/views/views.done"
says = "view_budgets: FAIL"
needs = ["build/eco/checks/clocks_func.log", "build/eco/views/fallow_fac_slow.lib", "build/eco/views/fallow_fac_typ.lib",
         "build/eco/views/fallow_fac_fast.lib"]

[[fault]]
name = "port_copy_feeds_kept_flop"
build = "python3 tests/faults/feed_from_port_reset.py build/eco/flow/final.v u_regs.port_open u_regs.request"
command = "make BLOCK=fallow_fac BLOCK_DESIGN=eco/design.json BUILD=build/eco SIGNOFF_CONFIG=signoff/fallow_fac_eco1.toml reset-crossings"
says = "MISS u_axil_port_reset: u_regs.port_open -> u_regs.request (D)"
needs = ["build/eco/flow/final.v"]

[[fault]]
name = "reference_rule_left_out"
build = "python3 tests/faults/drop_eco_hunk.py eco4/rtl.patch fac_equalizer.v"
command = "make eco-bench ECO_RUNS=reference_identification"
says = "reference_identification FAIL"
