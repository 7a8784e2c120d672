# Stage-by-stage timing of chosen setup paths at SS, in one of three states:
#   routed  the routed result on its extraction (what sign-off reads)
#   reread  the state before routing, judged as the setup rounds judged it
#           before they estimated changed nets: the start's extracted wires
#           read over the placement estimate
#   fixed   the same state with every changed net estimated (read_wires)
# From the project's root, one session a state:
#   STATE=routed DB=X.odb SPEF=X.spef PATHS=paths.txt OUT=dir openroad -no_init -exit eco/compare_paths.tcl
#   STATE=reread START_DB=start.odb DB=grt.odb SPEF=start.spef RC=rc.tcl WIRE_C=0.2102361 \
#     PATHS=paths.txt OUT=dir openroad -no_init -exit eco/compare_paths.tcl
# PATHS holds a "startpoint endpoint" pair a line. With STATE=routed and no
# such file, the worst endpoint of each of the COUNT (default 4) worst paths
# at SS is written to it first. Each path goes to OUT/STATE_N.rpt.

foreach name {STATE DB PATHS OUT} {
  if {![info exists ::env($name)]} { error "compare_paths: $name is not set" }
}
set state $::env(STATE)
if {$state ni {routed reread fixed}} { error "compare_paths: unknown STATE $state" }
file mkdir $::env(OUT)

source flow/corners.tcl
read_db $::env(DB)
source flow/eco_common.tcl
if {$state eq "routed"} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} else {
  foreach name {START_DB RC WIRE_C SPEF} {
    if {![info exists ::env($name)]} { error "compare_paths: $name is not set for STATE $state" }
  }
  # Nets of the start, in a database of their own
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set before_nets {}
  foreach net [[[$start_db getChip] getBlock] getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_terms $net] }
  }
  source $::env(RC)
  set_wire_rc -signal -resistance [expr {2.27822E-02 * 1.3}] -capacitance [expr {$::env(WIRE_C) * 1.3}]
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {$state ne "routed"} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  if {$state eq "fixed"} {
    foreach net [changed_nets] {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net ne "NULL" && $sta_net ne ""} { est::estimate_parasitic_net $sta_net }
    }
  }
}
puts [format "compare_paths %s: setup WNS %.2f ps, TNS %.1f ps at SS" $state \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

if {![file exists $::env(PATHS)]} {
  if {$state ne "routed"} { error "compare_paths: no $::env(PATHS); run STATE=routed first" }
  set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 4}]
  set file [open $::env(PATHS) w]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1] {
    puts $file "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
  }
  close $file
}

set file [open $::env(PATHS)]
set index 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line from to
  set from_pin [sta::find_pin $from]
  set to_pin [sta::find_pin $to]
  if {$from_pin eq "NULL" || $from_pin eq "" || $to_pin eq "NULL" || $to_pin eq ""} {
    error "compare_paths: $from or $to not in $::env(DB)"
  }
  sta::redirect_file_begin $::env(OUT)/${state}_$index.rpt
  report_checks -from $from_pin -to $to_pin -path_delay max -corner slow -format full_clock_expanded \
    -fields {cap slew fanout input_pins nets} -digits 2
  sta::redirect_file_end
  foreach path_end [find_timing_paths -from $from_pin -to $to_pin -path_delay max -corner slow] {
    puts [format "compare_paths %s: path %d, %s to %s, slack %.2f ps" $state $index $from $to [get_property $path_end slack]]
  }
  incr index
}
close $file
