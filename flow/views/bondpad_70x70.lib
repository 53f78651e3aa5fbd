/* Bond pad: one pin, an input as in the LEF, with no logic and no arcs */
library (bondpad_70x70) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  time_unit : "1ns";
  voltage_unit : "1V";
  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
