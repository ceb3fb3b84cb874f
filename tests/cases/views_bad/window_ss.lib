/* model of the window case, written by hand: the hold of cpl_ready is 4.9 ps over sign-off's, outside the window
   that the flow's extraction opens at that port, and inside the one that the 12 ps shift of in_valid would open
   for the whole corner */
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
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("600"); }
        fall_constraint (scalar) { values ("600"); }
      }
    }
    pin (cpl_ready) {
      direction : input;
      capacitance : 2.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("130.53"); }
        fall_constraint (scalar) { values ("130.53"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("154.24"); }
        fall_constraint (scalar) { values ("154.24"); }
      }
    }
    pin (in_valid) {
      direction : input;
      capacitance : 2.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-22.0"); }
        fall_constraint (scalar) { values ("-22.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("159.8"); }
        fall_constraint (scalar) { values ("159.8"); }
      }
    }
  }
}
