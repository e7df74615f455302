# leaf trees of the clock stage, on the nets that flow/cts.tcl lists in tree_nets
# -max_skew bounds the skew that the tree builder would otherwise spend on timing, and
# -apply_ndr none leaves the rules to the hand-built trunk.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
