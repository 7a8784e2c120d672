# Libraries for the stages from the clock tree on: SS for setup, FF for hold

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2111*.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2201*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The SRAMs have one view, which serves both corners under the 10% derate.
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
