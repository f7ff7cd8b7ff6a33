"""Registers of revision B whose next state differs from revision A, and the
same comparison for the base layout's netlist with the ECO patch applied.

    cones.py compare LIBERTY_DIR A.v B.v
    cones.py check LIBERTY_DIR BASE.v B.v patch.tcl

Both run the APB register block's registers on the biased samples of
eco/netsim.py. check fails on any register of u_apb, or the flag, whose next
state differs from revision B; the equivalence checks then prove the result.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
import netsim  # noqa: E402

FLAG = "u_apb.refused$_DFFE_PP_"


def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_patch(path):
    text = open(path).read()
    values = {}
    for name in ("eco_cells", "eco_flop", "eco_moves", "eco_flop_register"):
        match = re.search(r"^set " + name + r" \{(.+)\}$", text, re.M) or \
            re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {name}")
        values[name] = tcl_list(match.group(1))
    return values


def apply_patch(netlist, patch):
    cells = netlist.cells

    def connect(name, pin, net):
        cell, pins = cells[name]
        cells[name] = (cell, dict(pins, **{pin: net}))

    triples = patch["eco_cells"]
    for spare, _function, pins in zip(triples[0::3], triples[1::3], triples[2::3]):
        pins = tcl_list(pins)
        for pin, net in zip(pins[0::2], pins[1::2]):
            connect(spare, pin, net)
    flop, pins = patch["eco_flop"]
    pins = tcl_list(pins)
    for pin, net in zip(pins[0::2], pins[1::2]):
        connect(flop, pin, net)
    moves = patch["eco_moves"]
    for old, new, loads in zip(moves[0::3], moves[1::3], moves[2::3]):
        loads = tcl_list(loads)
        for name, pin in zip(loads[0::2], loads[1::2]):
            if cells[name][1].get(pin) != old:
                sys.exit(f"{name}/{pin} is not on {old}")
            connect(name, pin, new)
    register = patch["eco_flop_register"][0]
    cells[register] = cells.pop(flop)
    netlist.index()
    return register


def differing(first, second, registers):
    return [name for name in registers if first.next_state(name) != second.next_state(name)]


def main():
    command, liberty = sys.argv[1:3]
    functions = netsim.liberty_functions(liberty)
    if command == "compare":
        netlist_a, netlist_b = (netsim.Netlist(path) for path in sys.argv[3:5])
        stimulus = netsim.ApbStimulus()
        a = netsim.Simulation(netlist_a, functions, stimulus)
        b = netsim.Simulation(netlist_b, functions, stimulus)
        registers_a, registers_b = netlist_a.registers("u_apb."), netlist_b.registers("u_apb.")
        for name in sorted(set(registers_b) - set(registers_a)):
            print(f"CONE new register {name}")
        for name in differing(a, b, sorted(set(registers_a) & set(registers_b))):
            print(f"CONE changed {name}")
        return 0
    if command == "check":
        base, revision_b = netsim.Netlist(sys.argv[3]), netsim.Netlist(sys.argv[4])
        register = apply_patch(base, read_patch(sys.argv[5]))
        if register != FLAG:
            sys.exit(f"the patch names the flag's register {register}, not {FLAG}")
        stimulus = netsim.ApbStimulus()
        patched = netsim.Simulation(base, functions, stimulus)
        b = netsim.Simulation(revision_b, functions, stimulus)
        registers = base.registers("u_apb.")
        wrong = differing(patched, b, registers)
        for name in wrong:
            print(f"CONE differs {name}")
        print(f"CONE RESULT {'fail' if wrong else 'pass'}: {len(registers)} registers of the patched "
              f"netlist against revision B on {netsim.N} samples, {len(wrong)} differ")
        return 1 if wrong else 0
    sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    sys.exit(main())
