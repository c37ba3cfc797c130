# TECHNOLOGY AND CELLS
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}

# TIMING CORNERS
# A stage may name its corners in kit_corners before it sources this file. The slow corner alone is the default,
# and with more than one each library is read into its own corner.
if {![info exists kit_corners]} {
  set kit_corners SS
}
source $platform_dir/liberty_suppressions.tcl
set corner_option {}
if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
}
foreach corner $kit_corners {
  if {[llength $kit_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]
    }
  }

  # The SRAMs have a typical view only, so their timing here is an estimate at every corner.
  foreach macro {fakeram7_256x256 fakeram_256x128} {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}

# CELL USE
set_dont_use $::env(DONT_USE_CELLS)

# WIRES
source $platform_dir/setRC.tcl
