#!/usr/bin/env python3
# Power census
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rd_out")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
TRACE_LEVELS = 3
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "load_slew", "fanout")


def fail(message):
    print(f"power_census: FAIL: {message}")
    sys.exit(1)


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_filler(cell):
    return cell.startswith(("FILLER", "DECAP", "TAPCELL"))


def read_netlist(path):
    print(f"power_census: reading netlist {path}")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    body = text.split(");", 1)[1] if ");" in text else ""
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)
    if not instances:
        fail("no instance parsed from the netlist")
    return instances


def read_power(path):
    print(f"power_census: reading power report {path}")
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the power report: {error}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        fail("power report header is not 'instance cell ... total_w'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"power report line {number} has {len(fields)} fields")
        try:
            power[fields[0]] = (fields[1], float(fields[5]), float(fields[4]))
        except ValueError:
            fail(f"power report line {number} has no number in total_w")
    if not power:
        fail("power report has no rows")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--out", required=True, help="table in reStructuredText")
    parser.add_argument("--label", default="")
    parser.add_argument("--list", help="file for the names of the ungated holding flops")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    power = read_power(arguments.power)

    # join the two
    missing = [name for name, (cell, _) in instances.items() if not is_filler(cell) and name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, first {missing[0]}")
    for name, (cell, _) in instances.items():
        if name in power and power[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {power[name][0]} in the power report")

    # drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # trace clock pins back through buffers and inverters
    def clock_source(net):
        seen = 0
        while net in driver and seen < 64:
            name, _ = driver[net]
            cell = instances[name][0]
            if cell.startswith("ICG"):
                return "gate"
            if not (is_buffer(cell) or is_inverter(cell)):
                return "other"
            net = instances[name][1].get("A")
            seen += 1
        return "port"

    # clock network: everything reached forward from the clock ports through buffers, inverters and gates
    tree = set()
    frontier = ["clk", "ring_clk"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if name in tree:
                continue
            if is_buffer(cell) or is_inverter(cell) or (cell.startswith("ICG") and pin == "CLK"):
                tree.add(name)
                for out_pin in ("Y", "GCLK"):
                    if out_pin in connections:
                        frontier.append(connections[out_pin])

    # a flop holds its value when its own output comes back into its D cone within a few levels
    def holds(name):
        cell, connections = instances[name]
        own = {connections.get("QN"), connections.get("Q")} - {None}
        for net in list(own):
            for load, pin in loads.get(net, []):
                if is_inverter(instances[load][0]) and "Y" in instances[load][1]:
                    own.add(instances[load][1]["Y"])
        level = {connections.get("D")}
        for _ in range(TRACE_LEVELS):
            if level & own:
                return True
            following = set()
            for net in level:
                if net in driver:
                    source, _ = driver[net]
                    source_cell, source_connections = instances[source]
                    if is_flop(source_cell) or source_cell.startswith("fake"):
                        continue
                    following.update(value for pin, value in source_connections.items() if pin not in OUTPUT_PINS)
            level = following
        return bool(level & own)

    flop_outputs = set()
    for name, (cell, connections) in instances.items():
        if is_flop(cell):
            flop_outputs.update(v for p, v in connections.items() if p in ("QN", "Q"))

    def unit_of(name):
        parts = name.split(".")
        return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"

    classes = collections.OrderedDict((key, [0, 0.0]) for key in (
        "ungated flops that hold their value through a feedback mux",
        "ungated flops loaded every cycle",
        "gated flops",
        "spare flops",
        "clock gates",
        "clock tree buffers",
        "inverters behind a flop's QN",
        "other inverters",
        "port buffers",
        "hold cells and hold buffers",
        "repair buffers",
        "other buffers",
        "spare gates",
        "macros",
        "other logic",
    ))
    holding_units = collections.defaultdict(lambda: [0, 0.0])
    holding_names = []
    inverter_origins = collections.OrderedDict((key, [0, 0.0]) for key in (
        "inserted by timing repair",
        "from synthesis or logic rebuilt by repair",
    ))
    thresholds = collections.OrderedDict((key, [0, 0.0, 0.0]) for key in ("SL", "L", "R", "macro"))
    total = 0.0
    for name, (cell, connections) in instances.items():
        if is_filler(cell):
            continue
        watts = power[name][1]
        total += watts
        threshold = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        threshold = thresholds[threshold.group(1) if threshold else "macro"]
        threshold[0] += 1
        threshold[1] += watts
        threshold[2] += power[name][2]
        if is_flop(cell) and name.startswith("spare_"):
            key = "spare flops"
        elif is_flop(cell):
            if clock_source(connections.get("CLK")) == "gate":
                key = "gated flops"
            elif holds(name):
                key = "ungated flops that hold their value through a feedback mux"
                holding_names.append(name)
                unit = re.sub(r"\[\d+\]", "[*]", unit_of(name))
                holding_units[unit][0] += 1
                holding_units[unit][1] += watts
            else:
                key = "ungated flops loaded every cycle"
        elif name.startswith("spare_"):
            key = "spare gates"
        elif cell.startswith("ICG"):
            key = "clock gates"
        elif name in tree:
            key = "clock tree buffers"
        elif cell.startswith("fake"):
            key = "macros"
        elif is_inverter(cell) and connections.get("A") in flop_outputs:
            key = "inverters behind a flop's QN"
        elif is_inverter(cell):
            key = "other inverters"
            origin = "inserted by timing repair" if name.startswith(REPAIR_PREFIXES) else \
                "from synthesis or logic rebuilt by repair"
            inverter_origins[origin][0] += 1
            inverter_origins[origin][1] += watts
        elif is_buffer(cell):
            if name.startswith("hold") or cell.startswith("HB"):
                key = "hold cells and hold buffers"
            elif name.startswith(("input", "output")):
                key = "port buffers"
            elif name.startswith(REPAIR_PREFIXES):
                key = "repair buffers"
            else:
                key = "other buffers"
        else:
            key = "other logic"
        classes[key][0] += 1
        classes[key][1] += watts

    # write the table
    lines = []
    title = f"Power census {arguments.label}".strip()
    lines.append(title)
    lines.append("-" * len(title))
    lines.append("")
    lines.append(f"Generated by scripts/power_census.py from {arguments.netlist} and {arguments.power}.")
    lines.append("")
    width = max(len(key) for key in classes)
    rule = "=" * width + "  " + "=" * 9 + "  " + "=" * 10
    lines += [rule, f"{'Class':<{width}}  {'Instances':>9}  {'Power (mW)':>10}", rule]
    for key, (count, watts) in classes.items():
        lines.append(f"{key:<{width}}  {count:>9,}  {watts * 1e3:>10.2f}")
    lines.append(f"{'total':<{width}}  {sum(c for c, _ in classes.values()):>9,}  {total * 1e3:>10.2f}")
    lines += [rule, ""]

    # Timing repair inserts inverters as well as buffers, under the same names.
    origin_width = max(len(key) for key in inverter_origins)
    rule = "=" * origin_width + "  " + "=" * 9 + "  " + "=" * 10
    lines += ["Other inverters by origin:", "", rule, f"{'Origin':<{origin_width}}  {'Instances':>9}  {'Power (mW)':>10}", rule]
    for key, (count, watts) in inverter_origins.items():
        lines.append(f"{key:<{origin_width}}  {count:>9,}  {watts * 1e3:>10.2f}")
    lines += [rule, ""]
    # Fill and decap cells are left out, as in the classes above.
    rule = "=" * 10 + "  " + "=" * 9 + "  " + "=" * 10 + "  " + "=" * 12
    lines += ["By threshold voltage:", "", rule,
              f"{'Threshold':<10}  {'Instances':>9}  {'Power (mW)':>10}  {'Leakage (uW)':>12}", rule]
    for key, (count, watts, leakage) in thresholds.items():
        label = {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(key, key)
        lines.append(f"{label:<10}  {count:>9,}  {watts * 1e3:>10.2f}  {leakage * 1e6:>12.1f}")
    lines += [rule, ""]
    unit_width = max([len(unit) for unit in holding_units] + [4])
    rule = "=" * unit_width + "  " + "=" * 9 + "  " + "=" * 10
    lines += ["Ungated holding flops by unit:", "", rule, f"{'Unit':<{unit_width}}  {'Flops':>9}  {'Power (mW)':>10}", rule]
    for unit, (count, watts) in sorted(holding_units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<{unit_width}}  {count:>9,}  {watts * 1e3:>10.3f}")
    lines += [rule, ""]
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(holding_names)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:len(classes) + 8]))
    print(f"power_census: wrote {arguments.out}")


if __name__ == "__main__":
    main()
