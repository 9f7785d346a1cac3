#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# PORT GROUPS
# West to east along the spine edge, in data-flow order.
PIN_ORDER = [
    "full_flag", "hit_valid", "hit_view",
    "bcast_valid", "bcast_apply", "bcast_x", "bcast_y", "bcast_z", "bcast_index", "bcast_query",
    "fwr_valid", "fwr_camera", "fwr_addr", "fwr_data",
    "clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "slice_id",
    "res_valid", "res_ready", "res_data", "res_score", "res_view",
    "ring_in_valid", "ring_in_data", "ring_in_live", "ring_out_valid", "ring_out_data", "ring_out_live",
    "scan_en", "test_mode", "scan_in", "scan_out",
]

CLOCKS = {"clk_core": 0.909, "clk_ring": 5.0}

# Outside budget in ns of each spine port, as the slice constraints give it, and its clock. The
# slow and typical views charge the slice with the rest of the period.
BUDGETS = [
    (r"bcast_|fwr_|res_ready", "clk_core", 0.450),
    (r"hit_|full_flag", "clk_core", 0.600),
    (r"res_", "clk_core", 0.450),
]

# Ring and scan ports go straight to or from a register beside the pin. Their slice budgets would
# leave less than a period between two slices on the ring, so the first cut times them as pin
# registers instead, with about 200 ps of slice clock insertion in the clock-to-output. Bit 7 of
# the scan ports is on the ring chain.
PIN_REGISTERS = [
    (r"scan_en|test_mode|scan_in\[[0-6]\]|scan_out\[[0-6]\]", "clk_core"),
    (r"ring_|scan_in\[7\]|scan_out\[7\]", "clk_ring"),
]
PIN_SETUP_NS = 0.050
PIN_CLOCK_TO_OUT_NS = 0.250

# The fast view assumes a register beside every pin, which is where the slice floorplan puts its
# port registers.
FAST_SETUP_NS = 0.020
FAST_CLOCK_TO_OUT_NS = 0.040
DRIVE_KOHM = 1.2  # about a BUFx4 at the slow corner
INPUT_CAP_PF = 0.001
CLOCK_CAP_PF = 0.002

# LEF GEOMETRY
M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
PIN_LENGTH = 0.5
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_START = 1.593


def read_ports(rtl):
    text = Path(rtl).read_text()
    header = text[text.index("module vpp_slice"):text.index(");")]
    ports = []
    pattern = r"(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)"
    for direction, _, msb, name in re.findall(pattern, header):
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# Clock, setup and clock-to-output of a port bit, or None for a pin without arcs.
def arc_times(bit, corner):
    for pattern, clock, outside in BUDGETS:
        if re.match(pattern, bit):
            if corner == "fast":
                return clock, FAST_SETUP_NS, FAST_CLOCK_TO_OUT_NS
            inside = CLOCKS[clock] - outside
            return clock, inside, inside
    for pattern, clock in PIN_REGISTERS:
        if re.match(pattern, bit):
            if corner == "fast":
                return clock, FAST_SETUP_NS, FAST_CLOCK_TO_OUT_NS
            return clock, PIN_SETUP_NS, PIN_CLOCK_TO_OUT_NS
    return None


def write_lef(path, ports, width, height):
    ordered = sorted(ports, key=lambda port: PIN_ORDER.index(port[0]))
    names = [(bit, direction) for name, direction, size in ordered for bit in bits(name, size)]
    tracks = int((width - 4.0) / M5_PITCH)
    step = max(1, tracks // len(names))
    start = M5_OFFSET + int((tracks - step * (len(names) - 1)) / 2) * M5_PITCH

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO vpp_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for index, (bit, direction) in enumerate(names):
        x = start + index * step * M5_PITCH
        lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                  "    PORT", "      LAYER M5 ;",
                  f"        RECT {x - M5_WIDTH / 2:.3f} 0.000 {x + M5_WIDTH / 2:.3f} {PIN_LENGTH:.3f} ;",
                  "    END", f"  END {bit}"]

    # supply straps on M6, VDD and VSS in pairs
    for supply, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", STRAP_WIDTH + STRAP_SPACING)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = STRAP_START + shift
        while y + STRAP_WIDTH < height - 1.0:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {supply}"]

    # The M5 keep-out stops short of the pins so the router reaches them from the spine.
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_LENGTH + 0.2:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END vpp_slice", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


