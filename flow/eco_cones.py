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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--lef", action="append", required=True)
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
    print(f"eco_cones: {len(endpoints)} endpoints, {len(order)} gates copied from {options.netlist}")


if __name__ == "__main__":
    main()
