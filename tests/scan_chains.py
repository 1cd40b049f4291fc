import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
LOG_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops")


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}
        self.instances = []
        self.assigns = []


# PARSING
def parse(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    modules = {}
    position = 0
    module = None

    def bits(index):
        # one expression, as a list of bit nets, most significant first
        token = tokens[index]
        if token == "{":
            result = []
            index += 1
            while True:
                part, index = bits(index)
                result += part
                if tokens[index] == "}":
                    return result, index + 1
                index += 1
        if tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return [f"{token}[{tokens[index + 2]}]"], index + 4
        if token in module.buses:
            high, low = module.buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{n}]" for n in range(high, low + step, step)], index + 1
        return [token], index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            names = tokens[position + 1:end]
            if names and names[0] == "[":
                module.buses.update({name: (int(names[1]), int(names[3]))
                                     for name in names[5:] if name != ","})
            position = end + 1
        elif token == "assign":
            left, position = bits(position + 1)
            right, position = bits(position + 1)
            module.assigns += list(zip(right, left))
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    pins[pin], position = bits(position + 3)
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# TRACING
# Each chain of a module becomes (length, the module's own flops, inverted, end port). A
# hardened block is passed through by its own chains.
def trace_module(module, blocks):
    hops = {}

    def add(net, hop):
        hops.setdefault(net, []).append(hop)

    for cell, name, pins in module.instances:
        if PASS_CELLS.match(cell) or INVERTERS.match(cell):
            if pins.get("A") and pins.get("Y"):
                add(pins["A"][0], ("wire", pins["Y"][0], 1 if INVERTERS.match(cell) else 0))
        elif SCAN_FLOPS.match(cell):
            if pins.get("SI") and pins.get("QN"):
                add(pins["SI"][0], ("flop", name, pins["QN"][0]))
        elif cell in blocks:
            chains = blocks[cell]
            scan_in = list(reversed(pins.get("scan_in", [])))
            scan_out = list(reversed(pins.get("scan_out", [])))
            for port, (length, _, inverted, end) in chains.items():
                add(scan_in[port], ("block", f"{name}.scan_in[{port}]", scan_out[end], length, inverted))
    for right, left in module.assigns:
        add(right, ("wire", left, 0))

    def next_stage(net):
        # every scan input and port that the net reaches through buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, parity))
            for hop in hops.get(net, []):
                if hop[0] == "wire":
                    stack.append((hop[1], parity ^ hop[2]))
                else:
                    found.append(hop + (parity,))
        return found

    chains = {}
    high, low = module.buses.get("scan_in", (-1, 0))
    for port in range(low, high + 1):
        net = f"scan_in[{port}]"
        length = own = 0
        inverted = 0
        visited = set()
        while True:
            found = next_stage(net)
            if len(found) != 1:
                what = "stops" if not found else f"forks into {len(found)}"
                raise SystemExit(f"SCAN FAIL: chain {port} of {module.name} {what} after {length} flops, at net {net}")
            stage = found[0]
            if stage[0] == "port":
                inverted ^= stage[2]
                chains[port] = (length, own, inverted, int(stage[1][9:-1]))
                break
            if stage[1] in visited:
                raise SystemExit(f"SCAN FAIL: chain {port} of {module.name} loops at {stage[1]}")
            visited.add(stage[1])
            if stage[0] == "flop":
                length += 1
                own += 1
                inverted ^= stage[3] ^ 1
                net = stage[2]
            else:
                length += stage[3]
                inverted ^= stage[5] ^ stage[4]
                net = stage[2]
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--log", help="placement log whose scan lines must match")
    parser.add_argument("--out", help="file for the testbench's plusargs: count, lengths, inversions")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = trace_module(parse(path)[name], {})
    chains = trace_module(parse(arguments.netlist)[arguments.top], blocks)

    # every chain must end on the scan_out of its own number
    for port, (length, own, inverted, end) in sorted(chains.items()):
        if end != port:
            raise SystemExit(f"SCAN FAIL: chain {port} ends on scan_out[{end}]")
        print(f"chain {port}: {length} flops ({own} of {arguments.top}), "
              f"scan_out {'inverted' if inverted else 'not inverted'}")

    if arguments.log:
        with open(arguments.log) as handle:
            logged = {int(m.group(1)): int(m.group(3)) for m in map(LOG_LINE.match, handle) if m}
        for port, flops in logged.items():
            if port not in chains or chains[port][1] != flops:
                raise SystemExit(f"SCAN FAIL: chain {port} has {chains.get(port, (0, 0))[1]} flops, the placement log {flops}")

    if arguments.out:
        words = [f"+chains={len(chains)}"]
        for port, (length, _, inverted, _) in sorted(chains.items()):
            words += [f"+length{port}={length}", f"+inverted{port}={inverted}"]
        with open(arguments.out, "w") as handle:
            handle.write(" ".join(words) + "\n")


if __name__ == "__main__":
    sys.exit(main())
