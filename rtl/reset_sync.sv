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
  // synchronized and the port flops see their clear one cycle before the rest of the core.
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
