#!/usr/bin/env python3
import json
import sys

BANK_SHARE = 0.4
TOP_SHARE = 1.6
TOTAL = 2.0


def drop(report):
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL {report} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main(bank_report, top_report):
    bank = drop(bank_report)
    top = drop(top_report)
    failures = 0
    for name, value, share in (("itc_bank", bank, BANK_SHARE), ("itc_top", top, TOP_SHARE)):
        verdict = "PASS" if value <= share else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: static drop {value:.3f}% of the supply, share {share}%")
    verdict = "PASS" if bank + top <= TOTAL else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} sum: {bank + top:.3f}%, limit {TOTAL}% per rail")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: ir_split.py BANK_REPORT_JSON TOP_REPORT_JSON")
    sys.exit(main(sys.argv[1], sys.argv[2]))
