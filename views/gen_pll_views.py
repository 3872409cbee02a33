#!/usr/bin/env python3
# ============================================================================
# gen_pll_views.py                Writes the cluster PLL black-box views
# ============================================================================

import sys
import textwrap
from pathlib import Path

NAME   = "cluster_pll"
SCRIPT = "views/gen_pll_views.py"

# ============================================================================
# Outline and pins
# ============================================================================

SIZE        = 30.0           # um, square
M5_OFFSET   = 0.012          # M5 track origin
M5_PITCH    = 0.048
PIN_WIDTH   = 0.024
PIN_DEPTH   = 0.240
PIN_CLEAR   = 0.072          # wide-metal spacing, too narrow for another wire

# Signal pins on the bottom edge, by M5 track from the left, 0.48 um apart.
# REF and CLK sit at the two ends, 0.96 um from their neighbours.
PINS = (
    [("REF", "input", 250)]
    + [(f"DIV[{bit}]", "input", 270 + 10 * bit) for bit in range(8)]
    + [("LOCK", "output", 350), ("CLK", "output", 370)]
)

# Supply stripes on M8, alternating and centred, reached by V8 from M9
STRIPE_WIDTH = 1.6
STRIPE_PITCH = 4.8
STRIPE_INSET = 0.4
SUPPLIES     = ["VDDPLL", "VSSPLL"] * 3

OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# ============================================================================
# Electrical figures
# ============================================================================

CORNERS = {
    "ss": dict(oc="PVT_0P63V_100C", volts=0.63, temp=100),
    "tt": dict(oc="PVT_0P7V_25C",   volts=0.70, temp=25),
    "ff": dict(oc="PVT_0P77V_0C",   volts=0.77, temp=0),
}

SUPPLY_MA      = 3.0         # from VDDPLL at every corner
REF_CAP        = 0.002       # pF
DIV_CAP        = 0.001       # pF
REF_MAX_SLEW   = 0.100       # ns, 10 to 90%
CLK_MAX_LOAD   = 0.020       # pF
LOCK_MAX_LOAD  = 0.010       # pF

# ============================================================================
# Model behaviour
# ============================================================================

LOCK_CYCLES = 32
DIV_MIN     = 6
DIV_MAX     = 12


def pin_x(track):
    return M5_OFFSET + track * M5_PITCH


# ============================================================================
# Abstract
# ============================================================================

def m5_obstruction():
    """M5 over the whole macro except a clear window round each pin."""
    top = PIN_DEPTH + PIN_CLEAR
    boxes = [(0.0, top, SIZE, SIZE)]
    left = 0.0
    for _, _, track in sorted(PINS, key=lambda pin: pin[2]):
        centre = pin_x(track)
        boxes.append((left, 0.0, centre - PIN_WIDTH / 2 - PIN_CLEAR, top))
        left = centre + PIN_WIDTH / 2 + PIN_CLEAR
    boxes.append((left, 0.0, SIZE, top))
    return boxes


def lef(banner):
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
        f"  SIZE {SIZE:.3f} BY {SIZE:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, direction, track in PINS:
        centre = pin_x(track)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {centre - PIN_WIDTH / 2:.3f} 0.000 {centre + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    first = (SIZE - (len(SUPPLIES) - 1) * STRIPE_PITCH - STRIPE_WIDTH) / 2
    for supply, use in (("VDDPLL", "POWER"), ("VSSPLL", "GROUND")):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M8 ;"]
        for number, owner in enumerate(SUPPLIES):
            if owner == supply:
                low = first + number * STRIPE_PITCH
                lines.append(f"        RECT {STRIPE_INSET:.3f} {low:.3f} {SIZE - STRIPE_INSET:.3f} {low + STRIPE_WIDTH:.3f} ;")
        lines += ["    END", f"  END {supply}"]

    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        boxes = m5_obstruction() if layer == "M5" else [(0.0, 0.0, SIZE, SIZE)]
        lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in boxes]
    lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# ============================================================================
# Liberty
# ============================================================================

