#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
from cell_count import base, module_stats  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SKY130_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# KITS
# Buffers are counted out as in flow/common/cell_count.py. sky130 ABC also buffers with clkbuf cells.
KITS = {
    "ihp": {
        "title": "IHP SG13G2",
        "liberty": PDK / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "buffer": re.compile(r"^sg13g2_buf_\d+$"),
        "gate": re.compile(r"^sg13g2_slgcp_\d+$"),
        "macros": {
            "rake_sram_tp512x32": {"RM_IHPSG13_2P_512x32_c2_bm_bist": 1},
            "rake_sram_sp1024x64": {"RM_IHPSG13_1P_1024x64_c2_bm_bist": 1},
        },
    },
    "sky130": {
        "title": "sky130hd",
        "liberty": PDK / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        "buffer": re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$"),
        "gate": re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$"),
        "macros": {
            "rake_sram_tp512x32": {SKY130_SRAM: 1},
            "rake_sram_sp1024x64": {SKY130_SRAM: 4},
        },
    },
}

# A wrapper may keep a few registers beside its macros, never a word's worth.
WRAPPER_FLOP_LIMIT = 32
# The smallest wrapper holds 512 x 32 bits.
RAM_BITS = 512 * 32
ARRAY = re.compile(r"^\s*reg\s+(\[[^\]]*\]\s*)?\\?\S+\s*\[", re.M)


def liberty_classes(path):
    """Storage cells and integrated clock gates of a Liberty file."""
    storage, gates = set(), set()
    text = path.read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if "clock_gating_integrated_cell" in body:
            gates.add(name)
        elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
            storage.add(name)
    return storage, gates


def rtl_instances(design_json):
    """rake_clock_gate and memory wrapper instances of the elaborated RTL, with the sky130 wrappers."""
    root = Path(design_json).resolve().parent.parent
    design = json.loads(Path(design_json).read_text())
    files = [str(root / name.replace("rtl/ihp/", "rtl/sky130/")) for name in design["files"]]
    libraries = [KITS["sky130"]["liberty"], PDK / f"sky130A/libs.ref/sky130_sram_macros/lib/{SKY130_SRAM}_TT_1p8V_25C.lib"]
    with tempfile.TemporaryDirectory() as folder:
        report = Path(folder) / "stat.json"
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_slang -D SYNTHESIS --keep-hierarchy --top {design['top']} {' '.join(files)}; "
        script += f"hierarchy -top {design['top']}; tee -q -o {report} stat -json"
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
        stats = {name.lstrip("\\"): value for name, value in json.loads(report.read_text())["modules"].items()}
    counts = collections.Counter()

    def walk(name, copies):
        for kind, count in stats[name].get("num_cells_by_type", {}).items():
            kind = kind.lstrip("\\")
            if base(kind) in ("rake_clock_gate", "rake_sram_tp512x32", "rake_sram_sp1024x64"):
                counts[base(kind)] += copies * count
            if kind in stats:
                walk(kind, copies * count)

    walk(design["top"], 1)
    return counts


