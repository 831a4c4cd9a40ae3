/* secchiara_dmc_tt.lib  New view of the view comparison test pair */
library (secchiara_dmc_typical) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1,10");
  }
  type (be_rd_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("secchiara_dmc") {
    area : 800.0;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    pin("be_rd_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
          index_1("5,80");
          values("20,22", "18,20");
        }
      }
    }
    pin("be_rd_ready") {
      direction : output;
      capacitance : 0.3;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("450,470", "455,475");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
          values("430,450", "435,455");
        }
      }
    }
    bus("be_rd_data") {
      bus_type : be_rd_data;
      direction : input;
      pin("be_rd_data[1]") {
        capacitance : 0.7;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(template_9) {
            values("110,113.5", "108,110");
          }
        }
      }
      pin("be_rd_data[0]") {
        capacitance : 0.7;
      }
    }
  }
}
