/* Logic of the signal pads for the equivalence check. The kit's views mark
   these cells as pads, which the checker compares as boxes, so a constant on
   a port would stop at its pad. Only the function is given, as in the kit's
   views: p2c follows pad on the input pad, pad follows c2p on the output pad. */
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
