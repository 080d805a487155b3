include = "signoff/ring_hough.limits.toml"
name = "ring_hough-$variant"
design = "build/ring_hough_eco/src/design.json"

[vars]
variant = "eco"

[files]
synth = "build/ring_hough_eco/synth/ring_hough.v"
def = "build/ring_hough_eco/eco/ring_hough.def"
gds = "build/ring_hough_eco/final/ring_hough.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a mux-scan flop after the floorplan, and the chains are stitched by placement"

[[coverage.exclude]]
module = "rh_axis_stage"
text = ["default: begin"]
reason = "the state register holds only the six encoded states, so the default arm of the full case is never taken"

[[coverage.exclude]]
module = "rh_config"
text = ["end else if (write) begin"]
reason = "the staging clock runs only for a configuration write or a flush with the table valid, so an edge with neither comes only from the gate's test enable on scan_en, which functional mode holds low"

[[coverage.exclude]]
module = "rh_mbist"
text = ["if (start) begin"]
reason = "the controller's clock runs only from start to the end of the test, so an idle edge without start comes only from the gate's test enable on scan_en, which functional mode holds low"

[[coverage.exclude]]
module = "rh_skid"
text = ["if (spare_valid & accept) begin"]
reason = "in_ready is registered from a level that already counts the word accepted in the same cycle, so no word is accepted while both entries are full"

# the change is metal-only: the start is the frozen routed database
[frozen]
start = "build/ring_hough/eco/ring_hough.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
