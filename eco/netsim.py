"""Bit-parallel simulation of gate-level netlists in the kit's cells.

Each net holds one bit for each of N samples in a Python integer. Register
outputs and ports are the leaves; a register's next state is the value on
its D pin. Cell functions come from the slow-corner Liberty files.
"""
import glob
import gzip
import hashlib
import os
import random
import re

N = 8192
MASK = (1 << N) - 1
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|ICG|DLL|DHL|fakeram|ASYNC)")


# CELL FUNCTIONS
def liberty_functions(folder):
    functions = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*")):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[cell.end():block_end(text, cell.end())]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin_body)
                if function and re.search(r'direction\s*:\s*"?output', pin_body):
                    outputs[pin.group(1)] = compile_function(function.group(1))
            functions[cell.group(1)] = outputs
    if not functions:
        raise SystemExit(f"no Liberty files in {folder}")
    return functions


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def compile_function(expression):
    tokens = re.findall(r"!|\w+|[()*+^]", expression)

    def operand(index):
        token = tokens[index]
        if token == "!":
            text, index = operand(index + 1)
            return f"(M^{text})", index
        if token == "(":
            parts = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] in "*+^":
                    parts.append({"*": "&", "+": "|", "^": "^"}[tokens[index]])
                    index += 1
                else:
                    text, index = operand(index)
                    parts.append(text)
            return "(" + " ".join(parts) + ")", index + 1
        if token in ("0", "1"):
            return ("0" if token == "0" else "M"), index + 1
        return f'v["{token}"]', index + 1

    parts = []
    index = 0
    while index < len(tokens):
        if tokens[index] in "*+^":
            parts.append({"*": "&", "+": "|", "^": "^"}[tokens[index]])
            index += 1
        else:
            text, index = operand(index)
            parts.append(text)
    return eval("lambda v, M: (" + " ".join(parts) + ")")


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin.group(1): pin.group(2).strip()
                    for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
            self.cells[name.lstrip("\\")] = (cell, pins)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self, prefix):
        return sorted(name for name, (cell, pins) in self.cells.items()
                      if name.startswith(prefix) and "D" in pins and SEQUENTIAL.match(cell))


# SIMULATION
def seeded(key):
    return random.Random(int(hashlib.sha256(key.encode()).hexdigest(), 16)).getrandbits(N)


class Simulation:
    def __init__(self, netlist, functions, stimulus):
        self.netlist = netlist
        self.functions = functions
        self.stimulus = stimulus
        self.values = {}

    def leaf(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return MASK
            return self.stimulus.port(net)
        name, pin = netlist.driver[net]
        cell = netlist.cells[name][0]
        if cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return MASK
        value = self.stimulus.register(name)
        return value ^ MASK if pin.startswith("QN") else value

    def is_leaf(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            return True
        cell = netlist.cells[netlist.driver[net][0]][0]
        return bool(SEQUENTIAL.match(cell)) or cell.startswith("TIE")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if self.is_leaf(current):
                self.values[current] = self.leaf(current)
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            if expanded:
                inputs = {p: self.values[n] for p, n in pins.items() if p not in OUTPUTS}
                self.values[current] = self.functions[cell][pin](inputs, MASK) & MASK
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise SystemExit(f"combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            for p, n in pins.items():
                if p not in OUTPUTS and n not in self.values:
                    if n in open_nets:
                        raise SystemExit(f"combinational loop through {n}")
                    stack.append((n, False))
        return self.values[net]

    def next_state(self, register):
        return self.value(self.netlist.cells[register][1]["D"])


# APB STIMULUS
class ApbStimulus:
    """Samples biased towards the register map: mapped and unmapped words at
    aligned and misaligned offsets, the four codes of the transfer machine, and the clk_apb reset
    mostly released. Every other register and port takes seeded random bits,
    the same in every netlist, so that registers are matched by name."""

    OFFSETS = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028,
               0x02C, 0x030, 0x034, 0x038, 0x03C, 0x040, 0x104, 0x408, 0x80C, 0x410]

    def __init__(self, aliases=None, seed=1):
        rng = random.Random(seed)
        self.aliases = aliases or {}
        # a mapped word at a random byte offset in a quarter of the samples
        self.address = [rng.choice(self.OFFSETS) | (rng.getrandbits(2) if rng.random() < 0.25 else 0)
                        if rng.random() < 0.8 else rng.getrandbits(12) for _ in range(N)]
        state = [rng.choice([0, 0, 0, 1, 2, 3]) for _ in range(N)]
        select = [int(rng.random() < 0.85) for _ in range(N)]
        released = [int(rng.random() < 0.85) for _ in range(N)]
        self.ports = {f"apb_paddr[{bit}]": pack(self.address, bit) for bit in range(12)}
        self.ports.update({"apb_psel": pack(select, 0), "scan_mode": 0, "scan_en": 0})
        self.state = [pack(state, bit) for bit in range(2)]
        self.reset_released = pack(released, 0)

    def port(self, net):
        return self.ports.get(net, seeded("port:" + net))

    def register(self, name):
        name = self.aliases.get(name, name)
        base = name.split("$")[0]
        state = re.match(r"u_apb\.apb_state\[(\d)\]$", base)
        if state:
            return self.state[int(state.group(1))]
        if base == "u_rst_apb.chain[1]":
            return self.reset_released
        return seeded("register:" + base)


def pack(samples, bit):
    value = 0
    for index, sample in enumerate(samples):
        if (sample >> bit) & 1:
            value |= 1 << index
    return value
