#!/usr/bin/env python3
# ============================================================================
# gen_sram_views.py               Writes the event file macro views
# ============================================================================

import math
import sys
import textwrap
from pathlib import Path

NAME   = "sram_1r1w_128x64"
SCRIPT = "views/gen_sram_views.py"
WORDS  = 128
BITS   = 64
ABITS  = 7

# ============================================================================
# Kit figures
# ============================================================================

# Typed in from the ASAP7 platform's single-port fakeram7_128x64 abstract and
# Liberty, which give one typical corner only.
KIT_WIDTH        = 16.72     # um
KIT_HEIGHT       = 21.60     # um
KIT_PIN_PITCH    = 0.144     # um, every third M4 track
KIT_ACCESS       = 0.218     # ns, clock to read data
KIT_SETUP        = 0.050     # ns
KIT_HOLD         = 0.050     # ns
KIT_MIN_PERIOD   = 0.157     # ns
KIT_SLEW_MIN     = 0.009     # ns at 0.005 pF, 20 to 80%
KIT_SLEW_MAX     = 0.227     # ns at 0.500 pF, 20 to 80%
KIT_INPUT_CAP    = 0.005     # pF
KIT_CLOCK_CAP    = 0.025     # pF
KIT_LEAKAGE      = 128.9     # uW

# ============================================================================
# Second port and corners
# ============================================================================

# The 1R1W array needs two-port cells, a second decoder and its own sense
# path. It is taken as 1.5 times the single-port area, with access time and
# minimum period 1.2 times the single-port ones. Setup and hold belong to the
# input registers of each port and keep the kit's figures.
PORT_AREA   = 1.5
PORT_DELAY  = 1.2

# Delay and leakage ratios of the kit's BUFx2_ASAP7_75t_SRAM against TT
# (40 ps input slew, 11.52 fF load).
CORNERS = {
    "ss": dict(oc="PVT_0P63V_100C", volts=0.63, temp=100, delay=1.47, leak=13.5),
    "tt": dict(oc="PVT_0P7V_25C",   volts=0.70, temp=25,  delay=1.00, leak=1.00),
    "ff": dict(oc="PVT_0P77V_0C",   volts=0.77, temp=0,   delay=0.72, leak=1.15),
}

# One macro with both ports accessed in every cycle at 1 GHz draws this at
# TT. The access energy sits on the clock pins and includes the address,
# data and output stages, since the timer counts no energy on data inputs.
ACTIVE_MW   = 1.5
ACTIVE_GHZ  = 1.0
IDLE_SHARE  = 0.05           # clock edge without an access

# ============================================================================
# Pins
# ============================================================================

READ_GROUPS = [
    [("r0_rd_out", "output", BITS)],
    [("r0_addr_in", "input", ABITS)],
    [("r0_ce_in", "input", 0), ("r0_clk", "input", 0)],
]
WRITE_GROUPS = [
    [("w0_clk", "input", 0), ("w0_ce_in", "input", 0), ("w0_we_in", "input", 0)],
    [("w0_addr_in", "input", ABITS)],
    [("w0_wmask_in", "input", BITS)],
    [("w0_wd_in", "input", BITS)],
]
GROUPS = READ_GROUPS + WRITE_GROUPS


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


# ============================================================================
# Abstract
# ============================================================================

PIN_FIRST  = 0.048           # lower edge of the first pin
PIN_WIDTH  = 0.024
PIN_LENGTH = 0.096           # meets the M4 minimum area
GROUP_GAP  = 0.576           # start to start between groups
TOP_MARGIN = 0.216
ROW        = 0.270
RAIL       = 0.096
RAIL_PITCH = 0.768
RAIL_INSET = 0.048
RAIL_LEFT  = PIN_LENGTH + 0.072   # wide-metal spacing from the pins


def pin_places():
    places = []
    low = PIN_FIRST
    for number, group in enumerate(GROUPS):
        if number:
            low += GROUP_GAP - KIT_PIN_PITCH
        for name, direction, width in group:
            for bit in bits(name, width):
                places.append((bit, direction, round(low, 3)))
                low += KIT_PIN_PITCH
    return places


def outline():
    """The kit's width, and the taller of the scaled area and the pin column."""
    pins = pin_places()[-1][2] + PIN_WIDTH + TOP_MARGIN
    area = KIT_HEIGHT * PORT_AREA
    height = math.ceil(max(pins, area) / ROW - 1e-9) * ROW
    return KIT_WIDTH, round(height, 3)


