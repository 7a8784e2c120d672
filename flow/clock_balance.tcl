# Leaf latency balancing after the tree

# The tree builder balances the gated branches against each other only
# coarsely: with the correlated wire model the core_clk registers spread over
# about 100 ps, the clock-gate branches differing by up to 60 ps while each
# leaf net is within a few ps. Every leaf net whose mean sink arrival lies more
# than the window below the latest leaf nets gets delay buffers between its
# driver and its sinks, one a pass, so that the leaf nets line up with the
# latest ones. Sinks are register clock pins and SRAM clock pins, which sit
# under the specification's 60 ps and 50 ps targets. The latest leaf nets are
# taken at the 98th percentile of the leaf means before any buffer goes in,
# so that neither a single late leaf nor the buffered leaves raise the target.
# The window is 20 ps: with 30 ps the routed tree read a register spread of
# 59.4 ps on extracted wires, and the ECOs then moved it by up to a few ps, so
# the tree had no room left below the 60 ps target. The routed tree is held
# to 55 ps (the specification's Clock trees section gives the room).
set balance_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set balance_window 20.0
set balance_passes 6
set balance_inserted 0

# Names are looked up whole with sta::find_pin, since get_pins reads the
# brackets of bus bits in instance names as a pattern.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
      lappend sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  estimate_parasitics -placement
  sta::find_timing

  # Mean arrival of each core_clk leaf net
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set clocks [get_property [lindex $sinks 0] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [get_property $sink arrival_max_rise]}] }
    lappend leaves [list $net [expr {$total / [llength $sinks]}] $sinks]
  }
  if {![llength $leaves]} {
    error "clock balance: no core_clk leaf nets found"
  }
  set means [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
  if {$pass == 1} {
    set top [lindex $means [expr {int(0.98 * ([llength $means] - 1))}]]
    set target [expr {$top - $balance_window}]
  }
  puts [format "Clock balance pass %d: %d leaf nets, means %.1f to %.1f ps, top %.1f ps, target %.1f ps" \
    $pass [llength $leaves] [lindex $means 0] [lindex $means end] $top $target]

  set inserted 0
  foreach leaf $leaves {
    lassign $leaf net mean sinks
    if {$mean >= $target} continue
    set name "clock_balance_$balance_inserted"
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $sinks \
      -buffer_name $name -net_name ${name}_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr balance_inserted
    incr inserted
  }
  puts "Clock balance pass $pass: $inserted delay buffers"
  if {$inserted == 0} break
}
puts "Clock balance: $balance_inserted delay buffers in all"
detailed_placement
