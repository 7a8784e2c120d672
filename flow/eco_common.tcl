# Procedures of the ECO rounds, shared by the timing ECO and the kit-update ECO

# Parasitics
# The block is extracted in a session of its own, with one set of rules for
# both corners as in the sign-off run. extract_parasitics rewrites every
# routed wire in its own order, and the detailed router then reads untouched
# nets as shorts (1.7 million violations in its first iteration).
proc read_extracted {odb spef rules} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -exit -threads [thread_count] $script >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Register masters, which the ECOs keep (see the callers)
set register_masters {SDFH* DFFH* ASYNC_DFF* DFFASRHQN*}

# Reports
proc violators {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner $corner
  regexp -all {VIOLATED} [sta::redirect_string_end]
}

proc report_eco {prefix stem label} {
  foreach corner {slow fast} {
    puts [format "%s %s, %s: setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" $prefix $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts [format "%s %s, %s: %d slew violators, %d capacitance violators" $prefix $label $corner \
      [violators -max_slew $corner] [violators -max_capacitance $corner]]
    report_check_types -max_slew -max_capacitance -violators -corner $corner \
      > $::reports/${stem}_${label}_electrical_$corner.rpt
  }
}

# Cells and nets before the round
# A cell counts as unchanged when its pins have the same shapes in the same
# place. A Vt swap keeps every pin, so its wires stay.
proc master_shape {master} {
  global master_shapes
  set name [$master getName]
  if {![info exists master_shapes($name)]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set master_shapes($name) [lsort $shape]
  }
  return $master_shapes($name)
}

proc inst_state {inst} {
  list [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}

proc record_before {} {
  global before_insts before_nets
  set block [ord::get_db_block]
  set before_insts {}
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [inst_state $inst]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_terms $net] }
  }
}

# Nets changed since record_before
# A net is changed when it is new or its pins differ from the start.
proc changed_nets {} {
  global before_nets
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_terms $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Parasitics of the block during the repairs
# Unchanged nets take the extracted wires; every changed net takes the
# placement estimate. read_spef puts a changed net's routed wire on the pins
# that it still holds (the loads that a new buffer took over are dropped with
# STA-1651, the wire to them stays on the driver's side), and leaves a new net
# with no wire at all. On the kit ECO of run 49 the rounds so judged their
# last state at +32.8 ps, and the routed result read -3.4 ps.
proc read_wires {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set nets [changed_nets]
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} { est::estimate_parasitic_net $sta_net }
  }
  return [llength $nets]
}

# Setup repair in rounds
# The resizer estimates each net that it changes from placement, so a resized
# cell's nets lose their extracted wires, and a resize that shortens the
# estimate of a detoured net looks like a gain that the routed wire does not
# give. After each round the extracted wires are read again (read_wires), which
# gives resized cells back their routed wires and estimates every changed
# net. The rounds end once the block reads 10 ps of slack. Where the wires read
# again show less than 10 ps, the next round's margin grows by the difference,
# up to 40 ps, so that the estimate is driven past what the re-read wires take
# away; the rounds then end once a round at 40 ps gains less than 1 ps.
# A round that leaves the block worse than the best round before it is taken
# back (its resizes undone and its buffers removed), so the rounds keep their
# best state, not their last; the rounds then end.
# Buffer removal would merge two routed nets into one whose extracted wire
# holds only one side, pin swaps would put a net's extracted wire on another
# pin, and cloned gates split nets as buffers do: none of the three is used.
proc round_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [$inst getMaster]
  }
  return $state
}

# Takes a round back; returns 0 where it cannot (a new cell that is not a buffer).
proc take_back_round {prefix state} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} {
      set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$lib_cell eq "" || ![get_property [lindex $lib_cell 0] is_buffer]} {
        puts "$prefix: round not taken back, new cell $name ([[$inst getMaster] getName]) is no buffer"
        return 0
      }
      lappend added $name
    }
  }
  dict for {name master} $state {
    if {[$block findInst $name] eq "NULL"} {
      puts "$prefix: round not taken back, cell $name was removed"
      return 0
    }
  }
  set resized 0
  dict for {name master} $state {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
      if {![$inst swapMaster $master]} { error "$prefix: swapMaster back failed on $name" }
      incr resized
    }
  }
  if {[llength $added]} { remove_buffers {*}$added }
  set left 0
  foreach name $added { if {[$block findInst $name] ne "NULL"} { incr left } }
  puts "$prefix: round taken back: $resized resizes undone, [llength $added] buffers removed, $left left in"
  return 1
}

