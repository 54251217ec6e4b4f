#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py : scan chains traced through a flat netlist
# ===========================================================================

import os
import re
import sys

CHAINS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            statement = []
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens):
    """Name of a net reference: an identifier and an optional bit select."""
    if not tokens:
        return None
    if tokens[0] == "{" or "'" in tokens[0] or tokens[0].isdigit():
        return "expression " + " ".join(tokens)
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    raise TraceError(f"cannot read net reference {' '.join(tokens)}")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.alias = {}
        self.outputs = set()
        modules = 0
        with open(path) as handle:
            text = handle.read()
        for statement in statements(tokens_of(text)):
            keyword = statement[0]
            if keyword == "module":
                modules += 1
            elif keyword in ("endmodule", "wire", "input", "inout", "supply0", "supply1"):
                pass
            elif keyword == "output":
                self.outputs.update(self.declared(statement))
            elif keyword == "assign":
                equal = statement.index("=")
                self.join(net_name(statement[1:equal]), net_name(statement[equal + 1:]))
            else:
                self.instance(statement)
        if modules != 1:
            raise TraceError(f"{path}: {modules} modules, a flat netlist has one")

    @staticmethod
    def declared(statement):
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        names = [word.lstrip("\\") for word in words if word != ","]
        if width is None:
            return names
        low, high = min(width), max(width)
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]

    def instance(self, statement):
        cell, name = statement[0], statement[1].lstrip("\\")
        if statement[2] != "(" or statement[-1] != ")":
            raise TraceError(f"cannot read statement {' '.join(statement[:6])}")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise TraceError(f"instance {name}: only named connections are read")
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = net_name(body[index + 3:end - 1])
            index = end
        self.instances[name] = (cell, pins)

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.scan_flops = {}
        self.plain_sequential = []
        self.readers = {}
        for name, (cell, pins) in netlist.instances.items():
            if "SCD" in pins:
                self.scan_flops[name] = pins
                self.read(pins["SCD"], ("scan", name))
            elif BUFFER.match(cell):
                self.read(pins.get("A"), ("buffer", pins.get("X")))
            elif INVERTER.match(cell):
                self.read(pins.get("A"), ("inverter", pins.get("Y")))
            elif ("CLK" in pins or "GATE" in pins) and not CLOCK_GATE.match(cell):
                self.plain_sequential.append(name)
        self.scan_ports = {}
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            if port in netlist.outputs:
                self.scan_ports.setdefault(netlist.net(port), []).append(index)

    def read(self, net, reader):
        if net is not None:
            self.readers.setdefault(self.netlist.net(net), []).append(reader)

    def endpoints(self, net, inverted):
        """Scan data pins and scan outputs that a net reaches through buffers."""
        found = []
        pending = [(self.netlist.net(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in self.scan_ports.get(net, []):
                found.append((f"scan_out[{index}]", inverted))
            for kind, target in self.readers.get(net, []):
                if kind == "scan":
                    found.append((target, inverted))
                elif target is not None:
                    pending.append((self.netlist.net(target), inverted ^ (kind == "inverter")))
        return found

    def chain(self, index):
        start = f"scan_in[{index}]"
        net, inverted = start, False
        flops = []
        on_chain = set()
        while True:
            found = self.endpoints(net, inverted)
            if len(found) != 1:
                names = ", ".join(name for name, _ in found) or "nothing"
                raise TraceError(f"chain {index}: {net} after {len(flops)} flops reaches {names}")
            target, inverted = found[0]
            if target.startswith("scan_out"):
                if target != f"scan_out[{index}]":
                    raise TraceError(f"chain {index}: ends at {target}")
                return flops, inverted
            if target in on_chain:
                raise TraceError(f"chain {index}: loops back to {target}")
            flops.append(target)
            on_chain.add(target)
            pins = self.scan_flops[target]
            if pins.get("Q") is not None:
                net = pins["Q"]
            elif pins.get("Q_N") is not None:
                net, inverted = pins["Q_N"], not inverted
            else:
                raise TraceError(f"chain {index}: {target} drives nothing")


# ---------------------------------------------------------------------------
# Report and plusargs
# ---------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_chains.py NETLIST PLUSARGS")
    netlist_path, plusargs_path = sys.argv[1:]
    if os.path.exists(plusargs_path):
        os.remove(plusargs_path)

    try:
        tracer = Tracer(Netlist(netlist_path))
        chains = [tracer.chain(index) for index in range(CHAINS)]
    except (OSError, TraceError) as error:
        print(f"scan trace: {error}")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first flop / last flop")
    for index, (flops, inverted) in enumerate(chains):
        first, last = (flops[0], flops[-1]) if flops else ("-", "-")
        print(f"{index:>5} {len(flops):>6} {int(inverted):>8}  {first} / {last}")

    status = 0
    stitched = set().union(*(set(flops) for flops, _ in chains))
    missing = sorted(set(tracer.scan_flops) - stitched)
    if missing:
        print(f"scan trace: {len(missing)} scan flops on no chain, first {missing[0]}")
        status = 1
    if tracer.plain_sequential:
        print(f"scan trace: {len(tracer.plain_sequential)} flops or latches without scan, "
              f"first {tracer.plain_sequential[0]}")
        status = 1
    if any(not flops for flops, _ in chains):
        print("scan trace: a chain holds no flop")
        status = 1
    print(f"scan trace: {len(stitched)} of {len(tracer.scan_flops)} scan flops in {CHAINS} chains")
    if status:
        return status

    with open(plusargs_path, "w") as handle:
        for index, (flops, inverted) in enumerate(chains):
            handle.write(f"+chain_length{index}={len(flops)}\n")
            handle.write(f"+chain_inverted{index}={int(inverted)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
