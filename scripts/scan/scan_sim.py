#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAIN_HEADER = re.compile(r"^chain (\d+) (clk|ring_clk) (\d+)$")
CHAIN_MEMBER = re.compile(r"^  (\S+)$")
SCAN_FLOP = re.compile(r"^\s*(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
RESULT = re.compile(r"^SCAN CHAIN (\d+) (\S+) (\d+) (-?\d+) (\d+) (-?\d+) (PASS|FAIL)$")


class ScanError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise ScanError(f"chain file {path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = CHAIN_HEADER.match(line)
        member = CHAIN_MEMBER.match(line)
        if header:
            chains.append({"port": int(header[1]), "clock": header[2],
                           "length": int(header[3]), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(member[1])
        else:
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def read_netlist(path):
    if not path.is_file():
        raise ScanError(f"netlist {path} is missing")
    text = path.read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not module or not width:
        raise ScanError(f"{path} has no module with a scan_in bus")
    flops = []
    for line in text.splitlines():
        match = SCAN_FLOP.match(line)
        if match:
            flops.append(match[2].lstrip("\\"))
    return module[1], int(width[1]) + 1, flops


def check_chains(chains, width, flops):
    """Every scan flop of the netlist on exactly one chain, lengths as listed."""
    faults = []
    seen = {}
    ports = set()
    for chain in chains:
        if chain["port"] >= width or chain["port"] in ports:
            faults.append(f"chain {chain['port']} has no scan port of its own")
        ports.add(chain["port"])
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['port']} is listed with {chain['length']} flops "
                          f"and names {len(chain['flops'])}")
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {chain['port']}")
            seen[flop] = chain["port"]
    netlist = set(flops)
    for flop in sorted(netlist - seen.keys())[:10]:
        faults.append(f"scan flop {flop} is on no chain")
    for flop in sorted(seen.keys() - netlist)[:10]:
        faults.append(f"chain flop {flop} is not a scan flop of the netlist")
    return faults


def write_stub(lef, work):
    """Empty module with the ports of a hardened partition's abstract."""
    text = lef.read_text()
    name = re.search(r"^MACRO\s+(\w+)", text, re.M)[1]
    buses = {}
    for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", text, re.M):
        base, _, bit = pin.partition("[")
        bits = buses.setdefault(base, [direction.lower(), []])[1]
        if bit:
            bits.append(int(bit.rstrip("]")))
    ports = []
    for base, (direction, bits) in buses.items():
        kind = {"input": "input", "output": "output"}.get(direction, "inout")
        if base in ("VDD", "VSS"):
            continue
        ports.append(f"  {kind} [{max(bits)}:{min(bits)}] {base}" if bits else f"  {kind} {base}")
    stub = work / f"{name}_stub.v"
    stub.write_text(f"module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
    return stub


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="cell models from the Liberty")
    parser.add_argument("--model", type=Path, action="append", default=[], help="macro or cell model")
    parser.add_argument("--stub", type=Path, action="append", default=[], help="abstract LEF of a partition")
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        module, width, flops = read_netlist(args.netlist)
        print(f"scan_sim: {module}, {len(flops)} scan flops, {len(chains)} chains in {args.chains}")
        faults = check_chains(chains, width, flops)
        for fault in faults:
            print(f"scan_sim: {fault}")
        if faults:
            raise ScanError(f"{len(faults)} faults between {args.chains} and {args.netlist}")

        table = args.work / "chains.cfg"
        table.write_text("".join(f"{chain['port']} {int(chain['clock'] == 'ring_clk')} {chain['length']}\n"
                                 for chain in chains))
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not installed")
        for path in [args.cells, args.testbench, *args.model, *args.stub]:
            if not path.is_file():
                raise ScanError(f"{path} is missing")
        stubs = [write_stub(lef, args.work) for lef in args.stub]

        # Compile and run
        command_file = args.work / "files.f"
        command_file.write_text("+timescale+1ns/1ps\n" + "".join(
            f"{path}\n" for path in [args.testbench, args.cells, *args.model, *stubs, args.netlist]))
        image = args.work / "scan_tb.vvp"
        print(f"scan_sim: compiling {args.netlist.name}")
        subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image),
                        f"-DSCAN_DUT={module}", f"-DSCAN_WIDTH={width}", "-f", str(command_file)],
                       check=True)
        print("scan_sim: simulating")
        log = args.work / "scan_tb.log"
        results = {}
        with open(log, "w") as stream:
            process = subprocess.Popen(["vvp", "-n", str(image), f"+chains={table}"],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                stream.write(line)
                if line.startswith("scan_tb:"):
                    print(line, end="", flush=True)
                match = RESULT.match(line.strip())
                if match:
                    results[int(match[1])] = match
            if process.wait() != 0:
                raise ScanError(f"vvp stopped with status {process.returncode}, see {log}")
    except (ScanError, subprocess.CalledProcessError, OSError) as error:
        print(f"scan_sim: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # Judge each chain of the file
    print(f"{'Chain':>5} {'Clock':<9} {'Length':>6} {'Measured':>8} {'Inverted':>8} {'Errors':>6}  Result")
    failed = 0
    for chain in chains:
        match = results.get(chain["port"])
        inverted = "yes" if chain["length"] % 2 else "no"
        if match is None or match[2] != chain["clock"] or int(match[3]) != chain["length"]:
            print(f"{chain['port']:>5} {chain['clock']:<9} {chain['length']:>6} {'-':>8} {inverted:>8} "
                  f"{'-':>6}  FAIL (no result)")
            failed += 1
            continue
        verdict = match[7]
        failed += verdict != "PASS"
        first = f", first at cycle {match[6]}" if int(match[5]) > 0 else ""
        print(f"{chain['port']:>5} {chain['clock']:<9} {chain['length']:>6} {match[4]:>8} {inverted:>8} "
              f"{match[5]:>6}  {verdict}{first}")
    if len(results) != len(chains):
        failed += 1
    print("SCAN SHIFT PASS" if failed == 0 else "SCAN SHIFT FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
