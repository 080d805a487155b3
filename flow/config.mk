export DESIGN_NAME = ring_hough
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# views
export MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_CORNER = slow_1p08V_125C
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(SLOW_CORNER).lib)

# constraints
export FUNC_SDC = constraints/ring_hough_func.sdc
export FLOW_SDC = constraints/ring_hough_flow.sdc
export MODE_SDCS = constraints/ring_hough_func.sdc constraints/ring_hough_capture.sdc constraints/ring_hough_shift.sdc
export SDC_DIR = /opt/signoff

# synthesis
# scan flops, latches and the clock-gate cells are kept out; the gates are instantiated in the RTL
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# gate cell for gates inferred on registers with an enable; empty: none
export SYNTH_CLOCK_GATE =
export SYNTH_CLOCK_GATE_MIN_BITS = 0
export SYNTH_CLOCK_GATE_MAX_BITS = 0
export SYNTH_CLOCK_GATE_EXCEPT =
# inputs whose path exceptions synthesis leaves out
export SYNTH_UNTIMED_EXCEPTIONS =

# floorplan
export CORE_UTILIZATION = 53
export DIE_ASPECT = 1.3
# die width and height in um, where an outline is kept; empty: sized by CORE_UTILIZATION and DIE_ASPECT
export DIE_SIZE =
export CORE_MARGIN = 7.56
export PLACE_SITE = CoreSite
export MACRO_CHANNEL = 60
export MACRO_PAIR_SPACING = 40
export MACRO_HALO = 4
export CHANNEL_MOUTH = 20
# macro rows, west to east, and the pairs of the middle band as group, west edge and bottom over the core's
# lower left corner in um
export NORTH_ROW = histogram
export SOUTH_ROW = replay accumulator
export SOUTH_ROW_EAST_CLEARANCE = 0.48
export MIDDLE_PAIRS =
# chains whose scan pins stand in each gap of the south row
export SOUTH_GAP_SCAN_CHAINS = 2
export LOCUS_TABLE_INSET = 120
export LOCUS_TABLE_GAP = 40
export IO_PIN_SPACING = 2.4
export IO_HOR_LAYER = Metal3
export IO_VER_LAYER = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan
export SCAN_CHAINS = 8

# power grid
export SUPPLY_FEEDS_NORTH = VDD VSS VDD VSS VDD
export SUPPLY_FEEDS_SOUTH = VSS VDD VSS VDD VSS

# TopMetal2 corridor over each feed position, in um: one strap of each rail up to 12.5 um wide side by side at
# the 5 um space for wide TopMetal2 lines, and that space again to the fill on either side
export TOPMETAL2_CORRIDOR_WIDTH = 40
# fill cells are named after the layout, so that two layouts of the block can stand in one library
export FILL_PREFIX = $(DESIGN_NAME)
# metal layers filled whole rather than with squares
export FILL_SOLID_LAYERS =
# keep-out of solid fill from drawn shapes, in um
export FILL_SOLID_KEEP_OUT = 0.43
# Square fill keeps 0.43 um from drawn shapes, and wider on the layers named here (layer and um), as far as the
# kit's density rules leave room. At 0.8 um on Metal2 and Metal3 and at 1.6 um on Metal4, the kit's deck found
# 800 um windows under the 25% minimum.
export FILL_SQUARE_KEEP_OUT = Metal2 0.6 Metal3 0.6 Metal4 1.3 Metal5 1.3

# placement
export PLACE_DENSITY = 0.62
# instance name and box (west, south, east, north in um over the core's lower left corner) of each placement guide
export PLACEMENT_GUIDES =
export GPL_TIMING_DRIVEN = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*

# routing
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_MACRO_ROW_ADJUSTMENTS = Metal2 0.05 Metal3 0.3 Metal4 0 Metal5 0.1
export ROUTE_ROW_MARGIN = 50
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export ROUTE_THREADS = 8
export ROUTE_SETUP_MARGIN = 0.1
export ROUTE_REPAIR_PASSES = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# static drop
export SUPPLY_VOLTAGE = 1.2
export IR_DROP_POWER_SCALE = 1.25
export IR_DROP_LIMIT = 2.0
# the workload's power comes from sign-off's power run; until then this is the routed design's vectorless figure at default activity
export WORKLOAD_POWER_MW ?= 150

