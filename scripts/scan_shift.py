#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
EXTRA_BITS = 16


class ScanError(Exception):
    pass


# CHAIN LISTING
def read_listing(path):
    if not os.path.isfile(path):
        raise ScanError(f"no chain listing {path}")
    chains = []
    excluded = []
    declared_excluded = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "chain" and len(words) == 10 and words[4] == "length" \
                    and words[6] == "parity" and words[8] == "lockups":
                chains.append({
                    "number": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                    "length": int(words[5]), "parity": int(words[7]), "lockups": int(words[9]),
                    "elements": [],
                })
            elif keyword in ("flop", "lockup") and len(words) == 2 and chains:
                chains[-1]["elements"].append((keyword, words[1]))
            elif keyword == "excluded" and len(words) == 2:
                declared_excluded = int(words[1])
            elif keyword == "synchronizer" and len(words) == 2:
                excluded.append(words[1])
            elif keyword in ("unscanned", "register") and len(words) == 2:
                pass
            else:
                raise ScanError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise ScanError(f"{path}: no chains")
    if [chain["number"] for chain in chains] != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered from 0 in order")
    if declared_excluded is not None and declared_excluded != len(excluded):
        raise ScanError(f"{path}: excluded {declared_excluded} but {len(excluded)} listed")
    for chain in chains:
        flops = sum(1 for kind, _ in chain["elements"] if kind == "flop")
        lockups = len(chain["elements"]) - flops
        if flops != chain["length"] or lockups != chain["lockups"]:
            raise ScanError(f"{path}: chain {chain['number']} lists {flops} flops and {lockups} lockups, "
                            f"header says {chain['length']} and {chain['lockups']}")
        if chain["parity"] != chain["length"] % 2:
            raise ScanError(f"{path}: chain {chain['number']} parity {chain['parity']} for {flops} flops")
    return chains, excluded


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise ScanError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ScanError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    instances = {}
    aliases = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else None
            ports[net_name(name)] = (direction, width)
            continue
        if statement.startswith(("wire", "module", "(")) or not statement:
            continue
        if statement.startswith("assign"):
            pair = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not pair:
                raise ScanError(f"{path}: unparsed statement: {statement[:80]}")
            aliases.append((net_name(pair.group(1)), net_name(pair.group(2))))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ScanError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]*)\s*\)", connections):
            pins[pin] = net_name(net) if net.strip() else None
        # A bus pin of a block is connected as a concatenation, highest bit first.
        for pin, bus in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connections, re.S):
            bits = [net_name(net) for net in bus.split(",")]
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        instances[net_name(name)] = (master, pins)
    return text, ports, instances, aliases


# Hold repair may put buffers or inverters on a scan path, so the trace passes
# through them and counts the inversions, which the simulation adds to the
# listing's parity.
REPEATER = re.compile(r"(BUF|HB|INV)")


