set load_db $::env(LAYOUT_DB)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set functional_mode 1
set ::clock_tree_built 1
set sdc_file $::env(MODEL_SDC)
source flow/setup.tcl

# One corner a session, so that the model takes this corner's clock-to-output and no other's
read_spef -corner $corner $::env(BUILD)/$corner.spef
write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner \
    $::env(BUILD)/views/$::env(DESIGN_TOP)_$corner.lib
