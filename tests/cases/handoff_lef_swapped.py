#!/usr/bin/env python3
"""Hand-off read-back case: chain_so[7] and chain_si[7] swapped in the abstract."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()


# Find a pin's port geometry
def port_of(name):
    match = re.search(r"^\s*PIN " + re.escape(name) + r"\s*$.*?(^\s*PORT\s*$.*?^\s*END\s*$)", text, re.M | re.S)
    if not match:
        raise SystemExit(f"handoff_lef_swapped: no pin {name} in {source}")
    return match.span(1)


# Exchange the two ports, the later one first so that the earlier span holds
first, second = sorted([port_of("chain_so[7]"), port_of("chain_si[7]")])
first_text, second_text = text[first[0]:first[1]], text[second[0]:second[1]]
text = text[:second[0]] + first_text + text[second[1]:]
text = text[:first[0]] + second_text + text[first[1]:]
target.write_text(text)
print(f"handoff_lef_swapped: chain_so[7] and chain_si[7] swapped in {target}")
