# Abstract LEF and Liberty of fbc_lane at its planned outline, used until the lane flow writes its views.
import os
import sys

WIDTH = 86.0
HEIGHT = 73.0
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_STEP = 3
PIN_LENGTH = 0.192
STRAP_PITCH = 5.4
STRAP_WIDTH = 0.288
STRAP_START = 1.35

# ports of the lane, in their order along the bus edge
outputs = [f"out_data[{bit}]" for bit in range(256)]
outputs += ["out_valid", "out_last"] + [f"out_size[{bit}]" for bit in range(11)]
outputs += ["out_raw", "out_user"]
middle_inputs = ["out_ready", "clk", "rst_n", "cfg_force_raw", "cfg_literal_only", "scan_en"]
middle_inputs += [f"scan_in[{bit}]" for bit in range(20)]
middle_outputs = [f"scan_out[{bit}]" for bit in range(20)] + ["in_ready"]
inputs = ["in_valid", "in_last", "in_user"] + [f"in_data[{bit}]" for bit in range(256)]

pins = [(name, "OUTPUT") for name in outputs]
pins += [(name, "INPUT") for name in middle_inputs]
pins += [(name, "OUTPUT") for name in middle_outputs]
pins += [(name, "INPUT") for name in inputs]


def lef_text():
    span = (len(pins) - 1) * PIN_STEP * M5_PITCH
    first_track = round((WIDTH - span) / 2 / M5_PITCH)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO fbc_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # signal pins on M5 tracks along the south edge
    for index, (name, direction) in enumerate(pins):
        centre = M5_OFFSET + (first_track + index * PIN_STEP) * M5_PITCH
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {centre - 0.012:.3f} 0.000 {centre + 0.012:.3f} {PIN_LENGTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # M6 supply straps, VDD and VSS interleaved half a pitch apart
    straps = {"VDD": [], "VSS": []}
    y = STRAP_START
    while y + STRAP_PITCH / 2 + STRAP_WIDTH < HEIGHT - 0.5:
        straps["VDD"].append(y)
        straps["VSS"].append(y + STRAP_PITCH / 2)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {low:.3f} {WIDTH:.3f} {low + STRAP_WIDTH:.3f} ;" for low in straps[net]]
        lines += ["    END", f"  END {net}"]

    # obstructions: everything up to M6, leaving the pin ends and the straps open
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_LENGTH + 0.2:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    edges = sorted(straps["VDD"] + straps["VSS"])
    low = 0.0
    for strap in edges:
        lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {strap - 0.064:.3f} ;")
        low = strap + STRAP_WIDTH + 0.064
    lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END fbc_lane", "", "END LIBRARY", ""]
    return "\n".join(lines)


# Placeholder arcs: inputs end on flops near the edge, outputs come from flops
def pin_timing(name, direction):
    setup_ns = 0.10
    clock_to_output_ns = 0.12
    if name == "clk":
        return ["      clock : true ;", "      capacitance : 0.002 ;"]
    if direction == "INPUT":
        lines = ["      capacitance : 0.001 ;"]
        for kind, value in (("setup_rising", setup_ns), ("hold_rising", 0.0)):
            lines += [
                "      timing () {",
                '        related_pin : "clk" ;',
                f"        timing_type : {kind} ;",
                f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                f'        fall_constraint (scalar) {{ values ("{value}") ; }}',
                "      }",
            ]
        return lines
    return [
        "      max_capacitance : 0.08 ;",
        "      timing () {",
        '        related_pin : "clk" ;',
        "        timing_type : rising_edge ;",
        f'        cell_rise (scalar) {{ values ("{clock_to_output_ns}") ; }}',
        f'        cell_fall (scalar) {{ values ("{clock_to_output_ns}") ; }}',
        '        rise_transition (scalar) { values ("0.02") ; }',
        '        fall_transition (scalar) { values ("0.02") ; }',
        "      }",
    ]


def liberty_text():
    buses = {}
    for name, direction in pins:
        base = name.split("[")[0]
        buses.setdefault(base, [direction, 0])
        if "[" in name:
            buses[base][1] += 1
    lines = [
        "library (fbc_lane) {",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, pf) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1uW" ;',
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100 ;",
        "  nom_process : 1 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
    ]
    for width in sorted({width for _, width in buses.values() if width}):
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (fbc_lane) {",
        f"    area : {WIDTH * HEIGHT:.2f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
        "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
        "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }",
    ]
    for base, (direction, width) in buses.items():
        if width:
            lines += [f"    bus ({base}) {{", f"      bus_type : bus_{width} ;",
                      f"      direction : {direction.lower()} ;"]
        else:
            lines += [f"    pin ({base}) {{", f"      direction : {direction.lower()} ;"]
        lines += pin_timing(base, direction)
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "fbc_lane.lef"), "w") as lef:
        lef.write(lef_text())
    with open(os.path.join(out_dir, "fbc_lane_slow.lib"), "w") as lib:
        lib.write(liberty_text())
