#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

BANK = "itc_bank"
TOP = "itc_top"
BANKS = 4
BANK_SRAMS = {"fakeram_256x128": 5, "fakeram_256x64": 1, "fakeram7_64x28": 4}
TOP_SRAMS = {"fakeregfile_64x64": 2}
CORNERS = ("slow", "typ", "fast")
SUPPLIES = {"VDD", "VSS"}
MODES = ("func", "shift", "bist")
STA_TIMEOUT = 1800

# Drivers without parasitics, all on nets that nothing reads: in the bank
# test_mode, in the top six AHB inputs that the register port ignores, four
# bank outputs on each bank and the four buffers that keep the bist_active
# net for the constraints. Any driver with a load fails.
UNANNOTATED = {f"{BANK}.spef": 1, f"{TOP}.spef": 26}

# Where the final stage reports each mode's slacks. The bank's final stage
# reports func and bist only. Its figures are printed to 0.1 ps.
FINAL_REPORTS = {(BANK, "func"): "6_final_timing.txt", (BANK, "bist"): "6_final_timing.txt",
                 (TOP, "func"): "6_final_timing.txt", (TOP, "bist"): "6_final_timing.txt",
                 (TOP, "shift"): "6_final_timing_shift.txt"}
SLACK_TOLERANCE = 0.1

LEVEL_MACROS = {BANK: list(BANK_SRAMS), TOP: list(TOP_SRAMS)}

VIEWS = [f"{TOP}.gds", f"{BANK}.lef"] + [f"{BANK}_{corner}.lib" for corner in CORNERS] \
    + [f"{level}.spef" for level in (BANK, TOP)] \
    + [f"{level}_{mode}.sdc" for level in (BANK, TOP) for mode in MODES]


class Check:
    def __init__(self, args):
        self.args = args
        self.replaced = dict(item.split("=", 1) for item in args.replace)

    def path(self, name):
        path = self.replaced.get(name, os.path.join(self.args.dir, name))
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        return path


class CheckError(Exception):
    pass


# NETLIST PORTS
def bank_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"^module {BANK} \((.*?)\);\n", text, re.S | re.M)
    if not header:
        raise CheckError(f"{netlist} has no module {BANK}")
    listed = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for line in text[header.end():].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] not in ("input", "output", "inout"):
            break
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*);", line)
        if not match:
            raise CheckError(f"{netlist}: unparsed port line: {line.strip()}")
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    if sorted(listed) != sorted(declared):
        raise CheckError(f"{netlist}: the port list and the declarations differ")
    return [(name, *declared[name]) for name in listed]


def port_bits(ports):
    bits = set()
    for name, _, width in ports:
        if width is None:
            bits.add(name)
        else:
            low, high = min(width), max(width)
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return bits