def trace_chains(chains, excluded, instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in ("QN", "Q", "Y", "L", "H", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    same = {}
    for left, right in aliases:
        same.setdefault(right, set()).add(left)
        same.setdefault(left, set()).add(right)

    # Scan inputs, latch inputs and ports that a net reaches through repeaters
    def reached(net):
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for alias in same.get(current, ()):
                frontier.append((alias, inversions))
                if re.match(r"scan_out\[\d+\]$", alias):
                    found.append(("port", alias, inversions))
            if re.match(r"scan_out\[\d+\]$", current):
                found.append(("port", current, inversions))
            for load, pin in loads.get(current, []):
                master, pins = instances[load]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", load, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("lockup", load, inversions))
                elif REPEATER.match(master) and pin == "A":
                    frontier.append((pins.get("Y"), inversions + master.startswith("INV")))
        return found

    problems = []
    inverted = {}
    in_chains = set()
    for chain in chains:
        traced = []
        inversions = 0
        net = chain["scan_in"]
        while True:
            found = reached(net)
            steps = [entry for entry in found if entry[0] != "port"]
            if len(steps) > 1:
                problems.append(f"chain {chain['number']}: net {net} feeds {len(steps)} scan inputs")
                break
            if not steps:
                ends = [entry for entry in found if entry[1] == chain["scan_out"]]
                if not ends:
                    problems.append(f"chain {chain['number']}: ends on net {net} after {len(traced)} cells, "
                                    f"not on {chain['scan_out']}")
                else:
                    inversions += ends[0][2]
                break
            kind, load, step_inversions = steps[0]
            inversions += step_inversions
            traced.append((kind, load))
            net = instances[load][1].get("QN" if kind == "flop" else "Q")
            if net is None or len(traced) > 1000000:
                problems.append(f"chain {chain['number']}: {load} drives nothing")
                break
        inverted[chain["number"]] = inversions % 2
        in_chains.update(name for kind, name in traced if kind == "flop")
        for index, (listed, found) in enumerate(zip(chain["elements"], traced)):
            if listed != found:
                problems.append(f"chain {chain['number']}: element {index} is {found[0]} {found[1]} "
                                f"in the netlist, {listed[0]} {listed[1]} in the listing")
                break
        else:
            if len(traced) != len(chain["elements"]):
                problems.append(f"chain {chain['number']}: {len(traced)} cells in the netlist, "
                                f"{len(chain['elements'])} in the listing")
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    missing = sorted(scan_flops - in_chains - set(excluded))
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain and not excluded, first {missing[0]}")
    unknown = sorted(set(excluded) - scan_flops)
    if unknown:
        problems.append(f"{len(unknown)} excluded flops not in the netlist, first {unknown[0]}")
    return problems, inverted


# CELL MODELS
# The kit's Verilog covers the RVT cells only. The LVT and SLVT cells of the
# netlist get wrappers around their RVT twins, which have the same function.
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL)")

# Flop and latch outputs are delayed by 10 ps. A clock that reaches a flop
# through zero-delay gates (a clock gate, the AHB clock mux) would otherwise
# race the data from a neighbour on the plain clock.
CLOCK_TO_OUTPUT_NS = 0.01


def kit_files(platform):
    files = []
    for group in KIT_GROUPS:
        found = glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_{group}_RVT_TT_*.v")
        if len(found) != 1:
            raise ScanError(f"expected one {group} Verilog model in {platform}/verilog/stdcell, found {len(found)}")
        files.append(found[0])
    return files


def kit_ports(files):
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, header, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in header.split(",") if port.strip()]
            if set(order) != set(directions):
                raise ScanError(f"{path}: ports of {name} not understood")
            ports[name] = [(port, directions[port]) for port in order]
    return ports


def write_wrappers(path, masters, ports):
    lines = ["`timescale 1ns / 1ps", ""]
    wrapped = set()
    for master in sorted(masters):
        match = re.match(r"(\w+_ASAP7_75t_)(L|SL)$", master)
        if not match or match.group(1) + "R" not in ports:
            continue
        kit = match.group(1) + "R"
        pins = ports[kit]
        delayed = SEQUENTIAL.match(master) is not None
        lines.append(f"module {master} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = []
        for pin, direction in pins:
            if delayed and direction == "output":
                lines.append(f"  wire {pin}_kit;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_kit;")
                connections.append(f".{pin}({pin}_kit)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {kit} kit ({', '.join(connections)});")
        lines += ["endmodule", ""]
        wrapped.add(master)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return wrapped


def used_modules(text):
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "assign"}


def stub_models(out, platform, block_dir, netlist_text, defined):
    stubs = os.path.join(out, "stubs.v")
    with open(stubs, "w") as handle:
        for module in sorted(used_modules(netlist_text) - defined):
            candidates = [f"{platform}/lib/NLDM/{module}.lib", f"{block_dir}/{module}/{module}_typ.lib"]
            liberty = next((path for path in candidates if os.path.isfile(path)), None)
            if liberty:
                target = os.path.join(out, f"stub_{module}.v")
                run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {target}"],
                    out, f"yosys_{module}.log")
                with open(target) as stub:
                    handle.write(stub.read())
            elif re.search(r"^\s*" + module + r"\s+\\?\S+\s*\(\s*\)", netlist_text, re.M):
                handle.write(f"module {module} ();\nendmodule\n")
            else:
                raise ScanError(f"no model for module {module}")
    return stubs


