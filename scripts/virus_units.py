"""Units of each level, by instance name."""

import re

# First match wins. Names are the netlist's, with the escapes removed.
CLOCK = r"(clk|clkbuf|clkload|clk_pad|clk_leaf|clk_split|clk_gate|delaybuf|u_bank\d_clk)"
REPAIR = r"(hold|place|wire|input|output|load_slew|max_length|rebuffer|clone|split)\d"

RULES = {
    "acl_engine": [
        ("front end", r"u_frontend/"),
        ("indirection tables", r"u_ind[01]/"),
        ("merge", r"u_merge/"),
        ("update engine", r"(u_update/|clone_\d+_u_update_)"),
        ("action SRAM wrappers", r"u_act\d/"),
        ("reset synchronizers", r"u_reset_sync"),
        ("clock tree", CLOCK),
        ("repair and spine buffers", REPAIR),
    ],
    "acl_bank": [
        ("SRAM clock drivers", r"g_entry\[\d+\]\.u_ram_(high|low)/"),
        ("entry channels", r"g_entry\[\d+\]\.|g_entry\."),
        ("key pipeline", r"(key_|lookup_)"),
        ("write and fill", r"(wr_|fill_|u_fill|u_entry_gate|slot_)"),
        ("priority select", r"u_select/"),
        ("clock tree", CLOCK),
        ("repair buffers", REPAIR),
        ("band logic", r"_\d+_$"),
    ],
}

COMPILED = {level: [(unit, re.compile(pattern)) for unit, pattern in rules] for level, rules in RULES.items()}


def unit_of(level, instance):
    """The unit of an instance, or None when no rule matches."""
    name = instance.replace("\\", "")
    for unit, pattern in COMPILED[level]:
        if pattern.match(name):
            return unit
    return None


def units(level):
    return [unit for unit, _ in RULES[level]]
