#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Cells that keep their pins under the swap but change their function
SWAPS = {
    "nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
    "nand3": "nor3", "nor3": "nand3", "and3": "or3", "or3": "and3",
    "a21oi": "o21ai", "o21ai": "a21oi", "a21o": "o21a", "o21a": "a21o",
    "a22oi": "o22ai", "o22ai": "a22oi", "a22o": "o22a", "o22a": "a22o",
}
CELL = re.compile(r"^\s*((?:sky130_fd_sc_hd__|sg13g2_)(\w+?)_(\d+))\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Swap the gate that drives the TPC decision register for its dual.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(r"^module \\rake_tpc\S* \(.*?^endmodule", text, re.M | re.S)
    if not module:
        sys.exit("alter_gate: no rake_tpc module in the netlist")
    body = module.group(0)

    cells = list(CELL.finditer(body))
    flop = next((cell for cell in cells if "decision_up" in cell.group(4)), None)
    if flop is None:
        sys.exit("alter_gate: no decision_up register in rake_tpc")
    data = re.search(r"\.D\(([^)]+)\)", flop.group(5)).group(1).strip()

    driver = next((cell for cell in cells if re.search(rf"\.(X|Y)\({re.escape(data)}\)", cell.group(5))), None)
    if driver is None:
        sys.exit(f"alter_gate: no cell drives {data}")
    kind = driver.group(2)
    if kind not in SWAPS:
        sys.exit(f"alter_gate: {driver.group(1)} drives the decision and has no swap")
    prefix = driver.group(1)[: -len(f"{kind}_{driver.group(3)}")]
    swapped = f"{prefix}{SWAPS[kind]}_{driver.group(3)}"

    start = module.start() + driver.start(1)
    end = module.start() + driver.end(1)
    Path(args.out).write_text(text[:start] + swapped + text[end:])
    print(f"alter_gate: {driver.group(4)} ({driver.group(1)}, drives {data} into decision_up) is now {swapped}")


if __name__ == "__main__":
    main()
