import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class PowerError(Exception):
    pass


def read_instances(path, masters):
    if not os.path.exists(path):
        raise PowerError(f"{path} is missing")
    macros = []
    with open(path) as stream:
        header = tuple(stream.readline().rstrip("\n").split("\t"))
        if header != COLUMNS:
            raise PowerError(f"{path}: header {header}, expected {COLUMNS}")
        for line, text in enumerate(stream, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path} line {line}: {len(fields)} fields, expected {len(COLUMNS)}")
            if fields[1] not in masters:
                continue
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise PowerError(f"{path} line {line}: no number in {fields[2:]}")
            macros.append((fields[0], fields[1], dict(zip(COLUMNS[2:], watts))))
    return macros


def read_macro_mw(config):
    added = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not os.path.exists(path):
            raise PowerError(f"{path} is missing")
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
        added |= table.get("power", {}).get("macro_mw", {})
        include = table.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return added


def read_run(folder, run):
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
    if not found or found.group(1).lstrip("+") != run:
        raise PowerError(f"{path}: the power does not come from the run {run}")
    if "macro_power_mw" not in power.get("figures", {}):
        raise PowerError(f"{path}: the power check lacks macro_power_mw")
    return found.group(3), float(power["figures"]["macro_power_mw"]["value"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the workload's power")
    parser.add_argument("--config", required=True, help="sign-off configuration that the run used")
    parser.add_argument("--macro", nargs=3, action="append", required=True, metavar=("MASTER", "COPIES", "MW"),
                        help="a macro, its number of copies and the power that each counts in all")
    parser.add_argument("--workload", default="test=workload")
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    stated = {master: float(milliwatts) for master, _, milliwatts in args.macro}
    copies = {master: int(count) for master, count, _ in args.macro}
    lines = [f"SRAM power in the workload from {args.run}: each macro's Liberty power as sign-off's power step "
             f"measured it (power/instances.tsv), the added power that brings it to the stated figure, and the "
             f"sum that sign-off counts with [power] macro_mw of {args.config}"]
    failed = False
    try:
        corner, macro_power = read_run(args.run, args.workload)
        configured = read_macro_mw(args.config)
        macros = read_instances(os.path.join(args.run, "power", "instances.tsv"), stated)
        for master in stated:
            found = sum(1 for _, cell, _ in macros if cell == master)
            if found != copies[master]:
                raise PowerError(f"{found} copies of {master} in the run, expected {copies[master]}")

        lines.append(f"corner {corner}; macro_mw now: "
                     + (", ".join(f"{master} {configured[master]:g}" for master in stated if master in configured)
                        or "none"))
        lines.append("")
        lines.append(f"{'instance':<44} {'cell':<18} {'liberty_mw':>10} {'added_mw':>9} {'sum_mw':>8} "
                     f"{'stated_mw':>9}  note")
        totals = {"liberty": 0.0, "added": 0.0, "sum": 0.0, "stated": 0.0}
        for name, master, watts in sorted(macros, key=lambda entry: (entry[1], entry[0])):
            liberty = 1e3 * watts["total_w"]
            added = configured.get(master, 0.0)
            counted = liberty + added
            high = stated[master] * (1 + args.tolerance_pct / 100)
            if counted < stated[master]:
                note = "under the stated figure"
                failed = True
            elif counted <= high:
                note = ""
            elif added == 0 and liberty > stated[master]:
                note = "Liberty alone over the stated figure"
            else:
                note = f"over by more than {args.tolerance_pct:g}%"
                failed = True
            lines.append(f"{name:<44} {master:<18} {liberty:>10.4f} {added:>9.4f} {counted:>8.4f} "
                         f"{stated[master]:>9.4f}  {note}")
            totals["liberty"] += liberty
            totals["added"] += added
            totals["sum"] += counted
            totals["stated"] += stated[master]
        lines.append(f"{'total':<44} {'':<18} {totals['liberty']:>10.4f} {totals['added']:>9.4f} "
                     f"{totals['sum']:>8.4f} {totals['stated']:>9.4f}")
        lines.append(f"sign-off's macro_power_mw {macro_power:.4f} mW holds these {totals['sum']:.4f} mW and the "
                     f"hardened blocks' {macro_power - totals['sum']:.4f} mW")

        # PROPOSED SETTINGS
        # One figure serves every copy of a master, so it is set from the copy
        # that draws least, and no copy counts less than the stated figure.
        lines.append("")
        lines.append("[power] macro_mw for the sign-off configuration:")
        for master in stated:
            least = min(1e3 * watts["total_w"] for _, cell, watts in macros if cell == master)
            need = math.ceil((stated[master] - least) * 1000) / 1000
            if need > 0:
                lines.append(f"macro_mw.{master} = {need:.3f}")
            else:
                lines.append(f"# {master}: none; its Liberty alone gives {least:.4f} mW, over {stated[master]:g} mW, "
                             f"and sign-off takes only an added power above zero")
        lines.append(f"each copy must count from its stated figure to {args.tolerance_pct:g}% over it, unless its "
                     f"Liberty alone is over it")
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
