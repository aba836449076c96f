library (epu_pad_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  cell (sg13g2_IOPadIn) {
    pin (pad) {
      direction : input;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) {
      direction : input;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }
}
