"""Slice power by kind, unit, clock gate and register from a sign-off run's instance power and activity."""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

UNITS = (
    (r"g_bank\[\d+\]\.histogram_bank\.", "banks"),
    (r"g_bank\[\d+\]\.collision_queue\.", "collision queues"),
    (r"event_in\.", "event input"),
    (r"scanner\.", "scanner"),
    (r"quantile_table\.", "quantile table"),
    (r"postcard\.", "postcard"),
    (r"registers\.", "registers"),
    (r"reset_n\$", "registers"),
)
PORT_UNITS = (
    (r"^(ev_|timestamp)", "event input"),
    (r"^(pc_|slice_id)", "postcard"),
    (r"^(rb_|decay_tick|rst_n)", "registers"),
    (r"^scan_", "scan"),
)
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
MACRO_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}

# Registers that load in every cycle in the workload without need. Each has the flops (by name), the control flops
# whose share of cycles high (or transitions a cycle) is the duty that a gate would have, a factor on it, and the
# register groups behind whose logic would stop toggling too.
CANDIDATES = (
    ("bank second read path",
     r"g_bank\[\d\]\.histogram_bank\.second_(data|result)_(value|word|walker|inflight|writeback)",
     r"histogram_bank\.second_read_valid\$", "high", 1.0,
     r"histogram_bank\.(second_result_value|writeback_value)$|registers\.hist_data[01]$"
     r"|scanner\.g_walker\[\d\]\.(word_sum|buffer)$"),
    ("bank write-back register", r"g_bank\[\d\]\.histogram_bank\.writeback_(value|word)\[",
     r"histogram_bank\.writeback_valid\$", "high", 1.0, None),
    ("event input sample fields", r"event_in\.smp_(queue|class|port|sojourn|bucket)\[",
     r"event_in\.smp_valid\[", "high", 1.0, r"postcard\.pick_(queue|class|port|sojourn|bucket)$"),
    ("event input sample timestamp", r"event_in\.smp_timestamp\[", r"postcard\.pick_valid\$", "high", 1.0,
     r"postcard\.pick_timestamp$"),
    ("scanner thresholds", r"scanner\.g_walker\[\d\]\.threshold\[", r"scanner\.product_valid\$", "high", 0.25, None),
    ("scanner word sums and totals", r"scanner\.(total\[|g_walker\[\d\]\.word_sum(\[|_first|_last))",
     r"scanner\.g_walker\[\d\]\.word_sum_valid\$", "high", 1.0, None),
    ("scanner second pass",
     r"scanner\.g_walker\[\d\]\.(buffer\[|buffer_word|scaled(\[|_bucket|_first|_last)"
     r"|cumulative(\[|_bucket|_first|_last)|found|quantile)",
     r"scanner\.g_walker\[\d\]\.scaled_valid\$", "high", 1.0, None),
    ("scanner threshold unit", r"scanner\.(threshold_source|product_value|product_owner|product_index)",
     r"scanner\.threshold_active\$", "high", 1.0, None),
    ("scanner results", r"scanner\.result_data\[", r"scanner\.result_valid\[", "high", 1.0, None),
    ("event counters 1 to 9", r"registers\.counter_(value|increment)\[[1-9]\]",
     r"registers\.counter_value\[[1-9]\]\[0\]", "toggles", 1.0, None),
)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_liberty(paths):
    """Output pins and state-independent VDD leakage of every cell, and the clock pin energy of the macros."""
    outputs = defaultdict(set)
    leakage = {}
    clock_energy = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        clock_pin = False
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin, clock_pin = match.group(1), None, False
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line) and pin is None:
                    group = {}
                    continue
                if group is not None:
                    match = re.match(r"\s*(value|when|related_pg_pin)\s*:\s*\"?([^;\"]*)", line)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
                    elif "}" in line:
                        if "when" not in group and group.get("related_pg_pin") == "VDD":
                            leakage[cell] = float(group["value"])
                        group = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin, clock_pin = match.group(2), False
                    continue
                if pin is None:
                    continue
                if re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                elif re.match(r"\s*clock\s*:\s*true", line):
                    clock_pin = True
                elif clock_pin and cell.startswith("fake"):
                    match = re.match(r'\s*values\s*\(\s*"([\d.]+)', line)
                    if match:
                        clock_energy.setdefault(cell, []).append((pin, float(match.group(1))))
                        clock_pin = False
    return outputs, leakage, clock_energy


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: [nets]})}, and the port directions."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            if expression.startswith("{"):
                pins[pin] = [net_name(bit) for bit in expression[1:-1].split(",")]
            elif expression:
                pins[pin] = [net_name(expression)]
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, ports


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    """Transitions a second and share of time high, by port or instance.pin."""
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def kind_of(cell):
    if cell.startswith("fake"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "flop"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    return "logic"


def unit_of_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def unit_of_port(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    return "ports"


def register_of(name):
    match = re.match(r"^(.*?)(\[\d+\])*\$_\w+$", name)
    return match.group(1) if match else name


def threshold_voltage(cell):
    if cell.startswith("fake"):
        return "macro"
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "other")


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff/ltm_slice", help="the level's sign-off folder")
    parser.add_argument("--netlist", default="build/ltm_slice/results/asap7/ltm_slice/clockfix/6_final.v",
                        help="the netlist of the database that was signed off")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--registers", type=int, default=30, help="rows of the register table")
    args = parser.parse_args()

    for path in (args.signoff, args.netlist):
        if not os.path.exists(path):
            sys.exit(f"slice_power: FAIL, no {path}")
    figures = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    instances, ports = read_netlist(args.netlist)
    folder = os.path.join(args.platform, "lib", "NLDM")
    macros = sorted({cell for cell, _ in instances.values() if cell.startswith("fake")})
    outputs, typical_leakage, clock_energy = read_liberty(
        sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
        + [os.path.join(folder, f"{cell}.lib") for cell in macros])
    _, slow_leakage, _ = read_liberty(sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*"))))

    missing = [name for name in power if name not in instances and kind_of(power[name][0]) != "physical"]
    if missing:
        sys.exit(f"slice_power: FAIL, {len(missing)} instances with power are not in the netlist ({missing[0]})")
    clock_density = activity["clk"][0]
    frequency = clock_density / 2

    def high(name):
        """Share of time that a flop's Q is high."""
        return 1 - activity[f"{name}.QN"][1] if f"{name}.QN" in activity else activity[f"{name}.Q"][1]

    def clock_duty(name):
        return activity.get(f"{name}.CLK", (clock_density, 0.5))[0] / clock_density

    def toggles(name):
        return activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] / frequency

    # Connectivity
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin in outputs.get(cell, ()) for net in pins.get(pin, ())]

    def input_nets(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if pin not in outputs.get(cell, ()) for net in nets]

    # Sign-off kinds, grouped as its power report groups them
    groups = {}
    for line in open(os.path.join(args.signoff, "power", "clocks.log")):
        parts = line.split()
        if len(parts) == 3 and parts[0] == "GROUP":
            groups.setdefault(parts[2], parts[1])
    kinds = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = {"macro": "macro", "physical": "physical"}.get(kind_of(cell), groups.get(name, "combinational"))
        for index, value in enumerate((internal, switching, leakage, total)):
            kinds[kind][index] += value
        kinds[kind][4] += 1
    rows = [[kind, count, mw(internal), mw(switching), mw(leakage), mw(total)]
            for kind, (internal, switching, leakage, total, count) in sorted(kinds.items(), key=lambda k: -k[1][3])]
    table("Sign-off kinds from instances.tsv (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"],
          rows)
    print("  report.json: " + ", ".join(f"{key} {figures[key]:.2f}" for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))
    added = figures["macro_power_mw"] - kinds["macro"][3] * 1e3
    print(f"  macro figure less the macros' own Liberty power: {added:.2f} mW, the [power.macro_mw] figures")

    # Clock domains, from the root and from each gate to the registers
    domain_of = {}
    tree_domain = {}

    def walk(net, domain):
        for name, pin in loads.get(net, ()):
            kind = kind_of(instances[name][0])
            if kind in ("flop", "macro") or (kind == "gate" and pin == "CLK"):
                domain_of[name] = domain
            elif kind == "logic" and CLOCK_TREE.match(name):
                tree_domain[name] = domain
                for out_net in output_nets(name):
                    walk(out_net, domain)

    walk("clk", "root")
    for name, (cell, pins) in instances.items():
        if kind_of(cell) == "gate":
            walk(pins["GCLK"][0], name)
    sinks = defaultdict(int)
    for domain in domain_of.values():
        sinks[domain] += 1
    tree_power = defaultdict(float)
    for name, domain in tree_domain.items():
        tree_power[domain] += power[name][4]

    # Units and register groups of the sequential cells
    unit = {}
    register = {}
    for name, (cell, pins) in instances.items():
        if kind_of(cell) in ("flop", "macro", "gate"):
            unit[name] = unit_of_name(name) or unit_of_name(domain_of.get(name, "")) or "registers"
            register[name] = register_of(name) if kind_of(cell) == "flop" else name

    # Clock tree and gates by the unit that they clock
    tree_of_unit = defaultdict(float)
    for name, domain in domain_of.items():
        tree_of_unit[unit[name]] += tree_power[domain] / sinks[domain]
    for name in instances:
        if kind_of(instances[name][0]) == "gate":
            tree_of_unit[unit[name]] += power[name][4]

    # Each logic cell goes to the registers, macros and ports that it feeds
    reach = {}

    def endpoints(net):
        if net in reach:
            return reach[net]
        reach[net] = frozenset()
        found = set()
        if ports.get(net) == "output":
            found.add(("port", unit_of_port(net)))
        for name, pin in loads.get(net, ()):
            kind = kind_of(instances[name][0])
            if kind in ("flop", "gate") and pin in ("SI", "SE"):
                found.add(("scan", "scan"))
            elif kind in ("flop", "gate", "macro"):
                found.add((register[name], unit[name]))
            elif kind == "logic" and not CLOCK_TREE.match(name):
                for out_net in output_nets(name):
                    found |= endpoints(out_net)
        reach[net] = frozenset(found)
        return reach[net]

    origin = {}

    def sources(net):
        if net in origin:
            return origin[net]
        origin[net] = frozenset()
        found = set()
        driver = drivers.get(net)
        if driver is not None and driver[0] is None:
            found.add(unit_of_port(driver[1]))
        elif driver is not None:
            name = driver[0]
            if kind_of(instances[name][0]) == "logic" and not CLOCK_TREE.match(name):
                for in_net in input_nets(name):
                    found |= sources(in_net)
            else:
                found.add(unit.get(name, "other"))
        origin[net] = frozenset(found)
        return origin[net]

    sys.setrecursionlimit(200000)
    shares = {}
    for name, (cell, pins) in instances.items():
        if kind_of(cell) != "logic" or name in tree_domain:
            continue
        found = set()
        for net in output_nets(name):
            found |= endpoints(net)
        functional = {item for item in found if item[1] != "scan"}
        found = functional or found or {("unloaded", "other")}
        # The crossbar has no registers: its logic feeds the queues from the event input's registers alone.
        if {item[1] for item in found} == {"collision queues"}:
            feeding = set()
            for net in input_nets(name):
                feeding |= sources(net)
            if feeding and feeding <= {"event input"}:
                found = {("crossbar", "crossbar")}
        shares[name] = {item: 1.0 / len(found) for item in found}

    def first_driver(name):
        """Input port or cell at the head of a chain of buffers."""
        while True:
            driver = drivers.get(instances[name][1]["A"][0])
            if driver is None or driver[0] is None:
                return "input ports"
            name = driver[0]
            if not (HOLD_BUFFER.match(name) or re.match(r"^(BUF|HB)", instances[name][0])):
                return "registers" if kind_of(instances[name][0]) in ("flop", "macro") else "logic"

    # Units
    unit_power = defaultdict(lambda: [0.0, 0.0, 0, 0])
    macro_power = defaultdict(float)
    register_power = defaultdict(lambda: [0.0, 0.0, 0, ""])
    hold_power = defaultdict(lambda: [0.0, 0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kind_of(cell)
        if kind == "physical":
            label = "physical cells"
        elif kind == "gate" or name in tree_domain:
            label = "clock tree"
        elif kind in ("flop", "macro"):
            label = unit[name]
            if kind == "macro":
                macro_power[label] += total
            entry = register_power[register[name]]
            entry[0] += total
            entry[2] += 1
            entry[3] = label
            unit_power[label][2 if kind == "flop" else 3] += 1
        elif HOLD_BUFFER.match(name):
            on_scan = {item[1] for item in shares[name]} == {"scan"}
            label = "scan" if on_scan else "hold buffers"
            where = "scan paths" if on_scan else f"functional paths from {first_driver(name)}"
            hold_power[where][0] += total
            hold_power[where][1] += 1
        else:
            for (group, home), share in shares[name].items():
                unit_power[home][0] += total * share
                unit_power[home][1] += share
                register_power[group][1] += total * share
                register_power[group][3] = register_power[group][3] or home
            continue
        unit_power[label][0] += total
        unit_power[label][1] += 1
    whole = sum(entry[0] for entry in unit_power.values())
    rows = [[home, round(cells), flops, count, mw(macro_power[home]), mw(watts - macro_power[home]),
             mw(watts), f"{100 * watts / whole:.1f}%", mw(tree_of_unit[home]) if home in tree_of_unit else ".."]
            for home, (watts, cells, flops, count) in sorted(unit_power.items(), key=lambda item: -item[1][0])]
    table("Units, each with the logic that feeds its registers (mW, Liberty power only)",
          ["unit", "cells", "flops", "macros", "macros mW", "cells mW", "power", "share", "its clock tree"], rows)
    print(f"  total {mw(whole)} mW over {len(power)} instances")
    rows = [[where, count, mw(watts)] for where, (watts, count) in sorted(hold_power.items())]
    table("Hold buffers by the pins that they feed and where their chain starts", ["paths", "buffers", "power"],
          rows)

    # Clock tree cells
    cells = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in list(tree_domain) + [name for name in instances if kind_of(instances[name][0]) == "gate"]:
        cell, internal, switching, leakage, total = power[name]
        entry = cells[cell]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
    rows = [[cell, count, mw(internal), mw(switching), mw(total)]
            for cell, (count, internal, switching, total) in sorted(cells.items(), key=lambda item: -item[1][3])[:6]]
    table("Clock tree cells (largest six)", ["cell", "count", "internal", "switching", "total"], rows)

    # Clock gates
    quiet = [power[name][4] for name in instances if kind_of(instances[name][0]) == "flop"
             and clock_duty(name) > 0.999 and toggles(name) == 0
             and activity.get(f"{name}.D", (1.0, 0.0))[0] == 0]
    clock_pin = sorted(quiet)[len(quiet) // 2]
    rows = []
    for domain in sorted(sinks, key=lambda item: (item != "root", item)):
        members = [name for name, home in domain_of.items() if home == domain]
        clocked = [name for name in members if kind_of(instances[name][0]) == "flop"]
        duty = 1.0 if domain == "root" else activity[f"{domain}.GCLK"][0] / clock_density
        rows.append([domain, len(clocked), len(members) - len(clocked), f"{100 * duty:.1f}%",
                     mw(tree_power[domain]), mw(sum(power[name][4] for name in clocked))])
    table("Clock gates and what they clock (duty: gated clock transitions over the root clock's)",
          ["gate", "flops", "other sinks", "duty", "tree mW", "flops mW"], rows)
    flops = [name for name in instances if kind_of(instances[name][0]) == "flop"]
    held = sum(1 - clock_duty(name) for name in flops) / len(flops)
    print(f"  {len(flops)} flops, clock pins held off on average: {100 * held:.1f}% (each flop's CLK activity)")
    print(f"  a flop clocked in every cycle with no data activity draws {clock_pin * 1e6:.2f} uW"
          f" (median of {len(quiet)} such flops)")
    print(f"  flop clock pins, estimated: {mw(clock_pin * sum(clock_duty(name) for name in flops))} mW"
          f" of the sequential {figures['sequential_power_mw']:.2f} mW")

    # Macros: clock pin energy against the port enables
    rows = []
    idle_total = 0.0
    for name in sorted(name for name in instances if kind_of(instances[name][0]) == "macro"):
        for pin, energy in clock_energy.get(instances[name][0], ()):
            transitions = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            enable = activity.get(f"{name}.{MACRO_ENABLES[pin]}", (0.0, 0.0))[1]
            watts = transitions * energy * 1e-12
            idle_total += watts * (1 - enable)
            rows.append([name, pin, f"{energy:.3f}", f"{100 * transitions / clock_density:.0f}%",
                         f"{100 * enable:.1f}%", mw(watts), mw(watts * (1 - enable))])
    table("Macro clock pins against their port enables (energy in pJ an edge, from the Liberty)",
          ["macro", "pin", "energy", "clock", "enable high", "clock mW", "idle mW"], rows)
    print(f"  macro clock pins {sum(float(row[5]) for row in rows):.2f} mW, of it while the port is disabled"
          f" {idle_total * 1e3:.2f} mW")

    # Registers
    rows = []
    for group, (own, logic, bits, home) in sorted(register_power.items(), key=lambda item: -sum(item[1][:2])):
        members = [name for name in flops if register[name] == group]
        if not members:
            continue
        rows.append([group, home, bits, f"{100 * sum(map(clock_duty, members)) / bits:.0f}%",
                     f"{sum(map(toggles, members)) / bits:.3f}", mw(own), mw(logic), mw(own + logic)])
        if len(rows) == args.registers:
            break
    table("Registers with the logic that feeds them (toggles: output transitions a bit a cycle)",
          ["register", "unit", "bits", "clock", "toggles", "own mW", "logic mW", "total mW"], rows)

    # Candidates: a gate at the control's duty scales the registers' own power, their share of the tree and the
    # logic behind them
    rows = []
    for label, pattern, control, measure, factor, behind in CANDIDATES:
        members = [name for name in flops if re.match(pattern, name)]
        controls = [name for name in flops if re.search(control, name)]
        duty = factor * sum(map(high if measure == "high" else toggles, controls)) / len(controls)
        own = sum(power[name][4] for name in members)
        tree = sum(tree_power[domain_of[name]] / sinks[domain_of[name]] for name in members)
        logic = sum(entry[1] for group, entry in register_power.items() if behind and re.search(behind, group))
        saving = (1 - duty) * (own + tree + logic)
        rows.append([label, len(members), f"{100 * duty:.1f}%", mw(own), mw(tree), mw(logic), mw(saving)])
    table("Registers loaded in every cycle without need, and the saving of a gate at the duty of their control",
          ["candidate", "flops", "duty", "own mW", "tree mW", "logic mW", "saving mW"], rows)
    print(f"  total {sum(float(row[6]) for row in rows):.2f} mW")

    # Leakage by threshold voltage, and scaled to the slow corner by each cell's Liberty leakage
    leakage = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leak, total) in power.items():
        if kind_of(cell) == "physical":
            continue
        entry = leakage[threshold_voltage(cell)]
        entry[0] += 1
        entry[1] += leak
        if cell in typical_leakage and typical_leakage[cell] > 0:
            entry[2] += leak * slow_leakage.get(cell, typical_leakage[cell]) / typical_leakage[cell]
        else:
            entry[2] += leak
    total = sum(entry[1] for entry in leakage.values())
    rows = [[vt, count, f"{typical * 1e6:.1f}", f"{100 * typical / total:.1f}%", f"{slow * 1e6:.1f}"]
            for vt, (count, typical, slow) in sorted(leakage.items(), key=lambda item: -item[1][1])]
    table("Leakage by threshold voltage (uW; typical corner as signed off, and scaled to SS 0.63 V 100 C)",
          ["cells", "count", "typical", "share", "slow"], rows)
    dynamic = figures["internal_power_mw"] + figures["switching_power_mw"]
    print(f"  dynamic {dynamic:.2f} mW, leakage {figures['leakage_power_mw']:.3f} mW"
          f" ({100 * figures['leakage_power_mw'] / (dynamic + figures['leakage_power_mw']):.1f}% of the Liberty power)")

    print("\nShare of cycles high of the control flops")
    for pattern in (r"histogram_bank\.second_read_valid\$", r"histogram_bank\.writeback_valid\$",
                    r"histogram_bank\.issue_valid\$", r"event_in\.smp_valid\[", r"event_in\.upd_valid\[",
                    r"postcard\.pick_valid\$", r"scanner\.product_valid\$",
                    r"scanner\.g_walker\[\d\]\.word_sum_valid\$",
                    r"scanner\.g_walker\[\d\]\.scaled_valid\$", r"scanner\.result_valid\[",
                    r"registers\.counter_increment\[\d\]\[0\]"):
        controls = [name for name in flops if re.search(pattern, name)]
        values = [high(name) for name in controls]
        print(f"  {pattern.replace(chr(92), '')}: {len(values)} flops,"
              f" {100 * min(values):.1f}% to {100 * max(values):.1f}%")


if __name__ == "__main__":
    main()
