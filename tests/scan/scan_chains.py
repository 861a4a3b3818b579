#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a gate netlist
# ============================================================================

import argparse
import re
import sys

# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


class Module:
    def __init__(self, name, text_span):
        self.name = name
        self.span = text_span
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.bits = {}
        self.loads = {}
        self.driver = {}


class TraceError(Exception):
    pass


def bit_names(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        return [f"const:{token}"], position + 1
    name = token[:-1] if token.endswith(" ") else token
    if tokens[position + 1] == "[":
        index = tokens[position + 2]
        if tokens[position + 3] == ":":
            msb, lsb = int(index), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
        return [f"{name}[{index}]"], position + 4
    return bit_names(name, ranges), position + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1], path)
            position += 2
            while tokens[position] != ";":
                if re.match(r"[A-Za-z_\\]", tokens[position]):
                    module.ports.append(tokens[position])
                position += 1
            position += 1
            statements = []
            while tokens[position] != "endmodule":
                start = position
                while tokens[position] != ";":
                    position += 1
                statements.append(tokens[start:position])
                position += 1
            position += 1
            for statement in statements:
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri"):
        names = statement[1:]
        if names and names[0] == "[":
            module_range = (int(names[1]), int(names[3]))
            names = names[5:]
        else:
            module_range = None
        for name in names:
            if name == ",":
                continue
            if module_range is not None:
                module.ranges[name] = module_range
            if keyword in DIRECTIONS:
                module.direction[name] = keyword
        return
    if keyword == "assign":
        raise TraceError(f"{module.name}: assign statements are not read")
    cell, name = statement[0], statement[1].rstrip()
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                bits, position = parse_expression(statement, position + 3, module.ranges)
                pins[pin] = bits
                position += 1
        else:
            position += 1
    module.instances[name] = (cell, pins)


def connect(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    formal = bit_names(pin, child.ranges)
                    output = child.direction.get(pin) == "output"
                else:
                    formal = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                    output = pin in CELL_OUTPUTS
                if len(formal) != len(bits):
                    raise TraceError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(formal)}")
                for formal_bit, net in zip(formal, bits):
                    module.bits.setdefault(name, {})[formal_bit] = net
                    if output:
                        module.driver[net] = (name, formal_bit)
                    else:
                        module.loads.setdefault(net, []).append((name, formal_bit))


# ============================================================================
# Chain tracing
# ============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def buffer_parity(cell):
    if cell.startswith(("BUF", "HB")):
        return 0
    if cell.startswith(("INV", "CKINV")):
        return 1
    return None


def port_bits(module, base):
    bits = bit_names(base, module.ranges)
    return sorted(bits, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))


def successors(modules, module, net):
    hits = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match and module.direction.get("scan_out") == "output":
            hits.append(("port", int(match.group(1)), parity))
        for instance, pin in module.loads.get(current, []):
            cell, pins = module.instances[instance]
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if cell in modules and match:
                hits.append(("segment", (instance, int(match.group(1))), parity))
            elif is_scan_flop(cell) and pin == "SI":
                hits.append(("flop", instance, parity))
            elif buffer_parity(cell) is not None and pin == "A":
                output = pins.get("Y", [])
                if output:
                    pending.append((output[0], parity ^ buffer_parity(cell)))
            elif cell.startswith("AND2") and pin == "A" and scan_gate(module, pins):
                output = pins.get("Y", [])
                if output:
                    pending.append((output[0], parity))
    return hits


# A chain's last element may reach scan_out through an AND with scan_en
def scan_gate(module, pins):
    enable = pins.get("B", [])
    return bool(enable) and source_parity(module, enable[0], "scan_en") == 0


def source_parity(module, net, port):
    parity = 0
    for _ in range(64):
        if net == port:
            return parity
        if net not in module.driver:
            return None
        instance, pin = module.driver[net]
        cell, pins = module.instances[instance]
        step = buffer_parity(cell)
        if step is None or pin != "Y":
            return None
        parity ^= step
        net = pins["A"][0]
    return None


