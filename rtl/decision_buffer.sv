module decision_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_clear,

  input  logic        push,
  input  logic [23:0] push_data,
  input  logic        push_last,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 3;

  logic [24:0] entry [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  count;
  logic        load;
  logic        pop;
  logic        bypass;
  logic        store;

  assign load = !m_axis_tvalid || m_axis_tready;
  assign pop = load && count != 2'd0;
  assign bypass = load && count == 2'd0 && push;
  assign store = push && !bypass;

  // port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (port_clear) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= entry[head][24];
      m_axis_tdata <= entry[head][23:0];
    end else if (bypass) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= push_last;
      m_axis_tdata <= push_data;
    end else if (load) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (store) begin
      entry[tail] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
    end else begin
      if (pop) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end

      if (store) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end

      count <= count + 2'(store) - 2'(pop);
    end
  end

endmodule
