"""Writes eco/rev_b/patch.tcl: revision B's change as connections of the base
layout's spare cells.

    make_patch.py BASE_NETLIST.v BASE_LAYOUT.def > eco/rev_b/patch.tcl

The gates below implement the difference between the next-state functions
of revision A and revision B (cones.py compare lists the registers). Each is
given the nearest free spare of its kind to the cells it connects to.
"""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
import netsim  # noqa: E402

# GATES
# Base nets: _039251_ a write to CTRL, REQUESTER_ID or CPL_TIMEOUT in the setup
# phase; _039149_ the write decode behind reg_enable, cfg_pending and
# pslverr; _070375_ and _070378_ the REQUESTER_ID and CPL_TIMEOUT write
# enables; _038978_, _039146_ and _100651_ terms of apb_prdata bits 1, 0 and 3;
# _038975_ and _038973_ the ID and STATUS words at any byte offset, net14095
# an offset that is a multiple of four; _070406_ the setup phase out of reset;
# _037934_ apb_pwrite; _070398_ the clk_apb reset, low active.
GATES = [
    ("pprot_buffer", "BUFx4", {"A": "apb_pprot[0]"}, "eco_pprot_west"),
    ("pprot_repeater", "BUFx4", {"A": "eco_pprot_west"}, "eco_pprot"),
    ("pprot_invert", "INVx2", {"A": "eco_pprot"}, "eco_pprot_n"),
    ("refuse", "NAND2x1", {"A": "_039251_", "B": "eco_pprot_n"}, "eco_refuse_n"),
    ("config_write", "AO22x1", {"A1": "_039149_", "A2": "eco_refuse_n"}, "eco_config_write"),
    ("config_copy", "AO22x1", {"A1": "_039251_", "A2": "eco_pprot"}, "eco_config_copy"),
    ("requester_id_write", "AO22x1", {"A1": "_070375_", "A2": "eco_pprot"}, "eco_requester_id_write"),
    ("timeout_write", "AO22x1", {"A1": "_070378_", "A2": "eco_pprot"}, "eco_timeout_write"),
    ("read_bit1", "AO22x1", {"A1": "_038978_", "A2": "_038978_", "B1": "_038975_", "B2": "_038975_"}, "eco_read_bit1"),
    ("read_bit0_invert", "AOI21x1", {"A1": "_037952_", "A2": "_038974_", "B": "_039145_"}, "eco_read_bit0_n"),
    ("read_bit0", "NOR2x1", {"A": "eco_read_bit0_n", "B": "_038975_"}, "eco_read_bit0"),
    ("status_select", "NAND2x1", {"A": "_070406_", "B": "_038973_"}, "eco_status_select_n"),
    ("status_read_word", "NOR2x1", {"A": "eco_status_select_n", "B": "_037934_"}, "eco_status_read_word"),
    ("status_read", "AO22x1", {"A1": "eco_status_read_word", "A2": "net14095"}, "eco_status_read"),
    ("flag_buffer", "BUFx4", {"A": "FLAG_QN"}, "eco_refused_n"),
    ("flag_invert", "INVx2", {"A": "eco_refused_n"}, "eco_refused"),
    ("read_bit3", "AO22x1", {"A1": "_100651_", "A2": "_100651_", "B1": "eco_status_read", "B2": "eco_refused"}, "eco_read_bit3"),
    ("flag_set", "OAI21x1", {"A1": "eco_refused_n", "A2": "eco_status_read", "B": "eco_refuse_n"}, "eco_refused_set"),
    ("flag_next", "AO22x1", {"A1": "eco_refused_set", "A2": "_070398_"}, "eco_refused_next"),
    ("flag_d_buffer", "BUFx4", {"A": "eco_refused_next"}, "eco_refused_d"),
]

