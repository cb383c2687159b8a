#!/usr/bin/env python3
"""Functional netlist patch"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}
PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


def log(message):
    print(f"netlist_patch: {message}", flush=True)


# Read the cells' pins and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            # Direction and function stand ahead of the pin's first group
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():body.find("{", pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# Parse a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    name_token = r"(\\\S+\s|[\w$]+)"
    instances = {}
    statement = re.compile(r"^\s*" + name_token + r"\s+" + name_token + r"\s*\((.*?)\);", re.S | re.M)
    for master, instance, connections in statement.findall(body):
        master = master.strip().lstrip("\\")
        if master in ("wire", "input", "output", "assign"):
            continue
        instance = instance.strip().lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[instance] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"netlist_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        self.values = {}

    def direction(self, master, pin):
        bus = re.sub(r"\[\d+\]$", "", pin)
        if master not in self.cells:
            return self.macro_pins.get((master, bus), "input")
        return self.cells[master].get(bus, ("input", None))[0]

    def sequential(self, instance):
        master = self.instances[instance][0]
        return master not in self.cells or SEQUENTIAL.match(master) is not None

    # Endpoints: inputs of registers, clock gates and macros, and output ports
    def endpoints(self):
        found = {}
        for instance, (master, pins) in self.instances.items():
            if not self.sequential(instance):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and pin not in CLOCK_PINS:
                    found[f"{instance}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[port] = port
        return found

    # Bit-parallel value of a net under random values at the boundary
    def value(self, net, boundary):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "" or self.sequential(instance):
                self.values[current] = boundary(current if instance == "" else f"{instance}/{pin}")
                stack.pop()
                continue
            master, pins = self.instances[instance]
            inputs = {name: net_name for name, net_name in pins.items() if self.direction(master, name) != "output"}
            pending = [net_name for net_name in inputs.values() if net_name not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.cells[master][pin][1]
            self.values[current] = evaluate(function, {name: self.values[net_name] for name, net_name in inputs.items()})
            stack.pop()
        return self.values[net]


def evaluate(function, inputs):
    if function is None:
        raise SystemExit("netlist_patch: a combinational output without a function")
    expression = function.strip()
    if expression in ("0", "1"):
        return MASK if expression == "1" else 0
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = {name: value for name, value in inputs.items()}
    return eval(expression, {"__builtins__": {}}, names) & MASK


def boundary_values(seed):
    values = {}

    def lookup(name):
        if name not in values:
            values[name] = random.Random(f"{seed}:{name}").getrandbits(PATTERN_BITS)
        return values[name]
    return lookup


def main():
    parser = argparse.ArgumentParser(description="Derive a functional patch from the patched synthesis")
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its pin directions")
    parser.add_argument("--prefix", default="eco_", help="prefix of the patch's new cells and nets")
    parser.add_argument("--layout", help="netlist of the routed level, whose nets the patch may reuse")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    log(f"{len(cells)} cells read from {len(arguments.liberty)} libraries")
    macro_pins = {}
    for path in arguments.macro_lef:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                name = re.sub(r"\[\d+\]$", "", pin.group(1))
                if direction:
                    macro_pins[(macro.group(1), name)] = direction.group(1).lower()
    Design.macro_pins = macro_pins

    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    for design, label in ((old, arguments.old), (new, arguments.new)):
        unknown = {master for master, _ in design.instances.values()
                   if master not in cells and not any(key[0] == master for key in macro_pins)}
        if unknown:
            raise SystemExit(f"netlist_patch: {label}: no view of {sorted(unknown)}")
        log(f"{label}: {len(design.instances)} instances, {len(design.ports)} port bits")
    if old.ports != new.ports:
        raise SystemExit("netlist_patch: the patch changes the ports, which the layout keeps")

    # Compare every endpoint's function of the registers, macros and inputs
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        raise SystemExit(f"netlist_patch: the patch removes endpoints, such as {removed[0]}")
    added = sorted(set(new_endpoints) - set(old_endpoints))
    boundary = boundary_values("eco")
    changed = []
    for endpoint in sorted(set(old_endpoints) & set(new_endpoints)):
        if old.value(old_endpoints[endpoint], boundary) != new.value(new_endpoints[endpoint], boundary):
            changed.append(endpoint)
    log(f"{len(changed)} endpoints changed, {len(added)} added, of {len(new_endpoints)}")

    # Index the routed level's nets by their function
    # A net of the patched synthesis whose value equals that of a net of the
    # routed level, over every random pattern, is taken from the layout
    # rather than copied, so the cone stops there. Spare cells, tie cells and
    # constant nets are left out. The equivalence proof of the final netlist
    # confirms each reuse.
    reusable = {}
    if arguments.layout:
        layout = Design(arguments.layout, cells)
        log(f"{arguments.layout}: {len(layout.instances)} instances")
        for net, (instance, pin) in layout.driver.items():
            if instance == "" or instance.startswith("spare_") or layout.sequential(instance):
                continue
            master = layout.instances[instance][0]
            if master.startswith("TIE"):
                continue
            signature = layout.value(net, boundary)
            if signature in (0, MASK):
                continue
            # Prefer a net that no buffer delays
            known = reusable.get(signature)
            if known is None or (known[2].startswith(("BUF", "HB")) and not master.startswith(("BUF", "HB"))):
                reusable[signature] = (instance, pin, master)
        log(f"{len(reusable)} functions of the routed level indexed for reuse")

    # Collect the fan-in cones of the changed and added endpoints
    new_registers = sorted({endpoint.split("/")[0] for endpoint in added})
    for instance in new_registers:
        if instance not in new.instances or not new.sequential(instance):
            raise SystemExit(f"netlist_patch: added endpoint of {instance}, which is not a new register")
    cone = set()
    reused = {}
    stack = [new_endpoints[endpoint] for endpoint in changed + added]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None or source[0] == "" or new.sequential(source[0]):
            continue
        match = reusable.get(new.value(net, boundary))
        if match is not None:
            reused[net] = match[:2]
            continue
        cone.add(source[0])
        master, pins = new.instances[source[0]]
        stack.extend(value for pin, value in pins.items() if new.direction(master, pin) != "output")

    # Name each net of the patch by where the layout finds it
    def reference(net):
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"netlist_patch: net {net} of the patch has no driver")
        instance, pin = source
        if net in reused:
            return ["pin", *reused[net]]
        if instance == "":
            return ["port", pin]
        if instance in cone or instance in new_registers:
            # Only a rewired output port takes the copy's driver. Any other
            # port that the cone reads keeps its driver, and the copy drives
            # a net of its own.
            if net in changed:
                return ["portnet", net]
            return ["new", arguments.prefix + net.replace("[", "_").replace("]", "_").replace(".", "_")]
        return ["pin", instance, pin]

    def tcl(items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = []
    for instance in sorted(cone):
        master, pins = new.instances[instance]
        lines.append(tcl(["cell", arguments.prefix + instance.replace(".", "_"), master]))
        for pin, net in sorted(pins.items()):
            lines.append(tcl(["pin", arguments.prefix + instance.replace(".", "_"), pin] + reference(net)))
    for instance in new_registers:
        master, pins = new.instances[instance]
        lines.append(tcl(["flop", instance, master]))
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                source = new.driver.get(net)
                if source is None:
                    raise SystemExit(f"netlist_patch: {instance} has an undriven clock")
                lines.append(tcl(["clock", instance, pin] + (["port", net] if source[0] == "" else
                                                              ["pin", source[0], source[1]])))
            else:
                lines.append(tcl(["pin", instance, pin] + reference(net)))
    for endpoint in changed:
        if "/" in endpoint:
            instance, pin = endpoint.split("/", 1)
            lines.append(tcl(["rewire", instance, pin] + reference(new_endpoints[endpoint])))
        else:
            lines.append(tcl(["output", endpoint] + reference(endpoint)))

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco/netlist_patch.py; do not edit\n")
        handle.write("\n".join(lines) + "\n")

    # Report the patch
    masters = defaultdict(int)
    for instance in cone:
        masters[new.instances[instance][0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"old netlist {arguments.old}\nnew netlist {arguments.new}\n")
        handle.write(f"endpoints changed {len(changed)}\n")
        for endpoint in changed:
            handle.write(f"  changed {endpoint}\n")
        handle.write(f"registers added {len(new_registers)}\n")
        for instance in new_registers:
            handle.write(f"  added {instance}\n")
        handle.write(f"nets reused from the layout {len(reused)}\n")
        for net in sorted(reused):
            handle.write(f"  reused {net} at {reused[net][0]}/{reused[net][1]}\n")
        handle.write(f"cone cells added {len(cone)}\n")
        for master in sorted(masters):
            handle.write(f"  {masters[master]:4d} {master}\n")
    log(f"{len(cone)} cone cells and {len(new_registers)} registers to add, {len(reused)} nets reused, "
        f"{len(changed)} endpoints to rewire")
    log(f"wrote {arguments.out} and {arguments.report}")


if __name__ == "__main__":
    sys.exit(main())
