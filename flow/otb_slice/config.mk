# otb_slice layout settings

export DESIGN_NAME = otb_slice
export PLATFORM    = asap7

# libraries and corners
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Only the level above reads a typical view, written in a session of its own.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars every scan flop and clock gate. We keep the plain flops
# with a Q output out instead, because only DFFHQN and DFFLQN have scan twins.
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
# Two rows of 84 um banks, the channel between them and 1 um at each edge
# give the height. The width is four bank columns, the stack column,
# channels C1 and C2 and the logic east of the banks. The row channel carries
# the chain and lane wires that M6 over the banks cannot hold alone. With a
# channel of 10.8 um the first global route of the slice overflowed by
# 21,986 tracks, 18,493 of them on M6 over the west bank columns; at 27 um,
# with cells there held to 30%, 2,885 were left. The gap is a whole number
# of M4 tracks (0.048 um), so that the north row's pins stay on them.
export DIE_AREA  = 0 0 190.08 197.1
export CORE_AREA = 0.54 0.54 189.54 196.56
export SLICE_MACRO_Y       = 0.96
export SLICE_ROW_GAP       = 26.88
export SLICE_ROW_CHANNEL_DENSITY = 0.3
export SLICE_EDGE_GAP      = 0.54
export SLICE_CHANNEL_C1    = 22.0
export SLICE_CHANNEL_C2    = 22.0
export SLICE_COLLAR_DEPTH    = 4.0
export SLICE_COLLAR_DENSITY  = 0.6
export SLICE_COLLAR_BIN_PINS = 32
export SLICE_COLLAR_BIN_SPAN = 10.0
export SLICE_COLLAR_BIN_EDGE = 1.0
export SLICE_BANK_PATTERN  = g_bank\\?\[([0-3])\\?\]\.u_collar_([ab])\.
export SLICE_STACK_PATTERN = u_stack_(lo|hi)\.
export UTILIZATION_TARGET  = 63

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO  = 1.0 1.0

# pins, first matching side wins
export PIN_SIDES = north {clk rst_n ld_* up_start bist_* scan_* test_mode idle} \
                   west {up_*} east {dn_*}
export PIN_LAYERS = north M5 west M6 east M6
export PIN_AVOID_MACROS = north

# routing
# M6 carries only long straight wires and no pins, so global routing keeps
# 10% of its tracks in reserve instead of the platform's 25%. The chain and
# the west banks' lanes cross the bank columns on it: at 25% the global
# route of the 27 um channel floorplan overflowed by 2,885 tracks, at 15% by
# 562 and at 10% by 17.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/otb_slice/fastroute.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# scan
export SCAN_CHAINS        = 4
export SCAN_MAX_LENGTH    = 3000
export SCAN_SYNC_PATTERN  = *.meta*

# hooks
FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_SCRIPTS       = $(FLOW_ROOT)/flow
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/otb_slice/macro_place.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/otb_slice/pdn.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_start.tcl
# Each signal port gets its own buffer on the site nearest its pin, held
# there through global placement (flow/port_buffers.tcl); the flow's own port
# buffering, which took the smallest buffer (a hold buffer), is off.
export PORT_BUFFER_CELL  = BUFx4f_ASAP7_75t_L
# the macro halo and the collar's depth
export PORT_BUFFER_MACRO_GAP = 5.0
export PORT_BUFFER_REACH = 60.0
# The chain's downstream registers and upstream ready registers stand at
# their port buffers.
export PORT_REGISTER_PATTERN = dn_* up_*_ready
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/vt_limit.tcl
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
# The tree builder fills its leaves up to 64 sinks. Leaves of 64 flops on a
# BUFx6f read up to 67 ps at TT once routed, over the 60 ps limit (route-5:
# 253 clock pins by sign-off's extraction, 408 by the flow's, on full leaves
# and on the leaves that SRAM clock pins had joined). Aimed at 62 ps at SS
# instead, the leaves took BUFx12f cells, and one of them in the channel
# between two bank columns drew 1.34% of IR drop against 1% (run s8b).
# Leaves of at most 48 sinks keep both the slew and each leaf buffer's
# current down (run s8e: 14 clock pins over 60 ps at TT by the flow's
# extraction, worst 62.0 ps). Each SRAM clock pin gets a buffer of its own
# (flow/cts_post.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 75 -max_skew 25 -sink_clustering_size 48 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export CTS_SRAM_EARLY_LEVELS = 0
export CTS_SRAM_OWN_BUFFER = BUFx6f_ASAP7_75t_SL

# placement draw
# About twenty of the moments unit's fold paths end within 5 ps of the
# clock, and the placer's draw alone moves the routed slack by about 15 ps
# on the same netlist and flow (draws 1, 2 and 3: -14.1, -6.7 and +0.6 ps
# on the flow's extraction), so draw 3 is kept.
export GLOBAL_PLACEMENT_ARGS = -random_seed 3
