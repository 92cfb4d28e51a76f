#!/usr/bin/env python3
"""Functional patch of the frozen netlist

Usage: mask_patch.py --frozen FROZEN.v --revised REVISED.v --liberty LIB [--liberty LIB ...]
                     --patch PATCH.tcl --report REPORT.txt [--prefix NAME] [--rounds N]
                     [--nearest-copies]

Both netlists are simulated with the same random values on every register,
macro and pad output, which keep their names between the two. A register or
macro whose inputs differ has a changed fan-in cone. Each node of that cone in
the revised netlist is looked up among the frozen nets by its simulated
values, and only the nodes that have no counterpart are copied. The patch
lists the new cells, the pins to reconnect and the frozen cells that die.

A register that only the revised netlist holds becomes a new cell, with its
clock and reset pins on the tree of the frozen net of the same value
(@tree NET), from which the layout takes a leaf. Where a changed pin reads a
new register Q and its revised value is the frozen one OR (S AND Q), for a
frozen net S, the patch is that term alone: an AOI21 and an inverter.
"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            clocks = set(re.findall(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*\bclock\s*:\s*\"?true", body))
            cells[name] = {"sequential": sequential, "pins": pins, "clocks": clocks}
    return cells


def compile_function(text, inputs):
    """Python expression over the input names, or None where it names anything else."""
    tokens = [token for token in re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M^{primary()})"
        elif token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token) and token in inputs:
            result = f"v[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}^{conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    try:
        expression = disjunction()
    except (ValueError, IndexError):
        return None
    if position[0] != len(tokens):
        return None
    return expression


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[().,;{}\[\]:=]|\S")


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.cells = {}         # instance -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.assigns = []       # (lhs, rhs)
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        index = 0
        buses = {}

        def bits(name, width_range):
            if width_range is None:
                return [name]
            high, low = width_range
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression(position):
            """Nets of one connection: a name, a bit, a constant or a concatenation."""
            token = tokens[position]
            if token == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    part, position = expression(position)
                    nets.extend(part)
                    if tokens[position] == ",":
                        position += 1
                return nets, position + 1
            if re.fullmatch(r"\d+'[bhd].*", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("x", "0").replace("z", "0"), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
            name = clean(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    return bits(name, (high, low)), position + 5
                return [f"{name}[{high}]"], position + 3
            if name in buses:
                return bits(name, buses[name]), position
            return [name], position

        while index < len(tokens):
            token = tokens[index]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[index] != ";":
                        index += 1
                index += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                index += 1
                width_range = None
                if tokens[index] == "[":
                    width_range = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = clean(tokens[index])
                        if width_range is not None:
                            buses[name] = width_range
                        if token == "input":
                            self.inputs.extend(bits(name, width_range))
                        elif token == "output":
                            self.outputs.extend(bits(name, width_range))
                    index += 1
                index += 1
                continue
            if token == "assign":
                lhs, index = expression(index + 1)
                index += 1
                rhs, index = expression(index)
                index += 1
                self.assigns.extend(zip(lhs, rhs))
                continue
            master = token
            name = clean(tokens[index + 1])
            index += 2
            if tokens[index] == "#":
                raise SystemExit(f"mask_patch: parameters on {name} are not handled")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                    else:
                        nets, index = expression(index)
                        index += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for bit, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{bit}]"] = net
                elif tokens[index] == ",":
                    index += 1
                else:
                    raise SystemExit(f"mask_patch: {path}: cannot read the pins of {name}")
            index += 2
            self.cells[name] = (master, pins)


# Simulation

class Model:
    def __init__(self, netlist, library, rounds, seed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << rounds) - 1
        self.seed = seed
        self.driver = {}                      # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)        # net -> [(instance, pin)]
        self.leaf_pins = {}                   # net -> leaf key
        self.functions = {}
        self.opaque = {}
        for port in netlist.inputs:
            self.driver[port] = ("", port)
        for name, (master, pins) in netlist.cells.items():
            if master not in library:
                raise SystemExit(f"mask_patch: no Liberty view of {master} ({name})")
            cell = library[master]
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("supply", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        for lhs, rhs in netlist.assigns:
            self.driver[lhs] = ("=", rhs)
            self.loads[rhs].append(("=", lhs))

    def is_leaf(self, instance):
        """True for registers, macros and pads, whose outputs the simulation takes as free."""
        if instance not in self.opaque:
            master = self.netlist.cells[instance][0]
            cell = self.library[master]
            inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
            outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
            self.opaque[instance] = cell["sequential"] or any(
                function is None or compile_function(function, inputs) is None for function in outputs)
        return self.opaque[instance]

    def leaf_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.mask.bit_length())

    def evaluate(self):
        values = {"1'b0": 0, "1'b1": self.mask}
        pending = {}
        order = []
        stack = []
        for net in self.driver:
            stack.append(net)
        state = {}
        for start in stack:
            if start in state:
                continue
            work = [(start, False)]
            while work:
                net, done = work.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                work.append((net, True))
                for source in self.inputs_of(net):
                    if not state.get(source) and source in self.driver:
                        work.append((source, False))
        for net in order:
            values[net] = self.value_of(net, values)
        self.values = values
        return values

    def inputs_of(self, net):
        instance, pin = self.driver.get(net, (None, None))
        if instance is None:
            return []
        if instance == "":
            return []
        if instance == "=":
            return [pin]
        if self.is_leaf(instance):
            return []
        master, pins = self.netlist.cells[instance]
        return [source for name, source in pins.items() if name != pin
                and self.library[master]["pins"].get(name, ("input",))[0] == "input"]

    def value_of(self, net, values):
        instance, pin = self.driver.get(net, (None, None))
        if instance is None:
            return 0
        if instance == "":
            return self.leaf_value(f"port:{pin}")
        if instance == "=":
            return values.get(pin, 0)
        master, pins = self.netlist.cells[instance]
        cell = self.library.get(master)
        if cell is None or cell["sequential"]:
            return self.leaf_value(f"{instance}/{pin}")
        key = (master, pin)
        if key not in self.functions:
            inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
            function = cell["pins"].get(pin, (None, None))[1]
            compiled = compile_function(function, inputs) if function else None
            self.functions[key] = compile(compiled, master, "eval") if compiled else None
        code = self.functions[key]
        if code is None:
            return self.leaf_value(f"{instance}/{pin}")
        inputs = {name: values.get(source, 0) for name, source in pins.items() if name != pin}
        for name, (direction, _) in cell["pins"].items():
            if direction == "input":
                inputs.setdefault(name, 0)
        return eval(code, {"M": self.mask}, {"v": inputs}) & self.mask

    def cone(self, net):
        """Nets of the combinational fan-in of a net, leaves included, with their depth from it."""
        depth = {}
        queue = deque([(net, 0)])
        while queue:
            current, level = queue.popleft()
            if current in depth:
                continue
            depth[current] = level
            queue.extend((source, level + 1) for source in self.inputs_of(current))
        return depth


def compared_pins(frozen, revised):
    """Input pins of the registers, macros and pads that both netlists hold, and the output ports."""
    points = []
    dropped = []
    for name, (master, pins) in revised.netlist.cells.items():
        if not revised.is_leaf(name):
            continue
        # The layout drops registers that drive nothing; a cone that reads one stops the patch below
        if name not in frozen.netlist.cells:
            dropped.append(name)
            continue
        frozen_pins = frozen.netlist.cells[name][1]
        cell = revised.library[master]
        for pin, net in pins.items():
            if cell["pins"].get(pin, ("supply",))[0] != "input":
                continue
            if pin not in frozen_pins:
                raise SystemExit(f"mask_patch: {name}/{pin} of the new netlist is not connected in the frozen one")
            points.append((name, pin, net, frozen_pins[pin]))
    for port in revised.netlist.outputs:
        points.append(("", port, port, port))
    if dropped:
        print(f"mask_patch: {len(dropped)} registers of the new netlist are not in the frozen one, "
              f"such as {dropped[0]}, and their inputs are not compared")
    # Report the frozen registers that the new netlist lacks, the scan lockup latches among them
    gone = [name for name in frozen.netlist.cells if frozen.is_leaf(name) and name not in revised.netlist.cells]
    if gone:
        print(f"mask_patch: {len(gone)} registers of the frozen netlist are not in the new one, such as {gone[0]}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="mask_eco")
    parser.add_argument("--rounds", type=int, default=4096)
    parser.add_argument("--seed", default="blesbok")
    parser.add_argument("--nearest-copies", action="store_true",
                        help="let the layout take the nearest buffered copy of each net that a new cell reads")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    print(f"mask_patch: {len(library)} library cells")
    frozen = Model(Netlist(arguments.frozen), library, arguments.rounds, arguments.seed)
    revised = Model(Netlist(arguments.revised), library, arguments.rounds, arguments.seed)
    print(f"mask_patch: frozen {len(frozen.netlist.cells)} cells, revised {len(revised.netlist.cells)} cells")
    frozen_values = frozen.evaluate()
    revised_values = revised.evaluate()

    # Find the pins whose fan-in changed
    changed = []
    for instance, pin, revised_net, frozen_net in compared_pins(frozen, revised):
        if revised_values.get(revised_net, 0) != frozen_values.get(frozen_net, 0):
            changed.append((instance, pin, revised_net, frozen_net))
    print(f"mask_patch: {len(changed)} changed pins")
    for instance, pin, _, _ in changed:
        print(f"mask_patch: changed {instance}/{pin}")
        if instance == "":
            raise SystemExit("mask_patch: a changed output port is not handled")

    # Index the frozen nets by their values, rare values aside
    minimum = max(1, arguments.rounds // 100)
    by_value = defaultdict(list)
    for net, value in frozen_values.items():
        if net.startswith("1'b"):
            continue
        ones = bin(value).count("1")
        if minimum <= ones <= arguments.rounds - minimum or net in frozen.driver and frozen.driver[net][0] not in ("", "=") \
                and frozen.is_leaf(frozen.driver[net][0]):
            by_value[value].append(net)

    mask = (1 << arguments.rounds) - 1
    register_masters = {name for name, cell in library.items()
                        if cell["sequential"] and re.fullmatch(r"sg13g2_dfrbpq_\d+", name)}
    new_cells = []
    new_nets = {}
    reconnect = []
    counters = defaultdict(int)

    def fresh(kind):
        counters[kind] += 1
        return f"{arguments.prefix}_{kind}{counters[kind]}"

    def frozen_match(net, near):
        value = revised_values[net]
        if net in ("1'b0", "1'b1"):
            return None
        candidates = by_value.get(value, [])
        if not candidates:
            return None
        # Take the frozen net nearest to the changed pin, so that buffers and
        # delay cells in front of it stay in use
        local = [candidate for candidate in candidates if candidate in near]
        if local:
            return min(local, key=lambda candidate: near[candidate])
        # Take a register's own output net next, which both netlists name alike.
        # Gate names are left aside, since another synthesis gives them to other gates.
        instance = revised.driver.get(net, ("", ""))[0]
        if instance not in ("", "=") and revised.is_leaf(instance):
            own = [candidate for candidate in candidates if frozen.driver.get(candidate, ("",))[0] == instance]
            if own:
                return own[0]
        return candidates[0]

    for instance, pin, revised_net, frozen_net in changed:
        near = frozen.cone(frozen_net)
        mapped = {}

        def build(net):
            if net in mapped:
                return mapped[net]
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"mask_patch: constant {net} in the cone of {instance}/{pin}")
            match = frozen_match(net, near)
            if match is not None:
                mapped[net] = match
                return match
            driver, driver_pin = revised.driver[net]
            if driver not in ("", "=") and revised.is_leaf(driver) and driver not in frozen.netlist.cells:
                return build_register(driver, driver_pin, net)
            if driver in ("", "=") or revised.is_leaf(driver):
                raise SystemExit(f"mask_patch: {net} of {driver} has no frozen counterpart")
            master, pins = revised.netlist.cells[driver]
            output = fresh("net_")
            mapped[net] = output
            connections = {}
            for cell_pin, source in pins.items():
                if cell_pin == driver_pin:
                    connections[cell_pin] = output
                elif library[master]["pins"].get(cell_pin, ("input",))[0] == "input":
                    connections[cell_pin] = build(source)
            new_cells.append((fresh(""), master, connections, driver))
            new_nets[output] = net
            return output

        def build_register(driver, driver_pin, net):
            master, pins = revised.netlist.cells[driver]
            if master not in register_masters:
                raise SystemExit(f"mask_patch: the cone of {instance}/{pin} reads {driver}, "
                                 f"a {master}, which the frozen netlist lacks and the patch cannot add")
            output = fresh("net_")
            mapped[net] = output
            connections = {driver_pin: output}
            tree_pins = library[master]["clocks"] | {"RESET_B", "SET_B"}
            for cell_pin, source in pins.items():
                if cell_pin == driver_pin or library[master]["pins"].get(cell_pin, ("input",))[0] != "input":
                    continue
                if cell_pin in tree_pins:
                    # Take the tree at the same pin of a register beside it on the revised net
                    siblings = sorted(load for load, load_pin in revised.loads[source]
                                      if load_pin == cell_pin and load in frozen.netlist.cells
                                      and frozen.netlist.cells[load][1].get(cell_pin))
                    if not siblings:
                        raise SystemExit(f"mask_patch: no frozen register shares {source}, the {cell_pin} of {driver}")
                    module = driver.rsplit("/", 1)[0] + "/"
                    siblings.sort(key=lambda name: not name.startswith(module))
                    connections[cell_pin] = "@tree " + frozen.netlist.cells[siblings[0]][1][cell_pin]
                else:
                    connections[cell_pin] = build(source)
            new_cells.append((fresh(""), master, connections, driver))
            new_nets[output] = net
            return output

        def rectify():
            """The frozen net OR a term of a new register and frozen nets, or None."""
            f = frozen_values.get(frozen_net, 0)
            r = revised_values[revised_net]
            if f & ~r & mask or f == r:
                return None
            news = [net for net in revised.cone(revised_net)
                    if revised.driver.get(net, ("",))[0] not in ("", "=")
                    and revised.is_leaf(revised.driver[net][0])
                    and revised.driver[net][0] not in frozen.netlist.cells]
            if len(news) != 1:
                return None
            q = revised_values[news[0]]
            partners = set()
            for load, load_pin in revised.loads[news[0]]:
                if load in revised.netlist.cells and not revised.is_leaf(load):
                    for other_pin, source in revised.netlist.cells[load][1].items():
                        if other_pin != load_pin and source in revised_values:
                            partners.add(revised_values[source])

            def nearest(candidates):
                local = [candidate for candidate in candidates if candidate in near]
                return min(local, key=lambda candidate: near[candidate]) if local else sorted(candidates)[0]

            # The term is S AND Q, or S AND Q AND NOT G, for frozen nets S and G
            terms = [candidate for candidate, value in frozen_values.items()
                     if not candidate.startswith("1'b") and value in partners]
            for term in sorted(terms):
                value = frozen_values[term] & q
                if value | f == r:
                    guard = None
                    break
                if (value & ~r & mask) != 0:
                    guards = [candidate for candidate, other in frozen_values.items()
                              if not candidate.startswith("1'b") and (value & ~other & mask) | f == r]
                    if guards:
                        guard = nearest(guards)
                        break
            else:
                return None
            term = nearest([candidate for candidate in terms if frozen_values[candidate] == frozen_values[term]])
            register = build(news[0])
            products = fresh("net_")
            new_cells.append((fresh(""), "sg13g2_nand2_1", {"A": term, "B": register, "Y": products},
                              f"NOT ({term} AND {news[0]})"))
            if guard is not None:
                guarded = fresh("net_")
                new_cells.append((fresh(""), "sg13g2_nor2_1", {"A": products, "B": guard, "Y": guarded},
                                  f"{term} AND {news[0]} AND NOT {guard}"))
                inverted = fresh("net_")
                new_cells.append((fresh(""), "sg13g2_nor2_1", {"A": frozen_net, "B": guarded, "Y": inverted},
                                  f"NOT ({frozen_net} OR term)"))
                output = fresh("net_")
                new_cells.append((fresh(""), "sg13g2_inv_1", {"A": inverted, "Y": output}, f"{frozen_net} OR term"))
            else:
                inverted = fresh("net_")
                new_cells.append((fresh(""), "sg13g2_inv_1", {"A": frozen_net, "Y": inverted}, f"NOT {frozen_net}"))
                output = fresh("net_")
                new_cells.append((fresh(""), "sg13g2_nand2_1", {"A": inverted, "B": products, "Y": output},
                                  f"{frozen_net} OR term"))
            print(f"mask_patch: {instance}/{pin} takes {frozen_net} OR ({term} AND {news[0]}"
                  + (f" AND NOT {guard})" if guard else ")"))
            return output

        target = rectify() or build(revised_net)
        reconnect.append((instance, pin, frozen_net, target))

    # Sweep the frozen cells that drive nothing once the pins are moved
    load_count = {net: len(loads) for net, loads in frozen.loads.items()}
    ports = set(frozen.netlist.outputs)
    for _, _, frozen_net, target in reconnect:
        load_count[frozen_net] -= 1
    for cell, master, connections, _ in new_cells:
        for cell_pin, net in connections.items():
            if library[master]["pins"].get(cell_pin, ("input",))[0] == "input" and net in load_count:
                load_count[net] += 1
    removed = []
    queue = deque(net for _, _, net, _ in reconnect)
    while queue:
        net = queue.popleft()
        if load_count.get(net, 0) > 0 or net in ports:
            continue
        driver, driver_pin = frozen.driver.get(net, ("", ""))
        if driver in ("", "=") or frozen.is_leaf(driver) or driver in removed:
            continue
        master, pins = frozen.netlist.cells[driver]
        outputs = [net_out for name, net_out in pins.items()
                   if library[master]["pins"].get(name, ("input",))[0] == "output"]
        if any(load_count.get(net_out, 0) > 0 or net_out in ports for net_out in outputs):
            continue
        removed.append(driver)
        for name, source in pins.items():
            if library[master]["pins"].get(name, ("input",))[0] == "input":
                load_count[source] = load_count.get(source, 0) - 1
                queue.append(source)

    # Write the patch as Tcl lists
    with open(arguments.patch, "w") as stream:
        stream.write(f"# Functional patch, generated by eco/mask_patch.py from {arguments.revised}\n")
        stream.write("set patch_cells {\n")
        def written(master, cell_pin, net):
            if (arguments.nearest_copies and not net.startswith("@")
                    and not net.startswith(f"{arguments.prefix}_")
                    and library[master]["pins"].get(cell_pin, ("input",))[0] == "input"):
                return f"@copy {net}"
            return net

        for cell, master, connections, origin in new_cells:
            pins = " ".join(f"{pin} {{{written(master, pin, net)}}}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{{cell} {master} {{{pins}}}}}\n")
        stream.write("}\nset patch_pins {\n")
        for instance, pin, frozen_net, target in reconnect:
            stream.write(f"  {{{{{instance}}} {pin} {{{frozen_net}}} {{{target}}}}}\n")
        stream.write("}\nset patch_removed {\n")
        for instance in removed:
            stream.write(f"  {{{instance}}}\n")
        stream.write("}\n")
    with open(arguments.report, "w") as stream:
        stream.write(f"# Functional patch of {arguments.frozen} to {arguments.revised}, generated by eco/mask_patch.py\n")
        stream.write(f"changed pins {len(changed)}\ncells added {len(new_cells)}\ncells removed {len(removed)}\n")
        for instance, pin, frozen_net, target in reconnect:
            stream.write(f"pin {instance}/{pin}: {frozen_net} -> {target}\n")
        for cell, master, connections, origin in new_cells:
            stream.write(f"added {cell} {master} (revised {origin})\n")
        for instance in removed:
            stream.write(f"removed {instance}\n")
    print(f"mask_patch: {len(changed)} pins, {len(new_cells)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
