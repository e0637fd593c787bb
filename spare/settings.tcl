# Spare cells of revision B, read over the grade's settings

# staggered grid over the standard-cell area, um
set spare_row_pitch 21.0
set spare_column_pitch 42.0
set spare_row_shift 21.0
set spare_grid_offset 10.5
# A grid point inside an SRAM row goes to the row's nearest edge if that lies within this distance, so that the
# cells along the edge keep a group close by. Otherwise it is dropped.
set spare_edge_reach 21.0
# Two points closer than this, after moving, are one group.
set spare_merge_distance 15.0
# A cell farther than this from every grid point gets a group at its place: the rule's 35 um less about 7 um from a
# group's point to its farthest member.
set spare_cover_distance 28.0

# groups: kind and master, every master LVT
set spare_group_cells {
    inv1 INVx1_ASAP7_75t_L
    inv2 INVx1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2a NAND2x1_ASAP7_75t_L
    nand2b NAND2x1_ASAP7_75t_L
    nor2a NOR2x1_ASAP7_75t_L
    nor2b NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    flop2 SDFHx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}
set spare_channel_cells {
    buf1 BUFx2_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    inv2 INVx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}
# channel groups at these fractions of the SRAM row's height
set spare_channel_heights {0.25 0.75}

# A spare flop takes the clock of the registers within the first distance (um) of it, and an ungated leaf of that
# clock within the second, the nearest leaf otherwise. A leaf takes one spare flop at most.
set spare_clock_reach 10.0
set spare_ungated_reach 20.0
