library (bad_block_slow) {
  time_unit : "1ns";
  cell ("bad_block") {
    pin("a_in") {
      direction : input;
    }
  }
}
