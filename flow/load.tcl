# Libraries for the OpenROAD stages: SS at 0.63 V and 100 C

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Standard cells first, so that the session works in ps and fF
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
