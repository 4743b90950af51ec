import argparse
import re

# BUMPS
# 16 um pads, VDD and VSS alternating, each rail on a 50 um pitch; the VSS pads sit half a pitch
# off the VDD pads in both directions, and each pad lies over four M9 straps of its net. The pad
# joins each strap along its whole length, so each strap gets a feed point every 3.5 um.
PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
STRAP_OFFSETS = (-6.0, -2.0, 2.0, 6.0)  # strap centres from the pad centre
POINT_OFFSETS = (-7.0, -3.5, 0.0, 3.5, 7.0)


def outline(geometry_tcl):
    text = open(geometry_tcl).read()
    die = [float(value) for value in re.search(r"\bdie \{([^}]*)\}", text).group(1).split()]
    width, height = max(die[0::2]), max(die[1::2])
    notch_x, notch_y = [float(value) for value in re.search(r"\bnotch \{([^}]*)\}", text).group(1).split()]
    return width, height, notch_x, notch_y


# A pad that would overhang the outline or the notch is left out
def inside(x, y, width, height, notch_x, notch_y):
    half = PAD / 2
    if x - half < 0 or y - half < 0 or x + half > width or y + half > height:
        return False
    return x + half <= notch_x or y + half <= notch_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    args = parser.parse_args()
    width, height, notch_x, notch_y = outline(args.geometry)

    for net, (first_x, first_y) in FIRST.items():
        points = []
        x = first_x
        while x < width:
            y = first_y
            while y < height:
                if inside(x, y, width, height, notch_x, notch_y):
                    for strap in STRAP_OFFSETS:
                        for offset in POINT_OFFSETS:
                            points.append(f'["M9", {x + strap:g}, {y + offset:g}]')
                y += PITCH
            x += PITCH
        if net == "VDD":
            print("# Feed points of the tile's bumps on the M9 straps, written by flow/riu/bumps.py from the")
            print("# top's outline: make bumps-top")
            print("[power]")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
