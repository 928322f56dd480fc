include = "signoff/dbf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dbf_top/synth.v"
def = "build/pnr/top/final.def"
gds = "build/pnr/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

# scan ports in func: a quarter of the clk_bf period, the tester's share in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.67]
output_ns = [0.0, 1.67]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dbf_part"
lef = "build/pnr/part/views/dbf_part.lef"
gds = "build/pnr/part/final.gds"
lib = { slow = "build/pnr/part/views/dbf_part_slow.lib", typical = "build/pnr/part/views/dbf_part_typ.lib", fast = "build/pnr/part/views/dbf_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
