/* good.lib  Every north input behind one buffer, in fF */
library (pin_loads_good) {
  capacitive_load_unit (1,ff);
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
      capacitance : 0.3;
      max_capacitance : 92.16;
    }
    pin (be_cmd_ready) {
      direction : input;
      capacitance : 0.8;
      rise_capacitance : 0.8;
      fall_capacitance : 0.9;
    }
    bus (be_cmd_tag) {
      bus_type : be_cmd_tag;
      direction : output;
      capacitance : 0.0;
      pin ("be_cmd_tag[1:0]") {
        capacitance : 6.5;
      }
    }
    pin (be_rd_valid) {
      direction : input;
      capacitance : 0.9;
    }
    pin (be_rd_ready) {
      direction : output;
      capacitance : 0.3;
    }
    bus (be_rd_data) {
      bus_type : be_rd_data;
      direction : input;
      capacitance : 0.0;
      pin ("be_rd_data[0]") {
        capacitance : 0.9;
      }
      pin ("be_rd_data[1]") {
        capacitance : 1.0;
        rise_capacitance_range (0.9, 1.1);
      }
      pin ("be_rd_data[2]") {
        capacitance : 4.6;
        fall_capacitance_range (4.2, 4.9);
      }
      pin ("be_rd_data[3]") {
        capacitance : 1.0;
      }
    }
  }
}