proc repair_setup_rounds {prefix spef rounds} {
  set best [sta::worst_slack -max -corner slow]
  set previous $best
  set margin 20.0
  for {set round 1} {$round <= $rounds} {incr round} {
    set state [round_state]
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
      -skip_gate_cloning -verbose
    puts [format "%s: setup round %d, %.2f ps at SS on the estimate (margin %.1f ps)" $prefix $round \
      [sta::worst_slack -max -corner slow] $margin]
    set changed [read_wires $spef]
    set wns [sta::worst_slack -max -corner slow]
    puts [format "%s: setup round %d, %.2f ps at SS (TNS %.1f ps) with the extracted wires read again, %d changed nets estimated" \
      $prefix $round $wns [sta::total_negative_slack -max -corner slow] $changed]
    if {$wns < $best - 0.01 && [take_back_round $prefix $state]} {
      read_wires $spef
      puts [format "%s: setup round %d taken back, %.2f ps at SS with the extracted wires read again (best %.2f ps)" \
        $prefix $round [sta::worst_slack -max -corner slow] $best]
      break
    }
    set best [expr {max($best, $wns)}]
    if {$wns >= 10 || ($margin >= 40.0 && $wns - $previous < 1)} break
    set margin [expr {min(40.0, $margin + 10.0 - $wns)}]
    set previous $wns
  }
}

# Slew on resistive nets
# A strong driver can reach far loads over a long, thin wire whose resistance,
# not the driver, sets the slew there, and the far loads' pin capacitance is
# about 20% higher at FF than at SS, so these pins miss at FF alone. The
# resizer re-estimates such a net from placement once it changes it and then
# sees it met. Each net whose loads read a slew above the limit in the
# extracted wires gets a buffer at the centre of those loads that drives
# them, which takes their pin capacitance off the long wire. The limit is
# tightened to the target for the search and set back afterwards.
proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 2
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        dict set pins $name 1
      }
    }
  }
  dict keys $pins
}

proc mend_slew {prefix pass target limit} {
  set_max_transition $target [current_design]
  set loads {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend loads [get_full_name $net] $pin
  }
  set mended 0
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set location [list [expr {$x / [llength $pins] / $scale}] [expr {$y / [llength $pins] / $scale}]]
    set cell [lindex [get_lib_cells */[expr {[llength $pins] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]] 0]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_slew${pass}_$mended -net_name ${prefix}_slew${pass}_net_$mended
    puts "$prefix slew: [llength $pins] loads of $net behind a ${prefix}_slew${pass} buffer at $location"
    incr mended
  }
  set left [llength [slew_violators]]
  set_max_transition $limit [current_design]
  puts "$prefix slew: $mended nets split; $left pins read over $target ps after the split"
  return $mended
}

# Hold repair can give up on a few endpoints (RSZ-0064). Each one left gets
# a delay cell of its own in front of it.
proc mend_hold {hold_cell prefix} {
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_property $path_end endpoint] \
      -buffer_name ${prefix}_hold_$mended -net_name ${prefix}_hold_net_$mended
    incr mended
  }
  return $mended
}

# Changes
# Returns the cells whose pins changed and prints the counts.
proc count_changes {prefix} {
  global before_insts
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      incr added
      dict set changed_insts $name 1
      continue
    }
    lassign [dict get $before_insts $name] master state
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[lrange $state 1 2] ne [list [$inst getLocation] [$inst getOrient]]} { incr moved }
    if {$state ne [inst_state $inst]} { dict set changed_insts $name 1 }
  }
  set removed 0
  dict for {name state} $before_insts {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  puts "$prefix: $added cells added, $removed removed, $resized resized, $moved moved"
  return $changed_insts
}

# Wires of every net whose pins changed, moved or were swapped are taken out,
# so that the router connects those nets afresh and keeps the rest.
proc take_out_changed_wires {prefix changed_insts} {
  global before_nets
  set block [ord::get_db_block]
  set destroyed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_terms $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "$prefix: [dict size $changed_insts] cells with new pins; wires of $destroyed nets taken out, $unrouted new nets, [expr {$destroyed + $unrouted}] nets to route"
}