LOADS = [0.001, 0.005, 0.02, 0.05, 0.1]


def scalar_table(kind, value):
    return [f"  {kind}(scalar) {{", f'    values ("{value:.4f}");', "  }"]


def load_table(kind, base, slope):
    values = ", ".join(f"{base + slope * load:.4f}" for load in LOADS)
    return [f"  {kind}(slice_load) {{", f'    index_1 ("{", ".join(map(str, LOADS))}");',
            f'    values ("{values}");', "  }"]


def write_liberty(path, ports, corner, width, height):
    library = f"vpp_slice_{corner}"
    lines = [f"library({library}) {{", "  delay_model : table_lookup;", '  time_unit : "1ns";',
             '  voltage_unit : "1V";', '  current_unit : "1uA";', '  leakage_power_unit : "1uW";',
             "  capacitive_load_unit (1,pf);", '  pulling_resistance_unit : "1kohm";',
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 20;", "  slew_upper_threshold_pct_rise : 80;",
             "  slew_lower_threshold_pct_fall : 20;", "  slew_upper_threshold_pct_fall : 80;",
             "  lu_table_template(slice_load) {", "    variable_1 : total_output_net_capacitance;",
             f'    index_1 ("{", ".join(map(str, LOADS))}");', "  }"]
    for name, _, size in ports:
        if size > 1:
            lines += [f"  type({name}_bus) {{", "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {size};", f"    bit_from : {size - 1};", "    bit_to : 0;",
                      "    downto : true;", "  }"]
    lines += ["  cell(vpp_slice) {", f"    area : {width * height:.3f};", "    interface_timing : true;"]

    for name, direction, size in ports:
        indent = "    "
        if size > 1:
            lines += [f"    bus({name}) {{", f"      bus_type : {name}_bus;", f"      direction : {direction};"]
            indent = "      "
        for bit in bits(name, size):
            body = []
            if name in CLOCKS:
                body += ["direction : input;", "clock : true;", f"capacitance : {CLOCK_CAP_PF};"]
            elif direction == "input":
                body += ["direction : input;", f"capacitance : {INPUT_CAP_PF};"]
            else:
                body += ["direction : output;", "max_capacitance : 0.1;"]
            times = arc_times(bit, corner)
            if times:
                clock, setup, delay = times
                if direction == "input":
                    body += ["timing() {", f"  related_pin : \"{clock}\";", "  timing_type : setup_rising;"]
                    body += (scalar_table("rise_constraint", setup))
                    body += (scalar_table("fall_constraint", setup))
                    body += ["}", "timing() {", f"  related_pin : \"{clock}\";", "  timing_type : hold_rising;"]
                    body += (scalar_table("rise_constraint", 0.0))
                    body += (scalar_table("fall_constraint", 0.0))
                    body.append("}")
                else:
                    body += ["timing() {", f"  related_pin : \"{clock}\";", "  timing_type : rising_edge;"]
                    for kind in ("cell_rise", "cell_fall"):
                        body += (load_table(kind, delay, DRIVE_KOHM))
                    for kind in ("rise_transition", "fall_transition"):
                        body += (load_table(kind, 0.010, 2 * DRIVE_KOHM))
                    body.append("}")
            lines.append(f"{indent}pin({bit}) {{")
            lines += [f"{indent}  {line}" for line in body]
            lines.append(f"{indent}}}")
        if size > 1:
            lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/vpp_slice.sv")
    parser.add_argument("--width", type=float, default=176.0)
    parser.add_argument("--height", type=float, default=147.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.rtl)
    missing = [name for name, _, _ in ports if name not in PIN_ORDER]
    if missing:
        raise SystemExit(f"slice ports without a place on the edge: {' '.join(missing)}")
    write_lef(out / "vpp_slice.lef", ports, args.width, args.height)
    for corner in ("slow", "typical", "fast"):
        write_liberty(out / f"vpp_slice_{corner}.lib", ports, corner, args.width, args.height)


if __name__ == "__main__":
    main()