# SIMULATION
def run(command, out, log, check=True):
    with open(os.path.join(out, log), "w") as handle:
        result = subprocess.run(command, cwd=None, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if check and result.returncode:
        tail = open(os.path.join(out, log)).read()[-2000:]
        raise ScanError(f"{command[0]} failed ({result.returncode}), see {os.path.join(out, log)}\n{tail}")
    return result.returncode


def write_shell(path, top, ports, clock, width):
    lines = ["module scan_shift_dut (", "  input clock,", "  input test_mode,", "  input scan_enable,",
             f"  input [{width - 1}:0] scan_in,", f"  output [{width - 1}:0] scan_out", ");",
             f"  {top} dut ("]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name == clock:
            connections.append(f"    .{name}(clock)")
        elif name == "test_mode":
            connections.append(f"    .{name}(test_mode)")
        elif name == "scan_en":
            connections.append(f"    .{name}(scan_enable)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({bits or 1}'b0)")
        else:
            connections.append(f"    .{name}()")
    for required in (clock, "test_mode", "scan_en", "scan_in", "scan_out"):
        if required not in ports:
            raise ScanError(f"{top} has no port {required}")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(out, name, files, table, width, seed):
    work = os.path.join(out, name)
    os.makedirs(work, exist_ok=True)
    hex_table = os.path.join(work, "chains.hex")
    with open(hex_table, "w") as handle:
        for port, chain in table:
            if chain["scan_out"] != f"scan_out[{port}]":
                raise ScanError(f"chain {chain['number']} pairs {chain['scan_in']} with {chain['scan_out']}")
            handle.write(f"{port:x} {chain['length']:x} {chain['parity']:x}\n")
    longest = max(chain["length"] for _, chain in table)
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
         f"-DSCAN_CHAINS={len(table)}", f"-DSCAN_WIDTH={width}", f"-DSCAN_LONGEST={longest}",
         f"-DSCAN_EXTRA={EXTRA_BITS}", f'-DSCAN_TABLE="{hex_table}"',
         os.path.join(SCRIPTS, "scan_shift_tb.sv")] + files, work, "iverilog.log")
    run(["vvp", "-n", binary, f"+seed={seed}"], work, "vvp.log", check=False)
    results = {}
    details = []
    verdict = None
    with open(os.path.join(work, "vvp.log")) as handle:
        for line in handle:
            summary = re.match(r"chain (\d+) (scan_in.* mismatches, \w+)$", line.strip())
            if summary:
                results[int(summary.group(1))] = f"chain {table[int(summary.group(1))][1]['number']} {summary.group(2)}"
            elif line.startswith(("chain", "shift cycles")):
                details.append(line.strip())
            elif line.strip() in ("PASS", "FAIL"):
                verdict = line.strip()
    if verdict is None or len(results) != len(table):
        raise ScanError(f"simulation ended without a verdict for every chain, see {work}/vvp.log")
    return details + [results[index] for index in sorted(results)], verdict


def write_netlist(db, path, out):
    if not os.path.isfile(db):
        raise ScanError(f"no database {db}")
    stem = os.path.splitext(os.path.basename(path))[0]
    script = os.path.join(out, f"write_{stem}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {db}\nwrite_verilog {path}\n")
    run(["openroad", "-exit", "-no_init", script], out, f"write_{stem}.log")
    if not os.path.isfile(path):
        raise ScanError(f"openroad wrote no netlist from {db}")


def chain_table(chains):
    return [(int(re.match(r"scan_in\[(\d+)\]$", chain["scan_in"]).group(1)), chain) for chain in chains]


# BLOCK PORTS
# A hardened block's chains pass through the level on buffers or inverters
# only. Block instance b's chain k sits on port own + b * count + k, where own
# is the level's own chain count and count the block's.
def trace_block_ports(block, block_chains, own, instances, aliases):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in ("Q", "QN", "Y", "L", "H", "GCLK") or master == block and pin.startswith("scan_out"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    same = {}
    for left, right in aliases:
        same.setdefault(left, set()).add(right)
        same.setdefault(right, set()).add(left)

    def backward(net):
        inversions = 0
        for _ in range(64):
            if re.match(r"scan_in\[\d+\]$", net):
                return net, inversions
            sources = [drivers[candidate] for candidate in {net} | same.get(net, set()) if candidate in drivers]
            if len(sources) != 1:
                break
            name, _ = sources[0]
            master, pins = instances[name]
            if not REPEATER.match(master):
                break
            inversions += master.startswith("INV")
            net = pins.get("A")
        return None, inversions

    def forward(net):
        inversions = 0
        for _ in range(64):
            if re.match(r"scan_out\[\d+\]$", net):
                return net, inversions
            sinks = [load for candidate in {net} | same.get(net, set()) for load in loads.get(candidate, [])]
            ports = [candidate for candidate in same.get(net, set()) if re.match(r"scan_out\[\d+\]$", candidate)]
            if ports and not sinks:
                return ports[0], inversions
            if len(sinks) != 1:
                break
            name, _ = sinks[0]
            master, pins = instances[name]
            if not REPEATER.match(master):
                break
            inversions += master.startswith("INV")
            net = pins.get("Y")
        return None, inversions

    copies = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                    for name, (master, _) in instances.items() if master == block)
    if not copies:
        raise ScanError(f"no instance of {block} in the netlist")
    table = []
    problems = []
    for index, name in copies:
        pins = instances[name][1]
        for chain in block_chains:
            port = own + index * len(block_chains) + chain["number"]
            entry_net = pins.get(f"scan_in[{chain['number']}]")
            exit_net = pins.get(f"scan_out[{chain['number']}]")
            if entry_net is None or exit_net is None:
                problems.append(f"{name} scan pins of chain {chain['number']} are not connected")
                continue
            source, inverted_in = backward(entry_net)
            sink, inverted_out = forward(exit_net)
            if source != f"scan_in[{port}]" or sink != f"scan_out[{port}]":
                problems.append(f"{name} chain {chain['number']} runs from {source} to {sink}, not on port {port}")
                continue
            table.append((port, dict(chain, number=f"{name}.{chain['number']}", scan_in=source, scan_out=sink,
                                     parity=(chain["parity"] + inverted_in + inverted_out) % 2)))
    if problems:
        raise ScanError("block scan ports are not passed through:\n  " + "\n  ".join(problems[:10]))
    return table


