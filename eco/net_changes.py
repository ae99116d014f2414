#!/usr/bin/env python3
"""usage: eco/net_changes.py RELEASE_DEF ECO_DEF ECO_PATCH_REPORT

Lists the nets whose routing differs between the release's final DEF and the ECO's, and those
of them that the ECO stage did not route again (its report's 'rerouted' lines)."""

import re
import sys


def nets(path):
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"net_changes: no NETS section in {path}")
    found = {}
    for block in text[start:end].split(" ;\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if name:
            found[name.group(1).replace("\\", "")] = re.sub(r"\s+", " ", block[name.end():]).strip()
    return found


release, eco = nets(sys.argv[1]), nets(sys.argv[2])
routed = {line.split()[1] for line in open(sys.argv[3]) if line.startswith("rerouted ")}
if not routed:
    sys.exit(f"net_changes: no rerouted lines in {sys.argv[3]}")
changed = sorted(name for name in set(release) | set(eco) if release.get(name) != eco.get(name))
outside = [name for name in changed if name not in routed]
print(f"net_changes: {len(changed)} nets differ, {len(routed)} routed again by the ECO stage, "
      f"{len(outside)} others: {' '.join(outside)}")
