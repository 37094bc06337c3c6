#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
SEQUENTIAL_MODELS = ROOT / "tb" / "asap7_sequential_cells.sv"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Matching windows shorter than this could agree by chance.
MIN_WINDOW = 200

report_path = None


# A run that cannot finish leaves a failing report, never an old one.
def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    if report_path:
        report_path.write_text(f"Scan shift simulation did not run\n{message}\nFAIL\n")
    sys.exit(1)


def modules_in(path):
    return {match.group(1): match.group(0) for match in MODULE.finditer(path.read_text())}


def masters_in(netlist):
    masters = {}
    for match in INSTANCE.finditer(netlist.read_text()):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


# CELL MODELS
# A netlist cell takes the model of its RVT twin, renamed. The sequential
# models come from the bench. The kit gives the rest, without its timing
# blocks. A kit model built on a UDP has no zero-delay equivalent here and
# is refused.
def write_cell_models(masters, defined, path):
    own = modules_in(SEQUENTIAL_MODELS)
    kit = {}
    for kit_file in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
        for name, text in modules_in(kit_file).items():
            kit.setdefault(name, text)
    if not kit:
        fail(f"no cell models found in {KIT_MODELS}")

    models = []
    missing = []
    for master in sorted(masters):
        if master in defined:
            continue
        cell = CELL.match(master)
        if not cell:
            missing.append(master)
            continue
        twin = f"{cell.group(1)}_ASAP7_75t_R"
        # The flow takes the top's clock gates to ICGx4, which behaves as
        # the bench's ICGx1.
        if twin not in own and twin.startswith("ICG"):
            twin = "ICGx1_ASAP7_75t_R"
        if twin in own:
            text = own[twin]
        elif twin in kit and "altos_" not in kit[twin] and "delayed_" not in kit[twin]:
            text = SPECIFY.sub("", kit[twin])
        else:
            missing.append(master)
            continue
        models.append(re.sub(rf"\b{twin}\b", master, text, count=1))
    if missing:
        fail("no zero-delay model for " + ", ".join(missing))

    path.write_text("// Written by scripts/scan_sim.py from the kit's RVT models and the bench's own.\n"
                    "`timescale 1ns / 1ps\n\n" + "\n\n".join(models) + "\n")
    return len(models)


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"timed out after {timeout} s: {' '.join(map(str, command))} (log {log})")
    if result.returncode != 0:
        fail(f"exit code {result.returncode}: {' '.join(map(str, command))} (log {log})")
    return time.monotonic() - start


# CHAIN SEARCH
def delays(inputs, outputs, first_delay, last_delay):
    found = []
    cycles = len(inputs)
    for delay in range(first_delay, last_delay + 1):
        if outputs[delay] not in "01":
            continue
        inverted = int(outputs[delay]) ^ inputs[0]
        if all(outputs[m] == str(inputs[m - delay] ^ inverted) for m in range(delay, cycles)):
            found.append((delay, inverted))
    return found


