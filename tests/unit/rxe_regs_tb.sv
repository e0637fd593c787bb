// Unit testbench of the register port, rxe_ahb and rxe_regs across both clocks
module rxe_regs_tb #(
  parameter int FAB_PERIOD = 2000,
  parameter int CORE_PERIOD = 740
);

  localparam logic [3:0] ENGINES = 4'd7;
  localparam int WATCHDOG_CYCLES = 3000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_RDATA = 12'h010;
  localparam logic [11:0] ADDR_WDATA = 12'h020;

  localparam logic [3:0] OP_TWEAK_KEY = 4'd1;
  localparam logic [3:0] OP_DATA_KEY = 4'd2;
  localparam logic [3:0] OP_WRITE_CONTEXT = 4'd3;
  localparam logic [3:0] OP_READ_CONTEXT = 4'd4;
  localparam logic [3:0] OP_READ_COUNTERS = 4'd5;

  // clocks and reset ports
  int reset_cycles = 16;
  int clear_cycles = 40;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_port = 1'b0;
  logic core_rst_port = 1'b0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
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

  // units under test
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // The rest of the bus is one other slave that answers every transfer with a
  // zero-wait OKAY. The bus starts with the data phase at our slave, so that
  // ahb_hready is its own ahb_hreadyout, as on a bus of one slave.
  localparam logic [31:0] OTHER_RDATA = 32'h0e0e_0e0e;

  logic         other_hsel = 1'b0;
  logic         other_owner = 1'b0;
  logic         bus_hready;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;

  assign bus_hready = other_owner ? 1'b1 : ahb_hreadyout;
  assign bus_hresp = other_owner ? 1'b0 : ahb_hresp;
  assign bus_hrdata = other_owner ? OTHER_RDATA : ahb_hrdata;

  always @(posedge fab_clk) begin
    if (bus_hready) other_owner <= other_hsel;
  end

  logic         cmd_req;
  logic [3:0]   cmd_op;
  logic [9:0]   cmd_index;
  logic [255:0] cmd_wdata;
  logic         cmd_ack;
  logic         cmd_error;
  logic [127:0] cmd_rdata;
  logic         core_ready;

  logic         key_wr_valid;
  logic         key_wr_ready;
  logic         key_wr_data_key;
  logic [7:0]   key_wr_slot;
  logic [255:0] key_wr_data;
  logic         fw_ctx_valid;
  logic         fw_ctx_ready;
  logic         fw_ctx_write;
  logic [9:0]   fw_ctx_xid;
  logic [127:0] fw_ctx_wdata;
  logic         fw_ctx_rdata_valid;
  logic [127:0] fw_ctx_rdata;
  logic         ctx_ready;
  logic         drop_valid = 1'b0;
  logic [9:0]   drop_xid = '0;

  rxe_ahb u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_rst_n    (core_rst_n_fab),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (bus_hready),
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
    .key_wr_ready       (key_wr_ready),
    .key_wr_data_key    (key_wr_data_key),
    .key_wr_slot        (key_wr_slot),
    .key_wr_data        (key_wr_data),
    .fw_ctx_valid       (fw_ctx_valid),
    .fw_ctx_ready       (fw_ctx_ready),
    .fw_ctx_write       (fw_ctx_write),
    .fw_ctx_xid         (fw_ctx_xid),
    .fw_ctx_wdata       (fw_ctx_wdata),
    .fw_ctx_rdata_valid (fw_ctx_rdata_valid),
    .fw_ctx_rdata       (fw_ctx_rdata),
    .ctx_ready          (ctx_ready),
    .drop_valid         (drop_valid),
    .drop_xid           (drop_xid)
  );

  int errors = 0;
  int errors_shown = 20;

  initial void'($value$plusargs("errors_shown=%d", errors_shown));

  function automatic void fail(input string message);
    errors++;
    if (errors <= errors_shown) $display("error at %0t ps: %s", $time, message);
  endfunction

  // stand-in key memories, kept through the core reset
  logic [255:0] key_memory [2][256];
  int           key_writes = 0;
  int           key_ready_percent = 60;

  always @(posedge core_clk) begin
    key_wr_ready <= core_rst_n && ($urandom_range(99) < key_ready_percent);
    if (key_wr_valid && key_wr_ready) begin
      key_memory[key_wr_data_key][key_wr_slot] <= key_wr_data;
      key_writes <= key_writes + 1;
    end
  end

  // stand-in context store, with the clear after the core reset
  logic [127:0] context_memory [1024];
  int           context_writes = 0;
  int           context_ready_percent = 60;
  longint       context_stall_until = 0;
  int           clear_count = 0;
  int           read_delay = 0;
  logic [127:0] read_word;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count <= clear_cycles;
      ctx_ready <= 1'b0;
    end else if (clear_count > 0) begin
      clear_count <= clear_count - 1;
    end else begin
      ctx_ready <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    fw_ctx_rdata_valid <= 1'b0;
    fw_ctx_rdata <= 'x;
    if (!core_rst_n) begin
      fw_ctx_ready <= 1'b0;
      read_delay <= 0;
    end else begin
      fw_ctx_ready <= ctx_ready && $time >= context_stall_until && ($urandom_range(99) < context_ready_percent) && read_delay == 0;
      if (fw_ctx_valid && fw_ctx_ready && fw_ctx_write) begin
        context_memory[fw_ctx_xid] <= fw_ctx_wdata;
        context_writes <= context_writes + 1;
      end
      if (fw_ctx_valid && fw_ctx_ready && !fw_ctx_write) begin
        read_word <= context_memory[fw_ctx_xid];
        read_delay <= 1 + $urandom_range(3);
        fw_ctx_ready <= 1'b0;
      end
      if (read_delay == 1) begin
        fw_ctx_rdata_valid <= 1'b1;
        fw_ctx_rdata <= read_word;
      end
      if (read_delay > 0) begin
        read_delay <= read_delay - 1;
        fw_ctx_ready <= 1'b0;
      end
    end
  end

  // request ports hold steady until taken
  logic         key_held = 1'b0;
  logic [264:0] key_held_word;
  logic         context_held = 1'b0;
  logic [138:0] context_held_word;

  always @(posedge core_clk) begin
    key_held <= core_rst_n && key_wr_valid && !key_wr_ready;
    key_held_word <= {key_wr_data_key, key_wr_slot, key_wr_data};
    context_held <= core_rst_n && fw_ctx_valid && !fw_ctx_ready;
    context_held_word <= {fw_ctx_write, fw_ctx_xid, fw_ctx_wdata};
    if (core_rst_n && key_held && (!key_wr_valid || key_held_word != {key_wr_data_key, key_wr_slot, key_wr_data})) begin
      fail("key request changed before it was taken");
    end
    if (core_rst_n && context_held && (!fw_ctx_valid || context_held_word != {fw_ctx_write, fw_ctx_xid, fw_ctx_wdata})) begin
      fail("context request changed before it was taken");
    end
  end

  // dropped frames
  task automatic drop_frames(input int count, input logic [9:0] first_xid);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      drop_valid = 1'b1;
      drop_xid = first_xid + 10'(i);
      @(negedge core_clk);
      drop_valid = 1'b0;
      repeat ($urandom_range(2)) @(negedge core_clk);
    end
  endtask

  // edges since the fabric side left reset
  int edges_out_of_reset = 0;

  always @(posedge fab_clk) begin
    edges_out_of_reset <= fab_rst_n === 1'b1 ? edges_out_of_reset + 1 : 0;
  end

  // AHB-Lite protocol monitor, from the second fabric edge on: the outputs are
  // known, an ERROR response takes exactly two cycles, and with no transfer to
  // our slave in its data phase (IDLE, BUSY or not selected) the answer is a
  // zero-wait OKAY.
  int   fab_edges = 0;
  logic monitor_data_phase = 1'b0;
  logic monitor_error_first = 1'b0;

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
    if (fab_edges >= 1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("unknown outputs, ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (monitor_error_first && !(ahb_hreadyout && ahb_hresp)) begin
        fail("ERROR response without its second cycle");
      end else if (!monitor_error_first && ahb_hreadyout && ahb_hresp) begin
        fail("ERROR response without its first cycle");
      end else if (!monitor_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        fail("no zero-wait OKAY without a transfer in the data phase");
      end
    end
    monitor_error_first <= monitor_data_phase && ahb_hresp && !ahb_hreadyout;
    if (bus_hready) monitor_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // AHB-Lite master, pipelined: each address phase overlaps the previous data phase
  localparam int BURST_MAX = 64;

  int          burst_length;
  logic        burst_other [BURST_MAX];
  logic [1:0]  burst_trans [BURST_MAX];
  logic        burst_write [BURST_MAX];
  logic [11:0] burst_addr [BURST_MAX];
  logic [2:0]  burst_size [BURST_MAX];
  logic [31:0] burst_wdata [BURST_MAX];
  logic        burst_resp [BURST_MAX];
  logic [31:0] burst_rdata [BURST_MAX];
  int          burst_waits [BURST_MAX];
  longint      burst_end [BURST_MAX];
  int          burst_after_reset [BURST_MAX];
  bit          park_other = 1'b0;
  event        address_sampled;

  // The master runs in a process of its own and run_burst only hands it the
  // burst. Verilator inlines every task call, and a long process that it then
  // splits can lose the join of a fork in it.
  bit burst_request = 1'b0;

  task automatic run_burst();
    burst_request = 1'b1;
    wait (!burst_request);
  endtask

  always begin
    int address_index;
    int data_index;
    int watchdog;
    bit error_first;
    wait (burst_request);
    address_index = 0;
    data_index = -1;
    watchdog = 0;
    error_first = 1'b0;
    while (address_index < burst_length || data_index >= 0) begin
      @(negedge fab_clk);
      if (data_index >= 0) begin
        ahb_hwdata = burst_wdata[data_index];
      end
      if (address_index < burst_length) begin
        ahb_hsel = !burst_other[address_index];
        other_hsel = burst_other[address_index];
        ahb_htrans = burst_trans[address_index];
        ahb_hwrite = burst_write[address_index];
        ahb_haddr = burst_addr[address_index];
        ahb_hsize = burst_size[address_index];
      end else begin
        ahb_hsel = 1'b0;
        other_hsel = park_other;
        ahb_htrans = IDLE;
        ahb_haddr = 'x;
        ahb_hwrite = 1'b0;
      end
      if (watchdog++ > WATCHDOG_CYCLES) begin
        fail("bus transfer never ended");
        $display("BENCH FAIL");
        $finish;
      end

      // The outputs now hold what the next rising edge samples. An address
      // phase is counted by that edge: 0 in reset, 1 at the first edge out of it.
      if (bus_hready) begin
        if (data_index >= 0) begin
          burst_resp[data_index] = bus_hresp;
          burst_rdata[data_index] = bus_hrdata;
          burst_end[data_index] = $time + 64'(FAB_PERIOD / 2);
          if (bus_hresp && !error_first) fail("ERROR response of one cycle");
        end
        error_first = 1'b0;
        data_index = -1;
        if (address_index < burst_length) begin
          data_index = address_index;
          burst_waits[data_index] = 0;
          burst_after_reset[data_index] = fab_rst_n ? edges_out_of_reset + 1 : 0;
          address_index++;
          -> address_sampled;
        end
      end else if (data_index >= 0) begin
        if (error_first) fail("ERROR response not ended in the second cycle");
        error_first = bus_hresp;
        burst_waits[data_index]++;
      end
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    other_hsel = park_other;
    ahb_htrans = IDLE;
    burst_request = 1'b0;
  end

  function automatic void burst_clear();
    burst_length = 0;
  endfunction

  function automatic void burst_add(input logic [1:0] trans, input logic write, input logic [11:0] addr,
                                    input logic [2:0] size, input logic [31:0] wdata);
    burst_other[burst_length] = 1'b0;
    burst_trans[burst_length] = trans;
    burst_write[burst_length] = write;
    burst_addr[burst_length] = addr;
    burst_size[burst_length] = size;
    burst_wdata[burst_length] = wdata;
    burst_length++;
  endfunction

  function automatic void burst_add_other();
    burst_add(NONSEQ, 1'b0, ADDR_ID, 3'd2, '0);
    burst_other[burst_length - 1] = 1'b1;
  endfunction

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    burst_clear();
    burst_add(NONSEQ, 1'b1, addr, 3'd2, wdata);
    run_burst();
    resp = burst_resp[0];
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    burst_clear();
    burst_add(NONSEQ, 1'b0, addr, 3'd2, '0);
    run_burst();
    rdata = burst_rdata[0];
    resp = burst_resp[0];
  endtask

  // register model
  logic [31:0] wdata_model [8];
  logic [31:0] rdata_model [4];

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic resp;
    bus_read(addr, rdata, resp);
    if (resp || burst_waits[0] != 0) fail($sformatf("%s: read of 0x%03x not a zero-wait OKAY", what, addr));
    else if (rdata !== value) fail($sformatf("%s: 0x%03x reads %08x, expected %08x", what, addr, rdata, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic resp;
    bus_write(addr, value, resp);
    if (resp || burst_waits[0] != 0) fail($sformatf("%s: write of 0x%03x not a zero-wait OKAY", what, addr));
  endtask

  task automatic load_wdata(input logic [255:0] value);
    burst_clear();
    for (int i = 0; i < 8; i++) begin
      burst_add(NONSEQ, 1'b1, ADDR_WDATA + 12'(4 * i), 3'd2, value[32*i +: 32]);
    end
    run_burst();
    for (int i = 0; i < 8; i++) begin
      if (burst_resp[i] || burst_waits[i] != 0) fail("WDATA write not a zero-wait OKAY");
      else wdata_model[i] = value[32*i +: 32];
    end
  endtask

  task automatic check_registers(input string what);
    for (int i = 0; i < 8; i++) expect_read(ADDR_WDATA + 12'(4 * i), wdata_model[i], what);
    for (int i = 0; i < 4; i++) expect_read(ADDR_RDATA + 12'(4 * i), rdata_model[i], what);
    expect_read(ADDR_ID, {24'h525845, ENGINES, 4'h1}, what);
    expect_read(ADDR_COMMAND, '0, what);
  endtask

  // one COMMAND write; the answer and its wait states, and RDATA after a read
  logic         command_resp;
  int           command_waits;
  longint       command_end;
  logic [127:0] last_answer;

  task automatic command(input logic [3:0] op, input logic [9:0] index, input bit readback = 1'b1);
    logic [31:0] rdata;
    logic resp;
    burst_clear();
    burst_add(NONSEQ, 1'b1, ADDR_COMMAND, 3'd2, {6'b0, index, 12'b0, op});
    run_burst();
    command_resp = burst_resp[0];
    command_waits = burst_waits[0];
    command_end = burst_end[0];
    if (!command_resp && readback && (op == OP_READ_CONTEXT || op == OP_READ_COUNTERS)) begin
      for (int i = 0; i < 4; i++) begin
        bus_read(ADDR_RDATA + 12'(4 * i), rdata, resp);
        if (resp) fail("RDATA read answered ERROR");
        last_answer[32*i +: 32] = rdata;
        rdata_model[i] = rdata;
      end
    end
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic wait_ready();
    logic [31:0] status;
    logic resp;
    int tries = 0;
    do begin
      bus_read(ADDR_STATUS, status, resp);
      if (resp) fail("STATUS read not OKAY");
      if (tries++ > 500) begin
        fail("STATUS.READY never set");
        return;
      end
    end while (status !== 32'd1);
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge fab_clk);
    fab_rst_port = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_port = 1'b1;
    repeat (4) @(negedge fab_clk);
  endtask

  // one complete key write, checked
  task automatic key_command(input logic data_key, input logic [7:0] slot, input string what);
    logic [255:0] value = random_word();
    load_wdata(value);
    command(data_key ? OP_DATA_KEY : OP_TWEAK_KEY, {2'b0, slot});
    if (command_resp) fail($sformatf("%s: key write answered ERROR", what));
    else if (key_memory[data_key][slot] !== value) fail($sformatf("%s: key slot %0d not written", what, slot));
  endtask

  task automatic context_command(input logic [9:0] xid, input string what);
    logic [127:0] value = random_word()[127:0];
    load_wdata({random_word()[255:128], value});
    command(OP_WRITE_CONTEXT, xid);
    if (command_resp) fail($sformatf("%s: context write answered ERROR", what));
    else if (context_memory[xid] !== value) fail($sformatf("%s: context %0d not written", what, xid));
    command(OP_READ_CONTEXT, xid);
    if (command_resp) fail($sformatf("%s: context read answered ERROR", what));
    else if (last_answer !== value) fail($sformatf("%s: context %0d read back wrong", what, xid));
    for (int i = 0; i < 4; i++) expect_read(ADDR_RDATA + 12'(4 * i), value[32*i +: 32], what);
  endtask

  // A reset in the middle of a command. The target is either untouched or holds
  // the whole new word, and an OKAY answer means the new word.
  typedef enum int {TARGET_TWEAK, TARGET_DATA, TARGET_CONTEXT, TARGET_READ} target_t;

  logic [255:0] sweep_old;
  logic [255:0] sweep_new;
  int           sweep_key_writes;
  int           sweep_context_writes;

  task automatic sweep_prepare(input target_t target, input int step);
    sweep_new = random_word();
    load_wdata(sweep_new);
    sweep_key_writes = key_writes;
    sweep_context_writes = context_writes;
    case (target)
      TARGET_TWEAK: sweep_old = key_memory[0][step % 256];
      TARGET_DATA: sweep_old = key_memory[1][step % 256];
      default: sweep_old = {128'b0, context_memory[step % 1024]};
    endcase
  endtask

  task automatic sweep_issue(input target_t target, input int step);
    case (target)
      TARGET_TWEAK: command(OP_TWEAK_KEY, 10'(step % 256), 1'b0);
      TARGET_DATA: command(OP_DATA_KEY, 10'(step % 256), 1'b0);
      TARGET_CONTEXT: command(OP_WRITE_CONTEXT, 10'(step % 1024), 1'b0);
      default: command(OP_READ_CONTEXT, 10'(step % 1024), 1'b0);
    endcase
  endtask

  function automatic logic [255:0] sweep_now(input target_t target, input int step);
    case (target)
      TARGET_TWEAK: return key_memory[0][step % 256];
      TARGET_DATA: return key_memory[1][step % 256];
      default: return {128'b0, context_memory[step % 1024]};
    endcase
  endfunction

  task automatic sweep_check(input target_t target, input int step, input string what);
    logic [255:0] now = sweep_now(target, step);
    logic [255:0] expected_new = target == TARGET_CONTEXT ? {128'b0, sweep_new[127:0]} : sweep_new;
    int writes = key_writes - sweep_key_writes + context_writes - sweep_context_writes;
    if (target == TARGET_READ) begin
      if (now !== sweep_old || context_writes != sweep_context_writes) fail($sformatf("%s step %0d: a context read wrote", what, step));
      if (!command_resp) begin
        for (int i = 0; i < 4; i++) rdata_model[i] = sweep_old[32*i +: 32];
      end
    end else begin
      if (now !== sweep_old && now !== expected_new) fail($sformatf("%s step %0d: partial write", what, step));
      if (!command_resp && now !== expected_new) fail($sformatf("%s step %0d: OKAY without the write", what, step));
      if (writes > 1) fail($sformatf("%s step %0d: %0d writes for one command", what, step, writes));
    end
  endtask

  task automatic fabric_reset_sweep(input target_t target, input int steps, output int answered_error);
    answered_error = 0;
    for (int step = 0; step < steps; step++) begin
      sweep_prepare(target, step);
      fork
        begin
          repeat (2) @(negedge fab_clk);
          sweep_issue(target, step);
        end
        begin
          repeat (step) @(negedge fab_clk);
          fab_rst_port = 1'b0;
          repeat (reset_cycles) @(negedge fab_clk);
          fab_rst_port = 1'b1;
        end
      join
      if (command_resp) answered_error++;

      // a command the core side took is completed whole; give it time
      repeat (20) @(negedge fab_clk);
      sweep_check(target, step, "fabric reset");

      // first accesses after the reset
      check_registers("after fabric reset");
      sweep_prepare(target, step);
      sweep_issue(target, step);
      if (command_resp) fail($sformatf("fabric reset step %0d: command after the reset answered ERROR", step));
      sweep_check(target, step, "after fabric reset");
    end
  endtask

  task automatic core_reset_sweep(input target_t target, input int steps, output int answered_error);
    longint reset_time;
    answered_error = 0;
    for (int step = 0; step < steps; step++) begin
      sweep_prepare(target, step);
      fork
        begin
          repeat (2) @(negedge fab_clk);
          sweep_issue(target, step);
        end
        begin
          @(negedge fab_clk);
          repeat (step) @(negedge core_clk);
          core_rst_port = 1'b0;
          reset_time = $time;
          repeat (reset_cycles) #(FAB_PERIOD);
          core_rst_port = 1'b1;
        end
      join
      if (command_resp) answered_error++;

      // the fabric side sees the core reset within three of its edges
      if (!command_resp && command_end > reset_time + 3 * FAB_PERIOD) begin
        fail($sformatf("core reset step %0d: OKAY long after the core reset", step));
      end
      wait_ready();
      sweep_check(target, step, "core reset");

      check_registers("after core reset");
      sweep_prepare(target, step);
      sweep_issue(target, step);
      if (command_resp) fail($sformatf("core reset step %0d: command after the reset answered ERROR", step));
      sweep_check(target, step, "after core reset");
    end
  endtask

  task automatic fabric_reset_pulse();
    @(negedge fab_clk);
    fab_rst_port = 1'b0;
    repeat (reset_cycles) @(negedge fab_clk);
    fab_rst_port = 1'b1;
  endtask

  // One access whose address phase lands near the end of a fabric reset, in
  // steps of a cycle. Sampled in reset, it is caught and ends with ERROR and
  // no effect. Sampled after, it is served as usual, with or without a transfer
  // to the other slave just before it.
  typedef enum int {EDGE_READ, EDGE_WDATA, EDGE_COMMAND} edge_access_t;

  int edge_seen [4];

  task automatic reset_edge_sweep(input edge_access_t access, input bit other_before);
    string what;
    logic [255:0] key_value;
    logic [31:0] wdata_value;
    logic [7:0] slot;
    int writes_before;
    int last;
    int after;
    string where;
    case (access)
      EDGE_READ: what = "ID read";
      EDGE_WDATA: what = "WDATA write";
      default: what = "COMMAND write";
    endcase
    if (other_before) what = {what, " behind the other slave"};
    edge_seen = '{0, 0, 0, 0};
    for (int step = 0; step < 8; step++) begin
      key_value = random_word();
      wdata_value = $urandom;
      slot = 8'(step + (other_before ? 100 : 200));
      load_wdata(key_value);
      writes_before = key_writes + context_writes;
      @(negedge fab_clk);
      park_other = other_before;
      other_hsel = other_before;
      @(negedge fab_clk);
      burst_clear();
      if (other_before) burst_add_other();
      case (access)
        EDGE_READ: burst_add(NONSEQ, 1'b0, ADDR_ID, 3'd2, '0);
        EDGE_WDATA: burst_add(NONSEQ, 1'b1, ADDR_WDATA + 12'h8, 3'd2, wdata_value);
        default: burst_add(NONSEQ, 1'b1, ADDR_COMMAND, 3'd2, {6'b0, 2'b0, slot, 12'b0, OP_TWEAK_KEY});
      endcase
      fork
        fabric_reset_pulse();
        begin
          repeat (reset_cycles + step - 3) @(negedge fab_clk);
          run_burst();
        end
      join
      park_other = 1'b0;
      repeat (20) @(negedge fab_clk);

      last = burst_length - 1;
      after = burst_after_reset[last];
      edge_seen[after < 3 ? after : 3]++;
      where = $sformatf("%s, step %0d, address phase at edge %0d out of reset", what, step, after);
      if (after == 0) begin
        if (!burst_resp[last]) fail($sformatf("%s: caught access answered OKAY", where));
        if (key_writes + context_writes != writes_before) fail($sformatf("%s: caught command was carried out", where));
      end else begin
        if (burst_resp[last]) fail($sformatf("%s: answered ERROR", where));
        case (access)
          EDGE_READ: begin
            if (burst_waits[last] != 0) fail($sformatf("%s: read took wait states", where));
            if (burst_rdata[last] !== {24'h525845, ENGINES, 4'h1}) fail($sformatf("%s: ID reads %08x", where, burst_rdata[last]));
          end
          EDGE_WDATA: begin
            if (burst_waits[last] != 0) fail($sformatf("%s: write took wait states", where));
            if (!burst_resp[last]) wdata_model[2] = wdata_value;
          end
          default: begin
            if (key_memory[0][slot] !== key_value) fail($sformatf("%s: key slot %0d not written", where, slot));
          end
        endcase
      end
      check_registers(where);
    end
    $display("%s: address phases in reset %0d, at the first edge after %0d, the second %0d, later %0d", what, edge_seen[0], edge_seen[1], edge_seen[2], edge_seen[3]);
    if (edge_seen[0] == 0 || edge_seen[1] == 0 || edge_seen[2] == 0) fail($sformatf("%s: steps missed an edge", what));
  endtask

  // IDLE transfers with ahb_hsel high through a whole fabric reset, alone or
  // behind a read of ID or of an unmapped word, whose ERROR response the reset
  // meets in one of the steps. Every IDLE is a zero-wait OKAY, so the bus never
  // stops.
  typedef enum int {LEAD_NONE, LEAD_ID, LEAD_UNMAPPED} lead_t;

  task automatic idle_across_reset(input lead_t lead);
    int idles = reset_cycles + 12;
    int first_idle = lead == LEAD_NONE ? 0 : 1;
    int failed;
    if (idles + 1 > BURST_MAX) begin
      fail("reset too long for the IDLE run");
      idles = BURST_MAX - 1;
    end
    for (int step = 0; step < 6; step++) begin
      burst_clear();
      if (lead == LEAD_ID) burst_add(NONSEQ, 1'b0, ADDR_ID, 3'd2, '0);
      if (lead == LEAD_UNMAPPED) burst_add(NONSEQ, 1'b0, 12'h040, 3'd2, '0);
      for (int i = 0; i < idles; i++) burst_add(IDLE, 1'b0, ADDR_ID, 3'd2, '0);
      fork
        begin
          repeat (2) @(negedge fab_clk);
          run_burst();
        end
        begin
          repeat (step) @(negedge fab_clk);
          fabric_reset_pulse();
        end
      join
      if (lead != LEAD_NONE && (lead == LEAD_UNMAPPED || burst_after_reset[0] == 0) && !burst_resp[0]) begin
        fail($sformatf("read of an unmapped word or caught by a reset, step %0d: answered OKAY", step));
      end
      if (lead == LEAD_ID && burst_after_reset[0] != 0 && (burst_resp[0] || burst_waits[0] != 0 || burst_rdata[0] !== {24'h525845, ENGINES, 4'h1})) begin
        fail($sformatf("read before a reset, step %0d: not a zero-wait OKAY with the ID", step));
      end
      failed = 0;
      for (int i = first_idle; i < burst_length; i++) begin
        if (burst_resp[i] || burst_waits[i] != 0) failed++;
      end
      if (failed > 0) fail($sformatf("IDLE across a reset, step %0d: %0d not a zero-wait OKAY", step, failed));
      repeat (4) @(negedge fab_clk);
      expect_read(ADDR_ID, {24'h525845, ENGINES, 4'h1}, "after IDLE across a reset");
    end
  endtask

  // An unassigned variable starts at X only in a four-state simulator, where
  // the monitor can see unknown outputs.
  logic unassigned;

  // tests
  initial begin
    logic [31:0] rdata;
    logic resp;
    int count;
    int answered;

    $display("fabric clock %0d ps, core clock %0d ps, resets of %0d fabric cycles", FAB_PERIOD, CORE_PERIOD, reset_cycles);
    if ($isunknown(unassigned)) begin
      $display("four-state simulator, unknown outputs are checked");
    end else begin
      $display("two-state simulator, unknown outputs are not checked");
      if ($test$plusargs("unknown_check")) fail("two-state simulator, the check for unknown outputs cannot run");
    end

    // both resets together, then the first accesses
    repeat (reset_cycles) @(negedge fab_clk);
    fab_rst_port = 1'b1;
    core_rst_port = 1'b1;
    repeat (4) @(negedge fab_clk);
    expect_read(ADDR_ID, {24'h525845, ENGINES, 4'h1}, "ID after power-up");
    wait_ready();
    expect_read(ADDR_STATUS, 32'd1, "STATUS");

    // WDATA, one at a time and back to back, with a read right behind each write
    for (int i = 0; i < 8; i++) begin
      wdata_model[i] = $urandom;
      expect_write(ADDR_WDATA + 12'(4 * i), wdata_model[i], "WDATA");
    end
    for (int i = 0; i < 8; i++) expect_read(ADDR_WDATA + 12'(4 * i), wdata_model[i], "WDATA");
    burst_clear();
    for (int i = 0; i < 8; i++) begin
      wdata_model[i] = $urandom;
      burst_add(NONSEQ, 1'b1, ADDR_WDATA + 12'(4 * i), 3'd2, wdata_model[i]);
      burst_add(NONSEQ, 1'b0, ADDR_WDATA + 12'(4 * i), 3'd2, '0);
    end
    run_burst();
    for (int i = 0; i < 16; i++) begin
      if (burst_resp[i] || burst_waits[i] != 0) fail("pipelined WDATA access not a zero-wait OKAY");
    end
    for (int i = 0; i < 8; i++) begin
      if (burst_rdata[2 * i + 1] !== wdata_model[i]) fail($sformatf("read behind a write of WDATA%0d gives %08x", i, burst_rdata[2 * i + 1]));
    end

    // IDLE and BUSY transfers
    burst_clear();
    burst_add(IDLE, 1'b1, ADDR_WDATA, 3'd2, 32'hdead0000);
    burst_add(BUSY, 1'b1, ADDR_WDATA, 3'd2, 32'hdead0001);
    burst_add(IDLE, 1'b0, 12'hffe, 3'd7, 32'hdead0002);
    run_burst();
    for (int i = 0; i < 3; i++) begin
      if (burst_resp[i] || burst_waits[i] != 0) fail("IDLE or BUSY transfer not a zero-wait OKAY");
    end
    expect_read(ADDR_WDATA, wdata_model[0], "WDATA after IDLE and BUSY");

    // commands, every operation
    for (int i = 0; i < 4; i++) begin
      key_command(1'b0, 8'($urandom), "tweak key");
      key_command(1'b1, 8'($urandom), "data key");
      context_command(10'($urandom), "context");
    end
    key_command(1'b0, 8'd0, "tweak key slot 0");
    key_command(1'b1, 8'd255, "data key slot 255");
    context_command(10'd1023, "context 1023");
    load_wdata(random_word());
    command(OP_TWEAK_KEY, 10'h3a5);
    if (command_resp || key_memory[0][8'ha5] !== {wdata_model[7], wdata_model[6], wdata_model[5], wdata_model[4], wdata_model[3], wdata_model[2], wdata_model[1], wdata_model[0]}) begin
      fail("key slot is not index bits 7:0");
    end

    // counters
    command(OP_READ_COUNTERS, 10'd0);
    if (command_resp || last_answer !== '0) fail("counters not zero after reset");
    drop_frames(37, 10'd500);
    repeat (4) @(negedge fab_clk);
    command(OP_READ_COUNTERS, 10'h3ff);
    if (command_resp) fail("READ_COUNTERS answered ERROR");
    expect_read(ADDR_RDATA, 32'd37, "dropped frames");
    expect_read(ADDR_RDATA + 12'h4, 32'd536, "last dropped exchange");
    expect_read(ADDR_RDATA + 12'h8, 32'd0, "RDATA2 of counters");
    expect_read(ADDR_RDATA + 12'hc, 32'd0, "RDATA3 of counters");
    // the counter is preset to reach its wrap in a few frames
    @(negedge core_clk);
    u_regs.drop_count = 32'hffff_fffe;
    drop_frames(3, 10'd7);
    repeat (4) @(negedge fab_clk);
    command(OP_READ_COUNTERS, 10'd0);
    expect_read(ADDR_RDATA, 32'd1, "dropped frames after the wrap");
    expect_read(ADDR_RDATA + 12'h4, 32'd9, "last dropped exchange after the wrap");

    // error responses change nothing
    load_wdata(random_word());
    count = key_writes + context_writes;
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 5) continue;
      command(4'(op), 10'd3);
      if (!command_resp) fail($sformatf("operation %0d answered OKAY", op));
    end
    begin
      automatic logic [11:0] bad_addr [$] = '{12'h00c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc, 12'h002, 12'h021, 12'h023, 12'h009};
      foreach (bad_addr[i]) begin
        burst_clear();
        burst_add(NONSEQ, 1'b0, bad_addr[i], 3'd2, '0);
        burst_add(NONSEQ, 1'b1, bad_addr[i], 3'd2, 32'hbad00000);
        run_burst();
        if (!burst_resp[0] || !burst_resp[1]) fail($sformatf("access of 0x%03x answered OKAY", bad_addr[i]));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      burst_clear();
      burst_add(NONSEQ, 1'b0, ADDR_WDATA, 3'(size), '0);
      burst_add(NONSEQ, 1'b1, ADDR_WDATA + 12'h4, 3'(size), 32'hbad00001);
      burst_add(NONSEQ, 1'b1, ADDR_COMMAND, 3'(size), 32'h00010001);
      run_burst();
      if (!burst_resp[0] || !burst_resp[1] || !burst_resp[2]) fail($sformatf("size %0d answered OKAY", size));
    end
    foreach (rdata_model[i]) begin
      bus_write(ADDR_RDATA + 12'(4 * i), 32'hbad00002, resp);
      if (!resp) fail("write to RDATA answered OKAY");
    end
    bus_write(ADDR_ID, 32'hbad00003, resp);
    if (!resp) fail("write to ID answered OKAY");
    bus_write(ADDR_STATUS, 32'hbad00004, resp);
    if (!resp) fail("write to STATUS answered OKAY");
    if (key_writes + context_writes != count) fail("a rejected access wrote a key or context");
    check_registers("after errors");

    // the core side in reset: STATUS, then an immediate ERROR
    @(negedge core_clk);
    core_rst_port = 1'b0;
    repeat (6) @(negedge fab_clk);
    expect_read(ADDR_STATUS, 32'd0, "STATUS in core reset");
    count = key_writes + context_writes;
    command(OP_TWEAK_KEY, 10'd1);
    if (!command_resp || command_waits > 4) fail("command in core reset not a quick ERROR");
    command(OP_WRITE_CONTEXT, 10'd1);
    if (!command_resp) fail("command in core reset not ERROR");
    if (key_writes + context_writes != count) fail("command in core reset wrote");

    // a command right after the core reset waits for the clear
    clear_cycles = 300;
    core_rst_port = 1'b1;
    repeat (4) @(negedge fab_clk);
    expect_read(ADDR_STATUS, 32'd0, "STATUS during the clear");
    load_wdata(random_word());
    command(OP_WRITE_CONTEXT, 10'd77);
    if (command_resp || context_memory[77] !== {wdata_model[3], wdata_model[2], wdata_model[1], wdata_model[0]}) fail("command during the clear");
    if (command_waits * FAB_PERIOD < 200 * CORE_PERIOD) fail($sformatf("command during the clear waited only %0d cycles", command_waits));
    expect_read(ADDR_STATUS, 32'd1, "STATUS after the clear");
    clear_cycles = 40;
    command(OP_READ_COUNTERS, 10'd0);
    if (command_resp || last_answer !== '0) fail("counters not cleared by the core reset");

    // the fabric reset while the core side is stuck on a command it took: the
    // command finishes, and the next one is not answered by its acknowledge
    load_wdata(random_word());
    fork
      command(OP_WRITE_CONTEXT, 10'd91);
      begin
        @(posedge cmd_req);
        context_stall_until = $time + 400 * CORE_PERIOD;
        repeat (4) @(negedge fab_clk);
        fabric_reset(reset_cycles);
      end
    join
    if (!command_resp) fail("command caught by the fabric reset answered OKAY");
    begin
      automatic logic [127:0] stuck_context = {wdata_model[3], wdata_model[2], wdata_model[1], wdata_model[0]};
      automatic logic [255:0] next_key = random_word();
      automatic int writes_before = key_writes;
      load_wdata(next_key);
      command(OP_TWEAK_KEY, 10'd92);
      if (command_resp) fail("command behind a stuck one answered ERROR");
      if (key_writes != writes_before + 1 || key_memory[0][92] !== next_key) fail("command behind a stuck one answered before it was done");
      if (context_memory[91] !== stuck_context) fail("stuck command not completed whole");
    end

    // the ends of a fabric reset, as bus traffic sees them
    for (int lead = 0; lead < 3; lead++) begin
      idle_across_reset(lead_t'(lead));
    end
    for (int access = 0; access < 3; access++) begin
      for (int other = 1; other >= 0; other--) begin
        reset_edge_sweep(edge_access_t'(access), other[0]);
      end
    end

    // resets in every cycle of a command transfer
    fabric_reset_sweep(TARGET_CONTEXT, 16, answered);
    $display("fabric reset sweep, context writes: %0d of 16 answered ERROR", answered);
    if (answered == 0) fail("fabric reset sweep never caught a command");
    fabric_reset_sweep(TARGET_DATA, 16, answered);
    $display("fabric reset sweep, key writes: %0d of 16 answered ERROR", answered);
    fabric_reset_sweep(TARGET_READ, 16, answered);
    $display("fabric reset sweep, context reads: %0d of 16 answered ERROR", answered);
    core_reset_sweep(TARGET_CONTEXT, 40, answered);
    $display("core reset sweep, context writes: %0d of 40 answered ERROR", answered);
    if (answered == 0) fail("core reset sweep never caught a command");
    core_reset_sweep(TARGET_TWEAK, 40, answered);
    $display("core reset sweep, key writes: %0d of 40 answered ERROR", answered);
    core_reset_sweep(TARGET_READ, 40, answered);
    $display("core reset sweep, context reads: %0d of 40 answered ERROR", answered);

    // random traffic to finish
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(2))
        0: key_command(1'($urandom), 8'($urandom), "random key");
        1: context_command(10'($urandom), "random context");
        default: check_registers("random");
      endcase
    end

    $display("%0d key writes, %0d context writes, %0d errors", key_writes, context_writes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
