# Tree bounds

# Bound the skew, which the router's tree builder would otherwise spend on data paths
lappend tree_options -max_skew $tree_max_skew -max_slew $tree_max_slew