def liberty(corner, banner):
    spec = CORNERS[corner]
    leakage = SUPPLY_MA * spec["volts"] * 1000
    notes = (
        "Black-box view of the cluster PLL. The PLL draws "
        f"{SUPPLY_MA:g} mA from VDDPLL whatever the design does, so its power is "
        f"stated as leakage, {leakage / 1000:.2f} mW at this corner. clk_core is created "
        "on CLK by the constraints, so CLK has no arc from REF. LOCK is "
        "asynchronous and DIV is static, so neither has an arc. Times are in "
        "ns and capacitances in pF."
    )
    supplies = ["      related_power_pin : VDDPLL;", "      related_ground_pin : VSSPLL;"]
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
        f"  voltage_map (VDDPLL, {spec['volts']});",
        "  voltage_map (VSSPLL, 0);",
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
        "  type (pll_divider) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 8;",
        "    bit_from : 7;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "",
        f"  cell ({NAME}) {{",
        f"    area : {SIZE * SIZE:.3f};",
        "    interface_timing : true;",
        "    pg_pin (VDDPLL) {",
        "      voltage_name : VDDPLL;",
        "      pg_type : primary_power;",
        "      direction : input;",
        "    }",
        "    pg_pin (VSSPLL) {",
        "      voltage_name : VSSPLL;",
        "      pg_type : primary_ground;",
        "      direction : input;",
        "    }",
        f"    cell_leakage_power : {leakage:.1f};",
        "    leakage_power () {",
        f"      value : {leakage:.1f};",
        "      related_pg_pin : VDDPLL;",
        "    }",
        "",
        "    pin (REF) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {REF_CAP:.4f};",
        f"      max_transition : {REF_MAX_SLEW:.4f};",
        *supplies,
        "    }",
        "",
        "    bus (DIV) {",
        "      bus_type : pll_divider;",
        "      direction : input;",
        f"      capacitance : {DIV_CAP:.4f};",
        *supplies,
        "    }",
        "",
        "    pin (CLK) {",
        "      direction : output;",
        f"      max_capacitance : {CLK_MAX_LOAD:.4f};",
        *supplies,
        "    }",
        "",
        "    pin (LOCK) {",
        "      direction : output;",
        f"      max_capacitance : {LOCK_MAX_LOAD:.4f};",
        *supplies,
        "    }",
        "  }",
        "}",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Simulation model and its control package
# ============================================================================

def control(banner):
    return "\n".join(banner("//") + [
        "",
        "`timescale 1ns / 1ps",
        "",
        "package cluster_pll_ctrl;",
        "",
        "  bit      drop_lock;",
        "  bit      lock_glitch;",
        "",
        "  // Timed loss: LOCK low for loss_width ns, loss_delay ns after the next",
        "  // rising edge of REF, or of CLK with loss_on_clk set. Each change of",
        "  // loss_requests starts one, and the model writes the time of its fall.",
        "  bit      loss_on_clk   = 1'b0;",
        "  realtime loss_delay    = 0.0;",
        "  realtime loss_width    = 0.0;",
        "  int      loss_requests = 0;",
        "  realtime loss_fell     = 0.0;",
        "",
        "endpackage",
        "",
    ])


