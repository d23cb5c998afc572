read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD)/eco_routed.def
write_db $::env(BUILD)/eco_routed.odb
