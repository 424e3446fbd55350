# Hardened lane of the twelve-lane derivative, svr_lane_x12, one of twelve copies under santolina_svr_x12. The
# port budgets split each lane path with the top: the side with logic keeps the rest of the period, and the
# side that only launches or captures gets its register and wire.

kind = "block"
kit = "asap7"
cells = 20000                    # ceiling: about twice the 9,907 cells of the trial synthesis

[limits]
ir_drop_pct = 0.6                # the lane's share of the 3% static drop, the top keeping 2.4%

[routing]
top_layer = "M5"                 # signals on M2 to M5, M6 and M7 belong to the top
top_supply_layer = "M5"          # M5 straps are the lane's supply pins

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68966              # 1.45 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

# PORTS

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"     # a leaf of the top's clock tree

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 0.460]          # the top's 310 ps input budget and up to 140 um of top wire

[[timing.port]]
name = "data_valid"
modes = ["func"]
input_ns = [0.0, 0.500]          # the top's 310 ps input budget and a fan-out over the full height

[[timing.port]]
name = ["coef*", "window_sum*", "unwrapped*"]
modes = ["func"]
input_ns = [0.0, 0.150]          # clock-to-output of a top register beside the lane's band and its wire

[[timing.port]]
name = ["rst", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]          # one top register for all lanes, up to 240 um away

[[timing.port]]
name = ["ring_low*", "ring_high*"]
modes = ["func"]
input_ns = [0.0, 0.300]          # one register port register for all lanes, buffered to every band

[[timing.port]]
name = ["c2*", "c3*", "flip_term*", "fourth*", "theta*", "soft_field*"]
modes = ["func"]
output_ns = [0.0, 0.51966]       # straight from lane registers: the lane keeps 170 ps and the top the rest

[[timing.port]]
name = "*"                       # scan ports, and data ports in shift
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"     # a top cell of BUFx2 class
load_ff = 4.0                    # one top input and a short wire