def model(banner):
    return "\n".join(banner("//") + [
        "",
        "`timescale 1ns / 1ps",
        "",
        f"module {NAME} (",
        "  input  wire       REF,",
        "  input  wire [7:0] DIV,",
        "  output reg        CLK,",
        "  output wire       LOCK",
        ");",
        "",
        f"  localparam integer   LOCK_CYCLES = {LOCK_CYCLES};",
        f"  localparam bit [7:0] DIV_MIN     = 8'd{DIV_MIN};",
        f"  localparam bit [7:0] DIV_MAX     = 8'd{DIV_MAX};",
        "",
        "  realtime ref_last;",
        "  realtime ref_period;",
        "  reg      ref_seen;",
        "  realtime next_edge;",
        "  integer  multiplier;",
        "  integer  div_changes;",
        "  integer  drops;",
        "  integer  lock_count;",
        "  integer  div_changes_seen;",
        "  integer  drops_seen;",
        "  reg [7:0] div_held;",
        "  reg      loss_low;",
        "",
        "  initial begin",
        "    ref_last         = 0.0;",
        "    ref_period       = 0.0;",
        "    ref_seen         = 1'b0;",
        "    next_edge        = 0.0;",
        "    multiplier       = 1;",
        "    div_changes      = 0;",
        "    drops            = 0;",
        "    lock_count       = 0;",
        "    div_changes_seen = 0;",
        "    drops_seen       = 0;",
        "    div_held         = 8'd0;",
        "    loss_low         = 1'b0;",
        "  end",
        "",
        "  // Reference period",
        "  always @(posedge REF) begin",
        "    if (ref_seen)",
        "      ref_period <= $realtime - ref_last;",
        "    ref_last <= $realtime;",
        "    ref_seen <= 1'b1;",
        "  end",
        "",
        "  // Oscillator",
        "  // Each edge is placed at an absolute time, so that rounding to the",
        "  // time precision does not build up. A divider of 0 or X runs at the",
        "  // reference frequency, and the last period holds if REF stops.",
        "  initial begin",
        "    CLK = 1'b0;",
        "    wait (ref_period > 0.0);",
        "    next_edge = $realtime;",
        "    forever begin",
        "      multiplier = (^DIV === 1'bx || DIV == 8'd0) ? 1 : {24'd0, DIV};",
        "      next_edge  = next_edge + ref_period / (2.0 * multiplier);",
        "      #(next_edge - $realtime) CLK = ~CLK;",
        "    end",
        "  end",
        "",
        "  // Disturbances",
        "  initial forever begin",
        "    @(DIV);",
        "    div_changes = div_changes + 1;",
        "  end",
        "",
        "  initial forever begin",
        "    @(posedge cluster_pll_ctrl::drop_lock);",
        "    drops = drops + 1;",
        "  end",
        "",
        "  // Lock counter",
        "  // A change of DIV or a drop request, even between two reference",
        "  // edges, restarts the count at the next edge. DIV is also compared",
        "  // directly, so that LOCK falls in the same delta as DIV changes.",
        "  wire restart   = cluster_pll_ctrl::drop_lock || DIV !== div_held",
        "                  || div_changes != div_changes_seen || drops != drops_seen;",
        "  wire div_valid = (^DIV !== 1'bx) && DIV >= DIV_MIN && DIV <= DIV_MAX;",
        "",
        "  always @(posedge REF) begin",
        "    if (restart) begin",
        "      div_changes_seen <= div_changes;",
        "      drops_seen       <= drops;",
        "      div_held         <= DIV;",
        "      lock_count       <= 0;",
        "    end else if (lock_count < LOCK_CYCLES) begin",
        "      lock_count <= lock_count + 1;",
        "    end",
        "  end",
        "",
        "  // Timed loss",
        "  initial forever begin",
        "    @(cluster_pll_ctrl::loss_requests);",
        "    if (cluster_pll_ctrl::loss_on_clk)",
        "      @(posedge CLK);",
        "    else",
        "      @(posedge REF);",
        "    #(cluster_pll_ctrl::loss_delay);",
        "    loss_low = 1'b1;",
        "    cluster_pll_ctrl::loss_fell = $realtime;",
        "    #(cluster_pll_ctrl::loss_width);",
        "    loss_low = 1'b0;",
        "  end",
        "",
        "  // A glitch or a timed loss lowers LOCK only while it lasts, and",
        "  // leaves the count as it is, as a lock detector may.",
        "  assign LOCK = lock_count == LOCK_CYCLES && div_valid && !restart",
        "                && !cluster_pll_ctrl::lock_glitch && !loss_low;",
        "",
        "endmodule",
        "",
    ])


# ============================================================================
# LVS stub
# ============================================================================

def netlist(banner):
    ports = [name for name, _, _ in PINS] + ["VDDPLL", "VSSPLL"]
    kinds = {"input": "I", "output": "O"}
    info = [f"{name}:{kinds[direction]}" for name, direction, _ in PINS] + ["VDDPLL:B", "VSSPLL:B"]
    return "\n".join(banner("*") + [
        "",
        f".SUBCKT {NAME} {' '.join(ports)}",
        f"*.PININFO {' '.join(info)}",
        f".ENDS {NAME}",
        "",
    ])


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
    made = f"generated by {SCRIPT}"
    outputs = {
        f"{NAME}.lef": (lef, f"PLL abstract, {made}"),
        f"{NAME}.v": (model, f"PLL behavioural model, {made}"),
        f"{NAME}_ctrl.sv": (control, f"PLL model test control, {made}"),
        f"{NAME}.cdl": (netlist, f"PLL LVS stub, {made}"),
    }
    for corner in CORNERS:
        outputs[f"{NAME}_{corner}.lib"] = (lambda banner, corner=corner: liberty(corner, banner), f"PLL timing view, {made}")
    for file_name, (writer, text) in outputs.items():
        (folder / file_name).write_text(writer(banner_for(file_name, text)))


if __name__ == "__main__":
    main()
