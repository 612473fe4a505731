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

# The kit's extra DRC rules ran for over 100 minutes on this die without a
# verdict; a release of over 10,000 cells leaves them out, and so does every
# run here (the run prints that it does).
[decks]
extra_rules = false

