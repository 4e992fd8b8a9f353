#!/usr/bin/env python3
"""Write the routed wires of a DEF's nets as a DEF of their own.

Usage: nets_def.py IN.def OUT.def [LAYER=WIDTH ...]

The output holds the header up to UNITS and one entry for each net that has
routing: its name, its non-default rule if it has one, and its wires. Pins,
USE and the other attributes are left out, so that the file can be read with
read_def -floorplan_initialize over a database whose wires were removed. Any
line of the NETS section that this reading does not expect stops the script.

Each LAYER=WIDTH gives a layer's default width in database units. Where a
net's rule (NONDEFAULTRULES of IN.def) is wider on a layer, each of the net's
wire segments there also gets a RECT of the rule's width over its length and
end extensions, so that the wide metal is a shape of its own when read back.
"""
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIP_ONE = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "XTALK", "FREQUENCY"}


def read_rules(lines):
    """Rule name to {layer: width} from the NONDEFAULTRULES section."""
    rules = {}
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            current = rules.setdefault(words[1], {})
            words = words[2:]
        while "LAYER" in words:
            at = words.index("LAYER")
            if current is None or words[at + 2] != "WIDTH":
                raise ValueError(f"unexpected rule line: {line.strip()}")
            current[words[at + 1]] = int(words[at + 3])
            words = words[at + 4:]
    return rules


def point(tokens, at, last):
    """A DEF point ( x y [ext] ) at tokens[at]; '*' repeats the last point's value."""
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y), ext, close + 1


def wide_rects(wires, widths):
    """RECT entries for the two-point segments of WIRES on layers in WIDTHS."""
    rects = []
    for part in " ".join(wires).split(" NEW "):
        tokens = part.split()
        if tokens[0] in ROUTING:
            tokens = tokens[1:]
        layer = tokens[0]
        if layer not in widths or tokens[1] != "(":
            continue
        first, ext0, at = point(tokens, 1, (0, 0))
        if at >= len(tokens) or tokens[at] != "(":
            continue
        second, ext1, at = point(tokens, at, first)
        if at != len(tokens):
            continue
        half = widths[layer] // 2
        ext0 = half if ext0 is None else ext0
        ext1 = half if ext1 is None else ext1
        low, high = sorted([(first, ext0), (second, ext1)])
        (x0, y0), e0 = low
        (x1, y1), e1 = high
        if y0 == y1:
            box = (-e0, -half, x1 - x0 + e1, half)
        elif x0 == x1:
            box = (-half, -e0, half, y1 - y0 + e1)
        else:
            raise ValueError(f"a segment neither across nor along: {part}")
        rects.append(f"NEW {layer} ( {x0} {y0} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )")
    return rects


def net_entry(text, rules=None, defaults=None):
    tokens = text.split()
    if not tokens or tokens[0] != "-":
        raise ValueError(f"net entry without '-': {text[:80]}")
    name = tokens[1]
    rule = None
    wires = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            index = close + 1
        elif token == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTING:
                wires = tokens[index + 1:]
                break
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in SKIP_ONE:
                index += 3
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise ValueError(f"net {name}: unexpected attribute '+ {keyword}'")
        else:
            raise ValueError(f"net {name}: unexpected token '{token}'")
    if wires is None:
        return None
    words = ["-", name]
    if rule:
        words += ["+", "NONDEFAULTRULE", rule]
    words.append("+")
    line = " ".join(words + wires).replace(" NEW ", "\nNEW ")
    if rule and rules is not None:
        if rule not in rules:
            raise ValueError(f"net {name}: rule {rule} is not in NONDEFAULTRULES")
        widths = {layer: width for layer, width in rules[rule].items()
                  if layer in defaults and width > defaults[layer]}
        for rect in wide_rects(wires, widths):
            line += "\n" + rect
    return line + " ;"


def main():
    source, target = sys.argv[1], sys.argv[2]
    defaults = {}
    for item in sys.argv[3:]:
        layer, width = item.split("=")
        defaults[layer] = int(width)
    rule_lines = []
    header = []
    entries = []
    state = "header"
    current = []
    rules = None
    with open(source) as stream:
        for line in stream:
            if state == "header":
                if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
                    header.append(line.rstrip("\n"))
                elif line.startswith("NONDEFAULTRULES "):
                    state = "rules"
                elif line.startswith("NETS "):
                    state = "nets"
            elif state == "rules":
                if line.startswith("END NONDEFAULTRULES"):
                    state = "header"
                else:
                    rule_lines.append(line)
            elif state == "nets":
                if rules is None:
                    rules = read_rules(rule_lines)
                if line.startswith("END NETS"):
                    state = "done"
                    break
                current.append(line.strip())
                if line.rstrip().endswith(";"):
                    entry = net_entry(" ".join(current)[:-1], rules, defaults)
                    current = []
                    if entry:
                        entries.append(entry)
    if state != "done" or current:
        raise SystemExit(f"nets_def: {source}: no complete NETS section")
    if len(header) != 5:
        raise SystemExit(f"nets_def: {source}: header has {len(header)} of 5 lines")
    with open(target, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"NETS {len(entries)} ;\n")
        for entry in entries:
            out.write(entry + "\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"nets_def: {len(entries)} routed nets written to {target}")


if __name__ == "__main__":
    main()
