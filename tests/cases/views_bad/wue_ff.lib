library (wue_ff) {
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
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("120"); }
        fall_constraint (scalar) { values ("120"); }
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
          rise_constraint (scalar) { values ("30"); }
          fall_constraint (scalar) { values ("30"); }
        }
      }
      pin (in_data[1]) {
        direction : input;
        capacitance : 1.0;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("30"); }
          fall_constraint (scalar) { values ("30"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("120"); }
          fall_constraint (scalar) { values ("120"); }
        }
      }
    }
    pin (out_valid) {
      direction : output;
    }
    bus (out_data) {
      bus_type : bus2;
      direction : output;
      pin (out_data[0]) {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("245"); }
          cell_fall (scalar) { values ("245"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
      pin (out_data[1]) {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("470"); }
          cell_fall (scalar) { values ("470"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
    }
  }
}