def check(args, netlist, chains_path, name):
    chains, excluded = read_listing(chains_path)
    text, ports, instances, aliases = read_netlist(netlist, args.level)
    # The simulation runs even when the trace fails, so that both verdicts show.
    found, inverted = trace_chains(chains, excluded, instances, aliases)
    problems = [f"trace: {problem}" for problem in found]
    table = [(port, dict(chain, parity=chain["parity"] ^ inverted[chain["number"]]))
             for port, chain in chain_table(chains)]
    texts = [text]
    files = [netlist]
    if args.block:
        block_chains, block_excluded = read_listing(args.block_chains)
        block_text, _, block_instances, block_aliases = read_netlist(args.block_netlist, args.block)
        found, inverted = trace_chains(block_chains, block_excluded, block_instances, block_aliases)
        problems += [f"trace: {args.block}: {problem}" for problem in found]
        block_chains = [dict(chain, parity=chain["parity"] ^ inverted[chain["number"]]) for chain in block_chains]
        table += trace_block_ports(args.block, block_chains, len(chains), instances, aliases)
        texts.append(block_text)
        files.append(args.block_netlist)

    models = kit_files(args.platform)
    masters = set().union(*(used_modules(part) for part in texts))
    wrapped = write_wrappers(os.path.join(args.out, "kit_wrappers.v"), masters, kit_ports(models))
    defined = wrapped | {args.level} | ({args.block} if args.block else set())
    stubs = stub_models(args.out, args.platform, args.block_dir, "\n".join(texts), defined)
    shell = os.path.join(args.out, "scan_shift_dut.v")
    width = ports["scan_in"][1] or 1
    write_shell(shell, args.level, ports, args.clock, width)
    results, verdict = simulate(args.out, name, models + [os.path.join(args.out, "kit_wrappers.v"), stubs] + files
                                + [shell], table, width, args.seed)
    for line in problems[:10] + results:
        print(line)
    print(f"trace {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    print(f"simulation {verdict}")
    return "FAIL" if problems else verdict


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist already written")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", help="hardened block whose netlist is simulated inside the level")
    parser.add_argument("--block-db", help="database of the block")
    parser.add_argument("--block-chains", help="chain listing of the block")
    parser.add_argument("--clock", default="rt_clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--block-dir", default=os.environ.get("BLOCK_DIR", "build"))
    args = parser.parse_args()

    try:
        for tool in ("yosys", "iverilog", "vvp") + (("openroad",) if args.db or args.block else ()):
            if not shutil.which(tool):
                raise ScanError(f"{tool} not found")
        if bool(args.db) == bool(args.netlist):
            raise ScanError("give exactly one of --db and --netlist")
        if args.block and not (args.block_db and args.block_chains):
            raise ScanError("--block needs --block-db and --block-chains")
        os.makedirs(args.out, exist_ok=True)
        netlist = args.netlist
        if args.db:
            netlist = os.path.join(args.out, f"{args.level}_scan.v")
            write_netlist(os.path.abspath(args.db), netlist, args.out)
        if args.block:
            args.block_netlist = os.path.join(args.out, f"{args.block}_scan.v")
            write_netlist(os.path.abspath(args.block_db), args.block_netlist, args.out)
        verdict = check(args, netlist, args.chains, "shift")
        print(verdict)
        return 0 if verdict == "PASS" else 1
    except ScanError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
