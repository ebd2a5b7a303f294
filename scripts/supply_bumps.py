#!/usr/bin/env python3
"""Supply bump points of the top for signoff/read_planner.toml, printed as its [power] sources."""

# Bumps: 16 um pads on a 40 um grid, ten across and five up, VDD where column and row add to an even number
PAD = 16.0
COLUMNS = [25.7 + 40.0 * column for column in range(10)]
ROWS = [19.36 + 40.0 * row for row in range(5)]

# M9 straps as flow/read_planner/pdn.tcl draws them: a VSS and VDD pair on each pitch
PITCH = 5.0
OFFSET = 2.5
WIDTH = 2.0
SPACING = 0.4
DIE_WIDTH = 404.352
STRAP_LEFT = {"VSS": OFFSET - WIDTH / 2, "VDD": OFFSET + WIDTH / 2 + SPACING}

# Points along each strap under a pad
ALONG = [-6.0, 0.0, 6.0]


def strap_centers(net):
    """Centers of the net's M9 straps across the die."""
    centers = []
    left = STRAP_LEFT[net]
    while left + WIDTH <= DIE_WIDTH:
        centers.append(round(left + WIDTH / 2, 3))
        left += PITCH
    return centers


def points(net):
    """Points on every strap of the net that lies wholly under one of its pads."""
    found = []
    for column, x in enumerate(COLUMNS):
        for row, y in enumerate(ROWS):
            if ((column + row) % 2 == 0) != (net == "VDD"):
                continue
            for center in strap_centers(net):
                if center - WIDTH / 2 >= x - PAD / 2 and center + WIDTH / 2 <= x + PAD / 2:
                    found.extend((center, round(y + step, 2)) for step in ALONG)
    return found


def main():
    print("[power]")
    for net in ("VDD", "VSS"):
        found = points(net)
        print(f"sources.{net} = [")
        for start in range(0, len(found), 3):
            print("  " + " ".join(f'["M9", {x}, {y}],' for x, y in found[start:start + 3]))
        print("]")


if __name__ == "__main__":
    main()
