#!/usr/bin/env python3
# Domain-off probe generator

import argparse
import json
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "genvar"}
DOMAIN = "u_msaa"


def fail(message):
    print(f"probes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Read the output pins of every cell and macro model
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            outputs = []
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?([\w\s,]+?);", body):
                outputs += [pin.strip() for pin in declaration.group(2).split(",") if pin.strip()]
            depth = re.search(r"\bparameter\s+WORD_DEPTH\s*=\s*(\d+)", body)
            models[name] = {
                "outputs": outputs,
                "sequential": re.search(r"\breg\s+notifier\b", body) is not None,
                "depth": int(depth.group(1)) if depth else 0,
            }
    return models


# Split a connection list into pin and expression
def parse_pins(text, where):
    pins = {}
    position = 0
    while True:
        while position < len(text) and (text[position].isspace() or text[position] == ","):
            position += 1
        if position >= len(text):
            return pins
        match = re.match(r"\.\s*(\w+)\s*\(", text[position:])
        if not match:
            fail(f"cannot read the connections of {where} near '{text[position:position + 40]}'")
        pin = match.group(1)
        position += match.end()
        depth = 1
        start = position
        while depth > 0:
            if position >= len(text):
                fail(f"unbalanced connection of pin {pin} of {where}")
            character = text[position]
            if character == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        pins[pin] = text[start:position - 1].strip()


# Read the modules, instances and connections of the netlist
def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        instances = []
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in KEYWORDS:
                continue
            if first == "assign":
                fail(f"module {name} has an assign statement ({statement[:60]}), which the probes cannot follow")
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                fail(f"cannot read statement '{statement[:80]}' in module {name}")
            cell, label, connections = instance.groups()
            instances.append((cell, label, parse_pins(connections, label)))
        modules[name] = instances
    return modules


# Read the output ports of a module
def read_output_ports(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {top} in {path}")
    ports = set()
    for declaration in re.finditer(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", match.group(1)):
        ports |= {plain(port.strip()) for port in declaration.group(2).split(",") if port.strip()}
    return ports


# Split a connection into the nets it names
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+")


def connection_nets(expression):
    nets = []
    for token in NET.findall(expression):
        if "'" in token or token.isdigit():
            continue
        nets.append(re.sub(r"\s+", "", plain(token)))
    return nets


def plain(label):
    return label[1:] if label.startswith("\\") else label


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", plain(name)).replace("/", ".")


def reference(labels):
    parts = []
    for label in labels:
        parts.append(label + " " if label.startswith("\\") else label)
    return "dut." + ".".join(parts)


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# Walk the hierarchy down to the cells
def collect_cells(modules, models, top):
    cells = []

    def walk(module, labels):
        for cell, label, pins in modules[module]:
            path = labels + [label]
            if base_cell(cell) in models:
                name = ".".join(plain_name(part) for part in path)
                cells.append({"cell": cell, "model": models[base_cell(cell)], "labels": path, "name": name, "pins": pins})
            elif cell in modules:
                walk(cell, path)
            else:
                fail(f"instance {label} is of {cell}, which is neither a module of the netlist nor a model")

    if top not in modules:
        fail(f"no module {top} in the netlist")
    walk(top, [])
    return cells


# Read the reset value of every register bit from the RTL
def read_reset_values(path, reset_net):
    with open(path) as handle:
        design = json.load(handle)
    if "tbu" not in design["modules"]:
        fail(f"{path} holds no module tbu")
    module = design["modules"]["tbu"]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            position = offset + (width - 1 - index if upto else index)
            names.setdefault(bit, []).append(name if width == 1 else f"{name}[{position}]")
    values = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if not re.match(r"^\$(s?dff|dffe|sdffe|sdffce|adff|adffe|aldff|dffsr|dffsre)$", kind):
            continue
        # Take only resets from the domain's reset input
        # Yosys also reads a constant that a data term selects as a
        # synchronous reset, which the domain reset does not clear.
        reset = None
        if kind.startswith("$sdff"):
            source = cell["connections"]["SRST"][0]
            if reset_net in names.get(source, []) and int(cell["parameters"]["SRST_POLARITY"], 2) == 0:
                reset = cell["parameters"]["SRST_VALUE"]
        for index, bit in enumerate(cell["connections"]["Q"]):
            value = reset[len(reset) - 1 - index] if reset else None
            for name in names.get(bit, []):
                values[name] = value
    return values


def register_name(name):
    name = re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset-values", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--domain-cells")
    parser.add_argument("--crossings")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    modules = read_netlist(arguments.netlist)
    cells = collect_cells(modules, models, "tbu")
    reset_values = read_reset_values(arguments.reset_values, DOMAIN + ".reset_n")

    # Sort the cells by domain
    # A placed design lists the cells that stand in the switched region, which
    # adds the buffers, hold cells and tie cells that the flow made there.
    # Without that list the domain is the hierarchy under u_msaa.
    under_domain = [cell for cell in cells if cell["name"] == DOMAIN or cell["name"].startswith(DOMAIN + ".")]
    if arguments.domain_cells:
        with open(arguments.domain_cells) as handle:
            listed = {plain_name(line.strip()) for line in handle if line.strip()}
        by_name = {cell["name"]: cell for cell in cells}
        missing = sorted(listed - by_name.keys())
        if missing:
            fail(f"{len(missing)} cells of {arguments.domain_cells} are not in the netlist, first {missing[0]}")
        domain_cells = [cell for cell in cells if cell["name"] in listed]
        outside = [cell["name"] for cell in under_domain if cell["name"] not in listed]
        if outside:
            print(f"probes: {len(outside)} cells named under {DOMAIN} stand outside the switched region and are "
                  f"always on, first {outside[0]}")
        hierarchy = {id(cell) for cell in under_domain}
        added = {}
        for cell in domain_cells:
            if id(cell) not in hierarchy:
                kind = re.sub(r"_ASAP7_75t_\w+$", "", cell["cell"])
                added[kind] = added.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(added.items(), key=lambda item: -item[1]))
        print(f"probes: {len(domain_cells)} cells in the switched region, {sum(added.values())} of them "
              f"outside {DOMAIN} ({summary or 'none'})")
    else:
        domain_cells = under_domain
    if not domain_cells:
        fail(f"no instance under {DOMAIN}")
    in_domain = {id(cell) for cell in domain_cells}
    always_on_flops = []
    domain_flops = []
    for cell in cells:
        if not re.match(r"^(DFF|SDF)", cell["cell"]):
            continue
        outputs = cell["model"]["outputs"]
        pin = "QN" if "QN" in outputs else "Q"
        if pin not in outputs:
            fail(f"flop {cell['name']} of {cell['cell']} has neither Q nor QN")
        cell["state_pin"] = pin
        if id(cell) in in_domain:
            domain_flops.append(cell)
        else:
            always_on_flops.append(cell)

    # Leave out the spare flops
    # A spare cell has no RTL register and drives nothing until an ECO uses it.
    spares = [flop for flop in domain_flops if flop["name"].startswith("spare_")]
    domain_flops = [flop for flop in domain_flops if not flop["name"].startswith("spare_")]
    if spares:
        print(f"probes: {len(spares)} spare flops of the domain left out", file=sys.stderr)

    # Look up the reset value of each domain flop
    unmatched = []
    checked = 0
    clock_flop = None
    for flop in domain_flops:
        register = register_name(flop["name"])
        if register not in reset_values:
            unmatched.append(flop["name"])
            continue
        value = reset_values[register]
        flop["reset"] = value
        if value in ("0", "1"):
            checked += 1
            if clock_flop is None and "_SDFF_" in flop["name"]:
                clock_flop = flop
    if unmatched:
        for name in unmatched[:10]:
            print(f"probes: no RTL register for domain flop {name}", file=sys.stderr)
        fail(f"{len(unmatched)} domain flops have no register of that name in the RTL")
    if checked == 0:
        fail("no domain flop has a reset value")
    if clock_flop is None:
        clock_flop = next(flop for flop in domain_flops if flop.get("reset") in ("0", "1"))

    # Find the clamp gates
    # Scan stitching adds an AND gate of its own (scan_out_clamp12) for each
    # chain of the domain, on the same clamp enable.
    clamps = []
    for cell in cells:
        match = re.match(r"^u_clamp_\w+\.clamp_bit\[\d+\]\.(low|high)\.u_gate$", cell["name"])
        if match and "B" in cell["pins"] and "Y" in cell["model"]["outputs"]:
            clamps.append((cell, match.group(1)))
    if not clamps:
        fail("no clamp gate u_clamp_*.clamp_bit[*].*.u_gate found")
    clamp = clamps[0]
    for cell in cells:
        if re.match(r"^scan_out_clamp\d+$", cell["name"]) and "B" in cell["pins"] and "Y" in cell["model"]["outputs"]:
            clamps.append((cell, "low"))

    # Find the nets that leave the domain other than through a clamp
    # An always-on cell fed from the domain sees a floating input while the
    # rail is off, so only the clamp gates may take one. The flat netlist of
    # a database names every net once, so drivers and loads meet by name.
    if arguments.crossings:
        if not arguments.domain_cells:
            fail("--crossings needs --domain-cells")
        driver = {}
        for cell in cells:
            for pin in cell["model"]["outputs"]:
                for net in connection_nets(cell["pins"].get(pin, "")):
                    driver[net] = cell
        clamp_ids = {id(cell) for cell, kind in clamps}
        crossings = []
        for cell in cells:
            if id(cell) in in_domain or id(cell) in clamp_ids:
                continue
            for pin, expression in cell["pins"].items():
                if pin in cell["model"]["outputs"]:
                    continue
                for net in connection_nets(expression):
                    source = driver.get(net)
                    if source is not None and id(source) in in_domain:
                        crossings.append(f"{source['name']} drives {cell['name']}.{pin} ({cell['cell']}) on {net}")
        for port in read_output_ports(arguments.netlist, "tbu"):
            for net, source in driver.items():
                if (net == port or net.startswith(port + "[")) and id(source) in in_domain:
                    crossings.append(f"{source['name']} drives output {net}")
        with open(arguments.crossings, "w") as handle:
            handle.write("".join(line + "\n" for line in crossings))
        print(f"probes: {len(crossings)} inputs of always-on cells or ports other than clamps take a domain net")

    lines = [f"// Generated by tests/domain_off/probes.py from {arguments.netlist}", ""]
    lines.append(f"localparam int ALWAYS_ON_FLOPS = {len(always_on_flops)};")
    lines.append(f"localparam int DOMAIN_FLOPS = {len(domain_flops)};")
    lines.append(f"localparam int DOMAIN_CELLS = {len(domain_cells)};")
    lines.append("")

    # Observe the state of every flop
    lines.append("wire [ALWAYS_ON_FLOPS-1:0] always_on_state;")
    for index, flop in enumerate(always_on_flops):
        lines.append(f"assign always_on_state[{index}] = {reference(flop['labels'])}.{flop['state_pin']};")
    lines.append("wire [DOMAIN_FLOPS-1:0] domain_state;")
    expected = []
    mask = []
    for index, flop in enumerate(domain_flops):
        lines.append(f"assign domain_state[{index}] = {reference(flop['labels'])}.{flop['state_pin']};")
        value = flop.get("reset")
        if value in ("0", "1"):
            pin_value = int(value) ^ (1 if flop["state_pin"] == "QN" else 0)
            expected.append(str(pin_value))
            mask.append("1")
        else:
            expected.append("0")
            mask.append("0")
    lines.append(f"localparam logic [DOMAIN_FLOPS-1:0] DOMAIN_EXPECTED = {len(domain_flops)}'b{''.join(reversed(expected))};")
    lines.append(f"localparam logic [DOMAIN_FLOPS-1:0] DOMAIN_CHECKED = {len(domain_flops)}'b{''.join(reversed(mask))};")
    lines.append("")

    # Watch the clamps and the domain clock
    gate, kind = clamp
    if kind == "low":
        lines.append(f"wire clamp_open = {reference(gate['labels'])}.B;")
    else:
        lines.append(f"wire clamp_open = ~{reference(gate['labels'])}.B;")
    lines.append(f"wire domain_clock = {reference(clock_flop['labels'])}.CLK;")
    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines.append("wire [CLAMPS-1:0] clamp_outputs;")
    for index, (cell, kind) in enumerate(clamps):
        lines.append(f"assign clamp_outputs[{index}] = {reference(cell['labels'])}.Y;")
    lines.append("")

    # Force every domain output unknown
    forced = []
    macros = []
    for cell in domain_cells:
        model = cell["model"]
        if model["depth"]:
            macros.append(cell)
        for pin in model["outputs"]:
            forced.append(f"{reference(cell['labels'])}.{pin}")
    lines.append("task automatic force_domain();")
    for net in forced:
        lines.append(f"    force {net} = 'x;")
    lines.append("endtask")
    lines.append("")

    # Leave the domain in a random state when the rail returns
    # Every sequential cell of the kit turns its state unknown when its timing
    # notifier changes, so that no flop keeps a value from before power-down.
    lines.append("task automatic release_domain();")
    sequential = [cell for cell in domain_cells if cell["model"]["sequential"]]
    for cell in sequential:
        notifier = f"{reference(cell['labels'])}.notifier"
        lines.append(f"    {notifier} = ({notifier} === 1'b1) ? 1'b0 : 1'b1;")
    for cell in macros:
        depth = cell["model"]["depth"]
        lines.append(f"    for (int word = 0; word < {depth}; word++) {reference(cell['labels'])}.mem[word] = 'x;")
    for net in forced:
        lines.append(f"    release {net};")
    lines.append("endtask")
    lines.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.names, "w") as handle:
        for flop in always_on_flops:
            handle.write(f"always_on {flop['name']}\n")
        for flop in domain_flops:
            handle.write(f"domain {flop['name']} reset {flop.get('reset') or 'none'}\n")
        for cell, kind in clamps:
            handle.write(f"clamp {cell['name']}\n")

    print(f"probes: {len(cells)} cells, {len(domain_cells)} in the domain with {len(forced)} outputs forced "
          f"and {len(macros)} macros")
    print(f"probes: {len(always_on_flops)} always-on flops, {len(domain_flops)} domain flops, "
          f"{checked} of them with a reset value in the RTL")
    print(f"probes: {len(clamps)} clamp gates, clamp enable seen at {gate['name']}, domain clock at {clock_flop['name']}")


if __name__ == "__main__":
    main()
