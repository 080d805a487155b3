source flow/common.tcl

read_stage $env(INPUT_DEF)

# Most couplings to a fill piece lie under the extractor's default threshold, which would ground them whole.
# Every coupling is kept, so that each can be reduced to the share that floating fill passes on.
use_kit_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules -coupling_threshold 0
write_spef $env(SPEF)