def lef(banner):
    width, height = outline()
    lines = banner("#") + [
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {NAME}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {NAME} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y R90 ;",
    ]

    for bit, direction, low in pin_places():
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M4 ;",
            f"        RECT 0.000 {low:.3f} {PIN_LENGTH:.3f} {low + PIN_WIDTH:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # Rails as the kit's macros have them, so the M5 straps of a macro grid
    # land on them
    for supply, use, offset in (("VSS", "GROUND", 0.0), ("VDD", "POWER", RAIL_PITCH / 2)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;"]
        low = offset
        while low + RAIL <= height - RAIL_INSET + 1e-9:
            lines.append(f"        RECT {RAIL_LEFT:.3f} {low:.3f} {width - RAIL_INSET:.3f} {low + RAIL:.3f} ;")
            low += RAIL_PITCH
        lines += ["    END", f"  END {supply}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# ============================================================================
# Liberty
# ============================================================================

SLEWS  = (0.010, 0.080, 0.320)         # ns, 10 to 90%
LOADS  = (0.001, 0.010, 0.100, 0.500)  # pF


def quoted(values):
    return '"' + ", ".join(f"{value:.4f}" for value in values) + '"'


def table(indent, kind, template, index_1, index_2, value):
    pad = " " * indent
    lines = [f"{pad}{kind} ({template}) {{", f"{pad}  index_1 ({quoted(index_1)});"]
    if index_2 is None:
        lines.append(f"{pad}  values ({quoted([value(first) for first in index_1])});")
    else:
        lines.append(f"{pad}  index_2 ({quoted(index_2)});")
        rows = [quoted([value(first, second) for second in index_2]) for first in index_1]
        lines.append(f"{pad}  values ( \\")
        lines += [f"{pad}    {row}{', ' if number < len(rows) - 1 else ' '}\\" for number, row in enumerate(rows)]
        lines.append(f"{pad});")
    lines.append(f"{pad}}}")
    return lines


def energy(indent, rise, fall, when=None):
    pad = " " * indent
    lines = [f"{pad}internal_power () {{"]
    if when:
        lines.append(f'{pad}  when : "{when}";')
    lines += table(indent + 2, "rise_power", "sram_energy", SLEWS, None, lambda _: rise)
    lines += table(indent + 2, "fall_power", "sram_energy", SLEWS, None, lambda _: fall)
    lines.append(f"{pad}}}")
    return lines


def constraints(clock, setup, hold):
    lines = []
    for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
        lines += ["      timing () {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
        for edge in ("rise_constraint", "fall_constraint"):
            lines += table(8, edge, "sram_constraint", SLEWS, SLEWS, lambda first, second: value)
        lines.append("      }")
    return lines


def power_budget():
    """Access energy of one port (pJ) and leakage (mW) at TT."""
    leakage_mw = KIT_LEAKAGE * PORT_AREA / 1000
    return (ACTIVE_MW - leakage_mw) / 2 / ACTIVE_GHZ, leakage_mw


def liberty(corner, banner):
    spec = CORNERS[corner]
    width, height = outline()
    scale = spec["delay"] * PORT_DELAY
    supply = (spec["volts"] / CORNERS["tt"]["volts"]) ** 2
    port_energy, leakage_mw = power_budget()
    leakage = KIT_LEAKAGE * PORT_AREA * spec["leak"]

    # Output driver fitted to the kit's slew table, restated 10 to 90%
    slew_per_pf = (KIT_SLEW_MAX - KIT_SLEW_MIN) / (0.500 - 0.005) * 4 / 3
    slew_base = KIT_SLEW_MIN * 4 / 3 - 0.005 * slew_per_pf
    delay_per_pf = slew_per_pf * math.log(2) / math.log(9)

    def access(_, load):
        return KIT_ACCESS * scale + delay_per_pf * spec["delay"] * load

    def out_slew(load):
        return (slew_base + slew_per_pf * load) * spec["delay"]

    pins = len(pin_places())
    notes = (
        "Every figure in this file is an estimate, scaled from the kit's single-port "
        f"128x64 memory. The two-port array is taken at {PORT_AREA} times its area and "
        f"leakage and {PORT_DELAY} times its access time and minimum period, while setup "
        f"and hold keep the kit's figures. The outline keeps the kit's width, and its "
        f"height is set by the {pins} pins at the kit's pin pitch, which gives "
        f"{width * height / (KIT_WIDTH * KIT_HEIGHT):.2f} times the single-port area. "
        "Timing and leakage are scaled to this corner by the ratios of the kit's "
        f"SRAM-flavour buffer (delay x{spec['delay']}, leakage x{spec['leak']}). "
        f"At TT one port access costs {port_energy:.3f} pJ on its clock pin, so that one "
        f"macro with both ports busy at {ACTIVE_GHZ:g} GHz draws {ACTIVE_MW} mW, "
        f"{leakage_mw:.3f} mW of it leakage. The energy scales with the square of the "
        f"supply, to {port_energy * supply:.3f} pJ here, and a clock edge without an "
        f"access costs {IDLE_SHARE:.0%} of it. Times are in ns, capacitances in pF and "
        "slews from 10 to 90%."
    )
    wrapped = textwrap.wrap(notes, 74, break_on_hyphens=False)
    lines = banner(" *", "/*") + [" *"] + [f" * {line}" for line in wrapped] + [
        " */",
        "",
        f"library ({NAME}_{corner}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1uA";',
        '  leakage_power_unit : "1uW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, pf);",
        "",
        "  nom_process : 1;",
        f"  nom_temperature : {spec['temp']};",
        f"  nom_voltage : {spec['volts']};",
        f"  voltage_map (VDD, {spec['volts']});",
        "  voltage_map (VSS, 0);",
        f"  operating_conditions ({spec['oc']}) {{",
        "    process : 1;",
        f"    temperature : {spec['temp']};",
        f"    voltage : {spec['volts']};",
        "  }",
        f"  default_operating_conditions : {spec['oc']};",
        "",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  default_max_transition : 0.320;",
        "  default_fanout_load : 1;",
        "  default_cell_leakage_power : 0;",
        "  default_input_pin_cap : 0;",
        "  default_output_pin_cap : 0;",
        "  default_inout_pin_cap : 0;",
        "",
        "  lu_table_template (sram_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 ({quoted(SLEWS)});",
        f"    index_2 ({quoted(LOADS)});",
        "  }",
        "  lu_table_template (sram_slew) {",
        "    variable_1 : total_output_net_capacitance;",
        f"    index_1 ({quoted(LOADS)});",
        "  }",
        "  lu_table_template (sram_constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f"    index_1 ({quoted(SLEWS)});",
        f"    index_2 ({quoted(SLEWS)});",
        "  }",
        "  power_lut_template (sram_energy) {",
        "    variable_1 : input_transition_time;",
        f"    index_1 ({quoted(SLEWS)});",
        "  }",
        "",
        "  type (sram_data) {",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {BITS};",
        f"    bit_from : {BITS - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "  type (sram_address) {",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {ABITS};",
        f"    bit_from : {ABITS - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "",
        f"  cell ({NAME}) {{",
        f"    area : {width * height:.3f};",
        "    interface_timing : true;",
        "    memory () {",
        "      type : ram;",
        f"      address_width : {ABITS};",
        f"      word_width : {BITS};",
        "    }",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "      direction : input;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "      direction : input;",
        "    }",
        f"    cell_leakage_power : {leakage:.3f};",
        "    leakage_power () {",
        f"      value : {leakage:.3f};",
        "      related_pg_pin : VDD;",
        "    }",
    ]

    supplies = ["      related_power_pin : VDD;", "      related_ground_pin : VSS;"]
    setup = KIT_SETUP * spec["delay"]
    hold = KIT_HOLD * spec["delay"]
    active = port_energy * supply
    idle = port_energy * IDLE_SHARE * supply

    def clock_pin(name, busy):
        return [
            "",
            f"    pin ({name}) {{",
            "      direction : input;",
            "      clock : true;",
            f"      capacitance : {KIT_CLOCK_CAP:.4f};",
            f"      min_period : {KIT_MIN_PERIOD * scale:.4f};",
            *supplies,
            *energy(6, active, 0.0, busy),
            *energy(6, idle, 0.0, f"!({busy})"),
            "    }",
        ]

    def input_pin(name, clock, bus_type=None, extra=()):
        head = [f"    bus ({name}) {{", f"      bus_type : {bus_type};"] if bus_type else [f"    pin ({name}) {{"]
        return [
            "",
            *head,
            "      direction : input;",
            f"      capacitance : {KIT_INPUT_CAP:.4f};",
            *supplies,
            *extra,
            *constraints(clock, setup, hold),
            "    }",
        ]

    lines += clock_pin("r0_clk", "r0_ce_in")
    lines += input_pin("r0_ce_in", "r0_clk")
    lines += input_pin("r0_addr_in", "r0_clk", "sram_address")

    lines += [
        "",
        "    bus (r0_rd_out) {",
        "      bus_type : sram_data;",
        "      direction : output;",
        "      max_capacitance : 0.5000;",
        *supplies,
        "      memory_read () {",
        "        address : r0_addr_in;",
        "      }",
        "      timing () {",
        '        related_pin : "r0_clk";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
        *table(8, "cell_rise", "sram_delay", SLEWS, LOADS, access),
        *table(8, "cell_fall", "sram_delay", SLEWS, LOADS, access),
        *table(8, "rise_transition", "sram_slew", LOADS, None, out_slew),
        *table(8, "fall_transition", "sram_slew", LOADS, None, out_slew),
        "      }",
        "    }",
    ]

    lines += clock_pin("w0_clk", "w0_ce_in & w0_we_in")
    lines += input_pin("w0_ce_in", "w0_clk")
    lines += input_pin("w0_we_in", "w0_clk")
    lines += input_pin("w0_addr_in", "w0_clk", "sram_address")
    write = ["      memory_write () {", "        address : w0_addr_in;", '        clocked_on : "w0_clk";', "      }"]
    lines += input_pin("w0_wd_in", "w0_clk", "sram_data", write)
    lines += input_pin("w0_wmask_in", "w0_clk", "sram_data")

    lines += ["  }", "}", ""]
    return "\n".join(lines)


# ============================================================================
# Simulation model
# ============================================================================

def model(banner):
    lines = banner("//") + [
        "",
        "// Contents and read data start unknown. A read of the row that the write",
        "// port updates on the same edge returns the old row, because both ports",
        "// use nonblocking assignments.",
        f"module {NAME} (",
        "  input  wire        r0_clk,",
        "  input  wire        r0_ce_in,",
        f"  input  wire [{ABITS - 1}:0]  r0_addr_in,",
        f"  output reg  [{BITS - 1}:0] r0_rd_out,",
        "  input  wire        w0_clk,",
        "  input  wire        w0_ce_in,",
        "  input  wire        w0_we_in,",
        f"  input  wire [{ABITS - 1}:0]  w0_addr_in,",
        f"  input  wire [{BITS - 1}:0] w0_wd_in,",
        f"  input  wire [{BITS - 1}:0] w0_wmask_in",
        ");",
        "",
        f"  reg [{BITS - 1}:0] rows [0:{WORDS - 1}];",
        "",
        "  always @(posedge r0_clk) begin",
        "    if (r0_ce_in)",
        "      r0_rd_out <= rows[r0_addr_in];",
        "  end",
        "",
        "  always @(posedge w0_clk) begin",
        "    if (w0_ce_in && w0_we_in)",
        "      rows[w0_addr_in] <= (rows[w0_addr_in] & ~w0_wmask_in) | (w0_wd_in & w0_wmask_in);",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Output
# ============================================================================

def banner_for(file_name, text):
    rule = "=" * 76

    def banner(prefix, opening=None):
        lines = [opening] if opening else []
        lines += [f"{prefix} {rule}", f"{prefix} {file_name:<31} {text}", f"{prefix} {rule}"]
        return lines

    return banner


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    outputs = {
        f"{NAME}.lef": lef(banner_for(f"{NAME}.lef", f"Estimated event file macro abstract, generated by {SCRIPT}")),
        f"{NAME}.v": model(banner_for(f"{NAME}.v", f"Event file macro model, generated by {SCRIPT}")),
    }
    for corner in CORNERS:
        file_name = f"{NAME}_{corner}.lib"
        outputs[file_name] = liberty(corner, banner_for(file_name, f"Estimated event file macro timing, generated by {SCRIPT}"))
    for file_name, text in outputs.items():
        (folder / file_name).write_text(text)


if __name__ == "__main__":
    main()
