#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views.py    Signed-off early and late views, and their read-back
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# Residue of the timer's three-decimal output, in ps
RESOLUTION = 0.002
# Pessimism that a view may carry without a listed cause, in ps
PESSIMISM_LIMIT = 25.0

LEVELS = ("sd_tile", "sd_top")

# Pessimism over the limit that the cause list accepts
CAUSED = []


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------


def read_session(path):
    session = {"ports": {}, "latency": {}, "clock_port": {}, "blocks": [], "registers": {}, "chosen": [],
               "reference": {}, "skipped": [], "done": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        try:
            read_line(session, line.split("\t"))
        except (ValueError, IndexError):
            raise InputError(f"{path} line {number} cannot be read: {line[:80]}")
    if not session["done"]:
        raise InputError(f"{path} ends before the session finished")
    if not session["ports"]:
        raise InputError(f"no port results in {path}")
    return session


def read_line(session, words):
    kind = words[0]
    if kind == "port":
        name, direction, side, transition, slack, figure, what = words[1:8]
        session["ports"][(name, side, transition)] = {
            "direction": direction, "kind": what,
            "slack": None if slack == "none" else float(slack),
            "figure": None if figure == "none" else float(figure)}
    elif kind == "latency":
        session["latency"][(words[1], words[2])] = (float(words[3]), words[4])
    elif kind == "clock_port":
        session["clock_port"][(words[1], words[2])] = float(words[3])
    elif kind == "block":
        session["blocks"].append({"instance": words[1], "master": words[2], "transition": words[4],
                                  "side": words[5], "arrival": float(words[6])})
    elif kind == "register":
        session["registers"][words[1]] = (float(words[2]), float(words[3]))
    elif kind == "chosen":
        session["chosen"].append(words[1])
    elif kind == "reference_arrival":
        session["reference"][(words[1], words[2])] = float(words[3])
    elif kind == "skipped":
        session["skipped"].append(words[1])
    elif kind == "done":
        session["done"] = True
    elif kind not in ("sinks", "applied"):
        raise ValueError(kind)


# ----------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------
# Sign-off chooses the register nearest the mean arrival at each corner
# on its own, so no single register gives its budgets at both corners.
# OpenSTA keeps one reference pin for both the -max and the -min delay of
# a port. The hand-off SDC therefore names the register whose late and
# early arrivals come nearest to those of sign-off's choices at both
# corners, and moves each delay by the largest difference on its
# optimistic side: a -max delay counts from the late arrival and is made
# larger, a -min delay counts from the early one and is made smaller.

MARGINS = {
    ("input", "max"): (0, 1),
    ("input", "min"): (1, -1),
    ("output", "max"): (0, -1),
    ("output", "min"): (1, 1),
}


def choose_reference(arguments):
    sessions = [read_session(path) for path in arguments.sessions]
    targets = []
    for session, path in zip(sessions, arguments.sessions):
        if len(session["chosen"]) != 1:
            raise InputError(f"{path} names {len(session['chosen'])} reference registers, not one")
        chosen = session["chosen"][0]
        if chosen not in session["registers"]:
            raise InputError(f"{path} has no arrival for its reference register {chosen}")
        targets.append(session["registers"][chosen])
    common = sorted(set.intersection(*(set(session["registers"]) for session in sessions)))
    if not common:
        raise InputError("no register is timed in every session")

    def distance(pin):
        return max(abs(session["registers"][pin][index] - target[index])
                   for session, target in zip(sessions, targets) for index in (0, 1))

    best = min(common, key=distance)
    lines = [f"reference\t{best}\t{distance(best):.3f}"]
    for (direction, side), (index, sign) in MARGINS.items():
        # Positive where the named register would leave the budget optimistic
        short = max(sign * (target[index] - session["registers"][best][index])
                    for session, target in zip(sessions, targets))
        margin = math.ceil((max(short, 0.0) + RESOLUTION) * 100) / 100
        lines.append(f"margin\t{direction}\t{side}\t{margin:.2f}")
    for session, path in zip(sessions, arguments.sessions):
        lines.append(f"signoff\t{os.path.basename(path)}\t{session['chosen'][0]}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def reference_arrivals(arguments):
    # Arrivals at the named registers, for a view session that has none.
    session = read_session(arguments.session)
    lines = []
    for line in open(arguments.references):
        words = line.rstrip("\n").split("\t")
        if words[0] != "reference":
            continue
        pin = words[1]
        if pin not in session["registers"]:
            raise InputError(f"{arguments.session} has no arrival at {pin}")
        late, early = session["registers"][pin]
        lines += [f"reference_arrival\t{pin}\tmax\t{late:.3f}", f"reference_arrival\t{pin}\tmin\t{early:.3f}"]
    if len(lines) != 2:
        raise InputError(f"{arguments.references} does not name one reference register")
    open(arguments.out, "w").write("\n".join(sorted(set(lines))) + "\n")
    return 0


# ----------------------------------------------------------------------
# Latency that the views must give
# ----------------------------------------------------------------------
# A level's latency counts every register below its clk pin. At the top,
# a hardened block adds its own insertion (latest or earliest register
# against its clk port, from its own routed session) to the arrival at
# its clock pin.


def target_latency(session, blocks):
    found = {}
    for key, (value, where) in session["latency"].items():
        found[key] = (value, where)
    for entry in session["blocks"]:
        if entry["master"] not in blocks:
            continue
        inner = blocks[entry["master"]]
        key = (entry["transition"], entry["side"])
        if key not in inner["latency"] or key not in inner["clock_port"]:
            raise InputError(f"no {key[0]} {key[1]} latency for {entry['master']}")
        insertion = inner["latency"][key][0] - inner["clock_port"][key]
        value = entry["arrival"] + insertion
        current = found.get(key)
        later = key[1] == "max"
        if current is None or (value > current[0] if later else value < current[0]):
            found[key] = (value, f"{entry['instance']} + {inner['latency'][key][1]}")
    return found


# ----------------------------------------------------------------------
# Liberty correction
# ----------------------------------------------------------------------


def pessimistic(delta, larger):
    # Two decimals, rounded away from the optimistic side with a guard of
    # RESOLUTION, since the figures come from three-decimal timer output.
    if larger:
        return math.ceil((delta + RESOLUTION) * 100) / 100
    return math.floor((delta - RESOLUTION) * 100) / 100


def find_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise InputError("unbalanced braces in the Liberty view")


def pin_blocks(text):
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        yield match.group(1), match.start(), find_block(text, match.start())


def shift_tables(group, table, delta):
    def shift(match):
        values = [float(value) + delta for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    pattern = re.compile(rf'({table}\([^)]*\)\s*\{{(?:\s*index_1\([^)]*\);)?\s*values\(")([^"]*)("\))', re.S)
    shifted, count = pattern.subn(shift, group)
    return shifted, count


def timing_groups(block):
    for match in re.finditer(r"^\s*timing\(\)\s*\{", block, re.M):
        end = find_block(block, match.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", block[match.start():end])
        yield match.start(), end, kind.group(1) if kind else None


# Which tables carry each figure, and in which view.
ARCS = {
    ("input", "max"): ({"setup_rising", "setup_falling"}, "constraint", True),
    ("input", "min"): ({"hold_rising", "hold_falling"}, "constraint", True),
    ("output", "max"): ({"rising_edge", "falling_edge"}, "cell", True),
    ("output", "min"): ({"rising_edge", "falling_edge"}, "cell", False),
}


def corrections(signoff, raw, latency):
    found = []
    for key, entry in sorted(signoff["ports"].items()):
        name, side, transition = key
        view = raw["ports"].get(key)
        if entry["figure"] is None or view is None or view["figure"] is None:
            continue
        direction = entry["direction"]
        if entry["kind"] == "max_delay":
            # A bound from the pin has no figure of its own: the view's setup
            # arc moves by the difference in slack.
            delta = pessimistic(view["slack"] - entry["slack"], True)
            found.append((name, direction, "max", transition, "setup", delta))
            continue
        larger = not (direction == "output" and side == "min")
        delta = pessimistic(entry["figure"] - view["figure"], larger)
        found.append((name, direction, side, transition, "arc", delta))
    for (transition, side), (value, _) in sorted(latency.items()):
        view = raw["latency"].get((transition, side))
        if view is None:
            raise InputError(f"the raw view read-back has no {transition} {side} latency")
        delta = pessimistic(value - view[0], side == "max")
        found.append(("clk", "clock", side, transition, "tree", delta))
    return found


def correct_view(text, found, early):
    pins = {name: (start, end) for name, start, end in pin_blocks(text)}
    edits = []
    for name, direction, side, transition, what, delta in found:
        if direction == "output" and (side == "min") != early:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        if name in pins:
            start, end = pins[name]
        else:
            bus = re.search(rf'^\s*bus\("{re.escape(base)}"\)\s*\{{', text, re.M)
            if bus is None or index is None:
                raise InputError(f"no pin {name} in the view")
            bus_end = find_block(text, bus.start())
            inner = {n: (s, e) for n, s, e in pin_blocks(text[bus.start():bus_end])}
            key = name if name in inner else index.group(1)
            if key not in inner:
                raise InputError(f"no pin {name} in the view")
            start, end = bus.start() + inner[key][0], bus.start() + inner[key][1]
        if what == "tree":
            types, table = {f"{side}_clock_tree_path"}, "cell"
        elif what == "setup":
            types, table = ARCS[("input", "max")][0], "constraint"
        else:
            types, table = ARCS[(direction, side)][0], ARCS[(direction, side)][1]
        table = f"{transition}_{table}" if table == "constraint" else f"cell_{transition}"
        touched = 0
        for group_start, group_end, kind in timing_groups(text[start:end]):
            if kind in types:
                edits.append((start + group_start, start + group_end, table, delta))
                touched += 1
        if not touched:
            raise InputError(f"the view has no {' or '.join(sorted(types))} arc on {name}")
    for group_start, group_end, table, delta in sorted(edits, reverse=True):
        shifted, count = shift_tables(text[group_start:group_end], table, delta)
        if not count:
            raise InputError(f"no {table} table in an arc of the view")
        text = text[:group_start] + shifted + text[group_end:]
    return text


def correct(arguments):
    signoff = read_session(arguments.signoff)
    raw = read_session(arguments.raw)
    blocks = {}
    for path in arguments.block or []:
        master, session = path.split("=", 1)
        blocks[master] = read_session(session)
    latency = target_latency(signoff, blocks)
    found = corrections(signoff, raw, latency)
    text = open(arguments.lib).read()
    library = re.match(r"\s*library\s*\(\s*(\w+)\s*\)", text)
    if library is None:
        raise InputError(f"no library line in {arguments.lib}")
    for early, out in ((True, arguments.early), (False, arguments.late)):
        name = f"{library.group(1)}_{arguments.corner}_{'early' if early else 'late'}"
        corrected = correct_view(text, found, early)
        corrected = corrected[:library.start(1)] + name + corrected[library.end(1):]
        corrected = corrected.replace('comment                        : "";',
                                      f'comment                        : "{name}, generated by scripts/handoff/views.py";', 1)
        open(out, "w").write(corrected)
    with open(arguments.log, "w") as stream:
        for entry in found:
            stream.write("\t".join(str(value) for value in entry) + "\n")
        for key, (value, where) in sorted(latency.items()):
            stream.write(f"target_latency\t{key[0]}\t{key[1]}\t{value:.3f}\t{where}\n")
    print(f"{len(found)} arcs corrected, largest change {max(abs(entry[-1]) for entry in found):.2f} ps")
    return 0


# ----------------------------------------------------------------------
# Read-back table
# ----------------------------------------------------------------------


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_causes(path):
    causes = {}
    if path is None:
        return causes
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(":")
        causes[tuple(key.split())] = reason.strip()
    return causes


FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, longest",
    ("output", "min"): "clock to output, shortest",
}


def compare(level, corner, signoff, view, latency, causes, rows, misses):
    groups = {}
    for key in sorted(set(signoff["ports"]) | set(view["ports"])):
        name, side, transition = key
        routed = signoff["ports"].get(key)
        seen = view["ports"].get(key)
        timed = [entry is not None and entry["figure"] is not None for entry in (routed, seen)]
        if timed[0] != timed[1]:
            where = "routed level" if timed[0] else "view"
            rows.append((level, corner, name, side, f"timed in the {where} only", "", "", "", "FAIL"))
            misses.append(f"{level} {corner} {name} {side} {transition}: timed in the {where} only")
            continue
        if not timed[0]:
            continue
        direction = routed["direction"]
        if routed["kind"] == "max_delay":
            label = "max delay slack"
            # A larger slack is the optimistic side.
            margin = routed["figure"] - seen["figure"]
        else:
            label = FIGURES[(direction, side)]
            margin = seen["figure"] - routed["figure"]
            if direction == "output" and side == "min":
                margin = -margin
        group = (port_group(name), label)
        worst = groups.get(group)
        pick = max if label in ("setup", "hold", "clock to output, longest") else min
        entry = {"view": seen["figure"], "routed": routed["figure"], "margin": margin, "name": name,
                 "transition": transition}
        if worst is None:
            groups[group] = {"worst": entry, "low": entry, "high": entry, "ports": {name}}
            continue
        worst["ports"].add(name)
        if pick(entry["routed"], worst["worst"]["routed"]) == entry["routed"]:
            worst["worst"] = entry
        if entry["margin"] < worst["low"]["margin"]:
            worst["low"] = entry
        if entry["margin"] > worst["high"]["margin"]:
            worst["high"] = entry

    for (group, label), entry in sorted(groups.items()):
        verdict = judge(level, corner, group, label, entry["low"]["margin"], entry["high"]["margin"], causes, misses,
                        entry["low"], entry["high"])
        rows.append((level, corner, group, label, f"{entry['worst']['view']:.2f}", f"{entry['worst']['routed']:.2f}",
                     f"{entry['low']['margin']:+.3f}", f"{entry['high']['margin']:+.3f}", verdict))

    for (transition, side), (value, where) in sorted(latency.items()):
        seen = view["latency"].get((transition, side))
        if seen is None:
            rows.append((level, corner, "clk", f"latency {transition} {side}", "", f"{value:.2f}", "", "", "FAIL"))
            misses.append(f"{level} {corner} clk latency {transition} {side}: not in the view read-back")
            continue
        margin = seen[0] - value if side == "max" else value - seen[0]
        label = f"latency, {transition}, {'latest' if side == 'max' else 'earliest'}"
        verdict = judge(level, corner, "clk", label, margin, margin, causes, misses, None, None)
        rows.append((level, corner, "clk", label, f"{seen[0]:.2f}", f"{value:.2f}", f"{margin:+.3f}", f"{margin:+.3f}",
                     verdict))


def judge(level, corner, group, label, low, high, causes, misses, low_entry, high_entry):
    if low < 0:
        where = f" at {low_entry['name']} {low_entry['transition']}" if low_entry else ""
        misses.append(f"{level} {corner} {group} {label}: optimistic by {-low:.3f} ps{where}")
        return "FAIL"
    if high > PESSIMISM_LIMIT:
        cause = causes.get((level, corner, group)) or causes.get((level, "*", group))
        if cause is None:
            where = f" at {high_entry['name']} {high_entry['transition']}" if high_entry else ""
            misses.append(f"{level} {corner} {group} {label}: {high:.3f} ps pessimistic without a listed cause{where}")
            return "FAIL"
        CAUSED.append(f"{level} {corner} {group} {label}: {high:.3f} ps pessimistic, listed cause: {cause}")
        return "cause listed"
    return "ok"


def compare_sdc(level, mode, corner, signoff, handoff, misses):
    # Same ports timed, and no slack larger than with the project SDC.
    # The figures do not count from the budgets, so they must agree too.
    largest = None
    count = 0
    for key in sorted(set(signoff["ports"]) | set(handoff["ports"])):
        routed = signoff["ports"].get(key)
        other = handoff["ports"].get(key)
        timed = [entry is not None and entry["slack"] is not None for entry in (routed, other)]
        if timed[0] != timed[1]:
            misses.append(f"{level} {mode} {corner} {key[0]} {key[1]} {key[2]}: timed by "
                          f"{'the project' if timed[0] else 'the hand-off'} SDC only")
            continue
        if not timed[0]:
            continue
        count += 1
        if abs(other["figure"] - routed["figure"]) > RESOLUTION:
            misses.append(f"{level} {mode} {corner} {key[0]} {key[1]} {key[2]}: the hand-off SDC moves the figure "
                          f"by {other['figure'] - routed['figure']:+.3f} ps")
        change = other["slack"] - routed["slack"]
        if change > RESOLUTION:
            misses.append(f"{level} {mode} {corner} {key[0]} {key[1]} {key[2]}: the hand-off SDC gives "
                          f"{change:.3f} ps more slack than the project SDC")
        if largest is None or abs(change) > abs(largest[0]):
            largest = (change, key)
    return count, largest


def reference_register(path):
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "reference":
            return words[1]
    raise InputError(f"no reference register in {path}")


def report(arguments):
    causes = read_causes(arguments.causes)
    rows = []
    misses = []
    sdc_rows = []
    notes = []
    for level in LEVELS:
        for corner in arguments.corners:
            base = f"{arguments.dir}/{level}"
            signoff = read_session(f"{base}_func_{corner}_signoff.tsv")
            view = read_session(f"{base}_{corner}_view.tsv")
            blocks = {}
            if level == "sd_top":
                blocks["sd_tile"] = read_session(f"{arguments.dir}/sd_tile_func_{corner}_signoff.tsv")
            latency = target_latency(signoff, blocks)
            compare(level, corner, signoff, view, latency, causes, rows, misses)
            for line in view["skipped"]:
                notes.append(f"{level} {corner}: the view session left out '{line}'")
        for mode in arguments.modes:
            for corner in arguments.corners:
                signoff = read_session(f"{arguments.dir}/{level}_{mode}_{corner}_signoff.tsv")
                handoff = read_session(f"{arguments.dir}/{level}_{mode}_{corner}_handoff.tsv")
                before = len(misses)
                count, largest = compare_sdc(level, mode, corner, signoff, handoff, misses)
                if largest is None:
                    misses.append(f"{level} {mode} {corner}: no port timed by both SDCs")
                    continue
                change, key = largest
                chosen = signoff["chosen"][0] if signoff["chosen"] else "?"
                named = reference_register(f"{arguments.dir}/{level}_{mode}_reference.txt")
                sdc_rows.append((level, mode, corner, str(count), f"{change:+.3f}", f"{key[0]} {key[1]} {key[2]}",
                                 chosen, named, "ok" if len(misses) == before else "FAIL"))

    header = ("level", "corner", "port group", "figure", "view", "signed off", "least", "most", "verdict")
    text = ["Views read back against the routed levels, func mode, ps",
            "signed off: the routed level with the project SDC, as signoff times it (derates, parasitics, one corner)",
            "view: the early and late views of the corner, read with -min and -max under a wrapper with the hand-off SDC",
            "least, most: the view's least and most pessimism over the group (a negative value is optimistic)",
            "", table(header, rows), "",
            "Hand-off SDC against the project SDC, routed levels, slack of every timed port",
            "", table(("level", "mode", "corner", "checks", "largest slack change", "at", "sign-off reference",
                       "hand-off reference", "verdict"), sdc_rows), ""]
    text += notes + CAUSED
    text += [f"FAIL  {miss}" for miss in misses]
    text.append(f"read-back: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    open(arguments.out, "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if misses else 0


def table(header, rows):
    widths = [max(len(str(row[index])) for row in list(rows) + [header]) for index in range(len(header))]
    return "\n".join("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in [header] + list(rows))


# ----------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------


def write_wrapper(arguments):
    text = open(arguments.netlist).read()
    module = re.search(rf"^module {arguments.module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise InputError(f"no module {arguments.module} in {arguments.netlist}")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    if not ports:
        raise InputError(f"no port declarations in module {arguments.module} of {arguments.netlist}")
    names = [name for _, _, name in ports]
    lines = [f"// Generated by scripts/handoff/views.py from the final netlist of {arguments.module}",
             f"module {arguments.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {(width or '').strip() + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines += ["", f"  {arguments.module} u_block ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule"]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)

    reference = commands.add_parser("reference")
    reference.add_argument("--out", required=True)
    reference.add_argument("sessions", nargs="+")

    arrivals = commands.add_parser("arrivals")
    arrivals.add_argument("--references", required=True)
    arrivals.add_argument("--session", required=True)
    arrivals.add_argument("--out", required=True)

    fix = commands.add_parser("correct")
    fix.add_argument("--lib", required=True)
    fix.add_argument("--corner", required=True)
    fix.add_argument("--signoff", required=True)
    fix.add_argument("--raw", required=True)
    fix.add_argument("--block", action="append")
    fix.add_argument("--early", required=True)
    fix.add_argument("--late", required=True)
    fix.add_argument("--log", required=True)

    table_parser = commands.add_parser("report")
    table_parser.add_argument("--dir", required=True)
    table_parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    table_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    table_parser.add_argument("--causes")
    table_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return {"wrapper": write_wrapper, "reference": choose_reference, "arrivals": reference_arrivals,
                "correct": correct,
                "report": report}[arguments.command](arguments)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
