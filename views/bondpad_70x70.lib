/* Liberty view of the platform's 70 um bond pad, written for this project.
   The bond pad is a cover cell: a metal stack with a passivation opening and no
   devices. Its one pin is the bond wire's landing and joins the pad cell's outer pin;
   it has no timing arcs, no capacitance of its own and no power. The same view serves
   every corner. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pad_cell : true;
    pin (pad) {
      direction : input;
      is_pad : true;
      capacitance : 0;
    }
  }
}
