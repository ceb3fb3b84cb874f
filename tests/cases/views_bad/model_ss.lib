/* model of the port timing case, written by hand: clk has no period check, in_data[1] no hold check, in_valid
   takes its setup and hold from the layout timed without derates, and out_data[1] is 20 ps late */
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
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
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
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("130"); }
        fall_constraint (scalar) { values ("150"); }
      }
    }
    pin (in_valid) {
      direction : input;
      capacitance : 2.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-79.9"); }
        fall_constraint (scalar) { values ("-79.9"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("118.9"); }
        fall_constraint (scalar) { values ("118.9"); }
      }
    }
    bus (in_data) {
      bus_type : bus2;
      direction : input;
      pin (in_data[0]) {
        direction : input;
        capacitance : 2.5;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("-72.3"); }
          fall_constraint (scalar) { values ("-72.3"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("126.8"); }
          fall_constraint (scalar) { values ("126.8"); }
        }
      }
      pin (in_data[1]) {
        direction : input;
        capacitance : 2.5;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("-72.3"); }
          fall_constraint (scalar) { values ("-72.3"); }
        }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.5;
    }
    pin (out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("253.0"); }
        cell_fall (scalar) { values ("244.9"); }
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
          cell_rise (scalar) { values ("259.7"); }
          cell_fall (scalar) { values ("251.2"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
      pin (out_data[1]) {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("272.1"); }
          cell_fall (scalar) { values ("244.9"); }
          rise_transition (scalar) { values ("20"); }
          fall_transition (scalar) { values ("20"); }
        }
      }
    }
  }
}
