#!/usr/bin/env python3
"""Gate patch of a functional ECO"""

import argparse
import fnmatch
import json
import zlib
import os
import re
import sys

import numpy as np

WORDS = 128
SEED_FIRST = 20261226
SEED_SECOND = 77
QUIET_BITS = 24


# Read the kit's Liberty for pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                pins[bus.group(1) + "[*]"] = (direction.group(1) if direction else "input", None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position]


# Turn a Liberty function into a Python expression on word arrays
def compile_function(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("ONES", "ZEROS") else f"v['{m.group(1)}']", expression)
    return compile(expression, function, "eval")


# Name an object as the database does, with the brackets of an escaped name escaped
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


# Read a flat structural Verilog netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    body = module.group(3)
    inputs, outputs = [], []
    instances = {}
    aliases = []
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            names = [net_name(name) for name in re.split(r",(?![^\[]*\])", declaration.group(5)) if name.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    inputs += bits
                elif kind == "output":
                    outputs += bits
            continue
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assignment:
            aliases.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise SystemExit(f"patch_cones: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connections, flags=re.S):
            bits = [net_name(bit) for bit in split_list(pin.group(2))]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin.group(1)}[{index}]"] = bit
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (master, pins)
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


def split_list(text):
    items = []
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if character == ",":
            items.append(current.strip())
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    statements.append("".join(current))
    return statements


class Netlist:
    def __init__(self, path, library, label):
        self.label = label
        data = read_netlist(path)
        self.inputs = data["inputs"]
        self.outputs = data["outputs"]
        self.instances = data["instances"]
        self.library = library
        self.alias = {}
        for left, right in data["aliases"]:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"patch_cones: {label}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"patch_cones: {label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        if pin in pins:
            return pins[pin][0]
        bus = re.sub(r"\[\d+\]$", "", pin) + "[*]"
        if bus in pins:
            return pins[bus][0]
        raise SystemExit(f"patch_cones: {self.label}: {master} has no pin {pin}")

    def is_leaf_cell(self, master):
        cell = self.library[master]
        return cell["sequential"] or cell.get("macro", False)


# Compute a signature for every net from random leaf values
class Simulation:
    def __init__(self, netlist, leaf_values, forced=None):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.forced = forced or {}
        self.values = {}
        self.compiled = {}

    def leaf_key(self, net):
        netlist = self.netlist
        if net in self.forced:
            return None
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            master = netlist.instances[name][0]
            if netlist.is_leaf_cell(master):
                return ("cell", name, pin)
            return None
        return ("port", net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.forced:
                self.values[current] = self.forced[current]
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [self.netlist.resolve(pins[input_pin]) for input_pin in self.inputs_of(master, pin)
                       if input_pin in pins and self.netlist.resolve(pins[input_pin]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.library[master]["pins"][pin][1]
            if function is None:
                self.values[current] = self.leaf_values(("cell", name, pin))
                stack.pop()
                continue
            code = self.compiled.setdefault((master, pin), compile_function(function))
            v = {}
            for input_pin in self.inputs_of(master, pin):
                v[input_pin] = self.values[self.netlist.resolve(pins[input_pin])] if input_pin in pins else ZERO_WORDS
            self.values[current] = eval(code, {"v": v, "ONES": ONE_WORDS, "ZEROS": ZERO_WORDS}) & ONE_WORDS
            stack.pop()
        return self.values[net]

    def inputs_of(self, master, pin):
        key = (master, pin)
        if key not in INPUTS:
            function = self.netlist.library[master]["pins"][pin][1] or ""
            INPUTS[key] = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
        return INPUTS[key]


INPUTS = {}


ONE_WORDS = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)

# Draw each word of patterns with its own chance of a one, the same for every leaf
# With even chances a wide OR of rarely set bits is always 1: the OR of 192
# slots' free flags read as a constant, and a release net equal to the pick's
# valid flag alone was taken for the wait condition, which also needs a free slot.
WORD_BIAS = np.resize(np.array([0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.005, 0.995]), WORDS)
ZERO_WORDS = np.zeros(WORDS, dtype=np.uint64)


def make_leaf_values(seed, held):
    cache = {}

    def leaf(key):
        if key in cache:
            return cache[key]
        if key[0] == "port" and key[1] in held:
            value = ONE_WORDS.copy() if held[key[1]] else ZERO_WORDS.copy()
        elif key[0] == "port" and key[1] in ("1'b0", "1'b1", "1'h0", "1'h1"):
            value = ONE_WORDS.copy() if key[1].endswith("1") else ZERO_WORDS.copy()
        else:
            flat = "/".join(key[1:])
            if key[0] == "cell" and key[2] in ("Q_N",):
                base = leaf(("cell", key[1], "Q"))
                value = ~base & ONE_WORDS
            else:
                generator = np.random.default_rng([seed, zlib.crc32(flat.encode()), len(flat)])
                bits = generator.random((WORDS, 64)) < WORD_BIAS[:, None]
                value = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        cache[key] = value
        return value

    return leaf


def signature(words):
    return words.tobytes()


def quiet(words):
    ones = int(sum(bin(int(word)).count("1") for word in words))
    return ones < QUIET_BITS or ones > WORDS * 64 - QUIET_BITS


# Compare the endpoints that both netlists share
def endpoints(netlist):
    points = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not netlist.is_leaf_cell(master):
            continue
        for pin, net in sorted(pins.items()):
            if netlist.direction(master, pin) != "output":
                points.append((name, pin))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released final netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesis netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the ECO's substitutions and names")
    parser.add_argument("--out", required=True, help="the generated command list")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    config = json.load(open(arguments.config))
    prefix = config["prefix"]
    held = config["held_inputs"]
    skipped_pins = set(config["scan_pins"])
    library = read_liberty(arguments.liberty)
    for macro in config["macros"]:
        library.setdefault(macro, {"sequential": True, "pins": {}})["macro"] = True

    # Read both netlists
    print(f"patch_cones: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, library, "old")
    print(f"patch_cones: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, library, "new")
    print(f"patch_cones: old {len(old.instances)} instances, new {len(new.instances)}", flush=True)

    old_registers = {name for name, (master, _) in old.instances.items() if old.is_leaf_cell(master)}
    new_registers = {name for name, (master, _) in new.instances.items() if new.is_leaf_cell(master)}
    added = sorted(new_registers - old_registers)
    if added:
        raise SystemExit(f"patch_cones: registers only in the patched netlist: {added[:10]}")

    report = {"substituted": [], "rewired": [], "cells_added": 0, "cells_removed": 0}
    substitutions = config["substitutions"]

    # Simulate the release, then the release with each substituted register output replaced
    leaf = make_leaf_values(SEED_FIRST, held)
    new_simulation = Simulation(new, leaf)
    released = Simulation(old, leaf)
    forced = {}
    for item in substitutions:
        register, pin, replacement = item["register"], item["pin"], item["net"]
        if replacement not in new.driver:
            raise SystemExit(f"patch_cones: {replacement} is not in the patched netlist")
        old_net = old.resolve(old.instances[register][1][pin])
        forced[old_net] = new_simulation.value(replacement)
        report["substituted"].append({"register": register, "pin": pin, "net": replacement, "old_net": old_net})
    patched = Simulation(old, leaf, forced)

    # Find the endpoints whose function still differs
    changed = []
    shared = 0
    for name, pin in endpoints(new):
        if name not in old.instances or pin in skipped_pins:
            continue
        if pin not in old.instances[name][1] or pin not in new.instances[name][1]:
            continue
        shared += 1
        new_net = new.resolve(new.instances[name][1][pin])
        old_net = old.resolve(old.instances[name][1][pin])
        if signature(new_simulation.value(new_net)) != signature(patched.value(old_net)):
            changed.append((name, pin, new_net, old_net))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in config["scan_outputs"]):
            continue
        shared += 1
        if signature(new_simulation.value(new.resolve(port))) != signature(patched.value(old.resolve(port))):
            raise SystemExit(f"patch_cones: output port {port} changes; ports are not patched")
    print(f"patch_cones: {shared} endpoints compared, {len(changed)} differ after the substitutions", flush=True)
    for name, pin, _, _ in changed:
        print(f"patch_cones: changed {name}/{pin}", flush=True)

    # Index the release's nets that the substitutions leave alone, by signature
    for net in list(old.driver) + old.inputs:
        patched.value(net)
        released.value(net)
    reusable = {}
    for net in sorted(old.driver):
        if net in forced:
            continue
        words = patched.values[net]
        if signature(words) != signature(released.values[net]) or quiet(words):
            continue
        name, _ = old.driver[net]
        master = old.instances[name][0]
        if old.is_leaf_cell(master) or "clk" in master or "dly" in master:
            continue
        reusable.setdefault(signature(words), net)

    # Copy each cone from the patched netlist, reusing equal release nets
    commands = []
    created = {}
    reused = set()
    counter = {"cell": 0, "net": 0}

    def leaf_net(net):
        driver = new.driver.get(net)
        if driver is None:
            if net in old.inputs:
                return net
            raise SystemExit(f"patch_cones: undriven net {net} in the patched cone")
        name, pin = driver
        if name not in old.instances:
            raise SystemExit(f"patch_cones: leaf {name} is not in the release")
        return old.resolve(old.instances[name][1][pin])

    def copy(net):
        net = new.resolve(net)
        if net in created:
            return created[net]
        driver = new.driver.get(net)
        if driver is None or new.is_leaf_cell(new.instances[driver[0]][0]):
            created[net] = leaf_net(net)
            return created[net]
        words = new_simulation.value(net)
        if not quiet(words) and signature(words) in reusable:
            created[net] = reusable[signature(words)]
            reused.add(created[net])
            return created[net]
        name, out_pin = driver
        master, pins = new.instances[name]
        counter["net"] += 1
        target = f"{prefix}_net{counter['net']}"
        created[net] = target
        connections = {}
        for pin, pin_net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections[pin] = target if pin == out_pin else None
            else:
                connections[pin] = copy(pin_net)
        counter["cell"] += 1
        cell = f"{prefix}_cell{counter['cell']}"
        commands.append(("cell", cell, master, {pin: net_value for pin, net_value in connections.items() if net_value}))
        return target

    for item in substitutions:
        target = copy(item["net"])
        commands.append(("substitute", item["register"], item["pin"], target))
    for name, pin, new_net, old_net in changed:
        target = copy(new_net)
        commands.append(("rewire", name, pin, target))
        report["rewired"].append({"instance": name, "pin": pin, "old_net": old_net, "net": target})

    # Find the release cells left without a load
    rewired_pins = {(name, pin) for name, pin, _, _ in changed}
    moved_loads = set()
    for item in substitutions:
        old_net = old.resolve(old.instances[item["register"]][1][item["pin"]])
        for load in old.loads.get(old_net, []):
            if load[1] not in skipped_pins:
                moved_loads.add(load)
    removed = set()
    candidates = [old.resolve(old.instances[name][1][pin]) for name, pin in rewired_pins]
    while candidates:
        net = candidates.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] in removed:
            continue
        name, _ = driver
        master, pins = old.instances[name]
        if old.is_leaf_cell(master) or net in old.outputs:
            continue
        outputs = [old.resolve(pin_net) for pin, pin_net in pins.items() if old.direction(master, pin) == "output"]
        alive = False
        for output in outputs:
            if output in old.outputs or output in reused:
                alive = True
            for load in old.loads.get(output, []):
                if load[0] in removed or load in rewired_pins or load in moved_loads:
                    continue
                alive = True
        if alive:
            continue
        removed.add(name)
        for pin, pin_net in pins.items():
            if old.direction(master, pin) != "output":
                candidates.append(old.resolve(pin_net))
    for name in sorted(removed):
        commands.append(("remove", name))

    # Check the patch on fresh patterns before it is written
    second = make_leaf_values(SEED_SECOND, held)
    check_new = Simulation(new, second)

    # Build the patched release in memory and simulate it
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for command in commands:
        if command[0] == "cell":
            _, cell, master, connections = command
            instances[cell] = (master, dict(connections))
    for command in commands:
        if command[0] == "substitute":
            _, register, pin, target = command
            old_net = old.resolve(old.instances[register][1][pin])
            for load_name, load_pin in old.loads.get(old_net, []):
                if load_pin in skipped_pins or load_name.startswith(prefix):
                    continue
                instances[load_name][1][load_pin] = target
        elif command[0] == "rewire":
            _, name, pin, target = command
            instances[name][1][pin] = target
        elif command[0] == "remove":
            del instances[command[1]]
    result = Netlist.__new__(Netlist)
    result.label = "patched"
    result.inputs, result.outputs = old.inputs, old.outputs
    result.instances, result.library, result.alias = instances, library, old.alias
    result.driver, result.loads = {}, {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            net = result.resolve(net)
            if result.direction(master, pin) == "output":
                if net in result.driver:
                    raise SystemExit(f"patch_cones: patched net {net} has two drivers")
                result.driver[net] = (name, pin)
            else:
                result.loads.setdefault(net, []).append((name, pin))
    check_old = Simulation(result, second)
    mismatches = 0
    for name, pin in endpoints(new):
        if name not in result.instances or pin in skipped_pins or pin not in result.instances[name][1]:
            continue
        if pin not in new.instances[name][1]:
            continue
        a = check_new.value(new.resolve(new.instances[name][1][pin]))
        b = check_old.value(result.resolve(result.instances[name][1][pin]))
        if signature(a) != signature(b):
            mismatches += 1
            print(f"patch_cones: patched endpoint {name}/{pin} still differs", flush=True)
    if mismatches:
        raise SystemExit(f"patch_cones: {mismatches} endpoints differ after the patch")

    # Write the command list
    report["cells_added"] = sum(1 for command in commands if command[0] == "cell")
    report["cells_removed"] = len(removed)
    report["removed"] = sorted(removed)
    with open(arguments.out, "w") as channel:
        channel.write("# Generated by eco/patch_cones.py from the released final netlist and the patched synthesis netlist\n")
        for command in commands:
            if command[0] == "cell":
                _, cell, master, connections = command
                pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
                channel.write(f"eco_cell {cell} {master} {{{pairs}}}\n")
            elif command[0] in ("substitute", "rewire"):
                _, name, pin, target = command
                channel.write(f"eco_{command[0]} {{{name}}} {pin} {{{target}}}\n")
            elif command[0] == "remove":
                channel.write(f"eco_remove {{{command[1]}}}\n")
    json.dump(report, open(arguments.report, "w"), indent=2)
    print(f"patch_cones: {report['cells_added']} cells added, {report['cells_removed']} removed, "
          f"{len(substitutions)} register outputs substituted, {len(changed)} endpoints rewired", flush=True)


if __name__ == "__main__":
    main()
