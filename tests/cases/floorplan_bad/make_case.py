#!/usr/bin/env python3
import pathlib

HERE = pathlib.Path(__file__).parent

LEF = """VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
END LIBRARY
"""

SETTINGS = """set utilization 0.58
set utilization_tolerance 0.04
set row_height 0.27
set pin_edge top
set pin_groups {
    data {data_in data_out}
    control {clk scan_en scan_in scan_out}
}
set scan_chains 1
set min_routing_layer M2
set max_routing_layer M6
set power_pin_layer M6
"""

LIMITS = """[routing]
top_layer = "M6"
top_supply_layer = "M6"
"""

# One scan chain of three flops on a 10 um die, with four faults: flop_c is on
# no chain, data_in sits on the west edge, scan_in[0] is on M7 above the routing
# limit, and the cells fill 18% of the core against a target of 58%.
DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 4000 270 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 3000 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 3500 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -9 -19 ) ( 9 19 ) + FIXED ( 4000 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 4500 10000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -19 -9 ) ( 19 9 ) + FIXED ( 0 5000 ) N ;
    - data_out + NET flop_c_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 1000 10000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( flop_a D ) ( flop_b D ) ( flop_c D ) + USE SIGNAL ;
    - flop_a_q ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - flop_b_q ( flop_b QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - flop_c_q ( flop_c QN ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def main():
    for name, text in (("cells.lef", LEF), ("setup.tcl", SETTINGS), ("limits.toml", LIMITS), ("block.def", DEF)):
        (HERE / name).write_text(text)


if __name__ == "__main__":
    main()
