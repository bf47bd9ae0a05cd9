#!/usr/bin/env python3
"""Flat timing of ltm_top with every slice, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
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
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
CHECKS = ("setup", "hold")
KINDS = ("all", "ports", "edges")
KIND_TITLES = {"all": "endpoints", "ports": "paths at the top's ports", "edges": "paths across slice edges"}


class CheckError(Exception):
    pass


def corner_path(pattern, corner):
    return os.path.abspath(pattern.format(corner=corner, CORNER=CORNERS[corner]))


def liberty(platform, corner, folder):
    """The corner's cell and macro views. OpenSTA takes the ICG's clock arc condition as false once SE is
    held high, so in shift every gated register would read as unclocked: the sequential libraries are
    copied without that condition, as for the top's sign-off."""
    source = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavor in FLAVORS:
        for group in LIBRARY_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_2*.lib*"
            found = sorted(glob.glob(os.path.join(source, pattern)))
            if not found:
                raise CheckError(f"no {group} {flavor} {CORNERS[corner]} Liberty in {source}")
            files.append(found[0])
    files += [os.path.join(source, f"{macro}.lib") for macro in MACROS]
    if folder is None:
        return files

    copies = []
    conditions = 0
    for path in files:
        if "_SEQ_" in os.path.basename(path):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            conditions += text.count(ICG_CONDITION)
            path = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
            with open(path, "w") as handle:
                handle.write(text.replace(ICG_CONDITION, ""))
        copies.append(path)
    if conditions == 0:
        raise CheckError(f"no ICG clock condition in the {CORNERS[corner]} sequential libraries, which the "
                         "copies are made to remove")
    return copies


def drop_nets(source, count, path):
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
    with open(path, "w") as handle:
        handle.writelines(kept)
    return dropped


def run(command, environment, log, timeout, folder):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        return f"ran past {timeout} s, see {log}"
    if result.returncode != 0:
        return f"{command[0]} stopped with status {result.returncode}, see {log}"
    return None


def read_markers(log, known):
    """Every FLAT line of a log, split into words. A FLAT line of an unknown kind, or warnings while the
    constraints or parasitics are read, are faults of the session."""
    lines = []
    warnings = []
    section = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FLAT "):
                words = line.split()
                if words[1] not in known:
                    raise CheckError(f"{log}: line not understood: {line}")
                if words[1] in ("sdc", "spef"):
                    section = words[1] if words[2] == "begin" else None
                lines.append(words)
            elif section and re.match(r"\[?(warning|error)", line, re.IGNORECASE):
                warnings.append(f"{section}: {line}")
    if not lines or lines[-1] != ["FLAT", "done"]:
        raise CheckError(f"{log} has no end: the session stopped early")
    return lines, warnings


def resolve_constraints(arguments, mode, corner, folder, libraries):
    """The mode's SDC read on the top with its slice views, and written out with every budget resolved."""
    name = f"{mode}_{corner}"
    sdc = os.path.join(folder, f"{name}.sdc")
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_SLICE_LIBERTY": corner_path(arguments.slice_liberty, corner),
        "FLAT_TOP_ODB": os.path.abspath(arguments.top_odb),
        "FLAT_TOP_SPEF": "" if arguments.estimate else corner_path(arguments.top_spef, corner),
        "FLAT_SDC": " ".join(os.path.join(PROJECT, path) for path in MODES[mode]),
        "FLAT_CLOCK_TREE": "0" if arguments.ideal_clocks else "1",
        "FLAT_RESOLVED_SDC": sdc,
    })
    log = os.path.join(folder, f"{name}_reference.log")
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "port_reference.tcl")]
    error = run(command, environment, log, arguments.timeout, folder)
    if error:
        raise CheckError(f"{mode} {corner} constraints: {error}")

    lines, warnings = read_markers(log, {"sdc", "mean", "done"})
    if warnings:
        raise CheckError(f"{mode} {corner}: {len(warnings)} warnings reading the constraints, "
                         f"first {warnings[0]}, see {log}")
    means = {words[2]: float(words[3]) for words in lines if words[1] == "mean"}
    if not means:
        raise CheckError(f"{log}: no clock")

    with open(sdc) as handle:
        text = handle.read()
    references = sorted(set(re.findall(r"-clock \[get_clocks \{(\S+?)\}\].*?-reference_pin \[get_pins \{(.+?)\}\]",
                                       text)))
    if not arguments.ideal_clocks:
        missing = [clock for clock in means if clock not in {clock for clock, _ in references}]
        if missing:
            raise CheckError(f"{sdc}: no port budget of {', '.join(missing)} has a reference pin")
    if arguments.clock_period:
        text, count = re.subn(r"(create_clock -name clk -period )[0-9.]+", rf"\g<1>{arguments.clock_period}", text)
        if count != 1:
            raise CheckError(f"{sdc}: {count} definitions of clk, not one")
        with open(sdc, "w") as handle:
            handle.write(text)
    return sdc, means, references


