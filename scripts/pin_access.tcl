# Access points that the router finds on the pins of every instance of SRAM_MACRO in INPUT_DB. Fails unless each
# pin that is not a supply has at least one.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/flow/common/kit.tcl
read_db $::env(INPUT_DB)
pin_access

set failed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
  set pins 0
  set missing {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing [[$iterm getMTerm] getName]
    }
  }
  puts "[$inst getName]: [expr {$pins - [llength $missing]}] of $pins pins have an access point"
  if {[llength $missing]} {
    puts "FAIL [$inst getName]: no access point on [llength $missing] pins, such as [lrange $missing 0 9]"
    incr failed
  }
}
if {$failed} {
  error "pin access failed on $failed instances"
}
