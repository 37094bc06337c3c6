import argparse
import json
import math
import os
import re
import sys

GROUPS = ("clock", "sequential", "combinational")
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns") + tuple(f"{group}_power_mw" for group in GROUPS)
METHOD = ("Method: sign-off's own power step, run twice on one configuration (the workload over its steady "
          "window, then the idle run over its idle window, swapped in through [vars]), so that both figures share "
          "the final netlist, its extracted parasitics, the power corner and the annotation rules. Standard cells "
          "are the clock, sequential and combinational groups; macros and hardened blocks are left out.")


class PowerError(Exception):
    pass


def read_window(folder, first, last):
    path = os.path.join(folder, "activity", "run.log")
    if not os.path.exists(path):
        raise PowerError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    marks = []
    for name in (first, last):
        found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
        if len(found) != 1:
            raise PowerError(f"{path} prints {name} {len(found)} times, not once")
        marks.append(float(found[0]))
    return marks[1] - marks[0]


def read_run(folder, run, window):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise PowerError(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise PowerError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise PowerError(f"{path}: the power check is '{power.get('status')}', not pass")
    total = " ".join(item.get("text", "") for item in power.get("items", []) if item.get("name") == "total")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not found:
        raise PowerError(f"{path}: the power check names no run, mode and corner")
    # A workload given as plusargs is named by them.
    if found.group(1).lstrip("+") != run:
        raise PowerError(f"{path}: the power comes from the run {found.group(1)}, not {run}")
    figures = power.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise PowerError(f"{path}: the power check lacks {', '.join(missing)}")
    value = {name: float(figures[name]["value"]) for name in FIGURES}
    groups = {group: value[f"{group}_power_mw"] for group in GROUPS}
    cells = sum(groups.values())
    rest = value["power_mw"] - value["macro_power_mw"] - value["pad_power_mw"]
    if not math.isclose(cells, rest, rel_tol=1e-3, abs_tol=1e-4):
        raise PowerError(f"{path}: the groups add up to {cells:.4f} mW, but power less macros and pads is {rest:.4f} mW")
    span = read_window(folder, *window)
    if not math.isclose(span, value["workload_ns"], rel_tol=0.01):
        raise PowerError(f"{path}: power over {value['workload_ns']:g} ns, but {window[0]} to {window[1]} is {span:g} ns")
    return {"groups": groups, "cells": cells, "window_ns": value["workload_ns"],
            "mode": found.group(2), "corner": found.group(3)}


def count_copies(folder, master):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        raise PowerError(f"{path} is missing")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise PowerError(f"{path}: header {header} does not start with instance and cell")
        copies = 0
        for line, text in enumerate(stream, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path} line {line}: {len(fields)} fields, expected {len(header)}")
            copies += fields[1] == master
    if copies == 0:
        raise PowerError(f"{path} has no instance of {master}")
    return copies


def table(rows):
    lines = [f"{'run':<28} {'window_ns':>10} {'clock_mw':>10} {'sequential_mw':>14} {'combinational_mw':>17} "
             f"{'cells_mw':>10}  corner"]
    for name, run in rows:
        groups = run["groups"]
        lines.append(f"{name:<28} {run['window_ns']:>10.1f} {groups['clock']:>10.4f} {groups['sequential']:>14.4f} "
                     f"{groups['combinational']:>17.4f} {run['cells']:>10.4f}  {run['corner']} ({run['mode']})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sustained", required=True, help="sign-off output folder of the workload run")
    parser.add_argument("--idle", required=True, help="sign-off output folder of the idle run")
    parser.add_argument("--sustained-run", default="test=workload")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--sustained-window", nargs=2, default=["steady_start_ns", "steady_end_ns"])
    parser.add_argument("--idle-window", nargs=2, default=["idle_start_ns", "idle_end_ns"])
    parser.add_argument("--block", nargs=3, metavar=("MASTER", "SUSTAINED", "IDLE"),
                        help="a hardened block's own two runs, counted once for each copy at this level")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [METHOD]
    failed = False
    try:
        sustained = read_run(args.sustained, args.sustained_run, args.sustained_window)
        idle = read_run(args.idle, args.idle_run, args.idle_window)
        rows = [(f"{args.level} {args.sustained_run}", sustained), (f"{args.level} {args.idle_run}", idle)]
        levels = [(args.level, 1, sustained["cells"], idle["cells"])]
        if args.block:
            master, block_sustained, block_idle = args.block
            block_sustained = read_run(block_sustained, args.sustained_run, args.sustained_window)
            block_idle = read_run(block_idle, args.idle_run, args.idle_window)
            copies = count_copies(args.sustained, master)
            rows += [(f"{master} {args.sustained_run}", block_sustained), (f"{master} {args.idle_run}", block_idle)]
            levels.insert(0, (master, copies, block_sustained["cells"], block_idle["cells"]))
        lines += table(rows)

        lines.append("")
        lines.append(f"{'level':<28} {'copies':>6} {'sustained_mw':>13} {'idle_mw':>10} {'ratio_pct':>10}")
        for name, copies, busy, quiet in levels:
            ratio = 100 * quiet / busy
            failed |= ratio > args.limit_pct
            lines.append(f"{name:<28} {copies:>6} {busy:>13.4f} {quiet:>10.4f} {ratio:>10.2f}")
        if len(levels) > 1:
            busy = sum(copies * value for _, copies, value, _ in levels)
            quiet = sum(copies * value for _, copies, _, value in levels)
            ratio = 100 * quiet / busy
            failed |= ratio > args.limit_pct
            lines.append(f"{args.level + ' in all':<28} {'':>6} {busy:>13.4f} {quiet:>10.4f} {ratio:>10.2f}")
        lines.append(f"limit {args.limit_pct:g}% for each level and for the whole")
        lines.append("FAIL" if failed else "PASS")
    except PowerError as error:
        lines.append(f"FAIL: {error}")
        failed = True

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
