library (case_fast) {
  time_unit : "1ps";
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("80.00000");
        }
        fall_constraint(scalar) {
          values("82.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-60.00000");
        }
        fall_constraint(scalar) {
          values("-58.00000");
        }
      }
    }
    pin("valid_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("70.00000");
        }
        fall_constraint(scalar) {
          values("71.00000");
        }
      }
    }
  }
}
