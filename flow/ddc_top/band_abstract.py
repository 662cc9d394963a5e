#!/usr/bin/env python3
# ===========================================================================
# band_abstract.py : placeholder band LEF and Liberty for the top
# ===========================================================================

import argparse
import pathlib

# ---------------------------------------------------------------------------
# Band ports, west to east along the south edge
# ---------------------------------------------------------------------------

PORTS = [
    ("scan_in", "input", 2),
    ("scan_out", "output", 2),
    ("test_mode", "input", 1),
    ("scan_en", "input", 1),
    ("rst_n", "input", 1),
    ("sync", "input", 1),
    ("strobe", "input", 1),
    ("run", "input", 1),
    ("bus_we", "input", 1),
    ("bus_re", "input", 1),
    ("bus_addr", "input", 6),
    ("bus_wdata", "input", 32),
    ("bus_rdata", "output", 32),
    ("clk_fs", "input", 1),
    ("smp_data0", "input", 8),
    ("smp_data1", "input", 8),
    ("smp_ovr", "input", 1),
    ("out_iq", "output", 4),
    ("out_valid", "output", 1),
    ("coef_data", "input", 128),
]

# Stand-in figures (ps, fF) at SS until the band's own views exist. The
# other corners scale them and take the kit's corner conditions.
CORNERS = {
    "SS": (1.00, 0.63, 100.0),
    "TT": (0.75, 0.70, 25.0),
    "FF": (0.60, 0.77, 0.0),
}
SETUP_PS = 100.0
HOLD_PS = 0.0
CLOCK_TO_OUT_PS = 350.0
OUT_SLEW_PS = 30.0
PIN_CAP_FF = 0.6

# Scan and test pins have no arcs in a view made with scan_en held at 0
UNTIMED = ("scan_in", "scan_out", "test_mode", "scan_en")

PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
M5_PITCH = 0.048
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH = 0.544
SUPPLY_PITCH = 10.80


def pin_names():
    names = []
    for name, direction, width in PORTS:
        if width == 1:
            names.append((name, direction))
        else:
            names.extend((f"{name}[{bit}]", direction) for bit in range(width))
    return names


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def write_lef(path, width, height):
    pins = pin_names()
    margin = 2.0
    step = (width - 2 * margin) / (len(pins) - 1)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO ddc_band",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN ddc_band 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (name, direction) in enumerate(pins):
        centre = snap(margin + index * step, M5_PITCH) + 0.012
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {centre - PIN_WIDTH / 2:.3f} 0.000 {centre + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for supply, use, offset in (("VDD", "POWER", 2.70), ("VSS", "GROUND", 2.70 + SUPPLY_PITCH / 2)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        lines.append(f"      LAYER {SUPPLY_LAYER} ;")
        y = offset
        while y + SUPPLY_WIDTH < height - 1.0:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += SUPPLY_PITCH
        lines += ["    END", f"  END {supply}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    # Upper layers stay open along the pin edge for pin access
    for layer in ("M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {PIN_DEPTH + 0.4:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END ddc_band", "", "END LIBRARY", ""]
    pathlib.Path(path).write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def scalar(group, value):
    return [f"    {group} (scalar) {{ values (\"{value:.1f}\"); }}"]


def write_lib(path, width, height, corner):
    scale, voltage, temperature = CORNERS[corner]
    lines = [
        "library (ddc_band) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        '  pulling_resistance_unit : "1kohm";',
        "  nom_process : 1;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
    ]
    for bus_width in sorted({width for _, _, width in PORTS if width > 1}):
        lines += [
            f"  type (bus{bus_width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {bus_width};",
            f"    bit_from : {bus_width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        "  cell (ddc_band) {",
        f"    area : {width * height:.3f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
    ]
    for name, direction, bus_width in PORTS:
        indent = "    "
        if bus_width > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{bus_width};", f"      direction : {direction};"]
            indent = "      "
        pin_name = name if bus_width == 1 else f"{name}[{bus_width - 1}:0]"
        body = [f"pin ({pin_name}) {{", f"  direction : {direction};"]
        if name == "clk_fs":
            body += ["  clock : true;", f"  capacitance : {PIN_CAP_FF};"]
        elif name in UNTIMED:
            body += [f"  capacitance : {PIN_CAP_FF};"] if direction == "input" else []
        elif direction == "input":
            body += [f"  capacitance : {PIN_CAP_FF};"]
            for kind, value in (("setup_rising", SETUP_PS * scale), ("hold_rising", HOLD_PS)):
                body += ["  timing () {", '    related_pin : "clk_fs";', f"    timing_type : {kind};"]
                body += scalar("rise_constraint", value) + scalar("fall_constraint", value)
                body += ["  }"]
        else:
            body += ["  timing () {", '    related_pin : "clk_fs";', "    timing_type : rising_edge;"]
            body += scalar("cell_rise", CLOCK_TO_OUT_PS * scale) + scalar("cell_fall", CLOCK_TO_OUT_PS * scale)
            body += scalar("rise_transition", OUT_SLEW_PS * scale) + scalar("fall_transition", OUT_SLEW_PS * scale)
            body += ["  }"]
        body += ["}"]
        lines += [indent + line for line in body]
        if bus_width > 1:
            lines += ["    }"]
    lines += ["  }", "}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=114.48)
    parser.add_argument("--height", type=float, default=57.24)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib_prefix", required=True)
    args = parser.parse_args()
    write_lef(args.lef, args.width, args.height)
    for corner in CORNERS:
        write_lib(f"{args.lib_prefix}_{corner}.lib", args.width, args.height, corner)


if __name__ == "__main__":
    main()
