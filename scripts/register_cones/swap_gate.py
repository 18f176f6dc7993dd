"""Copy of a netlist with one gate in a register's next-state cone swapped for another function of the same pins."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TYPE_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$")
# Output pins of the kit's logic cells
OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L", "GCLK"}
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR"}
SWAPPABLE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)(\d.*)$")
DEPTH = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="register name, as the check reports it")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell_type, name = match[1], match[2].lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        instances[name] = (cell_type, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    used_types = {cell_type for cell_type, _, _ in instances.values()}

    flops = [name for name in instances if TYPE_SUFFIX.sub("", name) == arguments.register]
    if len(flops) != 1 or "D" not in instances[flops[0]][1]:
        sys.exit(f"swap gate: no flip-flop with a D pin named {arguments.register}")

    # Nearest swappable gate behind the D pin, with a partner the netlist already uses
    frontier = [instances[flops[0]][1]["D"]]
    seen = set()
    for _ in range(DEPTH):
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            cell_type, pins, start = instances[name]
            match = SWAPPABLE.match(cell_type)
            if match:
                partner = SWAPS[match[1]] + match[2]
                if partner in used_types:
                    with open(arguments.out, "w") as handle:
                        handle.write(text[:start] + partner + text[start + len(cell_type):])
                    print(f"swap gate: {name} in the cone of {arguments.register}, {cell_type} -> {partner}")
                    return
            following += [net for pin, net in pins.items() if pin not in OUTPUTS]
        frontier = following
    sys.exit(f"swap gate: no swappable gate within {DEPTH} levels of {arguments.register}")


if __name__ == "__main__":
    main()
