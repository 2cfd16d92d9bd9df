# ============================================================================
# settings.tcl : layout settings of every level, by stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set rtl_dir      [file normalize [file join [file dirname [info script]] .. rtl]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_64x256.lef]

# Liberty by corner; the SRAMs have a typical view only, which every
# corner reads.
foreach {corner tag} {slow SS typical TT fast FF} {
  set corner_libs($corner) {}
  foreach vt {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
      lappend corner_libs($corner) [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
    lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  lappend corner_libs($corner) \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeram7_64x256.lib
}

set site       asap7sc7p5t
set row_height 0.270

# Partition origins and sizes snap to 0.432 um, a whole number of sites
# (8) and of M5 tracks (9), so that a partition's pins stay on the top's
# M5 tracks wherever it is placed.
set block_grid 0.432

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts cells and macros over the core. The synthesized cell
# area is raised by the repair allowance before the engine's width and the
# front end's height are worked out. The front end's height is at most its
# core height here.
set utilization(psa_engine)       0.62
set utilization(psa_frontend)     0.64
set repair_allowance              1.15
set core_height(psa_engine)       243.0
set core_height(psa_frontend)     243.0

# Macro names, and the instance names that pick each bank
set bank_macro                    fakeram_256x128
set queue_macro                   fakeram7_64x256
set bank_pattern(0)               {bank\W*0(?![0-9])}
set bank_pattern(1)               {bank\W*1(?![0-9])}

# Rows stop this far from every macro edge.
set macro_halo                    2.0

# Gap between the pin edges of a mirrored pair, and between the two
# trace-queue macros.
set pin_channel                   12.0

# Top strip: spine, partitions, north strip; 4:1 outline
set spine_height                  20.0
set north_strip_height            5.0
set die_aspect                    4.0
set plain_channel                 10.0
set request_channel               12.0
set partition_order               {u_engine0 u_engine1 u_frontend u_engine2 u_engine3}

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

set pin_layer_vertical            M5
set pin_layer_horizontal          M4

# The clock pins sit on an M5 track, which starts this far from a block's
# origin.
set m5_track_offset               0.012
set min_routing_layer             M2
set max_routing_layer(psa_engine)   M6
set max_routing_layer(psa_frontend) M6
set max_routing_layer(psa_locator)  M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_cell                      TAPCELL_ASAP7_75t_R
set tap_distance                  25.0

set rail_width                    0.018
set m5_strap_width                0.120
set m5_strap_spacing              0.072
set m5_strap_pitch                2.7
set m6_strap_width                0.288
set m6_strap_spacing              0.096
set m6_strap_pitch                5.4
set m7_strap_width                0.544
set m7_strap_spacing              0.192
set m7_strap_pitch                10.8
set mesh_width                    1.6
set mesh_spacing                  1.0
set mesh_pitch                    10.8

# The kit's V6 and V7 want 45 nm between cuts and V8 57 nm, which the
# default via arrays break.
set cut_pitch_m6_m7               0.078
set cut_pitch_m7_m8               0.078
set cut_pitch_m8_m9               0.114

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set m8_resistance                 8.4e-3
set m9_resistance                 8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains as {scan_in bit, scan_out bit, clock port}
set scan_chains(psa_engine)       {{0 0 clk} {1 1 clk} {2 2 clk} {3 3 clk}}
set scan_chains(psa_frontend)     {{0 0 clk} {1 1 clk}}
set scan_chains(psa_locator)      {{18 18 clk} {19 19 clk} {20 20 reg_clk}}

# Plain flop to scan flop of the same drive; both have only QN.
set scan_swap {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
  DFFLQNx1_ASAP7_75t_R  SDFLx1_ASAP7_75t_R
  DFFLQNx2_ASAP7_75t_R  SDFLx2_ASAP7_75t_R
  DFFLQNx3_ASAP7_75t_R  SDFLx3_ASAP7_75t_R
}

# Chains zig-zag through bands of this depth along their stripes.
set scan_band_height              10.0
set scan_enable_fanout            16
set scan_enable_upper_fanout      8
set scan_enable_buffer            BUFx4f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density                 0.70
set max_fanout                    32

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group as {type master}, in the order the cells sit in their row. The
# group's tie cells drive every input; SETN alone is tied high, so that
# the reset flop is held in reset.
set spare_prefix                  spare_
set spare_group {
  flop        SDFHx1_ASAP7_75t_L
  flop_reset  DFFASRHQNx1_ASAP7_75t_L
  nand2       NAND2xp5_ASAP7_75t_L
  nor2        NOR2xp33_ASAP7_75t_L
  inv         INVx1_ASAP7_75t_L
  ao21        AO21x1_ASAP7_75t_L
  oa21        OA21x2_ASAP7_75t_L
  xor2        XOR2xp5_ASAP7_75t_L
  buf         BUFx2_ASAP7_75t_L
  tie_low     TIELOx1_ASAP7_75t_L
  tie_high    TIEHIx1_ASAP7_75t_L
}
set spare_high_pins               {SETN}

# Every register of the named logic must lie within spare_distance of a
# spare of each type, Manhattan, in the routed layout. Groups are placed
# to reach it within spare_reach of the first placement, which leaves
# room for the registers to move in the placement that follows. Most of
# the top's registers are held by the pins they serve and move little,
# and its 2% allows only about one group every 60 um of spine.
set spare_distance                40.0
set spare_reach(psa_engine)       20.0
set spare_reach(psa_frontend)     20.0
set spare_reach(psa_locator)      38.0
set spare_share_min               1.0
set spare_share_max               2.0

# Regular grid of groups as {first x, first y, x pitch, y pitch} in um.
# The top's grid runs along the middle of the spine and up the east
# column.
set spare_grid(psa_engine)        {18.0 18.0 36.0 36.0}
set spare_grid(psa_frontend)      {11.0 12.0 22.0 24.0}
set spare_grid(psa_locator)       {30.0 10.0 60.0 60.0}

# No group within this distance of an SRAM, a partition or the core's
# edge. The SRAMs' pin channels hold much of the banks' logic and keep
# 6 um of rows for groups; the top's channels between partitions and its
# north strip carry routing and port buffers and take none.
set spare_macro_keepout           3.0
set spare_block_keepout           6.0
set spare_edge_keepout            4.0

# Logic that a late change is likeliest to touch, as regular expressions
# on register names
set spare_logic(psa_engine)       {^u_control\. ^u_fill\. ^u_reader\. ^u_registers\.}
set spare_logic(psa_frontend)     {^u_control\. ^u_input\. ^u_registers\.}
set spare_logic(psa_locator)      {^u_dispatch\. ^u_requests\. ^u_register_port\.
                                   {^u_spine\w*\.(\w+\.)*\w*(valid|ready|full|pointer|credit|select|selected|write)_q}}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Placeholder constraints for a level whose SDC is not written yet: slow
# corner with 5% on-chip variation, in ps as the kit's Liberty.
set derate_late                   1.05
set derate_early                  0.95
set clock_uncertainty             21
set clock_period(clk)             714
set clock_period(reg_clk)         10000
set clock_wire_layer              M5
