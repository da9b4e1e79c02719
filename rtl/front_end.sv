module front_end (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic               start_buffer,
  input  logic [7:0]         start_length,
  input  logic        [20:0] w00,
  input  logic        [20:0] w11,
  input  logic signed [21:0] w10_re,
  input  logic signed [21:0] w10_im,
  input  logic [47:0]        fe_data,
  output logic               fe_read,
  output logic               fe_buffer,
  output logic [7:0]         fe_address,
  output logic               z_valid,
  output logic signed [13:0] z0_re,
  output logic signed [13:0] z0_im,
  output logic signed [13:0] z1_re,
  output logic signed [13:0] z1_im,
  input  logic               z_take
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] dest;
  } mac_control_t;

  // sample reads, at most two samples between read and take
  logic [7:0] length;
  logic [7:0] read_index;
  logic [1:0] alive;
  logic       read_wait;
  logic       read_data;
  logic       issuing;
  logic [2:0] issue_step;
  logic       engine_free;
  logic       slot_free;
  logic       read_next;

  assign engine_free = issuing ? (issue_step == 3'd4) : ~(fe_read | read_wait | read_data);
  assign slot_free = (alive != 2'd2) | z_take;
  assign read_next = (read_index != length) & engine_free & slot_free;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length <= '0;
      read_index <= '0;
      alive <= '0;
      fe_read <= 1'b0;
      fe_buffer <= 1'b0;
      fe_address <= '0;
      read_wait <= 1'b0;
      read_data <= 1'b0;
    end else begin
      read_wait <= fe_read;
      read_data <= read_wait;
      if (start) begin
        length <= start_length;
        read_index <= '0;
        alive <= '0;
        fe_read <= 1'b0;
        fe_buffer <= start_buffer;
      end else begin
        fe_read <= read_next;
        alive <= alive + 2'(read_next) - 2'(z_take);
        if (read_next) begin
          fe_address <= read_index;
          read_index <= read_index + 8'd1;
        end
      end
    end
  end

  // eight products a sample: z0 = w00 r0, z1 = w10 r0 + w11 r1
  logic signed [11:0] sample_part [4];
  logic signed [21:0] w_chosen;
  logic signed [22:0] w_value;
  logic signed [11:0] r_value;
  logic               negate;
  mac_control_t       issue_control;

  always_comb begin
    issue_control = '0;
    issue_control.valid = issuing;
    issue_control.first = 1'b1;
    issue_control.last = 1'b1;
    negate = 1'b0;
    case (issue_step)
      3'd0: begin
        w_chosen = {1'b0, w00};
        r_value = sample_part[0];
        issue_control.dest = 2'd0;
      end
      3'd1: begin
        w_chosen = {1'b0, w00};
        r_value = sample_part[1];
        issue_control.dest = 2'd1;
      end
      3'd2: begin
        w_chosen = w10_re;
        r_value = sample_part[0];
        issue_control.last = 1'b0;
      end
      3'd3: begin
        w_chosen = w10_im;
        r_value = sample_part[1];
        issue_control.first = 1'b0;
        negate = 1'b1;
        issue_control.last = 1'b0;
      end
      3'd4: begin
        w_chosen = {1'b0, w11};
        r_value = sample_part[2];
        issue_control.first = 1'b0;
        issue_control.dest = 2'd2;
      end
      3'd5: begin
        w_chosen = w10_re;
        r_value = sample_part[1];
        issue_control.last = 1'b0;
      end
      3'd6: begin
        w_chosen = w10_im;
        r_value = sample_part[0];
        issue_control.first = 1'b0;
        issue_control.last = 1'b0;
      end
      default: begin
        w_chosen = {1'b0, w11};
        r_value = sample_part[3];
        issue_control.first = 1'b0;
        issue_control.dest = 2'd3;
      end
    endcase
    w_value = negate ? -23'(w_chosen) : 23'(w_chosen);
  end

  logic signed [22:0] operand_w;
  logic signed [11:0] operand_r;
  logic        [35:0] product_sum;
  logic        [35:0] product_carry;
  mac_control_t       control_operand;
  mac_control_t       control_rows;
  mac_control_t       control_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int component = 0; component < 4; component++) begin
        sample_part[component] <= '0;
      end
      issuing <= 1'b0;
      issue_step <= '0;
      operand_w <= '0;
      operand_r <= '0;
      control_operand <= '0;
      control_rows <= '0;
      control_sum <= '0;
    end else begin
      if (read_data) begin
        for (int component = 0; component < 4; component++) begin
          sample_part[component] <= fe_data[12*component +: 12];
        end
      end
      if (start) begin
        issuing <= 1'b0;
      end else if (read_data) begin
        issuing <= 1'b1;
        issue_step <= '0;
      end else if (issuing) begin
        issuing <= issue_step != 3'd7;
        issue_step <= issue_step + 3'd1;
      end
      operand_w <= w_value;
      operand_r <= r_value;
      control_operand <= issue_control;
      control_rows <= control_operand;
      control_sum <= control_rows;
    end
  end

  pipelined_multiplier #(
    .A_BITS   (23),
    .B_BITS   (12),
    .OUT_BITS (36)
  ) u_multiplier (
    .clk           (clk),
    .reset_n       (reset_n),
    .a             (operand_w),
    .b             (operand_r),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // the load carries the rounding offset, so the result is a shift and a clamp
  logic signed [35:0] sum;
  logic signed [35:0] running_value;
  logic signed [35:0] shifted;
  logic signed [13:0] clamped;

  always_comb begin
    running_value = control_rows.first ? 36'sd131072 : sum;
    shifted = sum >>> 18;
    if (shifted > 36'sd8191) begin
      clamped = 14'sd8191;
    end else if (shifted < -36'sd8192) begin
      clamped = -14'sd8192;
    end else begin
      clamped = 14'(shifted);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum <= '0;
    end else if (control_rows.valid) begin
      sum <= running_value + $signed(product_sum) + $signed(product_carry);
    end
  end

  // staging holds the next sample while the trellis still works on the current one
  logic signed [13:0] staging [4];
  logic               staging_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int component = 0; component < 4; component++) begin
        staging[component] <= '0;
      end
      staging_valid <= 1'b0;
      z_valid <= 1'b0;
      z0_re <= '0;
      z0_im <= '0;
      z1_re <= '0;
      z1_im <= '0;
    end else if (start) begin
      staging_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      if (control_sum.valid & control_sum.last) begin
        staging[control_sum.dest] <= clamped;
      end
      if (staging_valid & (~z_valid | z_take)) begin
        z_valid <= 1'b1;
        z0_re <= staging[0];
        z0_im <= staging[1];
        z1_re <= staging[2];
        z1_im <= staging[3];
      end else if (z_take) begin
        z_valid <= 1'b0;
      end
      if (control_sum.valid & control_sum.last & (control_sum.dest == 2'd3)) begin
        staging_valid <= 1'b1;
      end else if (~z_valid | z_take) begin
        staging_valid <= 1'b0;
      end
    end
  end

endmodule
