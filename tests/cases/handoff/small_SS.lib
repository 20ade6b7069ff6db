library (small_ss) {
  comment : "";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("small") {
    area : 58.32;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.9206;
    }
    pin("y") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("316.65,324.37",\
 "321.07,328.8");
        }
      }
    }
    bus("a") {
      bus_type : a;
      direction : input;
      pin("a[1]") {
        direction : input;
        capacitance : 0.6544;
      }
      pin("a[0]") {
        direction : input;
        capacitance : 0.6544;
      }
    }
  }
}
