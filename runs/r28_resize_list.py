"""List the cells whose master differs between two netlists of one design.

Used for probe E35 of record r28: python3 runs/r28_resize_list.py A.v B.v > LIST
gives "instance master_in_B" for every instance of A.v whose master in B.v
differs; runs/r28_rtl_probe.tcl (BGS_PROBE=resize_list, BGS_LIST=LIST) applies
them to A's database. Both netlists come from OpenROAD's write_verilog.
"""
import re
import sys


def masters(path):
    text = open(path).read()
    return {name: cell for cell, name in
            re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\(', text, re.M)}


def main():
    before, after = masters(sys.argv[1]), masters(sys.argv[2])
    for name, cell in before.items():
        if name in after and after[name] != cell:
            print(name.lstrip('\\'), after[name])


if __name__ == '__main__':
    main()
