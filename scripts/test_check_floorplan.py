import functools
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
GOOD = {"riu_slice": ("slice.def", "slice.mk"), "riu": ("top.def", "top.mk")}


@functools.lru_cache(maxsize=None)
def run(level, definition, config, lefs=("cells.lef",)):
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(CASES / definition),
               "--config", str(CASES / config), "--rtl", str(CASES / "rtl"), "--set", f"CASES={CASES}"]
    for lef in lefs:
        command += ["--lef", str(CASES / lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^(PASS|FAIL) ([^:]+):", line)
        if found:
            items[found.group(2)] = found.group(1)
    return result.returncode, result.stdout, items


# BAD INPUTS
# Each row: level, item that must fail, DEF, settings, and LEF files when not only the cells
ROWS = [
    ("riu_slice", "settings die area", "slice.def", "slice_die.mk"),
    ("riu_slice", "LEF masters", "slice_unknown_master.def", "slice.mk"),
    ("riu_slice", "utilization", "slice_utilization.def", "slice.mk"),
    ("riu_slice", "pin sides", "slice_pin_side.def", "slice.mk"),
    ("riu_slice", "macro orientation", "slice_orientation.def", "slice.mk"),
    ("riu_slice", "routing layers", "slice.def", "slice_layers.mk"),
    ("riu_slice", "pin layers", "slice_pin_layer.def", "slice.mk"),
    ("riu_slice", "scan flops", "slice_plain_flop.def", "slice.mk"),
    ("riu_slice", "scan enable", "slice_scan_enable.def", "slice.mk"),
    ("riu_slice", "scan enable", "slice_scan_enable_inverted.def", "slice.mk"),
    ("riu_slice", "SCANCHAINS section", "slice_scanchains.def", "slice.mk"),
    ("riu_slice", "chains", "slice_unstitched.def", "slice.mk"),
    ("riu_slice", "chain scan_in[0]", "slice_swapped_ends.def", "slice.mk"),
    ("riu_slice", "chain scan_in[1]", "slice_open_chain.def", "slice.mk"),
    ("riu_slice", "chain coverage", "slice_off_chain.def", "slice.mk"),
    ("riu_slice", "chain clock domains", "slice_mixed_chain.def", "slice.mk"),
    ("riu", "settings die area", "top_outline.def", "top.mk"),
    ("riu", "outline", "top_outline.def", "top.mk"),
    ("riu", "slice row", "top_slice_row.def", "top.mk"),
    ("riu", "slice channels", "top_channel.def", "top.mk"),
    ("riu", "macro orientation", "top_orientation.def", "top.mk"),
    ("riu", "sensor position", "top_sensor_position.def", "top.mk"),
    ("riu", "sensor position", "top_sensor_placed.def", "top.mk"),
    ("riu", "sensor placement keep-out", "top_keepout_blockage.def", "top.mk"),
    ("riu", "sensor cell keep-out", "top_keepout_cell.def", "top.mk"),
    ("riu", "sensor routing blockage", "top_sensor_routing.def", "top.mk"),
    ("riu", "pins west", "top_pin_sides.def", "top.mk"),
    ("riu", "pins notch west face", "top_pin_sides.def", "top.mk"),
    ("riu", "pins notch south face", "top_pin_sides.def", "top.mk"),
    ("riu", "pins south", "top_pin_sides.def", "top.mk"),
    ("riu", "pins hub west face", "top_hub_face.def", "top.mk"),
    ("riu", "throttle by the notch corner", "top_throttle_far.def", "top.mk"),
    ("riu", "pins without a planned side", "top_unplanned_pin.def", "top.mk"),
    ("riu", "routing layers", "top.def", "top_layers.mk"),
    ("riu", "pin layers", "top_pin_layer.def", "top.mk"),
    ("riu", "scan flops", "top_plain_flop.def", "top.mk"),
    ("riu", "chain clock domains", "top_mixed_chain.def", "top.mk"),
    ("riu", "synchronizer stages on chains", "top_sync_order.def", "top.mk"),
    ("riu", "chain coverage", "top_reset_stage.def", "top.mk"),
    ("riu", "chains", "top_unstitched.def", "top.mk"),
    ("riu", "slice abstract layers", "top.def", "top.mk", ("cells.lef", "slice_m7.lef")),
]
BAD = [row if len(row) == 5 else row + (("cells.lef",),) for row in ROWS]


@pytest.mark.parametrize("level", sorted(GOOD))
def test_good_input_passes(level):
    code, output, items = run(level, *GOOD[level])
    assert code == 0, output
    assert items and all(status == "PASS" for status in items.values()), output
    assert output.splitlines()[-1] == f"{len(items)} passed, 0 failed"


@pytest.mark.parametrize("level, item, definition, config, lefs", BAD)
def test_bad_input_fails(level, item, definition, config, lefs):
    _, good_output, good_items = run(level, *GOOD[level])
    code, output, items = run(level, definition, config, lefs)
    if item != "chains":
        assert good_items.get(item) == "PASS", good_output
    assert items.get(item) == "FAIL", output
    assert code == 1
    failed = sum(1 for status in items.values() if status == "FAIL")
    assert re.search(rf"^\d+ passed, {failed} failed$", output, re.M), output


def test_every_item_has_a_bad_input():
    tried = {row[1] for row in BAD}
    for level in GOOD:
        _, _, items = run(level, *GOOD[level])
        missing = [item for item in items if item not in tried]
        assert not missing, f"{level}: {missing}"


def test_top_pin_sides_follow_the_notch():
    _, output, _ = run("riu", "top_pin_sides.def", "top.mk")
    assert "FAIL pins west: sampler link, clock, reset and test: 1 of 10 pins elsewhere: smp_valid" in output
    assert "FAIL pins south: local edges and unique list: 1 of 2 pins elsewhere: edge_valid" in output
    assert "FAIL pins notch west face: AHB-Lite and fabric clock: 1 of 4 pins elsewhere: hclk" in output
    assert "FAIL pins notch south face: throttle: 1 of 1 pin elsewhere: throttle" in output


def test_wrong_level_fails():
    code, output, items = run("riu", "slice.def", "top.mk")
    assert code == 1 and items.get("DEF") == "FAIL", output


def test_unreadable_settings_fail():
    code, output, items = run("riu_slice", "slice.def", "missing.mk")
    assert code == 1 and items.get("settings") == "FAIL", output


def test_missing_def_fails():
    code, output, items = run("riu_slice", "missing.def", "slice.mk")
    assert code == 1 and items.get("DEF") == "FAIL", output


def test_scan_enable_through_an_inverter_pair_passes():
    code, output, items = run("riu_slice", "slice_scan_enable_pair.def", "slice.mk")
    assert items.get("scan enable") == "PASS", output
