#!/usr/bin/env python3
"""The sign-off figures of one make signoff, as a Markdown table for the run records.

    signoff_table.py --build BUILD --commit COMMIT [--out FILE]

Reads each configuration's report.json where make signoff writes it, and the summary of each flat timing run,
and writes one row for each. Every file must exist and every figure must be found: a missing file, figure or
summary line stops the script with an error, and nothing is written. The output says that it is generated, by
what, from which folder and commit.
"""

import argparse
import json
import os
import re
import sys

# Configuration, report folder under the build folder, database input that names the level
CONFIGURATIONS = [
    ("ltm_slice", "signoff/ltm_slice", "ltm_slice/results/asap7/ltm_slice/clockfix/6_final.odb"),
    ("ltm_top", "signoff/ltm_top", "ltm_top/results/asap7/ltm_top/timingfix/6_final.odb"),
    ("ltm_slice_eco", "ltm_slice_eco/signoff", "ltm_slice_eco/results/asap7/ltm_slice/overflowfix/6_final.odb"),
    ("ltm_top_eco", "ltm_top_eco/signoff", "ltm_top_eco/results/asap7/ltm_top/overflow/6_final.odb"),
]
FLAT_TIMING = [("before the ECO", "flat_timing/summary.txt"), ("after the ECO", "flat_timing_eco/summary.txt")]


def fail(message):
    sys.exit(f"signoff_table: {message}")


def figure(report, name, path):
    if name not in report["figures"]:
        fail(f"{path} has no figure {name}")
    return report["figures"][name]


def signoff_row(build, name, folder, database):
    path = os.path.join(build, folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')}, not {name}")
    statuses = [check.get("status") for check in report["checks"].values()]
    passed = statuses.count("pass")
    failed = len([s for s in statuses if s not in ("pass", "n/a")])
    key = "build/" + database
    if key not in report["inputs"]:
        fail(f"{path} does not name {key} among its inputs")
    changed = figure(report, "eco_changed_pct", path) if name.endswith("_eco") else None
    return [
        name,
        f"SIGNOFF {report['verdict']}",
        f"{passed} pass, {failed} not",
        f"{1000 * figure(report, 'setup_slack_ns', path):+.1f}",
        f"{1000 * figure(report, 'hold_slack_ns', path):+.1f}",
        f"{figure(report, 'ir_drop_pct', path):.2f}",
        f"{figure(report, 'drc_violations', path)}",
        f"{figure(report, 'power_mw', path):.1f}",
        "" if changed is None else f"{changed:.2f}",
        f"`{report['inputs'][key][:12]}`",
        report["version"],
    ]


def flat_row(build, when, summary):
    path = os.path.join(build, summary)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if re.match(r"^flat_timing (PASS|FAIL)\b", line)]
    if len(verdicts) != 1:
        fail(f"{path} has {len(verdicts)} verdict lines, not one")
    rows = {}
    for line in lines:
        match = re.match(r"^(func|shift)\s+(slow|fast)\s+" + r"\s+".join([r"(-?[\d.]+)"] * 8) + r"\s+(\d+)\s+\d+$", line)
        if match:
            values = [float(value) for value in match.groups()[2:10]]
            rows[(match.group(1), match.group(2))] = values + [int(match.group(11))]
    wanted = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
    missing = [f"{mode} {corner}" for mode, corner in wanted if (mode, corner) not in rows]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    setup = min(rows[key][0] for key in wanted)
    hold = min(rows[key][4] for key in wanted)
    ports = (min(rows[key][2] for key in wanted), min(rows[key][6] for key in wanted))
    edges = (min(rows[key][3] for key in wanted), min(rows[key][7] for key in wanted))
    unannotated = sum(rows[key][8] for key in wanted)
    return [when, verdicts[0].split()[1], f"{setup:+.1f}", f"{hold:+.1f}", f"{ports[0]:+.1f} / {ports[1]:+.1f}",
            f"{edges[0]:+.1f} / {edges[1]:+.1f}", str(unannotated)]


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "| " + " | ".join("---" for _ in header) + " |"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="the build folder of the make signoff run")
    parser.add_argument("--commit", required=True, help="the commit that the run was made from")
    parser.add_argument("--out", help="file to write; by default the table goes to standard output")
    args = parser.parse_args()

    signoff_rows = [signoff_row(args.build, *entry) for entry in CONFIGURATIONS]
    flat_rows = [flat_row(args.build, *entry) for entry in FLAT_TIMING]
    lines = [
        f"<!-- Generated by scripts/signoff_table.py from the build folder of make signoff at commit {args.commit};"
        " do not edit. -->",
        "",
    ]
    lines += table(["configuration", "verdict", "checks", "setup ps", "hold ps", "IR drop %", "DRC", "power mW",
                    "changed %", "database SHA-256", "signoff"], signoff_rows)
    lines += ["", "Setup and hold are the worst over both modes and all three corners; changed % is the ECO's share of"
              " the signed-off level's instances.", ""]
    lines += table(["flat timing", "verdict", "setup ps", "hold ps", "ports setup / hold", "edges setup / hold",
                    "unannotated"], flat_rows)
    lines += ["", "Flat timing figures are the worst over func and shift at the slow and fast corners."]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
