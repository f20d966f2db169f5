#!/usr/bin/env python3
"""Write the runs/ excerpts of a sign-off run and of the flow reports behind it.

    tests/record_runs.py SIGNOFF_OUT BUILD [DESIGN]

runs/signoff_checks.txt lists every check of the run with its status and the text of each
item that did not pass; runs/flow_figures.txt takes the clock tree, leaf driver, SRAM clock, global-route and
ECO figures from the flow's reports. The four-lane derivative's go to
runs/dolina_rfl4_signoff_checks.txt and runs/dolina_rfl4_flow_figures.txt. Each file names the
run folder, the commit and every tracked file that differed from it. A missing report or an unreadable report.json stops the script with an error, so no record
is written from a partial run.
"""

import json
import subprocess
import sys
from pathlib import Path


# The sign-off run's --record rewrites the figures table before this script runs
RECORDED = {"runs/signoff.csv"}


def commit() -> str:
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True)
    if result.returncode != 0 or state.returncode != 0:
        raise SystemExit("record_runs: not in a git checkout")
    changed = sorted(line[3:] for line in state.stdout.splitlines() if line.strip())
    text = result.stdout.strip()
    recorded = [name for name in changed if name in RECORDED]
    others = [name for name in changed if name not in RECORDED]
    if recorded:
        text += f" ({', '.join(recorded)} rewritten by the run's --record)"
    if others:
        text += f", with uncommitted changes to {', '.join(others)}"
    return text


def checks_text(out: Path, head: str) -> str:
    report = json.loads((out / "report.json").read_text())
    lines = [head, f"Verdict: {report.get('verdict', 'missing')}", ""]
    for name, check in report["checks"].items():
        lines.append(f"{name:12s} {check['status']:5s} {check.get('seconds', 0):7.0f} s")
        for item in check.get("items", []):
            if item["status"] != "pass":
                lines.append(f"    {item['status']:5s} {item['name']}: {item.get('text', '')}")
                if item.get("pending"):
                    lines.append(f"          pending row: {item['pending']}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
    return "\n".join(lines) + "\n"


def excerpt(path: Path, first: int | None = None, match: str | None = None) -> list[str]:
    if not path.is_file():
        raise SystemExit(f"record_runs: {path} is missing")
    lines = path.read_text().splitlines()
    if match is not None:
        lines = [line for line in lines if match in line]
    return lines[:first] if first else lines


def flow_text(build: Path, head: str) -> str:
    reports = build / "reports"
    parts = [head, ""]
    sections = [
        ("Clock tree, register latency after repair (cts_func.txt)", reports / "cts_func.txt", 10, None),
        ("Leaf drivers of the clock tree (cts_leaf_drivers.txt)", reports / "cts_leaf_drivers.txt", None, None),
        ("Leaf drivers resized in the last trim round (cts_trim.txt)", reports / "cts_trim.txt", None, "round 2"),
        ("SRAM clock gates on the tree (cts_sram_clocks.txt)", reports / "cts_sram_clocks.txt", None, None),
        ("Global route after repair (route_global.txt)", reports / "route_global.txt", 12, None),
        ("ECO on the routed database, before (eco_before.txt)", reports / "eco_before.txt", None, None),
        ("ECO on the routed database, after (eco_after.txt)", reports / "eco_after.txt", None, None),
        ("Reroute of the ECO's markers (eco_drc_summary.txt)", reports / "eco_drc_summary.txt", None, None),
        ("Second ECO pass, before (eco2_before.txt)", reports / "eco2_before.txt", None, None),
        ("Second ECO pass, after (eco2_after.txt)", reports / "eco2_after.txt", None, None),
        ("Reroute of the second pass's markers (eco2_drc_summary.txt)", reports / "eco2_drc_summary.txt", None, None),
        ("Clock report of the final database (clock_report.txt)", reports / "clock_report.txt", None, None),
        ("Placed cells of the final database by class (cell_counts.txt)", reports / "cell_counts.txt", None, None),
        ("Floorplan check of the final database (floorplan_final.txt)", reports / "floorplan_final.txt", None, None),
        ("Reserved M7 tracks in the final DEF (reserved_tracks_final.txt)", reports / "reserved_tracks_final.txt", None, None),
    ]
    for title, path, first, match in sections:
        parts.append(title)
        parts.extend("    " + line for line in excerpt(path, first, match))
        parts.append("")
    return "\n".join(parts)


def main() -> None:
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    out, build = Path(sys.argv[1]), Path(sys.argv[2])
    design = sys.argv[3] if len(sys.argv) == 4 else "dolina_rfl"
    prefix = "" if design == "dolina_rfl" else f"{design}_"
    runs = Path("runs")
    head = (f"Generated by tests/record_runs.py from {out} and {build}/reports, "
            f"commit {commit()}. Do not edit.")
    checks = runs / f"{prefix}signoff_checks.txt"
    figures = runs / f"{prefix}flow_figures.txt"
    checks.write_text(checks_text(out, head))
    figures.write_text(flow_text(build, head))
    print(f"record_runs: {checks} and {figures} written")


if __name__ == "__main__":
    main()
