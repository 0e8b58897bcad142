#!/usr/bin/env python3
"""Design description of a patched copy, with its RTL and bench files in the copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of the patched copy")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
args = parser.parse_args()

# Point each file that the copy holds at the copy, and keep the rest
with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    candidate = os.path.join(args.copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
if missing:
    sys.exit("design_copy: missing files: " + " ".join(missing))
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
