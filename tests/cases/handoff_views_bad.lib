/* ============================================================================
   handoff_views_bad.lib : timing view of another cell area
   ============================================================================ */

library (handoff_bad_slow) {
  time_unit : "1ps" ;
  cell ("handoff_bad") {
    area : 0.500;
    pg_pin ("VDD") {
      pg_type : primary_power ;
    }
    pin ("clk") {
      direction : input ;
    }
    pin ("din") {
      direction : input ;
    }
    bus ("dout") {
      pin ("dout[1]") {
        direction : output ;
      }
      pin ("dout[0]") {
        direction : output ;
      }
    }
  }
}
