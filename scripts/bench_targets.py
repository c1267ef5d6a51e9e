#!/usr/bin/env python3
import pathlib
import re
import sys

BIST_CYCLE_LIMIT = 20000
HIT_LATENCY = 7


def main(folder):
    logs = sorted(pathlib.Path(folder).glob("run.test=*.log"))
    if not logs:
        print(f"FAIL no bench run logs in {folder}")
        return 1
    failures = 0
    bist_cycles = None
    for log in logs:
        name = log.name[len("run.test="):-len(".log")]
        text = log.read_text(errors="replace")
        if "BENCH PASS" not in text:
            print(f"FAIL {name}: no BENCH PASS line")
            failures += 1
        hits = re.search(rf"uncontended hits timed at {HIT_LATENCY} cycles (\d+)", text)
        if not hits or int(hits.group(1)) == 0:
            print(f"FAIL {name}: no uncontended hit timed at {HIT_LATENCY} cycles")
            failures += 1
        else:
            print(f"{name}: {hits.group(1)} uncontended hits, each at {HIT_LATENCY} cycles")
        cycles = re.search(r"^BIST_CYCLES (\d+)", text, re.M)
        if cycles:
            bist_cycles = int(cycles.group(1))
    if bist_cycles is None:
        print("FAIL no BIST_CYCLES line in any run")
        failures += 1
    elif bist_cycles > BIST_CYCLE_LIMIT:
        print(f"FAIL BIST took {bist_cycles} cycles, over {BIST_CYCLE_LIMIT}")
        failures += 1
    else:
        print(f"BIST took {bist_cycles} cycles, limit {BIST_CYCLE_LIMIT}")
    print("PASS" if failures == 0 else f"FAIL {failures} targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: bench_targets.py BENCH_LOG_FOLDER")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
