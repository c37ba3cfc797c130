# The merge loop's U registers under names that the netlist does not hold
set groups(rdt_slice) [string map {
  {u_pipeline.u_base* u_pipeline.u_bitmap*} {u_pipeline.merge_base* u_pipeline.merge_bitmap*}
} $groups(rdt_slice)]
