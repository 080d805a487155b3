# 150 MHz speed grade: the compact derivative, with its clock gates and on its outline, closed at a 6.666 ns
# period. The compact derivative's settings stand in flow/compact.mk; only those that differ stand here.
include flow/compact.mk
BASE_SETTINGS = flow/compact.mk
BUILD = build/ring_hough_fast
SIGNOFF_CONFIG = signoff/ring_hough_fast.toml
SIGNOFF_NAME = ring_hough_fast
# the compact derivative's function with the speed grade's own patches (fast/)
DESIGN_JSON = build/ring_hough_fast/src/design.json
SOURCE_STAMP = build/ring_hough_fast/src.done
PLACED_IMAGE = doc/images/ring_hough_fast_placed.png
FINAL_IMAGE = doc/images/ring_hough_fast_final.png
COMMITTED_VIEWS = views/fast

# constraints at 150 MHz; scan shift and capture keep their 40 ns
export FUNC_SDC = constraints/ring_hough_fast_func.sdc
export FLOW_SDC = constraints/ring_hough_fast_flow.sdc
export MODE_SDCS = constraints/ring_hough_fast_func.sdc constraints/ring_hough_capture.sdc constraints/ring_hough_shift.sdc

# clock tree
# The SRAM reads limit the period: 5.39 ns of access at the slow corner leaves about 0.5 ns. Each macro's read
# port clock comes one leaf buffer earlier than its read registers'.
export CTS_MACRO_CLOCKS_UP = A_CLK

# routing
# The speed grade's registers and adders add 8% of cell area. The first global routes overflowed by 2 to 9 on
# Metal3 and Metal5 just below the north row, west of its middle gap, where the histogram banks' wires turn
# west out of the gap.
export ROUTE_MACRO_ROW_ADJUSTMENTS = Metal2 0.05 Metal3 0.2 Metal4 0 Metal5 0.05

# hand-off
export FILL_PREFIX = ring_hough_fast
