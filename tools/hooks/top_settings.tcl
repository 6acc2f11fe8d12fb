# laypnr options for mre_top

# Bound the skew, because laypnr's tree builder spends skew on timing unless -max_skew limits it, and drive the sink
# clusters with BUFx4, because left to itself it chose BUFx8 for most of them, at 0.12 mW more clock power (r20)
set cts_tool_options {-max_skew 30 -sink_clustering_buffer BUFx4_ASAP7_75t_L}

# Repair only the ends that miss the hold margin, because laypnr otherwise pads ends that meet it too, and its
# buffers on shared register inputs took the setup slack of the slices' configuration returns
set hold_repair_options {-hold_missed_only}
