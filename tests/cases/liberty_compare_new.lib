/* ==========================================================================
   liberty_compare_new.lib
   The base arc 12 ps slower on another grid
   ========================================================================== */
library (block_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,100");
    index_2("1,20");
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
 values("112,152",\
 "122,162");
        }
      }
    }
    }
  }
}
