#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py  shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "xprop"))
from simulation import CheckError, macro_models, netlist_vt_tags, simulate, write_cell_models  # noqa: E402

REPOSITORY = HERE.parent
DEMO = REPOSITORY / "tests" / "cases" / "scan_shift"
SCAN_CELL = re.compile(r"^\s*(SDF\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
SAMPLE = re.compile(r"^SCAN (\d+) ([01xzXZ]+)$", re.M)
TIE_NET = re.compile(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(\s*(\S+?)\s*\)\s*\)\s*;", re.M)

# Bits shifted beyond the longest chain; every chain is compared over them
MARGIN = 64


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="stitched gate-level netlist")
    parser.add_argument("--chains", help="chain description (JSON)")
    parser.add_argument("--top", help="top module; the chain file's design by default")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="run the hand-made netlist and its damaged copies")
    parser.add_argument("--damaged", action="store_true",
                        help="check a copy of the netlist with two scan inputs of chain 0 swapped")
    return parser.parse_args()


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_chains(path):
    try:
        description = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read chain file {path}: {error}")
    chains = []
    for entry in description.get("chains", []):
        match_in = re.fullmatch(r"(\w+)\[(\d+)\]", str(entry.get("scan_in", "")))
        match_out = re.fullmatch(r"(\w+)\[(\d+)\]", str(entry.get("scan_out", "")))
        length = entry.get("length")
        inverting = entry.get("inverting")
        if not match_in or not match_out or not isinstance(length, int) or length < 1 \
                or not isinstance(inverting, bool):
            raise CheckError(f"chain entry not understood in {path}: {str(entry)[:200]}")
        chains.append({"index": int(match_in.group(2)), "in_port": match_in.group(1),
                       "out_port": match_out.group(1), "out_index": int(match_out.group(2)),
                       "length": length, "inverting": inverting})
    if not chains:
        raise CheckError(f"no chains in {path}")
    return description.get("design"), chains


def module_ports(text, top):
    body = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if body is None:
        raise CheckError(f"module {top} not found in the netlist")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"no ports found on module {top}")
    return ports


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

def chain_pattern(index, length):
    """Isolated ones and zeros, an alternating run, then pseudo-random bits."""
    bits = [0] * 8 + [1] + [0] * 8 + [1, 0] * 8 + [1] * 8 + [0] + [1] * 8
    state = 0xACE1 ^ (index * 0x1F35 + 1)
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    rotation = (index * 5) % 17
    return bits[rotation:length + rotation] if len(bits) >= length + rotation else bits[:length]


