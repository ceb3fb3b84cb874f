# The tree builder trades skew for data-path slack unless bounded, and the port registers must stay within 30 ps of
# the mean arrival.
set clock_tree_limits {-max_skew 30}
