# Scan chains: eight on core_clk and two on hclk, stitched by location

# Each domain's scan flops are taken in a serpentine through 10 um bands and cut
# into equal lengths. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_per_clock {core_clk {0 1 2 3 4 5 6 7} hclk {8 9}}
set flops {}
foreach pin [get_pins -hierarchical */SI] {
  set cell [$pin instance]
  set clock [get_full_name [get_property [get_pins [get_full_name $cell]/CLK] clocks]]
  if {![dict exists $chains_per_clock $clock]} {
    error "[get_full_name $cell] is clocked by '$clock'"
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set band [expr {$y / (10 * $dbu)}]
  dict lappend flops $clock [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}

# A flop whose D comes straight from another domain or from core_rst_n, the only
# asynchronous input, is a synchronizer's first stage, and a chain must not end
# there. Flops loaded straight from a synchronous port (the mask words take hwdata)
# may.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_rst_n"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      set source [get_full_name [get_property [get_pins "[[$driver getInst] getName]/CLK"] clocks]]
      return [expr {$source ne $clock}]
    }
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set input "NULL"
    if {[string match BUF* $master]} { set input [[$inst findITerm A] getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

dict for {clock chains} $chains_per_clock {
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend order [lindex $entry 2]
  }
  set count [llength $order]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set members [lrange $order [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]

    # Move a synchronizer stage off the end of the chain
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [lindex $members $end] $clock]} { incr end -1 }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    # Link SI to the previous QN, starting at scan_in
    set scan_in [port "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low through a buffer; the port joins the last QN and
    # the tie and buffer go, or the netlist keeps two drivers on the port.
    set scan_out [port "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out connect $previous
    remove_constant_driver $tied
    puts "Scan chain $chain: $clock, [llength $members] flops"
  }
}
