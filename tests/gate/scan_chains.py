# ----------------------------------------------------------------------
# scan_chains.py    Scan chain tracing in gate netlists
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 8
TILE = "sd_tile"
TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND = re.compile(r"^AND2")
FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        text = bin(int(digits))[2:]
    else:
        text = "".join(digit * width if digit in "xXzZ" else format(int(digit, 16), "0%db" % width)
                       for digit in digits)
    text = text.rjust(int(size), "0")[-int(size):]
    return ["'" + bit for bit in text]


def expression(module, stream, position):
    """Returns the bits of one expression, most significant first."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = expression(module, stream, position)
            bits += part
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = name_of(token)
    position += 1
    if position < len(stream) and stream[position] == "[":
        high = int(stream[position + 1])
        if stream[position + 2] == ":":
            low = int(stream[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    with open(path) as source:
        stream = tokens(source.read())
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(name_of(stream[position + 1]))
        modules[module.name] = module
        position += 2
        while stream[position] != ";":
            if stream[position] not in "(),":
                module.ports.append(name_of(stream[position]))
            position += 1
        position += 1

        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                span = None
                if stream[position] == "[":
                    span = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = name_of(stream[position])
                        if span:
                            module.width[name] = span
                        if keyword != "wire":
                            module.direction[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = expression(module, stream, position + 1)
                right, position = expression(module, stream, position + 1)
                module.assigns += list(zip(left, right))
                position += 1
            else:
                master = name_of(keyword)
                position += 1
                if stream[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(stream[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = name_of(stream[position])
                position += 2
                pins = []
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = name_of(stream[position + 1])
                        position += 3
                        if stream[position] == ")":
                            bits = []
                        else:
                            bits, position = expression(module, stream, position)
                        pins.append((pin, bits))
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, instance, pins))
                position += 2
        position += 1
    return modules


def read_directions(paths):
    """Output pins of every cell, from the simulation models."""
    outputs = {}
    for path in paths:
        module = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                found = re.match(r"\s*output\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;)]*)", line)
                if found and module:
                    outputs[module] |= set(re.findall(r"\w+", found.group(1)))
    return outputs


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------
class Graph:
    def __init__(self, module, outputs, tile_ports, tile_widths):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = {}
        self.pins = {}
        self.drives = {}
        self.drivers = {}
        self.inputs = {}
        for master, instance, pins in module.instances:
            if master == TILE:
                driven = {pin for pin, direction in tile_ports.items() if direction == "output"}
            elif master in outputs:
                driven = outputs[master]
                self.drives[master] = sorted(driven)
            else:
                raise SystemExit("no model of cell %s (%s)" % (master, instance))
            for pin, bits in pins:
                for offset, bit in enumerate(bits):
                    name = pin
                    if master == TILE and pin in tile_widths:
                        name = "%s[%d]" % (pin, tile_widths[pin][0] - offset)
                    self.pins[(instance, name)] = bit
                    if pin not in driven:
                        self.loads.setdefault(self.find(bit), []).append((master, instance, name))
                        self.inputs.setdefault(instance, []).append(name)
                    elif master != TILE:
                        self.drivers[self.find(bit)] = (master, instance)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def from_port(self, net, port):
        """Tells whether a net is the port or a buffered copy of it."""
        root = self.find(net)
        inversions = 0
        while root != self.find(port):
            if root not in self.drivers:
                return False
            master, instance = self.drivers[root]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return False
            if (instance, "A") not in self.pins:
                return False
            root = self.find(self.pins[(instance, "A")])
        return inversions % 2 == 0

    def next_stage(self, net, port_roots):
        """Follows buffers, inverters and scan_en gates to the next chain element."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            current, inversions, gates = frontier.pop()
            root = self.find(current)
            if root in seen:
                continue
            seen.add(root)
            if root in port_roots:
                found.append(("port", port_roots[root], None, inversions, gates))
            for master, instance, pin in self.loads.get(root, []):
                if master == TILE:
                    if pin.startswith("scan_in["):
                        found.append(("tile", instance, pin, inversions, gates))
                elif FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, None, inversions, gates))
                elif LATCH.match(master):
                    if pin == "D":
                        found.append(("latch", instance, None, inversions, gates))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.pins.get((instance, self.drives[master][0]))
                    if output is not None:
                        frontier.append((output, inversions + (1 if INVERTER.match(master) else 0), gates))
                elif AND.match(master):
                    # An AND2 passes the chain in shift mode only when its
                    # other input is scan_en, inverted an even number of times.
                    others = [other for other in self.inputs[instance] if other != pin]
                    output = self.pins.get((instance, self.drives[master][0]))
                    if output is not None and all(self.from_port(self.pins[(instance, other)], "scan_en")
                                                  for other in others):
                        frontier.append((output, inversions, gates + 1))
        return found


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------
def trace(module, outputs, tiles=None):
    """Follows every chain from scan_in[k] to scan_out[k]."""
    tile_ports = {}
    tile_widths = {}
    if tiles is not None:
        tile_ports = tiles["directions"]
        tile_widths = tiles["widths"]
    graph = Graph(module, outputs, tile_ports, tile_widths)
    port_roots = {}
    for chain in range(CHAINS):
        port_roots[graph.find("scan_out[%d]" % chain)] = chain

    flops_total = sum(1 for master, _, _ in module.instances if FLOP.match(master))
    results = []
    visited = set()
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        length = 0
        inversions = 0
        gates = 0
        flops = []
        latches = 0
        problem = None
        where = "scan_in[%d]" % chain
        while True:
            stages = graph.next_stage(net, port_roots) if net is not None else []
            if not stages:
                problem = "chain ends after %s" % where
                break
            if len(stages) > 1:
                targets = ["scan_out[%d]" % stage[1] if stage[0] == "port" else stage[1] for stage in stages]
                problem = "chain forks after %s into %s" % (where, ", ".join(targets[:4]))
                break
            kind, name, detail, buffer_inversions, stage_gates = stages[0]
            inversions += buffer_inversions
            gates += stage_gates
            if kind == "port":
                if name != chain:
                    problem = "chain reaches scan_out[%d]" % name
                break
            element = (name, detail) if kind == "tile" else name
            if element in visited:
                problem = "chain meets %s a second time" % name
                break
            visited.add(element)
            where = name
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(name)
                net = graph.pins.get((name, "QN"))
            elif kind == "latch":
                latches += 1
                net = graph.pins.get((name, "Q"))
            else:
                index = int(detail[len("scan_in["):-1])
                if index != chain:
                    problem = "chain enters scan_in[%d] of %s" % (index, name)
                    break
                tile_length, tile_inversions = tiles["chains"][index]
                if tile_length is None:
                    problem = "tile chain %d is broken" % index
                    break
                length += tile_length
                inversions += tile_inversions
                net = graph.pins.get((name, "scan_out[%d]" % index))
        results.append({"length": length, "inversions": inversions, "gates": gates, "flops": flops,
                        "latches": latches, "problem": problem})

    stitched = sum(len(result["flops"]) for result in results)
    return results, flops_total - stitched


