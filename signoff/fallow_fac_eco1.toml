include = "signoff/fallow_fac_eco1.limits.toml"
design = "eco/design.json"

# The workload simulation behind the power check ran out of its 40 minutes
# once on a busy machine, so every step gets three times the usual time.
patience = 3
related_clocks = [["core_clk", "axil_aclk"]]

[files]
synth = "build/eco/synth/fallow_fac.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# FROZEN LAYOUT
# The ECO starts from the release 1.0.1 routed layout as make rebuilds it.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
from = ["u_ingress.write_gray", "u_ingress.flush_request", "u_ingress.fe_open"]
reason = "Gray write pointer, flush request and front-end state into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray", "u_ingress.flush_ack", "core_open"]
reason = "Gray read pointer, flush answer and core state into fe_aclk"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words, read on core_clk only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_open"]
modes = ["func"]
reason = "core_rst_n clears core_open at once, so the ports start closing; its release meets core_open while the core reset still holds the sweep, so the flop does not change on that edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_aresetn", "axil_aresetn"]
modes = ["func"]
reason = "each reset asserts at once and is released through a two-flop synchronizer in its own domain"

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
# The release 1.1 abstract and timing models, from the ECO layout, committed
# beside the release 1.0.1 views under names of their own.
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

# ECO BOUNDS
# The change gates eleven registers behind seven shared conditions and one
# buffer, 23 cells in all (doc/plan.rst, section ECO 1); the bound leaves room
# for a few repair cells. No start cell may move or go, and only the 48 nets
# that the change touches may be rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "nets_rerouted"
max = 48

# PLANTED FAULTS
# The own checks that run on the ECO layout, each caught on the ECO's build.
[[fault]]
name = "eco_fix_left_out"
build = "python3 tests/faults/drop_eco_hunk.py eco/rtl.patch fac_axil_regs.v"
command = "make eco-bench"
says = "readback_select  FAIL"

[[fault]]
name = "eco_clock_driver_weakened"
build = "python3 tests/faults/weaken_clock_driver.py build/eco/flow/final.def clkbuf_0_fe_aclk && python3 tests/faults/weaken_clock_driver.py build/eco/flow/final.def clkbuf_2_0_0_fe_aclk"
command = "make check-clocks CHECK_MODES=func CHECK_LAYOUT=build/eco/flow/final.def PARASITICS=build/eco/checks/parasitics CHECKS_DIR=build/eco/checks -o build/eco/checks/parasitics/slow_1p08V_125C.spef -o build/eco/checks/parasitics/typ_1p20V_25C.spef -o build/eco/checks/parasitics/fast_1p32V_m40C.spef"
says = "MISS fe_aclk func slow_1p08V_125C"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/slow_1p08V_125C.spef",
         "build/eco/checks/parasitics/typ_1p20V_25C.spef", "build/eco/checks/parasitics/fast_1p32V_m40C.spef"]

[[fault]]
name = "eco_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/eco/flow/final.v build/eco/flow/final.scan.rpt 5"
command = "tests/scan/run.sh build/eco/flow/final.v build/eco/flow/final.scan.rpt build/eco/scan_sim"
says = "SCAN chain 5 is broken"
needs = ["build/eco/flow/final.v", "build/eco/flow/final.scan.rpt"]

[[fault]]
name = "eco_band_crowded"
build = "python3 tests/faults/crowd_region.py build/eco/flow/final.def lane2_pins 300"
command = "python3 scripts/check_floorplan.py build/eco/flow/final.def --routed --settings flow/blocks/fallow_fac.tcl --kit build/setup/kit.tcl"
says = "MISS region lane2_pins density"
needs = ["build/eco/flow/final.def"]

[[fault]]
name = "eco_layer_capacitance_off"
build = "python3 tests/faults/scale_layer_rc.py flow/setup/layer_rc.csv Metal3 cap_ff_per_um 2"
command = "python3 scripts/fit_layer_rc.py build/eco/flow/final.def build/eco/checks/parasitics/typ_1p20V_25C.spef --kit build/setup/kit.tcl --table flow/setup/layer_rc.csv"
says = "Metal3 capacitance"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/typ_1p20V_25C.spef"]

[[fault]]
name = "eco_front_end_clock_late"
build = "sed -i 's/^\\(ok   fe_aclk func slow_1p08V_125C: .* mean \\)[0-9.]*,/\\114.000,/' build/eco/checks/clocks_func.log"
command = "make view-budgets CHECKS_DIR=build/eco/checks VIEWS_DIR=build/eco/views -o build/eco/views/views.done"
says = "view_budgets: FAIL"
needs = ["build/eco/checks/clocks_func.log", "build/eco/views/fallow_fac_slow.lib", "build/eco/views/fallow_fac_typ.lib",
         "build/eco/views/fallow_fac_fast.lib"]

[[fault]]
name = "eco_cross_clock_spef_missing"
build = "rm build/eco/checks/parasitics/fast_1p32V_m40C.spef"
command = "make cross-clock CHECK_LAYOUT=build/eco/flow/final.def PARASITICS=build/eco/checks/parasitics CHECKS_DIR=build/eco/checks"
says = "cannot read build/eco/checks/parasitics/fast_1p32V_m40C.spef"
needs = ["build/eco/flow/final.def", "build/eco/checks/parasitics/slow_1p08V_125C.spef",
         "build/eco/checks/parasitics/fast_1p32V_m40C.spef"]

[[fault]]
name = "eco_touched_path_short"
build = "python3 tests/faults/slow_touched_net.py build/eco/checks/parasitics_edit/slow_1p08V_125C.spef eco1_rb_answer_y 200"
command = "make eco-timing ECO_EXTRACT=0 -o build/eco/flow/eco1.def"
says = "eco_timing: FAIL func slow_1p08V_125C"
needs = ["build/eco/flow/eco1.def", "build/eco/flow/eco1.changes", "build/flow/final.def",
         "build/eco/checks/parasitics_edit/slow_1p08V_125C.spef", "build/eco/checks/parasitics_edit/fast_1p32V_m40C.spef",
         "build/checks/parasitics/slow_1p08V_125C.spef", "build/checks/parasitics/fast_1p32V_m40C.spef"]

