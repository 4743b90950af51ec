import argparse
import pathlib

# Until the partition and the sensor have views of their own, the top is planned against these,
# of the planned size and pin sides. The slice's arcs assume that the top's clock tree delivers
# its registers at the slice's register arrival.

# SLICE PORTS
SLICE_PORTS = [
    ("scan_in", "input", 2),
    ("scan_out", "output", 2),
    ("scan_en", "input", 1),
    ("test_mode", "input", 1),
    ("rst_n", "input", 1),
    ("cmd_valid", "input", 1),
    ("cmd_code", "input", 2),
    ("base", "input", 12),
    ("key_valid", "input", 4),
    ("key_data", "input", 112),
    ("credit", "output", 2),
    ("clk", "input", 1),
    ("resp_valid", "output", 2),
    ("resp_id", "output", 32),
    ("ulist_pull", "input", 1),
    ("ulist_valid", "output", 1),
    ("ulist_data", "output", 112),
    ("busy", "output", 1),
    ("unique_count", "output", 11),
    ("err_table", "output", 1),
    ("err_list", "output", 1),
]

# SENSOR PORTS
SENSOR_PORTS = [
    ("clk", "input", 1),
    ("enable", "input", 1),
    ("trim", "input", 6),
    ("alarm", "output", 1),
    ("code", "output", 8),
]

# SLOW-CORNER ARCS (ps)
SLICE_ARCS = {"setup": 60.0, "hold": 20.0, "clock_to_output": 120.0, "slew": 30.0}
SENSOR_ARCS = {"setup": 150.0, "hold": 30.0, "clock_to_output": 300.0, "slew": 30.0}


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def write_lef(path, macro, width, height, ports, pin_layer, pin_pitch, supply_layer, supply, obstructed):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {macro} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # SIGNAL PINS ON THE SOUTH EDGE
    names = list(bits(ports))
    span = len(names) * pin_pitch
    start = snap((width - span) / 2, 0.048) + 0.012
    depth = 0.384
    for index, (name, direction) in enumerate(names):
        x = start + index * pin_pitch
        use = "CLOCK" if name == "clk" else "SIGNAL"
        if pin_layer in ("M2", "M4", "M6"):
            shape = (x - 0.15, 0.012, x + 0.15, 0.036)
        else:
            shape = (x - 0.012, 0.0, x + 0.012, depth)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {pin_layer} ;",
            "        RECT %.3f %.3f %.3f %.3f ;" % shape,
            "    END",
            f"  END {name}",
        ]

    # SUPPLY PINS
    for net, use, shapes in supply:
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {supply_layer} ;"]
        lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in shapes]
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTIONS
    lines.append("  OBS")
    for layer, boxes in obstructed:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in boxes]
    lines += ["  END", f"END {macro}", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, library, cell, ports, arcs, area):
    setup = arcs["setup"]
    hold = arcs["hold"]
    delay = arcs["clock_to_output"]
    slew = arcs["slew"]
    lines = [
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1,ff);",
        "  nom_process : 1;",
        "  nom_temperature : 100;",
        "  nom_voltage : 0.63;",
        "  operating_conditions (PVT_0P63V_100C) {",
        "    process : 1;",
        "    temperature : 100;",
        "    voltage : 0.63;",
        "  }",
        "  default_operating_conditions : PVT_0P63V_100C;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  lu_table_template (delay_2x2) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1 ("5, 200");',
        '    index_2 ("1, 100");',
        "  }",
        "  lu_table_template (check_2x2) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1 ("5, 200");',
        '    index_2 ("5, 200");',
        "  }",
    ]
    for width in sorted({width for _, _, width in ports if width > 1}):
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        f"  cell ({cell}) {{",
        f"    area : {area:.3f};",
        "    dont_use : true;",
        "    dont_touch : true;",
    ]

    def table(kind, template, value):
        return [
            f"        {kind} ({template}) {{",
            '          index_1 ("5, 200");',
            '          index_2 ("1, 100")' + ";" if template == "delay_2x2" else '          index_2 ("5, 200");',
            f'          values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}");',
            "        }",
        ]

    for name, direction, width in ports:
        if width == 1:
            lines += [f"    pin ({name}) {{", f"      direction : {direction};"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width};", f"      direction : {direction};"]
        if name == "clk":
            lines += ["      clock : true;", "      capacitance : 2.0;", "    }"]
            continue
        if direction == "input":
            lines += ["      capacitance : 1.0;"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                lines += ["      timing () {", '        related_pin : "clk";', f"        timing_type : {kind};"]
                lines += table("rise_constraint", "check_2x2", value)
                lines += table("fall_constraint", "check_2x2", value)
                lines += ["      }"]
        else:
            lines += ["      max_capacitance : 100.0;"]
            lines += ["      timing () {", '        related_pin : "clk";', "        timing_type : rising_edge;"]
            lines += table("cell_rise", "delay_2x2", delay)
            lines += table("cell_fall", "delay_2x2", delay)
            lines += table("rise_transition", "delay_2x2", slew)
            lines += table("fall_transition", "delay_2x2", slew)
            lines += ["      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-width", type=float, default=120.96)
    parser.add_argument("--slice-height", type=float, default=178.2)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # SLICE
    width = snap(args.slice_width, 0.054)
    height = snap(args.slice_height, 0.27)
    straps = []
    pitch = 5.4
    y = 2.7
    while y + 3.0 < height:
        straps.append(y)
        y += pitch
    supply = [
        ("VDD", "POWER", [(0.0, y0 - 0.144, width, y0 + 0.144) for y0 in straps]),
        ("VSS", "GROUND", [(0.0, y0 + 2.7 - 0.144, width, y0 + 2.7 + 0.144) for y0 in straps]),
    ]
    edges = sorted([0.0, height] + [y0 + offset for y0 in straps for offset in (-0.144 - 0.1, 0.144 + 0.1, 2.7 - 0.144 - 0.1, 2.7 + 0.144 + 0.1)])
    gaps = [(0.0, edges[i], width, edges[i + 1]) for i in range(0, len(edges) - 1, 2) if edges[i + 1] > edges[i]]
    obstructed = [(layer, [(0.0, 0.0, width, height)]) for layer in ("M1", "M2", "M3", "M4")]
    obstructed += [("M5", [(0.0, 0.6, width, height)]), ("M6", gaps)]
    write_lef(out / "riu_slice.lef", "riu_slice", width, height, SLICE_PORTS, "M5", 0.24, "M6", supply, obstructed)
    write_liberty(out / "riu_slice_ss.lib", "riu_slice_ss", "riu_slice", SLICE_PORTS, SLICE_ARCS, width * height)

    # SENSOR
    width = 20.0
    height = 16.0
    supply = [
        ("VDD", "POWER", [(x0, 2.0, x0 + 0.72, height - 1.0) for x0 in (3.0, 11.0)]),
        ("VSS", "GROUND", [(x0, 2.0, x0 + 0.72, height - 1.0) for x0 in (7.0, 15.0)]),
    ]
    obstructed = [(layer, [(0.0, 0.6, width, height)]) for layer in ("M1", "M2", "M3", "M4")]
    write_lef(out / "riu_sensor.lef", "riu_sensor", width, height, SENSOR_PORTS, "M4", 0.96, "M5", supply, obstructed)
    write_liberty(out / "riu_sensor_ss.lib", "riu_sensor_ss", "riu_sensor", SENSOR_PORTS, SENSOR_ARCS, width * height)


if __name__ == "__main__":
    main()
