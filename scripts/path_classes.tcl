# PATH GROUPS
# Start groups take input ports or the clock pins of registers, SRAMs and slices; end groups take output ports or
# timing endpoints, named INSTANCE/PIN with the hierarchy joined by dots. A pin goes to the first group whose
# pattern matches it, and every group must keep at least one pin, so a renamed register or port fails the run.
# The last group of each kind takes the rest.
set level $::env(LEVEL)
set groups(rdt_slice) {
  in_request        in    {req_valid req_data*}
  in_thru_outer     in    {thru_spine_req_valid thru_spine_req_data* thru_spine_ack_credit}
  in_ack_credit     in    {ack_credit}
  in_thru_valid     in    {thru_outer_res_valid thru_outer_ack_valid thru_outer_req_credit}
  in_thru_data      in    {thru_outer_res_data* thru_outer_ack_data*}
  in_reset          in    {rst_n}
  in_scan           in    {scan_in*}
  in_other          in    {*}
  out_request       out   {req_credit}
  out_thru_outer    out   {thru_outer_req_valid thru_outer_req_data* thru_outer_ack_credit}
  out_result_valid  out   {res_valid}
  out_result_data   out   {res_data*}
  out_ack_valid     out   {ack_valid}
  out_ack_data      out   {ack_data*}
  out_thru_valid    out   {thru_spine_res_valid thru_spine_ack_valid thru_spine_req_credit}
  out_thru_data     out   {thru_spine_res_data* thru_spine_ack_data*}
  out_scan          out   {scan_out*}
  out_other         out   {*}
  from_sram         start {u_pipeline.g_way*.u_macro/*}
  from_stage_c      start {u_pipeline.c_*}
  from_stage_u      start {u_pipeline.u_*}
  from_register     start {*}
  to_scan           end   {*/SI}
  to_sram           end   {u_pipeline.g_way*.u_macro/*}
  to_merge          end   {u_pipeline.u_base* u_pipeline.u_bitmap*}
  to_stage_u        end   {u_pipeline.u_*}
  to_issue          end   {u_queue.* u_pipeline.r_* u_pipeline.write_slot*}
  to_coalesce       end   {u_coalesce.* ack_valid*/* ack_data*/* u_ack_gate.*}
  to_register       end   {*}
}
set groups(plaster_rdt) {
  in_header         in    {hdr_valid hdr_data*}
  in_ack_ready      in    {ack_ready}
  in_scan           in    {scan_in*}
  in_reset          in    {rst_n}
  in_other          in    {*}
  out_header_ready  out   {hdr_ready}
  out_verdict       out   {vrd_valid vrd_data*}
  out_ack           out   {ack_valid ack_data*}
  out_scan          out   {scan_out*}
  out_other         out   {*}
  from_slice        start {u_slice*}
  from_register     start {*}
  to_slice          end   {u_slice*}
  to_scan           end   {*/SI}
  to_dispatch       end   {u_spine.u_dispatch.*}
  to_verdict        end   {u_spine.u_verdict.*}
  to_ack            end   {u_spine.u_ack.*}
  to_register       end   {*}
}

# PATH CLASSES
# A path belongs to the first class that holds its start group and end group; * stands for every group. Classes
# marked optional may find no path.
set classes(rdt_slice) {
  request_in                {{in_request *}}
  request_credit            {{* out_request}}
  thru_outer_in             {{in_thru_outer *}}
  thru_outer_out            {{* out_thru_outer}}
  result_valid              {{* out_result_valid}}
  result_data               {{* out_result_data}}
  ack_valid                 {{* out_ack_valid}}
  ack_data                  {{* out_ack_data}}
  ack_credit                {{in_ack_credit *}}
  thru_spine_in_valid       {{in_thru_valid *}}
  thru_spine_in_data        {{in_thru_data *}}
  thru_spine_out_valid      {{* out_thru_valid}}
  thru_spine_out_data       {{* out_thru_data}}
  reset                     {{in_reset *}}
  scan_in                   {{in_scan *}}
  scan_out                  {{* out_scan}}
  scan_shift                {{* to_scan}}
  sram_read_compare         {{{from_sram from_stage_c} {to_stage_u to_merge}}}
  merge_loop                {{from_stage_u to_merge}}
  sram_inputs               {{* to_sram}}
  issue_scoreboard          {{* to_issue}}
  coalescing_table          {{* to_coalesce}}
  other                     {{* *}}
}
set classes(plaster_rdt) {
  header_in                 {{in_header *}}
  header_ready              {{* out_header_ready}}
  verdict_out               {{* out_verdict}}
  ack_out                   {{* out_ack}}
  ack_ready                 {{in_ack_ready *}}
  scan_in                   {{in_scan *}}
  scan_out                  {{* out_scan}}
  reset                     {{in_reset *}}
  slice_boundary            {{from_slice *} {* to_slice}}
  scan_shift                {{* to_scan}}
  spine_hash_dispatch       {{* to_dispatch}}
  verdict_merge             {{* to_verdict}}
  ack_arbiter               {{* to_ack}}
  other                     {{* *}}
}
set optional(rdt_slice) {other}
set optional(plaster_rdt) {other}

