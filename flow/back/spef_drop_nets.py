"""Copy a SPEF without the parasitics of some nets.

The cell ECO (top_eco_cells.tcl) times its database between its edits and its route with the
parasitics of the last extraction. A net whose pins the edits changed keeps, in that SPEF, nodes
on pins that have left it, so its section is dropped here and the timer takes the net without
wire. Usage: spef_drop_nets.py --spef IN --nets FILE --out OUT, FILE naming one net a line as
the database names it. Fails when a named net has no section in the SPEF.
"""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and words and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = unescape(words[1])
            elif words and words[0].startswith("*") and not words[0][1:].isdigit():
                in_map = False
            if words[:1] == ["*D_NET"]:
                net = names.get(words[1], unescape(words[1]))
                skipping = net in wanted
                if skipping:
                    dropped.add(net)
            if not skipping:
                out.write(line)
            elif words[:1] == ["*END"]:
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit("no parasitics in %s for: %s" % (args.spef, " ".join(sorted(missing))))
    print("spef: %d nets without parasitics" % len(dropped))


if __name__ == "__main__":
    main()