class Netlist:
    """Cells of one netlist per module, with every cell counted through the hierarchy."""

    def __init__(self, path, top, kit, storage, gates, hardened=()):
        self.path, self.top, self.kit, self.hardened = path, top, kit, set(hardened)
        self.storage, self.gates = storage, gates
        self.stats = module_stats(path)
        self.types = {
            name: {kind.lstrip("\\"): count for kind, count in value.get("num_cells_by_type", {}).items()}
            for name, value in self.stats.items()
        }
        self.copies = collections.Counter()
        self._walk(top, 1)

    def _walk(self, name, copies):
        self.copies[name] += copies
        for kind, count in self.types[name].items():
            if kind in self.types and base(kind) not in self.hardened:
                self._walk(kind, copies * count)

    def children(self, name):
        return {kind: count for kind, count in self.types[name].items() if kind in self.types or base(kind) in self.hardened}

    def leaf(self, name):
        return {kind: count for kind, count in self.types[name].items() if kind not in self.children(name)}

    def own(self, name):
        return sum(count for kind, count in self.leaf(name).items() if not KITS[self.kit]["buffer"].match(kind))

    def total(self, name, test=None):
        """Cells below a module, without buffers, or those that pass test."""
        if base(name) in self.hardened:
            return 0
        if test is None:
            cells = self.own(name)
        else:
            cells = sum(count for kind, count in self.leaf(name).items() if test(kind))
        return cells + sum(count * self.total(kind, test) for kind, count in self.children(name).items())

    def units(self):
        """Top-level units by module, as flow/common/cell_count.py lists them."""
        units = collections.Counter({f"{self.top} (own logic)": self.own(self.top)})
        copies = collections.Counter()
        for kind, count in self.children(self.top).items():
            if base(kind) in self.hardened:
                continue
            units[base(kind)] += count * self.total(kind)
            copies[base(kind)] += count
        return units, copies

    def count(self, test):
        return self.total(self.top, test)

    # CHECKS
    def problems(self):
        kit = KITS[self.kit]
        found = []
        text = Path(self.path).read_text()
        if ARRAY.search(text):
            found.append(f"{self.path}: a reg array is left in the netlist")
        for name in self.copies:
            for kind, count in self.leaf(name).items():
                if kind.startswith("$"):
                    found.append(f"{self.path}: {count} unmapped {kind} in {name}")
                if kind in self.gates and not (base(name) == "rake_clock_gate" and kit["gate"].match(kind)):
                    found.append(f"{self.path}: clock gate {kind} in {name}, not on the kit's rake_clock_gate cell")
            own_storage = sum(count for kind, count in self.leaf(name).items() if kind in self.storage)
            if own_storage >= RAM_BITS:
                found.append(f"{self.path}: {name} holds {own_storage} storage cells, a RAM's worth")

        for name in self.copies:
            if base(name) == "rake_clock_gate":
                leaf = self.leaf(name)
                # One kit gate, and beside it only the enable's logic (the gate opens during reset).
                gate_cells = sum(count for kind, count in leaf.items() if kit["gate"].match(kind))
                other_state = [kind for kind in leaf
                               if not kit["gate"].match(kind) and (kind in self.storage or kind in self.gates)]
                if gate_cells != 1 or other_state:
                    found.append(f"{self.path}: {name} holds {dict(leaf)}, not one {kit['gate'].pattern} cell")
            if base(name) in kit["macros"]:
                for macro, expected in kit["macros"][base(name)].items():
                    held = self.total(name, lambda kind, macro=macro: kind == macro)
                    if held != expected:
                        found.append(f"{self.path}: {name} holds {held} {macro}, expected {expected}")
                flops = self.total(name, lambda kind: kind in self.storage)
                if flops >= WRAPPER_FLOP_LIMIT:
                    found.append(f"{self.path}: {name} holds {flops} storage cells beside its macros")

        macros = {macro for table in kit["macros"].values() for macro in table}
        for name in self.copies:
            if base(name) in kit["macros"]:
                continue
            for kind, count in self.leaf(name).items():
                if kind in macros:
                    found.append(f"{self.path}: {count} {kind} in {name}, outside the memory wrappers")
        return found


def netlist_pair(kit, part, top, storage, gates):
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        part_job = pool.submit(Netlist, part, "rake_part", kit, storage, gates)
        top_job = pool.submit(Netlist, top, "rake_top", kit, storage, gates, ("rake_part",))
        return part_job.result(), top_job.result()


def figure(value):
    return f"{value:,}"


def ratio(sky130, ihp):
    return f"{sky130 / ihp:.2f}" if ihp else "-"


