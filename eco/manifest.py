#!/usr/bin/env python3
"""Hand-off manifest with the top's views from the counter-clear ECO"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import manifest  # noqa: E402

# The top's views come from the ECO's stages; the first matching pattern gives a file its stage
manifest.STAGES = [
    ("mds_top/mds_top.gds", "GDS of the routed top after the counter-clear ECO, with the four slices, the cells and "
                            "the slice's GDS merged (flow/gds.py)"),
    ("mds_top/mds_top.v", "final netlist of the top after the counter-clear ECO, with fill (eco/counter_clear/final.tcl)"),
    ("mds_top/mds_top.spef", "extraction of the top after the counter-clear ECO, for every corner "
                             "(eco/counter_clear/final.tcl)"),
] + manifest.STAGES

if __name__ == "__main__":
    manifest.main()
