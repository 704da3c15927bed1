/* Written for the patch tests: one cell whose output has no function */
library (eco_case) {
  delay_model : table_lookup;
  cell (MYSTERYx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 10;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
}
