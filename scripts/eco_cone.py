#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Both netlists are simulated from the same random register, macro and port
values. A register whose next state differs is changed by the patch. Its
new fan-in cone is walked from the D pin towards the registers, and every
net whose values equal those of a net of the old netlist is taken from the
old netlist, so only the gates that compute something new are added. The
result is an edit list for the layout's ECO stage and a report.
"""

import argparse
import gzip
import random
import re
import sys


# Liberty: output functions of the combinational cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            pos = start
            while depth and pos < len(text):
                char = text[pos]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                pos += 1
            body = text[start:pos]
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                rest = body[pin.end():]
                depth = 1
                end = 0
                while depth and end < len(rest):
                    if rest[end] == "{":
                        depth += 1
                    elif rest[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = rest[:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    inputs.append(pin_name)
                elif direction == "output":
                    outputs[pin_name] = function.group(1) if function else None
            if name not in cells:
                cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    for cell in cells.values():
        combinational = not cell["sequential"] and cell["outputs"]
        for function in cell["outputs"].values():
            if function is None:
                combinational = False
                continue
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
            if not names <= set(cell["inputs"]):
                combinational = False
        cell["combinational"] = bool(combinational)
    return cells


def compile_function(function):
    """Liberty boolean expression to a Python expression over big integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+&|^()']|\d", function)
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        pos[0] += 1
        return tokens[pos[0] - 1]

    def unary():
        token = take()
        if token == "!":
            result = "(M^%s)" % unary()
        elif token == "(":
            result = or_expr()
            if take() != ")":
                raise SystemExit("eco_cone: unbalanced function %r" % function)
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif re.match(r"[A-Za-z_]", token):
            result = "v['%s']" % token
        else:
            raise SystemExit("eco_cone: function %r not read" % function)
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def xor_expr():
        result = unary()
        while peek() == "^":
            take()
            result = "(%s^%s)" % (result, unary())
        return result

    def and_expr():
        result = xor_expr()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = "(%s&%s)" % (result, xor_expr())
        return result

    def or_expr():
        result = and_expr()
        while peek() in ("+", "|"):
            take()
            result = "(%s|%s)" % (result, and_expr())
        return result

    source = or_expr()
    if peek() is not None:
        raise SystemExit("eco_cone: function %r not read to its end" % function)
    return source


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            toks = tokens_of(handle.read())
        self.ports = {}
        self.widths = {}
        self.instances = {}
        pos = toks.index("module")
        pos = toks.index(";", pos) + 1
        while pos < len(toks) and toks[pos] != "endmodule":
            tok = toks[pos]
            if tok in ("input", "output", "wire", "inout"):
                end = toks.index(";", pos)
                decl = toks[pos + 1:end]
                width = None
                if decl and decl[0] == "[":
                    msb, lsb = int(decl[1]), int(decl[3])
                    width = (msb, lsb)
                    decl = decl[5:]
                for name in decl:
                    if name == ",":
                        continue
                    name = clean(name)
                    if width:
                        self.widths[name] = width
                    if tok != "wire":
                        self.ports[name] = tok
                pos = end + 1
            elif tok == "assign":
                raise SystemExit("eco_cone: assign statements are not read: %s" % " ".join(toks[pos:pos + 6]))
            else:
                master = tok
                name = clean(toks[pos + 1])
                assert toks[pos + 2] == "(", "unexpected text at %s %s" % (master, name)
                pos += 3
                pins = {}
                while toks[pos] != ")":
                    if toks[pos] == ",":
                        pos += 1
                        continue
                    assert toks[pos] == ".", "pin expected in %s" % name
                    pin = toks[pos + 1]
                    assert toks[pos + 2] == "("
                    pos += 3
                    bits = []
                    depth = 0
                    current = []
                    while True:
                        t = toks[pos]
                        if t == "{":
                            depth += 1
                        elif t == "}":
                            depth -= 1
                        elif t == "," and depth:
                            bits.append(current)
                            current = []
                        elif t == ")" and depth == 0:
                            break
                        else:
                            current.append(t)
                        pos += 1
                    if current:
                        bits.append(current)
                    pos += 1
                    nets = []
                    for part in bits:
                        nets.extend(self.expand(part))
                    pins[pin] = nets
                pos += 1
                assert toks[pos] == ";"
                pos += 1
                self.instances[name] = (master, pins)
        self.cells = cells
        self.build()

    def expand(self, part):
        if not part:
            return []
        name = clean(part[0])
        if len(part) == 4 and part[1] == "[":
            return ["%s[%s]" % (name, part[2])]
        if len(part) == 1:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            return [name]
        if len(part) == 6 and part[1] == "[" and part[3] == ":":
            msb, lsb = int(part[2]), int(part[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        raise SystemExit("eco_cone: connection not read: %s" % " ".join(part))

    def build(self):
        self.driver = {}
        self.loads = {}
        self.gates = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                outputs = None
            else:
                outputs = cell["outputs"]
            for pin, nets in pins.items():
                is_output = (outputs is not None and pin in outputs)
                if cell is None:
                    is_output = pin in MACRO_OUTPUTS
                for bit, net in enumerate(reversed(nets)):
                    ref = (name, pin, bit if len(nets) > 1 else None)
                    if is_output:
                        self.driver[net] = ref
                    else:
                        self.loads.setdefault(net, []).append(ref)
            if cell is not None and cell["combinational"]:
                self.gates[name] = master
        for port, direction in self.ports.items():
            if direction == "input":
                for net in self.expand([port]):
                    self.driver[net] = ("port", net, None)

    def boundary_key(self, net):
        """Name of a net's source that both netlists share, or None for a gate output."""
        ref = self.driver.get(net)
        if ref is None:
            return ("undriven", net)
        name, pin, bit = ref
        if name == "port":
            return ("port", net)
        if name in self.gates:
            return None
        return ("inst", name, pin, bit)

    def input_nets(self, gate):
        master, pins = self.instances[gate]
        return {pin: pins[pin][0] for pin in self.cells[master]["inputs"] if pin in pins}

    def output_nets(self, gate):
        master, pins = self.instances[gate]
        return {pin: pins[pin][0] for pin in self.cells[master]["outputs"] if pin in pins}


MACRO_OUTPUTS = {"rd_out"}


def simulate(netlist, functions, stimulus, mask):
    """Values of every net as bit-parallel integers."""
    values = {}
    order = []
    state = {}
    for gate in netlist.gates:
        state[gate] = 0
    # Topological order of the gates
    ready = []
    pending = {}
    users = {}
    for gate in netlist.gates:
        count = 0
        for net in netlist.input_nets(gate).values():
            if netlist.boundary_key(net) is None:
                count += 1
                source = netlist.driver[net][0]
                users.setdefault(source, []).append(gate)
        pending[gate] = count
        if count == 0:
            ready.append(gate)
    while ready:
        gate = ready.pop()
        order.append(gate)
        for user in users.get(gate, []):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(netlist.gates):
        raise SystemExit("eco_cone: combinational loop among %d gates" % (len(netlist.gates) - len(order)))

    def value(net):
        if net in values:
            return values[net]
        key = netlist.boundary_key(net)
        if key is None:
            raise SystemExit("eco_cone: gate output %s read before its gate" % net)
        if key not in stimulus:
            stimulus[key] = random.getrandbits(mask.bit_length())
        values[net] = stimulus[key]
        return values[net]

    for gate in order:
        master = netlist.gates[gate]
        v = {pin: value(net) for pin, net in netlist.input_nets(gate).items()}
        for pin, net in netlist.output_nets(gate).items():
            values[net] = eval(functions[(master, pin)], {"v": v, "M": mask}) & mask
    return values, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.lib)
    functions = {}
    for name, cell in cells.items():
        if cell["combinational"]:
            for pin, function in cell["outputs"].items():
                functions[(name, pin)] = compile_function(function)

    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)
    for netlist, label in ((base, args.base), (patched, args.patched)):
        unknown = {m for m, _ in netlist.instances.values() if m not in cells and not m.startswith("fakeram")}
        if unknown:
            raise SystemExit("eco_cone: %s uses cells without Liberty: %s" % (label, " ".join(sorted(unknown))))

    mask = (1 << args.patterns) - 1
    stimulus = {}
    base_values, base_order = simulate(base, functions, stimulus, mask)
    patched_values, patched_order = simulate(patched, functions, stimulus, mask)

    # Sequential and macro inputs, and output ports, compared by name
    def sinks(netlist):
        result = {}
        for name, (master, pins) in netlist.instances.items():
            if name in netlist.gates:
                continue
            cell = cells.get(master)
            for pin, nets in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    continue
                if cell is None and pin in MACRO_OUTPUTS:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    result[(name, pin, bit if len(nets) > 1 else None)] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                for net in netlist.expand([port]):
                    result[("port", net, None)] = net
        return result

    def net_value(values, netlist, net):
        if net in values:
            return values[net]
        key = netlist.boundary_key(net)
        if key not in stimulus:
            stimulus[key] = random.getrandbits(args.patterns)
        return stimulus[key]

    base_sinks = sinks(base)
    patched_sinks = sinks(patched)
    if set(base_sinks) != set(patched_sinks):
        only_base = sorted(set(base_sinks) - set(patched_sinks))[:10]
        only_patched = sorted(set(patched_sinks) - set(base_sinks))[:10]
        raise SystemExit("eco_cone: the netlists' registers, macros or ports differ: %s / %s" % (only_base, only_patched))
    changed = []
    for key in sorted(base_sinks, key=str):
        if net_value(base_values, base, base_sinks[key]) != net_value(patched_values, patched, patched_sinks[key]):
            changed.append(key)
    if not changed:
        raise SystemExit("eco_cone: no register, macro input or port differs, so there is nothing to patch")

    # Old nets by their values: sources first, then gates in order
    by_value = {}
    for net in sorted(base.driver):
        if base.boundary_key(net) is not None:
            by_value.setdefault(net_value(base_values, base, net), net)
    for gate in base_order:
        for net in base.output_nets(gate).values():
            by_value.setdefault(base_values[net], net)

    # The new cone, from each changed sink towards shared nets
    reuse = {}
    new_gates = []
    cone = set()

    def cover(net):
        if net in reuse:
            return
        key = patched.boundary_key(net)
        value = net_value(patched_values, patched, net)
        if key is not None:
            old = by_value.get(value)
            if old is None:
                raise SystemExit("eco_cone: source %s of the patched netlist is missing in the old one" % (key,))
            reuse[net] = old
            return
        gate = patched.driver[net][0]
        cone.add(gate)
        old = by_value.get(value)
        if old is not None:
            reuse[net] = old
            return
        if gate in new_gates:
            return
        new_gates.append(gate)
        for input_net in patched.input_nets(gate).values():
            cover(input_net)

    for key in changed:
        cover(patched_sinks[key])

    # The full new cone, for the patch's size
    full_cone = set()
    stack = [patched_sinks[key] for key in changed]
    while stack:
        net = stack.pop()
        if patched.boundary_key(net) is not None:
            continue
        gate = patched.driver[net][0]
        if gate in full_cone:
            continue
        full_cone.add(gate)
        stack.extend(patched.input_nets(gate).values())

    # Old gates that only the changed sinks used, once the patch reads its nets
    loads_left = {net: len(refs) for net, refs in base.loads.items()}
    for gate in new_gates:
        for net in patched.input_nets(gate).values():
            if net in reuse:
                loads_left[reuse[net]] = loads_left.get(reuse[net], 0) + 1
    for key in changed:
        net = patched_sinks[key]
        if net in reuse:
            loads_left[reuse[net]] = loads_left.get(reuse[net], 0) + 1
    dead = []
    stack = [base_sinks[key] for key in changed]
    while stack:
        net = stack.pop()
        loads_left[net] -= 1
        if loads_left[net] > 0 or base.boundary_key(net) is not None:
            continue
        gate = base.driver[net][0]
        outputs = base.output_nets(gate).values()
        if any(loads_left.get(out, 0) > 0 for out in outputs):
            continue
        if gate in dead:
            continue
        dead.append(gate)
        stack.extend(base.input_nets(gate).values())

    # Edit list: old nets by their source, new cells and nets by name
    def old_ref(net):
        key = base.boundary_key(net)
        if key is None:
            gate, pin, _ = base.driver[net]
            return "gate %s %s %s" % (tcl_word(gate), pin, tcl_word(net))
        if key[0] == "port":
            return "port %s" % tcl_word(key[1])
        if key[0] == "inst":
            return "inst %s %s %s" % (tcl_word(key[1]), key[2], tcl_word(net))
        raise SystemExit("eco_cone: old net %s has no source" % net)

    new_names = {}
    for index, gate in enumerate(new_gates):
        new_names[gate] = "%scell_%d" % (args.prefix, index)
    new_nets = {}

    def ref(net):
        if net in reuse:
            return "{%s}" % old_ref(reuse[net])
        if net not in new_nets:
            new_nets[net] = "%snet_%d" % (args.prefix, len(new_nets))
        return "{new %s}" % new_nets[net]

    lines = ["# Generated by scripts/eco_cone.py from %s and %s" % (args.base, args.patched)]
    for gate in new_gates:
        master = patched.instances[gate][0]
        pins = []
        for pin, net in sorted(patched.input_nets(gate).items()):
            pins.append("%s %s" % (pin, ref(net)))
        for pin, net in sorted(patched.output_nets(gate).items()):
            pins.append("%s %s" % (pin, ref(net)))
        lines.append("eco_cell %s %s {%s}" % (new_names[gate], master, " ".join(pins)))
    for key in changed:
        name, pin, bit = key
        if name == "port" or bit is not None:
            raise SystemExit("eco_cone: only register inputs are patched, not %s" % (key,))
        lines.append("eco_connect %s %s %s" % (tcl_word(name), pin, ref(patched_sinks[key])))
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write("Functional ECO patch, written by scripts/eco_cone.py\n")
        handle.write("base netlist     %s (%d cells)\n" % (args.base, len(base.instances)))
        handle.write("patched netlist  %s (%d cells)\n" % (args.patched, len(patched.instances)))
        handle.write("random patterns  %d, seed %d\n" % (args.patterns, args.seed))
        handle.write("changed inputs   %d\n" % len(changed))
        for key in changed:
            handle.write("  %s/%s\n" % (key[0], key[1]))
        handle.write("synthesized cone of the changed inputs   %d gates\n" % len(full_cone))
        handle.write("gates of the patch (new function)        %d\n" % len(new_gates))
        handle.write("old nets reused by the patch             %d\n" % len(set(reuse.values())))
        handle.write("old gates left without loads             %d (in the synthesized netlist; the layout sweeps its own)\n" % len(dead))
        for gate in new_gates:
            master = patched.instances[gate][0]
            handle.write("  new  %-26s %s\n" % (master, new_names[gate]))
        for gate in dead:
            handle.write("  dead %-26s %s\n" % (base.instances[gate][0], gate))
    print(open(args.report).read(), end="")


def tcl_word(text):
    if re.search(r"[\[\]\\$ {}\"]", text):
        return "{%s}" % text
    return text


if __name__ == "__main__":
    main()
