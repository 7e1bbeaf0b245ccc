// ==========================================================================
// vte_reg_block.sv
// Control and status registers, frame start
// ==========================================================================

module vte_reg_block
  import vte_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,

  // Register access
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // Frame state
  input  logic [5:0]   tile_busy,
  input  logic         frame_done,
  output logic         frame_start,
  output vte_tile_pkg::frame_cfg_t frame_cfg
);

  logic        rst_q_n;
  logic [7:0]  tokens_q;
  logic [3:0]  layers_q;
  logic [4:0]  merge_q;
  logic [4:0]  shift_q_q;
  logic [4:0]  shift_k_q;
  logic [4:0]  shift_v_q;
  logic [4:0]  shift_score_q;
  logic [4:0]  shift_o_q;
  logic [4:0]  shift_fc1_q;
  logic [4:0]  shift_fc2_q;
  logic        busy_q;
  logic        error_q;
  logic [15:0] frames_q;
  logic [15:0] frames_next;
  logic        write_en;
  logic        start_cmd;
  logic        clear_cmd;
  logic        cfg_in_range;
  logic        start_ok;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_core_n;
  end

  // ------------------------------------------------------------------------
  // Frame configuration
  // ------------------------------------------------------------------------

  assign write_en = access_valid & access_write;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      tokens_q      <= 8'd128;
      layers_q      <= 4'd12;
      merge_q       <= 5'd16;
      shift_q_q     <= 5'd7;
      shift_k_q     <= 5'd7;
      shift_v_q     <= 5'd7;
      shift_score_q <= 5'd7;
      shift_o_q     <= 5'd7;
      shift_fc1_q   <= 5'd7;
      shift_fc2_q   <= 5'd7;
    end else if (write_en) begin
      case (access_addr)
        ADDR_TOKENS: begin
          tokens_q <= access_wdata[7:0];
        end
        ADDR_LAYERS: begin
          layers_q <= access_wdata[3:0];
        end
        ADDR_MERGE: begin
          merge_q <= access_wdata[4:0];
        end
        ADDR_SHIFT_QKV: begin
          shift_q_q <= access_wdata[4:0];
          shift_k_q <= access_wdata[12:8];
          shift_v_q <= access_wdata[20:16];
        end
        ADDR_SHIFT_ATTN: begin
          shift_score_q <= access_wdata[4:0];
          shift_o_q     <= access_wdata[12:8];
        end
        ADDR_SHIFT_MLP: begin
          shift_fc1_q <= access_wdata[4:0];
          shift_fc2_q <= access_wdata[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Start, busy and error
  // ------------------------------------------------------------------------

  assign start_cmd = write_en & (access_addr == ADDR_CONTROL) & access_wdata[0];
  assign clear_cmd = write_en & (access_addr == ADDR_CONTROL) & access_wdata[1];

  assign cfg_in_range = (tokens_q != 8'd0) & (tokens_q <= 8'd128)
                      & (layers_q != 4'd0) & (layers_q <= 4'd12)
                      & (merge_q <= 5'd16);

  assign start_ok = start_cmd & !busy_q & cfg_in_range;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      busy_q      <= 1'b0;
      error_q     <= 1'b0;
      frames_q    <= '0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= start_ok;
      if (start_ok) begin
        busy_q <= 1'b1;
      end else if (frame_done) begin
        busy_q <= 1'b0;
      end
      if (start_cmd && !start_ok) begin
        error_q <= 1'b1;
      end else if (clear_cmd) begin
        error_q <= 1'b0;
      end
      if (frame_done) begin
        frames_q <= frames_next;
      end
    end
  end

  // Frames are many cycles apart, so the count is incremented ahead
  always_ff @(posedge clk) begin
    frames_next <= frames_q + 16'd1;
  end

  // Live configuration, taken by the bus and the result router at the start
  assign frame_cfg.tokens      = tokens_q;
  assign frame_cfg.layers      = layers_q;
  assign frame_cfg.merge       = merge_q;
  assign frame_cfg.shift_q     = shift_q_q;
  assign frame_cfg.shift_k     = shift_k_q;
  assign frame_cfg.shift_v     = shift_v_q;
  assign frame_cfg.shift_score = shift_score_q;
  assign frame_cfg.shift_o     = shift_o_q;
  assign frame_cfg.shift_fc1   = shift_fc1_q;
  assign frame_cfg.shift_fc2   = shift_fc2_q;

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_LANES: begin
        read_value[4:0] = 5'(vte_tile_pkg::LANES);
      end
      ADDR_STATUS: begin
        read_value[0]     = busy_q;
        read_value[1]     = error_q;
        read_value[13:8]  = tile_busy;
        read_value[31:16] = frames_q;
      end
      ADDR_TOKENS: begin
        read_value[7:0] = tokens_q;
      end
      ADDR_LAYERS: begin
        read_value[3:0] = layers_q;
      end
      ADDR_MERGE: begin
        read_value[4:0] = merge_q;
      end
      ADDR_SHIFT_QKV: begin
        read_value[4:0]   = shift_q_q;
        read_value[12:8]  = shift_k_q;
        read_value[20:16] = shift_v_q;
      end
      ADDR_SHIFT_ATTN: begin
        read_value[4:0]  = shift_score_q;
        read_value[12:8] = shift_o_q;
      end
      ADDR_SHIFT_MLP: begin
        read_value[4:0]  = shift_fc1_q;
        read_value[12:8] = shift_fc2_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
