# Compact derivative: the handed-off function, the frozen RTL with the saturation-flag change, laid out anew
# for 65% starting utilization. Only the settings that differ from the released layout stand here.
BUILD = build/ring_hough_compact
SIGNOFF_CONFIG = signoff/ring_hough_compact.toml
SIGNOFF_NAME = ring_hough_compact
DESIGN_JSON = build/ring_hough_eco/src/design.json
SOURCE_STAMP = build/ring_hough_eco/src.done
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
PLACED_IMAGE = doc/images/ring_hough_compact_placed.png
FINAL_IMAGE = doc/images/ring_hough_compact_final.png
COMMITTED_VIEWS = views/compact
# sign-off also proves the layout's netlist and holds its committed views
VARIANT_CHECKS = equivalence
VARIANT_VIEWS = views
# the outline's ceiling, held by the floorplan check
FLOORPLAN_CHECK_OPTIONS = --max-die-area 2.87e6

# synthesis
# Registers with an enable get clock gates with a test enable, which scan insertion puts on scan_en. Left
# ungated: the skid registers at both ports, the configuration and memory test registers, whose own gates stay
# shut on the workload, and the groups whose gate would cost more than it saves by the workload's activity.
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1
export SYNTH_CLOCK_GATE_MIN_BITS = 8
export SYNTH_CLOCK_GATE_MAX_BITS = 32
export SYNTH_CLOCK_GATE_EXCEPT = u_center.u_skid.* u_axis.u_output.spare_* u_axis.u_output.cand_* \
  u_center.u_config.* u_mbist.* u_center.u_lanes.read_* u_center.u_lanes.data_* u_center.u_lanes.step \
  u_center.u_scatter.merged_* u_center.u_peak_finder.candidate_* u_center.u_peak_finder.window_word
# The reset input's maximum delay, which bounds the scan capture path through the reset bypass, reads to
# synthesis as an untimed clear on every register and keeps every enable off the gates. Synthesis times the
# reset input at the full period, and the layout holds the maximum delay.
export SYNTH_UNTIMED_EXCEPTIONS = rst_n

# floorplan
export CORE_UTILIZATION = 65
# The outline of release 1.3, sized at 65%. Without the enables' selects that the clock gates replace, the
# netlist would size a die 4% smaller.
export DIE_SIZE = 1926.72 1481.76
# The accumulator pairs stand clear of the east core edge, so that A2/A3's channel opens at both ends, and
# the replay pair, which no longer fits the south row, stands in the south half of the middle band.
export SOUTH_ROW = accumulator
export SOUTH_ROW_EAST_CLEARANCE = 40
export MIDDLE_PAIRS = replay 568 437
export SOUTH_GAP_SCAN_CHAINS = 0

# placement
# The middle band holds its cells at about 47%. Targets of 0.56, 0.62 and 0.70 all routed without overflow;
# 0.62 left the most setup slack at global route (+0.79 ns, against +0.51 and +0.76 ns).
export PLACE_DENSITY = 0.62
# The memory test controller's registers stand in the south row's free west part, beside the test pins, as the
# plan has it; left free, the placer spread them from x = 553 to 1,409 um and y = 363 to 1,293 um.
export PLACEMENT_GUIDES = u_mbist 0 0 400 320

# spare cells
# The derivative carries the change in its RTL, so its groups stand on the grid alone.
export SPARE_BESIDE =
export SPARE_MASTERS =

# clock tree
# The block's repeater distance. The clock gates' branches are balanced against the ungated registers, and at
# 300 um the tree reached its registers 2.3 to 2.7 ns after the clock pin, with 0.43 to 0.55 ns of skew.
export CTS_BUF_DISTANCE = 600
# A clock gate whose registers span more than a leaf gets a copy for each part, since the tree builder's own
# copying made none: 53 of 565 gates had registers up to 799 um apart.
export CTS_CLONE_GATES = 1
# Left to its own pick, the tree builder kept to buffers here, which by its own estimate add 21% to the
# latency. The accumulator channels, the sinks farthest from the clock pin, then came 18 ps over the insertion
# limit and 36 ps over the skew limit at the slow corner. Inverters may stand in the tree, as they do in the
# released one.
export CTS_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                   sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
# The routed repair sees the fill, as the block's does. Repaired without it, the gated layout came out of the
# repair with +0.004 ns at the slow corner on the argmax's compare chain, whose launching registers drive
# 0.27 pF across 460 um. The derivative keeps the earlier stages' hold margin.
export ECO_HOLD_MARGIN = 0.03
# Sign-off's extraction read 307.7 fF on a net that the routed repair, with a margin of 10%, had left under the
# 300 fF limit.
export ECO_CAP_MARGIN = 20

# routing
# Vertical wires from the denser middle band turn at the band's edge under the north row's middle pairs, where
# a Metal4 cut that the rows don't have overflowed (113 at the first global route). The band keeps all of
# Metal4, as the rows do.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0 Metal5 0.15

# hand-off
export FILL_PREFIX = ring_hough_compact
# The macros cover 36% of this die, where no fill may go on Metal1 to Metal4, and the cell area between them
# is more crowded. Square fill left Metal2 at 32.8% and Metal3 at 34.7% of the die, under the kit's 35%
# global minimum, so these two layers are filled whole (45.4% and 45.9%).
export FILL_SOLID_LAYERS = Metal2 Metal3
# Solid fill 0.43 um from the wires took 0.26 ns of setup slack from release 1.2's slowest path. At 0.8 um its
# couplings to the wires beside it fall from 31.6 to 8.8 pF, and Metal2 still covers 38.8% of the die.
export FILL_SOLID_KEEP_OUT = 0.8
# the squares of Metal4 and Metal5 keep 0.43 um, as released
export FILL_SQUARE_KEEP_OUT =
