#!/usr/bin/env python3
import argparse
import re
import sys

from scan_shift import ScanError, read_listing


def main():
    parser = argparse.ArgumentParser(description="Chain count, balance and synchronizers of a chain listing")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--balance", type=float, default=0.05)
    args = parser.parse_args()

    try:
        chains, excluded = read_listing(args.chains)
    except (ScanError, ValueError) as error:
        print(f"FAIL listing: {error}")
        return 1

    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    lengths = [chain["length"] for chain in chains]
    result("scan_count", len(chains) == args.count, f"{len(chains)} chains, {args.count} wanted")

    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    result("scan_balance", spread <= args.balance and min(lengths) > 0,
           f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%, limit {100 * args.balance:.0f}%")

    # Synchronizer stages must stay out of every chain.
    stages = [name for chain in chains for kind, name in chain["elements"]
              if kind == "flop" and re.search(r"\.u_sync\.(first_stage|q)\b", name)]
    result("scan_synchronizers", not stages,
           f"{len(excluded)} excluded, {len(stages)} in chains{': ' + stages[0] if stages else ''}")

    ports = [(chain["scan_in"], chain["scan_out"]) for chain in chains]
    wrong = [f"{entry} {exit}" for number, (entry, exit) in enumerate(ports)
             if (entry, exit) != (f"scan_in[{number}]", f"scan_out[{number}]")]
    result("scan_ports", not wrong, f"chain n on scan_in[n] and scan_out[n], others: {wrong[:4] or 'none'}")

    if failures:
        print(f"check_scan: {failures} failed")
        return 1
    print("check_scan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
