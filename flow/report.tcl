# Placement reports at SS: timing, paths, area, Vt mix, congestion, pictures

set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement

# Timing
sta::redirect_file_begin $reports/5_timing.rpt
foreach group {core_clk hclk} {
  set wns 0
  set tns 0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -slack_max 0] {
    set slack [get_property $path_end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts [format "%-9s setup WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $group $wns $tns $failing]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Worst core_clk paths with logic depth
sta::redirect_file_begin $reports/5_paths.rpt
puts [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -path_group core_clk -group_path_count 10 -sort_by_slack] {
  set depth 0
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
  }
  puts [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts ""
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew}
sta::redirect_file_end

# Area and Vt mix
sta::redirect_file_begin $reports/5_area.rpt
report_design_area
report_cell_usage
set vt_count {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr vt_count $vt
    incr cells
  }
}
dict for {vt count} $vt_count {
  puts [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
sta::redirect_file_end

# Congestion
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose -congestion_report_file $reports/5_congestion.rpt

# Pictures
set hide {{{Nets/Power} false} {{Nets/Ground} false}}
set options {}
foreach option $hide { lappend options -display_option $option }
save_image -width 1200 {*}$options $reports/5_layout.png
save_image -width 480 {*}$options -display_option {{Heat Maps/Placement Density} true} $reports/5_density_small.png
save_image -width 1200 {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/5_rudy.png
save_image -width 1200 {*}$options -display_option {{Heat Maps/Routing Congestion} true} $reports/5_congestion.png
