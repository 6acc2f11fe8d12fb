# laypnr options for mre_top

# Bound the skew, because laypnr's tree builder spends skew on timing unless -max_skew limits it
set cts_tool_options {-max_skew 30}
