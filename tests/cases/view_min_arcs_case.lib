library (case_fast) {
  time_unit : "1ps";
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("200.00000,202.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("7.00000,10.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("201.00000,203.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("6.00000,9.00000");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5.00000");
        }
        fall_constraint(scalar) {
          values("6.00000");
        }
      }
    }
  }
}
