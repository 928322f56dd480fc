# What the top's sign-off configurations of both speed grades share. Each grade's file includes
# its limits, this file and its generated modes, power workload and port budget, and names the
# partition run of its own grade.
design = "design.json"
patience = 4

[files]
synth = "build/synth/dbf_top/synth.v"
def = "build/pnr/top/final.def"
gds = "build/pnr/top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# lockup latches where a scan chain passes from one clock tree to another; each feeds only the
# scan input of the next chain flop
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching tree's clock is low, between clock trees in a chain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# crossings between pclk and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.access_req", "u_regs.access_ack"]
reason = "request and acknowledge of the APB handshake, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.access_write", "u_apb_slave.access_wdata", "u_apb_slave.access_addr"]
to = ["u_regs.command_write", "u_regs.command_wdata", "u_regs.command_addr"]
reason = "held in the pclk domain from the request until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_apb_slave.read_data"]
reason = "held by the core from the acknowledge until the next request, and taken by the APB slave only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_clk_rst.u_apb_sync.meta"]
reason = "presetn is sampled by a two-register synchronizer on pclk, whose output clears the APB slave, so that the request and the held access to the core change only at pclk edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clk_rst.u_counter_sync.meta"]
reason = "rst_n is sampled by a two-register synchronizer on clk_bf, and core_release clears the core and the partitions one clk_bf edge later, so that every register that drives a RAM (the trajectory RAMs' and delay RAMs' enables, write enables, addresses and data) changes only at clk_bf edges"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.core_release", "u_clk_rst.u_apb_sync.q"]
reason = "each domain learns that the other is in reset through a two-register synchronizer of its own, so that the APB slave answers PSLVERR during rst_n, and the core completes an access whose request presetn withdrew without acknowledging it"
