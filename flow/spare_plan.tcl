# Spare cells of icefall_ndp: kinds, groups, clusters, grid and bounds
#
# Read by the flow, which places the spares, and by the spare check, which
# holds the routed design to this plan. The derivation of the kinds and counts
# is in the specification, section "Spare cells".

# Kinds: tag and library cell
set spare_kinds {
    inv1   INVx1_ASAP7_75t_R
    inv2   INVx2_ASAP7_75t_R
    buf2   BUFx2_ASAP7_75t_R
    buf4   BUFx4_ASAP7_75t_R
    hb1    HB1xp67_ASAP7_75t_R
    hb4    HB4xp67_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    oai21  OAI21x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
    ao21   AO21x1_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
    xor2   XOR2x2_ASAP7_75t_R
    xnor2  XNOR2x2_ASAP7_75t_R
    sdfh   SDFHx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_R
    tielo  TIELOx1_ASAP7_75t_R
}

# Input holders: each group's inputs are tied low by TIELO cells of their own,
# at most this many pins each. They are part of the group, not spares.
set spare_holder_master TIELOx1_ASAP7_75t_R
set spare_holder_pins 16

# Clusters: name, the registers they serve (name patterns), and counts of
# kinds. Groups are placed until every register of the cluster lies within
# the radius of a group centre; each group holds one of each kind, and the
# counts below come on top, shared out over the cluster's groups:
# - return: twice the new cells of the fix of review row S3 (NOR2 3, AO22 2,
#   AO21 1, AOI22 1, INV 1, on phy_clk), and a delay cell a group for the
#   hold repair after a patch
# - mirrors: the 25 hold buffers that ECO 1 put on the mirrors' shift paths
# - router: ECO 1's 52 cones synthesized on the spare kinds alone (497 cells)
#   and its 65 repair buffers, taken as 45 BUFx2 and 20 BUFx4
set spare_radius 20.0
set spare_clusters {
    return    {u_return_path.* u_result_read_fifo.*}
              {nor2 6 ao22 4 ao21 2 aoi22 2 inv1 2 hb1 10}
    command   {u_command_decoder.*}
              {}
    sequencer {u_sequencer.*}
              {}
    mirrors   {u_config_mirror.* u_status_mirror.*}
              {hb1 25}
    store     {u_result_buffer.*}
              {}
    router    {u_burst_router.* u_descriptor_fifo.*}
              {inv1 120 inv2 17 buf2 57 buf4 26 hb1 3 nand2 87 nor2 101 aoi21 11 oai21 14 oai22 8
               ao21 49 ao22 44 xor2 18 xnor2 7}
}

# Bounds in um from each register of a cluster to the nearest spare of each
# kind: registers in the free rows, and registers that placement put inside a
# keep-out. The second are the burst router's stream word registers in the
# channels of the south macro row and the band under it, whose nearest free
# rows lie above the row.
set spare_bound 25
set spare_bound_keepout 130

# Grid over the rest of the rows: one of each kind a group, on a lattice of
# this pitch in um, each point moved out of the keep-outs and dropped within
# half a pitch of another group; the bound holds from every point of the free
# rows to the nearest spare of each kind.
set spare_grid_pitch 30.0
set spare_grid_bound 40

# Keep-outs: a gap narrower than this between two macros, or between a macro
# and the core edge, is a channel (global route of release 1.3 overflowed
# there: the band under the south macro row and the channels between its
# macros)
set spare_channel_width 25.0

# Group centres keep this far (um) from every keep-out, so that a group's cells
# land outside it
set spare_centre_margin 4.0
