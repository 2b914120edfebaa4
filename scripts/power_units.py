#!/usr/bin/env python3
"""Power of diveq by unit: the activity of two bench runs on the final netlist, and the table that compares them."""
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("clk_dsp", "clk_reg", "tck")
CLOCK_TREE = "clock tree"
PHYSICAL = "physical cells"
OTHER = "other"
TOP = "diveq"
# Rows that are no unit of the RTL: leakage of fill, decap and diodes, and cells that reach no register
EXEMPT = (PHYSICAL, OTHER)


def fail(text):
    print(f"POWER UNITS FAIL: {text}")
    sys.exit(1)


# Netlist

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_connections(body):
    """Pairs of pin and expression from '.PIN(expr), ...', where escaped names may hold any character but space."""
    pairs = []
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(body, position)
        if not match:
            if body[position:].strip():
                raise ValueError(f"unparsed connection '{body[position:position + 60]}'")
            return pairs
        position = match.end()
        start = position
        while body[position] != ")":
            if body[position] == "\\":
                while not body[position].isspace():
                    position += 1
            position += 1
        pairs.append((match[1], body[start:position].strip()))
        position += 1


def expression_nets(expression):
    """Nets of a connection, most significant first; None for a constant or an open pin."""
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation '{expression[:60]}'")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if not part or re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", part):
            nets.append(None)
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", part):
            nets.append(unescape(part))
        else:
            raise ValueError(f"unparsed net '{part}'")
    return nets


