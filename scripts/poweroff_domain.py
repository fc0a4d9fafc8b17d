#!/usr/bin/env python3
"""Switched-domain forces for the power-off simulation"""

import argparse
import gzip
import json
import os
import re
import sys

SWITCHED_PREFIX = "u_core"
ALWAYS_ON_PREFIX = "u_aon"
CLAMP_VALUE = "1'b0"

# Clock and data nets of the flip-flop table inside each kit flip-flop model
FLOP_NETS = {}


def fail(message):
    sys.exit(f"poweroff_domain: {message}")


def note(message):
    print(f"poweroff_domain: {message}", flush=True)


def sv_name(name):
    """A hierarchical reference below dut for a netlist name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def sv_bit(name, index):
    return sv_name(name) if index is None else f"{sv_name(name)}[{index}]"


# Cell models
def read_models(paths):
    """Pin directions of every module, and the sequential cells (those with a timing notifier)."""
    directions = {}
    sequential = set()
    module_re = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    token_re = re.compile(r"\[[^\]]*\]|[A-Za-z_]\w*|[;,()]")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in module_re.finditer(text):
            name, body = match.group(1), match.group(2)
            pins = {}
            kind = None
            for token in token_re.findall(body):
                if token in ("input", "output", "inout"):
                    kind = token
                elif token in (";", ")"):
                    kind = None
                elif kind and token[0].isalpha() and token not in ("logic", "wire", "reg", "signed"):
                    pins[token] = kind
            directions[name] = pins
            if re.search(r"\breg\s+notifier\s*;", body):
                sequential.add(name)
            flop = re.search(r"\baltos_dff\s*\(\s*\w+\s*,\s*notifier\s*,\s*(\w+)\s*,\s*(\w+)\s*,", body)
            if flop:
                FLOP_NETS[name] = (flop.group(1), flop.group(2))
    return directions, sequential


def kit_flavours(directions, sequential):
    """The kit models only the R flavour of each cell; the netlist also uses L and SL."""
    for name in list(directions):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                other = name[:-1] + flavour
                directions.setdefault(other, directions[name])
                if name in sequential:
                    sequential.add(other)
                if name in FLOP_NETS:
                    FLOP_NETS.setdefault(other, FLOP_NETS[name])


def macro_memories(paths):
    """Storage array and output of each macro model, as (array, depth, outputs)."""
    memories = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        array = re.search(r"^\s*logic\s*\[[^\]]+\]\s*(\w+)\s*\[(\d+)\]\s*;", text, re.M)
        outputs = re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)
        if not module or not array:
            fail(f"{path}: no module with a storage array")
        memories[module.group(1)] = (array.group(1), int(array.group(2)), outputs)
    return memories


# Netlist
def read_netlist(path):
    """Top ports and cell instances of a flat Verilog netlist, bit by bit."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")

    token_re = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,;:]")
    tokens = token_re.findall(text.split(";", 1)[1])
    widths = {}
    ports = {}
    cells = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def range_of():
        high = int(take())
        take()
        low = int(take())
        take()
        return high, low

    def expression():
        # A list of bits, most significant first
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            value = token.split("'")[1][1:].replace("_", "")
            return [("const", bit) for bit in value]
        net = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            token = take()
            if token == ":":
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [(net, index) for index in range(high, low + step, step)]
            return [(net, high)]
        if net in widths and widths[net] is not None:
            high, low = widths[net]
            step = -1 if high >= low else 1
            return [(net, index) for index in range(high, low + step, step)]
        return [(net, None)]

    while position < len(tokens):
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take()
                bounds = range_of()
            names = []
            while True:
                names.append(name_of(take()))
                if take() == ";":
                    break
            for net in names:
                widths[net] = bounds
                if token != "wire":
                    ports[net] = token
            continue
        cell_type = token
        instance = name_of(take())
        if take() != "(":
            fail(f"{path}: cannot read the instance {instance}")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{path}: instance {instance} has a connection by order")
            pin = take()
            take()
            if tokens[position] == ")":
                take()
                pins[pin] = []
                continue
            pins[pin] = expression()
            take()
        take()
        cells[instance] = (cell_type, pins)

    port_bits = {}
    for port, kind in ports.items():
        if widths[port] is None:
            port_bits[(port, None)] = kind
        else:
            high, low = widths[port]
            for index in range(min(high, low), max(high, low) + 1):
                port_bits[(port, index)] = kind
    return port_bits, cells


