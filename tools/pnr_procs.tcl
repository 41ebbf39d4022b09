# ============================================================================
# pnr_procs.tcl : laypnr's own versions of the flow's tool steps
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# -useful_skew lets it clock the SRAMs early for their read path, and
# -latency_as_skew builds a clock pin's set_clock_latency as skew.
proc build_clock_trees {} {
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -useful_skew $::env(CTS_USEFUL_SKEW) \
    -latency_as_skew
}

# The timer takes the extraction directly.
proc extract_for_timing {} {
  technology_cuts
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# laypnr walks fan-out and fan-in with get_fanout and get_fanin.
proc fanout_endpoints {pins} {
  get_fanout -from $pins -endpoints_only -flat
}

proc fanin_startpoints {pins} {
  get_fanin -to $pins -startpoints_only -flat
}
