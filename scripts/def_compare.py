"""Compare two DEF files of one design, apart from the names of tap and end cells.

The tapcell command numbers the cells it inserts across a session, so the same floorplan can name
them differently. Each is named by its place here, and rows, components and the pins of the
supply nets are sorted before the files are compared line by line.

usage: def_compare.py A.def B.def
"""
import re
import sys


def normalized(path):
    lines = open(path).read().split("\n")
    taps = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) TAPCELL_\S+ \+ SOURCE \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            taps[found.group(1)] = "TAP@%s,%s" % (found.group(2), found.group(3))

    def rename(line):
        return " ".join(taps.get(token, token) for token in line.split(" "))

    head, rows, body, components, pins = [], [], [], [], []
    section = None
    for line in lines:
        if line.startswith("ROW "):
            rows.append(line)
        elif line.startswith("COMPONENTS"):
            section = "components"
            body.append(line)
        elif line.startswith("END COMPONENTS"):
            body.extend(sorted(rename(entry) for entry in components))
            body.append(line)
            section = None
        elif section == "components":
            components.append(line)
        elif line.startswith("SPECIALNETS"):
            section = "special"
            body.append(line)
        elif section == "special":
            pins.extend(rename(pin) for pin in re.findall(r"\( \S+ \S+ \)", line))
            rest = re.sub(r"\( \S+ \S+ \)", "", line).strip()
            if rest and not re.fullmatch(r"- \S+", rest):
                body.extend(sorted(pins))
                pins = []
            if rest:
                body.append(rest)
            if line.startswith("END SPECIALNETS"):
                section = None
        elif not rows and not body:
            head.append(line)
        else:
            body.append(rename(line))
    return head + sorted(rows) + body, len(taps)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    first, first_taps = normalized(sys.argv[1])
    second, second_taps = normalized(sys.argv[2])
    if first_taps == 0 or second_taps == 0:
        print("FAIL def_compare: no tap cells found, so the files are not DEF of this design")
        sys.exit(1)
    differences = [(number, a, b) for number, (a, b) in enumerate(zip(first, second), 1) if a != b]
    if len(first) != len(second):
        differences.append((min(len(first), len(second)) + 1, "%d lines" % len(first), "%d lines" % len(second)))
    for number, a, b in differences[:10]:
        print("line %d:\n  %s\n  %s" % (number, a.strip(), b.strip()))
    if differences:
        print("FAIL def_compare: %d of %d lines differ" % (len(differences), len(first)))
        sys.exit(1)
    print("def_compare: equal, %d lines, %d tap and end cells named by place" % (len(first), first_taps))


if __name__ == "__main__":
    main()
