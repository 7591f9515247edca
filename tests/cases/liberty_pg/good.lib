library (block_slow) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_voltage                    : 1.08;
  cell ("block") {
    pin("data_in") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
