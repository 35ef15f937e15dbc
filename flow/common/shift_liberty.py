#!/usr/bin/env python3
"""usage: shift_liberty.py KIT_LIBERTY OUT_LIBERTY"""
import re
import sys

# With SE held at 1 the timer takes the clock gate's falling arc under this condition in place
# of the arc without one, the only one with a rising edge, which leaves the gated registers
# unclocked. The condition always holds in shift, so the copy drops it and its sdf_cond.
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
SDF_CONDITION = re.compile(r'^\s*sdf_cond\s*:\s*"\(ENA\) \| \(~ENA & SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    stack = []  # (group, name) of each open group
    removed = {}
    gates = []
    out = []
    for number, line in enumerate(lines, 1):
        match = GROUP.match(line)
        in_gclk_timing = (len(stack) >= 3 and stack[-1][0] == "timing" and stack[-2] == ("pin", "GCLK")
                          and stack[-3][0] == "cell" and stack[-3][1].startswith("ICG"))
        if in_gclk_timing and (CONDITION.match(line) or SDF_CONDITION.match(line)):
            cell = stack[-3][1]
            removed.setdefault(cell, []).append(number)
            continue
        out.append(line)
        if match:
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "cell" and stack[-1][1].startswith("ICG"):
                gates.append(stack[-1][1])
        # groups opened and closed on one line, and closing braces
        opened = line.count("{") - (1 if match else 0)
        closed = line.count("}")
        for _ in range(opened):
            stack.append(("", ""))
        for _ in range(closed):
            if not stack:
                sys.exit(f"{source}:{number}: unbalanced closing brace")
            stack.pop()
    if stack:
        sys.exit(f"{source}: {len(stack)} groups left open at the end")
    if not gates:
        sys.exit(f"{source}: no clock gate cell (ICG*) found")
    for cell in gates:
        count = len(removed.get(cell, []))
        if count != 2:
            sys.exit(f"{source}: {cell}: {count} condition lines found in GCLK's timing groups, expected 2 "
                     "(when and sdf_cond of one arc)")
    header = (f"/* Run-time copy of {source} for shift-mode timing, written by flow/common/shift_liberty.py:\n"
              f"   the condition \"(ENA) + (!ENA * SE)\" is dropped from the CLK to GCLK arc of "
              f"{len(gates)} clock gate cells. */\n")
    with open(target, "w") as handle:
        handle.write(header)
        handle.writelines(out)
    print(f"{target}: {len(gates)} clock gate cells, {sum(len(v) for v in removed.values())} lines dropped")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