def read_supplies(path):
    """The supply net of every instance that the DEF connects to VDD or VDD_SW."""
    opener = gzip.open if path.endswith(".gz") else open
    supply = {}
    current = None
    with opener(path, "rt") as source:
        for line in source:
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                current = start.group(1) if start.group(1) in ("VDD", "VDD_SW") else None
            if current:
                for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if instance != "PIN" and instance != "*":
                        supply[instance.replace("\\", "")] = current
            if line.rstrip().endswith(";"):
                current = None
    return supply


def netlist_domains(cells, supply):
    """Split the cells by supply, with the name prefix for cells that the DEF gives none."""
    switched = set()
    unknown = []
    mismatched = []
    for instance, (cell_type, _pins) in cells.items():
        prefix = instance.split("/", 1)[0] if "/" in instance else ""
        domain = supply.get(instance)
        if domain is None:
            if prefix == SWITCHED_PREFIX:
                domain = "VDD_SW"
            elif prefix == ALWAYS_ON_PREFIX:
                domain = "VDD"
            elif cell_type.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp5")):
                continue
            else:
                unknown.append(instance)
                continue
        if (prefix == SWITCHED_PREFIX) != (domain == "VDD_SW") and prefix in (SWITCHED_PREFIX, ALWAYS_ON_PREFIX):
            mismatched.append(f"{instance} on {domain}")
        if domain == "VDD_SW":
            switched.add(instance)
    if unknown:
        fail(f"{len(unknown)} cells have no supply in the DEF and no domain prefix, e.g. {unknown[:5]}")
    if mismatched:
        note(f"{len(mismatched)} cells are named in one domain and supplied by the other, e.g. {mismatched[:3]}")
    return switched


def write_netlist(args):
    directions, sequential = read_models(args.models + args.macro_models)
    kit_flavours(directions, sequential)
    memories = macro_memories(args.macro_models)
    note(f"reading {args.netlist}")
    port_bits, cells = read_netlist(args.netlist)
    note(f"reading {args.def_file}")
    supply = read_supplies(args.def_file)
    switched = netlist_domains(cells, supply)
    note(f"{len(cells)} cells, {len(switched)} on VDD_SW")

    drivers = {}
    readers = {}
    for instance, (cell_type, pins) in cells.items():
        if cell_type not in directions:
            fail(f"no model for {cell_type} ({instance})")
        for pin, bits in pins.items():
            kind = directions[cell_type].get(pin)
            if kind is None:
                fail(f"{cell_type} has no pin {pin} ({instance})")
            for bit in bits:
                if bit[0] == "const":
                    continue
                if kind == "output":
                    drivers[bit] = instance
                else:
                    readers.setdefault(bit, []).append((instance, pin))

    leaving = []
    checked = {}
    for bit, driver in sorted(drivers.items(), key=lambda item: (item[0][0], item[0][1] or 0)):
        if driver not in switched:
            continue
        outside = [(instance, pin) for instance, pin in readers.get(bit, []) if instance not in switched]
        to_port = port_bits.get(bit) == "output"
        if not outside and not to_port:
            continue
        leaving.append(bit)
        if to_port:
            checked[sv_bit(*bit)] = f"output {bit[0]}"
        for instance, pin in outside:
            cell_type, pins = cells[instance]
            for out_pin, kind in directions[cell_type].items():
                if kind == "output" and out_pin in pins:
                    for out_bit in pins[out_pin]:
                        if out_bit[0] != "const":
                            checked[sv_bit(*out_bit)] = f"{instance} ({cell_type}) reading {sv_bit(*bit).strip()}"

    state_cells = sorted(instance for instance in switched if cells[instance][0] in sequential)
    flops = [instance for instance in state_cells if cells[instance][0] in FLOP_NETS]
    state_macros = sorted(instance for instance in switched if cells[instance][0] in memories)
    note(f"{len(leaving)} nets leave the switched domain, {len(checked)} always-on inputs are checked")
    note(f"{len(state_cells)} switched sequential cells ({len(flops)} flip-flops), {len(state_macros)} switched macros")
    if not leaving or not checked:
        fail("no net leaves the switched domain")

    with open(args.out, "w") as output:
        output.write(f"// Written by scripts/poweroff_domain.py from {args.netlist}\n\n")
        output.write("task automatic switched_domain_off();\n")
        for bit in leaving:
            output.write(f"  force dut.{sv_bit(*bit)} = 1'bx;\n")
        write_macro_forces(output, cells, memories, state_macros, "force", " = 'x")
        output.write("  switched_state_lost();\n")
        output.write("endtask\n\n")
        output.write("task automatic switched_domain_on();\n")
        for bit in leaving:
            output.write(f"  release dut.{sv_bit(*bit)};\n")
        write_macro_forces(output, cells, memories, state_macros, "release", "")
        output.write("  switched_state_lost();\n")
        output.write("  switched_state_random();\n")
        output.write("endtask\n\n")
        output.write("// A change of a cell's timing notifier sets its state unknown\n")
        output.write("task automatic switched_state_lost();\n")
        for instance in state_cells:
            reference = f"dut.{sv_name(instance)}.notifier"
            output.write(f"  {reference} = ({reference} === 1'b0);\n")
        output.write("endtask\n\n")
        write_random_flops(output, cells, flops, memories, state_macros)
        write_checks(output, checked)
        write_unknown_check(output, [f"dut.{sv_bit(*bit)}" for bit in leaving])
        write_state_check(output, [f"dut.{sv_name(instance)}.QN" for instance in flops], True)
        output.write("task automatic switched_asserts(input bit on);\nendtask\n")
    note(f"wrote {args.out}")


