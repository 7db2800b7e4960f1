#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py    Hand-off manifest with checksums and provenance
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
LEVELS = ["sd_tile", "sd_top"]
SKIPPED = {"manifest.txt", "sha256sums"}

NOTES = [
    "Each level has an early and a late Liberty view at SS and at FF (NAME_CORNER_early.lib,",
    "NAME_CORNER_late.lib), to be read with read_liberty -min and -max. They are written by",
    "scripts/handoff/views.py from write_timing_model's views, with every arc moved to the signed-off",
    "figure (5% derates, extracted parasitics, one corner a session), rounded toward pessimism.",
    "The views carry the derates, so a chip must not derate the instance again.",
    "The top's clock tree paths count the tiles' registers. reports/readback.rpt holds the read-back,",
    "which times with sign-off's copies of the ASAP7 sequential libraries from the build.",
    "The ASAP7 platform has one OpenRCX rule set (rcx_patterns.rules, one model), so there is no",
    "separate slow or fast extraction. Each level has one SPEF, the flow's 6_final.spef, which serves",
    "both the SS and the FF corner.",
    "Each SDC (NAME_func.sdc, NAME_shift.sdc) is resolved from the project SDC by",
    "scripts/handoff/resolve_sdc.tcl and stands alone. Its port delays count from one named register",
    "and are moved, as its header states, to stay on sign-off's pessimistic side at SS and FF.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", REPOSITORY, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


# ----------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------


def source_lines():
    commit = git("rev-parse", "HEAD")
    status = git("status", "--porcelain", "--untracked-files=no")
    if commit is None or status is None:
        return ["Commit      unknown (no git checkout)"]
    changed = [line for line in status.splitlines() if line.strip()]
    state = f"dirty, {len(changed)} tracked files changed" if changed else "clean"
    return [f"Commit      {commit.strip()} ({state})"]


def build_lines(build, signoff_names):
    lines = [f"Build       {build}"]
    for level in LEVELS:
        stamp = os.path.join(build, level, "inputs.sha256")
        value = open(stamp).read().split()[0] if os.path.isfile(stamp) else "absent"
        lines.append(f"Stamp       {level} inputs.sha256 {value}")

    for level in LEVELS:
        name = signoff_names[level]
        report = os.path.join(build, "signoff", name, "report.json")
        if not os.path.isfile(report):
            lines.append(f"Sign-off    {name} no report.json in the build")
            continue
        data = json.load(open(report))
        built = []
        sources = []
        for path, digest in data.get("inputs", {}).items():
            if path.startswith("build/"):
                local = os.path.join(build, path[len("build/"):])
                built.append((path, os.path.isfile(local) and sha256(local) == digest))
            else:
                local = os.path.join(REPOSITORY, path)
                sources.append((path, os.path.isfile(local) and sha256(local) == digest))
        lines.append(f"Sign-off    {name} {data.get('verdict', 'unknown')} (signoff {data.get('version', '?')}), "
                     f"{sum(same for _, same in built)} of {len(built)} build files and "
                     f"{sum(same for _, same in sources)} of {len(sources)} sources as it recorded them")
        for path, same in built + sources:
            if not same:
                lines.append(f"            {name} differs now: {path}")

    logs = os.path.join(build, "signoff_logs")
    if os.path.isdir(logs):
        lines.append(f"Logs        {logs}: {', '.join(sorted(os.listdir(logs)))}")
    return lines


def corner_lines(out):
    lines = []
    for level in LEVELS:
        for corner, view in ((corner, view) for corner in ("slow", "fast") for view in ("early", "late")):
            path = os.path.join(out, level, f"{level}_{corner}_{view}.lib")
            if not os.path.isfile(path):
                lines.append(f"Corner      {level}_{corner}_{view}.lib missing")
                continue
            text = open(path).read(4096)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
            lines.append(f"Corner      {level}_{corner}_{view}.lib at {voltage.group(1) if voltage else '?'} V, "
                         f"{temperature.group(1) if temperature else '?'} C")
    return lines


def lef_line(out, build):
    handed = os.path.join(out, "sd_tile", "sd_tile.lef")
    used = os.path.join(build, "sd_tile", "views", "sd_tile.lef")
    if not (os.path.isfile(handed) and os.path.isfile(used)):
        return []
    state = "equals" if sha256(handed) == sha256(used) else "differs from"
    return [f"Tile LEF    sd_tile/sd_tile.lef {state} the LEF that the top was built with"]


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------


def files(out):
    found = []
    for folder, subfolders, names in os.walk(out):
        subfolders[:] = sorted(name for name in subfolders if not (folder == out and name == "work"))
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, out)
            if relative in SKIPPED:
                continue
            found.append((relative, os.path.getsize(path), sha256(path)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-variant", default="base")
    parser.add_argument("--top-signoff", default="sd_top")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)

    listed = files(out)
    if not listed:
        print(f"no files in {out}")
        return 1

    lines = ["Jackstay-SD hand-off manifest",
             "Generated by scripts/handoff/manifest.py, with make handoff.",
             ""]
    lines += source_lines() + build_lines(build, {"sd_tile": "sd_tile", "sd_top": arguments.top_signoff})
    lines += [f"Top         flow variant {arguments.top_variant}"]
    lines += lef_line(out, build) + corner_lines(out)
    lines += ["", "Notes"] + [f"  {note}" for note in NOTES]
    lines += ["", "Files (work/ holds the sessions' logs and is not listed)"]
    width = max(len(relative) for relative, _, _ in listed)
    lines += [f"  {relative:{width}s}  {size:>10d}  {digest}" for relative, size, digest in listed]

    with open(os.path.join(out, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "sha256sums"), "w") as stream:
        stream.write("".join(f"{digest}  {relative}\n" for relative, _, digest in listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
