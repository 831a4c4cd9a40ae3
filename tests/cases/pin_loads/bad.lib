/* bad.lib  Read data bits loaded by their registers, in pF */
library (pin_loads_bad) {
  capacitive_load_unit (1,pf);
  time_unit : "1ps";
  type (be_cmd_tag) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (be_rd_data) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell (secchiara_dmc) {
    pin (be_cmd_valid) {
      direction : output;
      capacitance : 0.0003;
      max_capacitance : 0.09216;
    }
    pin (be_cmd_ready) {
      direction : input;
      capacitance : 0.0008;
      rise_capacitance : 0.0008;
      fall_capacitance : 0.0009;
    }
    bus (be_cmd_tag) {
      bus_type : be_cmd_tag;
      direction : output;
      capacitance : 0.0;
      pin ("be_cmd_tag[1:0]") {
        capacitance : 0.0004;
      }
    }
    pin (be_rd_valid) {
      direction : input;
      capacitance : 0.0009;
    }
    pin (be_rd_ready) {
      direction : output;
      capacitance : 0.0003;
    }
    bus (be_rd_data) {
      bus_type : be_rd_data;
      direction : input;
      capacitance : 0.0;
      pin ("be_rd_data[0]") {
        capacitance : 0.0009;
      }
      pin ("be_rd_data[1]") {
        capacitance : 0.0100;
        rise_capacitance_range (0.0091, 0.0100);
      }
      pin ("be_rd_data[2]") {
        capacitance : 0.0168;
        fall_capacitance_range (0.0152, 0.0188);
      }
      pin ("be_rd_data[3]") {
        capacitance : 0.0010;
      }
    }
  }
}
