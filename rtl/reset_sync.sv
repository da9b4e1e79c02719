module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic port_clear,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic clear_stage;
  logic release_stage;

  // None of these flops has an asynchronous clear, so both edges of the pin are
  // synchronized. port_clear comes from the third flop and reset_n from the fourth,
  // so the port flops take their clear through D at the edge at which reset_n falls.
  always_ff @(posedge clk) begin
    first_stage <= raw_reset_n;
    second_stage <= first_stage;
    clear_stage <= ~second_stage;
    release_stage <= ~clear_stage;
  end

  // test bypass
  assign port_clear = clear_stage & ~scan_mode;
  assign reset_n = scan_mode ? raw_reset_n : release_stage;

endmodule
