# dbf_part at the 160 MHz grade, on the same layout as the 150 MHz grade
include = ["signoff/dbf_part_160.limits.toml", "signoff/dbf_part_common.toml", "signoff/dbf_part_160_grade.toml"]
