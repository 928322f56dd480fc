# What the partition's sign-off configurations of both speed grades share. Each grade's file
# includes its limits, this file and its generated modes, power workload and port budgets.
design = "designs/dbf_part.json"
patience = 2

# clk_qtr is the top's root gate passing every fourth clk_bf pulse, so the two ports keep one phase
related_clocks = [["clk_bf", "clk_qtr"]]

[files]
synth = "build/synth/dbf_part/synth.v"
def = "build/pnr/part/final.def"
gds = "build/pnr/part/final.gds"

# the partition on its own, with reload words in random order and stray values on the reload bus
# between words, against the bench's own model of the partition
[[extra_bench]]
top = "dbf_part_tb"
files = ["tests/unit/part/dbf_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+run=partition"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's trajectory RAM, which the partition's bench needs around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# lockup latches where a scan chain passes from one clock tree to another; each feeds only the
# scan input of the next chain flop
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching tree's clock is low, between clock trees in a chain"

# reserved ports for a metal-only change between a partition and the top
[[allow]]
what = "unread_input"
names = ["spare_in*"]
reason = "reserved inputs, read by nothing until a metal-only change connects them"

[[allow]]
what = "constant_output"
names = ["spare_out*"]
reason = "reserved outputs, each held low by its own tie cell until a metal-only change drives it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
