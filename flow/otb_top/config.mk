# otb_top layout settings

export DESIGN_NAME = otb_top
export PLATFORM    = asap7

# libraries and corners
# SLICE_VIEWS holds the placed slice's LEF and one Liberty view a corner.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/otb_slice.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/otb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/otb_slice_fast.lib
# the routed slice's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds

# The platform's thin (xp) cells are barred by name, all but the hold
# buffers HB1xp67 to HB4xp67, whose delay per area serves hold repair at the
# SRAM inputs and ports.
override export DONT_USE_CELLS = *x1p*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL* \
  A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* \
  AOI21xp33_ASAP7* AOI21xp5_ASAP7* AOI221xp5_ASAP7* AOI222xp33_ASAP7* \
  AOI22xp33_ASAP7* AOI22xp5_ASAP7* AOI311xp33_ASAP7* AOI31xp33_ASAP7* \
  AOI31xp67_ASAP7* AOI321xp33_ASAP7* AOI322xp5_ASAP7* AOI32xp33_ASAP7* \
  AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI333xp33_ASAP7* AOI33xp33_ASAP7* \
  HAxp5_ASAP7* INVxp33_ASAP7* INVxp67_ASAP7* MAJIxp5_ASAP7* \
  NAND2xp33_ASAP7* NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* \
  NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* NOR2xp33_ASAP7* \
  NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* \
  NOR5xp2_ASAP7* O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* OAI211xp5_ASAP7* \
  OAI21xp33_ASAP7* OAI21xp5_ASAP7* OAI221xp5_ASAP7* OAI222xp33_ASAP7* \
  OAI22xp33_ASAP7* OAI22xp5_ASAP7* OAI311xp33_ASAP7* OAI31xp33_ASAP7* \
  OAI31xp67_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7* OAI32xp33_ASAP7* \
  OAI331xp33_ASAP7* OAI332xp33_ASAP7* OAI333xp33_ASAP7* OAI33xp33_ASAP7* \
  XNOR2xp5_ASAP7* XOR2xp5_ASAP7*

# floorplan
# Eight slices in one row on one pitch, all R0, with the merge chain running
# west to east through them. The east end holds the final merge, the node FP
# unit and the output ports, the west end APB, BIST and the scan ports, and
# the north band the input port and dispatch at the centre with the
# distribution stages. All offsets are multiples of 0.432 um across and
# 8.64 um up, so that the slices' sites and pin tracks fall on the top's. The
# outline is derived in the plan, section Floorplan: 30.24 um of west end,
# eight slices of 190.08 um with seven channels of 8.64 um, and 133.92 um of
# east end make 1,745.28 um, and 8.64 um of south band, the slice's 197.1 um
# and 12.42 um of north band make 218.16 um (8.0:1, 380,750 um2).
export DIE_AREA  = 0 0 1745.28 218.16
export CORE_AREA = 0.54 0.54 1744.74 217.62
export TOP_SLICE_X       = 30.24
export TOP_SLICE_Y       = 8.64
export TOP_SLICE_PITCH   = 198.72
export TOP_SLICE_PATTERN = u_slice_([0-9]+)
export UTILIZATION_TARGET = 63

# The row halo across is over half a channel, so the channels between slices
# keep no rows: they carry the chain wires from slice to slice and the
# clock and broadcast drops, and the bands hold the top's logic.
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO  = 1.0 1.0

# pins
export PIN_SIDES = north {clk in_*} south {out_*} \
                   west {pclk presetn rst_n apb_* test_mode scan_*}
export PIN_LAYERS = north M5 south M5 west M6
# The output ports lie under the east end, which starts at 1,611.36 um.
export PIN_SPANS = north {790.0 852.0} south {1616.0 1740.0} west {18.0 195.0}

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# scan
export SCAN_CHAINS       = 32
export SCAN_MAX_LENGTH   = 3000
export SCAN_SYNC_PATTERN = *.meta*
export SCAN_BLOCK_CHAINS = 4
# Each chain ends on one of the westmost flops, near the scan_out ports.
export SCAN_TAILS_WEST   = 1

