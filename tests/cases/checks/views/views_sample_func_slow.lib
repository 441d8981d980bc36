library ("views_sample_func_slow") {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
    downto : true;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
    downto : true;
  }

  cell ("views_sample") {
    area : 27656;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("30");
        }
        cell_fall(scalar) {
          values("30");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("40");
        }
        cell_fall(scalar) {
          values("40");
        }
      }
    }
    pin("ready") {
      direction : output;
      function : "1";
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("25");
          }
          fall_constraint(scalar) {
            values("25");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("5");
          }
          fall_constraint(scalar) {
            values("5");
          }
        }
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("25");
          }
          fall_constraint(scalar) {
            values("25");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("5");
          }
          fall_constraint(scalar) {
            values("5");
          }
        }
      }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      pin("data_out[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("60");
          }
          cell_fall(scalar) {
            values("60");
          }
          rise_transition(scalar) {
            values("10");
          }
          fall_transition(scalar) {
            values("10");
          }
        }
      }
      pin("data_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("60");
          }
          cell_fall(scalar) {
            values("60");
          }
          rise_transition(scalar) {
            values("10");
          }
          fall_transition(scalar) {
            values("10");
          }
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("5");
          }
          fall_constraint(scalar) {
            values("5");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("70");
          }
          cell_fall(scalar) {
            values("70");
          }
          rise_transition(scalar) {
            values("10");
          }
          fall_transition(scalar) {
            values("10");
          }
        }
      }
    }
  }
}
