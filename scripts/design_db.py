import os
import re
import sys

import odb

FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)
CELL_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            self.line(f"FAIL {message}")
        return condition

    def write(self):
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as output:
                output.write("\n".join(self.lines) + "\n")

    # A check that cannot run leaves a report that says so, never a stale one.
    def error(self, message):
        self.line(f"ERROR {message}")
        self.write()
        sys.exit(2)

    def finish(self):
        self.line(f"result {'FAIL' if self.failures else 'PASS'}")
        self.write()
        sys.exit(1 if self.failures else 0)


def read_block(path, lefs, report):
    if not os.path.isfile(path):
        report.error(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            if not os.path.isfile(lef):
                report.error(f"{lef} does not exist")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report.error(f"{path} holds no design")
    return chip.getBlock()


# KINDS OF INSTANCE
# Every instance is a macro, fill or decap, a tap or a standard cell. Any
# other LEF class is refused, so that no cell is left out unseen.
def kind_of(master):
    name = master.getName()
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind == "CORE_SPACER" or name.startswith(FILL):
        return "fill"
    if kind == "CORE_WELLTAP" or name.startswith(TAP):
        return "tap"
    if kind in CELL_TYPES:
        return "cell"
    return None


def micron_area(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def hardened_blocks(top, blocks, report):
    """Instance count in the top of each hardened block given by its own database."""
    counts = {}
    for block in blocks:
        name = block.getName()
        counts[name] = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == name)
        if not counts[name]:
            report.error(f"{name} is not instantiated in {top.getName()}")
    return counts


def common_arguments(parser):
    parser.add_argument("design", help="database (.odb) or DEF of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="database of a hardened block that the level instantiates")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, for a DEF input")
    parser.add_argument("--report", help="report file")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]
