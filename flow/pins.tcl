# Pin sides

# Signals go west to east through the block, the fabric enters at the north-west
# corner over the register file, and test and clocks come up from the south between
# the two southern bank pairs.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc macro_box {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend boxes [$inst getBBox] }
  }
  return $boxes
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set die [[ord::get_db_block] getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# West: LLR stream and descriptors, above the channel buffer
set channel_top [um [[lindex [macro_box fakeram7_64x256] 0] yMax]]
set west_low [expr {$channel_top + 4}]
set_io_pin_constraint -region left:$west_low-[expr {$die_height - 4}] \
  -pin_names [port_names {llr_* desc_*}]

# East: decoded bits, above the commit memory
set commit_top [um [[lindex [macro_box fakeregfile_128x64] 0] yMax]]
set_io_pin_constraint -region right:[expr {$commit_top + 4}]-[expr {$die_height - 4}] \
  -pin_names [port_names {out_*}]

# North: AHB-Lite and interrupt, west of the first northern bank pair
set north_banks {}
foreach box [macro_box fakeregfile_64x64] {
  if {[um [$box yMax]] > $die_height / 2} { lappend north_banks [um [$box xMin]] }
}
set ahb_east [expr {min([tcl::mathfunc::min {*}$north_banks] - 4, $die_width / 2)}]
set_io_pin_constraint -region top:4-$ahb_east \
  -pin_names [port_names {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn hrdata* hreadyout hresp irq}]

# South: clocks, resets and test between the southern bank pairs
set south_left {}
set south_right {}
foreach box [macro_box fakeregfile_64x64] {
  if {[um [$box yMax]] < $die_height / 2} {
    lappend south_left [um [$box xMin]]
    lappend south_right [um [$box xMax]]
  }
}
set south_left [lsort -real $south_left]
set south_right [lsort -real $south_right]
set gap_low [expr {[lindex $south_right 1] + 4}]
set gap_high [expr {[lindex $south_left 2] - 4}]
set_io_pin_constraint -region bottom:$gap_low-$gap_high \
  -pin_names [port_names {core_clk hclk core_rst_n core_rst_sync_n test_mode scan_en scan_in* scan_out*}]