def judge(chain, ins, outs, limit):
    cycles = len(ins[chain])
    outputs = outs[chain]
    found = delays(ins[chain], outputs, 0, cycles - MIN_WINDOW)
    if len(found) > 1:
        return None, None, f"ambiguous, matches at {', '.join(str(d) for d, _ in found)}"
    if not found:
        settled = outputs[cycles // 2:]
        if set(settled) <= {"0"} or set(settled) <= {"1"}:
            return None, None, f"no shift, scan_out stuck at {settled[0]}"
        if set(settled) - {"0", "1"}:
            return None, None, "no shift, scan_out unknown"
        for other in range(len(ins)):
            if other != chain and delays(ins[other], outputs, 0, cycles - MIN_WINDOW):
                return None, None, f"no shift, scan_out carries scan_in[{other}]"
        return None, None, "no shift, pattern not seen"
    length, inverted = found[0]
    if length == 0:
        return 0, inverted, "no flops between scan_in and scan_out"
    if length > limit:
        return length, inverted, f"longer than {limit}"
    if inverted != length % 2:
        return length, inverted, "polarity does not match the length, extra inversion in the chain"
    return length, inverted, "ok"


def read_log(log, chains, cycles):
    ins = [[] for _ in range(chains)]
    outs = [[] for _ in range(chains)]
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["shift"]:
            if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains:
                fail(f"unreadable log line: {line}")
            for chain in range(chains):
                ins[chain].append(int(fields[1][chains - 1 - chain]))
                outs[chain].append(fields[2][chains - 1 - chain].lower())
        elif line.strip() == "scan_shift_tb done":
            done = True
    if not done or len(ins[0]) != cycles:
        fail(f"the bench did not finish {cycles} shift cycles (log {log})")
    return ins, ["".join(values) for values in outs]


# A chain that shifts with only one clock running holds flops of that clock
# only.
def chain_clock(chain, length, shifts, limit):
    clocks = [name for name in ("core", "link")
              if judge(chain, *shifts[name], limit)[0] == length]
    if len(clocks) != 1:
        return None
    return f"{clocks[0]}_clk"


def chain_name(design, chain):
    if design == "spa_cluster":
        return f"tile {chain // 5} chain {chain % 5}" if chain < 40 else "top"
    return "tile"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a final netlist.")
    parser.add_argument("--design", required=True, choices=["spa_tile", "spa_cluster"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--tile-netlist", type=Path, help="tile netlist for the cluster's tile instances")
    parser.add_argument("--model", type=Path, action="append", default=[], help="macro model")
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--max-length", required=True, type=int)
    parser.add_argument("--expect-clock", action="append", default=[], metavar="FIRST-LAST=CLOCK",
                        help="clock of a range of chains")
    parser.add_argument("--cycles", type=int, help="shift cycles, default twice the maximum length")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    global report_path
    report_path = args.report
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)

    expected_clock = {}
    for entry in args.expect_clock:
        match = re.fullmatch(r"(\d+)-(\d+)=(\w+)", entry)
        if not match:
            fail(f"unreadable --expect-clock {entry}")
        for chain in range(int(match.group(1)), int(match.group(2)) + 1):
            expected_clock[chain] = match.group(3)

    cycles = args.cycles or 2 * args.max_length
    if cycles < args.max_length + MIN_WINDOW:
        fail(f"{cycles} shift cycles cannot show a chain of {args.max_length}")

    # INPUTS
    netlists = [args.netlist]
    if args.design == "spa_cluster":
        if not args.tile_netlist:
            fail("the cluster needs --tile-netlist")
        netlists.append(args.tile_netlist)
    for path in netlists + args.model:
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    masters = {}
    for netlist in netlists:
        for master, count in masters_in(netlist).items():
            masters.setdefault(netlist, {})[master] = count
    defined = set()
    for path in netlists[1:] + args.model:
        defined |= set(modules_in(path))
    used = set()
    for counts in masters.values():
        used |= set(counts)
    cells = args.work / "cells.v"
    cell_models = write_cell_models(used, defined, cells)

    scan_flops = sum(count for master, count in masters[args.netlist].items() if master.startswith("SDFH"))
    if args.design == "spa_cluster":
        tile_flops = sum(count for master, count in masters[args.tile_netlist].items() if master.startswith("SDFH"))
        tiles = masters[args.netlist].get("spa_tile", 0)
        scan_flops += tiles * tile_flops

    # SIMULATION
    # The cluster runs twice more with one clock stopped, to find the clock
    # of each chain.
    defines = [f"SCAN_CYCLES={cycles}"] + (["SCAN_CLUSTER"] if args.design == "spa_cluster" else [])
    sources = [BENCH, cells] + netlists + args.model
    clock_runs = ["both", "core", "link"] if args.design == "spa_cluster" else ["both"]
    if args.simulator == "icarus":
        image = args.work / "shift.vvp"
        build_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image]
                         + [f"-D{define}" for define in defines] + sources,
                         args.work / "build.log", args.timeout)
        simulate = ["vvp", "-n", image]
    else:
        objects = args.work / "obj"
        build_time = run(["verilator", "--binary", "--timing", "-j", str(args.jobs),
                          "--top-module", "scan_shift_tb", "--Mdir", objects, "--timescale", "1ns/1ps",
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1"]
                         + [f"-D{define}" for define in defines] + sources,
                         args.work / "build.log", args.timeout)
        simulate = [objects / "Vscan_shift_tb"]
    sim_time = 0
    shifts = {}
    for clocks in clock_runs:
        log = args.work / f"shift_{clocks}.log"
        sim_time += run(simulate + [f"+clocks={clocks}"], log, args.timeout)
        shifts[clocks] = read_log(log, args.chains, cycles)
    ins, outs = shifts["both"]

    # REPORT
    lines = [f"Scan shift simulation of {args.design}",
             f"netlist: {args.netlist}"]
    if args.tile_netlist:
        lines.append(f"tile netlist: {args.tile_netlist}")
    lines += [f"simulator: {args.simulator}, {cycles} shift cycles, {cell_models} cell models",
              f"build {build_time:.0f} s, simulation {sim_time:.0f} s",
              f"limit: {args.max_length} flops a chain",
              "",
              f"{'chain':>5}  {'where':<18}{'clock':<10}{'length':>7}  {'scan_out':<10}result"]
    failures = 0
    total = 0
    for chain in range(args.chains):
        length, inverted, result = judge(chain, ins, outs, args.max_length)
        clock = "core_clk" if length else "-"
        if "core" in shifts and length:
            clock = chain_clock(chain, length, shifts, args.max_length)
            if clock is None:
                clock = "-"
                if result == "ok":
                    result = "shifts only with both clocks, mixes clocks"
        if result == "ok" and chain in expected_clock and clock != expected_clock[chain]:
            result = f"expected on {expected_clock[chain]}"
        failures += result != "ok"
        total += length or 0
        shown = "-" if length is None else str(length)
        polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        lines.append(f"{chain:>5}  {chain_name(args.design, chain):<18}{clock:<10}{shown:>7}  {polarity:<10}{result}")
    lines.append("")
    lines.append(f"scan flops in the netlist {scan_flops}, on the chains {total}")
    if total != scan_flops:
        failures += 1
        lines.append("FAIL: the chains do not hold every scan flop")
    lines.append("PASS" if failures == 0 else f"FAIL: {failures} problems")

    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
