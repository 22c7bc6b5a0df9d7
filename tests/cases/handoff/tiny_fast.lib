/* Small block timing view for the hand-off read-back test */
library (tiny_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 4.00000, 16.00000");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell (tiny) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("90.00000");
        }
        cell_fall(scalar) {
          values("90.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.00000");
        }
        cell_fall(scalar) {
          values("150.00000");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("124.00000");
        }
        fall_constraint(scalar) {
          values("123.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("34.00000");
        }
        fall_constraint(scalar) {
          values("33.00000");
        }
      }
    }
    pin("d[1]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("109.00000");
        }
        fall_constraint(scalar) {
          values("108.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-21.00000");
        }
        fall_constraint(scalar) {
          values("-22.00000");
        }
      }
    }
    pin("d[2]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("132.00000");
        }
        fall_constraint(scalar) {
          values("131.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
    }
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("384.00000, 394.00000, 424.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("382.00000, 392.00000, 422.00000");
        }
      }
    }
    pin("q[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("359.00000, 369.00000, 399.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("357.00000, 367.00000, 397.00000");
        }
      }
    }
    pin("q[2]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("392.00000, 402.00000, 432.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 4.00000, 16.00000");
          values("390.00000, 400.00000, 430.00000");
        }
      }
    }
    }
    pin("VDD") {
      direction : input;
    }
    pin("VSS") {
      direction : input;
    }
  }
}