def main():
    parser = argparse.ArgumentParser(description="Cells per unit on IHP and sky130, with the memory and clock-gate checks.")
    parser.add_argument("--ihp", nargs=2, metavar=("PART", "TOP"), required=True)
    parser.add_argument("--sky130", nargs=2, metavar=("PART", "TOP"), required=True)
    parser.add_argument("--rtl", required=True, help="design description of rake_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.ihp + args.sky130:
        if not Path(path).is_file():
            sys.exit(f"sky130_cells: {path} is missing")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        rtl_job = pool.submit(rtl_instances, args.rtl)
        classes = {kit: liberty_classes(KITS[kit]["liberty"]) for kit in KITS}
        ihp_job = pool.submit(netlist_pair, "ihp", *args.ihp, *classes["ihp"])
        sky130_job = pool.submit(netlist_pair, "sky130", *args.sky130, *classes["sky130"])
        rtl = rtl_job.result()
        netlists = {"ihp": ihp_job.result(), "sky130": sky130_job.result()}

    # CHECKS
    problems = []
    summary = {}
    for kit, (part, top) in netlists.items():
        problems += part.problems() + top.problems()
        gate = KITS[kit]["gate"]
        storage = classes[kit][0]
        macros = {name for table in KITS[kit]["macros"].values() for name in table}
        macro = macros.__contains__
        summary[kit] = {
            "gates": 4 * part.count(gate.match) + top.count(gate.match),
            "macros": 4 * part.count(macro) + top.count(macro),
            "storage": 4 * part.count(storage.__contains__) + top.count(storage.__contains__),
            "buffers": 4 * part.count(KITS[kit]["buffer"].match) + top.count(KITS[kit]["buffer"].match),
            "part": part.total("rake_part"),
            "top": top.total("rake_top"),
        }
        summary[kit]["chip"] = 4 * summary[kit]["part"] + summary[kit]["top"]
        wrappers = collections.Counter()
        for netlist, copies in ((part, 4), (top, 1)):
            for name, count in netlist.copies.items():
                if base(name) in ("rake_sram_tp512x32", "rake_sram_sp1024x64"):
                    wrappers[base(name)] += copies * count
        for name in ("rake_sram_tp512x32", "rake_sram_sp1024x64"):
            if wrappers[name] != rtl[name]:
                problems.append(f"{KITS[kit]['title']}: {wrappers[name]} {name} wrappers, the RTL has {rtl[name]}")
        if summary[kit]["gates"] != rtl["rake_clock_gate"]:
            problems.append(
                f"{KITS[kit]['title']}: {summary[kit]['gates']} clock-gate cells, the RTL has {rtl['rake_clock_gate']} rake_clock_gate"
            )

    # TABLE
    lines = [
        "| unit | IHP SG13G2 | sky130hd | sky130 / IHP |",
        "|---|---:|---:|---:|",
    ]
    for level in ("part", "top"):
        index = 0 if level == "part" else 1
        ihp_units, ihp_copies = netlists["ihp"][index].units()
        sky130_units, sky130_copies = netlists["sky130"][index].units()
        for unit in sorted(set(ihp_units) | set(sky130_units), key=lambda name: -ihp_units[name]):
            copies = max(ihp_copies[unit], sky130_copies[unit])
            label = unit if copies <= 1 else f"{unit} x{copies}"
            lines.append(f"| {label} | {figure(ihp_units[unit])} | {figure(sky130_units[unit])} | {ratio(sky130_units[unit], ihp_units[unit])} |")
        name = "rake_part" if level == "part" else "rake_top without partitions"
        ihp_total, sky130_total = summary["ihp"][level], summary["sky130"][level]
        lines.append(f"| **{name}** | **{figure(ihp_total)}** | **{figure(sky130_total)}** | **{ratio(sky130_total, ihp_total)}** |")
    ihp_chip, sky130_chip = summary["ihp"]["chip"], summary["sky130"]["chip"]
    lines.append(f"| **chip, four partitions and top** | **{figure(ihp_chip)}** | **{figure(sky130_chip)}** | **{ratio(sky130_chip, ihp_chip)}** |")
    lines += [
        "",
        "| count over the chip | RTL | IHP SG13G2 | sky130hd |",
        "|---|---:|---:|---:|",
        f"| clock gates (rake_clock_gate, slgcp, sdlclkp) | {rtl['rake_clock_gate']} | {summary['ihp']['gates']} | {summary['sky130']['gates']} |",
        f"| SRAM macros | | {summary['ihp']['macros']} | {summary['sky130']['macros']} |",
        f"| flops and latches | | {figure(summary['ihp']['storage'])} | {figure(summary['sky130']['storage'])} |",
        f"| buffers counted out | | {figure(summary['ihp']['buffers'])} | {figure(summary['sky130']['buffers'])} |",
        "",
        f"Memory wrappers in the RTL: {rtl['rake_sram_tp512x32']} rake_sram_tp512x32 and {rtl['rake_sram_sp1024x64']} rake_sram_sp1024x64.",
        f"Checks: {'PASS' if not problems else 'FAIL'}",
    ]
    lines += [f"- {problem}" for problem in problems]
    Path(args.out).write_text("\n".join(lines) + "\n")
    if problems:
        print("\n".join(lines))
        sys.exit(f"sky130_cells: {len(problems)} problems")


if __name__ == "__main__":
    main()
