#!/usr/bin/env python3
# Writes report folders of the flat sessions of the twelve-lane top, each with one fault:
#   negative/  setup at SS in func reads -3.2 ps with the joint term off
#   missing/   the shift session at FF lacks its hold slack with the joint term off
#   unparsed/  a path line of the func session at FF is cut short
#   clock/     the stk port registers stand 41.0 ps off the mean at SS, over 34.5 ps
import os
import shutil
import sys

LANES = [f"g_lane[{copy}].u_lane" for copy in range(12)]
START = "u_tracker.coef_q[3]$_DFF_P_/QN"
END = "g_lane[5].u_lane/u_lane.u_front.coef_q[3]$_DFF_P_/D"


def timing_report(mode, corner, setup_apart=48.5, drop=None, cut=False):
    lines = [
        f"design santolina_svr_x12 mode {mode} corner {corner} period_ps 689.655",
        "input top_netlist build/santolina_svr_x12/final.v",
        "input lane_netlist build/svr_lane_x12/final.v",
        f"input sdc constraints/{mode}.sdc",
        f"input lane_sdc constraints/lane_x12_{mode}.sdc",
        "input top_spef build/santolina_svr_x12/final.spef",
        "input lane_spef build/svr_lane_x12/final.spef",
        "parasitics extracted",
        "unannotated_drivers 0 partial 0 unloaded 4062",
        "lanes 12",
        "mean_arrival_ps clk 251.3",
        "mean_arrival_ps reg_clk 66.7",
    ]
    for term in ("joint", "apart"):
        for check in ("setup", "hold"):
            wns = (setup_apart if term == "apart" else setup_apart - 6.0) if check == "setup" else 9.1
            if (term, check) != drop:
                failing = 1 if wns < 0 else 0
                tns = min(wns, 0.0)
                lines.append(f"slack {term} {check} wns_ps {wns:.1f} tns_ps {tns:.1f} failing {failing}")
            lines.append(f"path {term} {check} all {wns:.1f} {START} {END}")
            for name in ("into_lanes", "out_of_lanes", "lane_to_lane"):
                value = f"{wns:.1f}" if name == "into_lanes" else "none"
                lines.append(f"class {term} {check} {name} wns_ps {value} failing 0")
    lines.append("lane_alone setup wns_ps 60.2 failing 0")
    lines.append("lane_alone hold wns_ps 10.4 failing 0")
    lines.append("lane_port setup coef input flat_ps 48.5 lane_ps 60.2 copy g_lane[5].u_lane")
    lines.append("lane_port hold coef input flat_ps 9.1 lane_ps 10.4 copy g_lane[5].u_lane")
    if cut:
        lines[13] = lines[13].rsplit(" ", 1)[0]
    lines.append("end")
    return "\n".join(lines) + "\n"


def clock_report(corner, stk_off):
    lines = [
        f"design santolina_svr_x12 corner {corner} period_ps 689.655 spread_pct 5",
        "input top_netlist build/santolina_svr_x12/final.v",
        "input lane_netlist build/svr_lane_x12/final.v",
        "input sdc constraints/func.sdc",
        "input top_spef build/santolina_svr_x12/final.spef",
        "input lane_spef build/svr_lane_x12/final.spef",
        "parasitics extracted",
        "lanes 12",
        "clock clk all registers 33628 mean_ps 251.3 min_ps 230.1 max_ps 274.0 skew_ps 43.9",
    ]
    for lane in LANES:
        lines.append(f"lane clk {lane} registers 1982 mean_ps 252.0 min_ps 240.2 max_ps 274.0 skew_ps 33.8")
    for lane in LANES:
        lines.append(f"pin clk {lane} arrival_ps 120.5 inside_ps 131.5")
    lines += [
        "level clk top registers 9844 mean_ps 249.6 min_ps 230.1 max_ps 268.3 skew_ps 38.2",
        "level clk lanes registers 23784 mean_ps 252.0 min_ps 240.2 max_ps 274.0 skew_ps 33.8",
        f"ports clk stk registers 338 off_mean_ps {stk_off:+.1f} limit_ps 34.5 {END[:-1]}CLK",
        "ports clk fec registers 218 off_mean_ps +12.4 limit_ps 34.5 u_out.fec_valid$_DFF_P_/CLK",
        "ports clk scan registers 15 off_mean_ps -8.0 limit_ps 34.5 u_frame.in_frame$_DFF_P_/CLK",
        "clock reg_clk all registers 91 mean_ps 66.7 min_ps 60.2 max_ps 71.0 skew_ps 10.8",
        "level reg_clk top registers 91 mean_ps 66.7 min_ps 60.2 max_ps 71.0 skew_ps 10.8",
        "ports reg_clk reg registers 61 off_mean_ps +4.3 limit_ps 500.0 u_regs.track_setting$_DFFE_PP_/CLK",
        "end",
    ]
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


def main():
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            name = f"flat_{mode}_{corner}.rpt"
            negative = (mode, corner) == ("func", "slow")
            write(os.path.join(out, "negative", name),
                  timing_report(mode, corner, setup_apart=-3.2 if negative else 48.5))
            missing = (mode, corner) == ("shift", "fast")
            write(os.path.join(out, "missing", name),
                  timing_report(mode, corner, drop=("apart", "hold") if missing else None))
            write(os.path.join(out, "unparsed", name),
                  timing_report(mode, corner, cut=(mode, corner) == ("func", "fast")))
    for corner in ("slow", "fast"):
        write(os.path.join(out, "clock", f"flat_clock_{corner}.rpt"), clock_report(corner, 41.0 if corner == "slow" else 20.0))


if __name__ == "__main__":
    main()
