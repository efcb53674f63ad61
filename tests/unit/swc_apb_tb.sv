// ============================================================================
// swc_apb_tb.sv
// Unit testbench of the APB slave and register crossing
// ============================================================================

`timescale 1ns / 1ps

module swc_apb_tb;

  // Clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic apb_pclk;
  logic apb_presetn;

  initial core_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;

  initial apb_pclk = 1'b0;
  always #5.0 apb_pclk = ~apb_pclk;

  // APB bus
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Crossing
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_ready;

  // Core side
  logic                  core_rst;
  logic                  cfg_enable;
  logic [3:0][8:0]       cfg_watermark;
  logic [5:0]            cfg_skid_retry;
  logic [7:0][3:0][8:0]  cfg_out_cap;
  logic [8:0]            st_free_cells;
  logic [5:0]            st_skid_max;
  logic [7:0]            cfg_valid;
  logic [7:0]            cfg_write;
  logic [7:0][9:0]       cfg_addr;
  logic [7:0][31:0]      cfg_wdata;
  logic [7:0]            cfg_ack;
  logic [7:0][31:0]      cfg_rdata;

  swc_reset_sync u_core_rst (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  swc_apb_slave u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .core_ready  (core_ready)
  );

  swc_top_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .cfg_enable      (cfg_enable),
    .cfg_watermark   (cfg_watermark),
    .cfg_skid_retry  (cfg_skid_retry),
    .cfg_out_cap     (cfg_out_cap),
    .st_free_cells   (st_free_cells),
    .st_skid_max     (st_skid_max),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // Partition responders
  // Each answers after port_delay cycles. Reads return the stored word, or a
  // pattern of port and address when none was written.
  logic [31:0] port_mem [8][1024];
  logic        port_written [8][1024];
  int          port_delay;
  int          port_busy [8];
  logic        port_pend_write [8];
  logic [9:0]  port_pend_addr [8];
  logic [31:0] port_pend_wdata [8];
  int          cfg_pulses;

  function automatic logic [31:0] port_pattern(input int port, input logic [9:0] addr);
    return {4'hC, 4'(port), 14'd0, addr};
  endfunction

  always @(posedge core_clk) begin
    cfg_ack <= '0;
    for (int n = 0; n < 8; n++) begin
      if (!core_rst_n) begin
        port_busy[n] = 0;
      end else begin
        if (cfg_valid[n]) begin
          cfg_pulses++;
          if (port_busy[n] != 0)
            $display("TB ERROR cfg_valid on port %0d while busy", n);
          port_busy[n]       = port_delay;
          port_pend_write[n] = cfg_write[n];
          port_pend_addr[n]  = cfg_addr[n];
          port_pend_wdata[n] = cfg_wdata[n];
        end else if (port_busy[n] > 0) begin
          port_busy[n]--;
          if (port_busy[n] == 0) begin
            cfg_ack[n] <= 1'b1;
            if (port_pend_write[n]) begin
              port_mem[n][port_pend_addr[n]]     = port_pend_wdata[n];
              port_written[n][port_pend_addr[n]] = 1'b1;
              cfg_rdata[n] <= $urandom;
            end else if (port_written[n][port_pend_addr[n]]) begin
              cfg_rdata[n] <= port_mem[n][port_pend_addr[n]];
            end else begin
              cfg_rdata[n] <= port_pattern(n, port_pend_addr[n]);
            end
          end
        end
      end
    end
  end

  // APB master
  int errors;
  int accesses;

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit at_once = 0);
    int cycles;
    if (!at_once) begin
      @(posedge apb_pclk);
      #1;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready)
        break;
      cycles++;
      if (cycles > 200) begin
        $display("TB ERROR access to %h hangs", addr);
        errors++;
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    accesses++;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, addr, '0, rdata, slverr);
    if (slverr || rdata !== value) begin
      $display("TB ERROR read %h gave %h err %b, expected %h", addr, rdata, slverr, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, value, rdata, slverr);
    if (slverr) begin
      $display("TB ERROR write %h ended with PSLVERR", addr);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(write, addr, 32'h1234_5678, rdata, slverr);
    if (!slverr) begin
      $display("TB ERROR access %h during core reset ended without PSLVERR", addr);
      errors++;
    end
  endtask

  task automatic check_defaults();
    expect_read(16'h0000, 32'h5357_4301);
    expect_read(16'h0004, 32'd1);
    expect_read(16'h0010, 32'd15);
    expect_read(16'h0014, 32'd10);
    expect_read(16'h0018, 32'd5);
    expect_read(16'h001C, 32'd0);
    expect_read(16'h0020, 32'd12);
    for (int o = 0; o < 8; o++)
      for (int p = 0; p < 4; p++)
        expect_read(16'(16'h0100 + 16 * o + 4 * p), 32'(96 + 10 * p));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // Sequence
  logic [31:0] rdata;
  logic        slverr;
  int          served;
  int          refused;

  initial begin
    errors      = 0;
    accesses    = 0;
    cfg_pulses  = 0;
    port_delay  = 3;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    st_free_cells = 9'd203;
    st_skid_max   = 6'd17;
    cfg_rdata   = '0;
    for (int n = 0; n < 8; n++) begin
      port_busy[n] = 0;
      for (int a = 0; a < 1024; a++)
        port_written[n][a] = 1'b0;
    end

    // Accesses with the core held in reset
    repeat (6) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    expect_error(1'b0, 16'h0000);
    expect_error(1'b1, 16'h0010);
    expect_error(1'b0, 16'h8400);
    expect_error(1'b1, 16'hF004);
    if (cfg_pulses != 0) begin
      $display("TB ERROR port bus used while the core was in reset");
      errors++;
    end
    $display("TB step: PSLVERR during core reset");

    // First access right after the core reset ends
    @(posedge apb_pclk);
    core_rst_n = 1'b1;
    expect_read(16'h0000, 32'h5357_4301);
    $display("TB step: first access after core reset");

    // Reset values, status and unmapped addresses
    check_defaults();
    expect_read(16'h0030, 32'd203);
    expect_read(16'h0034, 32'd17);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h0040, 32'd0);
    expect_read(16'h0180, 32'd0);
    expect_read(16'h7FFC, 32'd0);
    $display("TB step: reset values");

    // Writes and read-back
    expect_write(16'h0004, 32'hFFFF_FFFE);
    expect_write(16'h0010, 32'd40);
    expect_write(16'h0014, 32'd30);
    expect_write(16'h0018, 32'd20);
    expect_write(16'h001C, 32'hFFFF_FF07);
    expect_write(16'h0020, 32'd33);
    expect_write(16'h0000, 32'hDEAD_BEEF);
    expect_write(16'h0030, 32'h0000_0001);
    for (int o = 0; o < 8; o++)
      for (int p = 0; p < 4; p++)
        expect_write(16'(16'h0100 + 16 * o + 4 * p), 32'(o * 40 + p * 7 + 1));
    expect_read(16'h0000, 32'h5357_4301);
    expect_read(16'h0004, 32'd0);
    expect_read(16'h0010, 32'd40);
    expect_read(16'h0014, 32'd30);
    expect_read(16'h0018, 32'd20);
    expect_read(16'h001C, 32'd263);
    expect_read(16'h0020, 32'd33);
    expect_read(16'h0030, 32'd203);
    for (int o = 0; o < 8; o++)
      for (int p = 0; p < 4; p++)
        expect_read(16'(16'h0100 + 16 * o + 4 * p), 32'(o * 40 + p * 7 + 1));
    if (cfg_enable !== 1'b0 || cfg_watermark[0] !== 9'd40 || cfg_watermark[3] !== 9'd263 ||
        cfg_skid_retry !== 6'd33 || cfg_out_cap[5][2] !== 9'(5 * 40 + 14 + 1)) begin
      $display("TB ERROR register outputs do not follow the writes");
      errors++;
    end
    $display("TB step: register read-back");

    // Port windows
    for (int n = 0; n < 8; n++) begin
      expect_read(16'(16'h8000 + 16'h1000 * n + 16'h0404), port_pattern(n, 10'h101));
      expect_write(16'(16'h8000 + 16'h1000 * n + 4 * n), 32'hA5A5_0000 + 32'(n));
    end
    for (int n = 0; n < 8; n++)
      expect_read(16'(16'h8000 + 16'h1000 * n + 4 * n), 32'hA5A5_0000 + 32'(n));
    expect_read(16'hFFFC, port_pattern(7, 10'h3FF));
    $display("TB step: port windows");

    // APB reset alone, then an access in its first cycle
    // The setup phase is driven in the same cycle as the reset release, so
    // it reaches the slave while its own reset synchronizer still holds.
    @(posedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    expect_read(16'h0010, 32'd40);
    for (int write = 0; write < 2; write++) begin
      @(posedge apb_pclk);
      apb_presetn = 1'b0;
      repeat (4) @(posedge apb_pclk);
      #1;
      apb_presetn = 1'b1;
      apb_access(1'(write), 16'h0018, 32'd21, rdata, slverr, 1);
      if (slverr || (!write && rdata !== 32'd20)) begin
        $display("TB ERROR access in the first cycle after an APB reset gave %h err %b", rdata, slverr);
        errors++;
      end
    end
    expect_read(16'h0018, 32'd21);
    expect_write(16'h0018, 32'd20);
    $display("TB step: APB reset leaves the core untouched");

    // Short core reset while idle
    core_reset(32);
    expect_read(16'h0010, 32'd15);
    check_defaults();
    $display("TB step: short core reset");

    // Core reset while a port access waits
    port_delay = 60;
    fork
      apb_access(1'b0, 16'h9008, '0, rdata, slverr);
      begin
        repeat (40) @(posedge core_clk);
        core_reset(32);
      end
    join
    if (!slverr) begin
      $display("TB ERROR core reset during an access gave no PSLVERR");
      errors++;
    end
    port_delay = 3;
    expect_read(16'h9008, port_pattern(1, 10'h002));
    $display("TB step: core reset during an access");

    // Core reset swept across an access
    // Every access must end either with PSLVERR or with the right data.
    served  = 0;
    refused = 0;
    for (int offset = 0; offset < 120; offset++) begin
      port_delay = 1 + offset % 5;
      fork
        apb_access(1'b0, 16'(16'hA800 + 4 * offset), '0, rdata, slverr);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset(32 + offset % 7);
        end
      join
      if (slverr) begin
        refused++;
      end else begin
        served++;
        if (rdata !== port_pattern(2, 10'(10'h200 + offset))) begin
          $display("TB ERROR offset %0d gave %h", offset, rdata);
          errors++;
        end
      end
      repeat (8) @(posedge apb_pclk);
      expect_read(16'h0014, 32'd10);
    end
    $display("TB step: reset sweep, %0d served and %0d refused", served, refused);
    if (served == 0 || refused == 0) begin
      $display("TB ERROR the sweep did not reach both outcomes");
      errors++;
    end

    // Core reset swept across a write
    // A refused write must not take effect after the reset.
    served  = 0;
    refused = 0;
    for (int offset = 0; offset < 120; offset++) begin
      fork
        apb_access(1'b1, 16'h0014, 32'd77, rdata, slverr);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset(32 + offset % 7);
        end
      join
      repeat (8) @(posedge apb_pclk);
      if (slverr) begin
        refused++;
        expect_read(16'h0014, 32'd10);
      end else begin
        served++;
      end
      expect_write(16'h0014, 32'd10);
    end
    $display("TB step: write sweep, %0d served and %0d refused", served, refused);

    // Resets shorter than the stated width
    // Outside the specification, but an access must still end and never
    // return data of another access.
    served  = 0;
    refused = 0;
    for (int offset = 0; offset < 60; offset++) begin
      port_delay = 1 + offset % 3;
      fork
        apb_access(1'b0, 16'(16'hB800 + 4 * offset), '0, rdata, slverr);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset(1 + offset % 4);
        end
      join
      if (slverr) begin
        refused++;
      end else begin
        served++;
        if (rdata !== port_pattern(3, 10'(10'h200 + offset))) begin
          $display("TB ERROR short reset at offset %0d gave %h", offset, rdata);
          errors++;
        end
      end
      repeat (8) @(posedge apb_pclk);
    end
    port_delay = 3;
    expect_read(16'h0014, 32'd10);
    $display("TB step: short reset sweep, %0d served and %0d refused", served, refused);

    if (errors == 0)
      $display("UNIT PASS %0d accesses", accesses);
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
