library (wue_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (wue) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 3.0;
    }
    pin (in_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("60"); }
        fall_constraint (scalar) { values ("60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("170"); }
        fall_constraint (scalar) { values ("170"); }
      }
    }
    bus (in_data) {
      bus_type : bus2;
      direction : input;
      pin (in_data[0]) {
        direction : input;
        capacitance : 1.0;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("60"); }
          fall_constraint (scalar) { values ("60"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("170"); }
          fall_constraint (scalar) { values ("170"); }
        }
      }
      pin (in_data[1]) {
        direction : input;
        capacitance : 1.0;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("60"); }
          fall_constraint (scalar) { values ("60"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("170"); }
          fall_constraint (scalar) { values ("170"); }
        }
      }
    }
    pin (out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("440"); }
        cell_fall (scalar) { values ("440"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (out_data) {
      bus_type : bus2;
      direction : output;
      pin (out_data[0]) {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("430"); }
          cell_fall (scalar) { values ("430"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
      pin (out_data[1]) {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("430"); }
          cell_fall (scalar) { values ("430"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
    }
  }
}
