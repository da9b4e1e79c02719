module burst_estimator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic               start_buffer,
  input  logic [2:0]         start_code,
  input  logic [7:0]         start_noise_floor,
  input  logic [47:0]        est_data,
  output logic               est_read,
  output logic               est_buffer,
  output logic [7:0]         est_address,
  output logic               done,
  output logic               busy,
  output logic        [20:0] w00 [2],
  output logic        [20:0] w11 [2],
  output logic signed [21:0] w10_re [2],
  output logic signed [21:0] w10_im [2],
  output logic signed [13:0] g_re [2][2][4],
  output logic signed [13:0] g_im [2][2][4],
  output logic        [28:0] energy [2]
);

  localparam logic [7:0] CORRELATION_START = 8'd66;

  typedef enum logic [1:0] {
    IDLE,
    CORRELATE,
    RESIDUAL,
    PROGRAM
  } phase_t;

  typedef enum logic [2:0] {
    OP_MAC,
    OP_WAIT_PIPE,
    OP_ROOT,
    OP_WAIT_ROOT,
    OP_FINISH
  } operation_t;

  // sample tags follow each read to its data, two cycles later
  typedef struct packed {
    logic       correlate;
    logic       residual;
    logic [1:0] tap;
    logic [4:0] index;
    logic [2:0] step;
    logic       negative;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       covariance;
    logic [1:0] sum_index;
    logic       first;
    logic       high;
    logic       last;
    logic [4:0] dest;
  } mac_control_t;

  // operand and destination codes of the multiply-accumulate unit
  localparam logic [4:0] A_C10_RE = 5'd4;
  localparam logic [4:0] A_C10_IM = 5'd5;
  localparam logic [4:0] A_L10_RE = 5'd6;
  localparam logic [4:0] A_L10_IM = 5'd7;
  localparam logic [4:0] A_T_RE = 5'd8;
  localparam logic [4:0] A_T_IM = 5'd9;
  localparam logic [4:0] A_W00 = 5'd10;
  localparam logic [4:0] A_W11 = 5'd11;
  localparam logic [4:0] A_W10_RE = 5'd12;
  localparam logic [4:0] A_W10_IM = 5'd13;
  localparam logic [4:0] A_G = 5'd16;
  localparam logic [4:0] B_W00_LOW = 5'd4;
  localparam logic [4:0] B_W00_HIGH = 5'd5;
  localparam logic [4:0] B_W11_LOW = 5'd6;
  localparam logic [4:0] B_W11_HIGH = 5'd7;
  localparam logic [4:0] B_L10_RE_LOW = 5'd8;
  localparam logic [4:0] B_L10_RE_HIGH = 5'd9;
  localparam logic [4:0] B_L10_IM_LOW = 5'd10;
  localparam logic [4:0] B_L10_IM_HIGH = 5'd11;
  localparam logic [4:0] B_G = 5'd12;
  localparam logic [4:0] B_H = 5'd16;
  localparam logic [4:0] DEST_L10_RE = 5'd1;
  localparam logic [4:0] DEST_L10_IM = 5'd2;
  localparam logic [4:0] DEST_PIVOT1 = 5'd3;
  localparam logic [4:0] DEST_T_RE = 5'd4;
  localparam logic [4:0] DEST_T_IM = 5'd5;
  localparam logic [4:0] DEST_W10_RE = 5'd6;
  localparam logic [4:0] DEST_W10_IM = 5'd7;
  localparam logic [4:0] DEST_ENERGY = 5'd8;
  localparam logic [4:0] DEST_G = 5'd16;

  // training codes of the normal burst, TS 45.002 section 5.2.3, first symbol in bit 0
  function automatic logic [25:0] training_code(input logic [2:0] code);
    case (code)
      3'd0: return 26'h3a443a4;
      3'd1: return 26'h3b47bb4;
      3'd2: return 26'h1c25dc2;
      3'd3: return 26'h1e22de2;
      3'd4: return 26'h3582758;
      3'd5: return 26'h1720d72;
      3'd6: return 26'h3e51be5;
      default: return 26'h0f748f7;
    endcase
  endfunction

  function automatic logic signed [47:0] clamp(input logic signed [47:0] value, input int bits);
    logic signed [47:0] high;
    logic signed [47:0] low;
    high = (48'sd1 <<< (bits - 1)) - 48'sd1;
    low = -(48'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  phase_t      phase;
  logic        set_index;
  logic [25:0] code_pattern;
  logic [7:0]  noise_floor;
  logic [1:0]  correlation_tap;
  logic [4:0]  correlation_index;
  logic [4:0]  period;
  logic [2:0]  period_step;
  logic [5:0]  program_step;

  assign est_buffer = set_index;

  // read sequencing
  tag_t tag_issue;
  tag_t tag_read;
  tag_t tag_wait;
  tag_t tag_data;
  tag_t tag_square;
  logic read_next;
  logic [7:0] address_next;
  logic [4:0] residual_sign_index;

  assign residual_sign_index = period + 5'd5 - 5'(period_step[2:1]);

  always_comb begin
    tag_issue = '0;
    read_next = 1'b0;
    address_next = est_address;
    if (phase == CORRELATE) begin
      // index 16 reads nothing and turns the two sums of a tap into its estimate
      tag_issue.correlate = 1'b1;
      tag_issue.tap = correlation_tap;
      tag_issue.index = correlation_index;
      tag_issue.negative = code_pattern[5 + correlation_index[3:0]];
      read_next = ~correlation_index[4];
      address_next = CORRELATION_START + 8'(correlation_tap) + 8'(correlation_index[3:0]);
    end else if (phase == RESIDUAL) begin
      tag_issue.residual = 1'b1;
      tag_issue.index = period;
      tag_issue.step = period_step;
      tag_issue.negative = code_pattern[residual_sign_index];
      read_next = (period_step == 3'd0) & ~period[4];
      address_next = CORRELATION_START + 8'(period);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      est_read <= 1'b0;
      est_address <= '0;
      tag_read <= '0;
      tag_wait <= '0;
      tag_data <= '0;
      tag_square <= '0;
    end else begin
      est_read <= read_next;
      est_address <= address_next;
      tag_read <= tag_issue;
      tag_wait <= tag_read;
      tag_data <= tag_wait;
      tag_square <= tag_data;
    end
  end

  // correlation and residual accumulators, one per component
  logic signed [11:0] sample_part [4];
  logic signed [17:0] accumulator [4];
  logic signed [17:0] accumulated [4];
  logic signed [13:0] h_re [2][4];
  logic signed [13:0] h_im [2][4];
  logic signed [11:0] residual [4];
  logic               tap_finish;
  logic [4:0]         b_select;
  logic signed [17:0] accumulate_base [4];
  logic signed [17:0] accumulate_operand [4];
  logic               accumulate_negative [4];
  logic [2:0]         h_select;
  logic signed [13:0] tap_value [2];

  // the residual pass and the program never read taps in the same cycle
  assign h_select = tag_data.residual ? tag_data.step : b_select[2:0];
  assign tap_finish = tag_data.correlate & tag_data.index[4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      sample_part[component] = est_data[12*component +: 12];
    end
    for (int branch = 0; branch < 2; branch++) begin
      tap_value[branch] = h_select[0] ? h_im[branch][h_select[2:1]] : h_re[branch][h_select[2:1]];
    end
    for (int component = 0; component < 4; component++) begin
      if (tap_finish) begin
        // h = (c_re + c_im, c_im - c_re) / 8, with the rounding offset loaded into c_im
        accumulate_base[component] = accumulator[component];
        accumulate_operand[component] = accumulator[component ^ 1];
        accumulate_negative[component] = component % 2 == 1;
      end else if (tag_data.correlate) begin
        if (tag_data.index == 5'd0) begin
          accumulate_base[component] = (component % 2 == 1) ? 18'sd4 : 18'sd0;
        end else begin
          accumulate_base[component] = accumulator[component];
        end
        accumulate_operand[component] = 18'(sample_part[component]);
        accumulate_negative[component] = tag_data.negative;
      end else begin
        accumulate_base[component] = (tag_data.step == 3'd0) ? {16'(sample_part[component]), 2'b10} : accumulator[component];
        accumulate_operand[component] = 18'(tap_value[component / 2]);
        if (component % 2 == 0) begin
          accumulate_negative[component] = tag_data.step[0] ? tag_data.negative : ~tag_data.negative;
        end else begin
          accumulate_negative[component] = ~tag_data.negative;
        end
      end
      if (accumulate_negative[component]) begin
        accumulated[component] = accumulate_base[component] - accumulate_operand[component];
      end else begin
        accumulated[component] = accumulate_base[component] + accumulate_operand[component];
      end
    end
  end

  // the residual of a period is complete when the next period's sample arrives
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int component = 0; component < 4; component++) begin
        accumulator[component] <= '0;
        residual[component] <= '0;
      end
      for (int branch = 0; branch < 2; branch++) begin
        for (int tap = 0; tap < 4; tap++) begin
          h_re[branch][tap] <= '0;
          h_im[branch][tap] <= '0;
        end
      end
    end else begin
      if (tag_data.correlate | (tag_data.residual & ~tag_data.index[4])) begin
        for (int component = 0; component < 4; component++) begin
          accumulator[component] <= accumulated[component];
        end
      end
      if (tag_data.residual & (tag_data.step == 3'd0) & (tag_data.index != 5'd0)) begin
        for (int component = 0; component < 4; component++) begin
          residual[component] <= 12'(clamp(48'(accumulator[component] >>> 2), 12));
        end
      end
      if (tap_finish) begin
        for (int branch = 0; branch < 2; branch++) begin
          h_re[branch][tag_data.tap] <= 14'(clamp(48'(accumulated[2*branch] >>> 3), 14));
          h_im[branch][tag_data.tap] <= 14'(clamp(48'(accumulated[2*branch+1] >>> 3), 14));
        end
      end
    end
  end

  // program of the multiply-accumulate unit after the covariance
  operation_t   program_operation;
  logic [4:0]   program_a;
  logic [4:0]   program_b;
  logic         program_subtract;
  mac_control_t program_control;
  logic [2:0]   g0_index;
  logic [4:0]   g1_index;
  logic [1:0]   g1_tap;
  logic [2:0]   g1_role;
  logic [1:0]   w10_index;
  logic [1:0]   energy_index;

  assign g0_index = 3'(program_step - 6'd16);
  assign g1_index = 5'(program_step - 6'd30);
  assign g1_tap = 2'(g1_index / 5'd6);
  assign g1_role = 3'(g1_index % 5'd6);
  assign w10_index = 2'(program_step - 6'd25);
  assign energy_index = 2'(program_step - 6'd54);

  // a B operand wider than the multiplier takes a low pass and a high pass
  always_comb begin
    program_operation = OP_MAC;
    program_a = '0;
    program_b = '0;
    program_subtract = 1'b0;
    program_control = '0;
    program_control.valid = 1'b1;
    program_control.first = 1'b1;
    program_control.last = 1'b1;
    case (program_step)
      6'd0: program_operation = OP_WAIT_PIPE;
      6'd1: program_operation = OP_ROOT;
      6'd2: program_operation = OP_WAIT_ROOT;
      6'd3, 6'd4: begin
        program_a = A_C10_RE;
        program_b = program_step[0] ? B_W00_LOW : B_W00_HIGH;
        program_control.first = program_step[0];
        program_control.last = ~program_step[0];
        program_control.dest = DEST_L10_RE;
      end
      6'd5, 6'd6: begin
        program_a = A_C10_IM;
        program_b = program_step[0] ? B_W00_LOW : B_W00_HIGH;
        program_control.first = program_step[0];
        program_control.last = ~program_step[0];
        program_control.dest = DEST_L10_IM;
      end
      6'd7: program_operation = OP_WAIT_PIPE;
      6'd8, 6'd9, 6'd10, 6'd11: begin
        program_a = program_step[1] ? A_L10_IM : A_L10_RE;
        program_b = {3'b010, program_step[1], program_step[0]};
        program_subtract = 1'b1;
        program_control.first = program_step == 6'd8;
        program_control.last = program_step == 6'd11;
        program_control.dest = DEST_PIVOT1;
      end
      6'd12, 6'd13, 6'd14, 6'd15: begin
        program_a = A_W00;
        program_b = {3'b010, program_step[1], program_step[0]};
        program_control.first = ~program_step[0];
        program_control.last = program_step[0];
        program_control.dest = program_step[1] ? DEST_T_IM : DEST_T_RE;
      end
      6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: begin
        program_a = A_W00;
        program_b = B_H | {2'b00, g0_index};
        program_control.dest = DEST_G | {2'b00, g0_index};
      end
      6'd24: program_operation = OP_WAIT_ROOT;
      6'd25, 6'd26, 6'd27, 6'd28: begin
        program_a = w10_index[1] ? A_T_IM : A_T_RE;
        program_b = w10_index[0] ? B_W11_HIGH : B_W11_LOW;
        program_subtract = 1'b1;
        program_control.first = ~w10_index[0];
        program_control.last = w10_index[0];
        program_control.dest = w10_index[1] ? DEST_W10_IM : DEST_W10_RE;
      end
      6'd29: program_operation = OP_WAIT_PIPE;
      6'd54, 6'd55, 6'd56, 6'd57: begin
        program_a = A_G | {3'b000, energy_index};
        program_b = B_G | {3'b000, energy_index};
        program_control.first = energy_index == 2'd0;
        program_control.last = energy_index == 2'd3;
        program_control.dest = DEST_ENERGY;
      end
      6'd58: program_operation = OP_FINISH;
      default: begin
        // g1 = w10 h0 + w11 h1, three products a component
        program_control.first = (g1_role == 3'd0) | (g1_role == 3'd3);
        program_control.last = (g1_role == 3'd2) | (g1_role == 3'd5);
        program_control.dest = DEST_G | {2'b01, g1_tap, g1_role >= 3'd3};
        case (g1_role)
          3'd0: begin
            program_a = A_W10_RE;
            program_b = B_H | {2'b00, g1_tap, 1'b0};
          end
          3'd1: begin
            program_a = A_W10_IM;
            program_b = B_H | {2'b00, g1_tap, 1'b1};
            program_subtract = 1'b1;
          end
          3'd2: begin
            program_a = A_W11;
            program_b = B_H | {2'b01, g1_tap, 1'b0};
          end
          3'd3: begin
            program_a = A_W10_RE;
            program_b = B_H | {2'b00, g1_tap, 1'b1};
          end
          3'd4: begin
            program_a = A_W10_IM;
            program_b = B_H | {2'b00, g1_tap, 1'b0};
          end
          default: begin
            program_a = A_W11;
            program_b = B_H | {2'b01, g1_tap, 1'b1};
          end
        endcase
      end
    endcase
  end

  // covariance products, eight a period, from the residual register
  logic [4:0]   covariance_a;
  logic [4:0]   covariance_b;
  mac_control_t covariance_control;
  logic         covariance_issue;

  assign covariance_issue = tag_square.residual & (tag_square.index != 5'd0);

  always_comb begin
    covariance_control = '0;
    covariance_control.valid = 1'b1;
    covariance_control.covariance = 1'b1;
    covariance_control.sum_index = tag_square.step[2:1];
    covariance_control.first = (tag_square.index == 5'd1) & ~tag_square.step[0];
    case (tag_square.step)
      3'd0: begin
        covariance_a = 5'd0;
        covariance_b = 5'd0;
      end
      3'd1: begin
        covariance_a = 5'd1;
        covariance_b = 5'd1;
      end
      3'd2: begin
        covariance_a = 5'd2;
        covariance_b = 5'd2;
      end
      3'd3: begin
        covariance_a = 5'd3;
        covariance_b = 5'd3;
      end
      3'd4: begin
        covariance_a = 5'd2;
        covariance_b = 5'd0;
      end
      3'd5: begin
        covariance_a = 5'd3;
        covariance_b = 5'd1;
      end
      3'd6: begin
        covariance_a = 5'd3;
        covariance_b = 5'd0;
      end
      default: begin
        covariance_a = 5'd2;
        covariance_b = 5'd1;
      end
    endcase
  end

  // the decoded instruction is registered, so the program decode stays off the operand paths
  logic               staged_valid;
  logic [4:0]         staged_a;
  logic [4:0]         staged_b;
  logic               staged_subtract;
  mac_control_t       staged_control;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
      staged_a <= '0;
      staged_b <= '0;
      staged_subtract <= 1'b0;
      staged_control <= '0;
    end else begin
      staged_valid <= (phase == PROGRAM) & (program_operation == OP_MAC);
      staged_a <= program_a;
      staged_b <= program_b;
      staged_subtract <= program_subtract;
      staged_control <= program_control;
    end
  end

  // operand selection
  logic [4:0]         a_select;
  logic               negate;
  mac_control_t       issue_control;
  logic signed [24:0] a_chosen;
  logic signed [24:0] a_value;
  logic signed [13:0] b_value;
  logic signed [28:0] covariance_sum [4];
  logic signed [15:0] l10_re;
  logic signed [15:0] l10_im;
  logic signed [23:0] t_re;
  logic signed [23:0] t_im;
  logic signed [13:0] g_tap0 [4];

  assign a_select = staged_valid ? staged_a : covariance_a;
  assign b_select = staged_valid ? staged_b : covariance_b;
  assign negate = staged_valid ? staged_subtract : (tag_square.step == 3'd7);

  always_comb begin
    g_tap0[0] = g_re[set_index][0][0];
    g_tap0[1] = g_im[set_index][0][0];
    g_tap0[2] = g_re[set_index][1][0];
    g_tap0[3] = g_im[set_index][1][0];

    if (staged_valid) begin
      issue_control = staged_control;
    end else if (covariance_issue) begin
      issue_control = covariance_control;
    end else begin
      issue_control = '0;
    end
    issue_control.high = ~b_select[4] & (b_select[3] ^ b_select[2]) & b_select[0];

    case (a_select)
      5'd0, 5'd1, 5'd2, 5'd3: a_chosen = 25'(residual[a_select[1:0]]);
      A_C10_RE: a_chosen = covariance_sum[2][28:4];
      A_C10_IM: a_chosen = covariance_sum[3][28:4];
      A_L10_RE: a_chosen = 25'(l10_re);
      A_L10_IM: a_chosen = 25'(l10_im);
      A_T_RE: a_chosen = 25'(t_re);
      A_T_IM: a_chosen = 25'(t_im);
      A_W00: a_chosen = 25'(w00[set_index]);
      A_W11: a_chosen = 25'(w11[set_index]);
      A_W10_RE: a_chosen = 25'(w10_re[set_index]);
      A_W10_IM: a_chosen = 25'(w10_im[set_index]);
      default: a_chosen = 25'(g_tap0[a_select[1:0]]);
    endcase
    a_value = negate ? -a_chosen : a_chosen;

    if (b_select[4]) begin
      b_value = tap_value[b_select[3]];
    end else begin
      case (b_select[3:0])
        4'd0, 4'd1, 4'd2, 4'd3: b_value = 14'(residual[b_select[1:0]]);
        B_W00_LOW[3:0]: b_value = {1'b0, w00[set_index][12:0]};
        B_W00_HIGH[3:0]: b_value = 14'(w00[set_index][20:13]);
        B_W11_LOW[3:0]: b_value = {1'b0, w11[set_index][12:0]};
        B_W11_HIGH[3:0]: b_value = 14'(w11[set_index][20:13]);
        B_L10_RE_LOW[3:0]: b_value = {1'b0, l10_re[12:0]};
        B_L10_RE_HIGH[3:0]: b_value = 14'($signed(l10_re[15:13]));
        B_L10_IM_LOW[3:0]: b_value = {1'b0, l10_im[12:0]};
        B_L10_IM_HIGH[3:0]: b_value = 14'($signed(l10_im[15:13]));
        default: b_value = g_tap0[b_select[1:0]];
      endcase
    end
  end

  // multiply-accumulate pipeline: operands, product rows, sum, result
  logic signed [24:0] operand_a;
  logic signed [13:0] operand_b;
  logic        [47:0] product_sum;
  logic        [47:0] product_carry;
  mac_control_t       control_operand;
  mac_control_t       control_rows;
  mac_control_t       control_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_a <= '0;
      operand_b <= '0;
      control_operand <= '0;
      control_rows <= '0;
      control_sum <= '0;
    end else begin
      operand_a <= a_value;
      operand_b <= b_value;
      control_operand <= issue_control;
      control_rows <= control_operand;
      control_sum <= control_rows;
    end
  end

  pipelined_multiplier #(
    .A_BITS   (25),
    .B_BITS   (14),
    .OUT_BITS (48)
  ) u_multiplier (
    .clk           (clk),
    .reset_n       (reset_n),
    .a             (operand_a),
    .b             (operand_b),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // a load adds the rounding offset of the result, so rounding later is only a shift
  logic signed [47:0] pivot1_base;
  logic signed [47:0] load_value;
  logic signed [47:0] running_value;
  logic        [47:0] shifted_sum;
  logic        [47:0] shifted_carry;
  logic signed [47:0] sum_next;
  logic signed [47:0] mac_sum;

  always_comb begin
    if (control_rows.covariance) begin
      load_value = 48'sd8;
    end else begin
      case (control_rows.dest)
        DEST_L10_RE, DEST_L10_IM: load_value = 48'sd131072;
        DEST_PIVOT1: load_value = pivot1_base;
        DEST_T_RE, DEST_T_IM: load_value = 48'sd128;
        DEST_W10_RE, DEST_W10_IM: load_value = 48'sd8191;
        DEST_ENERGY: load_value = 48'sd0;
        default: load_value = 48'sd524288;
      endcase
    end
    if (control_rows.first) begin
      running_value = load_value;
    end else if (control_rows.covariance) begin
      running_value = 48'(covariance_sum[control_rows.sum_index]);
    end else begin
      running_value = mac_sum;
    end
    shifted_sum = control_rows.high ? product_sum << 13 : product_sum;
    shifted_carry = control_rows.high ? product_carry << 13 : product_carry;
    sum_next = running_value + $signed(shifted_sum) + $signed(shifted_carry);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mac_sum <= '0;
      for (int index = 0; index < 4; index++) begin
        covariance_sum[index] <= '0;
      end
    end else if (control_rows.valid) begin
      if (control_rows.covariance) begin
        covariance_sum[control_rows.sum_index] <= 29'(sum_next);
      end else begin
        mac_sum <= sum_next;
      end
    end
  end

  // reciprocal square roots of the two pivots
  logic               root_start;
  logic        [25:0] root_value;
  logic               root_done;
  logic        [20:0] root_result;
  logic               root_second;
  logic               pivot1_ready;
  logic signed [47:0] pivot1;
  logic        [25:0] pivot0;

  assign pivot0 = 26'(covariance_sum[0][28:4]) + 26'(noise_floor);
  assign pivot1 = mac_sum >>> 4;
  assign pivot1_ready = control_sum.valid & control_sum.last & (control_sum.dest == DEST_PIVOT1);
  assign root_start = pivot1_ready | ((phase == PROGRAM) & (program_operation == OP_ROOT));

  always_comb begin
    if (!pivot1_ready) begin
      root_value = pivot0;
    end else if (pivot1 < 48'sd1) begin
      root_value = 26'd1;
    end else begin
      root_value = pivot1[25:0];
    end
  end

  rsqrt_serial u_rsqrt (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (root_start),
    .value   (root_value),
    .done    (root_done),
    .result  (root_result)
  );

  // results
  logic       result_write;
  logic [4:0] result_dest;

  assign result_write = control_sum.valid & control_sum.last & ~control_sum.covariance;
  assign result_dest = control_sum.dest;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      l10_re <= '0;
      l10_im <= '0;
      t_re <= '0;
      t_im <= '0;
      pivot1_base <= '0;
      root_second <= 1'b0;
      for (int set = 0; set < 2; set++) begin
        w00[set] <= '0;
        w11[set] <= '0;
        w10_re[set] <= '0;
        w10_im[set] <= '0;
        energy[set] <= '0;
        for (int branch = 0; branch < 2; branch++) begin
          for (int tap = 0; tap < 4; tap++) begin
            g_re[set][branch][tap] <= '0;
            g_im[set][branch][tap] <= '0;
          end
        end
      end
    end else begin
      if ((phase == PROGRAM) & (program_operation == OP_ROOT)) begin
        pivot1_base <= {19'd0, covariance_sum[1][28:4] + 25'(noise_floor), 4'b0111};
        root_second <= 1'b0;
      end
      if (pivot1_ready) begin
        root_second <= 1'b1;
      end
      if (root_done) begin
        if (root_second) begin
          w11[set_index] <= root_result;
        end else begin
          w00[set_index] <= root_result;
        end
      end
      if (result_write) begin
        case (result_dest)
          DEST_L10_RE: l10_re <= 16'(clamp(mac_sum >>> 18, 16));
          DEST_L10_IM: l10_im <= 16'(clamp(mac_sum >>> 18, 16));
          DEST_T_RE: t_re <= 24'(clamp(mac_sum >>> 8, 24));
          DEST_T_IM: t_im <= 24'(clamp(mac_sum >>> 8, 24));
          DEST_W10_RE: w10_re[set_index] <= 22'(clamp(mac_sum >>> 14, 22));
          DEST_W10_IM: w10_im[set_index] <= 22'(clamp(mac_sum >>> 14, 22));
          DEST_ENERGY: energy[set_index] <= mac_sum[28:0];
          default: begin
            if (result_dest[4]) begin
              if (result_dest[0]) begin
                g_im[set_index][result_dest[3]][result_dest[2:1]] <= 14'(clamp(mac_sum >>> 20, 14));
              end else begin
                g_re[set_index][result_dest[3]][result_dest[2:1]] <= 14'(clamp(mac_sum >>> 20, 14));
              end
            end
          end
        endcase
      end
    end
  end

  // sequencing
  logic tags_empty;
  logic products_empty;

  assign tags_empty = ~(tag_read.correlate | tag_read.residual | tag_wait.correlate | tag_wait.residual
                        | tag_data.correlate | tag_data.residual | tag_square.residual);
  assign products_empty = ~(staged_valid | control_operand.valid | control_rows.valid);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      set_index <= 1'b0;
      code_pattern <= '0;
      noise_floor <= '0;
      correlation_tap <= '0;
      correlation_index <= '0;
      period <= '0;
      period_step <= '0;
      program_step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CORRELATE;
            set_index <= start_buffer;
            code_pattern <= training_code(start_code);
            noise_floor <= start_noise_floor;
            correlation_tap <= '0;
            correlation_index <= '0;
            busy <= 1'b1;
          end
        end
        CORRELATE: begin
          correlation_index <= correlation_index + 5'd1;
          if (correlation_index[4]) begin
            correlation_index <= '0;
            correlation_tap <= correlation_tap + 2'd1;
          end
          if (correlation_index[4] & (correlation_tap == 2'd3)) begin
            phase <= RESIDUAL;
            period <= '0;
            period_step <= '0;
          end
        end
        RESIDUAL: begin
          period_step <= period_step + 3'd1;
          if (period_step == 3'd7) begin
            period <= period + 5'd1;
            if (period == 5'd16) begin
              phase <= PROGRAM;
              program_step <= '0;
            end
          end
        end
        default: begin
          case (program_operation)
            OP_WAIT_PIPE: begin
              if (tags_empty & products_empty) begin
                program_step <= program_step + 6'd1;
              end
            end
            OP_WAIT_ROOT: begin
              if (root_done) begin
                program_step <= program_step + 6'd1;
              end
            end
            OP_FINISH: begin
              if (products_empty & ~control_sum.valid) begin
                phase <= IDLE;
                done <= 1'b1;
              end
            end
            default: begin
              program_step <= program_step + 6'd1;
            end
          endcase
        end
      endcase
    end
  end

endmodule
