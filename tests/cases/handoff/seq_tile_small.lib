/* ========================================================================== */
/* seq_tile_small.lib : two-pin tile timing view for the read-back self-test */
/* ========================================================================== */

library (seq_tile) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  cell (seq_tile) {
    area : 116.64;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (tile_idle) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("100.0"); }
        cell_fall (scalar) { values ("100.0"); }
        rise_transition (scalar) { values ("10.0"); }
        fall_transition (scalar) { values ("10.0"); }
      }
    }
  }
}