# A file named by PATTERN_FILE may set other groups or classes, as the self-test does.
if {[info exists ::env(PATTERN_FILE)] && $::env(PATTERN_FILE) ne ""} {
  source $::env(PATTERN_FILE)
}
if {![info exists groups($level)]} {
  error "LEVEL must be rdt_slice or plaster_rdt, not $level"
}

# LIBRARIES AND DESIGN
# The flow's own settings and kit script, so that the corner is the flow's SS.
set flow_dir [file normalize flow]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$level eq "rdt_slice"} {
  source $flow_dir/slice/settings.tcl
} else {
  source $flow_dir/top/settings.tcl
}
source $flow_dir/common/kit.tcl
source $flow_dir/common/timing.tcl
read_db $::env(INPUT_DB)

set slice_view ""
set optional_groups {}
if {$level eq "plaster_rdt"} {
  if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    set slice_view $::env(SLICE_LIB)
    read_liberty $slice_view
  } else {
    puts "No slice timing view: paths into and out of the slices are not timed."
    lappend optional(plaster_rdt) slice_boundary
    set optional_groups {from_slice to_slice}
  }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CONSTRAINTS AND PARASITICS
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set parasitics [list read_spef $::env(SPEF_FILE)]
} else {
  set parasitics {estimate_parasitics -placement}
}
if {$stage eq "place"} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  uplevel #0 $parasitics
} else {
  # Clock wires are estimated on M5, as in the flows' tree stages.
  set_wire_rc -clock -layer M5
  read_constraints_on_tree $::env(SDC_FILE) $parasitics
}

# TIMED POINTS
# Endpoints without a constraint, such as unused SRAM read bits, are counted and left out.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc point_name {pin} {
  string map {/ .} [get_full_name [get_cells -of_objects $pin]]
}

set points(in) {}
foreach port [all_inputs] {
  if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
    lappend points(in) $port
  }
}
set points(out) [all_outputs]
set points(start) {}
foreach pin [get_pins -hierarchical * -filter "is_clock==true"] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend points(start) $pin
  }
}
set points(end) {}
set untimed 0
foreach pin [sta::endpoints] {
  if {![timed [get_property $pin slack_max]]} {
    incr untimed
  } elseif {![get_property $pin is_port]} {
    lappend points(end) $pin
  }
}

# GROUP MEMBERS
# A group whose patterns are just * takes the rest and may stay empty.
set group_names {}
foreach {name kind patterns} $groups($level) {
  lappend group_names $name
  set group_kind($name) $kind
  set group_patterns($name) $patterns
  set members($name) {}
}
set failures {}
foreach object [concat $points(in) $points(out) $points(start) $points(end)] {
  if {[get_property $object is_port]} {
    set key [get_full_name $object]
    set kind [expr {[get_property $object direction] eq "input" ? "in" : "out"}]
  } else {
    set key "[point_name $object]/[get_property $object lib_pin_name]"
    set kind [expr {[get_property $object is_clock] ? "start" : "end"}]
  }
  foreach name $group_names {
    if {$group_kind($name) ne $kind} {
      continue
    }
    set hit 0
    foreach pattern $group_patterns($name) {
      if {[string match $pattern $key]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend members($name) $object
      break
    }
  }
}
set rest_groups {}
foreach name $group_names {
  if {$group_patterns($name) eq "*"} {
    lappend rest_groups $name
  } elseif {[llength $members($name)] == 0 && $name ni $optional_groups} {
    lappend failures "group $name matches no timed $group_kind($name) point: $group_patterns($name)"
  }
}

# Inputs that no group names are split into those with a timed path and those without, such as scan_en under
# case analysis.
set unnamed_inputs {}
set untimed_inputs {}
set unnamed_outputs {}
set unnamed_endpoints 0
foreach name $rest_groups {
  switch $group_kind($name) {
    in {
      foreach port $members($name) {
        if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} {
          lappend unnamed_inputs [get_full_name $port]
        } else {
          lappend untimed_inputs [get_full_name $port]
        }
      }
    }
    out {
      set unnamed_outputs [concat $unnamed_outputs [lmap port $members($name) {get_full_name $port}]]
    }
    end {
      incr unnamed_endpoints [llength $members($name)]
    }
  }
}

