# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_CORNER = slow_1p08V_125C
export TYP_CORNER = typ_1p20V_25C
export FAST_CORNER = fast_1p32V_m40C
export SRAM_FAST_CORNER = fast_1p32V_m55C
export PLACE_SITE = CoreSite
export ROW_HEIGHT = 3.78
export SITE_WIDTH = 0.48
export THREADS = 8

# macros
export PART_RAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP_RAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export PART_MASTER = dbf_part
export TOP_MASTER = dbf_top
export CNV_MASTER = cnv_block

# floorplan, partition
# the outline frozen at RTL freeze, where 62% starting utilization gave this height
export PART_WIDTH = 1510.08
export PART_HEIGHT = 880.74
export PART_CORE_MARGIN_X = 1.92
export PART_CORE_MARGIN_Y = 3.78
export CORE_UTILIZATION = 62
export PORT_WINDOW_MIN = 100
export PART_RAM_HALO_X = 4.8
export PART_RAM_HALO_Y = 7.56
# Synthesized standard cells a partition may have: 62% of the frozen outline's core less the three
# RAMs, the most that the floorplan can size at the starting utilization.
export PART_SYNTH_CELL_BUDGET = 526600

# floorplan, top
export TOP_CORE_MARGIN_X = 3.84
export TOP_CORE_MARGIN_Y = 3.78
export TOP_UTILIZATION = 62
export NOTCH_CHANNEL = 80

export NORTH_GAP = 40
export PART_GAP = 20

export MAX_CHANNEL = 40
export TOP_RAM_BAND = 75.6
export TOP_RAM_BACK_GAP = 7.56
export PART_HALO = 3.78
export CHANNEL_DENSITY = 25
export SUM_REGISTERS = u_beam_sum.*
export SUM_REGION_OFFSET = 400
export SUM_REGION_WIDTH = 300
export SUM_REGION_HEIGHT = 120.96
export MAX_L_AREA = 7.0

# routing layers
export PART_MIN_ROUTING_LAYER = Metal2
export PART_MAX_ROUTING_LAYER = Metal5
export TOP_MIN_ROUTING_LAYER = Metal2
export TOP_MAX_ROUTING_LAYER = TopMetal1
export PART_SUPPLY_LAYER = TopMetal1
export TOP_SUPPLY_LAYER = TopMetal2

# pins
export PIN_VER_LAYERS = Metal2 Metal4
export PIN_HOR_LAYERS = Metal3 Metal5
export PIN_LENGTH = 0.72

# power grid
export RAIL_WIDTH = 0.44
export PART_STRAP_WIDTH = 2.2
export PART_STRAP_PITCH = 75.6
# Each Metal5 strap of the partition's core is centred on the Metal5 track 1.68 um above a row
# edge, between two rails, so its offset is half the pitch plus 1.68 um.
export PART_METAL5_STRAP_WIDTH = 1.0
export PART_METAL5_STRAP_PITCH = 75.6
export PART_METAL5_STRAP_OFFSET = 39.48
export RAM_STRAP_WIDTH = 1.6
export RAM_STRAP_PITCH = 20.16
export TOP_STRAP_WIDTH = 4.0
export TOP_STRAP_PITCH = 75.6

# scan
export SCAN_PAIRS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_BUFFER = sg13g2_buf_2
export SYNC_FIRST_STAGE = *_sync.meta*
export PART_CHAINS = 4
export TOP_CHAINS = 4
export CHAIN_SPREAD = 4
export SCAN_EXCLUDE = u_clk_rst.beam_clk*
export LOCKUP_LATCH = sg13g2_dllrq_1
export LOCKUP_TIE = sg13g2_tiehi

# placement
export OCV_DERATE = 0.05
export PLACE_DENSITY = 0.70
export TOP_PLACE_DENSITY = 0.55
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_MARGIN = 0.05

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_MAX_SKEW = 0.15
export HOLD_MARGIN = 0.1
export TOP_HOLD_MARGIN = 0.05

# routing
# Hold repair on global-route estimates reads the top's long clock routes late and fixed 41
# endpoints with 231 buffers that the extracted layout did not need, so the top mends hold on the
# routed layout alone.
export PART_GRT_HOLD_REPAIR = 1
export TOP_GRT_HOLD_REPAIR = 0
export PART_ROUTED_HOLD_MARGIN = 0.02
export TOP_ROUTED_HOLD_MARGIN = 0.02
export PART_GRT_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
export TOP_GRT_ADJUSTMENTS = Metal2:0.5 Metal3:0.25 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ANTENNA_DIODE = sg13g2_antennanp
export ROUTE_ITERATIONS = 64
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CORNER_C_UNITS = slow:1.12 fast:0.88
export PART_CTS_BALANCE = clk_qtr:clk_bf:clk_qtr
export CTS_BALANCE_BUFFER = sg13g2_buf_4
export CTS_BALANCE_STEP = 0.08
export TOP_RAM_CLEARANCE = 40
export TOP_CTS_BALANCE = pclk:clk_bf:u_clk_rst.mux_pclk.u_cell/X
export TOP_CTS_TAP_MASTERS = dbf_part
export CTS_TAP_PINS = clk_bf clk_qtr
export CTS_TAP_OFFSET = 30
export CTS_TAP_SPACING = 12
export CNV_FENCE_MARGIN = 20
export PORT_BUFFER = sg13g2_buf_4
export NOTCH_POCKET = 0.24
export SCAN_OUT_GATE = sg13g2_and2_1
export ANTENNA_MARGIN = 20
export PART_SHIFT_HOLD_MARGIN = 0.0
export TOP_SHIFT_HOLD_MARGIN = 0.05
export TOP_SHIFT_ECO_HOLD_MARGIN = 0.05
export FORWARDED_CLOCKS = beam_clk cnv_clk
export FORWARDED_OFFSET = 20
export PART_SHIFT_INPUT_MARGIN = 0.05
# The top's tester inputs get 1 ns of hold credit at the tree stage, which leaves them to the
# routed repair: on placement estimates that stage gave 134 converter inputs chains of delay cells
# that the extracted wires did not need.
export TOP_SHIFT_INPUT_MARGIN = -1.0
export TOP_SHIFT_ECO_INPUT_MARGIN = 0.05
export TOP_SHIFT_ECO_CONVERTER_PORTS = cnv_data* cnv_valid
export TOP_SHIFT_ECO_CONVERTER_MARGIN = 0.08
export TOP_MAX_TRANSITION = 1.5

# spares: the reach of 150 um less 10 um for the targets' spacing, and a grid whose diamonds
# leave room for the group's own width
export SPARE_REACH = 140
export SPARE_RADIUS = 115
