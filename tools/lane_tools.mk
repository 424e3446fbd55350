# TOOLS OF THE LANE BLOCK
# Synthesis of the lane, with the thread count capped by LANE_THREADS
SYNTH_LANE = gatesyn tools/synth_lane.tcl
