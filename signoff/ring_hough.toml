include = "signoff/ring_hough.limits.toml"
design = "design.json"

[files]
synth = "build/ring_hough/synth/ring_hough.v"
def = "build/ring_hough/final/ring_hough.def"
gds = "build/ring_hough/final/ring_hough.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ring_hough_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_hough_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_hough_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a mux-scan flop after the floorplan, and the chains are stitched by placement"
