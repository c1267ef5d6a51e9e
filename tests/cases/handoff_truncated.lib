library (itc_bank_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  cell (itc_bank) {
    pin (rt_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (busy) {
      direction : output;
      timing () {
        related_pin : "rt_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("21
