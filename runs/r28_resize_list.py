"""List what differs cell by cell between two netlists of one design.

Used for probes E35 and E38 to E44 of record r28. Both netlists come from
OpenROAD's write_verilog.

    python3 runs/r28_resize_list.py A.v B.v > LIST
        "instance master_in_B" for every instance of A.v whose master in B.v
        differs (BGS_PROBE=resize_list of runs/r28_rtl_probe.tcl)
    python3 runs/r28_resize_list.py --swaps A.v B.v > LIST
        "instance pin pin" for every instance with the same master in both
        whose connections differ only by two input pins that trade nets
        (BGS_PROBE=pin_swaps)
"""
import re
import sys


def cells(path):
    text = open(path).read()
    found = {}
    for cell, name, body in re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        found[name.lstrip('\\')] = (cell, pins)
    return found


def main():
    args = sys.argv[1:]
    swaps = args[0] == '--swaps'
    if swaps:
        args = args[1:]
    before, after = cells(args[0]), cells(args[1])
    for name, (cell, pins) in before.items():
        if name not in after:
            continue
        cell_after, pins_after = after[name]
        if not swaps:
            if cell_after != cell:
                print(name, cell_after)
            continue
        if cell_after != cell or pins_after == pins:
            continue
        changed = sorted(pin for pin in pins if pins[pin] != pins_after.get(pin))
        if len(changed) == 2:
            first, second = changed
            if pins[first] == pins_after[second] and pins[second] == pins_after[first]:
                print(name, first, second)


if __name__ == '__main__':
    main()
