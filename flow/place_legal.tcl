# Second setup round on the legal placement, where the first round's
# buffers now stand
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(VSE_PLACE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] check_place.tcl]
