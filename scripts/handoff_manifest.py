#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"
CORNER_TAGS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def origins(top, bank):
    made = {
        "itc_top.gds": f"{top}/6_final.gds, copied; its itc_bank cell is checked against {bank}/6_final.gds",
        "itc_bank.lef": f"{bank}/6_final.odb, write_abstract_lef in flow/views.tcl (make bank_views)",
        "CHECK.txt": "scripts/handoff_check.py, the read-back of every view above",
    }
    for corner, tag in CORNER_TAGS.items():
        made[f"itc_bank_{corner}.lib"] = (f"{bank}/6_final.odb and 6_final.spef, write_timing_model in "
                                          f"flow/views.tcl with the {tag} libraries alone (make bank_views)")
    for level, folder in (("itc_top", top), ("itc_bank", bank)):
        made[f"{level}.v"] = f"{folder}/6_final.v, copied"
        made[f"{level}.spef"] = f"{folder}/6_final.spef, copied"
        for mode in ("func", "shift", "bist"):
            made[f"{level}_{mode}.sdc"] = (f"constraints/{level}_{mode}.sdc on {folder}/6_final.odb with its SPEF "
                                           f"at SS and FF, write_sdc in scripts/handoff_sdc.tcl")
    return made


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"handoff_manifest: no commit from git: {error}")
    return commit + ("-dirty" if changes else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A file whose checksum is unchanged since the last manifest was not
# rewritten by this run, so it keeps the run and commit that made it.
def earlier_rows(path):
    rows = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 5 and len(words[2]) == 64:
                    rows[words[0]] = (words[2], words[3], words[4])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    commit = git_commit()
    run = args.run or commit
    made = origins(args.top, args.bank)
    manifest = os.path.join(args.dir, MANIFEST)
    present = sorted(name for name in os.listdir(args.dir) if name != MANIFEST)
    unknown = sorted(set(present) - set(made))
    missing = sorted(set(made) - set(present))
    if unknown or missing:
        raise SystemExit(f"handoff_manifest: unknown files {unknown}, missing files {missing}")

    earlier = earlier_rows(manifest)
    rows = []
    for name in present:
        path = os.path.join(args.dir, name)
        digest = sha256(path)
        kept = earlier.get(name)
        made_by = kept[1:] if kept and kept[0] == digest else (run, commit)
        rows.append((name, str(os.path.getsize(path)), digest, *made_by, made[name]))

    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "run", "commit")]) for column in range(5)]
    lines = [
        "Hand-off views of itc_top and itc_bank",
        f"Written by run {run} at commit {commit}.",
        f"Top databases: {args.top}",
        f"Bank databases: {args.bank}",
        "",
        "  ".join(title.ljust(width) for title, width in zip(("file", "bytes", "sha256", "run", "commit"), widths))
        + "  made from",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row[:5], widths)) + "  " + row[5])
    lines += [
        "",
        "Notes",
        "The flow extracts each level once, with the kit's one rule set at its one",
        "process corner. The final stage reads that SPEF at SS and FF, and sign-off",
        "at SS, TT and FF. There is one SPEF per level, not one per corner.",
        "The SDC files are in ps and fF, the units of the kit's standard cell",
        "libraries, which must be read before them.",
        "The SRAMs are empty cells of their own names in the GDS. The kit ships no",
        "layout for them.",
        "Liberty corners: itc_bank_slow.lib SS, itc_bank_typ.lib TT, itc_bank_fast.lib FF.",
    ]
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{manifest}: {len(rows)} files, run {run}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
