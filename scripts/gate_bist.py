#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

from scan_shift import ScanError, read_netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
BIST_LIMIT = 20000
BANKS = 4
TOP_MACROS = {"fakeregfile_64x64": 2}
BANK_MACROS = {"fakeram_256x128": 5, "fakeram_256x64": 1, "fakeram7_64x28": 4}
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_FLAVORS = {"L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FAULT_MODEL = "tb/itc_sram_fault.sv"


class GateError(Exception):
    pass


# TOOLS
def run(command, out, log, timeout, cwd=None):
    path = os.path.join(out, log)
    with open(os.path.join(out, log + ".cmd"), "w") as handle:
        handle.write(f"cd {cwd or os.getcwd()} && {' '.join(command)}\n")
    with open(path, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise GateError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {path}")
    return status


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


# BENCH SETUP
def bench_setup():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if "+test=bist" not in bench.get("plusargs", []):
        raise GateError("design.json runs no +test=bist")
    files = [os.path.join(ROOT, path) for path in bench["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise GateError(f"bench file {missing[0]} is missing")
    period = design["clocks"][0]["period_ns"]
    return bench["top"], files, bench.get("timescale", "1ns/1ps"), period


# NETLIST EDITS
# A case file lists pins to tie, one "tie MODULE INSTANCE PIN VALUE" a line.
def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] != "tie" or words[4] not in ("0", "1"):
                raise GateError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            edits.append(tuple(words[1:]))
    if not edits:
        raise GateError(f"{path}: no edits")
    return edits


def apply_edits(text, module, instances, edits):
    for edit_module, instance, pin, value in edits:
        if edit_module != module:
            continue
        if instance not in instances or pin not in instances[instance][1]:
            raise GateError(f"no pin {pin} on {instance} in {module}")
        master = instances[instance][0]
        if re.fullmatch(r"\w+", instance):
            name = re.escape(instance) + r"\b"
        else:
            name = r"\\" + re.escape(instance) + r"\s"
        start = re.search(r"^\s*" + re.escape(master) + r"\s+" + name, text, re.M)
        if not start:
            raise GateError(f"instance {instance} not found in the text of {module}")
        end = text.index(";", start.end())
        statement = text[start.start():end]
        tied, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", rf".\1(1'b{value})",
                              statement)
        if count != 1:
            raise GateError(f"pin {pin} of {instance} not found in the text of {module}")
        text = text[:start.start()] + tied + text[end:]
        print(f"edit: {module} {instance} pin {pin} tied to {value}")
    return text


# STUCK CELLS
# A case file lists one stuck cell a line, "stuck PATH ADDRESS BIT VALUE", the
# path from itc_top down to the macro instance. Each cell gets a run of its own.
def read_stuck(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] != "stuck" or not all(word.isdigit() for word in words[2:]) \
                    or words[4] not in ("0", "1"):
                raise GateError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            cells.append((words[1], int(words[2]), int(words[3]), int(words[4])))
    if not cells:
        raise GateError(f"{path}: no stuck cells")
    return cells


# Fail bit 10b + k is macro k of bank b, in the order of the bank's bist_fail
# port, and bits 40 and 41 are the predictor's two macros.
def fail_bit(path):
    bank = re.match(r"u_bank(\d)\.(.*)$", path)
    if not bank:
        predictor = re.fullmatch(r"u_pred\.g_macro\[([01])\]\.u_sram\.u_macro", path)
        return ("itc_top", path, 40 + int(predictor.group(1))) if predictor else None
    number, inside = int(bank.group(1)), bank.group(2)
    patterns = ((r"u_tags\.g_way\[([0-3])\]\.u_sram\.u_macro", 0),
                (r"u_data\.g_transform\[([0-2])\]\.u_sram\.u_macro", 4),
                (r"u_data\.g_root\[([01])\]\.u_sram\.u_macro", 7),
                (r"u_data\.u_record\.u_macro()", 9))
    for pattern, first in patterns:
        match = re.fullmatch(pattern, inside)
        if match and number < BANKS:
            return ("itc_bank", inside, 10 * number + first + int(match.group(1) or 0))
    return None


def check_stuck(cells, top_instances, bank_instances):
    sizes = {"fakeram7_64x28": (64, 28), "fakeram_256x128": (256, 128), "fakeram_256x64": (256, 64),
             "fakeregfile_64x64": (64, 64)}
    checked = []
    for path, address, bit, value in cells:
        found = fail_bit(path)
        if not found:
            raise GateError(f"stuck cell in {path}, which is no SRAM macro with a BIST fail bit")
        module, instance, fail = found
        instances = top_instances if module == "itc_top" else bank_instances
        if module == "itc_bank" and top_instances.get(path.split(".", 1)[0], ("",))[0] != "itc_bank":
            raise GateError(f"no itc_bank instance {path.split('.', 1)[0]} in the top netlist")
        if instance not in instances:
            raise GateError(f"no instance {instance} in the {module} netlist")
        master = instances[instance][0]
        depth, width = sizes.get(master, (0, 0))
        if address >= depth or bit >= width:
            raise GateError(f"address {address}, bit {bit} is outside {path}, a {master}")
        checked.append((path, address, bit, value, master, fail))
    return checked


# NETLISTS
def load_netlist(path, module, out, edits):
    try:
        text, _, instances, _ = read_netlist(path, module)
    except ScanError as error:
        raise GateError(str(error))
    other = [name for name in re.findall(r"^module\s+(\S+)", text, re.M) if name != module]
    if other:
        raise GateError(f"{path} defines more than {module}: {other[0]}")
    masters = {}
    for master, _ in instances.values():
        masters[master] = masters.get(master, 0) + 1
    if edits:
        text = apply_edits(text, module, instances, edits)
    copy = os.path.join(out, f"{module}.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, masters, instances


def check_macros(top_masters, bank_masters):
    expected = dict(TOP_MACROS, itc_bank=BANKS)
    problems = [f"itc_top has {top_masters.get(name, 0)} {name}, expected {count}"
                for name, count in expected.items() if top_masters.get(name, 0) != count]
    problems += [f"itc_bank has {bank_masters.get(name, 0)} {name}, expected {count}"
                 for name, count in BANK_MACROS.items() if bank_masters.get(name, 0) != count]
    if problems:
        raise GateError("; ".join(problems))
    return sum(TOP_MACROS.values()) + BANKS * sum(BANK_MACROS.values())


# CELL MODELS
# Every kit cell comes from its typical Liberty through Yosys, without delay,
# except the two below. Yosys skips the clock gates, whose function is a state
# table. The flops with asynchronous set and reset hold their outputs at the
# set or reset level, because Verilator sees no edge on a reset that is low
# from time zero, where a four-state simulator sees X fall to 0.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

ASYNC_FLOP_MODEL = """module {name} (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= !D;
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state;
endmodule
"""

OWN_MODELS = ((re.compile(r"ICGx"), ICG_MODEL), (re.compile(r"DFFASRHQNx"), ASYNC_FLOP_MODEL))


def own_model(master):
    return next((model for pattern, model in OWN_MODELS if pattern.match(master)), None)


def liberty_files(platform, flavors):
    files = []
    for flavor in sorted(flavors):
        for group in KIT_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")
            if len(found) != 1:
                raise GateError(f"expected one {group} {flavor} TT Liberty file in {platform}/lib/NLDM, "
                                f"found {len(found)}")
            files.append(found[0])
    return files


def cell_models(out, platform, masters, timeout):
    kit = sorted(master for master in masters if re.search(r"_ASAP7_75t_(L|SL|R)$", master))
    gates = [master for master in kit if not own_model(master) and not PHYSICAL.match(master)]
    strange = [master for master in gates if master.endswith("_R")]
    if strange:
        raise GateError(f"{strange[0]} is not an LVT or SLVT cell")
    flavors = {KIT_FLAVORS[master.rsplit("_", 1)[1]] for master in gates}
    path = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        for liberty in liberty_files(platform, flavors):
            handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"select {' '.join(gates)}\n")
        handle.write(f"write_verilog -noattr -selected {path}.all\n")
    if run(["yosys", "-q", "-s", script], out, "cells.log", timeout):
        raise GateError(f"yosys failed on the Liberty files, see {out}/cells.log\n{tail(os.path.join(out, 'cells.log'))}")
    with open(path + ".all") as handle:
        text = handle.read()
    os.remove(path + ".all")
    modules = {name: body for body, name in re.findall(r"^(module\s+(\w+)\s*\(.*?^endmodule\n)", text, re.S | re.M)}
    missing = [master for master in gates if master not in modules]
    if missing:
        raise GateError(f"no Liberty function for {', '.join(missing[:5])}")
    asynchronous = [master for master in gates if re.search(r"always @\(\w+edge [^)]*,", modules[master])]
    if asynchronous:
        raise GateError(f"{asynchronous[0]} has an asynchronous pin and no own model")
    with open(path, "w") as handle:
        for master in gates:
            handle.write(modules[master] + "\n")
        for master in kit:
            if own_model(master):
                handle.write(own_model(master).format(name=master) + "\n")
            elif PHYSICAL.match(master):
                handle.write(f"module {master} ();\nendmodule\n\n")
    return path, len(gates), sum(1 for master in kit if own_model(master))


# BUILD AND RUN
# A binary is built again only when the command or a source changes, so the
# stuck-cell runs can use the binary of the passing runs.
def build(args, out, files, bench_top, timescale):
    obj = os.path.join(out, "obj")
    binary = os.path.join(obj, "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", obj, "--top-module", bench_top, "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(out, "build.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                return binary, None
    if os.path.isfile(stamp):
        os.remove(stamp)
    started = time.time()
    status = run(command[:1] + ["-j", str(args.jobs)] + command[1:], out, "build.log", args.build_timeout, cwd=ROOT)
    if status or not os.path.isfile(binary):
        raise GateError(f"verilator failed ({status}), see {out}/build.log\n{tail(os.path.join(out, 'build.log'))}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary, time.time() - started


# Each start runs on the same binary. Verilator is two-state, so a random
# start stands in for the unknowns of a four-state simulation.
def starts(seeds):
    runs = [(f"seed{seed}", f"seed {seed}, every flop, latch and SRAM word random",
             [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]) for seed in seeds]
    runs.append(("ones", "every flop, latch and SRAM word at 1", ["+verilator+seed+1", "+verilator+rand+reset+1"]))
    return runs


def simulate(args, out, binary, period, name, start, plusargs):
    log = os.path.join(out, f"bench_{name}.log")
    started = time.time()
    status = run([binary, "+test=bist"] + plusargs + [f"+period_ns={period}"], out, f"bench_{name}.log",
                 args.run_timeout, cwd=ROOT)
    seconds = time.time() - started
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    with open(log, "a") as handle:
        handle.write(f"gate_bist start: {start}\n")
    return status, lines, seconds


def judge(status, lines, log):
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    cycles = [int(match.group(1)) for match in (re.match(r"BIST_CYCLES (\d+)$", line) for line in lines) if match]
    if status:
        reason = f"the bench ended with status {status}"
    elif not verdicts:
        reason = "no BENCH line"
    elif verdicts[-1] != "BENCH PASS" or len(verdicts) > 1:
        reason = verdicts[-1]
    elif errors:
        reason = f"{len(errors)} error lines under BENCH PASS"
    elif len(cycles) != 1:
        reason = f"{len(cycles)} BIST_CYCLES lines"
    elif cycles[0] > BIST_LIMIT:
        reason = f"BIST_CYCLES {cycles[0]} over {BIST_LIMIT}"
    else:
        return None, cycles[0]
    if errors:
        reason += f", first: {errors[0]}"
    return f"{reason} (see {log})", None


def judge_stuck(status, lines, log, cell):
    path, fail = cell[0], cell[5]
    armed = [line for line in lines if line.startswith("STUCK_CELL ")]
    named = [line for line in armed if re.sub(r"[\\ ]", "", line.split()[1]).endswith(f".{path}.u_fault")]
    results = [re.match(r"BIST_RESULT BIST_STATUS ([0-9a-f]{8}) BIST_FAIL_HI ([0-9a-f]{8}) BIST_FAIL_LO ([0-9a-f]{8}) "
                        r"bist_done ([01]) bist_fail ([01])$", line) for line in lines if line.startswith("BIST_RESULT")]
    cycles = [int(match.group(1)) for match in (re.match(r"BIST_CYCLES (\d+)$", line) for line in lines) if match]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    summary = None
    if status:
        reason = f"the bench ended with status {status}"
    elif len(armed) != 1 or len(named) != 1:
        reason = f"{len(armed)} SRAM models took the stuck cell, {len(named)} of them {path}"
    elif not verdicts:
        reason = "no BENCH line"
    elif not results or not results[0]:
        reason = "no BIST_RESULT line" if not results else "unparsed BIST_RESULT line"
    elif not cycles:
        reason = "no BIST_CYCLES line"
    else:
        state, high, low, done, failed = results[0].groups()
        fails = int(high, 16) << 32 | int(low, 16)
        others = [index for index in range(64) if fails >> index & 1 and index != fail]
        summary = (f"BIST_STATUS {state}, BIST_FAIL {high}_{low}, bist_done {done}, bist_fail {failed}, "
                   f"BIST_CYCLES {cycles[0]}")
        if int(state, 16) & 3 != 3 or done != "1" or failed != "1":
            reason = "BIST did not end with its fail flag set"
        elif not fails >> fail & 1:
            reason = f"BIST missed the stuck cell, fail bit {fail} is clear"
        elif others:
            reason = f"fail bits {', '.join(map(str, others))} are set besides {fail}"
        elif cycles[0] > BIST_LIMIT:
            reason = f"BIST_CYCLES {cycles[0]} over {BIST_LIMIT}"
        else:
            return None, summary
        reason += f", {summary}"
    return f"{reason} (see {log})", summary


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="BIST run of the bench on the gate netlists of itc_top and itc_bank")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--edits", help="case file of pins to tie in the netlists before the run")
    parser.add_argument("--stuck", help="case file of stuck SRAM cells, one run each, which BIST must report")
    parser.add_argument("--seeds", default="1,2,3", help="random starts, besides the start at all ones")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        for tool in ("yosys", "verilator", "make"):
            if not shutil.which(tool):
                raise GateError(f"{tool} not found")
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        bench_top, bench_files, timescale, period = bench_setup()
        edits = read_edits(args.edits) if args.edits else []
        stuck = read_stuck(args.stuck) if args.stuck else []
        strange = [edit[0] for edit in edits if edit[0] not in ("itc_top", "itc_bank")]
        if strange:
            raise GateError(f"{args.edits} edits module {strange[0]}, which is neither itc_top nor itc_bank")

        # Netlists
        top, top_masters, top_instances = load_netlist(args.top_netlist, "itc_top", out, edits)
        bank, bank_masters, bank_instances = load_netlist(args.bank_netlist, "itc_bank", out, edits)
        macros = check_macros(top_masters, bank_masters)
        stuck = check_stuck(stuck, top_instances, bank_instances)
        print(f"netlists: itc_top {sum(top_masters.values())} instances, itc_bank {sum(bank_masters.values())} "
              f"instances, {macros} SRAM macros")

        # Models
        masters = set(top_masters) | set(bank_masters)
        unknown = {master for master in masters - {"itc_bank"} - set(TOP_MACROS) - set(BANK_MACROS)
                   if not re.search(r"_ASAP7_75t_(L|SL|R)$", master)}
        if unknown:
            raise GateError(f"no model for {', '.join(sorted(unknown)[:5])}")
        macro_models = [os.path.join(ROOT, "rtl/macros", f"{name}.sv") for name in sorted(TOP_MACROS | BANK_MACROS)]
        for path in macro_models + [os.path.join(ROOT, FAULT_MODEL)]:
            if not os.path.isfile(path):
                raise GateError(f"no SRAM model {path}")
        cells, from_liberty, own = cell_models(out, args.platform, masters, args.build_timeout)
        print(f"models: {from_liberty} kit cells from Liberty, {own} from own models")

        # Build
        # The fault model is bound into every SRAM model and stays idle without
        # its plusargs, so the passing runs and the stuck-cell runs share a binary.
        binary, seconds = build(args, out, [cells] + macro_models + [bank, top] + bench_files
                                + [os.path.join(ROOT, FAULT_MODEL)], bench_top, timescale)
        print(f"build: {seconds:.0f} s" if seconds is not None else "build: same inputs, binary reused")

        # Stuck cells
        if stuck:
            failures = []
            for number, cell in enumerate(stuck, 1):
                path, address, bit, value, master, fail = cell
                name = f"stuck{number}"
                plusargs = ["+verilator+seed+1", "+verilator+rand+reset+2", f"+stuck_macro={path}",
                            f"+stuck_address={address}", f"+stuck_bit={bit}", f"+stuck_value={value}"]
                start = f"seed 1, {path} ({master}) address {address} bit {bit} stuck at {value}"
                status, lines, seconds = simulate(args, out, binary, period, name, start, plusargs)
                reason, summary = judge_stuck(status, lines, os.path.join(out, f"bench_{name}.log"), cell)
                print(f"run {name}: {seconds:.0f} s, {start}, fail bit {fail}: {summary or 'no result'}")
                if reason:
                    failures.append(f"{name}: {reason}")
            if failures:
                raise GateError(f"{len(failures)} of {len(stuck)} stuck cells not reported alone, {failures[0]}")
            print(f"gate_bist stuck PASS: each of {len(stuck)} stuck cells reported by BIST, its macro alone")
            return 0

        # Runs
        failures = []
        counts = []
        runs = starts([int(seed) for seed in args.seeds.split(",")])
        for name, start, plusargs in runs:
            status, lines, seconds = simulate(args, out, binary, period, name, start, plusargs)
            reason, cycles = judge(status, lines, os.path.join(out, f"bench_{name}.log"))
            summary = [line for line in lines if line.startswith(("bist_done rose", "BIST_RESULT", "BIST_CYCLES", "BENCH"))]
            print(f"run {name}: {seconds:.0f} s, {start}: {', '.join(summary)}")
            if reason:
                failures.append(f"{name}: {reason}")
            else:
                counts.append(cycles)
        if failures:
            raise GateError(f"{len(failures)} of {len(runs)} starts failed, {failures[0]}")
        print(f"gate_bist PASS: BIST_CYCLES {max(counts)} of {BIST_LIMIT}, all macros pass")
        return 0
    except GateError as error:
        print(f"gate_bist FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"gate_bist FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
