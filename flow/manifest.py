#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

# The stage that makes each view, by its path in the hand-off folder; every pattern must match
STAGES = [
    ("mds_top/mds_top.gds", "GDS of the routed top with the four slices, the cells and the slice's GDS merged (flow/gds.py)"),
    ("mds_slice/mds_slice.gds", "GDS of the routed slice with the cells merged (flow/gds.py)"),
    ("mds_slice/mds_slice.lef", "abstract of the routed slice (flow/abstract.tcl)"),
    ("mds_slice/mds_slice_ss.lib", "timing model of the routed slice at SS, in a session of its own (flow/timing_model.tcl)"),
    ("mds_slice/mds_slice_tt.lib", "timing model of the routed slice at TT, in a session of its own (flow/timing_model.tcl)"),
    ("mds_slice/mds_slice_ff.lib", "timing model of the routed slice at FF, in a session of its own (flow/timing_model.tcl)"),
    ("*/*.v", "final netlist, with fill (flow/final.tcl)"),
    ("*/*.spef", "extraction after the routed repair, for every corner (flow/eco.tcl)"),
    ("*/*_*.sdc", "constraints of one mode (constraints/)"),
    ("mds_top/mds_top.upf", "power intent of both domains (upf/)"),
]
LEVELS = ("mds_top", "mds_slice")
NAME = "MANIFEST.rst"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return f"{head}, with uncommitted changes" if changes else head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", required=True)
    options = parser.parse_args()

    folder = Path(options.folder)
    if not options.run.strip():
        sys.exit("manifest: no run name")
    if not folder.is_dir():
        sys.exit(f"manifest: no folder {folder}")
    (folder / NAME).unlink(missing_ok=True)

    # Sum every view and give it its stage
    rows = []
    failures = []
    matched = set()
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path.relative_to(folder).as_posix() == NAME:
            continue
        name = path.relative_to(folder).as_posix()
        stage = next((stage for pattern, stage in STAGES if fnmatch.fnmatch(name, pattern)), None)
        if stage is None:
            failures.append(f"{name}: no stage makes it")
            continue
        matched.update(pattern for pattern, _ in STAGES if fnmatch.fnmatch(name, pattern))
        size = path.stat().st_size
        if size == 0:
            failures.append(f"{name}: empty")
        rows.append((name, size, sha256(path), stage))
        print(f"manifest: {name} {size} bytes")
    failures += [f"{pattern}: missing" for pattern, _ in STAGES if pattern not in matched]

    # One SPEF a level serves every corner
    for level in LEVELS:
        spefs = [row[0] for row in rows if row[0].startswith(f"{level}/") and row[0].endswith(".spef")]
        if len(spefs) != 1:
            failures.append(f"{level}: {len(spefs)} SPEF files, expected one")

    if failures:
        for failure in failures:
            print(f"manifest: {failure}")
        sys.exit(f"manifest: {len(failures)} faults in {folder}, no manifest written")

    with open(folder / NAME, "w") as manifest:
        title = "Ortolan-MDS hand-off views"
        manifest.write(f"{title}\n{'=' * len(title)}\n\n")
        manifest.write(f"Run ``{options.run}``, commit {commit()}.\n\n")
        manifest.write(
            "Each level has one SPEF, which serves the SS, TT and FF corners alike. The kit's extraction\n"
            "rules hold one model, so the router's extraction gives the same resistance and capacitance\n"
            "at every corner. The SRAM macros have no layout in the kit, and their cells in the GDS are\n"
            "empty. The constraints source the sign-off's helper for the port budgets\n"
            "(``/opt/signoff/sdc.tcl``), which counts them from the mean clock arrival at the registers.\n\n")
        manifest.write(".. list-table::\n   :header-rows: 1\n\n")
        manifest.write("   * - File\n     - Bytes\n     - SHA-256\n     - Made by\n")
        for name, size, digest, stage in rows:
            manifest.write(f"   * - ``{name}``\n     - {size}\n     - ``{digest}``\n     - {stage}\n")
    print(f"manifest: {len(rows)} views in {folder / NAME}")


if __name__ == "__main__":
    main()
