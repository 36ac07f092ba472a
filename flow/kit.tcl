set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# The flow reads its own technology LEF, which flow/tech_lef.py writes into the build folder from the
# kit's (make tech-lef), with the end-of-line keep-outs of M4 to M7 reaching the adjacent track.
set kit_tech_lef $platform/lef/asap7_tech_1x_201209.lef
set tech_lef [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]/tech.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
set macro_libs [list $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib]

# logic libraries by corner
# RVT views are loaded only for the clock gate wrapper's ICG and the port drivers named in the SDC.
proc corner_libs {corner} {
  global nldm
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend libs $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libs $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  return $libs
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and swap to SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_R}
set synth_dont_use [concat $dont_use SDF* ICG*]

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs macro_libs
  suppress_message STA 1212
  if {![file readable $tech_lef]} { error "$tech_lef is missing: make tech-lef writes it" }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

  define_corners ss ff
  foreach lib [concat [corner_libs SS] $macro_libs] { read_liberty -corner ss $lib }
  foreach lib [concat [corner_libs FF] $macro_libs] { read_liberty -corner ff $lib }
}
