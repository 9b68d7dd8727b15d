# ==============================================================================
# eco_cones.py : fan-in cones of changed endpoints as a patch
# ==============================================================================

import argparse
import re
import sys

# Registers carry a suffix for their reset kind, which may change with the RTL
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def rtl_name(name):
    return REGISTER_SUFFIX.sub("", name)


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = direction
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


# Structural signatures: a gate by its cell family and the signatures of its
# inputs, with the inputs that the cell treats alike (all inputs of a plain
# gate, A1 and A2 of an and-or gate) in sorted order, a register by its RTL
# name and pin, ports and placed wrapper cells by name. Buffers and delay
# cells pass their input's signature on. Equal signatures mean equal logic,
# so a gate of the patched netlist whose signature a net of the layout has
# is taken from the layout, not copied.
SYMMETRIC = {"and2", "and3", "and4", "nand2", "nand3", "nand4", "nor2", "nor3", "nor4",
             "or2", "or3", "or4", "xor2", "xnor2"}


class Signatures:
    def __init__(self, design, cells, is_output, is_register, table):
        self.design = design
        self.cells = cells
        self.table = table
        self.memo = {}
        self.drivers = {}
        self.is_register = is_register
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.drivers[net] = (name, pin)
        self.is_output = is_output

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = self.inputs_pending(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs_pending(self, net):
        if net not in self.drivers:
            return []
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if self.is_leaf(name, master, pins):
            return []
        return [input_net for input_pin, input_net in pins.items()
                if not self.is_output(master, input_pin) and input_net not in self.memo]

    def is_leaf(self, name, master, pins):
        return self.is_register(master, pins) or master.startswith("RM_") or name.endswith(".u_cell")

    def compute(self, net):
        if net not in self.drivers:
            return self.intern(("port", net))
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if self.is_register(master, pins):
            return self.intern(("register", rtl_name(name), pin))
        if self.is_leaf(name, master, pins):
            return self.intern(("cell", name, pin))
        family = re.sub(r"_\d+$", "", master).replace("sg13g2_", "")
        if re.match(r"(buf|dlygate)", family):
            return self.memo[pins["A"]]
        if family.startswith("tie") or family.startswith("slgcp"):
            return self.intern(("own", self.design, net))
        groups = {}
        for input_pin, input_net in pins.items():
            if not self.is_output(master, input_pin):
                if family in SYMMETRIC:
                    group = "all"
                elif re.match(r"[ao]\d+", family):
                    group = re.sub(r"\d+$", "", input_pin)
                else:
                    group = input_pin
                groups.setdefault(group, []).append(self.memo[input_net])
        return self.intern((family, tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items()))))

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", help="netlist of the layout, whose logic is reused where it matches")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    ports, cells = read_netlist(options.netlist)

    def is_output(master, pin):
        direction = directions.get((master, pin))
        if direction is None:
            sys.exit(f"eco_cones: {master} has no pin {pin} in the LEF")
        return direction == "OUTPUT"

    def is_register(master, pins):
        return "CLK" in pins and "Q" in pins and "GCLK" not in pins

    drivers = {}
    registers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
        if is_register(master, pins):
            registers[rtl_name(name)] = name

    # Nets of the layout by signature, the driving gate's before a buffer's
    reuse = {}
    table = {}
    patched = Signatures("patched", cells, is_output, is_register, table)
    if options.layout:
        _, layout_cells = read_netlist(options.layout)
        layout = Signatures("layout", layout_cells, is_output, is_register, table)

        def buffered(name):
            return re.match(r"sg13g2_(buf|dlygate)", layout_cells[name][0]) is not None

        for net, (name, pin) in sorted(layout.drivers.items()):
            signature = layout.of(net)
            if signature not in reuse or (buffered(reuse[signature][1]) and not buffered(name)):
                reuse[signature] = (net, name)

    # Endpoints from the comparison
    endpoints = []
    with open(options.endpoints) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] == "kind":
                continue
            endpoints.append(fields)
    if not endpoints:
        sys.exit(f"eco_cones: {options.endpoints} lists no endpoint")

    # A cone stops at registers, macros, placed wrapper cells and input
    # ports. Buffers of the netlist pass their input on, because the layout
    # buffers for its own loads.
    copied = {}
    order = []
    reused = set()

    def source(net):
        if net in ports and ports[net] == "input":
            return f"port:{net}"
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver in {options.netlist}")
        name, pin = drivers[net]
        master, pins = cells[name]
        if is_register(master, pins):
            return f"register:{rtl_name(name)}:{pin}"
        if master.startswith("RM_") or name.endswith(".u_cell"):
            return f"cell:{name}:{pin}"
        if re.match(r"sg13g2_buf_\d+$", master):
            return source(pins["A"])
        if patched.of(net) in reuse:
            reused.add(name)
            return f"existing:{reuse[patched.of(net)][0]}"
        if name not in copied:
            copied[name] = f"{options.prefix}_net_{len(copied)}"
            for input_pin, input_net in sorted(pins.items()):
                if not is_output(master, input_pin):
                    source(input_net)
            order.append(name)
        return f"net:{copied[name]}"

    lines = []
    for fields in endpoints:
        kind, name = fields[0], fields[1]
        if kind == "output":
            lines.append(("endpoint", "output", name, "-", source(name)))
        elif kind in ("data", "clear"):
            if name not in registers:
                sys.exit(f"eco_cones: no register {name} in {options.netlist}")
            master, pins = cells[registers[name]]
            pin = "D" if kind == "data" else "RESET_B"
            lines.append(("endpoint", kind, name, pin, source(pins[pin])))
        elif kind == "input":
            if name not in cells:
                sys.exit(f"eco_cones: no cell {name} in {options.netlist}")
            master, pins = cells[name]
            for pin, net in sorted(pins.items()):
                if not is_output(master, pin) and pin != "CLK":
                    lines.append(("endpoint", "input", name, pin, source(net)))
        elif kind == "removed":
            lines.append(("endpoint", "removed", name, "-", "-"))
        elif kind == "added":
            if name not in registers:
                sys.exit(f"eco_cones: no register {name} in {options.netlist}")
            master, pins = cells[registers[name]]
            lines.append(("register", registers[name], master, "-", "-"))
            for pin, net in sorted(pins.items()):
                if not is_output(master, pin):
                    lines.append(("endpoint", "added", name, pin, source(net)))
        else:
            sys.exit(f"eco_cones: unknown endpoint kind {kind}")

    # New gates in the order of their inputs
    for index, name in enumerate(order):
        master, pins = cells[name]
        gate = f"{options.prefix}_{index}"
        lines.append(("cell", gate, master, name, "-"))
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                lines.append(("pin", gate, pin, f"net:{copied[name]}", "-"))
            else:
                lines.append(("pin", gate, pin, source(net), "-"))

    with open(options.out, "w") as stream:
        stream.write("record\tfirst\tsecond\tthird\tfourth\n")
        for line in lines:
            stream.write("\t".join(line) + "\n")
    print(f"eco_cones: {len(endpoints)} endpoints, {len(order)} gates copied from {options.netlist}, "
          f"{len(reused)} found in the layout")


if __name__ == "__main__":
    main()
