/* ============================================================================
   tpe_syntax.lib : bad case, cut short inside the cell
   ============================================================================ */
library (tpe) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  type ("in_tkeep") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("tpe") {
    area : 261.274;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 4.7273;
    }
    pin("ev_tvalid") {
      direction : output;
      capacitance : 0.2245;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("381.00726");
        }
        cell_fall(scalar) {
          values("372.41160");
        }
        rise_transition(scalar) {
          values("20.0");
        }
        fall_transition(scalar) {
          values("18.0");
        }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("in_tkeep") {
      bus_type : in_tkeep;
      direction : input;
      capacitance : 0.0000;
    pin("in_tkeep[1]") {
      direction : input;
      capacitance : 0.7102;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("340.20319");
        }
        fall_constraint(scalar) {
          values("403.21616");
        }
      }
    }
