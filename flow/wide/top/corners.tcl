# SLOW AND FAST CORNERS
# Stages after placement repair setup at SS and hold at FF in one session, so each corner gets its own libraries.
# The slice views are read when the slice flow has written them. Without them the paths into and out of the slices
# are not timed, which the stage logs say.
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
  foreach macro {fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }

  # A corner without its own slice view borrows the other one, since the shared
  # SDC names the slice's cell. Hold at the slice pins is then only an estimate.
  set slice_view [file join $::env(SLICE_VIEWS) rdt_slice_${tag}.lib]
  set other_view [file join $::env(SLICE_VIEWS) rdt_slice_[expr {$tag eq "SS" ? "FF" : "SS"}].lib]
  if {[file exists $slice_view]} {
    read_liberty -corner $corner $slice_view
  } elseif {[file exists $other_view]} {
    puts "No slice view $slice_view: the $corner corner times the slice pins with $other_view."
    read_liberty -corner $corner $other_view
  } else {
    puts "No slice view $slice_view: paths into and out of the slices are not timed at the $corner corner."
  }
}

set_dont_use $::env(DONT_USE_CELLS)
source $platform_dir/setRC.tcl
