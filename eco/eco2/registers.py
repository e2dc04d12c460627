#!/usr/bin/env python3
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

# registers whose next state differs between release 1.1's netlist and the patched one. random patterns through the
# fan-in cone of every flop, macro pin and output find the differences, with registers matched by name, and ABC then
# proves every other cone equal. the patch must change exactly the crossing's registers below
EXPECTED_CHANGED = {
    "u_cfg_crossing.ctrl_ack",
    "u_cfg_crossing.count_ack",
    "u_cfg_crossing.pending_clear[0]",
    "u_cfg_crossing.pending_clear[1]",
    "u_cfg_crossing.pending_clear[2]",
}
EXPECTED_ADDED = {
    "u_cfg_crossing.clear_age[0]",
    "u_cfg_crossing.clear_age[1]",
    "u_cfg_crossing.clear_age[2]",
    "u_cfg_crossing.clear_age[3]",
    "u_cfg_crossing.clear_age[4]",
    "u_cfg_crossing.clear_age[5]",
    "u_cfg_crossing.u_core_reset_sync.stage1",
    "u_cfg_crossing.core_reset_synced",
}

# patterns in blocks of 512, each block with its own density of ones, so that wide AND and OR terms, such as a
# saturated counter, are reached too
BLOCK_BITS = 512
DENSITY_STEPS = [0, 0, 1, -1, 3, -3, 6, -6]
PATTERN_BITS = BLOCK_BITS * len(DENSITY_STEPS)


def register_name(instance):
    # yosys names a flop after its register and appends its cell type, which changes with a reset value
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell \(", text)[1:]:
            name = cell[:cell.index(")")]
            if re.search(r"\b(ff|latch|statetable)\s*\(", cell):
                continue
            outputs = {}
            for pin, body in re.findall(r"\n\s*pin \((\w+)\)\s*\{(.*?)\n\s*\}", cell, re.S):
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if found and re.search(r"direction\s*:\s*output", body):
                    outputs[pin] = found.group(1)
            if outputs:
                functions[name] = {pin: compile_function(text) for pin, text in outputs.items()}
    return functions


def compile_function(text):
    # liberty's operators as python's on bit vectors: ! is an exclusive or with all ones
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    pins = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    expression = []
    for token in tokens:
        if token == "!":
            expression.append("ones ^ ")
        elif token in ("*", "&"):
            expression.append(" & ")
        elif token in ("+", "|"):
            expression.append(" | ")
        elif token == "^":
            expression.append(" ^ ")
        elif token == "1":
            expression.append("ones")
        elif token == "'":
            sys.exit(f"FAIL registers: postfix negation in the function {text}")
        elif token in "()0":
            expression.append(token)
        else:
            expression.append(f"pins['{token}']")
    # prefix ! binds tighter than the binary operators
    source = re.sub(r"ones \^ (pins\['\w+'\]|ones|0)", r"(ones ^ \1)", "".join(expression))
    code = compile(source, text, "eval")
    # truth table for the proof: input i is bit i of the row number
    rows = 1 << len(pins)
    inputs = {pin: sum(1 << row for row in range(rows) if row >> i & 1) for i, pin in enumerate(pins)}
    table = eval(code, {"pins": inputs, "ones": (1 << rows) - 1})
    return pins, code, [row for row in range(rows) if table >> row & 1]


def read_netlist(path):
    cells = {}
    outputs = []
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"FAIL registers: {path} has assign statements, which this comparison does not read")
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            if direction == "output":
                outputs.extend(bits)
    net = r"\\\S+ |[A-Za-z_][\w.]*(?:\[\d+\])?"
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", body):
            # a bus pin is connected by a concatenation, its highest bit first
            bits = [bit.strip().lstrip("\\") for bit in re.findall(net, connection)]
            if connection.strip().startswith("{"):
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif bits:
                pins[pin] = bits[0]
        cells[instance.strip().lstrip("\\")] = (master, pins)
    return cells, outputs


def leaf_value(key):
    generator = random.Random(key)
    value = 0
    for block, steps in enumerate(DENSITY_STEPS):
        word = generator.getrandbits(BLOCK_BITS)
        for _ in range(abs(steps)):
            other = generator.getrandbits(BLOCK_BITS)
            word = word & other if steps > 0 else word | other
        value |= word << (block * BLOCK_BITS)
    return value


