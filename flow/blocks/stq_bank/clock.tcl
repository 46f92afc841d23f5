# Bank clock tree

# Skew is bounded so that the tree does not spend it on timing; the bank's
# share of the hierarchy's 100 ps is kept well under half.
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
repair_clock_nets
