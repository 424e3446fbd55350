include = ["signoff/svr_lane_x12.limits.toml"]
design = "designs/svr_lane_x12.json"

# The layout build that is judged: signoff run ... -D flow_build=DIR judges another.
[vars]
flow_build = "build/svr_lane_x12"

# MODES: the functional SDC takes the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/lane_x12_func.sdc"]
vars = { CORE_PERIOD_PS = "689.655" }

[[mode]]
name = "shift"
sdc = ["constraints/lane_x12_shift.sdc"]

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/final.def"
gds = "$flow_build/final.gds"

# PLATFORM

# The flow's seven-layer technology LEF and the cell LEFs of every threshold flavour
[platform]
lef = [
    "$flow_build/platform/tech.lef",
    "$flow_build/platform/asap7sc7p5t_28_R_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "$flow_build/platform/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# The SRAMs of the top stand among the bench's files.
[[macro]]
name = "fakeram7_256x32"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["window_sum[0]", "window_sum[1]", "window_sum[2]", "window_sum[3]", "window_sum[18]", "window_sum[19]", "window_sum[20]", "window_sum[21]"]
reason = "the window angle reads bits 17 to 4 and 35 to 22 of the window sum, its real and imaginary parts less their four low bits"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL has the ports with scan_out tied low"

# POWER

# The top's M6 straps cross the lane's M5 straps and feed them by V5. The top's grid is taken as the main
# line's (0.288 um straps every 2.304 um from 0.5 um, VDD first), with the lane at the bottom of the core.
# scripts/lane_power_sources.py writes the points from the lane's abstract.
[power]
sources.VDD = [
  ["M5", 0.492, 0.644],
  ["M5", 0.492, 2.948],
  ["M5", 0.492, 5.252],
  ["M5", 0.492, 7.556],
  ["M5", 0.492, 9.860],
  ["M5", 0.492, 12.164],
  ["M5", 0.492, 14.468],
  ["M5", 0.492, 16.772],
  ["M5", 0.492, 19.076],
  ["M5", 0.492, 21.380],
  ["M5", 0.492, 23.684],
  ["M5", 0.492, 25.988],
  ["M5", 0.492, 28.292],
  ["M5", 0.492, 30.596],
  ["M5", 5.892, 0.644],
  ["M5", 5.892, 2.948],
  ["M5", 5.892, 5.252],
  ["M5", 5.892, 7.556],
  ["M5", 5.892, 9.860],
  ["M5", 5.892, 12.164],
  ["M5", 5.892, 14.468],
  ["M5", 5.892, 16.772],
  ["M5", 5.892, 19.076],
  ["M5", 5.892, 21.380],
  ["M5", 5.892, 23.684],
  ["M5", 5.892, 25.988],
  ["M5", 5.892, 28.292],
  ["M5", 5.892, 30.596],
  ["M5", 11.292, 0.644],
  ["M5", 11.292, 2.948],
  ["M5", 11.292, 5.252],
  ["M5", 11.292, 7.556],
  ["M5", 11.292, 9.860],
  ["M5", 11.292, 12.164],
  ["M5", 11.292, 14.468],
  ["M5", 11.292, 16.772],
  ["M5", 11.292, 19.076],
  ["M5", 11.292, 21.380],
  ["M5", 11.292, 23.684],
  ["M5", 11.292, 25.988],
  ["M5", 11.292, 28.292],
  ["M5", 11.292, 30.596],
  ["M5", 16.692, 0.644],
  ["M5", 16.692, 2.948],
  ["M5", 16.692, 5.252],
  ["M5", 16.692, 7.556],
  ["M5", 16.692, 9.860],
  ["M5", 16.692, 12.164],
  ["M5", 16.692, 14.468],
  ["M5", 16.692, 16.772],
  ["M5", 16.692, 19.076],
  ["M5", 16.692, 21.380],
  ["M5", 16.692, 23.684],
  ["M5", 16.692, 25.988],
  ["M5", 16.692, 28.292],
  ["M5", 16.692, 30.596],
  ["M5", 22.092, 0.644],
  ["M5", 22.092, 2.948],
  ["M5", 22.092, 5.252],
  ["M5", 22.092, 7.556],
  ["M5", 22.092, 9.860],
  ["M5", 22.092, 12.164],
  ["M5", 22.092, 14.468],
  ["M5", 22.092, 16.772],
  ["M5", 22.092, 19.076],
  ["M5", 22.092, 21.380],
  ["M5", 22.092, 23.684],
  ["M5", 22.092, 25.988],
  ["M5", 22.092, 28.292],
  ["M5", 22.092, 30.596],
  ["M5", 27.492, 0.644],
  ["M5", 27.492, 2.948],
  ["M5", 27.492, 5.252],
  ["M5", 27.492, 7.556],
  ["M5", 27.492, 9.860],
  ["M5", 27.492, 12.164],
  ["M5", 27.492, 14.468],
  ["M5", 27.492, 16.772],
  ["M5", 27.492, 19.076],
  ["M5", 27.492, 21.380],
  ["M5", 27.492, 23.684],
  ["M5", 27.492, 25.988],
  ["M5", 27.492, 28.292],
  ["M5", 27.492, 30.596],
  ["M5", 32.892, 0.644],
  ["M5", 32.892, 2.948],
  ["M5", 32.892, 5.252],
  ["M5", 32.892, 7.556],
  ["M5", 32.892, 9.860],
  ["M5", 32.892, 12.164],
  ["M5", 32.892, 14.468],
  ["M5", 32.892, 16.772],
  ["M5", 32.892, 19.076],
  ["M5", 32.892, 21.380],
  ["M5", 32.892, 23.684],
  ["M5", 32.892, 25.988],
  ["M5", 32.892, 28.292],
  ["M5", 32.892, 30.596],
  ["M5", 38.292, 0.644],
  ["M5", 38.292, 2.948],
  ["M5", 38.292, 5.252],
  ["M5", 38.292, 7.556],
  ["M5", 38.292, 9.860],
  ["M5", 38.292, 12.164],
  ["M5", 38.292, 14.468],
  ["M5", 38.292, 16.772],
  ["M5", 38.292, 19.076],
  ["M5", 38.292, 21.380],
  ["M5", 38.292, 23.684],
  ["M5", 38.292, 25.988],
  ["M5", 38.292, 28.292],
  ["M5", 38.292, 30.596],
  ["M5", 43.692, 0.644],
  ["M5", 43.692, 2.948],
  ["M5", 43.692, 5.252],
  ["M5", 43.692, 7.556],
  ["M5", 43.692, 9.860],
  ["M5", 43.692, 12.164],
  ["M5", 43.692, 14.468],
  ["M5", 43.692, 16.772],
  ["M5", 43.692, 19.076],
  ["M5", 43.692, 21.380],
  ["M5", 43.692, 23.684],
  ["M5", 43.692, 25.988],
  ["M5", 43.692, 28.292],
  ["M5", 43.692, 30.596],
  ["M5", 49.092, 0.644],
  ["M5", 49.092, 2.948],
  ["M5", 49.092, 5.252],
  ["M5", 49.092, 7.556],
  ["M5", 49.092, 9.860],
  ["M5", 49.092, 12.164],
  ["M5", 49.092, 14.468],
  ["M5", 49.092, 16.772],
  ["M5", 49.092, 19.076],
  ["M5", 49.092, 21.380],
  ["M5", 49.092, 23.684],
  ["M5", 49.092, 25.988],
  ["M5", 49.092, 28.292],
  ["M5", 49.092, 30.596],
  ["M5", 54.492, 0.644],
  ["M5", 54.492, 2.948],
  ["M5", 54.492, 5.252],
  ["M5", 54.492, 7.556],
  ["M5", 54.492, 9.860],
  ["M5", 54.492, 12.164],
  ["M5", 54.492, 14.468],
  ["M5", 54.492, 16.772],
  ["M5", 54.492, 19.076],
  ["M5", 54.492, 21.380],
  ["M5", 54.492, 23.684],
  ["M5", 54.492, 25.988],
  ["M5", 54.492, 28.292],
  ["M5", 54.492, 30.596],
  ["M5", 59.892, 0.644],
  ["M5", 59.892, 2.948],
  ["M5", 59.892, 5.252],
  ["M5", 59.892, 7.556],
  ["M5", 59.892, 9.860],
  ["M5", 59.892, 12.164],
  ["M5", 59.892, 14.468],
  ["M5", 59.892, 16.772],
  ["M5", 59.892, 19.076],
  ["M5", 59.892, 21.380],
  ["M5", 59.892, 23.684],
  ["M5", 59.892, 25.988],
  ["M5", 59.892, 28.292],
  ["M5", 59.892, 30.596],
  ["M5", 65.292, 0.644],
  ["M5", 65.292, 2.948],
  ["M5", 65.292, 5.252],
  ["M5", 65.292, 7.556],
  ["M5", 65.292, 9.860],
  ["M5", 65.292, 12.164],
  ["M5", 65.292, 14.468],
  ["M5", 65.292, 16.772],
  ["M5", 65.292, 19.076],
  ["M5", 65.292, 21.380],
  ["M5", 65.292, 23.684],
  ["M5", 65.292, 25.988],
  ["M5", 65.292, 28.292],
  ["M5", 65.292, 30.596],
  ["M5", 70.692, 0.644],
  ["M5", 70.692, 2.948],
  ["M5", 70.692, 5.252],
  ["M5", 70.692, 7.556],
  ["M5", 70.692, 9.860],
  ["M5", 70.692, 12.164],
  ["M5", 70.692, 14.468],
  ["M5", 70.692, 16.772],
  ["M5", 70.692, 19.076],
  ["M5", 70.692, 21.380],
  ["M5", 70.692, 23.684],
  ["M5", 70.692, 25.988],
  ["M5", 70.692, 28.292],
  ["M5", 70.692, 30.596],
  ["M5", 76.092, 0.644],
  ["M5", 76.092, 2.948],
  ["M5", 76.092, 5.252],
  ["M5", 76.092, 7.556],
  ["M5", 76.092, 9.860],
  ["M5", 76.092, 12.164],
  ["M5", 76.092, 14.468],
  ["M5", 76.092, 16.772],
  ["M5", 76.092, 19.076],
  ["M5", 76.092, 21.380],
  ["M5", 76.092, 23.684],
  ["M5", 76.092, 25.988],
  ["M5", 76.092, 28.292],
  ["M5", 76.092, 30.596],
  ["M5", 81.492, 0.644],
  ["M5", 81.492, 2.948],
  ["M5", 81.492, 5.252],
  ["M5", 81.492, 7.556],
  ["M5", 81.492, 9.860],
  ["M5", 81.492, 12.164],
  ["M5", 81.492, 14.468],
  ["M5", 81.492, 16.772],
  ["M5", 81.492, 19.076],
  ["M5", 81.492, 21.380],
  ["M5", 81.492, 23.684],
  ["M5", 81.492, 25.988],
  ["M5", 81.492, 28.292],
  ["M5", 81.492, 30.596],
]
sources.VSS = [
  ["M5", 0.300, 1.796],
  ["M5", 0.300, 4.100],
  ["M5", 0.300, 6.404],
  ["M5", 0.300, 8.708],
  ["M5", 0.300, 11.012],
  ["M5", 0.300, 13.316],
  ["M5", 0.300, 15.620],
  ["M5", 0.300, 17.924],
  ["M5", 0.300, 20.228],
  ["M5", 0.300, 22.532],
  ["M5", 0.300, 24.836],
  ["M5", 0.300, 27.140],
  ["M5", 0.300, 29.444],
  ["M5", 5.700, 1.796],
  ["M5", 5.700, 4.100],
  ["M5", 5.700, 6.404],
  ["M5", 5.700, 8.708],
  ["M5", 5.700, 11.012],
  ["M5", 5.700, 13.316],
  ["M5", 5.700, 15.620],
  ["M5", 5.700, 17.924],
  ["M5", 5.700, 20.228],
  ["M5", 5.700, 22.532],
  ["M5", 5.700, 24.836],
  ["M5", 5.700, 27.140],
  ["M5", 5.700, 29.444],
  ["M5", 11.100, 1.796],
  ["M5", 11.100, 4.100],
  ["M5", 11.100, 6.404],
  ["M5", 11.100, 8.708],
  ["M5", 11.100, 11.012],
  ["M5", 11.100, 13.316],
  ["M5", 11.100, 15.620],
  ["M5", 11.100, 17.924],
  ["M5", 11.100, 20.228],
  ["M5", 11.100, 22.532],
  ["M5", 11.100, 24.836],
  ["M5", 11.100, 27.140],
  ["M5", 11.100, 29.444],
  ["M5", 16.500, 1.796],
  ["M5", 16.500, 4.100],
  ["M5", 16.500, 6.404],
  ["M5", 16.500, 8.708],
  ["M5", 16.500, 11.012],
  ["M5", 16.500, 13.316],
  ["M5", 16.500, 15.620],
  ["M5", 16.500, 17.924],
  ["M5", 16.500, 20.228],
  ["M5", 16.500, 22.532],
  ["M5", 16.500, 24.836],
  ["M5", 16.500, 27.140],
  ["M5", 16.500, 29.444],
  ["M5", 21.900, 1.796],
  ["M5", 21.900, 4.100],
  ["M5", 21.900, 6.404],
  ["M5", 21.900, 8.708],
  ["M5", 21.900, 11.012],
  ["M5", 21.900, 13.316],
  ["M5", 21.900, 15.620],
  ["M5", 21.900, 17.924],
  ["M5", 21.900, 20.228],
  ["M5", 21.900, 22.532],
  ["M5", 21.900, 24.836],
  ["M5", 21.900, 27.140],
  ["M5", 21.900, 29.444],
  ["M5", 27.300, 1.796],
  ["M5", 27.300, 4.100],
  ["M5", 27.300, 6.404],
  ["M5", 27.300, 8.708],
  ["M5", 27.300, 11.012],
  ["M5", 27.300, 13.316],
  ["M5", 27.300, 15.620],
  ["M5", 27.300, 17.924],
  ["M5", 27.300, 20.228],
  ["M5", 27.300, 22.532],
  ["M5", 27.300, 24.836],
  ["M5", 27.300, 27.140],
  ["M5", 27.300, 29.444],
  ["M5", 32.700, 1.796],
  ["M5", 32.700, 4.100],
  ["M5", 32.700, 6.404],
  ["M5", 32.700, 8.708],
  ["M5", 32.700, 11.012],
  ["M5", 32.700, 13.316],
  ["M5", 32.700, 15.620],
  ["M5", 32.700, 17.924],
  ["M5", 32.700, 20.228],
  ["M5", 32.700, 22.532],
  ["M5", 32.700, 24.836],
  ["M5", 32.700, 27.140],
  ["M5", 32.700, 29.444],
  ["M5", 38.100, 1.796],
  ["M5", 38.100, 4.100],
  ["M5", 38.100, 6.404],
  ["M5", 38.100, 8.708],
  ["M5", 38.100, 11.012],
  ["M5", 38.100, 13.316],
  ["M5", 38.100, 15.620],
  ["M5", 38.100, 17.924],
  ["M5", 38.100, 20.228],
  ["M5", 38.100, 22.532],
  ["M5", 38.100, 24.836],
  ["M5", 38.100, 27.140],
  ["M5", 38.100, 29.444],
  ["M5", 43.500, 1.796],
  ["M5", 43.500, 4.100],
  ["M5", 43.500, 6.404],
  ["M5", 43.500, 8.708],
  ["M5", 43.500, 11.012],
  ["M5", 43.500, 13.316],
  ["M5", 43.500, 15.620],
  ["M5", 43.500, 17.924],
  ["M5", 43.500, 20.228],
  ["M5", 43.500, 22.532],
  ["M5", 43.500, 24.836],
  ["M5", 43.500, 27.140],
  ["M5", 43.500, 29.444],
  ["M5", 48.900, 1.796],
  ["M5", 48.900, 4.100],
  ["M5", 48.900, 6.404],
  ["M5", 48.900, 8.708],
  ["M5", 48.900, 11.012],
  ["M5", 48.900, 13.316],
  ["M5", 48.900, 15.620],
  ["M5", 48.900, 17.924],
  ["M5", 48.900, 20.228],
  ["M5", 48.900, 22.532],
  ["M5", 48.900, 24.836],
  ["M5", 48.900, 27.140],
  ["M5", 48.900, 29.444],
  ["M5", 54.300, 1.796],
  ["M5", 54.300, 4.100],
  ["M5", 54.300, 6.404],
  ["M5", 54.300, 8.708],
  ["M5", 54.300, 11.012],
  ["M5", 54.300, 13.316],
  ["M5", 54.300, 15.620],
  ["M5", 54.300, 17.924],
  ["M5", 54.300, 20.228],
  ["M5", 54.300, 22.532],
  ["M5", 54.300, 24.836],
  ["M5", 54.300, 27.140],
  ["M5", 54.300, 29.444],
  ["M5", 59.700, 1.796],
  ["M5", 59.700, 4.100],
  ["M5", 59.700, 6.404],
  ["M5", 59.700, 8.708],
  ["M5", 59.700, 11.012],
  ["M5", 59.700, 13.316],
  ["M5", 59.700, 15.620],
  ["M5", 59.700, 17.924],
  ["M5", 59.700, 20.228],
  ["M5", 59.700, 22.532],
  ["M5", 59.700, 24.836],
  ["M5", 59.700, 27.140],
  ["M5", 59.700, 29.444],
  ["M5", 65.100, 1.796],
  ["M5", 65.100, 4.100],
  ["M5", 65.100, 6.404],
  ["M5", 65.100, 8.708],
  ["M5", 65.100, 11.012],
  ["M5", 65.100, 13.316],
  ["M5", 65.100, 15.620],
  ["M5", 65.100, 17.924],
  ["M5", 65.100, 20.228],
  ["M5", 65.100, 22.532],
  ["M5", 65.100, 24.836],
  ["M5", 65.100, 27.140],
  ["M5", 65.100, 29.444],
  ["M5", 70.500, 1.796],
  ["M5", 70.500, 4.100],
  ["M5", 70.500, 6.404],
  ["M5", 70.500, 8.708],
  ["M5", 70.500, 11.012],
  ["M5", 70.500, 13.316],
  ["M5", 70.500, 15.620],
  ["M5", 70.500, 17.924],
  ["M5", 70.500, 20.228],
  ["M5", 70.500, 22.532],
  ["M5", 70.500, 24.836],
  ["M5", 70.500, 27.140],
  ["M5", 70.500, 29.444],
  ["M5", 75.900, 1.796],
  ["M5", 75.900, 4.100],
  ["M5", 75.900, 6.404],
  ["M5", 75.900, 8.708],
  ["M5", 75.900, 11.012],
  ["M5", 75.900, 13.316],
  ["M5", 75.900, 15.620],
  ["M5", 75.900, 17.924],
  ["M5", 75.900, 20.228],
  ["M5", 75.900, 22.532],
  ["M5", 75.900, 24.836],
  ["M5", 75.900, 27.140],
  ["M5", 75.900, 29.444],
  ["M5", 81.300, 1.796],
  ["M5", 81.300, 4.100],
  ["M5", 81.300, 6.404],
  ["M5", 81.300, 8.708],
  ["M5", 81.300, 11.012],
  ["M5", 81.300, 13.316],
  ["M5", 81.300, 15.620],
  ["M5", 81.300, 17.924],
  ["M5", 81.300, 20.228],
  ["M5", 81.300, 22.532],
  ["M5", 81.300, 24.836],
  ["M5", 81.300, 27.140],
  ["M5", 81.300, 29.444],
]
