# After the first global placement of the top: the slices' branch gates and
# their enable registers at the branch points, the revision field's tie
# pairs beside the read logic, then the spare cells and scan stitching as at
# every level (flow/common/place_gp_skip_io_post.tcl); the spares keep clear
# of the gates and pairs, which are fixed first
source flow/tbu/place_slice_gates.tcl
source flow/tbu/place_rev_ties.tcl
source flow/common/place_gp_skip_io_post.tcl
