# Bound the skew of the tree. Without a bound the tree builder spends skew
# on the data paths, and the port registers drift from the mean arrival.
lappend ::clock_tree_options -max_skew 25
