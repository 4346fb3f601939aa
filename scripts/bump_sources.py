import re
import sys

# bumps of each supply on a square grid, um
PITCH = 40.0
PAD = 16.0
LAYER = "M9"


def straps(text, net, units):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    start = special.index(f"- {net} ")
    body = special[start:special.index(";", start)]
    found = []
    for width, x1, y1, x2, y2 in re.findall(
            rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            sys.exit(f"bump_sources: {net} strap on {LAYER} is not vertical")
        found.append((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    if not found:
        sys.exit(f"bump_sources: no {LAYER} strap on {net}")
    return sorted(found)


# A pad meets the strap below it along its whole length, so each bump is
# given as four points spread over that length on the strap's centre line.
def points(rails, x_offset, y_offset, height):
    result = []
    columns = [rail for rail in rails if rail[0] >= x_offset]
    column_pitch = int(round(PITCH / (rails[1][0] - rails[0][0])))
    for x, bottom, top in columns[::column_pitch]:
        y = y_offset
        while y < height:
            for step in (-0.375, -0.125, 0.125, 0.375):
                spot = y + step * PAD
                if bottom <= spot <= top:
                    result.append((x, spot))
            y += PITCH
    return result


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    vdd = straps(text, "VDD", units)
    vss = straps(text, "VSS", units)
    # The VSS grid is offset from the VDD grid by half a pitch both ways.
    layout = {
        "VDD": points(vdd, vdd[0][0], PITCH / 2, die[3]),
        "VSS": points(vss, vss[0][0] + PITCH / 2, PITCH, die[3]),
    }
    for net, spots in layout.items():
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in spots)
        print(f"sources.{net} = [{entries}]")


main()
