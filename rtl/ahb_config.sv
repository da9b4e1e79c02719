module ahb_config #(
  parameter int LANES = 2
) (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        write_settings,
  output logic        enable,
  output logic [1:0]  reliability_shift,
  output logic [7:0]  noise_floor,
  input  logic        settings_pending,
  input  logic        core_loaded,
  input  logic [15:0] bursts_decoded,
  input  logic [15:0] bursts_dropped,
  input  logic [15:0] bursts_truncated
);

  localparam logic [31:0] ID_VALUE = 32'h5342_4551;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_NOISE_FLOOR = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_DECODED = 3'd4;
  localparam logic [2:0] INDEX_DROPPED = 3'd5;
  localparam logic [2:0] INDEX_TRUNCATED = 3'd6;
  localparam logic [2:0] INDEX_LANES = 3'd7;

  logic        selected;
  logic [2:0]  index;
  logic        writable;
  logic        allowed;
  logic        write_phase;
  logic        read_phase;
  logic [2:0]  phase_index;
  logic        error_first;
  logic        error_second;
  logic [31:0] read_value;

  // address phase decode
  assign selected = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[4:2];
  assign writable = (index == INDEX_CTRL) | (index == INDEX_NOISE_FLOOR);
  assign allowed = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[7:5] == 3'b000)
                 & (~ahb_hwrite | writable);

  // data phase
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_index <= 3'd0;
    end else if (ahb_hready) begin
      write_phase <= selected & allowed & ahb_hwrite;
      read_phase <= selected & allowed & ~ahb_hwrite;
      phase_index <= index;
    end
  end

  // two-cycle error response
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= selected & ~allowed;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // settings registers
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      enable <= 1'b1;
      reliability_shift <= 2'd0;
    end else if (write_phase && phase_index == INDEX_CTRL) begin
      enable <= ahb_hwdata[0];
      reliability_shift <= ahb_hwdata[5:4];
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      noise_floor <= 8'h10;
    end else if (write_phase && phase_index == INDEX_NOISE_FLOOR) begin
      noise_floor <= ahb_hwdata[7:0];
    end
  end

  // only CTRL and NOISE_FLOOR accept writes
  assign write_settings = write_phase;

  // read data
  always_comb begin
    read_value = 32'd0;
    case (phase_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_CTRL: begin
        read_value[0] = enable;
        read_value[5:4] = reliability_shift;
      end
      INDEX_NOISE_FLOOR: begin
        read_value[7:0] = noise_floor;
      end
      INDEX_STATUS: begin
        read_value[0] = settings_pending;
        read_value[1] = core_loaded;
      end
      INDEX_DECODED: begin
        read_value[15:0] = bursts_decoded;
      end
      INDEX_DROPPED: begin
        read_value[15:0] = bursts_dropped;
      end
      INDEX_TRUNCATED: begin
        read_value[15:0] = bursts_truncated;
      end
      INDEX_LANES: begin
        read_value[2:0] = 3'(LANES);
      end
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

endmodule