# The write decode's own AND4 keeps _039149_, which would otherwise close a
# loop through the refusal; its one load takes the copy request instead.
MOVES = [
    ("_039149_", "eco_config_write", [("_162663_", "B2"), ("_169685_", "B")]),
    ("_039251_", "eco_config_copy", [("_169701_", "B")]),
    ("_070375_", "eco_requester_id_write", None),
    ("_070378_", "eco_timeout_write", None),
    ("_038978_", "eco_read_bit1", None),
    ("_039146_", "eco_read_bit0", None),
    ("_100651_", "eco_read_bit3", [("u_apb.apb_prdata[3]$_DFFE_PP_", "D")]),
]

# The only spare flops on clk_apb sit in cluster 0 by the APB pins; the flag's
# input and output cross the core through a buffer at each end. The flop takes
# the name of revision B's register, so that the equivalence checks pair them.
FLAG_FLOP = "spare_0_flop_0"
FLAG_D = "eco_refused_d"
FLAG_REGISTER = "u_apb.refused$_DFFE_PP_"
PIN = (0.0, 31.0)
REGISTERS = (164.0, 23.0)                  # centre of the APB register logic


def placements(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def braced(text):
    return "{" + text + "}" if any(c in text for c in "[]$ ") else text


def main():
    netlist = netsim.Netlist(sys.argv[1])
    places = placements(sys.argv[2])
    flag_qn = netlist.cells[FLAG_FLOP][1]["QN"]
    free = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", name)
        if match and match.group(1) not in ("flop", "tie"):
            free.setdefault(master.split("_")[0], []).append((name, x, y))

    def centre(nets):
        if not nets:
            return REGISTERS
        points = []
        for net in nets:
            if net in netlist.driver:
                points.append(places[netlist.driver[net][0]][1:])
            points += [places[name][1:] for name, _pin in netlist.loads.get(net, []) if name in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    chosen = []
    used = set()
    for function, kind, inputs, output in GATES:
        if function == "pprot_buffer":
            anchor = PIN
        elif function == "pprot_repeater":
            start = [entry[2] for entry in chosen if entry[0] == "pprot_buffer"][0]
            anchor = ((start[0] + REGISTERS[0]) / 2, (start[1] + REGISTERS[1]) / 2)
        elif function == "flag_buffer":
            anchor = places[FLAG_FLOP][1:]
        elif function == "flag_d_buffer":
            anchor = [entry[2] for entry in chosen if entry[0] == "flag_next"][0]
        else:
            anchor = centre([net for net in inputs.values() if net in netlist.driver])
        distance, spare, x, y = min((math.hypot(x - anchor[0], y - anchor[1]), name, x, y)
                                    for name, x, y in free[kind] if name not in used)
        used.add(spare)
        pins = []
        for pin, net in inputs.items():
            pins += [pin, flag_qn if net == "FLAG_QN" else net]
        chosen.append((function, spare, (x, y), pins + ["Y", output], distance))

    print("# Revision B patch on the spare cells of the base layout, generated by")
    print("# eco/rev_b/make_patch.py from the gate list there; each cell's listed pins")
    print("# leave its cluster's tie net, and its other inputs stay tied low.")
    print()
    print("# SPARE GATES")
    print("set eco_cells {")
    for function, spare, place, pins, distance in chosen:
        print(f"  {spare} {function} {{{' '.join(braced(p) for p in pins)}}}")
    print("}")
    print()
    print("# SPARE FLOP")
    print(f"set eco_flop {{{FLAG_FLOP} {{D {FLAG_D}}}}}")
    print(f"set eco_flop_register {{{FLAG_REGISTER}}}")
    print()
    print("# LOADS MOVED TO NEW NETS")
    print("set eco_moves {")
    for old, new, loads in MOVES:
        loads = loads if loads is not None else netlist.loads[old]
        print(f"  {old} {new} {{{' '.join(braced(name) + ' ' + pin for name, pin in loads)}}}")
    print("}")
    for function, spare, place, pins, distance in chosen:
        print(f"{function:20s} {spare:22s} ({place[0]:7.2f}, {place[1]:6.2f}) {distance:5.1f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
