"""Next-state equivalence of chosen registers, RTL against a netlist."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# Gates of a techmapped yosys design: pins, Verilog, and value on words of
# parallel patterns (M has every pattern bit set)
GATES = {
    "$_BUF_": ("A", "{A}", lambda M, A: A),
    "$_NOT_": ("A", "~{A}", lambda M, A: A ^ M),
    "$_AND_": ("AB", "{A} & {B}", lambda M, A, B: A & B),
    "$_NAND_": ("AB", "~({A} & {B})", lambda M, A, B: (A & B) ^ M),
    "$_OR_": ("AB", "{A} | {B}", lambda M, A, B: A | B),
    "$_NOR_": ("AB", "~({A} | {B})", lambda M, A, B: (A | B) ^ M),
    "$_XOR_": ("AB", "{A} ^ {B}", lambda M, A, B: A ^ B),
    "$_XNOR_": ("AB", "~({A} ^ {B})", lambda M, A, B: A ^ B ^ M),
    "$_ANDNOT_": ("AB", "{A} & ~{B}", lambda M, A, B: A & (B ^ M)),
    "$_ORNOT_": ("AB", "{A} | ~{B}", lambda M, A, B: A | (B ^ M)),
    "$_MUX_": ("ABS", "{S} ? {B} : {A}", lambda M, A, B, S: (B & S) | (A & (S ^ M))),
    "$_NMUX_": ("ABS", "~({S} ? {B} : {A})", lambda M, A, B, S: ((B & S) | (A & (S ^ M))) ^ M),
    "$_AOI3_": ("ABC", "~(({A} & {B}) | {C})", lambda M, A, B, C: ((A & B) | C) ^ M),
    "$_OAI3_": ("ABC", "~(({A} | {B}) & {C})", lambda M, A, B, C: ((A | B) & C) ^ M),
    "$_AOI4_": ("ABCD", "~(({A} & {B}) | ({C} & {D}))", lambda M, A, B, C, D: ((A & B) | (C & D)) ^ M),
    "$_OAI4_": ("ABCD", "~(({A} | {B}) & ({C} | {D}))", lambda M, A, B, C, D: ((A | B) & (C | D)) ^ M),
}
FLIP_FLOPS = ("$_DFF_P_", "$_DFF_N_")
IGNORED = ("$scopeinfo",)
CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bx"}

# Synthesis names a flip-flop after the wire it drives plus the generic cell type.
TYPE_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$")
FLATTENED = "$flatten\\"
PATTERN_BITS = 256


class CheckError(Exception):
    pass


def bit_names(name, bits, offset=0, upto=False):
    if len(bits) == 1:
        return [name]
    indices = range(offset + len(bits) - 1, offset - 1, -1) if upto else range(offset, offset + len(bits))
    return [f"{name}[{index}]" for index in indices]


def glob_pattern(pattern):
    # Only * and ? are wildcards, so that [ and ] match bit and generate indices.
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def port_name(name):
    return f"\\{name} "


def evaluate(gates, roots, leaf, mask):
    """Values of roots, with leaf() giving the value of every bit no gate drives."""
    values = {}
    for root in roots:
        stack = [root]
        pending = set()
        while stack:
            bit = stack[-1]
            if bit in values:
                stack.pop()
                continue
            gate = gates.get(bit)
            if gate is None:
                values[bit] = leaf(bit)
                stack.pop()
                continue
            missing = [pin for pin in gate[1] if pin not in values]
            if missing:
                if bit in pending:
                    raise CheckError(f"combinational loop through net {bit}")
                pending.add(bit)
                stack.extend(missing)
                continue
            values[bit] = GATES[gate[0]][2](mask, *[values[pin] for pin in gate[1]])
            stack.pop()
    return values


def storage_polarities(path):
    """Per library flip-flop, 1 where it stores the inverse of its data pin.

    With every cell input at 0 the next state must follow exactly one input,
    the data pin, directly or inverted. ASAP7 flip-flops store IQN, the inverse.
    """
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    polarities = {}
    for cell_type, module in modules.items():
        gates = {}
        flops = []
        for name, cell in module["cells"].items():
            connections = cell["connections"]
            if cell["type"] in GATES:
                gates[connections["Y"][0]] = (cell["type"], [connections[pin][0] for pin in GATES[cell["type"]][0]])
            elif cell["type"] in FLIP_FLOPS:
                flops.append((name, connections["D"][0], connections["C"][0]))
        inputs = [port["bits"][0] for port in module["ports"].values() if port["direction"] == "input"]
        for name, d, clock in flops:
            pins = [bit for bit in inputs if bit != clock]

            def next_state(values):
                return evaluate(gates, [d], lambda bit: int(bit) if bit in ("0", "1") else values[bit], 1)[d]

            low = {bit: 0 for bit in pins}
            base = next_state(low)
            followed = [bit for bit in pins if next_state({**low, bit: 1}) != base]
            if len(followed) == 1:
                polarities[cell_type, name] = base
    return polarities


class Register:
    def __init__(self, side, q, d, polarity, names):
        self.side = side
        self.q = q
        self.d = d
        self.polarity = polarity
        self.names = names
        self.partner = None
        self.representative = None

    def key(self):
        """Cut point name: the netlist name of the pair or of its class, if there is one."""
        if self.representative is not None:
            return self.representative.key()
        if self.side == "netlist":
            return self.names[0]
        if self.partner is not None:
            return self.partner.names[0]
        return None


class Design:
    """One side, as the driver of every bit."""

    def __init__(self, path, top, label, ties, polarities=None):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.label = label
        self.gates = {}
        self.leaves = {}
        self.registers = {}
        self.inputs = {name for name, port in module["ports"].items() if port["direction"] == "input"}

        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            names = bit_names(name, port["bits"], port.get("offset", 0), port.get("upto", 0))
            for bit, bit_name in zip(port["bits"], names):
                self.leaves[bit] = ("constant", ties[name]) if name in ties else ("input", bit_name)

        flops = []
        scopes = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in GATES:
                self.gates[connections["Y"][0]] = (kind, [connections[pin][0] for pin in GATES[kind][0]])
            elif kind in FLIP_FLOPS:
                flops.append((name, connections["Q"][0], connections["D"][0]))
            elif kind in IGNORED:
                if "module" in cell["attributes"]:
                    scopes[name] = cell["attributes"]["module"]
            else:
                # Macros, clock gates and anything not understood: outputs are cut points.
                for port, direction in cell.get("port_directions", {}).items():
                    if direction != "input":
                        for bit, bit_name in zip(connections[port], bit_names(f"{name}.{port}", connections[port])):
                            self.leaves[bit] = ("output", bit_name)

        if label == "netlist":
            self.name_netlist_registers(flops, scopes, polarities)
        else:
            self.name_rtl_registers(flops, module["netnames"])
        self.by_name = {}
        for register in self.registers.values():
            for name in register.names:
                self.by_name[name] = register
            self.leaves[register.q] = ("register", register)
        self.outside = {kind: {item for leaf_kind, item in self.leaves.values() if leaf_kind == kind}
                        for kind in ("input", "output")}

    def name_rtl_registers(self, flops, netnames):
        # Every public wire on a register output names it, so that whichever
        # alias synthesis kept, the netlist name finds its register.
        aliases = {}
        for name, net in netnames.items():
            if net.get("hide_name"):
                continue
            names = bit_names(name, net["bits"], net.get("offset", 0), net.get("upto", 0))
            for bit, bit_name in zip(net["bits"], names):
                aliases.setdefault(bit, []).append(bit_name)
        for cell, q, d in flops:
            self.registers[q] = Register(self.label, q, d, 0, sorted(aliases.get(q, [cell])))

    def name_netlist_registers(self, flops, scopes, polarities):
        # A flattened library flip-flop is named <instance>.<internal name>,
        # and the scope record of the instance gives its cell type.
        for cell, q, d in flops:
            if not cell.startswith(FLATTENED) or ".$" not in cell:
                raise CheckError(f"flip-flop {cell} is not inside a library cell")
            instance, internal = cell[len(FLATTENED):].rsplit(".$", 1)
            key = (scopes.get(instance), "$" + internal)
            if key not in polarities:
                raise CheckError(f"no storage polarity for flip-flop {instance} of cell {key[0]}")
            if q in self.registers:
                raise CheckError(f"two flip-flops drive one net in {instance}")
            self.registers[q] = Register(self.label, q, d, polarities[key], [TYPE_SUFFIX.sub("", instance)])

    def cone(self, root):
        """Gates in the cone of root in topological order, and its leaves."""
        order, leaves, seen = [], set(), set()
        stack = [(root, False)]
        while stack:
            bit, done = stack.pop()
            if done:
                order.append(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            gate = self.gates.get(bit)
            if gate is None:
                leaves.add(bit)
                continue
            stack.append((bit, True))
            stack.extend((pin, False) for pin in gate[1])
        return order, leaves

    def cut_points(self, leaves, other):
        """Names of the cut points among leaves, and what keeps any from pairing."""
        names, problems = set(), []
        for bit in leaves:
            if isinstance(bit, str):
                continue
            if bit not in self.leaves:
                # An undriven RTL net (an array read out of range) is undefined,
                # but an undriven netlist net is a fault.
                if self.label == "netlist":
                    problems.append(f"undriven netlist net {bit}")
                continue
            kind, item = self.leaves[bit]
            if kind == "constant":
                continue
            if kind == "register":
                if item.key() is None:
                    problems.append(f"{self.label} register {item.names[0]} has no partner")
                elif item.key() in other.shared:
                    problems.append(f"netlist register {item.key()} shares its RTL register")
                else:
                    names.add(item.key())
            elif item not in other.outside[kind]:
                problems.append(f"{self.label} {kind} {item} has no partner")
            else:
                names.add(item)
        return names, problems

    def verilog(self, module, root, order, ports, invert):
        """The cone of root as a module with the shared cut points as inputs."""

        def signal(bit):
            if bit in self.gates:
                return f"w{bit}"
            if isinstance(bit, str):
                return CONSTANTS[bit]
            if bit not in self.leaves:
                return CONSTANTS["x"]
            kind, item = self.leaves[bit]
            if kind == "constant":
                return CONSTANTS[item]
            if kind == "register":
                return f"~{port_name(item.key())}" if item.polarity else port_name(item.key())
            return port_name(item)

        lines = [f"module {module} ({', '.join(port_name(port) for port in ports + ['next'])});"]
        lines += [f"    input {port_name(port)};" for port in ports]
        lines.append("    output next;")
        for bit in order:
            kind, pins = self.gates[bit]
            values = {pin: signal(value) for pin, value in zip(GATES[kind][0], pins)}
            lines.append(f"    wire w{bit} = {GATES[kind][1].format(**values)};")
        lines.append(f"    assign next = {'~' if invert else ''}{signal(root)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def signatures(self, registers, seed):
        """Next-state values of registers under random patterns of every leaf."""
        generator = random.Random(seed)
        mask = (1 << PATTERN_BITS) - 1
        patterns = {}

        def leaf(bit):
            if bit in ("0", "1"):
                return mask if bit == "1" else 0
            kind, item = self.leaves.get(bit, ("undriven", None))
            if kind == "constant":
                return mask if item == "1" else 0
            # Members of a class share one pattern, as they share one cut point.
            token = (item.key() or bit) if kind == "register" else item if kind in ("input", "output") else bit
            if token not in patterns:
                patterns[token] = generator.getrandbits(PATTERN_BITS)
            return patterns[token]

        values = evaluate(self.gates, [register.d for register in registers], leaf, mask)
        return {register: values[register.d] for register in registers}


def run_yosys(arguments, log, environment=None):
    process = subprocess.run(["yosys", "-q", "-l", log] + arguments, env={**os.environ, **(environment or {})},
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process.returncode, process.stdout


def elaborate(arguments):
    """Both sides to JSON, each in its own yosys run."""
    paths = {side: os.path.join(arguments.out, f"{side}.json") for side in ("rtl", "netlist", "cells")}
    for path in paths.values():
        if os.path.exists(path):
            os.remove(path)
    common = {
        "CONES_TOP": arguments.top,
        "CONES_CELL_LIBS": " ".join(arguments.liberty),
        "CONES_MACRO_LIBS": " ".join(arguments.macro_liberty),
    }
    sides = {
        "rtl": {"CONES_RTL_FILES": " ".join(arguments.rtl), "CONES_JSON": paths["rtl"]},
        "netlist": {"CONES_NETLIST": arguments.netlist, "CONES_JSON": paths["netlist"],
                    "CONES_CELL_JSON": paths["cells"]},
    }

    def run(side):
        script = os.path.join(HERE, f"{side}.tcl")
        return run_yosys(["-c", script], os.path.join(arguments.out, f"{side}.log"), {**common, **sides[side]})

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(sides, pool.map(run, sides)))
    for side, (status, output) in results.items():
        if status != 0 or not os.path.isfile(paths[side]):
            tail = " / ".join(output.strip().splitlines()[-3:])
            raise CheckError(f"yosys failed on the {side} side: {tail}")
    return paths


def pair(rtl, netlist):
    # Two netlist registers on one RTL register would have to be equal, which
    # nothing here shows, so a cone that reads either of them is not proved.
    claims = {}
    for register in netlist.registers.values():
        partner = rtl.by_name.get(register.names[0])
        if partner is not None:
            claims.setdefault(partner.q, []).append(register)
            register.partner = partner
            partner.partner = register
    shared = {register.names[0] for group in claims.values() if len(group) > 1 for register in group}
    rtl.shared = netlist.shared = shared


def select(patterns, rtl, netlist):
    """Netlist registers whose name, or any RTL alias of their partner, matches a pattern.

    An RTL register that matches but has no netlist register (synthesis
    removed it for want of readers) is counted, not checked.
    """
    chosen, misses, rtl_only = {}, [], set()
    for pattern in patterns:
        expression = glob_pattern(pattern)
        found = False
        for register in netlist.registers.values():
            names = register.names + (register.partner.names if register.partner else [])
            if any(expression.match(name) for name in names):
                chosen[register.names[0]] = register
                found = True
        for register in rtl.registers.values():
            if register.partner is None and any(expression.match(name) for name in register.names):
                rtl_only.add(register)
        if not found:
            misses.append(pattern)
    return chosen, misses, len(rtl_only)


def prove(jobs, folder, name, timeout):
    """SAT proofs of gold against gate for each job; verdicts by job key."""
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    if not jobs:
        return {}
    script = []
    logs = {}
    for index, (key, gold, gate) in enumerate(jobs):
        source = os.path.join(folder, f"{index}.v")
        with open(source, "w") as handle:
            handle.write(gold.replace("module GOLD ", "module gold ", 1))
            handle.write(gate.replace("module GATE ", "module gate ", 1))
        logs[key] = os.path.join(folder, f"{index}.log")
        script.append("design -reset")
        script.append(f"read_verilog {source}")
        script.append("miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter")
        script.append(f"tee -q -o {logs[key]} sat -prove trigger 0 -enable_undef -set-def-inputs -show-ports "
                      f"-timeout {timeout} miter")
    with open(os.path.join(folder, f"{name}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status, output = run_yosys(["-s", os.path.join(folder, f"{name}.ys")], os.path.join(folder, f"{name}.log"))
    verdicts = {key: parse_proof(log) for key, log in logs.items()}
    if status != 0:
        # Whatever has no verdict of its own stays undecided.
        tail = " / ".join(output.strip().splitlines()[-2:])
        verdicts = {key: verdict if verdict[0] != "undecided" else ("undecided", f"yosys failed: {tail}")
                    for key, verdict in verdicts.items()}
    return verdicts


def parse_proof(path):
    if not os.path.isfile(path):
        return "undecided", "no proof log"
    with open(path) as handle:
        text = handle.read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved", ""
    if "TIMEOUT!" in text:
        return "undecided", "the SAT solver timed out"
    if "SAT proof finished - model found: FAIL!" in text:
        values = {}
        for match in re.finditer(r"^\s+\\(\S+)\s+(\S+)\s+\S+\s+\S+\s*$", text.split("FAIL!", 1)[1], re.M):
            values[match[1]] = match[2]
        inputs = [f"{name[3:]}={value}" for name, value in sorted(values.items()) if name.startswith("in_")]
        detail = f"RTL next {values.get('gold_next', '?')}, netlist next {values.get('gate_next', '?')}"
        return "differs", f"{detail}\n    counterexample: {' '.join(inputs)}"
    return "undecided", "no verdict in the proof log"


def merge_registers(rtl, netlist, needed, read, folder, timeout, lines):
    """Classes of registers with equal next states, one cut point each.

    Synthesis merges registers whose next states are equal, for example the
    copies of a sign bit, so some RTL registers have no partner. Random
    patterns group such a register with the paired registers of the same
    next state among those that the cones read. It joins the first of them
    once a proof in the RTL shows the two next states equal, and any other
    paired member joins once a proof in the netlist does, since the cut point
    of a pair stands for its netlist register. A proof may only lean on
    classes of an earlier round, so the members of a class agree after as
    many clock edges as there are rounds.
    """
    waiting = set(needed)
    pending = list(needed)
    while pending:
        _, leaves = rtl.cone(pending.pop().d)
        for bit in leaves:
            kind, item = rtl.leaves.get(bit, (None, None))
            if kind != "register":
                continue
            if item.partner is not None:
                read.add(item)
            elif item not in waiting:
                waiting.add(item)
                pending.append(item)
    paired = sorted(read, key=lambda register: register.partner.names[0])
    tried = set()

    def job(key, design, gold, gate):
        gold_order, gold_leaves = design.cone(gold.d)
        gate_order, gate_leaves = design.cone(gate.d)
        gold_ports, gold_problems = design.cut_points(gold_leaves, design)
        gate_ports, gate_problems = design.cut_points(gate_leaves, design)
        if gold_problems or gate_problems:
            return []
        ports = sorted(gold_ports | gate_ports)
        return [(key, design.verilog("GOLD", gold.d, gold_order, ports, gold.polarity),
                 design.verilog("GATE", gate.d, gate_order, ports, gate.polarity))]

    round_number = 0
    while waiting:
        round_number += 1
        ready = sorted((register for register in waiting if not rtl.cut_points(rtl.cone(register.d)[1], rtl)[1]),
                       key=lambda register: register.names[0])
        signatures = rtl.signatures(paired + ready, seed=round_number)
        groups = {}
        for register in paired:
            groups.setdefault(signatures[register], []).append(register)

        jobs = []
        members = []
        for register in ready:
            group = groups.get(signatures[register], [])
            if not group:
                continue
            # The unpaired register is gold, so only its own undefined values
            # are free, and the first member must match wherever it is defined.
            first = group[0]
            jobs += job(register.names[0], rtl, register, first)
            members.append((register, first))
            for member in group[1:]:
                if member.representative is None and (first, member) not in tried:
                    tried.add((first, member))
                    jobs += job(member.key(), netlist, first.partner, member.partner)
                    members.append((member, first))
        verdicts = prove(jobs, os.path.join(folder, f"round{round_number}"), "classes", timeout)

        joined = 0
        for member, first in members:
            if verdicts.get(member.names[0] if member.partner is None else member.key(), ("",))[0] != "proved":
                continue
            joined += 1
            if member.partner is None:
                waiting.discard(member)
                lines.append(f"class: RTL register {member.names[0]} taken as {first.key()} (round {round_number})")
            else:
                lines.append(f"class: register {member.key()} taken as {first.key()}, equal in the netlist "
                             f"(round {round_number})")
                member.partner.representative = first.partner
            member.representative = first
        if not joined:
            break
    return waiting


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells of one corner")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="macros, kept as black boxes")
    parser.add_argument("--register", action="append", required=True, help="glob over single-bit register names")
    parser.add_argument("--tie", action="append", default=["scan_enable=0"], help="input held constant, name=value")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each SAT proof")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    for folder in ("classes", "proofs"):
        shutil.rmtree(os.path.join(arguments.out, folder), ignore_errors=True)
    if os.path.exists(os.path.join(arguments.out, "classes.txt")):
        os.remove(os.path.join(arguments.out, "classes.txt"))
    started = time.time()
    lines = [f"register cones: RTL of {arguments.top} against {arguments.netlist}"]

    def finish(passed, detail):
        lines.append(f"time: {time.time() - started:.0f} s")
        lines.append(f"register cones: {'PASS' if passed else 'FAIL'} ({detail})")
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(0 if passed else 1)

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no netlist at {arguments.netlist}")
        paths = elaborate(arguments)
        ties = dict(tie.split("=", 1) for tie in arguments.tie)
        rtl = Design(paths["rtl"], arguments.top, "RTL", ties)
        netlist = Design(paths["netlist"], arguments.top, "netlist", ties, storage_polarities(paths["cells"]))
        # The flattened views take several hundred megabytes, so they go once read.
        os.remove(paths["rtl"])
        os.remove(paths["netlist"])
        for name in ties:
            if name not in rtl.inputs or name not in netlist.inputs or ties[name] not in ("0", "1"):
                raise CheckError(f"cannot hold input {name} at {ties[name]}")
        pair(rtl, netlist)
        paired = sum(1 for register in netlist.registers.values() if register.partner is not None)
        lines.append(f"registers: {len(rtl.registers)} in the RTL, {len(netlist.registers)} in the netlist, "
                     f"{paired} pairs by name")
        lines.append(f"held constant: {', '.join(arguments.tie)}")

        chosen, misses, rtl_only = select(arguments.register, rtl, netlist)
        lines += [f"pattern {pattern} matches no netlist register" for pattern in misses]
        if rtl_only:
            lines.append(f"not checked: {rtl_only} matching RTL registers that the netlist does not have")

        # Registers merged by synthesis
        cones = {}
        needed = set()
        read = set()
        for name, register in chosen.items():
            if register.partner is None:
                continue
            cones[name] = (rtl.cone(register.partner.d), netlist.cone(register.d))
            for design, leaves in ((rtl, cones[name][0][1]), (netlist, cones[name][1][1])):
                for bit in leaves:
                    kind, item = design.leaves.get(bit, (None, None))
                    if kind == "register" and item.key() is None:
                        needed.add(item)
                    elif kind == "register" and item.partner is not None:
                        read.add(item if design is rtl else item.partner)
        if needed:
            classes = []
            left = merge_registers(rtl, netlist, sorted(needed, key=lambda register: register.names[0]), read,
                                   os.path.join(arguments.out, "classes"), arguments.timeout, classes)
            with open(os.path.join(arguments.out, "classes.txt"), "w") as handle:
                handle.write("\n".join(classes) + "\n")
            unpaired = sum(1 for line in classes if line.startswith("class: RTL register"))
            lines.append(f"classes: {unpaired} RTL registers without a partner taken as paired ones, "
                         f"{len(classes) - unpaired} paired registers tied by a netlist proof, {len(left)} left "
                         f"(classes.txt)")

        # Cones
        jobs = []
        results = {}
        sizes = {}
        for name, register in sorted(chosen.items()):
            if register.partner is None:
                results[name] = ("undecided", "no partner in the RTL")
                continue
            (rtl_order, rtl_leaves), (netlist_order, netlist_leaves) = cones[name]
            rtl_ports, rtl_problems = rtl.cut_points(rtl_leaves, netlist)
            netlist_ports, netlist_problems = netlist.cut_points(netlist_leaves, rtl)
            ports = sorted(rtl_ports | netlist_ports)
            sizes[name] = (len(ports), len(rtl_order), len(netlist_order))
            problems = sorted(rtl_problems + netlist_problems)
            if problems:
                results[name] = ("undecided", "unpaired cut points: " + "; ".join(problems[:4]) +
                                 (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
                continue
            jobs.append((name, rtl.verilog("GOLD", register.partner.d, rtl_order, ports, 0),
                         netlist.verilog("GATE", register.d, netlist_order, ports, register.polarity)))
        results.update(prove(jobs, os.path.join(arguments.out, "proofs"), "cones", arguments.timeout))
    except CheckError as error:
        finish(False, str(error))

    # Verdicts
    counts = {"proved": 0, "differs": 0, "undecided": 0}
    table = []
    for name in sorted(results):
        status, detail = results[name]
        counts[status] += 1
        cut_points, rtl_gates, netlist_gates = sizes.get(name, ("-", "-", "-"))
        table.append(f"{name} {status} (cut points {cut_points}, RTL gates {rtl_gates}, netlist gates {netlist_gates})")
        if detail:
            table.append(f"    {detail}")
    lines.append(f"selected: {len(results)}, proved {counts['proved']}, differs {counts['differs']}, "
                 f"undecided {counts['undecided']}")
    lines += table
    passed = bool(results) and counts["proved"] == len(results) and not misses
    detail = f"{counts['proved']} of {len(results)} registers proved"
    if misses:
        detail += f", {len(misses)} patterns match nothing"
    finish(passed, detail)


if __name__ == "__main__":
    main()
