# dbf_top at the 160 MHz grade, on the same layout as the other grade
include = ["signoff/dbf_top_160.limits.toml", "signoff/dbf_top_common.toml", "signoff/dbf_top_160_grade.toml"]

# The partition, signed off on the same GDS at both grades: the levels check and the power of
# each partition copy take the partition run of this grade, not the newest one.
[[macro]]
name = "dbf_part"
lef = "build/pnr/part/views/dbf_part.lef"
gds = "build/pnr/part/final.gds"
lib = { slow = "build/pnr/part/views/dbf_part_slow.lib", typical = "build/pnr/part/views/dbf_part_typ.lib", fast = "build/pnr/part/views/dbf_part_fast.lib" }
report = "build/signoff/dbf_part_160/report.json"
