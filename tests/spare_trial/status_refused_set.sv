// Sticky refused-tick status bit with a second set term, a tick while the engine is disabled.
module status_refused_set (
  input  logic status,        // cfg_status[STATUS_REFUSED]
  input  logic clear_write,   // register_write[REG_STATUS_CLEAR]
  input  logic clear_value,   // register_value[STATUS_REFUSED]
  input  logic refused,
  input  logic tick,
  input  logic enable,
  output logic status_next
);

  assign status_next = (status & ~(clear_write & clear_value)) | refused | (tick & ~enable);

endmodule