def read_netlist(path):
    """Ports {name: (direction, bits)} and instances {name: (cell, {pin: net})}; bus pins become PIN[i]."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        if match := re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement):
            direction, high, low, name = match.groups()
            bits = [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)] if high else [name]
            ports[name] = (direction, bits)
            continue
        if re.fullmatch(r"wire\s+(\[\d+:\d+\]\s+)?\S+", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = match[1], unescape(match[2]), match[3]
        pins = {}
        for pin, expression in split_connections(body):
            nets = expression_nets(expression)
            if len(nets) == 1 and not expression.startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (cell, pins)
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one flat module")
    return ports, instances


def read_liberty(paths):
    """Output pins, flops, clock gates and buffers or inverters of every cell."""
    outputs = collections.defaultdict(set)
    flops, gates, buffers, macros = set(), set(), set(), set()
    for path in paths:
        cell = pin = None
        inputs = collections.Counter()
        functions = {}
        with open(path) as handle:
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    cell, pin = match[1], None
                elif cell is None:
                    continue
                elif match := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)", line):
                    pin = match[1]
                elif match := re.match(r"\s*direction\s*:\s*\"?(\w+)", line):
                    if match[1] == "output" and pin:
                        outputs[cell].add(pin)
                    elif match[1] == "input" and pin:
                        inputs[cell] += 1
                elif match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line):
                    functions.setdefault(cell, match[1].replace(" ", ""))
                elif re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
                elif re.match(r"\s*memory\s*\(", line):
                    macros.add(cell)
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    gates.add(cell)
        for name, function in functions.items():
            if inputs[name] == 1 and function.replace("(", "").replace(")", "") in ("A", "!A"):
                buffers.add(name)
    if not flops or not gates or not macros:
        raise ValueError(f"{' '.join(paths)}: no flop, clock gate or macro found")
    return outputs, flops, gates, buffers, macros


def base_pin(pin):
    return pin.split("[", 1)[0]


# Activity of the simulation

def read_saif_tree(path):
    """Flat names below diveq_tb/dut with (T1, TC), the DURATION and TIMESCALE of a simulator's SAIF file."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = re.findall(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+", text)
    position = 0
    nets = {}
    header = {}

    def unescape_saif(name):
        return re.sub(r"\\(.)", r"\1", name)

    def walk(scope):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == ")":
                position += 1
                return
            if token != "(":
                raise ValueError(f"{path}: unexpected '{token}' at token {position}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "INSTANCE":
                name = unescape_saif(tokens[position])
                position += 1
                walk(scope + [name])
            elif keyword == "NET":
                while tokens[position] == "(":
                    name = unescape_saif(tokens[position + 1])
                    position += 2
                    values = {}
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = int(tokens[position + 2])
                        if tokens[position + 3] != ")":
                            raise ValueError(f"{path}: unparsed value of {name}")
                        position += 4
                    position += 1
                    if scope[:2] == ["diveq_tb", "dut"]:
                        nets[".".join(scope[2:] + [name])] = (values["T1"], values["TC"])
                position += 1
            elif keyword in ("DURATION", "TIMESCALE", "SAIFVERSION", "DIRECTION", "PROGRAM_NAME", "DIVIDER",
                             "DESIGN", "DATE", "VENDOR", "VERSION"):
                values = []
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                header[keyword] = values
                position += 1
            elif keyword == "SAIFILE":
                walk(scope)
                return
            else:
                raise ValueError(f"{path}: unknown SAIF section '{keyword}'")

    walk([])
    if "DURATION" not in header or header.get("TIMESCALE") != ["1ps"]:
        raise ValueError(f"{path}: no DURATION, or a TIMESCALE other than 1ps")
    if not nets:
        raise ValueError(f"{path}: no net below diveq_tb/dut")
    return nets, int(header["DURATION"][0])


def annotated_pins(ports, instances, flops, gates, macros, registers, activity):
    """Every pin that takes the simulation's activity: (instance or '', pin, name in the simulation, kind)."""
    pins = []
    for name, (direction, bits) in ports.items():
        for bit in bits:
            pins.append(("", bit, bit, "port"))
    for name, (cell, connections) in instances.items():
        if cell in flops:
            # The flop's own name comes last: it is the simulation's name of a packed array's bit, and of a wire
            # that the optimization found equal to the register
            register = name.split("$_", 1)[0]
            owner, keys = registers.get(register, ("", ()))
            found = [key for key in keys + (register,) if key in activity]
            pins.append((name, "Q", found[0] if found else None, "flop"))
        elif cell in gates:
            # clock tree synthesis clones a gate as NAME_splitN, each with the enable and clock of NAME
            scope = re.sub(r"_split\d+$", "", name)
            for pin in ("GATE", "GCLK"):
                pins.append((name, pin, f"{scope}.{pin}", "clock gate"))
        elif cell in macros:
            for pin in connections:
                pins.append((name, pin, f"{name}.{pin}", "SRAM"))
    return pins


def saif_name(name):
    return re.sub(r"([\[\]\\ ()])", r"\\\1", name)


def write_flat_saif(path, pins, activity, window_ps):
    """Flat SAIF of the design's own pins, one INSTANCE a cell, for read_saif -scope diveq."""
    by_instance = collections.defaultdict(list)
    for instance, pin, register, kind in pins:
        if register in activity:
            high, toggles = activity[register]
            by_instance[instance].append((pin, high, toggles))
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "diveq")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE 1ps)\n(DURATION {window_ps})\n (INSTANCE diveq\n")
        for instance in sorted(by_instance, key=lambda name: (name != "", name)):
            entries = "".join(f"    ({saif_name(pin)} (T0 {window_ps - high}) (T1 {high}) (TC {toggles}))\n"
                              for pin, high, toggles in by_instance[instance])
            if instance == "":
                saif.write(f"  (NET\n{entries}  )\n")
            else:
                saif.write(f"  (INSTANCE {saif_name(instance)}\n   (NET\n{entries}   )\n  )\n")
        saif.write(" )\n)\n")


def command_annotate(arguments):
    try:
        ports, instances = read_netlist(arguments.netlist)
        outputs, flops, gates, buffers, macros = read_liberty(arguments.liberty)
        registers = register_map(arguments.owners)
    except (OSError, ValueError, KeyError) as error:
        fail(error)

    runs = {}
    for name, path, start_ns in arguments.run:
        try:
            activity, duration_ps = read_saif_tree(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            fail(f"{path}: {error}")
        window_ps = duration_ps - round(float(start_ns) * 1000)
        if window_ps <= 0:
            fail(f"{path}: window from {start_ns} ns to the end of the file at {duration_ps} ps is empty")
        # The SAIF writer counts a rise at $dumpvars for every net that is high then. A net high all through the
        # window has not toggled, and any other net keeps that one count too many.
        for register, (high, toggles) in activity.items():
            if high > window_ps + 1:
                fail(f"{path}: {register} is high for {high} ps in a window of {window_ps} ps")
            if high >= window_ps and toggles == 1:
                activity[register] = (high, 0)
        runs[name] = (activity, window_ps)
    pins = annotated_pins(ports, instances, flops, gates, macros, registers, next(iter(runs.values()))[0])

    # A pin is annotated in every run or in none, so that a later run overwrites all of an earlier one
    found = [pin for pin in pins if all(pin[2] in activity for activity, _ in runs.values())]
    for name, (activity, window_ps) in runs.items():
        write_flat_saif(f"{arguments.out}/{name}.flat.saif", found, activity, window_ps)
    with open(f"{arguments.out}/flop_toggles.tsv", "w") as table:
        table.write("instance\t" + "\t".join(f"{name}_per_us" for name in runs) + "\n")
        for instance, pin, register, kind in found:
            if kind == "flop":
                rates = [activity[register][1] / (window_ps * 1e-6) for activity, window_ps in runs.values()]
                table.write(f"{instance}\t" + "\t".join(f"{rate:.4f}" for rate in rates) + "\n")

    totals = collections.Counter(kind for *_, kind in pins)
    taken = collections.Counter(kind for *_, kind in found)
    missing = sorted(set(pins) - set(found))
    with open(f"{arguments.out}/unannotated.txt", "w") as report:
        for instance, pin, register, kind in missing:
            report.write(f"{kind}\t{instance or '(port)'}\t{pin}\t{register or '(no register name)'}\n")

    status = 0
    lines = []
    for kind in ("flop", "clock gate", "SRAM", "port"):
        share = 100.0 * taken[kind] / totals[kind] if totals[kind] else 0.0
        floor = {"flop": arguments.min_flops_pct}.get(kind, 100.0)
        verdict = "PASS" if totals[kind] and share >= floor else "FAIL"
        status |= verdict == "FAIL"
        lines.append(f"{verdict} annotated/{kind}: {taken[kind]} of {totals[kind]} pins ({share:.2f}%, at least "
                     f"{floor:g}%)")
    for name, (activity, window_ps) in runs.items():
        lines.append(f"window {name}: {window_ps / 1e6:.4f} us, {len(activity)} nets in the simulation")

    # Synthesis drops constant and unread register bits, so some are expected here. Many more mean that the RTL is
    # not the netlist's.
    flop_names = {name.split("$_", 1)[0] for name, (cell, _) in instances.items() if cell in flops}
    register_bits = collections.defaultdict(set)
    for alias, (owner, keys) in registers.items():
        register_bits[keys].add(alias)
    alone = sum(1 for aliases in register_bits.values() if not aliases & flop_names)
    lines.append(f"RTL register bits: {len(register_bits)}, of which {alone} have no flop in the netlist")
    with open(f"{arguments.out}/annotation.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if status:
        fail(f"annotation below its floor; unannotated pins in {arguments.out}/unannotated.txt")


# Units

def unit_of(instance):
    """The top-level instance that holds an instance path, with the generate block around it (g_lane_a[0].u_fir)."""
    parts = instance.split(".") if instance else []
    for index, part in enumerate(parts):
        if not part.startswith("g_"):
            return ".".join(parts[:index + 1])
    return ".".join(parts) or TOP


def register_map(path):
    """Every name of every register bit: {name: (owner instance, names of the bit in the simulation)}.

    The cells of an elaboration before optimization are named after the register and its instance, and their Q bits
    carry every alias of the bit, among them the name that the final netlist gives the flop."""
    with open(path) as handle:
        module = json.load(handle)["modules"]["diveq"]
    bits = {}
    for name, cell in module["cells"].items():
        if not cell["type"].endswith(("dff", "dffe", "dffsr", "dffsre", "dlatch")):
            continue
        register = name.split("$driver$", 1)[1] if "$driver$" in name else name.lstrip("\\")
        owner = register.rsplit(".", 1)[0] if "." in register else ""
        width = len(cell["connections"]["Q"])
        for index, bit in enumerate(cell["connections"]["Q"]):
            # The simulator's SAIF numbers the bits of a vector from 0 at its LSB, whatever its declared range
            keys = (f"{register}[{index}]",) if width > 1 else (register, f"{register}[0]")
            if isinstance(bit, int):
                bits[bit] = (owner, keys)
    aliases = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if bit in bits:
                number = offset + (width - 1 - index if net.get("upto") else index)
                aliases[f"{name}[{number}]" if width > 1 or offset else name] = bits[bit]
    if not aliases:
        raise ValueError(f"{path}: no register found")
    return aliases


def assign_units(ports, instances, liberty, registers):
    """Unit of every instance of the netlist, and the way each was found."""
    outputs, flops, gates, buffers, macros = liberty
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net is None:
                continue
            if base_pin(pin) in outputs.get(cell, ()):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    units = {}
    how = {}

    # Clock tree: buffers, inverters and gates from each clock port to the clock pins
    if not all(port in ports for port in CLOCK_PORTS):
        raise ValueError(f"the netlist lacks one of the clock ports {CLOCK_PORTS}")
    frontier = [net for port in CLOCK_PORTS for net in ports[port][1]]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if cell in buffers or (cell in gates and pin == "CLK"):
                units[name] = CLOCK_TREE
                how[name] = "clock path"
                for out_pin, out_net in connections.items():
                    if base_pin(out_pin) in outputs[cell] and out_net and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)

    # Registers, gates and SRAMs from the RTL
    seeds = []
    for name, (cell, connections) in instances.items():
        if cell in flops:
            register = name.split("$_", 1)[0]
            if register in registers:
                owner = registers[register][0]
                how[name] = "register owner"
            else:
                owner = register.rsplit(".", 1)[0] if "." in register else ""
                how[name] = "register name"
            units[name] = unit_of(owner)
        elif cell in macros or cell in gates:
            # The logic in front of an SRAM or a clock gate belongs to the unit around it, not to the macro's row
            # or to the tree
            units[name] = f"SRAM {unit_of(name)}" if cell in macros else CLOCK_TREE
            how[name] = "SRAM" if cell in macros else "clock gate"
            seeds.append((name, unit_of(name)))
            continue
        elif not outputs.get(cell):
            units[name] = PHYSICAL
            how[name] = "no output"
            continue
        if name in units:
            seeds.append((name, units[name]))

    # Logic: the unit of the nearest register, gate or SRAM that it feeds, breadth first from all of them at once.
    # Ties go to the first seed by name.
    level = []
    for name, unit in sorted(seeds):
        cell, connections = instances[name]
        for pin, net in sorted(connections.items()):
            if net is not None and base_pin(pin) not in outputs.get(cell, ()):
                level.append((net, unit))
    for port, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            level.extend((bit, TOP) for bit in bits)
    while level:
        following = []
        for net, unit in level:
            name = driver.get(net)
            if name is None or name in units:
                continue
            units[name] = unit
            how[name] = "fan-out"
            cell, connections = instances[name]
            for pin, input_net in sorted(connections.items()):
                if input_net is not None and base_pin(pin) not in outputs.get(cell, ()):
                    following.append((input_net, unit))
        level = following

    for name in instances:
        if name not in units:
            units[name] = OTHER
            how[name] = "reaches no register"
    return units, how


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in W from a table of instance power."""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise ValueError(f"{path}: no instance")
    return table


def command_table(arguments):
    try:
        ports, instances = read_netlist(arguments.netlist)
        liberty = read_liberty(arguments.liberty)
        registers = register_map(arguments.owners)
        runs = {"workload": read_power(arguments.workload), "virus": read_power(arguments.virus)}
        signoff = read_power(arguments.signoff) if arguments.signoff else None
        units, how = assign_units(ports, instances, liberty, registers)
        toggles = collections.defaultdict(lambda: [0.0, 0.0])
        with open(arguments.toggles) as handle:
            if handle.readline().split() != ["instance", "workload_per_us", "virus_per_us"]:
                raise ValueError(f"{arguments.toggles}: unexpected header")
            for number, line in enumerate(handle, 2):
                fields = line.split("\t")
                if len(fields) != 3 or fields[0] not in units:
                    raise ValueError(f"{arguments.toggles}: unparsed line {number}: {line.strip()[:80]}")
                toggles[units[fields[0]]][0] += float(fields[1])
                toggles[units[fields[0]]][1] += float(fields[2])
    except (OSError, ValueError, KeyError) as error:
        fail(error)

    sums = {}
    for name, table in list(runs.items()) + ([("signoff", signoff)] if signoff else []):
        total = collections.Counter()
        missing = [instance for instance in instances if instance not in table]
        if missing:
            fail(f"{name}: {len(missing)} instances of the netlist have no power, such as {missing[:3]}")
        for instance, (cell, internal, switching, leakage, power) in table.items():
            unit = units.get(instance, PHYSICAL if not liberty[0].get(cell) else OTHER)
            total[unit] += power * 1e3
        sums[name] = total

    status = 0
    for total in sums.values():
        total[OTHER] += 0.0
    grand = {name: sum(total.values()) for name, total in sums.items()}
    order = sorted(sums["virus"], key=lambda unit: (unit in EXEMPT, unit.startswith("SRAM"), unit != CLOCK_TREE,
                                                    -sums["virus"][unit]))
    # The flops' own toggles, as simulated, beside the power, whose logic share is propagated
    lines = [f"{'unit':34} {'workload mW':>12} {'virus mW':>10} {'ratio':>7} {'flop toggles ratio':>19}"
             + (f" {'sign-off virus mW':>18}" if signoff else "") + "  verdict"]
    for unit in order:
        workload, virus = sums["workload"][unit], sums["virus"][unit]
        ratio = f"{virus / workload:7.2f}" if workload > 0 else f"{'-':>7}"
        flop_ratio = f"{toggles[unit][1] / toggles[unit][0]:19.2f}" if toggles[unit][0] > 0 else f"{'-':>19}"
        if unit in EXEMPT:
            verdict = "not judged"
        elif virus < workload:
            verdict = "FAIL"
            status = 1
        else:
            verdict = "PASS"
        lines.append(f"{unit:34} {workload:12.3f} {virus:10.3f} {ratio} {flop_ratio}"
                     + (f" {sums['signoff'][unit]:18.3f}" if signoff else "") + f"  {verdict}")
    all_toggles = [sum(rates[index] for rates in toggles.values()) for index in (0, 1)]
    lines.append(f"{'total':34} {grand['workload']:12.3f} {grand['virus']:10.3f} "
                 f"{grand['virus'] / grand['workload']:7.2f} {all_toggles[1] / all_toggles[0]:19.2f}"
                 + (f" {grand['signoff']:18.3f}" if signoff else ""))
    memories = {name: sum(power for unit, power in total.items() if unit.startswith("SRAM"))
                for name, total in sums.items()}
    lines.append(f"{'of which the ten SRAMs':34} {memories['workload']:12.3f} {memories['virus']:10.3f} "
                 f"{memories['virus'] / memories['workload']:7.2f} {'':19}"
                 + (f" {memories['signoff']:18.3f}" if signoff else ""))

    # The share of logic that no register claims must stay small, or the rows mean little
    for name in runs:
        share = 100.0 * sums[name][OTHER] / grand[name]
        verdict = "PASS" if share <= arguments.max_other_pct else "FAIL"
        status |= verdict == "FAIL"
        lines.append(f"{verdict} other/{name}: {sums[name][OTHER]:.3f} mW, {share:.2f}% of the total "
                     f"(at most {arguments.max_other_pct:g}%)")
    counts = collections.Counter(how.values())
    lines.append("instances by how their unit was found: "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if signoff:
        difference = grand["virus"] - grand["signoff"]
        lines.append(f"virus total {grand['virus']:.3f} mW against sign-off's {grand['signoff']:.3f} mW: "
                     f"{difference:+.3f} mW ({100 * difference / grand['signoff']:+.1f}%)")
    lines.append("POWER UNITS " + ("FAIL" if status else "PASS"))

    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(arguments.out.rsplit(".", 1)[0] + "_instances.tsv", "w") as report:
        report.write("instance\tunit\tfound_by\n")
        for name in sorted(instances):
            report.write(f"{name}\t{units[name]}\t{how[name]}\n")
    print("\n".join(lines))
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    annotate = commands.add_parser("annotate", help="map the simulation's activity onto the netlist's pins")
    annotate.add_argument("--netlist", required=True)
    annotate.add_argument("--liberty", action="append", required=True)
    annotate.add_argument("--owners", required=True)
    annotate.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "SAIF", "START_NS"))
    annotate.add_argument("--out", required=True)
    annotate.add_argument("--min-flops-pct", type=float, default=99.0)

    table = commands.add_parser("table", help="power by unit of the two runs, and the verdict")
    table.add_argument("--netlist", required=True)
    table.add_argument("--liberty", action="append", required=True)
    table.add_argument("--owners", required=True)
    table.add_argument("--workload", required=True)
    table.add_argument("--virus", required=True)
    table.add_argument("--toggles", required=True, help="flop_toggles.tsv of the annotation")
    table.add_argument("--signoff")
    table.add_argument("--max-other-pct", type=float, default=2.0)
    table.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"annotate": command_annotate, "table": command_table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
