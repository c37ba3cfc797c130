# SLOW AND FAST CORNERS
# Stages after placement repair setup at SS and hold at FF in one session, so each corner gets its own libraries.
# The slice is read as its budget views, which must have been written.
set platform_dir $::env(PLATFORM_DIR)
set kit_corners {slow fast}
define_corners {*}$kit_corners

source $platform_dir/liberty_suppressions.tcl
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*]
    }
  }

  # The SRAMs sit inside the slices, but the shared SDC names their Liberty cells.
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }

  # The top is repaired against its share of each port budget: the slice is read as its budget view, whose data pin
  # arcs are the slice SDC's budgets (make budget-views). Sign-off reads the slice's own views.
  set slice_view [file join $::env(SLICE_VIEWS) budget rdt_slice_${tag}.lib]
  if {![file exists $slice_view]} {
    error "no budget view $slice_view of the slice: make budget-views"
  }
  read_liberty -corner $corner $slice_view
}

set_dont_use $::env(DONT_USE_CELLS)
source $platform_dir/setRC.tcl
