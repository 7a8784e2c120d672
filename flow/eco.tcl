# Timing ECO on the routed block, from its extracted parasitics

source flow/corners.tcl
read_db $::env(BUILD)/8_final.odb
set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# Parasitics, then constraints
# The port delays refer to a register whose clock arrives at the mean, and
# that register is chosen when the SDC is read, so the parasitics come first,
# as in sign-off.
source flow/eco_common.tcl
read_extracted $::env(BUILD)/8_final.odb $::env(BUILD)/9_eco_start.spef $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_eco ECO 9_eco before

# New nets have no extracted parasitics until the block is extracted again, so
# the resizer estimates them with the same wire model as the other stages.
if {[file exists flow/rc.tcl]} {
  source flow/rc.tcl
} else {
  source $platform/setRC.tcl
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Hold in shift mode
# The repairs below see only the functional constraints. Endpoints that miss
# hold in shift mode, within the hold margin, are found with the shift
# constraints in one session per corner, as sign-off times them: the port
# delays refer to the clock's mean arrival, which depends on the corner and the
# parasitics loaded when the SDC is read.
# Each endpoint gets a delay cell after the repairs.
#
# In shift mode test_mode holds every clock gate's SE at 1, and the kit's ICG
# passes its clock only under a when condition on ENA and SE, so OpenSTA
# leaves every gated register unclocked and the mean arrival moves. The
# sessions read run-time copies of the sequential libraries without that
# condition, as sign-off does.
set endpoints_file $::env(BUILD)/9_eco_shift_hold.txt
file delete $endpoints_file
set shift_libs $::env(BUILD)/liberty
file mkdir $shift_libs
foreach process {SS TT FF} {
  foreach vt {RVT LVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set file [open $lib_dir/$name]
    set text [read $file]
    close $file
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} { error "no ICG when condition in $name" }
    set file [open $shift_libs/$name w]
    puts -nonewline $file $text
    close $file
  }
}
foreach process {SS TT FF} {
  set script $::env(BUILD)/9_eco_shift_$process.tcl
  set file [open $script w]
  puts $file "set lib_dir $lib_dir
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty \[lindex \[lsort \[glob \$lib_dir/asap7sc7p5t_\${group}_\${vt}_${process}_nldm_2111*.lib.gz \$lib_dir/asap7sc7p5t_\${group}_\${vt}_${process}_nldm_2201*.lib.gz\]\] 0\]
  }
  read_liberty $shift_libs/asap7sc7p5t_SEQ_\${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty \$lib_dir/\$macro.lib
}
read_db $::env(BUILD)/8_final.odb
read_spef $::env(BUILD)/9_eco_start.spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock \[all_clocks\]
set file \[open $endpoints_file a\]
foreach path_end \[find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1\] {
  puts \$file \"\[get_full_name \[get_property \$path_end endpoint\]\] $process \[get_property \$path_end slack\]\"
}
close \$file"
  close $file
  exec openroad -no_init -exit $script >@ stdout 2>@ stderr
}
set file [open $endpoints_file]
set shift_hold {}
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line pin corner slack
  puts "ECO shift: hold slack $slack at $corner on $pin"
  dict set shift_hold $pin 1
}
close $file
puts "ECO shift: [dict size $shift_hold] endpoints miss hold in shift mode within 10 ps"

# Clock tree flavour
# Setup repair at global route swapped four buffers at the top of the tree to
# SLVT, which clocks the gated branches behind them about 30 ps early again.
# Every tree buffer goes back to the LVT cell that the tree was built from, and
# the tree's cells are kept out of the repairs below. A Vt swap keeps the pins,
# so no wire changes.
set restored 0
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match {BUF*} $master] && ![string match {INV*} $master]} continue
  if {[regexp {^(BUFx(4|8|12)_ASAP7_75t_)(R|SL)$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr restored
  }
  $inst setDoNotTouch 1
  incr tree_cells
}
puts "ECO: $restored tree buffers back to LVT; $tree_cells clock buffers kept out of the repairs"
report_eco ECO 9_eco tree

# Cells and nets before the repair
remove_fillers
record_before

# Parasitics of changed nets
# The resizer estimates each net that it changes from placement, and without
# an estimate of the whole block it judges new nets by wire load. The block
# is estimated once and the extracted wires are read over the estimate again.
# On the routed block of run 32 that estimate read the 616 worst endpoints
# 36 ps optimistic (median) and WNS at +10.5 ps where extraction reads
# -99.0 ps, so a few resized cells made whole paths look met. With the
# signal wire RC scaled by 1.3 it reads WNS about as extraction does and the
# median 17 ps pessimistic, so changed nets are judged at that scale.
set_wire_rc -signal -resistance [expr {2.27822E-02 * 1.3}] -capacitance [expr {1.96417E-01 * 1.3}]
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/9_eco_start.spef
read_spef -corner fast $::env(BUILD)/9_eco_start.spef

# Repair
# The delay cells serve hold alone. With them allowed, repair_design took
# HB1xp67 as slew buffers, which drove the worst path at 252 ps of slew.
# repair_design is not run: on the routed block of run 38 it rebuilt 78 nets
# from the placement estimate (154 buffers), and after routing the new trees
# missed slew at FF again (28 pins) and a split input net missed hold by
# 9.4 ps (run 42). The block has no capacitance miss; slew misses are mended
# by splitting the far loads, before the setup rounds and after them, to a
# target of 288 ps, the limit with 10% margin.
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
# The registers keep their masters: a resized or swapped flop changes the
# clock pin load of its leaf net, which the routed tree was balanced with.
set_dont_use $register_masters
mend_slew eco 1 288 320
repair_setup_rounds ECO $::env(BUILD)/9_eco_start.spef 5
foreach pass {2 3} { mend_slew eco $pass 288 320 }
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -verbose

set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
puts "ECO: [mend_hold $hold_cell eco] hold endpoints mended by hand"

# A delay cell for each shift-mode hold endpoint, unless the functional setup
# check at that pin has less than 100 ps to give.
set shifted 0
foreach name [dict keys $shift_hold] {
  set pin [sta::find_pin $name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < 100} {
    puts "ECO shift: no delay cell on $name, setup slack [format %.1f $setup_slack] ps"
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name eco_shift_hold_$shifted -net_name eco_shift_hold_net_$shifted
  incr shifted
}
puts "ECO shift: $shifted delay cells for hold in shift mode"

# Placement
# Every cell whose pins did not change is locked, so that only new and
# resized cells are legalized and the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 1] ne [inst_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

take_out_changed_wires ECO [count_changes ECO]
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# The state to be routed, judged as the setup rounds judge it, for the record
# beside the routed result's extraction
puts "ECO: [read_wires $::env(BUILD)/9_eco_start.spef] changed nets estimated before routing"
report_eco ECO 9_eco prerouted
write_db $::env(BUILD)/9_eco_grt.odb

# Routing continues in sessions of its own (flow/eco_route.py), then
# flow/eco_finish.tcl fills the block and extracts it again.
