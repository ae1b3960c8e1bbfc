/* Clock and port pins of a tile, without timing arcs, for the clock arrival script */
library (tdr_tile_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (tdr_tile) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    bus (tbus_in) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.5;
    }
    bus (tbus_out) {
      bus_type : bus2;
      direction : output;
    }
    pin (cfg_in) {
      direction : input;
      capacitance : 0.5;
    }
    pin (cfg_out) {
      direction : output;
    }
  }
}
