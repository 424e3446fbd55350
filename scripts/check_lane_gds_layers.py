#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_gds_layers  # noqa: E402

# The lane routes on M2 to M5 and leaves M6 and M7 to the top, so V5 and everything above it must be empty.
check_gds_layers.FORBIDDEN = ("V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9")

if __name__ == "__main__":
    sys.exit(check_gds_layers.main())