def session(arguments, mode, corner, folder, libraries):
    started = time.time()
    sdc, means, references = resolve_constraints(arguments, mode, corner, folder, libraries)
    slice_spef = ""
    if not arguments.estimate:
        slice_spef = arguments.dropped.get(corner) or corner_path(arguments.slice_spef, corner)
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
        "FLAT_SLICE_NETLIST": os.path.abspath(arguments.slice_netlist),
        "FLAT_TOP_SPEF": "" if arguments.estimate else corner_path(arguments.top_spef, corner),
        "FLAT_SLICE_SPEF": slice_spef,
        "FLAT_SDC": sdc,
        "FLAT_REFERENCE_PINS": " ".join("{" + pin + "}" for _, pin in references),
        # Copies in eight slices and bus bits crowd the lists, so far more paths are asked for than are shown.
        "FLAT_PATHS": str(arguments.paths * 50),
    })
    log = os.path.join(folder, f"{mode}_{corner}.log")
    command = ["sta", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    error = run(command, environment, log, arguments.timeout, folder)
    if error:
        raise CheckError(f"{mode} {corner}: {error}")
    return read_log(log, mode, corner, arguments.estimate, means, references, time.time() - started)


class Result:
    def __init__(self, mode, corner, seconds, means, references):
        self.mode = mode
        self.corner = corner
        self.seconds = seconds
        self.means = means
        self.references = references
        self.arrivals = {}
        self.worst = {}
        self.paths = {(kind, check): [] for kind in KINDS for check in CHECKS}
        self.ports = {}
        self.unannotated = None
        self.dangling = None
        self.warnings = []
        self.slices = []

    def owner(self, name):
        for instance in self.slices:
            if name.startswith(instance + "/"):
                return instance
        return "top"


def number(text, log):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{log}: {text} is not a number")


def read_log(log, mode, corner, estimate, means, references, seconds):
    result = Result(mode, corner, seconds, means, references)
    lines, result.warnings = read_markers(log, {
        "sdc", "spef", "annotation", "found", "unannotated", "partial", "dangling", "slice", "macro_views",
        "reference", "worst", "endpoint", "crossing", "port", "port_slack", "paths", "done"})
    found = {}
    for words in lines:
        kind = words[1]
        if kind == "annotation" and words[2] == "begin":
            result.unannotated = []
        elif kind in ("unannotated", "partial"):
            result.unannotated.append((kind, words[2]))
        elif kind == "dangling":
            result.dangling = int(words[2])
        elif kind == "found":
            found[words[2]] = int(words[3])
        elif kind == "slice":
            result.slices.append(words[2])
        elif kind == "macro_views" and int(words[2]) != len(MACROS):
            raise CheckError(f"{log}: {words[2]} macro views found for the derate, not {len(MACROS)}")
        elif kind == "reference":
            result.arrivals[" ".join(words[4:])] = (number(words[2], log), number(words[3], log))
        elif kind == "worst":
            result.worst[words[2]] = (number(words[3], log), number(words[4], log))
        elif kind in ("endpoint", "crossing", "port"):
            check, slack, start, end = words[2], number(words[3], log), words[4], words[5]
            ports = "/" not in start or "/" not in end
            if kind == "endpoint":
                result.paths["all", check].append((slack, start, end))
            elif kind == "port":
                result.paths["ports", check].append((slack, start, end))
            elif not ports:
                result.paths["edges", check].append((slack, start, end))
        elif kind == "port_slack":
            result.ports[words[4]] = (number(words[2], log), number(words[3], log))

    if len(result.slices) != SLICES:
        raise CheckError(f"{log}: {len(result.slices)} slices in the top, not {SLICES}")
    if set(result.worst) != set(CHECKS):
        raise CheckError(f"{log}: worst slack not reported")
    for check, (slack, _) in result.worst.items():
        if not math.isfinite(slack) or abs(slack) > 1e20:
            raise CheckError(f"{log}: no {check} check is timed")
    for _, pin in references:
        arrival = result.arrivals.get(pin)
        if arrival is None or not all(math.isfinite(value) and abs(value) < 1e20 for value in arrival):
            raise CheckError(f"{log}: no clock arrival at the reference pin {pin}")
    if not estimate:
        if result.unannotated is None or result.dangling is None or set(found) != {"unannotated", "partial"}:
            raise CheckError(f"{log}: no parasitic annotation report")
        listed = len(result.unannotated) + result.dangling
        if listed != found["unannotated"] + found["partial"]:
            raise CheckError(f"{log}: {listed} drivers listed in the annotation report, "
                             f"which counts {found['unannotated'] + found['partial']}")
    for (kind, check), paths in result.paths.items():
        if not paths:
            raise CheckError(f"{log}: no {check} {KIND_TITLES[kind]}")
        paths.sort()
    if not result.ports:
        raise CheckError(f"{log}: no port slack reported")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", required=True, help="top database, whose constraints set the port budgets")
    parser.add_argument("--slice-odb", required=True, help="slice database, for the age of its SPEF")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-liberty", required=True,
                        help="slice's Liberty view as the top's sign-off reads it; {corner} becomes slow or fast")
    parser.add_argument("--top-spef", help="top's SPEF; {corner} becomes slow or fast, {CORNER} SS or FF")
    parser.add_argument("--slice-spef", help="slice's SPEF, read for every copy; {corner} and {CORNER} as above")
    parser.add_argument("--estimate", action="store_true", help="time without parasitics; the results say so")
    parser.add_argument("--ideal-clocks", action="store_true", help="for databases without a clock tree")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers without parasitics allowed in each session")
    parser.add_argument("--paths", type=int, default=10, help="paths of each kind listed for each mode and corner")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--drop-slice-nets", type=int, default=0,
                        help="leave this many nets out of the slice's SPEF; the check must then fail")
    parser.add_argument("--clock-period", type=float, default=0,
                        help="time clk at this period (ps) in place of the SDC's; the check must then fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    arguments.dropped = {}

    started = time.time()
    folder = os.path.abspath(arguments.out)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        for tool in ("sta", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        modes = arguments.modes.split(",")
        corners = arguments.corners.split(",")
        for mode in modes:
            if mode not in MODES:
                raise CheckError(f"unknown mode {mode}")
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")

        inputs = [arguments.top_odb, arguments.slice_odb, arguments.top_netlist, arguments.slice_netlist]
        inputs += [corner_path(arguments.slice_liberty, corner) for corner in corners]
        if arguments.estimate:
            if arguments.top_spef or arguments.slice_spef:
                raise CheckError("--estimate takes no SPEF")
        else:
            if not (arguments.top_spef and arguments.slice_spef):
                raise CheckError("both levels' SPEF are needed; --estimate times without parasitics")
            inputs += [corner_path(spef, corner) for spef in (arguments.top_spef, arguments.slice_spef)
                       for corner in corners]
        inputs += [os.path.join(PROJECT, path) for mode in modes for path in MODES[mode]]
        for corner in corners:
            inputs += liberty(arguments.platform, corner, None)
        for path in inputs:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")

        # Parasitics extracted before their database was last written belong to an earlier layout.
        if not arguments.estimate:
            for database, spef in ((arguments.top_odb, arguments.top_spef), (arguments.slice_odb, arguments.slice_spef)):
                for corner in corners:
                    if os.path.getmtime(corner_path(spef, corner)) < os.path.getmtime(database):
                        raise CheckError(f"{corner_path(spef, corner)} is older than {os.path.abspath(database)}")

        os.makedirs(folder, exist_ok=True)
        library_folder = os.path.join(folder, "liberty")
        os.makedirs(library_folder, exist_ok=True)
        libraries = {corner: liberty(arguments.platform, corner, library_folder) for corner in corners}

        if arguments.drop_slice_nets:
            if arguments.estimate:
                raise CheckError("--drop-slice-nets needs the slice's SPEF")
            for corner in corners:
                path = os.path.join(folder, f"fault_slice_{corner}.spef")
                dropped = drop_nets(corner_path(arguments.slice_spef, corner), arguments.drop_slice_nets, path)
                arguments.dropped[corner] = path
                say(f"flat_timing: fault: nets {', '.join(dropped)} left out of the {corner} slice SPEF ({path})")
        if arguments.clock_period:
            say(f"flat_timing: fault: clk timed at {arguments.clock_period:g} ps")

        label = ESTIMATE if arguments.estimate else "parasitics from SPEF"
        clocks = "ideal clocks" if arguments.ideal_clocks else "propagated clocks"
        say(f"flat_timing: ltm_top with {SLICES} slices, {label}, {clocks}")
        say(f"  top database   {os.path.abspath(arguments.top_odb)}")
        say(f"  slice database {os.path.abspath(arguments.slice_odb)}")
        say(f"  top netlist    {os.path.abspath(arguments.top_netlist)}")
        say(f"  slice netlist  {os.path.abspath(arguments.slice_netlist)}")
        say(f"  slice views    {os.path.abspath(arguments.slice_liberty)}")
        if not arguments.estimate:
            say(f"  top SPEF       {os.path.abspath(arguments.top_spef)}")
            say(f"  slice SPEF     {os.path.abspath(arguments.slice_spef)}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            runs = [pool.submit(session, arguments, mode, corner, folder, libraries[corner])
                    for mode in modes for corner in corners]
            problems = []
            results = []
            for job in runs:
                try:
                    results.append(job.result())
                except CheckError as error:
                    problems.append(str(error))
        if problems:
            raise CheckError("; ".join(problems))

        say()
        say("Port budgets count from the clock's mean arrival at the top's own registers, as the top's sign-off "
            "takes it:")
        for result in results:
            if not result.references:
                say(f"  {result.mode:<6} {result.corner:<6} ideal clock edges")
            for clock, pin in result.references:
                early, late = result.arrivals[pin]
                say(f"  {result.mode:<6} {result.corner:<6} {clock:<8} mean {result.means[clock]:7.1f} ps, "
                    f"at {pin} {early:.1f} to {late:.1f} ps flat")

        say()
        say(f"{'':14} {'setup (ps)':^34}  {'hold (ps)':^34}")
        say(f"{'mode':<6} {'corner':<6} {'worst':>8} {'TNS':>9} {'ports':>8} {'edges':>7}  "
            f"{'worst':>8} {'TNS':>9} {'ports':>8} {'edges':>7} {'unannotated':>12} {'time s':>7}")
        failures = []
        for result in results:
            unannotated = "-" if result.unannotated is None else str(len(result.unannotated))
            figures = []
            for check in CHECKS:
                worst, total = result.worst[check]
                figures.append(f"{worst:>8.1f} {total:>9.1f} {result.paths['ports', check][0][0]:>8.1f} "
                               f"{result.paths['edges', check][0][0]:>7.1f}")
            say(f"{result.mode:<6} {result.corner:<6} {figures[0]}  {figures[1]} {unannotated:>12} "
                f"{result.seconds:>7.0f}")
            where = f"{result.mode} at {result.corner}"
            for check in CHECKS:
                if result.worst[check][0] < 0:
                    _, start, end = result.paths["all", check][0]
                    failures.append(f"{check} misses by {-result.worst[check][0]:.1f} ps in {where} "
                                    f"({start} to {end})")
                for kind in ("ports", "edges"):
                    slack, start, end = result.paths[kind, check][0]
                    if slack < 0:
                        failures.append(f"{check} misses by {-slack:.1f} ps in {where}, {KIND_TITLES[kind]} "
                                        f"({start} to {end})")
            if result.unannotated is not None and len(result.unannotated) > arguments.max_unannotated:
                kind, name = result.unannotated[0]
                failures.append(f"{len(result.unannotated)} drivers with loads not fully annotated in {where} "
                                f"(at most {arguments.max_unannotated}), first {name} ({kind})")
            if result.warnings:
                failures.append(f"{len(result.warnings)} warnings reading the constraints or parasitics "
                                f"of {where}, first {result.warnings[0]}")
        say("Ports are paths from the top's data inputs or to its outputs. Edges are paths between registers "
            "across a slice's edge.")

        if not arguments.estimate:
            say("Drivers without loads, which have no net in the SPEF and are not counted above: "
                + ", ".join(f"{result.mode} {result.corner} {result.dangling}" for result in results))
        untimed = sorted({port for result in results for port, slacks in result.ports.items()
                          if all(abs(slack) > 1e20 for slack in slacks)})
        if untimed:
            say(f"Ports with no timed path in some mode: {', '.join(untimed[:8])}"
                + (f" and {len(untimed) - 8} more" if len(untimed) > 8 else ""))

        for result in results:
            for check in CHECKS:
                for kind in KINDS:
                    say()
                    say(f"Worst {check} {KIND_TITLES[kind]}, {result.mode} at {result.corner} ({label}):")
                    # Paths that differ only in bit or slice numbers are listed once, with their count.
                    shown = {}
                    for slack, start, end in result.paths[kind, check]:
                        key = re.sub(r"\[\d+\]", "[*]", f"{start} {end}")
                        if key not in shown:
                            if len(shown) == arguments.paths:
                                continue
                            shown[key] = [slack, 0, start, end]
                        shown[key][1] += 1
                    for slack, copies, start, end in shown.values():
                        owners = f"{result.owner(start)} -> {result.owner(end)}"
                        say(f"  {slack:>8.1f}  x{copies:<3} {owners}  {start} -> {end}")

        with open(os.path.join(folder, "ports.tsv"), "w") as handle:
            handle.write("mode\tcorner\tport\tsetup_ps\thold_ps\n")
            for result in results:
                for port, (setup, hold) in sorted(result.ports.items()):
                    handle.write(f"{result.mode}\t{result.corner}\t{port}\t{setup:.2f}\t{hold:.2f}\n")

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
