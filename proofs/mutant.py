#!/usr/bin/env python3
"""Writes mutant.sv: the survivor memory with one edit, as vd_survivor_mem_mutant."""

import sys

# file, text, replacement
EDITS = {
    # lane mutant 5: we_in stuck at 0 in '!we_in' of the read register
    "m5": ("fakeram_256x64.sv", "if (ce_in && !we_in) begin", "if (ce_in && !1'b0) begin"),
    # lane mutant 7: 'write || read' stuck at 1 in enable_q
    "m7": ("vd_survivor_mem.sv", "enable_q <= (write || read) && !rst;", "enable_q <= 1'b1 && !rst;"),
    # not equivalent: the read register loads in write cycles instead of read cycles
    "bad": ("fakeram_256x64.sv", "if (ce_in && !we_in) begin", "if (ce_in && we_in) begin"),
}


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit("mutant.py: '%s' found %d times in %s" % (old, text.count(old), name))
    return text.replace(old, new)


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in EDITS:
        sys.exit("usage: mutant.py {%s}" % ",".join(EDITS))
    name, old, new = EDITS[sys.argv[1]]
    ram = open("fakeram_256x64.sv").read()
    memory = open("vd_survivor_mem.sv").read()
    memory = replace_once(memory, "module vd_survivor_mem (", "module vd_survivor_mem_mutant (", "vd_survivor_mem.sv")
    if name == "fakeram_256x64.sv":
        ram = replace_once(ram, old, new, name)
        ram = replace_once(ram, "module fakeram_256x64 (", "module fakeram_256x64_mutant (", name)
        memory = replace_once(memory, "fakeram_256x64 u_ram (", "fakeram_256x64_mutant u_ram (", "vd_survivor_mem.sv")
        text = ram + memory
    else:
        text = replace_once(memory, old, new, name)
    open("mutant.sv", "w").write(text)


if __name__ == "__main__":
    main()
