import argparse
import re
import sys

INSTANCES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
DELAY_LINE = re.compile(r"set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
FLAG = re.compile(r"\s*(-clock \[get_clocks \{([^}]*)\}\]|-reference_pin \[get_pins \{([^}]*)\}\]|-max|-min|-rise|-fall|-add_delay)")


class CheckError(Exception):
    pass


def read_budgets(path):
    """Port delays as write_sdc gave them: port -> dict."""
    budgets = {}
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("create_clock") and "-name rt_clk" in line:
                period = float(re.search(r"-period ([0-9.]+)", line).group(1))
            if not re.match(r"set_(input|output)_delay\b", line):
                continue
            match = DELAY_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            direction, value, flags, ports = match.groups()
            clock = reference = None
            min_max = set()
            rise_fall = set()
            position = 0
            while position < len(flags.rstrip()):
                flag = FLAG.match(flags, position)
                if not flag:
                    raise CheckError(f"{path}:{number}: unknown option in: {line}")
                position = flag.end()
                word = flag.group(1)
                if word.startswith("-clock"):
                    clock = flag.group(2)
                elif word.startswith("-reference_pin"):
                    reference = flag.group(3)
                elif word in ("-max", "-min"):
                    min_max.add(word[1:])
                elif word in ("-rise", "-fall"):
                    rise_fall.add(word[1:])
            if clock != "rt_clk":
                raise CheckError(f"{path}:{number}: delay against {clock}, not rt_clk")
            if reference is None:
                raise CheckError(f"{path}:{number}: no reference pin; the check compares against one")
            for port in ports.split():
                entry = budgets.setdefault(port, {"direction": direction, "reference": reference})
                if entry["direction"] != direction or entry["reference"] != reference:
                    raise CheckError(f"{path}:{number}: {port} has a second direction or reference pin")
                for bound in min_max or {"max", "min"}:
                    for edge in rise_fall or {"rise", "fall"}:
                        entry[(bound, edge)] = float(value)
    if period is None:
        raise CheckError(f"{path}: no rt_clk clock")
    # write_sdc gives the session's units, which are the standard cells' ps.
    if period < 100:
        raise CheckError(f"{path}: rt_clk period {period} is not in ps")
    for port, entry in budgets.items():
        for key in [(bound, edge) for bound in ("max", "min") for edge in ("rise", "fall")]:
            if key not in entry:
                raise CheckError(f"{path}: {port} has no {key[0]} {key[1]} delay")
    return budgets


def read_figures(path):
    """Leaf pin times: (instance, port) -> list of (leaf, rf, late, early, others)."""
    references = {}
    pins = {}
    links = {}
    unconnected = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = tcl_list(line.strip())
            if not fields:
                continue
            instance, kind = fields[0], fields[1]
            if kind == "REF" and len(fields) == 5:
                references[(instance, fields[2])] = (float(fields[3]), float(fields[4]))
            elif kind in ("IN", "OUT") and len(fields) == 8:
                port, leaf, edge, late, early, others = fields[2:]
                pins.setdefault((instance, port), []).append(
                    (kind, leaf, edge, number_or_none(late), number_or_none(early), others.split()))
            elif kind == "LINK" and len(fields) == 4:
                links[(instance, fields[2])] = int(fields[3])
            elif kind == "NONE" and len(fields) == 4:
                unconnected.add(fields[2])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return references, pins, links, unconnected


def tcl_list(text):
    """The Tcl lists that budget_check.tcl writes: words, {braced words}."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if end >= len(text):
                    raise CheckError(f"unbalanced braces: {text}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end].replace("\\[", "[").replace("\\]", "]").replace("\\$", "$"))
            position = end
    return words


def number_or_none(text):
    return None if text == "none" else float(text)


def group_of(port):
    name = port.split("[")[0]
    prefix = name.split("_")[0]
    return {"fill": "fill_data", "rst": "rst_n"}.get(prefix, prefix)


def check_run(run, bank_dir, flat_dir, out):
    budgets = read_budgets(f"{bank_dir}/bank_{run}.sdc")
    bank_references, bank_pins, _, unconnected = read_figures(f"{bank_dir}/bank_{run}.txt")
    flat_references, flat_pins, links, _ = read_figures(f"{flat_dir}/flat_{run}.txt")
    mode, corner = run.split("_")

    rows = []
    failures = []
    notes = []
    open_pins = []
    for instance in INSTANCES:
        # CLOCK AT THE BANK
        clock_leaves = [pin for pin in flat_pins.get((instance, "rt_clk"), []) if pin[2] == "rise"]
        if not clock_leaves:
            raise CheckError(f"flat_{run}: no rt_clk arrival at {instance}")
        clock_pin = min(pin[3] for pin in clock_leaves)
        for (owner, reference), (late, early) in sorted(flat_references.items()):
            if owner == instance:
                bank_late, bank_early = bank_references[("bank", reference)]
                out.append(f"  {instance}: clock {clock_pin:.1f} ps at the rt_clk buffer, {late:.1f} ps late "
                           f"and {early:.1f} ps early at {reference} (bank alone {bank_late:.1f} and {bank_early:.1f})")

        # PORT FIGURES
        for port, budget in sorted(budgets.items()):
            bank_leaves = bank_pins.get(("bank", port))
            if not bank_leaves:
                failures.append(f"{instance} {port}: budgeted, but the bank alone gives no leaf pin")
                continue
            reference = budget["reference"]
            if ("bank", reference) not in bank_references or (instance, reference) not in flat_references:
                raise CheckError(f"{run}: no clock figure for reference pin {reference}")
            bank_late_ref, bank_early_ref = bank_references[("bank", reference)]
            flat_late_ref, flat_early_ref = flat_references[(instance, reference)]
            flat_leaves = {(leaf, edge): (late, early, others)
                           for _, leaf, edge, late, early, others in flat_pins.get((instance, port), [])}
            setup = hold = None
            for kind, leaf, edge, bank_late, bank_early, _ in bank_leaves:
                if (leaf, edge) not in flat_leaves:
                    raise CheckError(f"flat_{run}: {instance}/{leaf} missing")
                flat_late, flat_early, others = flat_leaves[(leaf, edge)]
                if others:
                    notes.append(f"{instance} {port}: paths of {', '.join(others)} at {leaf} not compared")
                if bank_late is None or bank_early is None:
                    failures.append(f"{instance} {port}: no {edge} figure at {leaf} in the bank alone")
                    continue
                # Each figure is the port delay that would give the flat time
                # at the leaf pin, so the bank's own drive and wire drop out.
                if kind == "IN":
                    late_used = budget[("max", edge)] + (flat_late - flat_late_ref) - (bank_late - bank_late_ref) \
                        if flat_late is not None else None
                    early_used = budget[("min", edge)] + (flat_early - flat_early_ref) - (bank_early - bank_early_ref) \
                        if flat_early is not None else None
                else:
                    late_used = budget[("max", edge)] + (bank_late - bank_late_ref) - (flat_late - flat_late_ref) \
                        if flat_late is not None else None
                    early_used = budget[("min", edge)] + (bank_early - bank_early_ref) - (flat_early - flat_early_ref) \
                        if flat_early is not None else None
                if late_used is not None:
                    margin = budget[("max", edge)] - late_used
                    if setup is None or margin < setup[2]:
                        setup = (late_used, budget[("max", edge)], margin)
                if early_used is not None:
                    margin = early_used - budget[("min", edge)]
                    if hold is None or margin < hold[2]:
                        hold = (early_used, budget[("min", edge)], margin)
            direction = "in" if budget["direction"] == "input" else "out"
            if (instance, port) not in links:
                raise CheckError(f"flat_{run}: no connection count for {instance}/{port}")
            if setup is None and hold is None and links[(instance, port)] == 0:
                open_pins.append(f"{instance}/{port}")
                continue
            for check, figure in (("setup", setup), ("hold", hold)):
                if figure is None:
                    failures.append(f"{instance} {port}: no {check} figure in the flat session")
                    continue
                rows.append((instance, group_of(port), direction, check, port) + figure)

    # WORST PORT PER GROUP
    worst = {}
    for row in rows:
        key = row[:4]
        if key not in worst or row[7] < worst[key][7]:
            worst[key] = row
    out.append(f"  {'instance':8} {'group':10} {'dir':3} {'check':5} {'worst port':18} {'used':>8} {'budget':>7} {'margin':>8}")
    for key in sorted(worst):
        instance, group, direction, check, port, used, budget, margin = worst[key]
        flag = "  FAIL" if margin < 0 else ""
        out.append(f"  {instance:8} {group:10} {direction:3} {check:5} {port:18} {used:8.1f} {budget:7.0f} {margin:8.1f}{flag}")
    unbudgeted = sorted(port for port, leaves in bank_pins.items() if port[0] == "bank" and port[1] not in budgets)
    out.append(f"  no port delay in the bank's SDC: {' '.join(port for _, port in unbudgeted)}"
               + (f"; no leaf pin: {' '.join(sorted(unconnected))}" if unconnected else ""))
    if open_pins:
        out.append(f"  open at the top, so no path: {' '.join(open_pins)}")
    for note in sorted(set(notes)):
        out.append(f"  note: {note}")
    setup_rows = [row for row in rows if row[3] == "setup"]
    hold_rows = [row for row in rows if row[3] == "hold"]
    summary = f"BUDGET {mode} {corner}"
    for name, selected in (("setup", setup_rows), ("hold", hold_rows)):
        if selected:
            least = min(selected, key=lambda row: row[7])
            summary += f" {name} worst {least[7]:.1f} ps ({least[0]}/{least[4]})"
    over = sum(1 for row in rows if row[7] < 0)
    summary += f" over {over} no_figure {len({tuple(failure.split(':')[0].split()) for failure in failures})}"
    out.insert(0, summary)
    for instance in INSTANCES:
        for check in ("setup", "hold"):
            count = sum(1 for row in rows if row[0] == instance and row[3] == check and row[7] < 0)
            if count:
                out.append(f"  FAIL {instance}: {count} ports over budget in {check}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-dir", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    status = 0
    for run in args.runs:
        out = []
        try:
            failures = check_run(run, args.bank_dir, args.flat_dir, out)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"BUDGET {run.replace('_', ' ')} ERROR {error}")
            status = 1
            continue
        print("\n".join(out))
        # One line per instance, group and cause, with its first port.
        causes = {}
        for failure in failures:
            instance, rest = failure.split(" ", 1)
            port, cause = rest.split(": ", 1)
            cause = re.sub(r" at \S+", "", re.sub(r"no (rise|fall) figure", "no figure", cause))
            cause = re.sub(r"no (setup|hold) figure", "no figure", cause)
            key = (instance, group_of(port), cause)
            causes.setdefault(key, [])
            if port not in causes[key]:
                causes[key].append(port)
        for (instance, group, cause), ports in sorted(causes.items()):
            print(f"  FAIL {instance} {group}: {len(ports)} ports with {cause} ({ports[0]} first)")
        if failures or any(line.startswith("  FAIL") for line in out):
            status = 1
    print("bank budgets hold in all four contexts" if status == 0 else "bank budget check FAILED")
    return status


if __name__ == "__main__":
    sys.exit(main())
