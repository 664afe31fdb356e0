/* Liberty view of the small case block */
library (tiny_block) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  type ("b") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny_block") {
    pin("clk") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("a") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0020;
    }
    bus("b") {
      bus_type : b;
      direction : input;
      capacitance : 0.0000;
    pin("b[1]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("b[0]") {
      direction : input;
      capacitance : 0.0020;
    }
    }
    pin("y") {
      direction : output;
      capacitance : 0.0000;
    }
  }
}
