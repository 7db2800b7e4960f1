#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_selftest.py    View read-back on broken copies
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
VIEWS = os.path.join(HERE, "views.py")
RESOLVER = os.path.join(HERE, "resolve_sdc.tcl")
PROJECT_SDC = os.path.join(HERE, "..", "..", "constraints", "sd_top.sdc")

# The tile's slow views are broken, each copy in one arc.
CASES = {
    "optimistic": {"pin": "fwd_in[0]", "type": "setup_rising", "table": "rise_constraint", "delta": -5.0,
                   "view": "late", "expect": r"FAIL  sd_tile slow fwd_in setup: optimistic by [45]\.\d+ ps at fwd_in\[0\] rise"},
    "pessimistic": {"pin": "fwd_out[0]", "type": "rising_edge", "table": "cell_rise", "delta": 40.0,
                    "view": "late", "expect": r"FAIL  sd_tile slow fwd_out clock to output, longest: 4\d\.\d+ ps "
                                              r"pessimistic without a listed cause at fwd_out\[0\] rise"},
}


def shift_arc(text, pin, kind, table, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise RuntimeError(f"no pin {pin}")
    end = text.find('pin("', start + 5)
    block = text[start:end]
    group = re.search(rf"timing_type : {kind};.*?{table}\([^)]*\)\s*\{{(?:\s*index_1\([^)]*\);)?\s*values\(\"([^\"]*)\"",
                      block, re.S)
    if group is None:
        raise RuntimeError(f"no {kind} {table} on {pin}")
    values = ",".join(f"{float(value) + delta:.5f}" for value in group.group(1).split(","))
    block = block[:group.start(1)] + values + block[group.end(1):]
    return text[:start] + block + text[end:]


def break_views(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    for case, change in CASES.items():
        for view, source in (("early", arguments.early), ("late", arguments.late)):
            text = open(source).read()
            if view == change["view"]:
                text = shift_arc(text, change["pin"], change["type"], change["table"], change["delta"])
            open(os.path.join(arguments.work, f"{case}_{view}.lib"), "w").write(text)
        print(f"{case}: {change['pin']} {change['type']} {change['table']} moved by {change['delta']:+.1f} ps "
              f"in the {change['view']} view")
    return 0


def run_report(folder, out):
    command = [sys.executable, VIEWS, "report", "--dir", folder, "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_folder(source, target, replace):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir(source):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
    for name, path in replace.items():
        os.remove(os.path.join(target, name))
        shutil.copy(path, os.path.join(target, name))


def check(arguments):
    failed = 0
    results = []
    for case, change in CASES.items():
        folder = os.path.join(arguments.work, f"report_{case}")
        copy_folder(arguments.dir, folder, {"sd_tile_slow_view.tsv": os.path.join(arguments.dir, f"selftest_{case}.tsv")})
        code, text = run_report(folder, os.path.join(folder, "readback.rpt"))
        found = re.search(change["expect"], text)
        good = code == 1 and found is not None
        line = found.group(0) if found else "no matching FAIL line"
        results.append(f"{'ok  ' if good else 'MISS'}  {case}: exit {code} (wanted 1), {line}")
        failed += not good

    # A listed cause lets the over-pessimistic copy pass.
    folder = os.path.join(arguments.work, "report_cause")
    causes = os.path.join(arguments.work, "causes.txt")
    open(causes, "w").write("sd_tile slow fwd_out: clock-to-output moved by hand in the self-test\n")
    copy_folder(arguments.dir, folder, {"sd_tile_slow_view.tsv": os.path.join(arguments.dir, "selftest_pessimistic.tsv")})
    command = [sys.executable, VIEWS, "report", "--dir", folder, "--causes", causes,
               "--out", os.path.join(folder, "readback.rpt")]
    result = subprocess.run(command, capture_output=True, text=True)
    good = result.returncode == 0 and re.search(r"sd_tile\s+slow\s+fwd_out\s+clock to output, longest.*cause listed",
                                                result.stdout)
    results.append(f"{'ok  ' if good else 'MISS'}  pessimistic with a listed cause: exit {result.returncode} (wanted 0)")
    failed += not good

    folder = os.path.join(arguments.work, "report_cut")
    cut = os.path.join(arguments.work, "cut_view.tsv")
    lines = open(os.path.join(arguments.dir, "sd_top_fast_view.tsv")).read().splitlines()
    open(cut, "w").write("\n".join(lines[:len(lines) // 2]) + "\n")
    copy_folder(arguments.dir, folder, {"sd_top_fast_view.tsv": cut})
    code, text = run_report(folder, os.path.join(folder, "readback.rpt"))
    good = code == 2 and "ends before the session finished" in text
    results.append(f"{'ok  ' if good else 'MISS'}  session cut in half: exit {code} (wanted 2)")
    failed += not good

    # Hand-off SDC sessions that give more slack, or lose a port. The
    # hand-off SDC is pessimistic by a few picoseconds on its own, so the
    # broken slack is set 1 ps above the project SDC's.
    signed_off = {}
    for line in open(os.path.join(arguments.dir, "sd_top_func_fast_signoff.tsv")).read().splitlines():
        words = line.split("\t")
        if len(words) > 5 and words[0] == "port":
            signed_off[tuple(words[1:5])] = words[5]
    for case, change in (("more slack", 1.0), ("port lost", None)):
        folder = os.path.join(arguments.work, f"report_{case.replace(' ', '_')}")
        source = os.path.join(arguments.dir, "sd_top_func_fast_handoff.tsv")
        edited = os.path.join(arguments.work, f"{case.replace(' ', '_')}.tsv")
        lines = open(source).read().splitlines()
        for index, line in enumerate(lines):
            words = line.split("\t")
            if words[0] == "port" and words[1] == "m_axis_tready" and words[3] == "min" and words[4] == "rise":
                if change is None:
                    words[5:8] = ["none", "none", "none"]
                else:
                    words[5] = f"{float(signed_off[tuple(words[1:5])]) + change:.3f}"
                lines[index] = "\t".join(words)
                break
        else:
            raise RuntimeError(f"no m_axis_tready min rise row in {source}")
        open(edited, "w").write("\n".join(lines) + "\n")
        copy_folder(arguments.dir, folder, {"sd_top_func_fast_handoff.tsv": edited})
        code, text = run_report(folder, os.path.join(folder, "readback.rpt"))
        wanted = "more slack than the project SDC" if change else "timed by the project SDC only"
        good = code == 1 and re.search(rf"FAIL  sd_top func fast m_axis_tready min rise: .*{wanted}", text)
        results.append(f"{'ok  ' if good else 'MISS'}  hand-off SDC with {case}: exit {code} (wanted 1)")
        failed += not good

    # Project SDCs that the resolver must refuse
    references = os.path.join(arguments.dir, "sd_top_func_reference.txt")
    for case, extra in (("an unknown command", "set_unknown_constraint 1\n"),
                        ("a sourced file", "source constraints/other.sdc\n")):
        sdc = os.path.join(arguments.work, f"refused_{len(results)}.sdc")
        open(sdc, "w").write(open(PROJECT_SDC).read() + extra)
        result = subprocess.run(["tclsh", RESOLVER, sdc, "func", references, sdc + ".out"],
                                capture_output=True, text=True)
        good = result.returncode == 1 and "FAIL" in result.stderr
        results.append(f"{'ok  ' if good else 'MISS'}  resolver on an SDC with {case}: exit {result.returncode} "
                       f"(wanted 1)")
        failed += not good

    results.append(f"{len(results) - failed} passed, {failed} failed")
    print("\n".join(results))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--early", required=True)
    broken.add_argument("--late", required=True)
    broken.add_argument("--work", required=True)
    checked = commands.add_parser("check")
    checked.add_argument("--dir", required=True)
    checked.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return break_views(arguments) if arguments.command == "break" else check(arguments)
    except (OSError, RuntimeError) as error:
        print(f"ERROR  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
