#!/usr/bin/env python3
"""Failing case of the twelve-lane floorplan check: a bump map of 8 by 6 sites over the die, 24
bumps a rail where one a rail per 2,500 um2 allows 22, with the two rails 31.5 um apart."""
import sys
from pathlib import Path

DIE = (302.400, 189.000)
COLUMNS, ROWS = 8, 6

out = Path(sys.argv[1])
lines = ["# bump map of the slice (failing case): 8 by 6 sites"]
for rail, parity in (("VDD", 0), ("VSS", 1)):
    for row in range(ROWS):
        for column in range(COLUMNS):
            if (row + column) % 2 == parity:
                lines.append(f"{rail} {(column + 0.5) * DIE[0] / COLUMNS:.3f} {(row + 0.5) * DIE[1] / ROWS:.3f}")
out.write_text("\n".join(lines) + "\n")
print(f"wrote {out}")