def write_bench(work, top, ports, chains, cycles, in_port, out_port):
    in_width = ports[in_port][1]
    out_width = ports[out_port][1]
    patterns = {chain["index"]: chain_pattern(chain["index"], cycles + 1) for chain in chains}
    rows = []
    for cycle in range(cycles + 1):
        rows.append("".join(str(patterns[bit][cycle]) if bit in patterns else "0"
                            for bit in reversed(range(in_width))))
    (work / "patterns.mem").write_text("\n".join(rows) + "\n")

    connections = []
    for name, (direction, width) in ports.items():
        if name == "clk":
            connections.append(f"    .{name}(clk)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name == in_port:
            connections.append(f"    .{name}(scan_in)")
        elif name == out_port:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    port_list = ",\n".join(connections)
    bench = work / "scan_shift_bench.sv"
    bench.write_text(f"""// generated by checks/scan_shift.py
`timescale 1ns/1ps
module scan_shift_bench;
  logic clk = 1'b0;
  logic [{in_width - 1}:0] scan_in;
  wire  [{out_width - 1}:0] scan_out;
  logic [{in_width - 1}:0] patterns [0:{cycles}];

  always #5 clk = ~clk;

  {top} design_under_test (
{port_list}
  );

  initial begin
    $readmemb("{(work / 'patterns.mem').resolve()}", patterns);
    scan_in = patterns[0];
    for (int shift = 1; shift <= {cycles}; shift++) begin
      @(posedge clk);
      @(negedge clk);
      $display("SCAN %0d %b", shift, scan_out);
      scan_in = patterns[shift];
    end
    $display("SCAN done");
    $finish;
  end
endmodule
""")
    return bench, patterns


# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

def measure(samples, pattern, bit, cycles):
    """Smallest shift count and parity that explain every later sample."""
    for latency in range(1, cycles - 31):
        for parity in (0, 1):
            if all(samples[shift][bit] == str(pattern[shift - latency] ^ parity)
                   for shift in range(latency, cycles + 1)):
                return latency, parity
    return None, None


def clock_net(text, name):
    """Net on the CLK pin of one cell of the netlist"""
    start = text.find(f" {name} (")
    end = text.find(";", start)
    match = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", text[start:end]) if start >= 0 else None
    if match is None:
        raise CheckError(f"clock pin of {name} not found in the netlist")
    return match.group(1)


def run_check(netlist, chains_file, top, work, timeout):
    """Returns (failures, figures)."""
    figures = {}
    failures = []
    for path in (netlist, chains_file):
        if path is None or not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    design, chains = read_chains(chains_file)
    top = top or design or "btb"
    text = Path(netlist).read_text()
    ports = module_ports(text, top)

    in_port = chains[0]["in_port"]
    out_port = chains[0]["out_port"]
    for name in ("clk", "scan_en", in_port, out_port):
        if name not in ports:
            raise CheckError(f"module {top} has no port {name}")
    indices = sorted(chain["index"] for chain in chains)
    if len(set(indices)) != len(indices) or any(chain["index"] != chain["out_index"] for chain in chains):
        raise CheckError("chain file pairs scan inputs and outputs unevenly")
    if len(chains) != ports[in_port][1] or len(chains) != ports[out_port][1]:
        failures.append(f"{len(chains)} chains for {ports[in_port][1]} scan inputs and {ports[out_port][1]} outputs")

    # Spare flops of an ECO stand off the chains while their clock is tied;
    # one that a fix has joined to the clock tree must be on a chain
    instances = [name for _, name in SCAN_CELL.findall(text)]
    tie_nets = set(TIE_NET.findall(text))
    spares = [name for name in instances if name.lstrip("\\").startswith("spare_")
              and clock_net(text, name) in tie_nets]
    scan_flops = len(instances) - len(spares)
    on_chains = sum(chain["length"] for chain in chains)
    figures["scan_chains"] = len(chains)
    figures["scan_flops"] = scan_flops
    figures["spare_flops_clock_tied"] = len(spares)
    figures["scan_flops_on_chains"] = on_chains
    if scan_flops != on_chains:
        failures.append(f"the chain file holds {on_chains} flops, the netlist {scan_flops} scan flops")

    work.mkdir(parents=True, exist_ok=True)
    cycles = max(chain["length"] for chain in chains) + MARGIN
    bench, patterns = write_bench(work, top, ports, chains, cycles, in_port, out_port)
    files = [write_cell_models(work / "cells.v", netlist_vt_tags(text))]
    if "fakeram_" in text:
        files += macro_models()
    files += [netlist, bench]
    start = time.monotonic()
    code, output, log = simulate("scan_shift_bench", files, work, "scan_shift", timeout)
    figures["scan_shift_seconds"] = round(time.monotonic() - start)
    if code != 0 or "SCAN done" not in output:
        raise CheckError(f"simulation failed (exit code {code}), see {log}")

    width = ports[out_port][1]
    samples = {int(shift): bits.lower()[::-1] for shift, bits in SAMPLE.findall(output)}
    if sorted(samples) != list(range(1, cycles + 1)) or any(len(bits) != width for bits in samples.values()):
        raise CheckError(f"samples of scan_out incomplete or malformed in {log}")

    # Expected from the chain file, measured from the shifted stream
    for chain in sorted(chains, key=lambda entry: entry["index"]):
        index = chain["index"]
        length = chain["length"]
        parity = int(chain["inverting"])
        pattern = patterns[index]
        wrong = sum(samples[shift][index] != str(pattern[shift - length] ^ parity)
                    for shift in range(length, cycles + 1))
        latency, measured_parity = measure(samples, pattern, index, cycles)
        figures[f"scan_chain_{index}_length"] = latency if latency is not None else "none"
        figures[f"scan_chain_{index}_inverting"] = measured_parity if measured_parity is not None else "none"
        if wrong:
            found = (f"arrives after {latency} shifts, {'inverted' if measured_parity else 'true'}"
                     if latency is not None else "never arrives intact")
            failures.append(f"chain {index}: {wrong} of {cycles + 1 - length} bits wrong; expected after "
                            f"{length} shifts, {'inverted' if parity else 'true'}; the pattern {found}")
    measured = [figures[f"scan_chain_{chain['index']}_length"] for chain in chains]
    known = all(isinstance(value, int) for value in measured)
    figures["scan_chain_length_min"] = min(measured) if known else "none"
    figures["scan_chain_length_max"] = max(measured) if known else "none"
    figures["scan_chain_faults"] = len(failures)
    return failures, figures


def report(name, failures, figures):
    for key, value in figures.items():
        print(f"FIGURE {key} {value}")
    print(f"{'FAIL' if failures else 'PASS'} {name}")
    for failure in failures:
        print(f"    {failure}")


def check(netlist, chains_file, top, work, timeout, name):
    try:
        failures, figures = run_check(netlist, chains_file, top, work, timeout)
    except CheckError as error:
        failures, figures = [str(error)], {"scan_chain_faults": "none"}
    report(name, failures, figures)
    return failures


# ------------------------------------------------------------------
# Self-test on the hand-made netlist
# ------------------------------------------------------------------

def self_test(arguments):
    work = Path(arguments.work) / "self_test"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist = DEMO / "scan_demo.v"
    chains = DEMO / "scan_demo_chains.json"
    text = netlist.read_text()

    # Damaged copies: two scan inputs swapped, one chain cut, a parity lied about
    swapped = text.replace(".SE(scan_en), .SI(q0_0), .QN(q0_1)", ".SE(scan_en), .SI(SWAP_A), .QN(q0_1)") \
                  .replace(".SE(scan_en), .SI(q0_2), .QN(q0_3)", ".SE(scan_en), .SI(q0_0), .QN(q0_3)") \
                  .replace("SWAP_A", "q0_2")
    cut = text.replace(".SI(s1_2)", ".SI(cut_net)")
    description = json.loads(chains.read_text())
    description["chains"][2]["inverting"] = not description["chains"][2]["inverting"]
    cases = [
        ("good", netlist, chains, True),
        ("swapped", work / "swapped.v", chains, False),
        ("cut", work / "cut.v", chains, False),
        ("parity", netlist, work / "parity.json", False),
    ]
    (work / "swapped.v").write_text(swapped)
    (work / "cut.v").write_text(cut)
    (work / "parity.json").write_text(json.dumps(description))
    if swapped == text or cut == text:
        print("FAIL the damaged copies equal the hand-made netlist")
        return 1

    passed = failed = 0
    for name, case_netlist, case_chains, should_pass in cases:
        failures = check(case_netlist, case_chains, None, work / name, arguments.timeout, f"scan_demo {name}")
        if bool(failures) != should_pass:
            passed += 1
            print(f"ok: the check {'passed' if should_pass else 'failed'} on scan_demo {name}")
        else:
            failed += 1
            print(f"WRONG: the check {'failed' if should_pass else 'passed'} on scan_demo {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ------------------------------------------------------------------
# Damaged copy of a stitched netlist
# ------------------------------------------------------------------

def flop_name(entry):
    name = entry["name"] if isinstance(entry, dict) else entry
    return name.replace("\\[", "[").replace("\\]", "]")


def scan_input(text, name):
    """Span of the SI connection of one flop, found by its escaped or plain name."""
    for written in (f"\\{name} ", f" {name} "):
        start = text.find(written)
        if start >= 0:
            match = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, start)
            end = text.find(";", start)
            if match and match.end() <= end:
                return match
    raise CheckError(f"scan input of {name} not found in the netlist")


def damaged_test(arguments):
    """Swaps the scan inputs of two flops of the first chain, which cuts
    the flops between them out of it, and passes only when the check
    measures the shortened chain and fails."""
    work = Path(arguments.work) / "damaged"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        description = json.loads(Path(arguments.chains).read_text())
        chain = min(description["chains"], key=lambda entry: entry["scan_in"] != "scan_in[0]")
        flops = chain["flops"]
        first, second = len(flops) // 3, 2 * len(flops) // 3
        text = Path(arguments.netlist).read_text()
        spans = sorted([scan_input(text, flop_name(flops[first])), scan_input(text, flop_name(flops[second]))],
                       key=lambda match: match.start())
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"FAIL cannot make the damaged copy: {error}")
        print("0 passed, 1 failed")
        return 1
    damaged = (text[:spans[0].start()] + spans[1].group(0) + text[spans[0].end():spans[1].start()]
               + spans[0].group(0) + text[spans[1].end():])
    netlist = work / "damaged.v"
    netlist.write_text(damaged)

    expected = first + len(flops) - second
    index = int(re.search(r"\d+", chain["scan_in"]).group(0))
    try:
        failures, figures = run_check(netlist, arguments.chains, arguments.top, work, arguments.timeout)
    except CheckError as error:
        failures, figures = [str(error)], {}
    report("damaged copy", failures, figures)
    measured = figures.get(f"scan_chain_{index}_length")
    if failures and measured == expected:
        print(f"ok: the check failed on the damaged copy and measured chain {index} at {measured} flops")
        print("1 passed, 0 failed")
        return 0
    print(f"WRONG: chain {index} should measure {expected} flops and fail, measured {measured}")
    print("0 passed, 1 failed")
    return 1


def main():
    arguments = parse_arguments()
    if arguments.self_test:
        return self_test(arguments)
    if arguments.damaged:
        return damaged_test(arguments)
    failures = check(arguments.netlist, arguments.chains, arguments.top, Path(arguments.work),
                     arguments.timeout, f"scan shift of {arguments.netlist}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
