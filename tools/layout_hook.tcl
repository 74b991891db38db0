# Layout tool settings

# Turn off the repair's buffering against crosstalk, which answers no limit of
# the project's and took thousands of buffers at a larger top.
set_signoff_parts -noise_cures 0

# Skew options of the tree builder
# The builder keeps about 40 ps back for what routing adds under a skew limit.
# A limit inside that reserve made it add two levels to the tile's tree at
# 20 ps, for the same skew, while at the top a limit of 10 ps tightens the
# feeders' trees. No skew is spent on purpose at either level.
proc clock_tree_skew_options {limit} {
  list -max_skew $limit -useful_skew 0
}
