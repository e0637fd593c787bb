// Unit testbench of the front end, rxe_intake and rxe_realign together
module rxe_front_tb;
  import rxe_pkg::*;

  localparam int PERIOD = 740;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // link
  logic         link_valid = 1'b0;
  logic         link_ready;
  logic         link_sop = 1'b0;
  logic         link_eop = 1'b0;
  logic [127:0] link_data = '0;
  logic [3:0]   link_last_bytes = '0;
  logic [9:0]   link_xid = '0;
  logic [63:0]  link_addr = '0;
  logic [63:0]  link_carry_addr = '0;

  // PI checker and firmware ports
  logic         pi_ctx_rd_valid = 1'b0;
  logic         pi_ctx_rd_ready;
  logic [9:0]   pi_ctx_rd_xid = '0;
  logic         pi_ctx_rd_done;
  logic [15:0]  pi_ctx_rd_crc;
  logic         pi_ctx_rd_addr_err;
  logic         pi_ctx_wr_valid = 1'b0;
  logic         pi_ctx_wr_ready;
  logic [9:0]   pi_ctx_wr_xid = '0;
  logic [15:0]  pi_ctx_wr_crc = '0;
  logic         pi_ctx_wr_addr_err = 1'b0;
  logic         fw_ctx_valid = 1'b0;
  logic         fw_ctx_ready;
  logic         fw_ctx_write = 1'b0;
  logic [9:0]   fw_ctx_xid = '0;
  logic [127:0] fw_ctx_wdata = '0;
  logic         fw_ctx_rdata_valid;
  logic [127:0] fw_ctx_rdata;
  logic         ctx_ready;
  logic         drop_valid;
  logic [9:0]   drop_xid;

  // engine side
  logic         disp_valid;
  logic         disp_ready = 1'b0;
  dispatch_t    disp;
  logic         tweak_ret_valid = 1'b0;
  logic [1:0]   tweak_ret_tag = '0;
  logic [9:0]   tweak_ret_xid = '0;
  logic [127:0] tweak_ret_data = '0;

  // key writes
  logic         tweak_key_write = 1'b0;
  logic [7:0]   tweak_key_slot = '0;

  // between the units
  logic         word_valid;
  logic         word_ready;
  logic         word_sop;
  logic         word_eop;
  logic [3:0]   word_last_bytes;
  logic [127:0] word_data;
  logic         frame_valid;
  logic         frame_take;
  logic [9:0]   frame_xid;
  logic [63:0]  frame_addr;
  logic [63:0]  frame_carry_addr;
  context_t     frame_record;
  logic [127:0] frame_tweak;
  logic [127:0] frame_residual;
  logic         fw_write_seen;
  logic [9:0]   fw_write_xid;
  logic         wb_valid;
  logic         wb_ready;
  logic [9:0]   wb_xid;
  logic [127:0] wb_residual;
  logic [9:0]   wb_offset;
  logic [63:0]  wb_dun;
  logic [6:0]   wb_carry_addr;
  logic         tweak_wb_valid;
  logic         tweak_wb_ready;
  logic [9:0]   tweak_wb_xid;
  logic [127:0] tweak_wb_value;
  logic         tweak_wb_known;

  // frame ends taken, as the engine array reports them to the fixed intake
  logic         engine_end_taken = 1'b0;

  always @(posedge clk) begin
    engine_end_taken <= rst_n && disp_valid && disp_ready && disp.frame_end;
  end

  rxe_intake u_intake (.*, .scan_en(1'b0));
  rxe_realign u_realign (.*, .scan_en(1'b0));

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Behavioural E_K2: a fixed mixing function of slot, key size and DUN
  // stands in for AES, since only the tweak bookkeeping is under test here.
  function automatic logic [127:0] tweak_key_encrypt(logic [7:0] slot, logic key256, logic [63:0] dun);
    logic [63:0] high;
    logic [63:0] low;
    high = (dun * 64'h9E3779B97F4A7C15) ^ {slot, 55'd0, key256};
    low = (dun + 64'h0123456789ABCDEF) * 64'hC2B2AE3D27D4EB4F ^ (high >> 17);
    return {high, low};
  endfunction

  function automatic logic [127:0] times_alpha(logic [127:0] tweak);
    return {tweak[126:0], 1'b0} ^ {120'd0, tweak[127] ? 8'h87 : 8'h00};
  endfunction

  function automatic logic [7:0] stream_byte(int xid, longint position);
    logic [31:0] mix;
    mix = 32'(xid) * 32'h01000193 ^ 32'(position) * 32'h9E3779B1;
    mix = mix ^ (mix >> 13);
    return mix[7:0] ^ mix[23:16];
  endfunction

  // exchange model
  bit          configured [1024];
  longint      position [1024];
  logic [63:0] first_dun [1024];
  logic [7:0]  slot [1024];
  logic        key256 [1024];
  logic [15:0] app_tag [1024];
  logic [2:0]  enables [1024];
  logic [6:0]  record_carry [1024];
  longint      residual_addr [1024][$];
  logic [15:0] model_crc [1024];
  logic        model_addr_err [1024];

  typedef enum int {ITEM_HEADER, ITEM_BLOCK, ITEM_PI, ITEM_END} item_kind_t;

  typedef struct {
    item_kind_t   kind;
    int           xid;
    logic [127:0] data;
    logic [127:0] tweak;
    logic [63:0]  dun;
    logic [3:0]   carry_bytes;
    logic         addr_err;
    longint       start;
    int           index;
  } item_t;

  item_t expected[$];
  int    expected_drops[$];
  int    frames_sent = 0;
  int    blocks_seen = 0;
  int    pis_seen = 0;
  int    two_lane = 0;
  int    requests_seen = 0;
  int    late_requests;
  int    drops_seen = 0;
  int    addr_errors_seen = 0;

  function automatic int carried_count(longint pos);
    int offset;
    offset = int'(pos % 520);
    return offset < 512 ? offset % 16 : offset - 512;
  endfunction

  // Expected items of one frame, and the link_carry_addr to send with it.
  function automatic logic [63:0] plan_frame(int xid, int length, logic [63:0] addr, bit bad_carry);
    item_t       item;
    int          carried;
    logic [63:0] carry_addr;
    longint      addresses[$];
    int          end_count;
    carried = carried_count(position[xid]);
    carry_addr = carried > 0 ? 64'(residual_addr[xid][0]) : 64'h5A5A_0000_0000_0077;
    if (bad_carry && carried > 0) begin
      carry_addr = carry_addr ^ 64'h8;
    end
    if (!configured[xid]) begin
      expected_drops.push_back(xid);
      return carry_addr;
    end
    item = '{kind: ITEM_HEADER, xid: xid, data: {carry_addr, addr}, tweak: '0, dun: '0,
             carry_bytes: 4'(carried), addr_err: carried > 0 && carry_addr[6:0] != record_carry[xid],
             start: position[xid], index: 0};
    expected.push_back(item);
    for (int i = 0; i < carried; i++) begin
      addresses.push_back(longint'(carry_addr) + i);
    end
    for (int i = 0; i < length; i++) begin
      addresses.push_back(longint'(addr) + i);
    end
    for (longint p = position[xid]; p < position[xid] + length; p++) begin
      int offset;
      longint sector;
      offset = int'(p % 520);
      sector = p / 520;
      if (offset < 512 && offset % 16 == 15) begin
        logic [127:0] tweak;
        item.kind = ITEM_BLOCK;
        for (int k = 0; k < 16; k++) begin
          item.data[8*k +: 8] = stream_byte(xid, p - 15 + k);
        end
        tweak = tweak_key_encrypt(slot[xid], key256[xid], first_dun[xid] + 64'(sector));
        for (int j = 0; j < offset / 16; j++) begin
          tweak = times_alpha(tweak);
        end
        item.tweak = tweak;
        item.dun = first_dun[xid] + 64'(sector);
        item.index = offset / 16;
        expected.push_back(item);
      end else if (offset == 519) begin
        item.kind = ITEM_PI;
        item.data = '0;
        for (int k = 0; k < 8; k++) begin
          item.data[8*k +: 8] = stream_byte(xid, p - 7 + k);
        end
        item.dun = first_dun[xid] + 64'(sector);
        expected.push_back(item);
      end
    end
    item.kind = ITEM_END;
    expected.push_back(item);
    position[xid] += length;
    end_count = carried_count(position[xid]);
    residual_addr[xid].delete();
    for (int i = addresses.size() - end_count; i < addresses.size(); i++) begin
      residual_addr[xid].push_back(addresses[i]);
    end
    record_carry[xid] = end_count > 0 ? 7'(residual_addr[xid][0]) : 7'(addr + 64'(length));
    return carry_addr;
  endfunction

  // link driver: signals change at the falling edge, a transfer happens at
  // the rising edge after a falling edge that saw both valid and ready
  int     idle_percent = 0;
  longint accept_cycle[$];
  bit     accept_sop[$];
  bit     accept_eop[$];

  task automatic send_frame(int xid, int length, bit bad_carry = 1'b0, int gap = 0);
    logic [63:0] addr;
    logic [63:0] carry_addr;
    longint      start;
    int          words;
    addr = {32'h1000_0000, 20'(xid), 12'($urandom)};
    start = position[xid];
    carry_addr = plan_frame(xid, length, addr, bad_carry);
    frames_sent++;
    words = (length + 15) / 16;
    repeat (gap) @(negedge clk);
    for (int w = 0; w < words; w++) begin
      int bytes;
      bytes = (w == words - 1) ? length - 16 * w : 16;
      while (idle_percent > 0 && int'($urandom_range(99)) < idle_percent) begin
        link_valid = 1'b0;
        @(negedge clk);
      end
      link_valid = 1'b1;
      link_sop = w == 0;
      link_eop = w == words - 1;
      link_last_bytes = 4'(bytes - 1);
      link_xid = 10'(xid);
      link_addr = addr;
      link_carry_addr = carry_addr;
      for (int k = 0; k < 16; k++) begin
        link_data[8*k +: 8] = k < bytes ? stream_byte(xid, start + 16 * w + k) : 8'hEE;
      end
      while (!link_ready) begin
        @(negedge clk);
      end
      accept_cycle.push_back(cycle);
      accept_sop.push_back(w == 0);
      accept_eop.push_back(w == words - 1);
      @(negedge clk);
      link_valid = 1'b0;
    end
  endtask

  // engine model: random ready, tweak results after a random delay
  int ready_percent = 100;
  int tweak_delay_min = 2;
  int tweak_delay_max = 6;

  typedef struct {
    longint       due;
    logic [1:0]   tag;
    logic [9:0]   xid;
    logic [127:0] data;
    logic [63:0]  dun;
  } tweak_job_t;

  tweak_job_t jobs[$];
  longint     take_cycle[1024];
  longint     take_gap[1024];
  longint     last_eop_cycle = 0;

  // requests per exchange and DUN, and the stream position of each
  // exchange's last dispatched header
  int     request_count[logic [73:0]];
  longint header_start[1024];
  longint header_cycle[1024];
  longint return_cycle[logic [73:0]];

  function automatic int requests_for(int xid, logic [63:0] dun);
    return request_count.exists({10'(xid), dun}) ? request_count[{10'(xid), dun}] : 0;
  endfunction

  task automatic check_item(dispatch_t item);
    item_t want;
    if (item.tweak) begin
      tweak_job_t job;
      longint sector;
      requests_seen++;
      if (item.block || item.pi || item.header || item.frame_end) fail("tweak request shares a transfer");
      if (!configured[item.xid] || item.key_slot != slot[item.xid] || item.key256 != key256[item.xid]) begin
        fail($sformatf("tweak request of xid %0d has a wrong key", item.xid));
      end
      if (item.data[127:64] != 0) fail("tweak request data above the DUN");
      // Requests overtake queued items, so one may come before its frame's
      // header, but it never asks below the sector of the exchange's last
      // dispatched header nor beyond the sector after its last planned byte.
      sector = longint'(item.data[63:0] - first_dun[item.xid]);
      if (sector < header_start[item.xid] / 520 || sector > position[item.xid] / 520 + 1) begin
        fail($sformatf("request of xid %0d asks sector %0d, stream between %0d and %0d", item.xid, sector,
                       header_start[item.xid], position[item.xid]));
      end
      request_count[{item.xid, item.data[63:0]}] = requests_for(item.xid, item.data[63:0]) + 1;
      job.due = cycle + longint'($urandom_range(tweak_delay_max, tweak_delay_min));
      job.tag = item.tweak_tag;
      job.xid = item.xid;
      job.data = tweak_key_encrypt(item.key_slot, item.key256, item.data[63:0]);
      job.dun = item.data[63:0];
      jobs.push_back(job);
      return;
    end
    if (item.header) begin
      if (item.block || item.pi || item.frame_end) fail("header shares a transfer");
      if (expected.size() == 0) begin
        fail("unexpected header");
        return;
      end
      want = expected.pop_front();
      if (want.kind != ITEM_HEADER || item.xid != 10'(want.xid) || item.data != want.data
          || item.carry_bytes != want.carry_bytes || item.addr_err != want.addr_err) begin
        fail($sformatf("header of xid %0d: got addr_err %0d carry %0d, want kind %0d xid %0d addr_err %0d carry %0d",
                       item.xid, item.addr_err, item.carry_bytes, want.kind, want.xid, want.addr_err, want.carry_bytes));
      end
      if (item.addr_err) addr_errors_seen++;
      header_start[want.xid] = want.start;
      header_cycle[want.xid] = cycle;
      return;
    end
    if (item.block) begin
      blocks_seen++;
      want = expected.size() > 0 ? expected.pop_front() : '{kind: ITEM_END, default: '0};
      if (want.kind != ITEM_BLOCK || item.xid != 10'(want.xid) || item.data != want.data || item.tweak_value != want.tweak
          || item.key_slot != slot[want.xid] || item.key256 != key256[want.xid]) begin
        fail($sformatf("block of xid %0d dun %0d: data %0d tweak %0d (kind %0d)", item.xid, want.dun,
                       item.data == want.data, item.tweak_value == want.tweak, want.kind));
      end
      if (want.kind == ITEM_BLOCK && want.index == 31 && requests_for(want.xid, want.dun + 64'd1) == 0) begin
        fail($sformatf("last block of xid %0d dun %0d went before the next sector's tweak was asked for",
                       want.xid, want.dun));
      end
    end
    if (item.pi) begin
      pis_seen++;
      if (item.block) two_lane++;
      want = expected.size() > 0 ? expected.pop_front() : '{kind: ITEM_END, default: '0};
      if (want.kind != ITEM_PI || item.xid != 10'(want.xid) || item.pi_field != want.data[63:0] || item.dun != want.dun
          || item.app_tag != app_tag[want.xid] || item.pi_enables != enables[want.xid]) begin
        fail($sformatf("PI field of xid %0d dun %0d (kind %0d)", item.xid, want.dun, want.kind));
      end
    end
    if (item.frame_end) begin
      if (item.block || item.pi) fail("frame end shares a transfer");
      want = expected.size() > 0 ? expected.pop_front() : '{kind: ITEM_HEADER, default: '0};
      if (want.kind != ITEM_END || item.xid != 10'(want.xid)) fail($sformatf("frame end of xid %0d", item.xid));
    end
    if (!item.block && !item.pi && !item.frame_end) fail("empty dispatch transfer");
  endtask

  always @(negedge clk) begin
    disp_ready = rst_n && int'($urandom_range(99)) < ready_percent;
    if (disp_valid && disp_ready) begin
      check_item(disp);
    end
    tweak_ret_valid = 1'b0;
    for (int i = 0; i < jobs.size(); i++) begin
      if (jobs[i].due <= cycle && $urandom_range(3) != 0) begin
        tweak_ret_valid = 1'b1;
        tweak_ret_tag = jobs[i].tag;
        tweak_ret_xid = jobs[i].xid;
        tweak_ret_data = jobs[i].data;
        return_cycle[{jobs[i].xid, jobs[i].dun}] = cycle;
        jobs.delete(i);
        break;
      end
    end
    if (!rst_n) jobs.delete();
    if (drop_valid) begin
      drops_seen++;
      if (expected_drops.size() == 0 || drop_xid != 10'(expected_drops[0])) begin
        fail($sformatf("unexpected drop of xid %0d", drop_xid));
      end
      if (expected_drops.size() > 0) void'(expected_drops.pop_front());
    end
    if (!ctx_ready && link_ready) fail("link_ready before the context clear is done");
    if (word_valid && word_ready && word_eop) last_eop_cycle = cycle;
    if (frame_take) begin
      take_cycle[frame_xid] = cycle;
      take_gap[frame_xid] = cycle - last_eop_cycle;
    end
  end

  // firmware
  task automatic fw_request(bit write, int xid, logic [127:0] wdata, output logic [127:0] rdata);
    @(negedge clk);
    fw_ctx_valid = 1'b1;
    fw_ctx_write = write;
    fw_ctx_xid = 10'(xid);
    fw_ctx_wdata = wdata;
    #10;
    while (!fw_ctx_ready) begin
      @(negedge clk);
      #10;
    end
    @(negedge clk);
    fw_ctx_valid = 1'b0;
    rdata = '0;
    if (!write) begin
      while (!fw_ctx_rdata_valid) @(negedge clk);
      rdata = fw_ctx_rdata;
    end
  endtask

  // A start offset other than 0 is for directed tests of the tweak rules
  // and must be a multiple of 16, so that no residual is needed.
  task automatic setup_exchange(int xid, logic [63:0] dun, int offset = 0);
    context_t record;
    logic [127:0] unused;
    record = '0;
    record.offset = 10'(offset);
    record.valid = 1'b1;
    record.key_slot = 8'(xid * 7 + 3);
    record.key256 = xid[0];
    record.en_guard = 1'b1;
    record.en_ref = xid[1];
    record.app_tag = 16'(xid * 33);
    record.dun = dun;
    configured[xid] = 1'b1;
    position[xid] = offset;
    header_start[xid] = offset;
    first_dun[xid] = dun;
    slot[xid] = record.key_slot;
    key256[xid] = record.key256;
    app_tag[xid] = record.app_tag;
    enables[xid] = {record.en_ref, record.en_app, record.en_guard};
    record_carry[xid] = '0;
    residual_addr[xid].delete();
    model_crc[xid] = '0;
    model_addr_err[xid] = 1'b0;
    fw_request(1'b1, xid, 128'(record), unused);
  endtask

  // PI checker model: one write or read at a time, reads checked exactly
  bit pi_enable = 1'b0;
  int pi_reads = 0;
  int pi_xids[$];

  initial begin
    forever begin
      @(negedge clk);
      if (pi_enable && pi_xids.size() > 0) begin
        int xid;
        xid = pi_xids[$urandom_range(pi_xids.size() - 1)];
        if ($urandom_range(1)) begin
          pi_ctx_wr_valid = 1'b1;
          pi_ctx_wr_xid = 10'(xid);
          pi_ctx_wr_crc = 16'($urandom);
          pi_ctx_wr_addr_err = 1'($urandom);
          #10;
          while (!pi_ctx_wr_ready) begin
            @(negedge clk);
            #10;
          end
          model_crc[xid] = pi_ctx_wr_crc;
          model_addr_err[xid] = pi_ctx_wr_addr_err;
          @(negedge clk);
          pi_ctx_wr_valid = 1'b0;
        end else begin
          pi_ctx_rd_valid = 1'b1;
          pi_ctx_rd_xid = 10'(xid);
          #10;
          while (!pi_ctx_rd_ready) begin
            @(negedge clk);
            #10;
          end
          @(negedge clk);
          pi_ctx_rd_valid = 1'b0;
          while (!pi_ctx_rd_done) @(negedge clk);
          pi_reads++;
          if (pi_ctx_rd_crc != model_crc[xid] || pi_ctx_rd_addr_err != model_addr_err[xid]) begin
            fail($sformatf("PI read of xid %0d: crc %h want %h", xid, pi_ctx_rd_crc, model_crc[xid]));
          end
        end
      end
    end
  end

  // record check after the traffic has settled
  task automatic check_record(int xid);
    logic [127:0] rdata;
    context_t record;
    fw_request(1'b0, xid, '0, rdata);
    record = context_t'(rdata);
    if (record.valid !== 1'b1 || record.offset != 10'(position[xid] % 520)
        || record.dun != first_dun[xid] + 64'(position[xid] / 520)
        || record.crc != model_crc[xid] || record.addr_err != model_addr_err[xid]
        || record.key_slot != slot[xid]
        || (carried_count(position[xid]) > 0 && record.carry_addr != record_carry[xid])) begin
      fail($sformatf("record of xid %0d: offset %0d dun %0d crc %h carry %h, want %0d %0d %h %h", xid,
                     record.offset, record.dun, record.crc, record.carry_addr, position[xid] % 520,
                     first_dun[xid] + 64'(position[xid] / 520), model_crc[xid], record_carry[xid]));
    end
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk);
      quiet = (expected.size() == 0 && jobs.size() == 0 && !disp_valid) ? quiet + 1 : 0;
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("stalled with %0d items expected", expected.size()));
        return;
      end
    end
  endtask

  // turnaround between back-to-back frames of one exchange
  int turnaround_checked = 0;
  int turnaround_worst = 0;

  task automatic check_turnaround();
    for (int i = 1; i + 1 < accept_cycle.size(); i++) begin
      if (accept_sop[i] && !accept_eop[i] && accept_eop[i - 1] && accept_cycle[i] == accept_cycle[i - 1] + 1) begin
        int gap;
        gap = int'(accept_cycle[i + 1] - accept_cycle[i - 1]);
        turnaround_checked++;
        if (gap > turnaround_worst) turnaround_worst = gap;
        if (gap > 6) fail($sformatf("second word taken %0d cycles after the last word of the previous frame", gap));
      end
    end
    accept_cycle.delete();
    accept_sop.delete();
    accept_eop.delete();
  endtask

  initial begin
    static int conflict_xids[] = '{1, 5, 9, 13, 2, 6, 0};
    int clear_cycles;
    logic [127:0] rdata;

    // reset and context clear
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_cycles = 0;
    while (!ctx_ready) begin
      @(negedge clk);
      clear_cycles++;
      if (clear_cycles > 300) begin
        fail("context clear did not finish in 300 cycles");
        break;
      end
    end
    $display("context clear took %0d cycles", clear_cycles);
    foreach (conflict_xids[i]) setup_exchange(conflict_xids[i], 64'(1000 * conflict_xids[i] + 7));
    setup_exchange(700, 64'hFFFF_FFFF_FFFF_FFFE);

    // back-to-back frames of one exchange, no backpressure
    ready_percent = 100;
    tweak_delay_min = 2;
    tweak_delay_max = 4;
    for (int f = 0; f < 12; f++) send_frame(1, 40 + 37 * f);
    for (int f = 0; f < 8; f++) send_frame(5, 520 * (f % 2) + 100 + 16 * f);
    settle();
    check_turnaround();

    // two-lane words: frames on sector boundaries, long enough for several sectors
    for (int f = 0; f < 3; f++) send_frame(9, 2080);
    send_frame(700, 3 * 520 + 40);
    settle();

    // Frame-start read of one exchange while the previous frame of another
    // exchange in the same bank still writes back: X, one-word Y, X again.
    for (int f = 0; f < 48; f++) begin
      send_frame(1, 60 + 24 * (f % 8));
      send_frame(5, 1 + f % 16, 1'b0, f / 4);
      send_frame(1, 40 + 8 * f);
    end
    settle();

    // tweak rules: short frames with slow tweaks
    tweak_delay_min = 30;
    tweak_delay_max = 60;
    send_frame(13, 5);
    send_frame(13, 7);
    send_frame(13, 600);
    send_frame(13, 510);
    send_frame(13, 14);
    send_frame(13, 3);
    send_frame(13, 1);
    send_frame(13, 1100);
    send_frame(2, 515);
    send_frame(2, 2);
    send_frame(2, 700);
    settle();

    // Y/Z/A: Y leaves exchange 17 at offset 480 with a valid tweak. Z runs
    // from there into the next sector, whose tweak Z asks for first and gets
    // back long after its last word. A is offered right after Z and must be
    // handed Z's end state at once: its second word is taken by edge k+6 and
    // it asks for nothing.
    tweak_delay_min = 2;
    tweak_delay_max = 4;
    setup_exchange(17, 64'd5000);
    setup_exchange(18, 64'd6000);
    setup_exchange(19, 64'd7000);
    send_frame(17, 480);
    send_frame(18, 40);
    settle();
    tweak_delay_min = 35;
    tweak_delay_max = 35;
    accept_cycle.delete();
    accept_sop.delete();
    accept_eop.delete();
    begin
      int asked_before;
      longint last_word;
      asked_before = requests_for(17, 64'd5001);
      send_frame(17, 56);
      send_frame(17, 600);
      settle();
      last_word = accept_cycle[3];
      $display("Y/Z/A: A handed over %0d cycles after Z's last word left the intake, its second word taken at k+%0d",
               take_gap[17], accept_cycle[5] - last_word);
      if (accept_cycle[5] > last_word + 6) begin
        fail($sformatf("Y/Z/A: second word of A taken at k+%0d", accept_cycle[5] - last_word));
      end
      if (take_gap[17] > 5 || take_cycle[17] >= return_cycle[{10'd17, 64'd5001}]) begin
        fail($sformatf("Y/Z/A: A handed over %0d cycles after the last word of Z, at k+%0d", take_gap[17],
                       take_cycle[17] - last_word));
      end
      if (requests_for(17, 64'd5001) != asked_before + 1 || requests_for(17, 64'd5002) != 1) begin
        fail("Y/Z/A: A asked for a tweak that Z had asked for");
      end
      if (return_cycle[{10'd17, 64'd5001}] < last_word + 20) begin
        fail("Y/Z/A: the tweak of the next sector did not come back late");
      end
    end
    check_turnaround();

    // The same with a frame of another exchange after Z, so that Z's late
    // result must be kept for Z's queued block after a new stream has begun.
    // C, the next frame of 19, reads the record before Z's tweak is written
    // back and sees the tweak invalid at block 1, so the released realigner
    // asks again. The fixed one (+fixed) asks once for the sector and hands
    // C that tweak, so no result comes back late and only the count applies.
    tweak_delay_min = 2;
    tweak_delay_max = 4;
    send_frame(19, 480);
    send_frame(18, 40);
    settle();
    tweak_delay_min = 35;
    tweak_delay_max = 35;
    send_frame(19, 56);
    send_frame(18, 40);
    send_frame(19, 100);
    settle();
    if (!$test$plusargs("fixed") && return_cycle[{10'd19, 64'd7001}] <= header_cycle[18]) begin
      fail("late result: Z's tweak came back before the next stream's header went");
    end
    late_requests = $test$plusargs("fixed") ? 2 : 3;
    if (requests_for(19, 64'd7001) != late_requests) begin
      fail($sformatf("late result: sector 7001 asked for %0d times, want %0d", requests_for(19, 64'd7001),
                     late_requests));
    end

    // A stored tweak that is invalid with the next block at 31 of its
    // sector: one request for the sector, then 31 steps of alpha.
    tweak_delay_min = 5;
    tweak_delay_max = 20;
    setup_exchange(21, 64'd8000, 496);
    send_frame(21, 100);
    send_frame(21, 30);
    settle();
    if (requests_for(21, 64'd8000) != 1 || requests_for(21, 64'd8001) != 1) begin
      fail("invalid tweak at block 31: wrong requests");
    end

    // random traffic on shared banks with PI and firmware activity
    pi_xids = '{1, 5, 9, 13, 2, 6, 0};
    pi_enable = 1'b1;
    idle_percent = 10;
    ready_percent = 70;
    tweak_delay_min = 5;
    tweak_delay_max = 45;
    for (int f = 0; f < 400; f++) begin
      int xid;
      int length;
      xid = conflict_xids[$urandom_range(conflict_xids.size() - 1)];
      length = $urandom_range(3) == 0 ? int'($urandom_range(16, 1)) : int'($urandom_range(1200, 1));
      if ($urandom_range(15) == 0) begin
        send_frame(40 + int'($urandom_range(3)), length);
      end else begin
        send_frame(xid, length, $urandom_range(9) == 0);
      end
      if ($urandom_range(9) == 0) begin
        fw_request(1'b0, xid, '0, rdata);
      end
    end
    settle();
    pi_enable = 1'b0;
    repeat (40) @(negedge clk);
    foreach (conflict_xids[i]) check_record(conflict_xids[i]);
    check_record(700);

    // firmware sets an exchange up again right after its last frame
    idle_percent = 0;
    ready_percent = 100;
    send_frame(6, 300);
    settle();
    setup_exchange(6, 64'd55555);
    send_frame(6, 700);
    settle();
    check_record(6);

    // a core reset clears every record
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!ctx_ready) @(negedge clk);
    foreach (conflict_xids[i]) configured[conflict_xids[i]] = 1'b0;
    send_frame(5, 64);
    send_frame(9, 20);
    repeat (50) @(negedge clk);
    fw_request(1'b0, 9, '0, rdata);
    if (rdata != '0) fail("record not cleared by the reset");

    repeat (20) @(negedge clk);
    if (expected.size() != 0 || expected_drops.size() != 0) fail("items or drops still expected");
    $display("frames %0d, blocks %0d, PI fields %0d (both lanes %0d), tweak requests %0d, drops %0d, address errors %0d",
             frames_sent, blocks_seen, pis_seen, two_lane, requests_seen, drops_seen, addr_errors_seen);
    $display("PI reads %0d, turnaround checks %0d, worst %0d cycles", pi_reads, turnaround_checked, turnaround_worst);
    if (errors == 0 && blocks_seen > 1000 && two_lane > 0 && drops_seen > 0 && turnaround_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(longint'(WATCHDOG_CYCLES) * PERIOD);
    $display("watchdog: %0d items expected", expected.size());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
