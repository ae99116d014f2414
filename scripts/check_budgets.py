#!/usr/bin/env python3
# usage: scripts/check_budgets.py [REPORT_JSON]

import json
import sys
from pathlib import Path

NAME = "check_budgets"
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
INSERTION = (2.0, 2.7)
SKEW = 0.6
PLANNED_CELLS = 31000
# the compact outline's utilization at the floorplan, set by its rows (design plan, release 4.0)
PLANNED_UTILISATION = 62.9


def fail(figure, reason):
    print(f"FAIL {NAME} {figure} {reason}")
    sys.exit(1)


def figures_of(report):
    found = {}
    for check in report.get("checks", {}).values():
        for name, entry in (check.get("figures") or {}).items():
            found[name] = entry.get("value") if isinstance(entry, dict) else entry
    for name, value in (report.get("figures") or {}).items():
        found[name] = value.get("value") if isinstance(value, dict) else value
    return found


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/colusa_c2c_compact/report.json")
    if not path.exists():
        fail("none", f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail("none", f"{path} is no JSON report: {error}")
    if report.get("early") or report.get("not_run"):
        fail("none", f"{path} is not of a full run, it left out {', '.join(report.get('not_run') or ['the layout'])}")

    figures = figures_of(report)
    needed = ["die_width_um", "die_height_um", "utilisation_pct", "placed_cells", "clock_latency_ns", "clock_skew_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("none", f"{path} has no figure {', '.join(missing)}")

    # Targets that the sign-off command reports a figure for but does not judge. Its clock
    # figures count registers only, so the SRAM clock pins are left to the insertion script.
    rows = []
    width = figures["die_width_um"]
    height = figures["die_height_um"]
    aspect = width / height
    rows.append(("outline 4:1, long edges north and south", f"{width:.1f} x {height:.1f} um, {aspect:.3f}:1",
                 abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height))
    latency = figures["clock_latency_ns"]
    rows.append(("clock insertion 2.0 to 2.7 ns at the registers", f"{latency:.3f} ns",
                 INSERTION[0] <= latency <= INSERTION[1]))
    skew = figures["clock_skew_ns"]
    rows.append(("clock skew within 0.6 ns at the registers", f"{skew:.3f} ns", skew <= SKEW))
    rows.append((f"utilization, {PLANNED_UTILISATION:.1f}% at the floorplan", f"{figures['utilisation_pct']:.1f}% after routing", None))
    rows.append((f"about {PLANNED_CELLS:,} cells", f"{figures['placed_cells']:.0f} placed cells", None))

    misses = 0
    for target, figure, met in rows:
        verdict = "reported" if met is None else ("met" if met else "MISSED")
        misses += met is False
        print(f"{target:48s} {figure:28s} {verdict}")
    if misses:
        fail(f"{misses} missed", f"of {sum(met is not None for _, _, met in rows)} judged targets in {path}")
    print(f"PASS {NAME} {sum(met is not None for _, _, met in rows)} judged targets met, aspect {aspect:.3f}:1")


if __name__ == "__main__":
    main()
