#!/usr/bin/env python3
import re
import sys


def constant(model_text, name):
    match = re.search(rf"^\s+{name} : (\d+);", model_text, re.MULTILINE)
    if not match:
        sys.exit(f"decode_trace: constant {name} not found")
    return int(match.group(1))


def slot_text(code, kinds):
    if code == 0:
        return "-"
    tag = (code - 1) // kinds
    kind = ("one DW", "rest", "UR/CA")[(code - 1) % kinds]
    return f"tag {tag} {kind}"


def side_text(side, num_tags, max_len):
    issue_codes = num_tags * (max_len + 1)
    if side == 0:
        return ""
    if side <= issue_codes:
        tag = (side - 1) // (max_len + 1)
        length = (side - 1) % (max_len + 1)
        return f"grant tag {tag} length {length} DW"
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
    max_len = constant(model_text, "MAX_LEN")
    kinds = constant(model_text, "KINDS")

    rule = re.compile(r'Rule "cycle", side: (\d+), c0: (\d+), c1: (\d+) fired')
    cycle = 0
    for line in open(sys.argv[2]):
        match = rule.search(line)
        if match:
            side, slot0, slot1 = (int(value) for value in match.groups())
            cycle += 1
            print(f"cycle {cycle}: send slot 0 {slot_text(slot0, kinds)}, "
                  f"slot 1 {slot_text(slot1, kinds)}; "
                  f"{side_text(side, num_tags, max_len)}".rstrip("; "))
        elif "failed" in line or "violated" in line:
            print(line.strip())


if __name__ == "__main__":
    main()
