# SPARE MIX
# Count of each type in a group, after the floorplan section of the specification. All are RVT.
set spare_mix {
    lane   {SDFHx1 2 AND2x2 20 OR2x2 16 NAND2x1 12 NOR2x1 12 INVx1 16 AOI21x1 6 OAI21x1 8 XOR2x1 2 XNOR2x1 2 BUFx2 2 HB1xp67 4}
    apb    {SDFHx1 2 AND2x2 14 OR2x2 6 NAND2x1 6 NOR2x1 8 INVx1 6 AOI21x1 4 OAI21x1 4 BUFx2 2 HB1xp67 2}
    sync   {SDFHx1 2 AND2x2 2 OR2x2 2 NAND2x1 4 NOR2x1 2 INVx1 2 AOI21x1 2 OAI21x1 4 XOR2x1 1 XNOR2x1 1 BUFx2 3 HB1xp67 2}
    vtx    {SDFHx1 2 AND2x2 4 OR2x2 4 NAND2x1 4 NOR2x1 4 INVx1 4 AOI21x1 2 OAI21x1 2 XOR2x1 2 XNOR2x1 2 BUFx2 2 HB1xp67 2}
    spread {NAND2x1 1 NOR2x1 1 INVx1 1 AOI21x1 1 OAI21x1 1 BUFx2 1}
}
set spare_flavour _ASAP7_75t_R
set spare_tie TIELOx1
set spare_tie_fanout 16

# GROUPS
# Group, kind of mix and clock of its flops
set spare_groups {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} { lappend spare_groups lane$lane lane core_clk }
lappend spare_groups {*}{
    apb apb apb_clk
    sync sync core_clk
    vtx_west vtx core_clk
    vtx_east vtx core_clk
}
# Group boxes in um, and the room kept between a box and every macro
set spare_box {20 12}
set spare_lane_box $::env(SPARE_LANE_BOX)
set spare_point_box {8 6}
set spare_macro_clearance 8.0
set spare_spread_pitch {36 34}