# CLASS BLOCKS
# Each pair of a start group (input or start) and an end group (output or end) is owned by the first class that
# names it.
set starts {}
set ends {}
foreach name $group_names {
  if {$group_kind($name) in {in start}} {
    lappend starts $name
  } else {
    lappend ends $name
  }
}
set class_names {}
foreach {class rectangles} $classes($level) {
  lappend class_names $class
  foreach rectangle $rectangles {
    lassign $rectangle from to
    foreach start [expr {$from eq "*" ? $starts : $from}] {
      foreach end [expr {$to eq "*" ? $ends : $to}] {
        if {$start ni $starts || $end ni $ends} {
          error "class $class names $start and $end, which are not a start and an end group"
        }
        if {![info exists owner($start,$end)]} {
          set owner($start,$end) $class
        }
      }
    }
  }
}
foreach start $starts {
  foreach end $ends {
    if {![info exists owner($start,$end)]} {
      error "no class holds the paths from $start to $end"
    }
  }
}

# WORST PATH OF EACH CLASS
# One search for each set of end groups that a class owns from the same start groups, keeping the worst path to
# each endpoint.
set total_endpoints [expr {[llength $points(end)] + [llength $points(out)]}]
set results {}
set failing_all {}
foreach class $class_names {
  set searches {}
  foreach end $ends {
    set owned {}
    foreach start $starts {
      if {$owner($start,$end) eq $class} {
        lappend owned $start
      }
    }
    if {[llength $owned]} {
      dict lappend searches $owned $end
    }
  }
  set worst ""
  set failing {}
  set reached 0
  dict for {owned end_groups} $searches {
    set from [concat {*}[lmap name $owned {set members($name)}]]
    set to [concat {*}[lmap name $end_groups {set members($name)}]]
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count $total_endpoints \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![timed $slack]} {
        continue
      }
      incr reached
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack < 0} {
        dict set failing $endpoint 1
        dict set failing_all $endpoint 1
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
      }
    }
  }
  if {$worst eq "" && $class ni $optional($level)} {
    lappend failures "class $class finds no timed path"
  }
  lappend results $class $worst [dict size $failing] $reached
}

# COMPLETENESS
# Every path is in exactly one class, so the worst class slack is the design's, and every failing endpoint fails
# in some class.
set design_worst ""
set design_failing 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![timed $slack]} {
    continue
  }
  if {$design_worst eq "" || $slack < $design_worst} {
    set design_worst $slack
  }
  if {$slack < 0} {
    incr design_failing
    if {![dict exists $failing_all [get_full_name $pin]]} {
      lappend failures "endpoint [get_full_name $pin] fails, but in no class"
    }
  }
}
set class_worst ""
foreach {class worst count reached} $results {
  if {$worst ne "" && ($class_worst eq "" || [lindex $worst 0] < $class_worst)} {
    set class_worst [lindex $worst 0]
  }
}
if {$class_worst eq "" || abs($class_worst - $design_worst) > 0.05} {
  lappend failures "the worst class slack ($class_worst ps) is not the design's ($design_worst ps)"
}

# REPORT
set output [open $::env(RESULTS) w]
puts $output [format "# level %s stage %s db %s view %s" $level $stage $::env(INPUT_DB) \
  [expr {$slice_view eq "" ? "none" : $slice_view}]]
puts $output [format "# period_ps %.1f worst_ps %.2f failing_endpoints %d endpoints %d untimed_endpoints %d" \
  [get_property [get_clocks clk] period] $design_worst $design_failing $total_endpoints $untimed]
puts $output [format "# unclassified_endpoints %d unclassified_inputs %d unclassified_outputs %d untimed_inputs %s" $unnamed_endpoints \
  [llength $unnamed_inputs] [llength $unnamed_outputs] [expr {[llength $untimed_inputs] ? [join $untimed_inputs ,] : "none"}]]
puts $output "# columns: class worst_ps failing_endpoints endpoints start end"
foreach {class worst count reached} $results {
  if {$worst eq ""} {
    puts $output [format "%s untimed 0 0 - -" $class]
  } else {
    lassign $worst slack start end
    puts $output [format "%s %.2f %d %d %s %s" $class $slack $count $reached $start $end]
  }
}
close $output
puts "unclassified endpoints: $unnamed_endpoints, inputs: [llength $unnamed_inputs], outputs: [llength $unnamed_outputs]"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  file delete $::env(RESULTS)
  error "[llength $failures] path class checks failed"
}
puts "path classes written to $::env(RESULTS)"
