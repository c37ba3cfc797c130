# Path groups of the wide-tag derivative: its tag SRAM is u_tag_store's, outside the way loop.
set groups(rdt_slice) [string map {
  {u_pipeline.g_way*.u_macro/*} {u_pipeline.g_way*.u_macro/* u_pipeline.u_tag_store.u_tag.u_macro/*}
} $groups(rdt_slice)]
