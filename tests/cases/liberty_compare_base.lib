/* ==========================================================================
   liberty_compare_base.lib
   One clock-to-output arc on a 2 x 2 grid
   ========================================================================== */
library (block_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,100");
    index_2("1,10");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("data") {
      bus_type : data;
      direction : output;
    pin("data[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("100,120",\
 "110,130");
        }
      }
    }
    }
  }
}
