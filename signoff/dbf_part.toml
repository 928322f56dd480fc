include = "signoff/dbf_part.limits.toml"
design = "designs/dbf_part.json"
patience = 2

[files]
synth = "build/synth/dbf_part/synth.v"
def = "build/pnr/part/final.def"
gds = "build/pnr/part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