def report(level, results, unchained):
    failed = False
    for chain, result in enumerate(results):
        if result["problem"]:
            print("trace %s chain %d: %s" % (level, chain, result["problem"]))
            failed = True
        else:
            gated = ""
            if result["gates"]:
                gated = ", %d scan_en gate%s" % (result["gates"], "s" if result["gates"] > 1 else "")
            print("trace %s chain %d: %d flops, %d lockup latches at this level, %d inversions%s" %
                  (level, chain, result["length"], result["latches"], result["inversions"], gated))
    if unchained:
        print("trace %s: %d scan flops are on no chain" % (level, unchained))
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top")
    parser.add_argument("--table", required=True)
    parser.add_argument("--broken")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--break-position", type=int, default=10)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.cells)
    tile_modules = read_netlist(arguments.tile)
    if TILE not in tile_modules:
        raise SystemExit("no module %s in %s" % (TILE, arguments.tile))
    tile = tile_modules[TILE]
    results, unchained = trace(tile, outputs)
    failed = report("sd_tile", results, unchained)
    level = "sd_tile"
    source = arguments.tile

    if arguments.top:
        top_modules = read_netlist(arguments.top)
        if "sd_top" not in top_modules:
            raise SystemExit("no module sd_top in %s" % arguments.top)
        tiles = {
            "directions": tile.direction,
            "widths": {port: tile.width[port] for port in tile.ports if port in tile.width},
            "chains": [(None, None) if result["problem"] else (result["length"], result["inversions"])
                       for result in results],
        }
        results, unchained = trace(top_modules["sd_top"], outputs, tiles)
        failed = report("sd_top", results, unchained) or failed
        level = "sd_top"
        source = arguments.top

    # Table for the testbench
    # One word per chain: bit 31 marks a traced chain, bit 30 an odd number
    # of inversions and bits 23:0 hold the length in flops.
    with open(arguments.table, "w") as table:
        for result in results:
            word = (0 if result["problem"] else 1 << 31) | ((result["inversions"] & 1) << 30) | result["length"]
            table.write("%08x\n" % word)

    # Copy with one scan input tied low
    if arguments.broken:
        victim = results[arguments.break_chain]["flops"][arguments.break_position]
        with open(source) as original:
            text = original.read()
        start = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text).start()
        end = text.index(";", start)
        statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
        if count != 1:
            raise SystemExit("no SI pin on %s" % victim)
        with open(arguments.broken, "w") as broken:
            broken.write(text[:start] + statement + text[end:])
        print("%s copy: SI of %s (chain %d, flop %d) tied low" %
              (level, victim, arguments.break_chain, arguments.break_position))

    sys.exit(3 if failed else 0)


if __name__ == "__main__":
    main()
