#!/usr/bin/env python3
"""Writes mutant.sv: the survivor memory with one edit, as vd_survivor_mem_mutant,
or the stage reader with one edit, as vd_stage_read_mutant."""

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

# Staging mutants hit one slot of the generate loop, so the edit selects that
# slot by its genvar.
STAGE_EDITS = {
    # staging mutant 10: issue[0] stuck at 0 in '~issue[slot]' of seen
    "s10": ("seen[slot] <= data_ok[slot] & (step[slot] == 7'd0) & ~issue[slot];",
            "seen[slot] <= data_ok[slot] & (step[slot] == 7'd0) & ~(slot == 0 ? 1'b0 : issue[slot]);"),
    # staging mutant 13: slot 1's 'count == ahead[slot]' stuck at 1 in data_ok
    "s13": ("((count > ahead[slot]) | (done & (count == ahead[slot])));",
            "((count > ahead[slot]) | (done & (slot == 1 ? 1'b1 : (count == ahead[slot]))));"),
    # not equivalent: a step is issued once its own symbol is written
    "stage_bad": ("((count > ahead[slot]) | (done & (count == ahead[slot])));",
                  "((count >= ahead[slot]) | (done & (count == ahead[slot])));"),
}


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit("mutant.py: '%s' found %d times in %s" % (old, text.count(old), name))
    return text.replace(old, new)


def stage_mutant(name):
    old, new = STAGE_EDITS[name]
    reader = open("vd_stage_read.sv").read()
    reader = replace_once(reader, "module vd_stage_read", "module vd_stage_read_mutant", "vd_stage_read.sv")
    reader = replace_once(reader, old, new, "vd_stage_read.sv")
    open("mutant.sv", "w").write(reader)


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in list(EDITS) + list(STAGE_EDITS):
        sys.exit("usage: mutant.py {%s}" % ",".join(list(EDITS) + list(STAGE_EDITS)))
    if sys.argv[1] in STAGE_EDITS:
        stage_mutant(sys.argv[1])
        return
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
