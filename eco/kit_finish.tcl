# Fill and reports of the routed kit ECO

source flow/corners.tcl
set kit_dir $::env(KIT_DIR)
set start_time [clock seconds]
read_db $kit_dir/kit_eco_route.odb

set reports $kit_dir/reports
source flow/eco_common.tcl
check_antennas -report_file $reports/kit_eco_antennas.rpt

fill_block

write_db $kit_dir/kit_eco.odb
write_def $kit_dir/kit_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $kit_dir/kit_eco.v

# Timing
# Parasitics come before the constraints, whose port delays refer to a
# register chosen by its clock arrival when the SDC is read.
read_extracted $kit_dir/kit_eco.odb $kit_dir/kit_eco.spef $kit_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_eco "kit ECO" kit_eco routed

# Closing round
# Vt swaps only, on the extraction just made with the updated rules, so that
# no wire moves and the round reads what sign-off reads. Allowed are the
# cells that the flow uses, less the banned ones.
source $kit_dir/banned_cells.tcl
if {[llength $kit_banned_cells] == 0} { error "no banned cells in $kit_dir/banned_cells.tcl" }
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
proc kit_allowed {name} {
  if {$name in $::kit_banned_cells} { return 0 }
  foreach pattern $::flow_dont_use { if {[string match $pattern $name]} { return 0 } }
  return 1
}
if {[close_by_vt_swap "kit ECO" kit_allowed 10.0 5.0 0.32 $reports/kit_eco_closing.rpt]} {
  write_db $kit_dir/kit_eco.odb
  write_def $kit_dir/kit_eco.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $kit_dir/kit_eco.v
}
report_eco "kit ECO" kit_eco after
puts "kit ECO: run time of this session [expr {[clock seconds] - $start_time}] s"
