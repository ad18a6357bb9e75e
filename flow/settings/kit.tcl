# ASAP7 kit files

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib

# Liberty by corner, flop library first in each Vt
proc kit_libs {corner} {
  global platform vt_names
  set libs {}
  foreach vt $vt_names {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
  }
  return $libs
}

set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]
set gds_files {}
foreach vt $vt_list {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# M8 and M9 resistance from the extraction rules, which the platform leaves out
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Wire capacitance in fF/um, fitted by make wire-capacitance to run r18's extraction over
# 146,751 routed signal nets. The platform's values leave out part of the coupling, which is
# 60% of the extracted wire capacitance, and are 15 to 31% low on M3, M5 and M7. With them the
# placement estimate read setup 71 ps better than the extraction of the same routed database.
set wire_capacitance {M2 0.189 M3 0.182 M4 0.206 M5 0.213 M6 0.199 M7 0.213}
set signal_wire_capacitance 0.21
