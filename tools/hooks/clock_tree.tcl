# ------------------------------------------------------------------------
# clock_tree.tcl
# Skew bound of the router's tree builder
# ------------------------------------------------------------------------

# Without a bound the tree builder spends skew on data paths
lappend tree_options -max_skew $clock_tree(max_skew)
