# Timing ECO on the routed block, from its extracted parasitics

source flow/corners.tcl
read_db $::env(BUILD)/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# Parasitics
# Global-route estimates read setup about 80 ps better than extraction did, and
# left 403 slew misses, so the last repair works from the extracted wires. The
# kit has one set of rules for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/9_eco_start.spef
read_spef -corner slow $::env(BUILD)/9_eco_start.spef
read_spef -corner fast $::env(BUILD)/9_eco_start.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken out, so that
# the router connects the changed pins afresh.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed cells new, resized or moved; [dict size $nets] nets to route again"

# Fill goes back before routing, as in the route stage.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# Guides of untouched nets go, so that the router keeps their wires and
# routes only the changed nets.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
  $net clearGuides
}

# Routing
detailed_route \
  -output_drc $reports/9_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $::env(BUILD)/9_eco.odb
write_def $::env(BUILD)/9_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(BUILD)/9_eco.v
