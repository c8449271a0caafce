library (cells) {
  capacitive_load_unit (1,ff);
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.5;
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 2.0;
    }
  }
}