def write_wrapper(ports, path):
    lines = [f"module {BANK}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {BANK} u_bank ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# GDS
def cell_digest(layout, cell):
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return children, shapes, cell.bbox().to_s()


def check_gds(check, name):
    layout = db.Layout()
    layout.read(check.path(name))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [TOP]:
        raise CheckError(f"top cells {[cell.name for cell in tops]}, not {TOP} alone")
    top = tops[0]
    counts = {}
    walk = top.begin_instances_rec()
    while not walk.at_end():
        cell_name = walk.inst_cell().name
        counts[cell_name] = counts.get(cell_name, 0) + 1
        walk.next()
    failures = []
    banks = sum(instance.size() for instance in top.each_inst() if instance.cell.name == BANK)
    if banks != BANKS:
        failures.append(f"{banks} {BANK} instances, not {BANKS}")
    srams = {cell: counts.get(cell, 0) for cell in list(BANK_SRAMS) + list(TOP_SRAMS)}
    wanted = {cell: BANKS * count for cell, count in BANK_SRAMS.items()} | TOP_SRAMS
    if srams != wanted:
        failures.append(f"SRAM instances {srams}, not {wanted}")

    # The bank cell must be the bank's own layout, not its abstract.
    bank_cell = layout.cell(BANK)
    bank_layout = db.Layout()
    bank_layout.read(check.args.bank_gds)
    own = bank_layout.cell(BANK)
    if bank_cell is None or own is None:
        failures.append(f"no cell {BANK} to compare with {check.args.bank_gds}")
        same = "not compared"
    else:
        digest = cell_digest(layout, bank_cell)
        same = "same instances, shapes and outline as" if digest == cell_digest(bank_layout, own) else "differs from"
        if same == "differs from":
            failures.append(f"cell {BANK} differs from {check.args.bank_gds}")
    empty = sorted(cell for cell in wanted if layout.cell(cell) is not None and layout.cell(cell).is_empty())
    summary = (f"{layout.cells()} cells, {counts.get(BANK, 0)} {BANK}, {sum(srams.values())} SRAMs "
               f"({' '.join(f'{cell} {count}' for cell, count in srams.items())}), "
               f"{sum(counts.values())} instances in all; {BANK} {same} {os.path.basename(check.args.bank_gds)}; "
               f"empty SRAM cells: {' '.join(empty) or 'none'}")
    return failures, summary


# LEF
def check_lef(check, name, ports):
    technology = db.Technology()
    technology.load(f"{check.args.platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = []
    layout = db.Layout()
    layout.read(check.path(name), options)
    macro = layout.cell(BANK)
    if macro is None:
        raise CheckError(f"no macro {BANK}")
    pins = set()
    for index in layout.layer_indexes():
        for shape in macro.shapes(index).each():
            if shape.is_text():
                pins.add(shape.text_string)
    failures = []
    bits = port_bits(ports)
    missing = sorted(bits - pins)
    extra = sorted(pins - bits - SUPPLIES)
    if missing:
        failures.append(f"{len(missing)} netlist ports without a pin, {' '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the netlist, {' '.join(extra[:5])}")
    for supply in sorted(SUPPLIES):
        if supply not in pins:
            failures.append(f"no {supply} pin")
    bank_layout = db.Layout()
    bank_layout.read(check.args.bank_gds)
    outline = bank_layout.cell(BANK).bbox() if bank_layout.cell(BANK) else db.Box()
    size = (macro.bbox().width() * layout.dbu, macro.bbox().height() * layout.dbu)
    gds_size = (outline.width() * bank_layout.dbu, outline.height() * bank_layout.dbu)
    if abs(size[0] - gds_size[0]) > 1e-6 or abs(size[1] - gds_size[1]) > 1e-6:
        failures.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the bank's GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")
    summary = (f"macro {BANK} {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins "
               f"({len(pins & bits)} of {len(bits)} netlist ports, VDD, VSS)")
    return failures, summary


# STA SESSIONS
def run_sta(check, name, env):
    log = os.path.join(check.args.out, f"{name}.log")
    environment = dict(os.environ, PLATFORM_DIR=check.args.platform, **env)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", check.args.sta_script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=STA_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out after {STA_TIMEOUT} s, see {log}")
        except OSError as error:
            raise CheckError(f"sta did not start: {error}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        if line.startswith("HANDOFF "):
            key, _, value = line[8:].partition(" ")
            figures.setdefault(key, []).append(value)
    problems = [line for line in lines if re.match(r"(Warning|Error)\b", line)]
    failures = [f"sta: {line}" for line in problems[:5]]
    if len(problems) > 5:
        failures.append(f"{len(problems) - 5} more warnings or errors in {log}")
    if status != 0:
        failures.append(f"sta exit {status}, see {log}")
    elif "done" not in figures:
        failures.append(f"sta ended early, see {log}")
    return failures, figures, lines, time.time() - start


def figure(figures, key):
    values = figures.get(key)
    return values[-1] if values else None


def check_lib(check, name, corner, wrapper, ports):
    failures, figures, _, seconds = run_sta(check, name, {
        "CHECK": "lib", "CORNER": corner, "MACROS": "", "BLOCK_LIBS": check.path(name),
        "NETLIST": wrapper, "DESIGN": f"{BANK}_wrapper", "VIEW": check.path(name)})
    cell = figure(figures, "lib_cell")
    pins = figure(figures, "pins")
    paths = figure(figures, "paths")
    bits = len(port_bits(ports))
    if cell is not None and cell != f"{BANK}_{corner}/{BANK}":
        failures.append(f"u_bank linked to {cell}, not {BANK}_{corner}/{BANK}")
    extra = set(figures.get("extra_pin", []))
    if extra != SUPPLIES:
        failures.append(f"cell pins beyond the netlist ports {' '.join(sorted(extra)[:5]) or 'none'}, not {' '.join(sorted(SUPPLIES))}")
    if pins is not None and int(pins) != bits + len(extra):
        failures.append(f"{pins} cell pins, the netlist has {bits} ports")
    if paths is not None and int(paths) == 0:
        failures.append("report_checks found no path")
    if not failures and None in (cell, pins, paths):
        failures.append("sta gave no link or path figures")
    summary = (f"linked as {cell} in a wrapper of {BANK}.v, {pins} pins for {bits} ports and "
               f"{' '.join(sorted(extra))}, {paths} endpoints timed, "
               f"worst setup {figure(figures, 'worst_setup')} ps with zero outside budgets ({seconds:.0f} s)")
    return failures, summary


def check_spef(check, name, level):
    netlist = check.path(f"{level}.v")
    block_libs = check.path(f"{BANK}_slow.lib") if level == TOP else ""
    failures, figures, lines, seconds = run_sta(check, name, {
        "CHECK": "spef", "CORNER": "slow", "MACROS": " ".join(LEVEL_MACROS[level]), "BLOCK_LIBS": block_libs,
        "NETLIST": netlist, "DESIGN": level, "VIEW": check.path(name)})
    counts = {}
    for line in lines:
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    unannotated = {}
    for value in figures.get("unannotated", []):
        driver, found, loads = value.split()
        unannotated[driver] = int(loads) if found != "0" else None
    if set(counts) != {"unannotated", "partially unannotated"}:
        failures.append("sta gave no annotation report")
    else:
        loaded = sorted(driver for driver, loads in unannotated.items() if loads != 0)
        if len(unannotated) != counts["unannotated"]:
            failures.append(f"{counts['unannotated']} unannotated drivers, {len(unannotated)} traced")
        if loaded:
            failures.append(f"{len(loaded)} unannotated drivers with loads or not found: {' '.join(loaded[:5])}")
        if counts["unannotated"] > UNANNOTATED[name]:
            failures.append(f"{counts['unannotated']} unannotated drivers, {UNANNOTATED[name]} allowed")
        if counts["partially unannotated"]:
            failures.append(f"{counts['partially unannotated']} partially unannotated drivers")
    nets = 0
    with open(check.path(name), "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
    summary = (f"{nets} nets in the file onto {figure(figures, 'nets')} nets of {level}.v "
               f"({figure(figures, 'instances')} instances), unannotated drivers {counts.get('unannotated')} "
               f"(on unloaded nets, {UNANNOTATED[name]} allowed), "
               f"partially unannotated {counts.get('partially unannotated')} ({seconds:.0f} s)")
    return failures, summary


# The final stage's own SS figures for a mode, or None where it reports none.
def final_slacks(check, level, mode):
    report = FINAL_REPORTS.get((level, mode))
    if report is None:
        return None
    path = os.path.join(check.args.final_dir, level, report)
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{mode} slow setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+)$", line)
            if match:
                return [float(value) for value in match.groups()]
    raise CheckError(f"{path} has no {mode} slow line")


def check_sdc(check, name, level, mode):
    block_libs = check.path(f"{BANK}_slow.lib") if level == TOP else ""
    reference = final_slacks(check, level, mode)
    failures, figures, _, seconds = run_sta(check, name, {
        "CHECK": "sdc", "CORNER": "slow", "MACROS": " ".join(LEVEL_MACROS[level]), "BLOCK_LIBS": block_libs,
        "NETLIST": check.path(f"{level}.v"), "SPEF": check.path(f"{level}.spef"), "DESIGN": level,
        "VIEW": check.path(name)})
    slacks = figure(figures, "slacks")
    slacks = [float(value) for value in slacks.split()] if slacks else None
    if reference is None:
        compared = f"the final stage reports no {mode} figures for {level}"
    elif slacks is None:
        compared = "no slacks"
        if not failures:
            failures.append("sta gave no slacks")
    elif all(abs(ours - theirs) <= SLACK_TOLERANCE for ours, theirs in zip(slacks, reference)):
        compared = "the same as the final stage"
    else:
        compared = f"the final stage has {' '.join(f'{value:.1f}' for value in reference)}"
        failures.append(f"SS slacks {' '.join(f'{value:.1f}' for value in slacks)}, {compared}")
    commands = 0
    with open(check.path(name)) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                commands += 1
    paths = figure(figures, "paths")
    if paths is not None and int(paths) == 0:
        failures.append("report_checks found no path")
    if not failures and paths is None:
        failures.append("sta gave no path figures")
    shown = "none" if slacks is None else (f"setup WNS {slacks[0]:.1f} TNS {slacks[1]:.1f} "
                                           f"hold WNS {slacks[2]:.1f} TNS {slacks[3]:.1f}")
    summary = (f"{commands} commands read on {level}.v without a warning, clocks {figure(figures, 'clocks')}, "
               f"{paths} endpoints timed; with {level}.spef at SS {shown} ps, {compared} ({seconds:.0f} s)")
    return failures, summary


def run(check, name, ports, wrapper):
    try:
        if name.endswith(".gds"):
            return check_gds(check, name)
        if name.endswith(".lef"):
            return check_lef(check, name, ports)
        if name.endswith(".lib"):
            return check_lib(check, name, name[len(BANK) + 1:-4], wrapper, ports)
        if name.endswith(".spef"):
            return check_spef(check, name, name[:-5])
        level, mode = name[:-4].rsplit("_", 1)
        return check_sdc(check, name, level, mode)
    except CheckError as error:
        return [str(error)], ""
    except Exception as error:
        return [f"{type(error).__name__}: {error}"], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--final-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.platform = os.environ.get("PLATFORM_DIR", "")
    args.sta_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sta.tcl")
    unknown = sorted(set(args.only) - set(VIEWS))
    if unknown:
        raise SystemExit(f"handoff_check: unknown views {' '.join(unknown)}")
    if not os.path.isdir(f"{args.platform}/KLayout"):
        raise SystemExit(f"handoff_check: PLATFORM_DIR {args.platform!r} is not the platform")
    os.makedirs(args.out, exist_ok=True)
    check = Check(args)

    try:
        ports = bank_ports(check.path(f"{BANK}.v"))
    except CheckError as error:
        raise SystemExit(f"FAIL {BANK}.v: {error}")
    wrapper = os.path.join(args.out, f"{BANK}_wrapper.v")
    write_wrapper(ports, wrapper)

    start = time.time()
    names = args.only or VIEWS
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run(check, name, ports, wrapper), names))
    lines = []
    failed = 0
    for name, (failures, summary) in zip(names, results):
        if failures:
            failed += 1
            lines.append(f"FAIL {name}: {'; '.join(failures)}")
            if summary:
                lines.append(f"     {summary}")
        else:
            lines.append(f"PASS {name}: {summary}")
    lines.append(f"handoff_check: {len(names) - failed} of {len(names)} views read back, {failed} failed "
                 f"({time.time() - start:.0f} s)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
