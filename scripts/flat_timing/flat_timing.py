#!/usr/bin/env python3
"""Flat timing of ltm_top with every slice, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
MODES = {
    "func": ["constraints/ltm_top_func.sdc", "constraints/ltm_top_async.sdc"],
    "shift": ["constraints/ltm_top_shift.sdc", "constraints/ltm_top_async.sdc"],
}
CORNERS = {"slow": "SS", "fast": "FF"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = ("LVT", "SLVT")
MACROS = ("fakeregfile_128x64", "fakeram7_128x64")
SLICES = 8
ESTIMATE = "estimate, no parasitics"


class CheckError(Exception):
    pass


def liberty(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavor in FLAVORS:
        for group in LIBRARY_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_2*.lib*"
            found = sorted(glob.glob(os.path.join(folder, pattern)))
            if not found:
                raise CheckError(f"no {group} {flavor} {CORNERS[corner]} Liberty in {folder}")
            files.append(found[0])
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    return files


def drop_nets(source, count, folder):
    """A copy of a SPEF without every thousandth net, up to count nets, for the fault case."""
    kept = []
    dropped = []
    nets = 0
    skipping = False
    with open(source) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                skipping = nets % 1000 == 0 and len(dropped) < count
                if skipping:
                    dropped.append(line.split()[1])
            if not skipping:
                kept.append(line)
            elif line.startswith("*END"):
                skipping = False
    if len(dropped) < count:
        raise CheckError(f"{source} has too few nets to drop {count}")
    path = os.path.join(folder, "fault_" + os.path.basename(source))
    with open(path, "w") as handle:
        handle.writelines(kept)
    return path, dropped


def session(arguments, mode, corner, folder):
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(liberty(arguments.platform, corner)),
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
        "FLAT_SLICE_NETLIST": os.path.abspath(arguments.slice_netlist),
        "FLAT_TOP_SPEF": "" if arguments.estimate else os.path.abspath(arguments.top_spef.format(corner=corner)),
        "FLAT_SLICE_SPEF": "" if arguments.estimate else os.path.abspath(arguments.slice_spef.format(corner=corner)),
        "FLAT_SDC": " ".join(os.path.join(PROJECT, path) for path in MODES[mode]),
        "FLAT_CLOCK_TREE": "0" if arguments.ideal_clocks else "1",
        # Copies in eight slices and bus bits crowd the list, so far more paths are asked for than are shown.
        "FLAT_PATHS": str(arguments.paths * 50),
    })
    log = os.path.join(folder, f"{mode}_{corner}.log")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", SESSION], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        return mode, corner, log, f"ran past {arguments.timeout} s", time.time() - started
    if result.returncode != 0:
        return mode, corner, log, f"sta stopped with status {result.returncode}", time.time() - started
    return mode, corner, log, None, time.time() - started


class Result:
    def __init__(self, mode, corner, seconds):
        self.mode = mode
        self.corner = corner
        self.seconds = seconds
        self.worst = {}
        self.crossings = {"setup": [], "hold": []}
        self.unannotated = None
        self.dangling = None
        self.warnings = []
        self.slices = []

    def owner(self, name):
        for instance in self.slices:
            if name.startswith(instance + "/"):
                return instance
        return "top"


def read_log(log, mode, corner, seconds, estimate):
    result = Result(mode, corner, seconds)
    section = None
    found = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line in ("FLAT sdc begin", "FLAT spef begin"):
                section = line.split()[1]
            elif line in ("FLAT sdc end", "FLAT spef end"):
                section = None
            elif line == "FLAT annotation begin":
                result.unannotated = []
            elif section and re.match(r"(Warning|Error)", line):
                result.warnings.append(f"{section}: {line}")
            elif line.startswith(("FLAT unannotated ", "FLAT partial ")):
                result.unannotated.append(line.split(" ", 2)[1:])
            elif line.startswith("FLAT dangling "):
                result.dangling = int(line.split()[2])
            elif line.startswith("FLAT found "):
                found[line.split()[2]] = int(line.split()[3])
            elif line.startswith("FLAT slice "):
                result.slices.append(line.split(" ", 2)[2])
            elif line.startswith("FLAT macro_views "):
                if int(line.split()[2]) != len(MACROS):
                    raise CheckError(f"{log}: {line.split()[2]} macro views found for the derate, not {len(MACROS)}")
            elif line.startswith("FLAT worst "):
                _, _, check, slack, total = line.split()
                result.worst[check] = (float(slack), float(total))
            elif line.startswith("FLAT crossing "):
                _, _, check, slack, start, end = line.split(" ", 5)
                result.crossings[check].append((float(slack), start, end))
            elif line == "FLAT done":
                done = True
    if not done:
        raise CheckError(f"{log} has no end: the session stopped early")
    if len(result.slices) != SLICES:
        raise CheckError(f"{log}: {len(result.slices)} slices in the top, not {SLICES}")
    if set(result.worst) != {"setup", "hold"}:
        raise CheckError(f"{log}: worst slack not reported")
    for check, (slack, _) in result.worst.items():
        if abs(slack) > 1e20:
            raise CheckError(f"{log}: no {check} check is timed")
    if not estimate:
        if result.unannotated is None or result.dangling is None or set(found) != {"unannotated", "partial"}:
            raise CheckError(f"{log}: no parasitic annotation report")
        listed = len(result.unannotated) + result.dangling
        if listed != found["unannotated"] + found["partial"]:
            raise CheckError(f"{log}: {listed} drivers listed in the annotation report, "
                             f"which counts {found['unannotated'] + found['partial']}")
    for check in ("setup", "hold"):
        if not result.crossings[check]:
            raise CheckError(f"{log}: no {check} paths across the slice edges")
        result.crossings[check].sort()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", help="top's SPEF; {corner} becomes slow or fast")
    parser.add_argument("--slice-spef", help="slice's SPEF, read for every copy; {corner} becomes slow or fast")
    parser.add_argument("--estimate", action="store_true", help="time without parasitics; the results say so")
    parser.add_argument("--ideal-clocks", action="store_true", help="for databases without a clock tree")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers without parasitics allowed in each session")
    parser.add_argument("--paths", type=int, default=10, help="crossing paths listed for each mode and corner")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--drop-slice-nets", type=int, default=0,
                        help="leave this many nets out of the slice's SPEF; the check must then fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    started = time.time()
    folder = os.path.abspath(arguments.out)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        if shutil.which("sta") is None:
            raise CheckError("sta not found")
        modes = arguments.modes.split(",")
        corners = arguments.corners.split(",")
        for mode in modes:
            if mode not in MODES:
                raise CheckError(f"unknown mode {mode}")
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
        inputs = [arguments.top_netlist, arguments.slice_netlist]
        if arguments.estimate:
            if arguments.top_spef or arguments.slice_spef:
                raise CheckError("--estimate takes no SPEF")
        else:
            if not (arguments.top_spef and arguments.slice_spef):
                raise CheckError("both levels' SPEF are needed; --estimate times without parasitics")
            inputs += [spef.format(corner=corner) for spef in (arguments.top_spef, arguments.slice_spef)
                       for corner in corners]
        inputs += [os.path.join(PROJECT, path) for mode in modes for path in MODES[mode]]
        for corner in corners:
            inputs += liberty(arguments.platform, corner)
        for path in inputs:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
        os.makedirs(folder, exist_ok=True)

        if arguments.drop_slice_nets:
            if arguments.estimate or "{corner}" in arguments.slice_spef:
                raise CheckError("--drop-slice-nets needs one slice SPEF for every corner")
            arguments.slice_spef, dropped = drop_nets(arguments.slice_spef, arguments.drop_slice_nets, folder)
            say(f"flat_timing: fault: nets {', '.join(dropped)} left out of {arguments.slice_spef}")

        label = ESTIMATE if arguments.estimate else "parasitics from SPEF"
        clocks = "ideal clocks" if arguments.ideal_clocks else "propagated clocks"
        say(f"flat_timing: ltm_top with {SLICES} slices, {label}, {clocks}")
        say(f"  top netlist    {os.path.abspath(arguments.top_netlist)}")
        say(f"  slice netlist  {os.path.abspath(arguments.slice_netlist)}")
        if not arguments.estimate:
            say(f"  top SPEF       {os.path.abspath(arguments.top_spef)}")
            say(f"  slice SPEF     {os.path.abspath(arguments.slice_spef)}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            runs = [pool.submit(session, arguments, mode, corner, folder) for mode in modes for corner in corners]
            finished = [run.result() for run in runs]
        problems = [f"{mode} {corner}: {error}, see {log}" for mode, corner, log, error, _ in finished if error]
        if problems:
            raise CheckError("; ".join(problems))
        results = [read_log(log, mode, corner, seconds, arguments.estimate)
                   for mode, corner, log, _, seconds in finished]

        say()
        say(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'setup TNS':>10} {'hold ps':>8} {'hold TNS':>9} "
            f"{'cross setup':>12} {'cross hold':>11} {'unannotated':>12} {'time s':>7}")
        failures = []
        for result in results:
            unannotated = "-" if result.unannotated is None else str(len(result.unannotated))
            setup, setup_total = result.worst["setup"]
            hold, hold_total = result.worst["hold"]
            say(f"{result.mode:<6} {result.corner:<6} {setup:>9.1f} {setup_total:>10.1f} "
                f"{hold:>8.1f} {hold_total:>9.1f} {result.crossings['setup'][0][0]:>12.1f} {result.crossings['hold'][0][0]:>11.1f} "
                f"{unannotated:>12} {result.seconds:>7.0f}")
            where = f"{result.mode} at {result.corner}"
            for check in ("setup", "hold"):
                if result.worst[check][0] < 0:
                    failures.append(f"{check} misses by {-result.worst[check][0]:.1f} ps in {where}")
            if result.unannotated is not None and len(result.unannotated) > arguments.max_unannotated:
                kind, name = result.unannotated[0]
                failures.append(f"{len(result.unannotated)} drivers with loads not fully annotated in {where} "
                                f"(at most {arguments.max_unannotated}), first {name} ({kind})")
            if result.warnings:
                failures.append(f"{len(result.warnings)} warnings reading the constraints or parasitics "
                                f"of {where}, first {result.warnings[0]}")

        if not arguments.estimate:
            say("Drivers without loads, which have no net in the SPEF and are not counted above: "
                + ", ".join(f"{result.mode} {result.corner} {result.dangling}" for result in results))

        for result in results:
            for check in ("setup", "hold"):
                say()
                say(f"Worst {check} paths across slice edges, {result.mode} at {result.corner} ({label}):")
                classes = {}
                for slack, start, end in result.crossings[check]:
                    ends = ["top" if result.owner(name) == "top" else "slice" for name in (start, end)]
                    classes.setdefault(" -> ".join(ends), slack)
                say("  " + ", ".join(f"{kind} {slack:.1f}" for kind, slack in sorted(classes.items())))
                # Paths that differ only in bit or slice numbers are listed once, with their count.
                shown = {}
                for slack, start, end in result.crossings[check]:
                    key = re.sub(r"\[\d+\]", "[*]", f"{start} {end}")
                    if key not in shown:
                        if len(shown) == arguments.paths:
                            continue
                        shown[key] = [slack, 0, start, end]
                    shown[key][1] += 1
                for slack, copies, start, end in shown.values():
                    owners = f"{result.owner(start)} -> {result.owner(end)}"
                    say(f"  {slack:>8.1f}  x{copies:<3} {owners}  {start} -> {end}")

        say()
        say(f"flat_timing: {len(results)} sessions in {time.time() - started:.0f} s, logs in {folder}")
        if failures:
            for failure in failures:
                say(f"flat_timing: {failure}")
            raise CheckError(f"{len(failures)} problems" + (f" ({ESTIMATE})" if arguments.estimate else ""))
        say(f"flat_timing PASS ({label})")
        return 0
    except CheckError as error:
        say(f"flat_timing FAIL: {error}")
        return 1
    finally:
        if os.path.isdir(folder):
            with open(os.path.join(folder, "summary.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
