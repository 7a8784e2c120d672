# Kit-update ECO on the frozen block

source flow/corners.tcl
set kit_dir $::env(KIT_DIR)
set start_time [clock seconds]
read_db $kit_dir/frozen.odb
source $kit_dir/rc.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set reports $kit_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# Cells
source $kit_dir/banned_cells.tcl
if {[llength $kit_banned_cells] == 0} { error "no banned cells in $kit_dir/banned_cells.tcl" }
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The banned list also names SRAM-flavour cells, which no library here holds.
set_dont_use $flow_dont_use
set loaded_banned {}
foreach name $kit_banned_cells {
  if {[get_lib_cells -quiet */$name] ne ""} { lappend loaded_banned $name }
}
set_dont_use $loaded_banned

proc allowed {name} {
  if {$name in $::kit_banned_cells || [get_lib_cells -quiet */$name] eq ""} { return 0 }
  foreach pattern $::delay_cells { if {[string match $pattern $name]} { return 1 } }
  foreach pattern $::flow_dont_use { if {[string match $pattern $name]} { return 0 } }
  return 1
}

source flow/eco_common.tcl

# Parasitics come before the constraints, whose port delays refer to a
# register chosen by its clock arrival when the SDC is read. The updated
# rules serve both corners.
read_extracted $kit_dir/frozen.odb $kit_dir/kit_eco_start.spef $kit_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_eco "kit ECO" kit_eco before

# Cells and nets before the ECO
remove_fillers
record_before

global_route -start_incremental

