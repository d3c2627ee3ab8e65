#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
GATE = re.compile(r"^(AND|OR)2\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7")
SPARE_FLOP = re.compile(r"^spare_c\d+_sdff\d+$")



# A spare flop is unused while its data, scan-in and scan-enable pins sit on
# its cluster's tie net
def spare_tied(name, pins):
    tie = name.rsplit("_", 1)[0] + "_lo"
    return all(str(pins.get(pin, "")).strip("\\ ") == tie for pin in ("D", "SI", "SE"))

# A spare flop whose scan-in and scan-enable pins still sit on its cluster's
# tie net
def spare_scan_tied(name, pins):
    tie = name.rsplit("_", 1)[0] + "_lo"
    return all(str(pins.get(pin, "")).strip("\\ ") == tie for pin in ("SI", "SE"))


def say(message):
    print(f"scan_shift: {message}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.unparsed = []


def split_top(text):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def expand(expression, width):
    """Return the bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, 1))
        return bits
    if width > 1 and re.fullmatch(r"[A-Za-z_]\w*", expression):
        return [f"{expression}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [net_key(expression)]


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = int(high) - int(low) + 1 if high else 1
                module.ports[name] = (direction, width)
                module.order.append(name)
                continue
            if statement.startswith("wire ") or statement.startswith("wire["):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module.aliases.setdefault(net_key(assign.group(2)), []).append(net_key(assign.group(1)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
            if instance:
                cell, name, pins = instance.groups()
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", pins):
                    if pin.group(2).strip():
                        connections[pin.group(1)] = pin.group(2)
                module.instances[name] = (cell, connections)
                continue
            module.unparsed.append(" ".join(statement.split())[:80])
        modules[module.name] = module
    return modules


def connect(module, modules):
    """Index each net's loads and drivers, bit by bit for block pins."""
    for name, (cell, connections) in module.instances.items():
        block = modules.get(cell)
        for pin, expression in connections.items():
            if block is not None and pin in block.ports:
                direction, width = block.ports[pin]
                bits = expand(expression, width)
                for offset, net in enumerate(bits):
                    bit = width - 1 - offset
                    target = module.drivers if direction == "output" else module.loads
                    target.setdefault(net, []).append((name, f"{pin}[{bit}]" if width > 1 else pin))
            else:
                net = net_key(expression)
                target = module.drivers if pin in OUTPUT_PINS else module.loads
                target.setdefault(net, []).append((name, pin))


def endpoints(module, net, inverted, through_gate, depth=0, seen=None):
    """Return the scan inputs, block inputs and scan_out ports that a net reaches."""
    seen = set() if seen is None else seen
    if net in seen or depth > 64:
        return []
    seen.add(net)
    found = []
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match and through_gate:
        found.append(("port", int(match.group(1)), inverted))
    for alias in module.aliases.get(net, []):
        found.extend(endpoints(module, alias, inverted, through_gate, depth + 1, seen))
    for name, pin in module.loads.get(net, []):
        cell, connections = module.instances[name]
        output = connections.get("Y")
        if SCAN_FLOP.match(cell) and pin == "SI" and not through_gate:
            found.append(("flop", name, inverted))
        elif pin.startswith("scan_in[") and not SCAN_FLOP.match(cell) and not through_gate:
            found.append(("block", (name, int(pin[8:-1])), inverted))
        elif output and PASS_THROUGH.match(cell):
            found.extend(endpoints(module, net_key(output), inverted, through_gate, depth + 1, seen))
        elif output and INVERTER.match(cell):
            found.extend(endpoints(module, net_key(output), not inverted, through_gate, depth + 1, seen))
        elif output and GATE.match(cell) and depth < 24:
            found.extend(endpoints(module, net_key(output), inverted, True, depth + 1, seen))
    return found


def trace_chains(module, modules, block_chains):
    """Follow each chain from its scan_in to its scan_out."""
    chains = {}
    count = module.ports["scan_in"][1]
    for bit in range(count):
        net = f"scan_in[{bit}]"
        length, own, inversions, problem, flops = 0, 0, 0, None, set()
        while True:
            found = endpoints(module, net, False, False)
            steps = [item for item in found if item[0] in ("flop", "block")]
            ports = [item for item in found if item[0] == "port"]
            if len(steps) > 1:
                problem = f"forks after {length} flops into {len(steps)} scan inputs"
                break
            if steps:
                kind, target, inverted = steps[0]
                inversions += inverted
                if kind == "flop":
                    if target in flops:
                        problem = f"loops back to {target} after {length} flops"
                        break
                    flops.add(target)
                    length += 1
                    own += 1
                    inversions += 1
                    net = net_key(module.instances[target][1]["QN"])
                else:
                    instance, inner = target
                    inner_length, inner_parity, inner_end = block_chains.get(inner, (0, 0, None))
                    if inner_end != inner:
                        problem = f"enters {instance} chain {inner}, which is broken"
                        break
                    length += inner_length
                    inversions += inner_parity
                    cell = module.instances[instance][0]
                    width = modules[cell].ports["scan_out"][1]
                    bits = expand(module.instances[instance][1]["scan_out"], width)
                    net = bits[width - 1 - inner]
                continue
            if len(ports) == 1:
                inversions += ports[0][2]
                if ports[0][1] != bit:
                    problem = f"ends at scan_out[{ports[0][1]}] after {length} flops"
                break
            problem = f"ends on net {net} after {length} flops" if not ports else \
                f"reaches {len(ports)} scan outputs after {length} flops"
            break
        end = bit if problem is None else None
        chains[bit] = (length, inversions % 2, end, own, problem)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", help="final netlist of the partition, for the top")
    parser.add_argument("--work", required=True, help="folder of the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unscanned", type=int, default=0,
                        help="spare flops that an ECO uses and that are listed as unscanned")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--simulator", required=True, help="simulator command, given -f FILE")
    parser.add_argument("--stdcell-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", nargs="*", default=[
        "rtl/models/fakeregfile_fault_pkg.sv",
        "rtl/models/fakeregfile_128x64.sv",
        "rtl/models/fakeregfile_64x64.sv"])
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the netlists
    say(f"reading {args.netlist}")
    modules = parse_netlist(args.netlist)
    block_modules = {}
    if args.block:
        say(f"reading the block {args.block}")
        block_modules = parse_netlist(args.block)
        for name in block_modules:
            modules.pop(name, None)
    instantiated = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        say(f"FAIL: expected one top module, found {tops}")
        return 1
    top = modules[tops[0]]
    everything = dict(modules, **block_modules)
    for module in everything.values():
        if module.unparsed:
            say(f"FAIL: {len(module.unparsed)} statements of {module.name} not understood, "
                f"first: {module.unparsed[0]}")
            return 1
    connect(top, everything)
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        say(f"FAIL: {top.name} has no scan_in or scan_out port")
        return 1
    count = top.ports["scan_in"][1]
    say(f"{top.name}: {count} chains on scan_in and scan_out")

    # Trace the partition's chains, then the level's own
    block_chains = {}
    blocks = sorted({cell for cell, _ in top.instances.values() if cell in block_modules})
    for name in blocks:
        block = block_modules[name]
        connect(block, block_modules)
        traced = trace_chains(block, block_modules, {})
        for bit, (length, parity, end, _, problem) in traced.items():
            say(f"block {name} chain {bit}: {length} flops, parity {parity}"
                + (f", {problem}" if problem else ""))
            block_chains[bit] = (length, parity, end)
    chains = trace_chains(top, everything, block_chains)
    # Spare flops stay off the chains (plan, Spare cells) while their inputs
    # are all tied; one that an ECO uses counts as a design flop
    spares = sum(1 for name, (cell, pins) in top.instances.items()
                 if SCAN_FLOP.match(cell) and SPARE_FLOP.match(name) and spare_tied(name, pins))
    # A spare flop that an ECO took for its data but left with its scan-in and
    # scan-enable on the tie net is unscanned; the caller gives how many are
    # listed as such
    unscanned = sorted(name for name, (cell, pins) in top.instances.items()
                       if SCAN_FLOP.match(cell) and SPARE_FLOP.match(name) and not spare_tied(name, pins)
                       and spare_scan_tied(name, pins))
    flops = sum(1 for cell, _ in top.instances.values() if SCAN_FLOP.match(cell)) - spares - len(unscanned)
    on_chains = sum(chain[3] for chain in chains.values())
    for bit, (length, parity, _, own, problem) in chains.items():
        say(f"netlist chain {bit}: {length} flops, parity {parity}" + (f", {problem}" if problem else ""))
    say(f"netlist: {on_chains} of {flops} scan flops of {top.name} on a chain, and {spares} unused spare flops off them")
    failed = []
    if on_chains != flops:
        failed.append(f"{flops - on_chains} scan flops off every chain")
    say(f"netlist: {len(unscanned)} spare flops used by an ECO and off the chains"
        + (f" ({', '.join(unscanned)})" if unscanned else "") + f", {args.unscanned} listed as unscanned")
    if len(unscanned) != args.unscanned:
        failed.append(f"{len(unscanned)} unscanned ECO flops where {args.unscanned} are listed")

    # Find the sequencer's and synchronizer's flops at the top
    def find_flop(pattern):
        for name, (cell, _) in top.instances.items():
            if SCAN_FLOP.match(cell) and re.search(pattern, name):
                return name
        return None

    watched = {}
    has_power = "pwr_vddx_en" in top.ports
    if has_power:
        for label, pattern in (("sync", r"u_sync_core_rst\.stage2\b"),
                               ("clamp", r"u_pwr\.clamp_q\b"), ("enable", r"u_pwr\.enable_q\b")):
            watched[label] = find_flop(pattern)
            if watched[label] is None:
                say(f"FAIL: no flop matches {pattern}")
                return 1
    partitions = sorted(name for name, (cell, _) in top.instances.items() if cell in block_modules)

    # Size the run by the longest traced chain
    longest = max([chain[0] for chain in chains.values()] + [1])
    phase = longest + args.margin
    cycles = 3 * phase
    rng = random.Random(args.seed)
    random_reset = "rst_n" in top.ports and not has_power
    say(f"seed {args.seed}, {phase} cycles each of zeros, ones and random bits, {cycles} in all")

    # Write the pattern, one line a cycle, chain 0 rightmost
    pattern = []
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            if cycle < phase:
                bits = [0] * count
            elif cycle < 2 * phase:
                bits = [1] * count
            else:
                bits = [rng.getrandbits(1) for _ in range(count)]
            reset = rng.getrandbits(1) if random_reset and cycle >= 2 * phase else 1
            pattern.append(bits)
            handle.write(f"{reset}" + "".join(str(bit) for bit in reversed(bits)) + "\n")

    # Write the testbench
    clocks = [name for name in ("core_clk", "hclk") if name in top.ports]
    held_high = {"scan_en", "scan_mode", "core_rst_n", "hresetn", "pwr_vddx_good"}
    connections = []
    for name in top.order:
        direction, width = top.ports[name]
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name == "pwr_vddx_en":
            connections.append(".pwr_vddx_en(vddx_en)")
        elif name == "rst_n":
            connections.append(".rst_n(reset_n)")
        elif direction == "input":
            connections.append(f".{name}('{1 if name in held_high else 0})")
    probes = []
    if has_power:
        probes.append("vddx_en")
        probes.extend(f"dut.{part} .rst_n" if part.startswith("\\") else f"dut.{part}.rst_n"
                      for part in partitions)
        probes.extend(f"dut.{watched[label]} .QN" for label in ("sync", "clamp", "enable"))
    probe_format = " %b" * len(probes)
    half = args.period / 2
    testbench = f"""// Scan shift testbench of {top.name}
`timescale 1ns/1ps

module scan_tb;
  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [{count - 1}:0] scan_in = '0;
  wire  [{count - 1}:0] scan_out;
  wire  vddx_en;
  logic [{count}:0] pattern [{cycles}];
  integer samples;

  {top.name} dut (
    {(","  + chr(10) + "    ").join(connections)}
  );

  initial begin
    $readmemb("{(work / 'pattern.mem').resolve()}", pattern);
    samples = $fopen("{(work / 'samples.txt').resolve()}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      // Sample the outputs of the last edge, then drive this cycle's bits
      $fdisplay(samples, "%0d %b{probe_format}", cycle, scan_out{''.join(', ' + probe for probe in probes)});
      {{reset_n, scan_in}} = pattern[cycle];
      if (cycle % 500 == 0) $display("scan_tb: cycle %0d of {cycles}", cycle);
      #{half} clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(samples);
    $display("scan_tb: shifted {cycles} cycles");
    $finish;
  end
endmodule
"""
    (work / "scan_tb.sv").write_text(testbench)

    # Write the low-threshold models as renamed copies of the regular ones. The kit
    # has models of its RVT cells only, and their primitives are defined once.
    cells = Path(args.stdcell_dir)
    regular = [next(cells.glob(f"asap7sc7p5t_{group}_RVT_*.v")) for group in CELL_GROUPS]
    low = work / "cells_lvt.v"
    with open(low, "w") as handle:
        for source in regular:
            text = source.read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
    files = [str(path) for path in regular] + [str(low)] + args.models + [args.netlist]
    if args.block:
        files.insert(-1, args.block)
    files.append(str(work / "scan_tb.sv"))
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run the simulator
    command = shlex.split(args.simulator) + ["-f", str(work / "files.f")]
    say(f"running {' '.join(command)}")
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_tb:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        say(f"FAIL: the simulator exited with {status}, see {log_path}")
        return 1

    # Read the samples
    samples = []
    with open(work / "samples.txt") as handle:
        for line in handle:
            fields = line.split()
            samples.append((fields[1], fields[2:]))
    if len(samples) != cycles:
        say(f"FAIL: {len(samples)} samples of {cycles}")
        return 1
    say(f"simulated {cycles} cycles in {time.time() - started:.0f} s")

    # Check each chain, measuring its length at the change from zeros to ones
    for bit in range(count):
        traced_length, traced_parity, _, _, problem = chains[bit]
        outputs = [sample[0][count - 1 - bit] for sample in samples]
        settled = outputs[phase - 1]
        change = next((cycle for cycle in range(phase, 2 * phase) if outputs[cycle] != settled), None)
        if settled not in "01" or change is None:
            result = f"FAIL, output {settled} after the zeros and no change after the ones"
            if problem:
                result += f", netlist chain {problem}"
            failed.append(f"chain {bit}")
            say(f"chain {bit}: length unknown, {result}")
            continue
        length = change - phase
        parity = int(settled)
        wrong = [cycle for cycle in range(length, cycles)
                 if outputs[cycle] != str(pattern[cycle - length][bit] ^ parity)]
        notes = []
        if wrong:
            notes.append(f"{len(wrong)} of {cycles - length} cycles wrong, first at cycle {wrong[0]}")
        if (length, parity) != (traced_length, traced_parity):
            notes.append(f"netlist traces {traced_length} flops, parity {traced_parity}")
        if problem:
            notes.append(f"netlist chain {problem}")
        if length == 0:
            notes.append("no flop")
        result = "FAIL, " + ", ".join(notes) if notes else "pass"
        if notes:
            failed.append(f"chain {bit}")
        say(f"chain {bit}: {length} flops, parity {parity}, {result}")

    # Check the sequencer's forced outputs while the bits shift
    if has_power:
        vddx = [probes[0] for _, probes in samples]
        low_cycles = [cycle for cycle, value in enumerate(vddx) if value != "1"]
        say(f"pwr_vddx_en: {'high in every cycle' if not low_cycles else f'FAIL, not 1 in {len(low_cycles)} cycles, first {low_cycles[0]}'}")
        if low_cycles:
            failed.append("pwr_vddx_en")
        for index, part in enumerate(partitions):
            # Start at the second phase, once the synchronizer's flops hold known bits
            checked = range(phase, cycles)
            sync = [1 - int(probes[1 + len(partitions)]) if probes[1 + len(partitions)] in "01" else None
                    for _, probes in samples]
            values = [probes[1 + index] for _, probes in samples]
            wrong = [cycle for cycle in checked if sync[cycle] is None or values[cycle] != str(sync[cycle])]
            changes = sum(1 for cycle in checked if cycle > phase and values[cycle] != values[cycle - 1])
            if wrong:
                failed.append(f"{part} reset")
                say(f"{part.strip()} reset: FAIL, differs from the synchronized core reset in "
                    f"{len(wrong)} cycles, first {wrong[0]}")
            else:
                say(f"{part.strip()} reset: follows the synchronized core reset in cycles {phase} to "
                    f"{cycles - 1}, {changes} changes")
        for offset, label in ((2, "clamp"), (3, "enable")):
            values = [probes[len(partitions) + offset] for _, probes in samples]
            changes = sum(1 for cycle in range(1, cycles) if values[cycle] != values[cycle - 1])
            say(f"{watched[label].strip()}: {changes} changes while shifting")

    # Judge the run
    seconds = time.time() - started
    if failed:
        say(f"FAIL: {', '.join(str(item) for item in failed)} in {seconds:.0f} s")
        return 1
    say(f"PASS: {count} chains of {top.name} in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
