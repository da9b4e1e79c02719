module traceback (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_clear,

  input  logic        start,
  input  logic        start_bank,
  input  logic [7:0]  start_length,
  input  logic [3:0]  start_final_state,
  input  logic        start_modulation,
  input  logic        start_truncated,
  input  logic [4:0]  start_burst_number,

  output logic        tb_read,
  output logic        tb_bank,
  output logic [7:0]  tb_address,
  input  logic [47:0] tb_point,
  input  logic [31:0] tb_pred,
  input  logic [63:0] tb_margin,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        busy,
  output logic        done
);

  // A read is issued only when the word it returns has a place in the port register or the
  // skid entries, so the walk never stalls between the read and the push.
  localparam logic [2:0] CAPACITY = 3'd4;

  logic       running;
  logic       accept;
  logic       issue;
  logic [2:0] outstanding;
  logic       read_at_pins;
  logic       read_registered;

  logic [3:0] trace_state;
  logic [7:0] period;
  logic [3:0] reliability_pending;
  logic [3:0] reliability;
  logic       modulation;
  logic       truncated;
  logic [4:0] burst_number;

  logic [1:0]  pred_choice;
  logic [2:0]  point;
  logic [3:0]  margin;
  logic [23:0] word;
  logic        word_last;

  // read issue
  assign accept = m_axis_tvalid && m_axis_tready;
  assign issue = tb_address != 8'd0 && (outstanding != CAPACITY || accept);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tb_read <= 1'b0;
      tb_bank <= 1'b0;
      tb_address <= 8'd0;
    end else if (start) begin
      tb_read <= 1'b0;
      tb_bank <= start_bank;
      tb_address <= start_length;
    end else begin
      tb_read <= issue;
      if (issue) begin
        tb_address <= tb_address - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(accept);
    end
  end

  // read latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_at_pins <= 1'b0;
      read_registered <= 1'b0;
    end else begin
      read_at_pins <= tb_read;
      read_registered <= read_at_pins;
    end
  end

  // fields of the traced state
  assign pred_choice = tb_pred[2 * trace_state +: 2];
  assign point = tb_point[3 * trace_state +: 3];
  assign margin = tb_margin[4 * trace_state +: 4];

  // The margin written at step k ranks symbol k - 2, so it waits two steps for its symbol.
  assign word = {burst_number, truncated, modulation, period, reliability, trace_state[3:2], point};
  assign word_last = period == 8'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trace_state <= 4'd0;
      period <= 8'd0;
      reliability_pending <= 4'd0;
      reliability <= 4'd0;
      modulation <= 1'b0;
      truncated <= 1'b0;
      burst_number <= 5'd0;
    end else if (start) begin
      trace_state <= start_final_state;
      period <= start_length - 8'd1;
      reliability_pending <= 4'd0;
      reliability <= 4'd0;
      modulation <= start_modulation;
      truncated <= start_truncated;
      burst_number <= start_burst_number;
    end else if (read_registered) begin
      trace_state <= {trace_state[1:0], pred_choice};
      period <= period - 8'd1;
      reliability_pending <= margin;
      reliability <= reliability_pending;
    end
  end

  // output
  decision_buffer u_decision_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_clear    (port_clear),
    .push          (read_registered),
    .push_data     (word),
    .push_last     (word_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // busy until the last beat is accepted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= accept && m_axis_tlast;
      if (start) begin
        running <= 1'b1;
      end else if (accept && m_axis_tlast) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running || done;

endmodule