# Replacement cells
# A banned cell takes the same cell in another Vt where that one is allowed,
# since it has the same pins. The four-input AOI and OAI gates are banned in
# every Vt, so each takes the AO or OA cell of its inputs, preferably of its
# own width so that it keeps its place, and an inverter on its output.
proc vt_of {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

proc vt_order {vt} {
  concat $vt [lsearch -all -inline -not -exact {L R SL} $vt]
}

proc pin_functions {name} {
  set pins {}
  foreach pin [get_lib_pins */$name/*] {
    set direction [get_property $pin direction]
    if {$direction in {input output}} { dict set pins [get_property $pin name] [list $direction [$pin function]] }
  }
  return $pins
}

proc truth_table {function inputs} {
  set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    foreach input $inputs index [lsearch -all $inputs *] { set value($input) [expr {($row >> $index) & 1}] }
    lappend table [expr $expression]
  }
  return $table
}

proc inputs_output {pins} {
  set inputs {}
  set outputs {}
  dict for {pin properties} $pins {
    if {[lindex $properties 0] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  list [lsort $inputs] $outputs
}

set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[allowed [$master getName]]} { lappend masters $master }
  }
}

proc same_cell_other_vt {master} {
  set name [$master getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "" base
  foreach vt [lrange [vt_order [vt_of $name]] 1 end] {
    set candidate [$::db findMaster ${base}_ASAP7_75t_$vt]
    if {$candidate eq "NULL" || ![allowed [$candidate getName]]} continue
    if {[master_shape $candidate] ne [master_shape $master]} continue
    if {[pin_functions [$candidate getName]] ne [pin_functions $name]} continue
    return $candidate
  }
  return ""
}

# Rebuilt gate: AO or OA cell and inverter, {} if the kit has none
proc inverted_cell {master} {
  set name [$master getName]
  if {![regexp {^(AO|OA)I(\d+)x} $name -> family inputs]} { return {} }
  lassign [inputs_output [pin_functions $name]] pins output
  set table [truth_table [lindex [dict get [pin_functions $name] $output] 1] $pins]
  set inverse [lmap bit $table { expr {!$bit} }]
  set vts [vt_order [vt_of $name]]
  set ranked {}
  foreach candidate $::masters {
    set candidate_name [$candidate getName]
    if {![string match ${family}${inputs}x* $candidate_name]} continue
    set candidate_pins [pin_functions $candidate_name]
    if {[inputs_output $candidate_pins] ne [list $pins $output]} continue
    if {[truth_table [lindex [dict get $candidate_pins $output] 1] $pins] ne $inverse} continue
    set width_change [expr {[$candidate getWidth] - [$master getWidth]}]
    lappend ranked [list [expr {$width_change != 0}] [lsearch $vts [vt_of $candidate_name]] $width_change $candidate]
  }
  if {$ranked eq ""} { return {} }
  set cell [lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $ranked]]] 0 3]
  foreach vt [vt_order [vt_of [$cell getName]]] {
    set inverter [$::db findMaster INVx1_ASAP7_75t_$vt]
    if {$inverter eq "NULL" || ![allowed [$inverter getName]]} continue
    if {[truth_table [lindex [dict get [pin_functions [$inverter getName]] Y] 1] A] ne {1 0}} continue
    return [list $cell $inverter $output]
  }
  return {}
}

set banned_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_banned_cells} { lappend banned_insts $inst }
}
set replacements {}
set missing {}
foreach inst $banned_insts {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $replacements $name]} continue
  set swap [same_cell_other_vt $master]
  if {$swap ne ""} {
    dict set replacements $name [list $swap]
    continue
  }
  set rebuilt [inverted_cell $master]
  if {$rebuilt eq ""} {
    lappend missing $name
    continue
  }
  dict set replacements $name $rebuilt
}
if {$missing ne ""} { error "no allowed replacement for [join $missing {, }]" }
dict for {name replacement} $replacements {
  puts "kit ECO: $name -> [join [lmap master [lrange $replacement 0 1] { $master getName }] { + }]"
}

# Free room in the rows
# A wider cell keeps its place where the room beside it is free; the others
# are left to the legalizer.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc room_for {inst width} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  set inside 0
  foreach span [dict get $::rows [$box yMin]] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach span [dict get $::occupied [$box yMin]] {
    lassign $span left right name
    if {$name ne [$inst getName] && $left < $x1 && $right > $x0} { return 0 }
  }
  dict set ::occupied [$box yMin] [lmap span [dict get $::occupied [$box yMin]] {
    expr {[lindex $span 2] eq [$inst getName] ? [list $x0 $x1 [lindex $span 2]] : $span}
  }]
  return 1
}

# Replacement
set swapped 0
set rebuilt 0
set in_place {}
foreach inst $banned_insts {
  lassign [dict get $replacements [[$inst getMaster] getName]] cell inverter output
  set old_width [[$inst getMaster] getWidth]
  set fits [expr {[$cell getWidth] <= $old_width || [room_for $inst [$cell getWidth]]}]
  if {![$inst swapMaster $cell]} { error "swapMaster failed on [$inst getName]" }
  if {$inverter eq ""} {
    incr swapped
    continue
  }
  if {$fits} { dict set in_place [$inst getName] [list [$cell getName] [$inst getLocation]] }

  set output_iterm [$inst findITerm $output]
  set net [$output_iterm getNet]
  set inner_net [odb::dbNet_create $block kit_inverter_net_$rebuilt]
  $output_iterm disconnect
  $output_iterm connect $inner_net
  set inverter_inst [odb::dbInst_create $block $inverter kit_inverter_$rebuilt]
  [$inverter_inst findITerm A] connect $inner_net
  [$inverter_inst findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $inverter_inst setOrient [$inst getOrient]
  $inverter_inst setLocation [expr {$x + [$cell getWidth]}] $y
  $inverter_inst setPlacementStatus PLACED
  incr rebuilt
}
puts "kit ECO: [llength $banned_insts] banned cells, $swapped swapped to another Vt, $rebuilt rebuilt with an inverter ([dict size $in_place] of them in place)"

# Parasitics of the rebuilt gates
# The estimator crashes on a single net until it has estimated the whole
# block, and the repairs stop (EST-0104) on nets that it saw change before
# that. So the block is estimated after the edits, the extracted wires are
# read over the estimate again, and the two nets of each new inverter take
# an estimate of their own.
# Changed nets are judged with the signal wire RC scaled by 1.3, as in the
# flow's ECO, where the unscaled estimate read the worst paths optimistic.
set_wire_rc -signal -resistance [expr {2.27822E-02 * 1.3}] -capacitance [expr {2.102361E-01 * 1.3}]
estimate_parasitics -placement
puts "kit ECO: [read_wires $kit_dir/kit_eco_start.spef] changed nets estimated"

# Repair
# The delay cells serve hold alone, as in the flow's ECO. The registers keep
# their masters, so that no leaf net of the clock tree changes its load.
set_dont_use $register_masters
# Each rebuilt gate's inverter (INVx1) drives its net from a single stack,
# where the AOI or OAI gate had two or three transistors in series, and has
# at least that gate's capacitance limit (46 fF at SS, against 23 to 46 fF),
# so its loads need no new buffers. repair_design
# runs only if the block reads a capacitance miss: in run 46 it split the
# input net of hwdata[16], whose loads then missed hold by 7.6 ps. Slew
# misses on routed nets are mended by splitting their far loads, as in the
# flow's ECO.
set capacitance_misses [expr {[violators -max_capacitance slow] + [violators -max_capacitance fast]}]
puts "kit ECO: $capacitance_misses capacitance violators before the repair"
if {$capacitance_misses} { repair_design -slew_margin 20 -cap_margin 20 }
mend_slew kit 1 288 320
repair_setup_rounds "kit ECO" $kit_dir/kit_eco_start.spef 5
foreach pass {2 3} { mend_slew kit $pass 288 320 }
unset_dont_use $delay_cells
set_dont_use $loaded_banned
repair_timing -hold -hold_margin 10 -verbose

set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
puts "kit ECO: [mend_hold $hold_cell kit] hold endpoints mended by hand"

# Placement
# Every cell whose pins did not change is locked, and so is every rebuilt
# gate that fitted in its place, so that only new, resized and crowded cells
# are legalized and the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} continue
  set unchanged [expr {[lindex [dict get $before_insts $name] 1] eq [inst_state $inst]}]
  set kept [expr {[dict exists $in_place $name]
    && [dict get $in_place $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$unchanged && !$kept} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

take_out_changed_wires "kit ECO" [count_changes "kit ECO"]
global_route -end_incremental -congestion_report_file $reports/kit_eco_congestion.rpt

# The state to be routed, judged as the setup rounds judge it, for the record
# beside the routed result's extraction
puts "kit ECO: [read_wires $kit_dir/kit_eco_start.spef] changed nets estimated before routing"
report_eco "kit ECO" kit_eco prerouted
write_db $kit_dir/kit_eco_grt.odb

# Routing continues in sessions of its own (flow/eco_route.py), then
# eco/kit_finish.tcl fills the block and extracts it again.
puts "kit ECO: repair run time [expr {[clock seconds] - $start_time}] s"
