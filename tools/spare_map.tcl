lassign $argv cone mapped

# LIBRARIES
# The slow-corner RVT cells, with every type but the spares' marked don't-use
foreach file $env(SPARE_MAP_LIBS) { read_liberty $file }
set_dont_use *
unset_dont_use $env(SPARE_GATES)

# CONE
read_verilog $cone
link_design eco_cone
synthesize -goal area
write_verilog -noattr $mapped
