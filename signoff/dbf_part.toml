# dbf_part at the 150 MHz grade
include = ["signoff/dbf_part.limits.toml", "signoff/dbf_part_common.toml", "signoff/dbf_part_grade.toml"]
