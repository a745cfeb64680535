#!/usr/bin/env python3
"""List of the hand-off views"""

import os
import re
import sys


# Count what a view holds, for the listing only
def contents(path):
    name = os.path.basename(path)
    with open(path, errors="replace") as view:
        if name.endswith(".lib"):
            text = view.read()
            cells = len(re.findall(r"^\s*cell\s*\(", text, re.M))
            pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
            return f"{cells} cells, {pins} pins"
        if name.endswith(".spef"):
            return f"{sum(1 for line in view if line.startswith('*D_NET'))} nets"
        if name.endswith(".lef"):
            return f"{sum(1 for line in view if line.split()[:1] == ['PIN'])} pins"
    return ""


# List each view with its size
# A view that was not written, or was written empty, fails the build.
paths = sys.argv[1:]
if not paths:
    sys.exit("views_list: no views named")
missing = []
folder = None
for path in paths:
    if os.path.dirname(path) != folder:
        folder = os.path.dirname(path)
        print(f"views: {folder}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"  {os.path.basename(path):32s} {'not written':>12s}")
        missing.append(path)
        continue
    print(f"  {os.path.basename(path):32s} {os.path.getsize(path):>12d}  {contents(path)}")
if missing:
    print(f"views: FAIL {len(missing)} of {len(paths)} views not written: {' '.join(missing)}")
    sys.exit(1)
print(f"views: {len(paths)} views written")
