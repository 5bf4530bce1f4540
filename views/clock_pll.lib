library (clock_pll) {
  comment : "clock PLL black box, typical figures from its datasheet";
  revision : "1.0";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  define (asynchronous, pin, boolean);
  define (output_jitter, pin, float);
  type (FBDIV_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (clock_pll) {
    area : 720;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* 3 mW at 983.04 MHz, held as leakage so that it does not depend on the activity of CLKOUT */
    cell_leakage_power : 3000000;
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : "VSSA";
    }
    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 0.9;
      rise_capacitance : 0.9;
      fall_capacitance : 0.9;
      max_transition : 80;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.6;
      rise_capacitance : 0.6;
      fall_capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REFCLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "REFCLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }
    bus (FBDIV) {
      bus_type : FBDIV_6;
      direction : input;
      capacitance : 0.6;
      rise_capacitance : 0.6;
      fall_capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REFCLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "REFCLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }
    /* core_clk is created on this pin by the constraints, so it has no arc from REFCLK.
       Its output jitter is held in the setup uncertainty of core_clk. */
    pin (CLKOUT) {
      direction : output;
      output_jitter : 12;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    /* LOCK changes with no relation to any clock and is read through a synchronizer */
    pin (LOCK) {
      direction : output;
      asynchronous : true;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      /* LOCK is asynchronous to every clock of the block and the datasheet gives it no delay.
         Its lock detector runs on REFCLK, so this arc of no delay only gives the path a launch
         clock, which lets the SDC bound the crossing into the register domain. */
      timing () {
        related_pin : "REFCLK";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("0");
        }
        cell_fall (scalar) {
          values ("0");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("20");
        }
      }
    }
  }
}
