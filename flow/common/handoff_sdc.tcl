set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set corner SS
set kit_corners $corner
source $flow_dir/common/kit.tcl
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_constraints_on_tree $::env(SDC_FILE) [list read_spef $::env(SPEF_FILE)]

# SLACK
# The same layout is timed once with the source SDC and once with the portable one, and the two must agree.
set slack [open $::env(SLACK_FILE) w]
puts $slack [format "setup %.2f hold %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $slack
if {![info exists ::env(PORTABLE_SDC)]} {
  exit
}

# REFERENCE PIN
# The port budgets take the register nearest the mean clock arrival as their reference, which the SDC finds by a
# helper of the sign-off installation. The portable copy names that register's clock pin instead.
set outside [at_mean_arrival clk]
if {[llength $outside] != 4 || [lindex $outside 0] ne "-clock" || [lindex $outside 2] ne "-reference_pin"} {
  error "the reference for the port budgets is '$outside', not a clock and a reference pin"
}
set clock [lindex $outside 1]
set pin_name [get_full_name [lindex $outside 3]]

set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
if {[regsub -all -line {^\s*source\s+\S*/sdc\.tcl\s*$} $text {} text] != 1} {
  error "$::env(SDC_FILE) does not source the helper in exactly one line"
}
set resolved "set outside \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
if {[regsub -all -line {^\s*set outside \[at_mean_arrival \S+\]\s*$} $text [string map {\\ \\\\ & \\&} $resolved] text] != 1} {
  error "$::env(SDC_FILE) does not set its budget reference in exactly one line"
}
if {[regexp -line {^\s*source\s} $text line]} {
  error "the portable SDC still sources a file: $line"
}
set handle [open $::env(PORTABLE_SDC) w]
puts -nonewline $handle $text
close $handle
puts "reference pin: $pin_name"