class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.functions = functions
        self.cells, outputs = read_netlist(path)
        self.drivers = {}
        self.endpoints = {}
        self.registers = {}
        for instance, (master, pins) in self.cells.items():
            if master in functions:
                for pin in functions[master]:
                    if pin in pins:
                        self.drivers[pins[pin]] = ("gate", instance, pin)
                continue
            flop = master.startswith(("DFF", "SDF"))
            name = register_name(instance) if flop else instance
            if flop:
                if name in self.registers:
                    sys.exit(f"FAIL registers: two flops of {path} are named {name}")
                self.registers[name] = instance
            for pin, connection in pins.items():
                if master.startswith("TIE"):
                    self.drivers[connection] = ("constant", master.startswith("TIEHI"))
                elif pin in ("Q", "QN", "GCLK") or pin.split("[")[0].endswith("_out"):
                    self.drivers[connection] = ("leaf", f"{name}/{pin}")
                else:
                    self.endpoints[f"{name}/{pin}"] = connection
        for output in outputs:
            self.endpoints[f"port:{output}"] = output

    def leaf_of(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return f"port:{net}"
        return driver[1] if driver[0] == "leaf" else None

    def undriven(self):
        nets = set(self.endpoints.values())
        for master, pins in self.cells.values():
            if master in self.functions:
                nets.update(pins.values())
        return {net for net in nets if net not in self.drivers}

    def simulate(self):
        ones = (1 << PATTERN_BITS) - 1
        values = {}
        for start in self.endpoints.values():
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(net, ("leaf", None))
                if driver[0] == "constant":
                    values[net] = ones if driver[1] else 0
                elif driver[0] == "leaf":
                    values[net] = leaf_value(self.leaf_of(net))
                else:
                    master, pins = self.cells[driver[1]]
                    names, code, _ = self.functions[master][driver[2]]
                    pending = [pins[name] for name in names if pins[name] not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    values[net] = eval(code, {"pins": {name: values[pins[name]] for name in names}, "ones": ones})
                stack.pop()
        return {key: values[net] for key, net in self.endpoints.items()}

    def write_blif(self, path, outputs, inputs):
        lines = [".model cones", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(f"o:{key}" for key in outputs)]
        for net, driver in self.drivers.items():
            if driver[0] == "constant":
                lines.append(f".names n:{net}" + ("\n1" if driver[1] else ""))
            elif driver[0] == "leaf":
                lines.append(f".names {driver[1]} n:{net}\n1 1")
            else:
                master, pins = self.cells[driver[1]]
                names, _, rows = self.functions[master][driver[2]]
                lines.append(".names " + " ".join(f"n:{pins[name]}" for name in names) + f" n:{net}")
                lines.extend("".join(str(row >> i & 1) for i in range(len(names))) + " 1" for row in rows)
        for net in self.undriven():
            lines.append(f".names port:{net} n:{net}\n1 1")
        for key in outputs:
            lines.append(f".names n:{self.endpoints[key]} o:{key}\n1 1")
        lines.append(".end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: registers.py RELEASED_NETLIST PATCHED_NETLIST OUTPUT LIBERTY...")
    released_path, patched_path, output_path = sys.argv[1:4]
    functions = read_functions(sys.argv[4:])
    released = Netlist(released_path, functions)
    patched = Netlist(patched_path, functions)

    released_values = released.simulate()
    patched_values = patched.simulate()
    common = released.endpoints.keys() & patched.endpoints.keys()
    changed = {key for key in common if released_values[key] != patched_values[key]}
    removed = released.endpoints.keys() - patched.endpoints.keys()
    added = patched.endpoints.keys() - released.endpoints.keys()
    if removed:
        sys.exit(f"FAIL registers: {len(removed)} endpoints of the released netlist are gone: {sorted(removed)[:5]}")
    not_flops = [key for key in changed | added if key.rsplit("/", 1)[0] not in patched.registers]
    if not_flops:
        sys.exit(f"FAIL registers: {len(not_flops)} endpoints that are not flops changed: {sorted(not_flops)[:5]}")

    # proof that every other cone is unchanged
    kept = sorted(common - changed)
    inputs = set()
    for netlist in (released, patched):
        inputs.update(driver[1] for driver in netlist.drivers.values() if driver[0] == "leaf")
        inputs.update(f"port:{net}" for net in netlist.undriven())
    folder = os.path.dirname(os.path.abspath(output_path))
    released_blif = os.path.join(folder, "eco2_released_cones.blif")
    patched_blif = os.path.join(folder, "eco2_patched_cones.blif")
    released.write_blif(released_blif, kept, inputs)
    patched.write_blif(patched_blif, kept, inputs)
    abc = shutil.which("yosys-abc") or "yosys-abc"
    proof = subprocess.run([abc, "-c", f"cec -T 1200 {released_blif} {patched_blif}"], capture_output=True, text=True)
    if "Networks are equivalent" not in proof.stdout:
        lines = [line for line in proof.stdout.splitlines() if line.startswith(("Networks", "Verification", "Output"))]
        sys.exit(f"FAIL registers: ABC does not prove the {len(kept)} other cones equal:\n" + "\n".join(lines[-6:]))

    changed_registers = {key.rsplit("/", 1)[0] for key in changed}
    added_registers = {key.rsplit("/", 1)[0] for key in added} - changed_registers
    if changed_registers != EXPECTED_CHANGED or added_registers != EXPECTED_ADDED:
        sys.exit("FAIL registers: the patched netlist changes other registers than the crossing's:\n"
                 f"  changed, not expected: {sorted(changed_registers - EXPECTED_CHANGED)}\n"
                 f"  expected, not changed: {sorted(EXPECTED_CHANGED - changed_registers)}\n"
                 f"  added, not expected: {sorted(added_registers - EXPECTED_ADDED)}\n"
                 f"  expected, not added: {sorted(EXPECTED_ADDED - added_registers)}")

    with open(output_path, "w") as handle:
        for name in sorted(changed_registers):
            handle.write(f"changed {patched.registers[name]} {released.registers[name]}\n")
        for name in sorted(added_registers):
            handle.write(f"added {patched.registers[name]}\n")
    print(f"{len(common)} endpoints compared: {len(changed_registers)} registers changed, {len(added_registers)} added, "
          f"the other {len(kept)} cones proved equal")


if __name__ == "__main__":
    main()
