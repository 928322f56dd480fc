source [file join [file dirname [info script]] common.tcl]

# At each delay RAM of every partition, flat in the top: the clk_bf latency at the read clock
# B_CLK, the clk_qtr latency at each register whose path reaches the read address B_ADDR, and
# the clk_bf latency at the registers that take B_DOUT. Latencies are midway between early and
# late rising arrival, in ns.
read_flat_design
set tree [clock_tree_state]
if {![dict get $tree built]} { error "no clock tree: the skew at the RAMs has no meaning" }
read_mode_constraints $::env(STA_SDC) $tree
set faults [annotation_faults $tree]

proc mid_latency {pin clock} {
  set found [rising_latency $pin $clock]
  if {![llength $found]} { return "" }
  lassign $found early late
  expr {($early + $late) / 2.0}
}

# the clock pin of each register
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}
proc clock_pin_of {cell} {
  set name [get_full_name $cell]
  if {![dict exists $::clock_pin $name]} { error "$name has no register clock pin" }
  dict get $::clock_pin $name
}

set rams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(STA_RAM_MASTER)"] {
  set name [get_full_name $cell]
  set bclk [get_pins $name/B_CLK]
  set b_latency [mid_latency $bclk clk_bf]
  if {$b_latency eq ""} { error "$name/B_CLK takes no clk_bf" }
  # registers on clk_qtr whose paths end at the read address
  set qtr {}
  foreach start [get_fanin -to [get_pins $name/B_ADDR*] -startpoints_only -flat] {
    if {![llength [get_pins -quiet [get_full_name $start]]]} continue
    set reg [get_cells -of_objects $start]
    set latency [mid_latency [clock_pin_of $reg] clk_qtr]
    if {$latency ne ""} { lappend qtr [json_object register [json_string [get_full_name $reg]] latency [json_number $latency]] }
  }
  # registers on clk_bf that take the read data
  set dout {}
  foreach end [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -flat] {
    set reg [get_cells -quiet -of_objects $end]
    if {![llength $reg] || ![dict exists $::clock_pin [get_full_name $reg]]} continue
    set latency [mid_latency [clock_pin_of $reg] clk_bf]
    if {$latency ne ""} { lappend dout [json_number $latency] }
  }
  lappend rams [json_object ram [json_string $name] b_clk [json_number $b_latency] \
                  qtr_registers [json_array $qtr] dout_latencies [json_array $dout]]
}
if {![llength $rams]} { error "no $::env(STA_RAM_MASTER) in the design" }

write_result [list corner [json_string $::env(STA_CORNER)] {*}[tree_fields $tree] \
  annotation_faults [json_strings $faults] rams [json_array $rams]]
