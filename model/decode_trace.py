#!/usr/bin/env python3
import re
import sys


def constant(model_text, name):
    match = re.search(rf"^\s+{name} : (\d+);", model_text, re.MULTILINE)
    if not match:
        sys.exit(f"decode_trace: constant {name} not found")
    return int(match.group(1))


def slot_text(code, kinds, names):
    if code == 0:
        return "-"
    tag = (code - 1) // kinds
    return f"tag {tag} {names[(code - 1) % kinds]}"


def side_text(side, num_tags, shapes):
    issue_codes = num_tags * shapes
    if side == 0:
        return ""
    if side <= issue_codes:
        tag = (side - 1) // shapes
        shape = ("0 DW", "1 DW", "2 DW in two lines", "3 DW in one line")[(side - 1) % shapes]
        return f"grant tag {tag} {shape}"
    if side <= issue_codes + num_tags:
        return f"time-out tag {side - issue_codes - 1}"
    if side <= issue_codes + 2 * num_tags:
        return f"quarantine end tag {side - issue_codes - num_tags - 1}"
    return "gearbox stall"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: decode_trace.py MODEL.m LOG")
    model_text = open(sys.argv[1]).read()
    num_tags = constant(model_text, "NUM_TAGS")
    shapes = constant(model_text, "SHAPES")
    kinds = constant(model_text, "KINDS")
    kinds1 = constant(model_text, "KINDS1")
    names0 = ("one DW", "rest", "rest over two beats", "UR/CA")
    names1 = ("one DW", "rest over two beats", "UR/CA")
    cont_code = num_tags * kinds + 1

    rule = re.compile(r'Rule "cycle", side: (\d+), c0: (\d+), c1: (\d+) fired')
    cycle = 0
    for line in open(sys.argv[2]):
        match = rule.search(line)
        if match:
            side, slot0, slot1 = (int(value) for value in match.groups())
            cycle += 1
            if slot0 == cont_code:
                text0 = "second beat"
            else:
                text0 = slot_text(slot0, kinds, names0)
            print(f"cycle {cycle}: send slot 0 {text0}, "
                  f"slot 1 {slot_text(slot1, kinds1, names1)}; "
                  f"{side_text(side, num_tags, shapes)}".rstrip("; "))
        elif "failed" in line or "violated" in line:
            print(line.strip())


if __name__ == "__main__":
    main()
