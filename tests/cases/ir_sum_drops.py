#!/usr/bin/env python3
# Writes the ir folders of a top and a lane sign-off run, twelve lane copies at 0.7 V. Copy 7 reads
# 18.0 mV of VDD drop at its pins, which with the lane's own 3.5 mV is 3.07% of the supply and
# over the top's share. The folder missing/ lacks the lane's VSS voltage file.
import os
import shutil
import sys

SUPPLY = 0.7


def write_rail(folder, rail, rows):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{rail}.voltage.csv"), "w") as out:
        out.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for instance, x, y, volts in rows:
            out.write(f"{instance},{rail},M5,{x:.4f},{y:.4f},{volts:.6f}\n")
    with open(os.path.join(folder, f"{rail}.log"), "w") as out:
        out.write("########## IR report #################\n")
        out.write(f"Net              : {rail}\n")
        out.write(f"Supply voltage   : {SUPPLY if rail == 'VDD' else 0.0:.2e} V\n")


def main():
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    for rail in ("VDD", "VSS"):
        top = []
        for copy in range(12):
            millivolts = 18.0 if (copy, rail) == (7, "VDD") else 9.0 + 0.5 * copy
            volts = SUPPLY - millivolts / 1e3 if rail == "VDD" else millivolts / 1e3
            x = 10.0 if copy % 2 == 0 else 200.0
            top.append((f"g_lane\\[{copy}\\].u_lane", x, 10.0 + 30.78 * (copy // 2), volts))
        top.append(("FILLER_0_1", 150.0, 2.0, SUPPLY - 0.002 if rail == "VDD" else 0.002))
        write_rail(os.path.join(out, "top", "ir"), rail, top)
        lane = [(f"cell_{index}", 1.0 + index, 5.0, SUPPLY - index * 0.5e-3 if rail == "VDD" else index * 0.5e-3)
                for index in range(8)]
        write_rail(os.path.join(out, "lane", "ir"), rail, lane)
    shutil.copytree(os.path.join(out, "lane"), os.path.join(out, "missing"))
    os.remove(os.path.join(out, "missing", "ir", "VSS.voltage.csv"))


if __name__ == "__main__":
    main()
