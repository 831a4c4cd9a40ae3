#!/usr/bin/env python3
# ============================================================================
# views.py  Test views of the corner order check
# ============================================================================
"""Write small timing views of the block at three corners, a good set and
one faulty fast view per fault, into the folder given.

    good/         slow, typical and fast views, each with its own delays
    two_corners/  the fast view with the slow corner's minimum period, as a
                  session that holds both corners writes it
    copied/       the slow view under the fast view's name
    missing/      the fast view without one clock-to-output arc
    cut/          the fast view cut off inside its cell

Each faulty folder holds only its fast view; the check takes the slow and
typical views of good/ beside it.
"""

import os
import sys

SCALE = {"slow": 1.80, "typical": 1.25, "fast": 1.00}
PERIOD = {"slow": 1200.5, "typical": 895.9, "fast": 804.9}

TEMPLATE = """\
/* secchiara_dmc_{corner}.lib  Test view of the corner order check */
library (secchiara_dmc_{corner}) {{
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }}
  lu_table_template(template_2) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,{edge}");
    index_2("{load},10");
  }}
  cell ("secchiara_dmc") {{
    area : 800.0;
    pin("core_clk") {{
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing() {{
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{
          values("{period}");
        }}
        fall_constraint(scalar) {{
          values("{period}");
        }}
      }}
    }}
    pin("be_rd_valid") {{
      direction : input;
      capacitance : 0.8;
      timing() {{
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {{
          values("{hold}");
        }}
      }}
    }}
{outputs}  }}
}}
"""

OUTPUT = """\
    pin("{name}") {{
      direction : output;
      capacitance : 0.3;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {{
          values("{delays}");
        }}
      }}
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {{
          values("{delays}");
        }}
        cell_fall(template_2) {{
          index_1("0,{edge}");
          values("{delays}");
        }}
      }}
    }}
"""


def view(corner, period_corner=None, outputs=("be_rd_ready", "be_cmd_valid")):
    scale = SCALE[corner]
    # The indices differ by corner, as in the real views, so that the check
    # must evaluate every table at its common point.
    edge = {"slow": 319.3, "typical": 319.2, "fast": 319.1}[corner]
    load = {"slow": 0.2602, "typical": 0.2703, "fast": 0.2451}[corner]
    delays = '", "'.join(",".join("%.2f" % (scale * value) for value in row)
                         for row in ((200, 240), (260, 300)))
    hold = '", "'.join(",".join("%.2f" % (value / scale) for value in row) for row in ((12, 14), (10, 12)))
    text_outputs = "".join(OUTPUT.format(name=name, delays=delays, edge=edge) for name in outputs)
    return TEMPLATE.format(corner=corner, period=PERIOD[period_corner or corner], hold=hold,
                           outputs=text_outputs, edge=edge, load=load)


def write(folder, corner, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "secchiara_dmc_%s.lib" % corner), "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: views.py FOLDER")
    folder = sys.argv[1]
    for corner in SCALE:
        write(os.path.join(folder, "good"), corner, view(corner))
    write(os.path.join(folder, "two_corners"), "fast", view("fast", period_corner="slow"))
    write(os.path.join(folder, "copied"), "fast",
          view("slow").replace("secchiara_dmc_slow", "secchiara_dmc_fast"))
    write(os.path.join(folder, "missing"), "fast", view("fast", outputs=("be_rd_ready",)))
    text = view("fast")
    write(os.path.join(folder, "cut"), "fast", text[:text.index('pin("be_cmd_valid")')])


if __name__ == "__main__":
    main()
