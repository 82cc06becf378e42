/* excerpt of the block's merged slow view: four inputs, one bus bit each way, and scan_en without its hold arc */
library (exa_pipe_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("2.6329,23.04");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("exa_pipe") {
    area : 11008.110;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5023;
    }
    pin("reset") {
      direction : input;
      capacitance : 4.4083;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("109.42,98.91",\
 "130.64,120.13");
        }
        fall_constraint(template_1) {
 values("128.87,113.37",\
 "150.09,134.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("62.54,73.82",\
 "43.29,54.57");
        }
        fall_constraint(template_1) {
 values("57.8,74.64",\
 "38.54,55.38");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 5.1499;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("496.5,512.3",\
 "487.2,503.1");
        }
        fall_constraint(template_1) {
 values("469.08,488.95",\
 "459.8,479.6");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        direction : input;
        capacitance : 14.1221;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
 values("61.2,52.7",\
 "80.3,71.8");
          }
          fall_constraint(template_1) {
 values("48.1,40.9",\
 "67.3,60.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
 values("-17.56,-6.6",\
 "-36.81,-25.86");
          }
          fall_constraint(template_1) {
 values("7.55,21.86",\
 "-11.71,2.61");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        capacitance : 8.4665;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_2) {
 values("328.3,568.45",\
 "362.23,602.39");
          }
          cell_fall(template_2) {
 values("326.5,511.2",\
 "360.6,545.3");
          }
        }
      }
    }
  }
}