# Closing round: Vt swaps on the routed block's own extraction
# Runs last, on a fresh extraction of the routed and filled block, with the
# constraints read. Each cell on a path that reads less than the margin at SS
# may take the next faster flavour of the same cell (R to L, L to SL) if its
# pins have the same shapes (master_shape) and the caller allows it
# (allowed_proc). No wire moves, so what the round reads is what sign-off
# reads. Registers, clock gates, the clock tree's cells, delay cells, tie
# cells and macros keep their masters, so no clock pin load changes. A swap
# after which hold at SS or FF reads below the floor is undone at once, and
# none makes SLVT reach slvt_limit of the standard cells. If the round ends
# worse on setup than it began, every swap is undone.
proc faster_twin {master allowed} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
  if {$twin eq "NULL" || ![$allowed [$twin getName]]} { return "" }
  if {[master_shape $twin] ne [master_shape $master]} { return "" }
  return $twin
}

proc swappable {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(SDF|DFF|ASYNC|ICG|HB[0-9]|TIE|TAPCELL|DECAP|FILLER)} $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc hold_worst {} {
  expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}
}

proc close_by_vt_swap {prefix allowed margin hold_floor slvt_limit report} {
  set block [ord::get_db_block]
  set setup_before [sta::worst_slack -max -corner slow]
  set tns_before [sta::total_negative_slack -max -corner slow]
  set hold_before [hold_worst]
  set floor [expr {min($hold_floor, $hold_before)}]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  puts [format "%s closing: before, setup %.2f ps (TNS %.1f ps) at SS, hold %.2f ps at SS and FF; SLVT %d of %d cells" \
    $prefix $setup_before $tns_before $hold_before $slvt $cells]
  set swaps {}
  set refused {}
  set out [open $report w]
  for {set pass 1} {$pass <= 40} {incr pass} {
    set wns [sta::worst_slack -max -corner slow]
    if {$wns >= $margin} break
    # On each path below the margin, the slowest cell that has a faster twin
    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      set best ""
      set best_delay 0.0
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set delay [expr {$arrival - $previous}]
          if {$delay > $best_delay && ![dict exists $refused [$inst getName]] && [swappable $inst]
              && [faster_twin [$inst getMaster] $allowed] ne ""} {
            set best $inst
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best ne ""} { dict set chosen [$best getName] [list $best $best_delay] }
    }
    if {![dict size $chosen]} {
      puts "$prefix closing: pass $pass, no cell left to swap on the paths below $margin ps"
      break
    }
    set done 0
    dict for {name entry} $chosen {
      lassign $entry inst delay
      set master [$inst getMaster]
      set twin [faster_twin $master $allowed]
      set to_slvt [string match *_ASAP7_75t_SL [$twin getName]]
      if {$to_slvt && $slvt + 1 >= $slvt_limit * $cells} {
        dict set refused $name slvt
        continue
      }
      $inst swapMaster $twin
      set hold [hold_worst]
      if {$hold < $floor} {
        $inst swapMaster $master
        dict set refused $name hold
        puts $out [format "refused %s %s -> %s: hold %.2f ps" $name [$master getName] [$twin getName] $hold]
        continue
      }
      if {![dict exists $swaps $name]} { dict set swaps $name [$master getName] }
      incr slvt $to_slvt
      incr done
      puts $out [format "pass %d %s %s -> %s (%.1f ps on the path)" $pass $name [$master getName] [$twin getName] $delay]
    }
    puts [format "%s closing: pass %d, %d cells swapped, setup %.2f ps (TNS %.1f ps) at SS, hold %.2f ps" $prefix $pass \
      $done [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [hold_worst]]
    if {$done == 0} break
  }
  set setup_after [sta::worst_slack -max -corner slow]
  set hold_after [hold_worst]
  if {$setup_after < $setup_before || $hold_after < $floor} {
    dict for {name master} $swaps {
      set inst [$block findInst $name]
      incr slvt [expr {[string match *_ASAP7_75t_SL $master] - [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]}]
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "%s closing: every swap undone (setup %.2f ps, hold %.2f ps after them)" $prefix $setup_after $hold_after]
    set swaps {}
  }
  close $out
  foreach corner {slow fast} {
    puts [format "%s closing, %s: setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" $prefix $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "%s closing: %d cells swapped to a faster flavour, %d refused; SLVT %d of %d cells (%.2f%%)" \
    $prefix [dict size $swaps] [dict size $refused] $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return [dict size $swaps]
}

# Fill
proc fill_block {} {
  set fill_cells {}
  foreach vt {R L SL} {
    foreach cell {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
