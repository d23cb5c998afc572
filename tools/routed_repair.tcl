repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)]
