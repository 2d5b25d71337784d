/* ---------------------------------------------------------------------------
 * flat_skew_lane_slow.lib : timing view of the flat skew partition
 * ------------------------------------------------------------------------ */
/* Written by flat_skew_view.py. */

library (flat_skew_lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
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

  cell ("rdp_lane") {
    area : 40.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 7.2;
    }
    pin ("lane_clk") {
      direction : input;
      clock : true;
      capacitance : 3.6;
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 30.7;
    }
  }
}
