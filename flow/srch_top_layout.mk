# =============================================================================
# srch_top_layout.mk : Searcher top floorplan, scan, grid and placement
# =============================================================================

export SLICE_DIR           = build/srch_slice

# =============================================================================
# Floorplan
# =============================================================================
export ASPECT_RATIO        = 1.2
export DIE_MARGIN          = 20.0
export SLICE_GAP_MAX       = 40.0
export SLICE_ORIENT_SOUTH  = R0
export SLICE_ORIENT_NORTH  = MX
export MACRO_HALO          = 4.0
# from the west slices' last port to the Hadamard buffer
export MACRO_CHANNEL       = 30.0
export CORE_UTILIZATION_MAX = 70
export PIN_SIDES           = fe_* left axi_* right rpt_* right tap_* bottom scan_* bottom clk_* bottom rst_* bottom
export CENTRE_PINS         = clk_* rst_*
export CENTRE_SPAN         = 60.0
export TEST_SPAN           = 600.0
export SIGNAL_LAYERS       = Metal2 Metal3 Metal4 Metal5
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# =============================================================================
# Scan
# =============================================================================
export SCAN_CHAINS         = 16
export SCAN_BALANCE_PCT    = 5
export SCAN_ENABLE         = shift_sel
export SCAN_CLOCK_ROOTS    = g_group_clock* u_cfg_mux*
export SCAN_MAP            = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                             sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export LOCKUP_LATCH        = sg13g2_dllrq_1

# =============================================================================
# Power grid
# =============================================================================
# TopMetal1 straps share the slices' pitch and fall halfway between their
# stripes; both TopMetal layers are wider than the platform's 2.2 um.
# SLICE_TM1_OFFSET is the centre of the slice's first stripe (VSS) from its
# west edge, as in the slice abstract.
export RAIL_WIDTH          = 0.44
export TM1_WIDTH           = 6.0
export TM1_PITCH           = 75.6
export SLICE_TM1_OFFSET    = 18.88
export TM2_WIDTH           = 10.0
export TM2_PITCH           = 75.6
# The collector sides run the die's length side by side, so their gap keeps
# the TopMetal spacing of lines wider than 5 um (TM2.bR, 5.0 um).
export COLLECTOR_WIDTH     = 6.5
export COLLECTOR_SPACING   = 5.0
export TAP_LENGTH          = 20.0
export M5_WIDTH            = 2.2
export M5_PITCH            = 20.0

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY       = 0.63
export OR_SEED             = 1
export SETUP_MARGIN        = 0.1
export LAYER_ADJUST        = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# =============================================================================
# Pictures
# =============================================================================
export PICTURE_WIDTH       = 560
# the spine's cells are too small to draw at this width, so their density is shown
export PICTURE_HEAT_MAP    = Placement
