/* Bad-input case of flow/handoff_model_diff.py, written by hand: a model with one clocked output
   that has two timing groups, as write_timing_model writes them. model_diff_first_group.sed moves the
   first group alone, which the comparison must report. */
library (case) {
  time_unit : "1ps";
  cell (case) {
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("400.0,430.0",\
 "410.0,440.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("500.0,530.0",\
 "510.0,540.0");
        }
      }
    }
  }
}
