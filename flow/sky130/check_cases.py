#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GATE = "sky130_fd_sc_hd__sdlclkp_1 u_gate ("
TP_WRAPPER = re.compile(r"(module \\rake_sram_tp512x32\S* \(.*?\n)(.*?)(endmodule)", re.S)
MACRO = re.compile(r"\s*(\(\*[^\n]*\*\)\s*)*sky130_sram_2kbyte_1rw1r_32x512_8 u_mem \(.*?\);\n", re.S)


# ALTERATIONS
def gate_off_sdlclkp(part, top):
    return part, top.replace(GATE, "sky130_fd_sc_hd__dlclkp_1 u_gate (", 1).replace(",\n    .SCE(test_en)\n", "\n", 1)


def gate_on_buffer(part, top):
    start = top.index(GATE)
    end = top.index(");", start) + 2
    return part, top[:start] + "sky130_fd_sc_hd__buf_1 u_gate (.A(clk), .X(gclk));" + top[end:]


def ram_in_flops(part, top):
    """The sample buffer's macro gives way to 512 x 32 flops."""
    flops = []
    for word in range(512):
        for bit in range(32):
            output = f"rd_data[{bit}]" if word == 0 else f"word_{word}_{bit}"
            flops.append(f"  sky130_fd_sc_hd__dfxtp_1 ram_{word}_{bit} (.CLK(clk), .D(wr_data[{bit}]), .Q({output}));\n")
    wires = "".join(f"  wire word_{word}_{bit};\n" for word in range(1, 512) for bit in range(32))

    def swap(match):
        return match.group(1) + wires + MACRO.sub("\n", match.group(2), count=1) + "".join(flops) + match.group(3)

    return TP_WRAPPER.sub(swap, part, count=1), top


def inferred_memory(part, top):
    memory = "  reg [31:0] shadow [0:511];\n  always @(posedge clk) if (wr_en) shadow[wr_addr] <= wr_data;\n"
    return TP_WRAPPER.sub(lambda match: match.group(1) + memory + match.group(2) + match.group(3), part, count=1), top


CASES = {
    "gate_off_sdlclkp": (gate_off_sdlclkp, "clock gate sky130_fd_sc_hd__dlclkp_1"),
    "gate_on_buffer": (gate_on_buffer, "clock-gate cells, the RTL has"),
    "ram_in_flops": (ram_in_flops, "a RAM's worth"),
    "inferred_memory": (inferred_memory, "a reg array is left"),
}


def main():
    parser = argparse.ArgumentParser(description="Altered sky130 netlists that the cell checks must refuse.")
    parser.add_argument("--ihp", nargs=2, metavar=("PART", "TOP"), required=True)
    parser.add_argument("--sky130", nargs=2, metavar=("PART", "TOP"), required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True, help="folder for the altered netlists")
    args = parser.parse_args()

    part, top = (Path(path).read_text() for path in args.sky130)
    passed = []
    for name, (alter, message) in CASES.items():
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        altered = alter(part, top)
        if altered == (part, top):
            sys.exit(f"check_cases: {name} left the netlists unchanged")
        for text, level in zip(altered, ("rake_part", "rake_top")):
            (folder / f"{level}.v").write_text(text)
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts/sky130_cells.py"), "--ihp", *args.ihp,
             "--sky130", str(folder / "rake_part.v"), str(folder / "rake_top.v"),
             "--rtl", args.rtl, "--out", str(folder / "cells.md")],
            capture_output=True, text=True,
        )
        lines = [line for line in run.stdout.splitlines() if line.startswith("- ")]
        if run.returncode != 0 and any(message in line for line in lines):
            print(f"FAILED AS EXPECTED {name}: {next(line for line in lines if message in line)[2:]}")
        else:
            print(f"NOT CAUGHT {name}: exit {run.returncode}, {len(lines)} problems")
            passed.append(name)
    if passed:
        sys.exit(f"check_cases: {len(passed)} altered netlists passed the checks")


if __name__ == "__main__":
    main()
