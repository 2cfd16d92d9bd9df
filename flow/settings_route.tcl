# ============================================================================
# settings_route.tcl : clock tree, routing and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, as the registers; sign-off holds clock-pin slew to 60 ps at
# the typical corner, which is about 75 ps at the slow one.
set clock_root_buffer             BUFx16f_ASAP7_75t_L
set clock_buffers                 {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew                20
set clock_max_sink_slew           55
set clock_cluster_size            20
set clock_cluster_diameter        40
set sram_clock_pin                clk

# Each SRAM's gate drives its clock pin alone; the wrapper's x1 gate gave
# that pin a slew of 290 ps. The gate may climb this many buffers up the
# tree to meet the registers beside the SRAM.
set sram_gate_cell                ICGx5_ASAP7_75t_L
set sram_gate_climb               4

# A gate still earlier than its registers by more than this (ps) takes a
# buffer ahead of it, up to this many.
set sram_gate_tolerance           10
set sram_gate_delays              3
set sram_gate_delay_cell          BUFx4_ASAP7_75t_L
set clock_routing_layers(psa_engine)   M4-M6
set clock_routing_layers(psa_frontend) M4-M6
set clock_routing_layers(psa_locator)  M4-M7

# Layers that the top's clock trunks keep through detailed routing and
# every ECO. The layer range above binds global routing alone: in run P9 the
# detailed router laid the west trunk net clknet_13_0_0 on M2 for 109 of its
# 149 um, 22 ps over the tree's estimate (run record P10, section 3.1).
set clock_trunk_layers(psa_locator)   M4-M7

# The top's routed tree is evened out on its extracted parasitics after
# detailed routing: the routing moves the top's branches by -15 to +11 ps
# against the placement estimate on which the tree was balanced (run record
# P11, section 3).
set clock_routed_balance(psa_locator) 1

# Repair aims past zero by these margins, in ps. Hold inside a block reads
# a few ps worse in flat timing than alone.
set setup_margin                  5
set hold_margin                   10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing capacity held back by layer, for the pins and vias of the
# lower layers.
set routing_adjustment            {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# Fillers of each threshold voltage, since a gap takes the implant of the
# cells beside it.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells                {DECAP* FILLER* TAPCELL*}

# Hold margin of the repair on the extracted routes, in ps
set eco_hold_margin               5

# Hold slack that each fill input of an engine keeps at the fast corner
# when the top takes out its hold delay cells, in ps: the margin of the
# hold repair before routing.
set fill_hold_margin              10

# Setup that the repair on the extracted routes keeps, in ps, and the
# slack below which it runs. Flat timing counts the top's port delays from
# the mean clock arrival of every register, about 5 to 8 ps before that of
# the top's own, and sign-off's extraction reads up to 10 ps slower than the
# layout's own. The top keeps enough for 10 ps in flat timing.
set eco_setup_margin(psa_engine)      15
set eco_setup_margin(psa_frontend)    15
set eco_setup_margin(psa_locator)     50
set eco_setup_floor(psa_engine)       0
set eco_setup_floor(psa_frontend)     0
set eco_setup_floor(psa_locator)      40

# ----------------------------------------------------------------------------
# Threshold-voltage recovery
# ----------------------------------------------------------------------------

# Setup and hold slack kept on every path through a cell that recovery
# moves to a higher threshold, in ps. Sign-off read the partitions 3 to
# 5 ps better than the layout in run P7, and hold inside a partition reads
# 4 to 6 ps worse in flat timing than alone. The top enters below its
# setup margin, so its worst paths keep their cells, and at 10 ps it ended
# within half a point of the same SLVT share. The top kept 20 ps while its
# layout counted the port delays from its own mean alone; its layout
# constraints now count them as flat timing does too, and 15 ps keeps its
# share under 20%.
set vt_setup_margin(psa_engine)       10
set vt_setup_margin(psa_frontend)     10
set vt_setup_margin(psa_locator)      15
set vt_hold_margin(psa_engine)        10
set vt_hold_margin(psa_frontend)      10
set vt_hold_margin(psa_locator)       10

# The top's cells on paths to or from its ports and partition pins may move
# too, where those paths keep this setup margin: twice the top's, for the
# few ps by which sign-off's extraction and flat timing can read such paths
# worse than the layout (run record P9, section 3). The partitions' port
# cells keep their masters.
set vt_port_margin(psa_locator)       30
