include = "signoff/fallow_fac.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axil_aclk"]]

[files]
synth = "build/synth/fallow_fac.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fallow_fac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fallow_fac_shift.sdc"]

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
