// ==========================================================================
// vte_reg_port.sv
// Register port handshake and clock crossing
// ==========================================================================

module vte_reg_port (
  // Register clock side
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ------------------------------------------------------------------------
  // Register clock domain
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        reg_rst_sync_n;
  logic        core_up_n;
  logic        core_live;
  logic        cross_req;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_q;
  logic        ack_shown;
  logic        core_ack;
  logic        ack_sync;
  logic        ack_sample;
  logic        ack_taken;
  logic        ack_clear;
  logic        ack_missed;
  logic [31:0] rdata_held;
  logic [31:0] rdata_new;
  logic        rdata_fresh;

  // Port reset
  vte_rst_sync u_reg_rst_sync (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Core reset as seen by the port: low from the moment rst_n falls until
  // two register clock edges after it rises
  vte_rst_sync u_core_rst_sync (
    .clk        (clk_reg),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_up_n)
  );

  // Acknowledge synchronizer and sample, cleared by a core reset so that an
  // acknowledge cut short by the reset is never taken
  vte_sync u_ack_sync (
    .clk     (clk_reg),
    .clear_n (core_up_n),
    .d       (core_ack),
    .q       (ack_sync)
  );

  always_ff @(posedge clk_reg or negedge core_up_n) begin
    if (!core_up_n) begin
      ack_sample <= 1'b0;
    end else begin
      ack_sample <= ack_sync;
    end
  end

  // The raw reset joins the synchronizer's output, so the port sees a core
  // reset at the same moment as the host.
  assign core_live = core_up_n & rst_n;

  // Each signal that a core reset can change between two edges is sampled
  // by one flop before the handshake acts on it. The sample of the core's
  // acknowledge is cleared by a core reset as well, so that an acknowledge
  // sampled before rst_n fell is never acted on at a later edge: the request
  // then stays up through the reset and is performed once after it.
  always_ff @(posedge clk_reg or negedge core_up_n) begin
    if (!core_up_n) begin
      ack_taken <= 1'b0;
    end else begin
      ack_taken <= ack_sync & ack_sample & core_live;
    end
  end

  always_ff @(posedge clk_reg) begin
    ack_clear <= !ack_sync & !ack_sample;
  end

  // Whether the host missed the acknowledge at its first sampling edge
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_sync_n) begin
      ack_missed <= 1'b0;
    end else begin
      ack_missed <= (port_state == PORT_ACK) & !ack_shown & !core_live;
    end
  end

  // Handshake
  // The crossing request falls as reg_ack rises, so a core reset after the
  // host has seen the acknowledge finds no request and cannot repeat the
  // access. A core reset that hides reg_ack at the first edge at which the
  // host could sample it leaves the access unacknowledged, so the request is
  // raised again and served after the reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_sync_n) begin
      port_state <= PORT_IDLE;
      cross_req  <= 1'b0;
      ack_q      <= 1'b0;
      ack_shown  <= 1'b0;
      rdata_held <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && ack_clear) begin
            port_state <= PORT_REQUEST;
            cross_req  <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (ack_taken) begin
            port_state <= PORT_ACK;
            cross_req  <= 1'b0;
            ack_q      <= 1'b1;
            ack_shown  <= 1'b0;
            rdata_new  <= access_rdata;
          end
        end
        default: begin
          ack_shown <= 1'b1;
          // The response stands from the first edge at which the host can
          // see reg_ack, if the core reset left it visible there.
          if (!ack_shown && core_live) begin
            rdata_held <= rdata_new;
          end
          if (ack_missed) begin
            port_state <= PORT_REQUEST;
            cross_req  <= 1'b1;
            ack_q      <= 1'b0;
          end else if (ack_shown && !reg_req) begin
            port_state <= PORT_IDLE;
            ack_q      <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields, held for the core while the request is up
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Neither reset lets the acknowledge stand
  assign reg_ack = ack_q & !ack_missed & reg_rst_sync_n & core_live;

  // A new response is shown through the term that shows reg_ack, until the
  // first edge at which the host can see it, and held from that edge on. So
  // reg_rdata changes only where the host sees reg_ack high, and a response
  // that a core reset hides is never shown.
  assign rdata_fresh = reg_ack & !ack_shown;
  assign reg_rdata   = rdata_fresh ? rdata_new : rdata_held;

  // ------------------------------------------------------------------------
  // Core clock domain
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        rst_q_n;
  logic        req_sync;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_core_n;
  end

  vte_sync u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (cross_req),
    .q       (req_sync)
  );

  // Access, then acknowledge with the read data already registered
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      core_state   <= CORE_IDLE;
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_sync) begin
            core_state   <= CORE_ACCESS;
            access_valid <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          core_state   <= CORE_DONE;
          access_valid <= 1'b0;
          core_ack     <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_sync) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
