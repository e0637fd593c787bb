// Unit testbench of the error counters of READ_COUNTERS, through rxe_ahb and rxe_regs
module rxe_regs_counters_tb #(
  parameter int FAB_PERIOD = 2000,
  parameter int CORE_PERIOD = 740
);

  localparam logic [3:0] ENGINES = 4'd7;
  localparam logic [3:0] REVISION = 4'd2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_RDATA = 12'h010;

  localparam logic [3:0] OP_READ_COUNTERS = 4'd5;

  // clocks and reset ports
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_port = 1'b0;
  logic core_rst_port = 1'b0;

  initial begin
    forever begin
      #(FAB_PERIOD / 2);
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    #(137);
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  logic fab_rst_n;
  logic core_rst_n;
  logic core_rst_n_fab;

  rxe_reset_sync u_fab_reset (.clk(fab_clk), .port_rst_n(fab_rst_port), .scan_mode(1'b0), .rst_n(fab_rst_n));
  rxe_reset_sync u_core_reset (.clk(core_clk), .port_rst_n(core_rst_port), .scan_mode(1'b0), .rst_n(core_rst_n));
  rxe_reset_sync u_core_reset_fab (.clk(fab_clk), .port_rst_n(core_rst_port), .scan_mode(1'b0), .rst_n(core_rst_n_fab));

  // units under test, alone on the bus
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         cmd_req;
  logic [3:0]   cmd_op;
  logic [9:0]   cmd_index;
  logic [255:0] cmd_wdata;
  logic         cmd_ack;
  logic         cmd_error;
  logic [127:0] cmd_rdata;
  logic         core_ready;

  logic         key_wr_valid;
  logic         key_wr_data_key;
  logic [7:0]   key_wr_slot;
  logic [255:0] key_wr_data;
  logic         fw_ctx_valid;
  logic         fw_ctx_write;
  logic [9:0]   fw_ctx_xid;
  logic [127:0] fw_ctx_wdata;
  logic         ctx_ready = 1'b0;
  logic         pi_error_seen = 1'b0;
  logic         addr_error_seen = 1'b0;

  rxe_ahb u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_rst_n    (core_rst_n_fab),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_wdata     (cmd_wdata),
    .cmd_ack       (cmd_ack),
    .cmd_error     (cmd_error),
    .cmd_rdata     (cmd_rdata),
    .core_ready    (core_ready),
    .engines       (ENGINES)
  );

  rxe_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cmd_req            (cmd_req),
    .cmd_op             (cmd_op),
    .cmd_index          (cmd_index),
    .cmd_wdata          (cmd_wdata),
    .cmd_ack            (cmd_ack),
    .cmd_error          (cmd_error),
    .cmd_rdata          (cmd_rdata),
    .core_ready         (core_ready),
    .key_wr_valid       (key_wr_valid),
    .key_wr_ready       (1'b1),
    .key_wr_data_key    (key_wr_data_key),
    .key_wr_slot        (key_wr_slot),
    .key_wr_data        (key_wr_data),
    .fw_ctx_valid       (fw_ctx_valid),
    .fw_ctx_ready       (1'b1),
    .fw_ctx_write       (fw_ctx_write),
    .fw_ctx_xid         (fw_ctx_xid),
    .fw_ctx_wdata       (fw_ctx_wdata),
    .fw_ctx_rdata_valid (1'b0),
    .fw_ctx_rdata       ('0),
    .ctx_ready          (ctx_ready),
    .drop_valid         (1'b0),
    .drop_xid           (10'd0),
    .pi_error_seen      (pi_error_seen),
    .addr_error_seen    (addr_error_seen)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("error at %0t ps: %s", $time, message);
  endfunction

  // stand-in context clear, 40 cycles after the core reset
  int clear_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count <= 40;
      ctx_ready <= 1'b0;
    end else if (clear_count > 0) begin
      clear_count <= clear_count - 1;
    end else begin
      ctx_ready <= 1'b1;
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int cycles;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    while (!ahb_hreadyout && cycles < 3000) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (cycles >= 3000) begin
      fail($sformatf("transfer at 0x%03x never ended", address));
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic resp;
    bus_transfer(1'b0, address, '0, rdata, resp);
    if (resp) begin
      fail($sformatf("%s: read of 0x%03x ended ERROR", what, address));
    end else if (rdata !== value) begin
      fail($sformatf("%s: 0x%03x reads %08x, expected %08x", what, address, rdata, value));
    end
  endtask

  task automatic expect_counters(input logic [31:0] pi_errors, input logic [31:0] address_errors,
                                 input string what);
    logic [31:0] rdata;
    logic resp;
    bus_transfer(1'b1, ADDR_COMMAND, {28'h0, OP_READ_COUNTERS}, rdata, resp);
    if (resp) begin
      fail($sformatf("%s: READ_COUNTERS ended ERROR", what));
      return;
    end
    expect_read(ADDR_RDATA, 32'h0, {what, ", dropped frames"});
    expect_read(ADDR_RDATA + 12'h8, pi_errors, {what, ", PI errors"});
    expect_read(ADDR_RDATA + 12'hc, address_errors, {what, ", address-rule errors"});
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic resp;
    int tries;
    tries = 0;
    do begin
      bus_transfer(1'b0, ADDR_STATUS, '0, status, resp);
      tries++;
    end while (status !== 32'h1 && tries < 200);
    if (tries >= 200) begin
      fail("STATUS.READY never set");
    end
  endtask

  // events as the status port gives them, one core cycle each
  task automatic send_events(input logic [31:0] pattern, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      pi_error_seen = pattern[2 * i];
      addr_error_seen = pattern[2 * i + 1];
    end
    @(negedge core_clk);
    pi_error_seen = 1'b0;
    addr_error_seen = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  initial begin
    repeat (20) @(negedge fab_clk);
    fab_rst_port = 1'b1;
    core_rst_port = 1'b1;
    wait_ready();
    expect_read(ADDR_ID, {24'h525845, ENGINES, REVISION}, "ID");
    expect_counters(0, 0, "after the reset");

    // single events, both at once, and back to back
    send_events(32'b01_00_11_10_01_01, 6);
    expect_counters(4, 2, "after six cycles of events");

    // Counters preset two below the wrap, which three events pass
    @(negedge core_clk);
    u_regs.pi_error_count = 32'hffff_fffe;
    u_regs.addr_error_count = 32'hffff_fffe;
    expect_counters(32'hffff_fffe, 32'hffff_fffe, "after the preset");
    send_events(32'b11, 1);
    expect_counters(32'hffff_ffff, 32'hffff_ffff, "at the top");
    send_events(32'b11_00_11, 3);
    expect_counters(32'h0000_0001, 32'h0000_0001, "after the wrap");

    // kept through a fabric reset, cleared by a core reset
    @(negedge fab_clk);
    fab_rst_port = 1'b0;
    repeat (16) @(negedge fab_clk);
    fab_rst_port = 1'b1;
    repeat (4) @(negedge fab_clk);
    expect_counters(32'h0000_0001, 32'h0000_0001, "after a fabric reset");
    @(negedge core_clk);
    core_rst_port = 1'b0;
    repeat (16) @(negedge fab_clk);
    core_rst_port = 1'b1;
    wait_ready();
    expect_counters(0, 0, "after a core reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
