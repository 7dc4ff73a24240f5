#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.DOTALL)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"\boutput\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic"}
PASS_CELLS = ("BUF", "HB")


class NetlistError(Exception):
    pass


def read_directions(model_files):
    """Return the output pins of every cell and macro model, keyed by base cell name."""
    outputs = {}
    for path in model_files:
        for match in MODULE.finditer(Path(path).read_text()):
            name = match.group(1)
            cell = CELL_NAME.match(name)
            base = cell.group(1) if cell else name
            pins = set()
            for group in OUTPUT.findall(match.group(2) + ";" + match.group(3)):
                for word in re.split(r"[\s,]+", group.strip()):
                    if word in KEYWORDS:
                        break
                    if word:
                        pins.add(word)
            outputs.setdefault(base, pins)
    return outputs


def base_name(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.instances = {}
        self.header = []
        self.statements = []
        self.parse(path, top)

    def parse(self, path, top):
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        position = 0
        count = len(tokens)

        # Find the top module
        while position < count - 1 and not (tokens[position] == "module" and net_name(tokens[position + 1]) == top):
            position += 1
        if position >= count - 1:
            raise NetlistError(f"no module {top}")
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        self.header = tokens[start:position]

        # Read statements until endmodule
        while position < count and tokens[position] != "endmodule":
            end = position
            while end < count and tokens[end] != ";":
                end += 1
            if end >= count:
                raise NetlistError("module has no endmodule")
            self.statement(tokens[position:end])
            position = end + 1
        if position >= count:
            raise NetlistError("module has no endmodule")

    def statement(self, words):
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            self.declaration(words)
            self.statements.append(words)
        elif kind == "assign":
            equal = words.index("=")
            left = self.bits(words[1:equal])
            right = self.bits(words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign width mismatch: {' '.join(words)}")
            for target, source in zip(left, right):
                self.assigns[target] = source
            self.statements.append(words)
        elif len(words) >= 3 and words[2] == "(":
            self.instance(words)
        else:
            raise NetlistError(f"cannot parse statement: {' '.join(words[:12])}")

    def declaration(self, words):
        kind = words[0]
        position = 1
        while words[position] in ("wire", "reg", "signed"):
            position += 1
        span = None
        if words[position] == "[":
            close = words.index("]", position)
            msb, _, lsb = words[position + 1:close]
            span = (int(msb), int(lsb))
            position = close + 1
        for word in words[position:]:
            if word == ",":
                continue
            name = net_name(word)
            if span:
                self.ranges[name] = span
            bits = self.expand(name)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, words):
        """Expand an expression (net, select, constant or concatenation) into single bits, most significant first."""
        result = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif CONSTANT.match(word):
                width_text, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(width_text) if width_text else 32
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
                else:
                    text = format(int(digits), "b")
                text = text[-width:].rjust(width, "0")
                result.extend(f"1'b{bit}" for bit in text)
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                name = net_name(word)
                close = words.index("]", position)
                inside = words[position + 2:close]
                if len(inside) == 1:
                    result.append(f"{name}[{inside[0]}]")
                else:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position = close + 1
            else:
                result.extend(self.expand(net_name(word)))
                position += 1
        return result

    def instance(self, words):
        cell, name = words[0], net_name(words[1])
        pins = {}
        texts = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(words[start:end])
                texts[pin] = words[start:end]
                position = end + 1
            elif words[position] == ",":
                position += 1
            else:
                raise NetlistError(f"instance {name}: positional connections are not supported")
        self.instances[name] = (cell, pins, words[1], texts)


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.drivers = {}
        missing = set()
        for name, (cell, pins, _, _) in netlist.instances.items():
            base = base_name(cell)
            if not pins:
                continue
            if base not in outputs:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                if pin in outputs[base]:
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append((name, pin))
        if missing:
            raise NetlistError(f"no model gives the pin directions of {' '.join(sorted(missing))}")

    def source(self, bit):
        """Follow a net back through assigns, buffers and inverters to what drives it."""
        buffers = 0
        inverters = 0
        seen = set()
        while True:
            if bit in seen:
                return ("loop", bit, buffers, inverters)
            seen.add(bit)
            if bit.startswith("1'b"):
                return ("constant", bit, buffers, inverters)
            if bit in self.netlist.inputs:
                return ("port", bit, buffers, inverters)
            if bit in self.netlist.assigns:
                bit = self.netlist.assigns[bit]
                continue
            drivers = self.drivers.get(bit, [])
            if not drivers:
                return ("undriven", bit, buffers, inverters)
            if len(drivers) > 1:
                return ("multiple", bit, buffers, inverters)
            name, pin = drivers[0]
            cell, pins, _, _ = self.netlist.instances[name]
            base = base_name(cell)
            if base.startswith(PASS_CELLS) and "A" in pins:
                buffers += 1
                bit = pins["A"][0]
            elif base.startswith("INV") and "A" in pins:
                inverters += 1
                bit = pins["A"][0]
            elif "SI" in pins:
                return ("flop", name, buffers, inverters + (1 if pin == "QN" else 0))
            else:
                return ("cell", f"{name} ({cell}) pin {pin}", buffers, inverters)

    def write_cone(self, path):
        """Write the logic that can reach scan_out in shift, with flop data inputs unknown and gate enables low."""
        netlist = self.netlist
        cut = {}
        for name, (cell, pins, _, _) in netlist.instances.items():
            if "SI" in pins and "D" in pins:
                cut[(name, "D")] = "1'bx"
            elif base_name(cell).startswith("ICG") and "ENA" in pins:
                cut[(name, "ENA")] = "1'b0"

        # Collect the fan-in of scan_out and of every scan flop, stopping at the cut pins
        kept = set()
        pending = [("net", bit) for bit in netlist.outputs if bit.startswith("scan_out[")]
        pending += [("cell", name) for name, (_, pins, _, _) in netlist.instances.items() if "SI" in pins]
        seen = set()
        while pending:
            kind, item = pending.pop()
            if kind == "cell":
                if item in kept:
                    continue
                kept.add(item)
                cell, pins, _, _ = netlist.instances[item]
                for pin, bits in pins.items():
                    if pin not in self.outputs.get(base_name(cell), ()) and (item, pin) not in cut:
                        pending.extend(("net", bit) for bit in bits)
                continue
            if item in seen:
                continue
            seen.add(item)
            if item in netlist.assigns:
                pending.append(("net", netlist.assigns[item]))
            pending.extend(("cell", name) for name, _ in self.drivers.get(item, []))

        with open(path, "w") as out:
            out.write(" ".join(netlist.header) + "\n")
            for words in netlist.statements:
                out.write("  " + " ".join(words) + " ;\n")
            for name, (cell, pins, token, texts) in netlist.instances.items():
                if name not in kept:
                    continue
                connections = []
                for pin, words in texts.items():
                    value = cut.get((name, pin), " ".join(words))
                    connections.append(f".{pin}({value} )")
                out.write(f"  {cell} {token} ({', '.join(connections)});\n")
            out.write("endmodule\n")
        return len(kept), len(cut)


def describe(kind, where):
    text = {
        "constant": f"a constant {where}",
        "port": f"port {where}",
        "undriven": f"undriven net {where}",
        "multiple": f"net {where} with more than one driver",
        "loop": f"a buffer loop at {where}",
        "cell": f"logic cell {where}",
        "flop": f"flop {where}",
    }
    return text[kind]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mee")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--cone")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    try:
        netlist = Netlist(args.netlist, args.top)
        tracer = Tracer(netlist, outputs)
    except NetlistError as error:
        print(f"trace: FAIL, {error}")
        return 1
    scan_flops = {name for name, (_, pins, _, _) in netlist.instances.items() if "SI" in pins}
    print(f"trace: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # Walk each chain back from its scan_out port
    errors = []
    owner = {}
    rows = []
    orders = []
    for chain in range(args.chains):
        scan_out = f"scan_out[{chain}]"
        if scan_out not in netlist.outputs:
            errors.append(f"chain {chain}: no port {scan_out}")
            continue
        kind, where, buffers, inverters = tracer.source(scan_out)
        flops = []
        while kind == "flop":
            if where in owner:
                errors.append(f"chain {chain}: flop {where} is already in chain {owner[where]}")
                break
            owner[where] = chain
            flops.append(where)
            si_net = netlist.instances[where][1]["SI"][0]
            kind, where, link_buffers, link_inverters = tracer.source(si_net)
            buffers += link_buffers
            inverters += link_inverters
        if kind == "flop":
            continue
        if kind != "port" or where != f"scan_in[{chain}]":
            location = f"at the scan input of flop {flops[-1]}" if flops else f"at {scan_out}"
            errors.append(f"chain {chain}: broken {location}, the scan input comes from {describe(kind, where)}")
            continue
        flops.reverse()
        orders.append(flops)
        rows.append((chain, len(flops), inverters, buffers, flops[0] if flops else "", flops[-1] if flops else ""))

    # Every scan flop must sit in exactly one chain
    loose = sorted(scan_flops - set(owner))
    if loose:
        sample = " ".join(loose[:5])
        errors.append(f"{len(loose)} scan flops are in no chain (for example {sample})")

    # Check that scan_en reaches every scan flop and clock gate without inversion
    enabled = 0
    for name, (cell, pins, _, _) in sorted(netlist.instances.items()):
        if "SE" not in pins:
            continue
        kind, where, _, inverters = tracer.source(pins["SE"][0])
        if kind == "port" and where == "scan_en" and inverters % 2 == 0:
            enabled += 1
        elif len(errors) < 40:
            errors.append(f"SE of {name} ({cell}) comes from {describe(kind, where)}, not from scan_en")
    print(f"trace: {enabled} scan enables come from scan_en")

    print(f"trace: {'chain':>5} {'flops':>6} {'inverting':>9} {'buffers':>7}  first flop, last flop")
    for chain, length, inverters, buffers, first, last in rows:
        print(f"trace: {chain:>5} {length:>6} {inverters % 2:>9} {buffers:>7}  {first}, {last}")
    if rows and min(row[1] for row in rows) == 0:
        errors.append("a chain holds no flops")
    for error in errors:
        print(f"trace: FAIL {error}")

    # Write the tables and the shift cone even for a broken netlist, so that its simulation can be shown to fail
    with open(args.table, "w") as table:
        for chain, length, inverters, _, _, _ in rows:
            table.write(f"{chain} {length} {inverters % 2}\n")
    with open(args.order, "w") as order:
        for (chain, *_), flops in zip(rows, orders):
            for position, flop in enumerate(flops):
                order.write(f"{chain} {position} {flop}\n")
    if args.cone:
        kept, cut = tracer.write_cone(args.cone)
        print(f"trace: shift cone of {kept} instances, {cut} data and enable pins cut, in {args.cone}")

    if errors:
        return 1
    lengths = [row[1] for row in rows]
    print(f"trace: {sum(lengths)} flops in {len(rows)} chains, {min(lengths)} to {max(lengths)} a chain")
    print("trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