def write_random_flops(output, cells, flops, memories, macros):
    # Clock a drawn value into every flip-flop through the nets of its table, then hand both back to the cell
    output.write(f"bit [{max(len(flops), 1) - 1}:0] switched_power_up_bits;\n\n")
    output.write("task automatic switched_state_random();\n")
    output.write(f"  for (int index = 0; index < {len(flops)}; index++) switched_power_up_bits[index] = $urandom;\n")
    write_random_words(output, cells, memories, macros)
    for index, instance in enumerate(flops):
        clock, data = FLOP_NETS[cells[instance][0]]
        output.write(f"  force dut.{sv_name(instance)}.{data} = switched_power_up_bits[{index}];\n")
        output.write(f"  force dut.{sv_name(instance)}.{clock} = 1'b0;\n")
    output.write("  #0.001;\n")
    for instance in flops:
        clock, _data = FLOP_NETS[cells[instance][0]]
        output.write(f"  force dut.{sv_name(instance)}.{clock} = 1'b1;\n")
    output.write("  #0.001;\n")
    for instance in flops:
        clock, data = FLOP_NETS[cells[instance][0]]
        output.write(f"  release dut.{sv_name(instance)}.{data};\n")
        output.write(f"  release dut.{sv_name(instance)}.{clock};\n")
    output.write("endtask\n\n")


def write_macro_forces(output, cells, memories, macros, verb, value):
    for instance in macros:
        for name in memories[cells[instance][0]][2]:
            output.write(f"  {verb} dut.{sv_name(instance)}.{name}{value};\n")


def write_random_words(output, cells, memories, macros):
    # Fill the SRAMs with drawn words, since unknown words make gates more pessimistic than the silicon
    for instance in macros:
        array = memories[cells[instance][0]][0]
        reference = f"dut.{sv_name(instance)}.{array}"
        output.write(f"  foreach ({reference}[index]) {reference}[index] = {{$urandom, $urandom}};\n")


def write_checks(output, checked):
    output.write("function automatic int switched_inputs_clamped(input string when);\n")
    output.write("  int wrong = 0;\n")
    for reference, what in sorted(checked.items()):
        output.write(f"  if (dut.{reference} !== {CLAMP_VALUE}) begin\n")
        output.write(f"    wrong++;\n")
        output.write(f"    $error(\"%0t: %s: {what} is %b, not the clamp value\", $realtime, when, dut.{reference});\n")
        output.write("  end\n")
    output.write("  return wrong;\nendfunction\n\n")


def write_state_check(output, references, drawn):
    output.write(f"localparam int SWITCHED_STATE_COUNT = {len(references)};\n")
    output.write(f"localparam bit SWITCHED_STATE_DRAWN = 1'b{int(drawn)};\n\n")
    output.write("function automatic int switched_state_known();\n")
    output.write("  int known = 0;\n")
    for reference in references:
        output.write(f"  if (!$isunknown({reference})) known++;\n")
    output.write("  return known;\nendfunction\n\n")


def write_unknown_check(output, references):
    output.write("function automatic int switched_outputs_known();\n")
    output.write("  int known = 0;\n")
    for reference in references:
        output.write(f"  if (!$isunknown({reference})) known++;\n")
    output.write("  return known;\nendfunction\n\n")


