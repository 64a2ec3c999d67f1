# wfbp_top clock tree

# Route the tree on M5 to M7 at double width and spacing
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064 M7 0.064} -width {M5 0.048 M6 0.064 M7 0.064}

# Build one tree to the eight partition clock pins and the strips' registers
# The partitions' insertion delay comes from their timing views, so the builder balances the top's registers
# against it.
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $tech(clock_root) -sink_clustering_enable \
    -balance_levels -apply_ndr none

# Assign the double rule to every clock net
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr clock_double -net [$net getName] }
}
