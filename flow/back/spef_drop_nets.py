"""Copy a SPEF without the parasitics of some nets, or with a net's parasitics moved to another.

The cell ECO (top_eco_cells.tcl) times its database between its edits and its route with the
parasitics of the last extraction. A net whose pins the edits changed keeps, in that SPEF, nodes
on pins that have left it, so its section is dropped here and the timer takes the net without
wire. A buffer put next to a net's driver takes over the net's loads and wire: --move OLD NEW
OLD_PIN NEW_PIN writes OLD's section again as NEW's, driven from NEW_PIN where OLD_PIN drove it.

Usage: spef_drop_nets.py --spef IN --nets FILE --out OUT [--move OLD NEW OLD_PIN NEW_PIN ...],
FILE naming one net a line as the database names it, pins as instance:pin. Fails when a named
net has no section in the SPEF, or a moved net's driver pin is not in its section.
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
    parser.add_argument("--move", nargs=4, action="append", default=[],
                        metavar=("OLD", "NEW", "OLD_PIN", "NEW_PIN"))
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    moves = {unescape(old): (new, unescape(old_pin), new_pin) for old, new, old_pin, new_pin in args.move}
    names = {}
    dropped = set()
    kept = {}
    current = None
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = unescape(words[1])
            elif words and words[0].startswith("*") and not words[0][1:].isdigit():
                in_map = False
            if words[:1] == ["*D_NET"]:
                net = names.get(words[1], unescape(words[1]))
                skipping = net in wanted
                if skipping:
                    dropped.add(net)
                current = net if net in moves else None
                if current:
                    kept[current] = (words[1], [])
            if current:
                kept[current][1].append(line)
            if not skipping:
                out.write(line)
            if words[:1] == ["*END"]:
                skipping = False
                current = None

        # moved sections, with the net's and the driver's references renamed
        references = {name: key for key, name in names.items()}
        for old, (new, old_pin, new_pin) in moves.items():
            if old not in kept:
                sys.exit("no parasitics in %s for moved net %s" % (args.spef, old))
            net_ref, lines = kept[old]
            instance, pin = old_pin.rsplit(":", 1)
            pin_ref = "%s:%s" % (references.get(instance, instance), pin)
            text = "".join(lines)
            if pin_ref not in text.split():
                sys.exit("the driver pin %s is not in the section of %s" % (old_pin, old))
            renamed = []
            for line in lines:
                words = line.split()
                out_words = []
                for word in words:
                    if word == pin_ref:
                        word = new_pin
                    elif word == net_ref:
                        word = new
                    elif word.startswith(net_ref + ":"):
                        word = new + word[len(net_ref):]
                    out_words.append(word)
                renamed.append(" ".join(out_words) + "\n")
            out.write("\n")
            out.writelines(renamed)
    missing = wanted - dropped
    if missing:
        sys.exit("no parasitics in %s for: %s" % (args.spef, " ".join(sorted(missing))))
    print("spef: %d nets without parasitics, %d moved" % (len(dropped), len(moves)))


if __name__ == "__main__":
    main()
