// ============================================================================
// swc_apb_slave.sv
// APB3 slave and request side of the core crossing
// ============================================================================

module swc_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing into the core domain
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    DONE
  } state_t;

  logic       rst;
  logic       ack_sync;
  logic       core_ready_sync;
  logic [1:0] settle;
  logic       settled;
  logic [3:0] ready_wait;
  state_t     state;

  swc_reset_sync u_rst (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .rst   (rst)
  );

  // Crossing status
  swc_sync2 u_ack_sync (
    .clk (apb_pclk),
    .rst (rst),
    .d   (ack),
    .q   (ack_sync)
  );

  swc_sync2 u_ready_sync (
    .clk (apb_pclk),
    .rst (rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // The synchronizers read zero for two cycles after this domain's reset,
  // so their outputs are trusted only once both stages have refilled.
  always_ff @(posedge apb_pclk) begin
    if (rst)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // Transfer sequence
  // A request is raised only with the core out of reset and the previous
  // acknowledge gone, so a late acknowledge can never complete this access.
  // An access that finds the core in reset waits 16 cycles for it before
  // ending with PSLVERR. The core reports ready about seven cycles after
  // core_rst_n rises, so an access started just then still completes.
  // Seeing the core in reset while the request is raised ends the access
  // with PSLVERR at once.
  // An access is taken on psel alone, with or without penable, because the
  // setup phase of an access in the first cycle after apb_presetn rises
  // falls inside the reset synchronizer's delay and is never seen.
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      state       <= IDLE;
      req         <= 1'b0;
      ready_wait  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          ready_wait <= '0;
          if (apb_psel)
            state <= LAUNCH;
        end

        LAUNCH: begin
          if (settled && !core_ready_sync) begin
            ready_wait <= ready_wait + 4'd1;
            if (ready_wait == 4'd15) begin
              state       <= DONE;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end
          end else if (settled && !ack_sync) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_ready_sync) begin
            state       <= DONE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (ack_sync) begin
            state       <= DONE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= ack_rdata;
          end
        end

        default: begin
          state       <= IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Held request fields
  // Loaded as the access is taken and left unchanged until the next one,
  // so they are stable for the whole time the request is raised.
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else if (state == IDLE && apb_psel) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr[15:2];
      req_wdata <= apb_pwdata;
    end
  end

endmodule
