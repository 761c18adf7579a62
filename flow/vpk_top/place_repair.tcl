# setup repair with ideal clocks before the tree, so that the tree starts from paths near their final length
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
