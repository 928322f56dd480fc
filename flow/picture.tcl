read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach ram [list $::env(PART_RAM) $::env(TOP_RAM)] {
  read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
if {$::env(LEVEL) eq "top"} {
  read_lef $::env(PART_VIEWS)/$::env(PART_MASTER).lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
