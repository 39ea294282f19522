/* ============================================================================
   margin_monitor_tt.lib : monitor black-box view, TT 0.7 V 25 C
   ============================================================================ */

/* The count and strobe change on the monitor's own oscillator, asynchronously
   to every clock of the block, so no pin has a timing arc. The output stage
   is taken as a 1.4 kohm driver, which gives about 70 ps of slew at the
   maximum load. The timer sees only the load and capacitance limits. */

/* IR analysis takes 0.3 mW per monitor instance from the sign-off limits.
   The leakage below is kept at 1 nW so that this power is not counted twice. */

library (margin_monitor_tt) {

  /* --------------------------------------------------------------------------
     Units and conditions
     -------------------------------------------------------------------------- */
  delay_model                    : table_lookup ;
  time_unit                      : "1ps" ;
  voltage_unit                   : "1V" ;
  current_unit                   : "1mA" ;
  pulling_resistance_unit        : "1kohm" ;
  leakage_power_unit             : "1pW" ;
  capacitive_load_unit (1, ff) ;

  nom_process                    : 1 ;
  nom_temperature                : 25 ;
  nom_voltage                    : 0.7 ;
  voltage_map (VDD, 0.7) ;
  voltage_map (VSS, 0) ;

  operating_conditions (PVT_0P7V_25C) {
    process                      : 1 ;
    temperature                  : 25 ;
    voltage                      : 0.7 ;
  }
  default_operating_conditions   : PVT_0P7V_25C ;

  input_threshold_pct_rise       : 50 ;
  input_threshold_pct_fall       : 50 ;
  output_threshold_pct_rise      : 50 ;
  output_threshold_pct_fall      : 50 ;
  slew_lower_threshold_pct_rise  : 10 ;
  slew_lower_threshold_pct_fall  : 10 ;
  slew_upper_threshold_pct_rise  : 90 ;
  slew_upper_threshold_pct_fall  : 90 ;
  slew_derate_from_library       : 1 ;
  default_max_transition         : 320 ;
  default_cell_leakage_power     : 0 ;

  /* --------------------------------------------------------------------------
     Bus types
     -------------------------------------------------------------------------- */
  type (bus_8) {
    base_type                    : array ;
    data_type                    : bit ;
    bit_width                    : 8 ;
    bit_from                     : 7 ;
    bit_to                       : 0 ;
    downto                       : true ;
  }
  type (bus_12) {
    base_type                    : array ;
    data_type                    : bit ;
    bit_width                    : 12 ;
    bit_from                     : 11 ;
    bit_to                       : 0 ;
    downto                       : true ;
  }

  /* --------------------------------------------------------------------------
     Monitor
     -------------------------------------------------------------------------- */
  cell (margin_monitor) {
    area                         : 80 ;
    is_macro_cell                : true ;
    dont_touch                   : true ;
    dont_use                     : true ;
    cell_leakage_power           : 1000 ;

    pg_pin (VDD) {
      pg_type                    : primary_power ;
      voltage_name               : "VDD" ;
    }
    pg_pin (VSS) {
      pg_type                    : primary_ground ;
      voltage_name               : "VSS" ;
    }

    pin (enable) {
      direction                  : input ;
      capacitance                : 0.60 ;
      max_transition             : 320 ;
      related_power_pin          : VDD ;
      related_ground_pin         : VSS ;
    }
    bus (trim) {
      bus_type                   : bus_8 ;
      direction                  : input ;
      capacitance                : 0.60 ;
      max_transition             : 320 ;
      related_power_pin          : VDD ;
      related_ground_pin         : VSS ;
    }

    bus (code) {
      bus_type                   : bus_12 ;
      direction                  : output ;
      max_capacitance            : 23.04 ;
      related_power_pin          : VDD ;
      related_ground_pin         : VSS ;
    }
    pin (strobe) {
      direction                  : output ;
      max_capacitance            : 23.04 ;
      related_power_pin          : VDD ;
      related_ground_pin         : VSS ;
    }
  }
}
