#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*((?:sg13g2|sky130_fd_sc_hd)_\w+)\s+\S+\s*\(", re.M)
REGISTER_UDP = re.compile(r"\b(ihp_dff\w*|ihp_latch\w*|sky130_fd_sc_hd__udp_dff\S*|sky130_fd_sc_hd__udp_dlatch\S*)\s")


def main():
    parser = argparse.ArgumentParser(description="Kit cell models without the register cells that an own file replaces.")
    parser.add_argument("--own", required=True, help="own register models")
    parser.add_argument("--kit", required=True, help="kit cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    own = set(re.findall(r"^module\s+(\w+)", Path(args.own).read_text(), re.M))
    kit = Path(args.kit).read_text()

    # Register cells hold a register UDP or a register cell of their own.
    bodies = {}
    for match in MODULE.finditer(kit):
        bodies.setdefault(match.group(1), []).append(match.group(0))
    registers = {name for name, texts in bodies.items() if any(REGISTER_UDP.search(text) for text in texts)}
    growing = True
    while growing:
        growing = False
        for name, texts in bodies.items():
            words = {word for text in texts for word in re.findall(r"^\s*(\w+)\s", text, re.M)}
            if name not in registers and words & registers:
                registers.add(name)
                growing = True
    kept = MODULE.sub(lambda match: "" if match.group(1) in own else match.group(0), kit)
    dropped = len(MODULE.findall(kit)) - len(MODULE.findall(kept))

    # A register cell left on the kit model would race in Verilator.
    used = set()
    for netlist in args.netlists:
        used |= set(INSTANCE.findall(Path(netlist).read_text()))
    missing = sorted((used & registers) - own)
    if missing:
        sys.exit(f"kit_models: no own model for {' '.join(missing)}")
    unknown = sorted(name for name in used if not re.search(rf"^module\s+{name}\b", kept, re.M) and name not in own)
    if unknown:
        sys.exit(f"kit_models: no model at all for {' '.join(unknown)}")

    Path(args.out).write_text(kept)
    print(f"kit_models: {Path(args.out).name} without {dropped} register modules, {len(used & registers)} register cells in use")


if __name__ == "__main__":
    main()
