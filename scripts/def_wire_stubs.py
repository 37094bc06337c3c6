#!/usr/bin/env python3
# Run with: python3 scripts/def_wire_stubs.py DEF

import re
import sys

# The detailed router ends some wires with a stub of a few nanometres that
# turns back along the last segment, with no end extension, for example
# "VIA23 ( 501600 * ) ( 501597 * 0 ) ;". OpenDB draws the segment before it
# with its usual extension beyond the via, but KLayout, which streams the
# GDS from this file, ends the whole path at the stub, and the last few
# nanometres of metal are missing from the GDS (sign-off's gds/wires check,
# five shapes on cluster-eco-3). A stub inside the extension of the segment
# before it adds no metal, so it is dropped, when it ends its path.
EXTENSION = 9
STUB = re.compile(r"\( (\d+) \* \)\s+\( (\d+) \* 0 \)(?=\s*(?:;|NEW\b))"
                  r"|\( \* (\d+) \)\s+\( \* (\d+) 0 \)(?=\s*(?:;|NEW\b))")


def drop(match):
    if match.group(1) is not None:
        end, stub = int(match.group(1)), int(match.group(2))
        kept = f"( {end} * )"
    else:
        end, stub = int(match.group(3)), int(match.group(4))
        kept = f"( * {end} )"
    if abs(stub - end) > EXTENSION:
        return match.group(0)
    drop.count += 1
    return kept


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: def_wire_stubs.py DEF")
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()
    drop.count = 0
    text = STUB.sub(drop, text)
    with open(path, "w") as output:
        output.write(text)
    print(f"def_wire_stubs: {drop.count} wire end stubs dropped from {path}")


if __name__ == "__main__":
    main()
