# Tree builder options
# Bound the skew of the tree: unbounded, the builder spends skew on setup, and hold repair then
# pays for it with thousands of buffers on the shift queues.
lappend ::cts_args -max_skew $::clock_max_skew

# Aim the leaves at the flow's leaf slew at the slow corner, in place of the libraries' pace.
lappend ::cts_args -max_slew $::clock_leaf_slew