def trace_module(modules, name, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if not inputs or len(inputs) != len(outputs):
        raise TraceError(f"{name}: {len(inputs)} scan inputs against {len(outputs)} scan outputs")

    chains = []
    owner = {}
    for chain, start in enumerate(inputs):
        net = start
        length = 0
        inversions = 0
        flops = 0
        segments = []
        last = "scan_in"
        while True:
            hits = successors(modules, module, net)
            if len(hits) != 1:
                found = ", ".join(f"{kind} {item}" for kind, item, _ in hits) or "nothing"
                raise TraceError(f"{name} chain {chain}: after {last} (element {length}) the chain reaches {found}")
            kind, item, parity = hits[0]
            inversions += parity
            if kind == "port":
                if item != chain:
                    raise TraceError(f"{name} chain {chain}: ends on scan_out[{item}]")
                break
            if kind == "flop":
                if item in owner:
                    raise TraceError(f"{name} chain {chain}: {item} is already in chain {owner[item]}")
                owner[item] = chain
                length += 1
                flops += 1
                inversions += 1
                last = item
                net = module.bits[item]["QN"]
            else:
                instance, index = item
                child = trace_module(modules, module.instances[instance][0], cache)
                length += child["chains"][index]["length"]
                inversions += child["chains"][index]["inversions"]
                segments.append(f"{instance}[{index}]")
                last = f"{instance}/{child['chains'][index]['last']}"
                net = module.bits[instance][f"scan_out[{index}]"]
        chains.append({"length": length, "inversions": inversions, "flops": flops, "segments": segments,
                       "last": last})

    scan_flops = [instance for instance, (cell, _) in module.instances.items() if is_scan_flop(cell)]
    unchained = [instance for instance in scan_flops if instance not in owner]
    if unchained:
        raise TraceError(f"{name}: {len(unchained)} scan flops in no chain, first {unchained[0]}")
    for instance in scan_flops:
        se_net = module.instances[instance][1]["SE"][0]
        if source_parity(module, se_net, "scan_en") != 0:
            raise TraceError(f"{name}: {instance} SE is not driven by scan_en through buffers")

    other_flops = {}
    for instance, (cell, _) in module.instances.items():
        if cell.startswith(("DFF", "DHL", "DLL", "ASYNC")):
            other_flops[cell] = other_flops.get(cell, 0) + 1
    cache[name] = {"chains": chains, "scan_flops": len(scan_flops), "other_flops": other_flops}
    return cache[name]


# ============================================================================
# Outputs
# ============================================================================

def expected_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise TraceError(f"{path}: no chain lengths")
    return lengths


def write_header(path, level, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// scan_chains.svh : chain table of {level}, written by tests/scan/scan_chains.py\n")
        handle.write(f"localparam string LEVEL = \"{level}\";\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTH [{count}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [{count}] = '{{{inverts}}};\n")


def write_wrapper(path, module):
    fixed = {
        "clk": "clk", "ring_clk": "clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
        "scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in", "scan_out": "scan_out",
    }
    width = len(port_bits(module, "scan_in"))
    connections = []
    for port in module.ports:
        if port in fixed:
            connections.append(f"    .{port}({fixed[port]})")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(path, "w") as handle:
        handle.write(f"// scan_dut.sv : {module.name} in shift, written by tests/scan/scan_chains.py\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write(f"module scan_dut (input clk, input scan_en, input test_mode,\n")
        handle.write(f"    input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);\n")
        handle.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# Skip one flop: the next element's SI takes the skipped flop's own SI net
def write_broken(path, modules, top, chain):
    module = modules[top]
    net = port_bits(module, "scan_in")[chain]
    elements = []
    while len(elements) < 40:
        hits = successors(modules, module, net)
        if len(hits) != 1 or hits[0][0] != "flop":
            break
        elements.append(hits[0][1])
        net = module.instances[hits[0][1]][1]["QN"][0]
    if len(elements) < 3:
        raise TraceError(f"{top} chain {chain}: too few flops at its start to break")
    skipped, victim = elements[len(elements) // 2], elements[len(elements) // 2 + 1]
    skipped_si = module.instances[skipped][1]["SI"][0]
    victim_si = module.instances[victim][1]["SI"][0]
    with open(module.span) as handle:
        text = handle.read()
    name = re.escape(victim if not victim.startswith("\\") else victim + " ")
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;]*?))\.SI\(" + re.escape(victim_si) + r"\s*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + f".SI({skipped_si})", text, count=1)
    if count != 1:
        raise TraceError(f"{victim}: SI connection not found in {module.span}")
    with open(path, "w") as handle:
        handle.write(text)
    return skipped, victim


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in gate netlists.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[], help="MODULE=REPORT of stitched lengths")
    parser.add_argument("--header")
    parser.add_argument("--wrapper")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise TraceError(f"module {arguments.top} is in none of the netlists")
        connect(modules)

        if arguments.broken is not None:
            skipped, victim = write_broken(arguments.broken, modules, arguments.top, arguments.break_chain)
            print(f"broken copy: chain {arguments.break_chain} skips {skipped} ({victim} takes its SI)")
            return 0

        cache = {}
        result = trace_module(modules, arguments.top, cache)
        for expectation in arguments.expect:
            module, report = expectation.split("=", 1)
            lengths = expected_lengths(report)
            traced = trace_module(modules, module, cache)["chains"]
            for chain, length in lengths.items():
                if chain >= len(traced) or traced[chain]["length"] != length:
                    found = traced[chain]["length"] if chain < len(traced) else "none"
                    raise TraceError(f"{module} chain {chain}: {found} elements, the stitch report gives {length}")
            if len(lengths) != len(traced):
                raise TraceError(f"{module}: {len(traced)} chains, the stitch report gives {len(lengths)}")

        for module, summary in sorted(cache.items()):
            print(f"module {module}: {summary['scan_flops']} scan flops, not scanned: "
                  + (", ".join(f"{cell} {count}" for cell, count in sorted(summary["other_flops"].items())) or "none"))
        chains = result["chains"]
        for index, chain in enumerate(chains):
            segments = " ".join(chain["segments"]) or "-"
            print(f"chain {index:2d} length {chain['length']:5d} own_flops {chain['flops']:5d} "
                  f"inversions {chain['inversions']:5d} invert {chain['inversions'] % 2}  segments {segments}  "
                f"last {chain['last']}")

        if arguments.header:
            write_header(arguments.header, arguments.top, chains)
        if arguments.wrapper:
            write_wrapper(arguments.wrapper, modules[arguments.top])
        print(f"TRACE PASS {arguments.top}: {len(chains)} chains, lengths "
              + " ".join(str(chain["length"]) for chain in chains))
        return 0
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"TRACE FAIL {arguments.top}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