# hooks
FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_SCRIPTS        = $(FLOW_ROOT)/flow
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/otb_top/macro_place.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/otb_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_start.tcl
# Each signal port gets its own buffer on the site nearest its pin, held
# there through global placement (flow/port_buffers.tcl); the flow's own port
# buffering, which took the smallest buffer (a hold buffer), is off.
export PORT_BUFFER_CELL  = BUFx4f_ASAP7_75t_L
# the macro halo and the collar's depth
export PORT_BUFFER_MACRO_GAP = 5.0
export PORT_BUFFER_REACH = 60.0
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/vt_limit.tcl
# After global routing the port registers' clock arrivals are evened out on
# the global routes (flow/otb_top/port_balance.tcl): at most 20 ps after
# their mean at SS, in up to eight rounds.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/otb_top/port_balance.tcl
export PORT_BALANCE_TARGET = 20
export PORT_BALANCE_ROUNDS = 8
# SLVT cells at most a quarter of the standard cells (specification), with
# one point in hand for the cells that later repairs add
export SLVT_SHARE_LIMIT = 24
# After routing, the threshold ECO (flow/vt_eco.tcl) lowers the cells of the
# failing setup paths to SLVT within that limit: rounds, and failing
# endpoints taken a round.
export VT_ECO_ROUNDS = 8
export VT_ECO_PATHS  = 300
# Slew ECO after the routed repair (flow/routed_eco.tcl): clock leaves whose
# typical-corner slew is estimated over 58 ps (sign-off's limit 60) are
# split; nets of at least 8 loads, over 100 um of wire and a slow-corner
# load slew over 224 ps (0.7 of the 320 ps limit) get a buffer at their
# loads.
export ROUTED_ECO_CLOCK_SLEW  = 58
export ROUTED_ECO_NET_LOADS   = 8
export ROUTED_ECO_NET_LENGTH  = 100
export ROUTED_ECO_NET_SLEW    = 224
# The shift-mode hold round lowers the APB inputs' minimum delay by 20 ps:
# the flow's reference register for port budgets is chosen over both
# corners, sign-off's at the fast corner alone (route-6: an APB input's hold
# in shift read +11.2 ps in the flow and -4.1 ps at sign-off). In functional
# mode these inputs have the APB clock's 5 ns budget, so hold buffers there
# cost no setup.
export SHIFT_INPUT_HOLD_MARGIN = 20
export SHIFT_INPUT_HOLD_PORTS  = apb_*
# On an extraction like sign-off's, the routed top's one failing path (from
# the dispatch's overflow register, 340 um west of the dispatch) read
# -1.7 ps where the flow's read +0.1 ps (run t8e): the ECO aims 5 ps higher.
export VT_ECO_SETUP_MARGIN = 5
# and keeps hold above the routed repair's hold margin
export VT_ECO_HOLD_MARGIN = $(ROUTED_REPAIR_HOLD_MARGIN)
export PIPE_PLACE_TCL = $(FLOW_SCRIPTS)/otb_top/pipe_place.tcl
# Before the final report: the supply mesh's layer resistance
# (flow/otb_top/final_rc.tcl), then the port ECO on the routed top
# (flow/otb_top/port_early.tcl): a port register more than 20 ps before
# the mean at SS moves to the leaf of the nearest port register within
# 20 ps of it, if that register lies within 10 um.
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/tools/final_otb_top.tcl
export PORT_ECO_EARLY = 20
export PORT_ECO_REACH = 10

# placement
export PLACE_DENSITY  = 0.70
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Sign-off's extracted wires read slews up to 13% above the placement
# estimate, so repairs keep a fifth of the limit in hand.
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
# The specification's clock-pin slew is 60 ps at typical; the tree is built
# at the slow corner, where the same tree reads about a third slower. Ports
# are timed from the mean arrival, and the registers on port paths must stay
# within 30 ps of it, so the skew is bounded below that.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers: left to choose, the tree builder took
# RVT ones in one run, and the latency grew from 255 to 430 ps, which the
# derates turn into 40 ps more of hold at every port.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 75 -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export CTS_SRAM_EARLY_LEVELS = 0
# The slices' clock pins are held within 10 ps of one another, because the
# chain between neighbours is timed across two of them.
export CTS_BLOCK_BUFFER    = BUFx4_ASAP7_75t_SL
export CTS_BLOCK_CLOCK_PIN = clk
export CTS_BLOCK_SKEW      = 10
# After the tree the repair may choose thresholds freely, and the share is
# then trimmed back as at placement (flow/cts_post.tcl).
export CTS_VT_TRIM = 1
