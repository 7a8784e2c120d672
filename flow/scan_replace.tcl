# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt

# OpenROAD's scan_replace fails on ASAP7, so the swap is done in odb. A new SDFH
# takes the flop's D, CLK and QN nets and its name, SE goes to scan_en, and SI is
# left open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set parent [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $parent]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped DFFHQN replaced by SDFH"
