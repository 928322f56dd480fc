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
