import argparse
import math
import pathlib
import re

# The L-shaped outline follows from the slice row: four slices with channels of at most 12 um
# set the width, the 3:2 box sets the height, and the notch leaves the south leg as tall as a
# slice and the spine. Writes the outline for the flow and a dictionary for the floorplan hooks.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

CHANNEL_MAX = 12.0  # between slices
# The slices' pins are M5 stubs on the M5 tracks (0.048 um) of their own origin; a slice pitch on
# this grid, common to the sites and the M5 tracks, keeps them on the top's tracks
SLICE_GRID = 0.432
NOTCH_WIDTH_SHARE = 0.45
NOTCH_HEIGHT_SHARE = 0.40
ASPECT = 2.0 / 3.0  # height over width
POCKET_WIDTH = 20.0
SENSOR_HALO = 4.0
SRAM_WEST_SPACE = 20.0  # ingress logic between the west edge and the first bank
SRAM_CHANNEL = 14.0  # pin channel on the west side of each further bank
SRAM_NORTH_SPACE = 2.0
# The memories' pins are M4 stubs on their west edge: a bank's origin on this grid, common to
# the rows and the M4 tracks (0.048 um), puts every pin on a track for the router
SRAM_GRID = 2.16
# The row cells' layers reach up to 0.022 um past their row's edge, and the grid's rails, straps
# and via stacks end on the rows' edge rails, up to 0.023 um past them (M5's line end). So the
# core, which holds the rows and the grid, stays one row inside the die on its horizontal edges:
# the south edge, the north edge of the hub and the notch's floor. The vertical edges need no
# margin: the rows end on a cell's own boundary there, and the horizontal straps stop at the core.
CORE_MARGIN_Y = ROW_HEIGHT


def size_of(lef, macro):
    text = pathlib.Path(lef).read_text()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"{lef}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def near(value, grid):
    return round(round(value / grid) * grid, 3)


def plan(slice_size, sensor_size, sram_size):
    slice_width, slice_height = slice_size

    # SLICE ROW
    pitch = down(slice_width + CHANNEL_MAX, SLICE_GRID)
    slices_x = [round(index * pitch, 3) for index in range(4)]
    die_width = up(slices_x[3] + slice_width, SITE_WIDTH)
    channel = round(pitch - slice_width, 3)

    # OUTLINE
    die_height = near(die_width * ASPECT, ROW_HEIGHT)
    notch_x = near(die_width * (1 - NOTCH_WIDTH_SHARE), SITE_WIDTH)
    notch_y = near(die_height * (1 - NOTCH_HEIGHT_SHARE), ROW_HEIGHT)
    slice_y = down(notch_y - slice_height, ROW_HEIGHT)
    slice_top = round(slice_y + slice_height, 3)
    die = [0, 0, die_width, 0, die_width, notch_y, notch_x, notch_y, notch_x, die_height, 0, die_height]
    bottom, notch_floor, top = CORE_MARGIN_Y, round(notch_y - CORE_MARGIN_Y, 3), round(die_height - CORE_MARGIN_Y, 3)
    core = [0, bottom, die_width, bottom, die_width, notch_floor, notch_x, notch_floor, notch_x, top, 0, top]

    # REGIONS
    spine = [0, 0, die_width, slice_y]
    hub = [0, slice_top, notch_x, die_height]
    pocket = [near(notch_x - POCKET_WIDTH, SITE_WIDTH), slice_top, notch_x, die_height]
    channels = [[round(x + slice_width, 3), slice_y, slices_x[index + 1], slice_top] for index, x in enumerate(slices_x[:3])]

    # SENSOR AT MID-SPINE
    sensor_width, sensor_height = sensor_size
    sensor_x = near(die_width / 2 - sensor_width / 2, SITE_WIDTH)
    sensor_y = near(max(SENSOR_HALO, (slice_y - sensor_height) / 2), ROW_HEIGHT)
    if sensor_y + sensor_height + SENSOR_HALO > slice_y:
        raise SystemExit(f"spine of {slice_y} um leaves no room for the sensor and its halo")
    sensor = [sensor_x, sensor_y, round(sensor_x + sensor_width, 3), round(sensor_y + sensor_height, 3)]

    # EDGE BUFFER ALONG THE HUB'S NORTH EDGE
    sram_width, sram_height = sram_size
    sram_y = down(die_height - SRAM_NORTH_SPACE - sram_height, SRAM_GRID)
    srams = []
    x = SRAM_WEST_SPACE
    for _ in range(4):
        srams.append([near(x, SITE_WIDTH), sram_y])
        x += sram_width + SRAM_CHANNEL
    if srams[-1][0] + sram_width > pocket[0]:
        raise SystemExit("edge buffer runs into the control pocket")

    return {
        "die": die,
        "core": core,
        "die_width": die_width,
        "die_height": die_height,
        "notch": [notch_x, notch_y],
        "slice_size": [slice_width, slice_height],
        "slices": [[x, slice_y] for x in slices_x],
        "channel": channel,
        "channels": channels,
        "spine": spine,
        "hub": hub,
        "pocket": pocket,
        "sensor": sensor,
        "sensor_halo": SENSOR_HALO,
        "srams": srams,
        "sram_size": [sram_width, sram_height],
    }


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return f"{value:g}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    floorplan = plan(
        size_of(args.slice_lef, "riu_slice"),
        size_of(args.sensor_lef, "riu_sensor"),
        size_of(args.sram_lef, "fakeram7_256x256"),
    )

    lines = ["set ::riu_floorplan [dict create \\"]
    lines += [f"  {key} {tcl_value(value)} \\" for key, value in floorplan.items()]
    lines += ["]", ""]
    pathlib.Path(args.tcl).write_text("\n".join(lines))

    die = " ".join(tcl_value(value) for value in floorplan["die"])
    core = " ".join(tcl_value(value) for value in floorplan["core"])
    pathlib.Path(args.mk).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


if __name__ == "__main__":
    main()