# RTL
def read_hierarchy(path, top):
    """Ports, ranges and instances of each module of an elaborated design, and the module at each instance path."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    modules = {}
    for match in re.finditer(rf"^module\s+{name}\s*\((.*?)^endmodule", text, re.S | re.M):
        body = match.group(2)
        ports = {}
        ranges = {}
        for kind, bounds, names in re.findall(r"^\s*(input|output|inout|wire|reg)\b\s*(\[\d+:\d+\])?([^;]*);", body, re.M):
            for declared in re.sub(r"\[[^\]]*\]", " ", names).replace(",", " ").split():
                declared = declared.lstrip("\\")
                if bounds:
                    ranges[declared] = tuple(int(bound) for bound in bounds[1:-1].split(":"))
                if kind in ("input", "output", "inout"):
                    ports[declared] = kind
        instances = {}
        for child, instance, pins in re.findall(rf"^\s*{name}\s+{name}\s*\(\s*\n(.*?)^\s*\);", body, re.S | re.M):
            connections = dict(re.findall(r"^\s*\.(\w+)\((.*)\),?\s*$", pins, re.M))
            instances[instance.lstrip("\\")] = (child, connections)
        modules[match.group(1)] = (ports, ranges, instances)
    if top not in modules:
        fail(f"{path} holds no module {top}")

    paths = {}

    def walk(module, prefix):
        paths[prefix] = module
        for instance, (child, _connections) in modules[module][2].items():
            if child in modules:
                walk(child, f"{prefix}.{instance}" if prefix else instance)

    walk(top, "")
    return modules, paths


def connection_bits(expression, ranges, names):
    """The net bits of a port connection, from names, selects, concatenations and constants."""
    bits = []
    for token in re.findall(r"\d+'[bhd][0-9a-fA-FxXzZ_]+|(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+(?::\d+)?\])?", expression):
        if token[0].isdigit():
            continue
        select = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", token)
        net = select.group(1).lstrip("\\")
        if net not in names:
            fail(f"the connection {expression} names {net}, which has no bits")
        whole = names[net]["bits"]
        if select.group(2) is None:
            bits += whole
            continue
        low = min(ranges.get(net, (len(whole) - 1, 0)))
        high = int(select.group(2))
        last = int(select.group(3)) if select.group(3) else high
        bits += whole[min(high, last) - low:max(high, last) - low + 1]
    return bits


def read_enum_variables(paths):
    """Variables of an enum type, by module, from the source."""
    found = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(2)
            types = re.findall(r"\btypedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", body)
            names = set()
            for enum in types:
                for declared in re.findall(rf"^\s*(?:(?:input|output|var)\s+)*{enum}\s+([^;=]+);", body, re.M):
                    names.update(re.sub(r"\[[^\]]*\]", " ", declared).replace(",", " ").split())
            found[match.group(1)] = names
    return found


def source_module(module, enums):
    """The source name of a module that elaboration renamed for its parameters."""
    if module in enums:
        return module
    return re.sub(r"__[0-9a-f]+$", "", module)


def split_name(name, paths):
    """The instance path and local name of a hierarchical net name."""
    parts = name.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:cut])
        if prefix in paths:
            return prefix, ".".join(parts[cut:])
    return "", name


def unknown_value(reference, kind):
    if kind == "unpacked":
        return "'{default: 'x}"
    if kind == "enum":
        return f"type({reference})'('x)"
    return "'x"


def write_rtl(args):
    directions, sequential = read_models(args.models)
    modules, paths = read_hierarchy(args.hierarchy, args.top)
    enums = read_enum_variables(args.rtl)
    with open(args.nets) as source:
        design = json.load(source)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"{args.nets} holds no module {args.top}")
    prefix = SWITCHED_PREFIX + "."
    switched_module = paths.get(SWITCHED_PREFIX)
    if switched_module is None:
        fail(f"{args.hierarchy} has no instance {SWITCHED_PREFIX}")
    ports = modules[switched_module][0]
    switched_pins = modules[args.top][2][SWITCHED_PREFIX][1]
    outputs = [port for port, kind in ports.items() if kind == "output"]
    inputs = [port for port, kind in ports.items() if kind == "input"]
    if not outputs or not inputs:
        fail(f"{switched_module} declares no outputs or no inputs")

    # Readers of the switched outputs outside the switched domain
    names = module["netnames"]
    leaving = {}
    for port in outputs:
        net = names.get(prefix + port)
        if net is None:
            fail(f"{args.nets} has no net {prefix}{port}")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                leaving[bit] = f"{SWITCHED_PREFIX}.{port}[{index}]"
    checked = {}
    for instance, cell in module["cells"].items():
        if instance.startswith(prefix) or cell["type"].startswith("$"):
            continue
        pins = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pins.get(pin) != "input" or not any(bit in leaving for bit in bits):
                continue
            source = next(leaving[bit] for bit in bits if bit in leaving)
            for out_pin, kind in pins.items():
                if kind == "output":
                    checked[f"{instance}.{out_pin}"] = f"{instance} ({cell['type']}) reading {source}"

    # Register bits and kit state cells of the switched domain
    register_bits = set()
    state_cells = []
    for instance, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$aldff", "$dffsr"):
            register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif instance.startswith(prefix) and cell["type"] in sequential:
            state_cells.append(instance)

    # Leave out bits that the always-on domain drives into the switched one
    foreign = set()
    for port in inputs:
        if port not in switched_pins:
            fail(f"{SWITCHED_PREFIX}.{port} is not connected")
        bits = connection_bits(switched_pins[port], modules[args.top][1], names)
        foreign.update(bit for bit in bits if isinstance(bit, int))

    # Name the switched register variables
    # The nets name each element of an unpacked array apart, so the elements are joined into one force.
    types = {}
    skipped = []
    for name, net in names.items():
        bits = set(bit for bit in net["bits"] if isinstance(bit, int))
        if not name.startswith(prefix) or name[len(prefix):] in outputs or bits & foreign:
            continue
        if not bits & register_bits:
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*", name) or re.search(r"\._\d+_", name):
            skipped.append(name)
            continue
        path, local = split_name(name, paths)
        unit = paths[path]
        if modules[unit][0].get(local) == "input":
            continue
        variable = re.sub(r"(\[\d+\])+$", "", local)
        if variable != local:
            kind = "unpacked"
        elif variable in enums.get(source_module(unit, enums), ()):
            kind = "enum"
        else:
            kind = "packed"
        types[f"{path}.{variable}" if path else variable] = kind
    if skipped:
        fail(f"{len(skipped)} switched registers have no name the bench can reach, e.g. {skipped[:5]}")
    registers = sorted(types)
    state_cells.sort()
    unpacked = sum(1 for name in registers if types[name] == "unpacked")
    note(f"{len(outputs)} switched outputs, {len(checked)} always-on inputs are checked")
    note(f"{len(registers)} switched register variables ({unpacked} arrays), {len(state_cells)} kit state cells")

    def reference(name):
        return "dut." + name

    with open(args.out, "w") as output:
        output.write(f"// Written by scripts/poweroff_domain.py from {args.nets}\n\n")
        output.write("task automatic switched_domain_off();\n")
        for port in outputs:
            output.write(f"  force {reference(prefix + port)} = 'x;\n")
        for name in registers:
            output.write(f"  force {reference(name)} = {unknown_value(reference(name), types[name])};\n")
        output.write("  switched_state_lost();\n")
        output.write("endtask\n\n")
        output.write("task automatic switched_domain_on();\n")
        for port in outputs:
            output.write(f"  release {reference(prefix + port)};\n")
        for name in registers:
            output.write(f"  release {reference(name)};\n")
        output.write("  switched_state_lost();\n")
        output.write("endtask\n\n")
        output.write("// A change of a cell's timing notifier sets its state unknown\n")
        output.write("task automatic switched_state_lost();\n")
        for instance in state_cells:
            target = f"{reference(instance)}.notifier"
            output.write(f"  {target} = ({target} === 1'b0);\n")
        output.write("endtask\n\n")
        write_checks(output, checked)
        write_unknown_check(output, [reference(prefix + port) for port in outputs])
        write_state_check(output, [reference(name) for name in registers if types[name] != "unpacked"], False)
        output.write("// The switched domain's assertions mean nothing while it is unpowered\n")
        output.write("task automatic switched_asserts(input bit on);\n")
        output.write(f"  if (on) $asserton(0, dut.{SWITCHED_PREFIX});\n")
        output.write(f"  else $assertoff(0, dut.{SWITCHED_PREFIX});\n")
        output.write("endtask\n")
    note(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rtl = commands.add_parser("rtl")
    rtl.add_argument("--nets", required=True)
    rtl.add_argument("--hierarchy", required=True)
    rtl.add_argument("--top", required=True)
    rtl.add_argument("--rtl", nargs="+", required=True)
    rtl.add_argument("--out", required=True)
    rtl.add_argument("models", nargs="+")
    rtl.set_defaults(run=write_rtl)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--macro-models", nargs="*", default=[])
    netlist.add_argument("--out", required=True)
    netlist.add_argument("models", nargs="+")
    netlist.set_defaults(run=write_netlist)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