# scan stitching and the scan enable and reset trees
export SCAN_BAND = 30
export SYNCHRONIZERS = u_reset_sync u_bist_sync
export SCAN_PORT_BUFFER = sg13g2_buf_2
export DISTRIBUTION_FANOUT = 8
export DISTRIBUTION_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Spare cells: a change uses whole groups, so groups stand at a pitch at which every cell keeps a complete
# unused group within reach after any one group is used.
export SPARE_PITCH = 130
export SPARE_REACH = 150
export SPARE_TARGET = 100
# A change drives routes round the macros from spare gates, up to 300 um, which single-strength gates took
# 0.6 to 1.2 ns to charge. The groups' gates are of double strength, and their inverter of fourfold.
export SPARE_MASTERS = nand sg13g2_nand2_2 nor sg13g2_nor2_2 inv sg13g2_inv_4 mux sg13g2_mux2_2
# The metal-only change taps each histogram bank's valid for two vote conditions and the output buffer's select
# of bit 63 twice, and there took every spare mux within the tap length. A group stands beside each of those
# registers as well.
export SPARE_BESIDE = u_center.g_bank*.u_bank.add_valid* u_axis.u_output.cand_data?63?*
# Taps of the change over the 150 um budget that stand as listed misses; any other fails the plan. Bank 3's
# channel is closed at its east end, and the groups in reach of its take are needed to keep every cell a
# complete unused group, so the nearest free inverter is 155.9 um along the route. A layout with groups beside
# the axis banks' take registers as well left 767 router violations in its routed repair.
export ECO_LISTED_TAPS = u_axis.g_bank[3].take

# clock tree and repair at both corners
export FAST_CORNER = fast_1p32V_m40C
export FAST_SRAM_CORNER = fast_1p32V_m55C
export TYP_CORNER = typ_1p20V_25C
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(FAST_SRAM_CORNER).lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib \
                       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(TYP_CORNER).lib)
export REPAIR_CORNERS = slow fast
export CTS_CLUSTER_SIZE = 8
# Leaves span 100 um at most, less than the height of any macro (118 um), so that no leaf drives registers on
# both sides of one. Leaves of up to 200 um had put the derivative's locus-table read-data registers below the
# table and their buffer above it, on a route of 996 um round the table's end (typical slew 148 ps).
export CTS_CLUSTER_DIAMETER = 100
# The builder puts a repeater on its upper branches every CTS_BUF_DISTANCE. At 300 um the block's tree had 18
# levels and reached its latest registers 3.02 ns after the clock pin at the slow corner, over the insertion
# limit. At 600 um it has 10 levels.
export CTS_BUF_DISTANCE = 600
# The builder's skew lies about 0.38 ns under the extracted one, mostly from branches that cross a macro row
# and route two to three times their straight length. On the derivative, built to 0.3 ns the extracted skew
# came out at 0.597 ns, and to 0.15 ns at 0.488 ns.
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SINK_SLEW = 0.22
# A strong root buffer: with the tree builder's own pick, the 221 spare flops among the sinks gave a tree 0.5 ns
# later.
export CTS_ROOT_BUFFER = sg13g2_buf_16
# cells of the tree; empty leaves the pick to the tree builder
export CTS_CELLS =
# copies of a clock gate for registers of it that lie apart
# macro clock pins taken one buffer up the tree (none)
export CTS_MACRO_CLOCKS_UP =
export CTS_CLONE_GATES = 0

# The routes round the macro rows are longer than the tree's estimates: tree buffers are sized up on the global
# routes to this output slew at the slow corner, and the tree keeps to the two upper signal layers.
export CLOCK_ROUTED_SLEW = 0.14
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
# The tree's wires keep to Metal4 and Metal5 and are estimated with those layers' values. The platform's clock
# wire values have four times their resistance, so the builder saw short direct branches about 0.2 ns later than
# extraction does.
export CLOCK_WIRE_LAYERS = Metal4 Metal5
export HOLD_MARGIN = 0.03
export SRAM_HOLD_MARGIN = 0.1
export CLOCK_INSERTION_LIMIT = 3.0
export CLOCK_SKEW_LIMIT = 0.6
export CLOCK_SLEW_LIMIT = 0.150

# repair on the extracted routes
# the rules' nominal capacitance, scaled at each corner as sign-off takes it
export SLOW_CAP_SCALE = 1.12
export FAST_CAP_SCALE = 0.88
# The repair on the routed design sees the metal fill: the routed layout is streamed and filled as the hand-off
# GDS is, and each fill piece is extracted as floating metal beside the wires. The fill took 0.18 ns of setup on
# average from the 1,000 worst endpoints of the changed layout of release 1.2.1, which was repaired without it.
export ECO_FILL_PARASITICS = 1
export ECO_SETUP_MARGIN = 0.3
# The flow's constraints leave scan_en free, and the scan-in paths then take the shift arcs of the first flops.
# In functional mode, where scan_en is held low, the same paths read 0.044 ns less hold slack at the fast
# corner, so the routed repair keeps a wider hold margin than the earlier stages.
export ECO_HOLD_MARGIN = 0.1
export ECO_REPAIR_PASSES = 10
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_PIN_BUFFER = sg13g2_buf_4

# decap
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE = 0.6
