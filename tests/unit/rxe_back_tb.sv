// Unit testbench of the back half: engine array, PI checker and placement writer
module rxe_back_tb;
  import rxe_pkg::*;
  import rxe_crypto_pkg::*;

  localparam int ENGINES = 7;
  localparam int SLOTS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // chain
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  dispatch_t    disp = '0;
  logic         tweak_ret_valid;
  logic [1:0]   tweak_ret_tag;
  logic [9:0]   tweak_ret_xid;
  logic [127:0] tweak_ret_data;
  logic         ret_valid;
  logic         ret_ready;
  retire_t      ret;
  logic         key_wr_valid = 1'b0;
  logic         key_wr_ready;
  logic         key_wr_data_key = 1'b0;
  logic [7:0]   key_wr_slot = '0;
  logic [255:0] key_wr_data = '0;

  logic         checked_valid;
  logic         checked_ready;
  retire_t      checked;
  logic         pi_ctx_rd_valid;
  logic         pi_ctx_rd_ready = 1'b0;
  logic [9:0]   pi_ctx_rd_xid;
  logic         pi_ctx_rd_done = 1'b0;
  logic [15:0]  pi_ctx_rd_crc = '0;
  logic         pi_ctx_rd_addr_err = 1'b0;
  logic         pi_ctx_wr_valid;
  logic         pi_ctx_wr_ready = 1'b0;
  logic [9:0]   pi_ctx_wr_xid;
  logic [15:0]  pi_ctx_wr_crc;
  logic         pi_ctx_wr_addr_err;

  logic         dma_valid;
  logic         dma_ready = 1'b0;
  logic [63:0]  dma_addr;
  logic [127:0] dma_data;
  logic [15:0]  dma_strb;
  logic         dma_last;
  logic [9:0]   dma_xid;
  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [9:0]   sts_xid;
  logic [63:0]  sts_dun;
  logic [3:0]   sts_err;

  // the fixed engine array's frame-end pulse to the intake, which this bench has not
  logic         end_taken;

  rxe_engine_array #(.ENGINES(ENGINES)) u_array (.*);

  rxe_pi_check u_pi (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (ret_valid), .in_ready (ret_ready), .in_item (ret),
    .out_valid (checked_valid), .out_ready (checked_ready), .out_item (checked),
    .pi_ctx_rd_valid (pi_ctx_rd_valid), .pi_ctx_rd_ready (pi_ctx_rd_ready), .pi_ctx_rd_xid (pi_ctx_rd_xid),
    .pi_ctx_rd_done (pi_ctx_rd_done), .pi_ctx_rd_crc (pi_ctx_rd_crc), .pi_ctx_rd_addr_err (pi_ctx_rd_addr_err),
    .pi_ctx_wr_valid (pi_ctx_wr_valid), .pi_ctx_wr_ready (pi_ctx_wr_ready), .pi_ctx_wr_xid (pi_ctx_wr_xid),
    .pi_ctx_wr_crc (pi_ctx_wr_crc), .pi_ctx_wr_addr_err (pi_ctx_wr_addr_err)
  );

  rxe_place u_place (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (checked_valid), .in_ready (checked_ready), .in_item (checked),
    .dma_valid (dma_valid), .dma_ready (dma_ready), .dma_addr (dma_addr), .dma_data (dma_data),
    .dma_strb (dma_strb), .dma_last (dma_last), .dma_xid (dma_xid),
    .sts_valid (sts_valid), .sts_ready (sts_ready), .sts_xid (sts_xid), .sts_dun (sts_dun), .sts_err (sts_err)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors < 20) $display("error: cycle %0d, %s", cycle, message);
    errors++;
  endtask

  // byte order of the design: byte i in bits 8i+7:8i
  function automatic logic [255:0] swap32(input logic [255:0] value);
    for (int i = 0; i < 32; i++) swap32[8*i +: 8] = value[8*(31-i) +: 8];
  endfunction

  function automatic logic [127:0] swap16(input logic [127:0] value);
    for (int i = 0; i < 16; i++) swap16[8*i +: 8] = value[8*(15-i) +: 8];
  endfunction

  function automatic logic [255:0] random_wide();
    for (int i = 0; i < 8; i++) random_wide[32*i +: 32] = $urandom;
  endfunction

  // keys; slots below 3 are AES-256
  rxe_aes       data_cipher [SLOTS];
  rxe_aes       tweak_cipher [SLOTS];
  logic [255:0] data_word [SLOTS];
  logic [255:0] tweak_word [SLOTS];

  function automatic bit slot_long(input int slot);
    return slot < 3;
  endfunction

  task automatic make_keys(input int slot);
    logic [255:0] key1;
    logic [255:0] key2;
    bit long;
    long = slot_long(slot);
    key1 = random_wide();
    key2 = random_wide();
    if (!long) begin
      key1[255:128] = '0;
      key2[255:128] = '0;
    end
    data_cipher[slot] = new(swap32(key1), long);
    tweak_cipher[slot] = new(swap32(key2), long);
    if (long) begin
      data_word[slot] = {swap16(data_cipher[slot].round_key[14]), swap16(data_cipher[slot].round_key[13])};
    end else begin
      data_word[slot] = {128'h0, swap16(data_cipher[slot].round_key[10])};
    end
    tweak_word[slot] = key2;
  endtask

  task automatic write_key(input int slot, input bit data_key, input logic [255:0] word);
    @(negedge clk);
    key_wr_valid = 1'b1;
    key_wr_data_key = data_key;
    key_wr_slot = 8'(slot);
    key_wr_data = word;
    @(posedge clk);
    while (!key_wr_ready) @(posedge clk);
    @(negedge clk);
    key_wr_valid = 1'b0;
    key_wr_data = random_wide();
  endtask

  // context records of the PI checker
  logic [15:0] context_crc [1024];
  logic        context_flag [1024];
  int          context_reads = 0;
  int          context_writes = 0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      context_crc[i] = '0;
      context_flag[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pi_ctx_rd_valid && pi_ctx_rd_ready) begin
      automatic logic [9:0] xid = pi_ctx_rd_xid;
      automatic int delay = $urandom_range(1, 4);
      context_reads++;
      fork
        begin
          repeat (delay - 1) @(posedge clk);
          @(negedge clk);
          pi_ctx_rd_done = 1'b1;
          pi_ctx_rd_crc = context_crc[xid];
          pi_ctx_rd_addr_err = context_flag[xid];
          @(negedge clk);
          pi_ctx_rd_done = 1'b0;
        end
      join_none
    end
    if (pi_ctx_wr_valid && pi_ctx_wr_ready) begin
      context_crc[pi_ctx_wr_xid] = pi_ctx_wr_crc;
      context_flag[pi_ctx_wr_xid] = pi_ctx_wr_addr_err;
      context_writes++;
    end
  end

  // exchanges
  typedef struct {
    int          slot;
    logic [63:0] dun;
    logic [15:0] app_tag;
    logic [2:0]  enables;
    logic [15:0] crc;
    bit          flag;
    int          left;
    int          sector_blocks;
  } exchange_t;

  exchange_t exchanges [1024];

  // expected placement
  typedef struct {
    logic [9:0]  xid;
    int          bytes;
    int          written;
  } frame_t;

  frame_t      frames [$];
  int          frame_now = 0;
  logic [7:0]  expected_byte [longint unsigned];
  int          expected_frame [longint unsigned];
  bit          segment_edge [longint unsigned];
  int          written_cycle [longint unsigned];

  // expected statuses and tweaks
  typedef struct {
    logic [9:0]  xid;
    logic [63:0] dun;
    logic [3:0]  err;
    longint unsigned last_byte;
  } status_t;

  typedef struct {
    logic [9:0]   xid;
    logic [1:0]   tag;
    logic [127:0] data;
  } tweak_t;

  status_t   statuses [$];
  tweak_t    tweaks [$];
  dispatch_t transfers [$];
  int        frame_count = 0;
  int        status_count = 0;
  int        beat_count = 0;
  int        tweak_count = 0;
  longint    placed_bytes = 0;
  int        check_value_statuses = 0;

  // One item of an exchange's stream: a block of the current sector, or its PI.
  typedef struct {
    bit           pi;
    logic [127:0] plain;
    logic [127:0] cipher;
    logic [127:0] tweak;
    logic [63:0]  pi_field;
    logic [63:0]  dun;
  } item_t;

  function automatic logic [63:0] pi_bytes(input logic [15:0] guard, input logic [15:0] app, input logic [31:0] reference);
    logic [63:0] field;
    field[7:0] = guard[15:8];
    field[15:8] = guard[7:0];
    field[23:16] = app[15:8];
    field[31:24] = app[7:0];
    for (int i = 0; i < 4; i++) field[32+8*i +: 8] = reference[31-8*i -: 8];
    return field;
  endfunction

  // Special sectors: 1 carries the check value, 2 the same with a wrong guard.
  int special = 0;

  function automatic item_t next_item(input int xid, output status_t status);
    item_t item;
    logic [15:0] guard;
    logic [15:0] app;
    logic [31:0] reference;
    exchange_t ex;
    ex = exchanges[xid];
    status = '{default: '0};
    if (ex.left > 0) begin
      item.pi = 1'b0;
      item.plain = random_wide()[127:0];
      if (special != 0 && ex.sector_blocks == 1) begin
        // seven zero bytes, then "123456789"
        item.plain = '0;
        for (int i = 0; i < 9; i++) item.plain[8*(7+i) +: 8] = 8'h31 + 8'(i);
      end
      item.tweak = random_wide()[127:0];
      item.cipher = swap16(data_cipher[ex.slot].encrypt(swap16(item.plain ^ item.tweak))) ^ item.tweak;
      for (int i = 0; i < 16; i++) ex.crc = crc16_byte(ex.crc, item.plain[8*i +: 8]);
      ex.left--;
    end else begin
      guard = ex.crc;
      app = ex.app_tag;
      reference = ex.dun[31:0];
      if ($urandom_range(5) == 0) guard ^= 16'(1 << $urandom_range(15));
      if ($urandom_range(5) == 0) app ^= 16'(1 << $urandom_range(15));
      if ($urandom_range(5) == 0) reference ^= 32'(1 << $urandom_range(31));
      if ($urandom_range(9) == 0) app = 16'hffff;
      if (special != 0 && ex.sector_blocks == 1) begin
        guard = (special == 1) ? 16'hd0db : 16'hd0da;
        app = ex.app_tag;
        reference = ex.dun[31:0];
      end
      item.pi = 1'b1;
      item.pi_field = pi_bytes(guard, app, reference);
      item.dun = ex.dun;
      status.xid = 10'(xid);
      status.dun = ex.dun;
      if (app != 16'hffff) begin
        status.err[ERR_GUARD] = ex.enables[0] && guard != ex.crc;
        status.err[ERR_APP] = ex.enables[1] && app != ex.app_tag;
        status.err[ERR_REF] = ex.enables[2] && reference != ex.dun[31:0];
      end
      if (special != 0 && ex.sector_blocks == 1) begin
        if (status.err[ERR_GUARD] != (special == 2)) $display("error: bench CRC disagrees with the check value");
        check_value_statuses++;
      end
      status.err[ERR_ADDR] = ex.flag;
      ex.flag = 1'b0;
      ex.crc = '0;
      ex.dun++;
      ex.left = ex.sector_blocks;
    end
    exchanges[xid] = ex;
    return item;
  endfunction

  function automatic dispatch_t base_transfer(input int xid);
    dispatch_t t;
    t = '0;
    t.xid = 10'(xid);
    t.key_slot = 8'(exchanges[xid].slot);
    t.key256 = slot_long(exchanges[xid].slot);
    t.app_tag = exchanges[xid].app_tag;
    t.pi_enables = exchanges[xid].enables;
    t.data = random_wide()[127:0];
    t.tweak_value = random_wide()[127:0];
    t.dun = random_wide()[63:0];
    t.pi_field = random_wide()[63:0];
    return t;
  endfunction

  function automatic void add_tweak_request(input int xid);
    dispatch_t t;
    tweak_t expect_tweak;
    t = base_transfer(xid);
    t.tweak = 1'b1;
    t.tweak_tag = 2'($urandom);
    expect_tweak.xid = 10'(xid);
    expect_tweak.tag = t.tweak_tag;
    expect_tweak.data = swap16(tweak_cipher[exchanges[xid].slot].encrypt(swap16(t.data)));
    tweaks.push_back(expect_tweak);
    transfers.push_back(t);
  endfunction

  function automatic void place_byte(input longint unsigned address, input logic [7:0] value, input bit boundary);
    if (expected_byte.exists(address)) $display("error: bench placed address %h twice", address);
    expected_byte[address] = value;
    expected_frame[address] = frames.size() - 1;
    segment_edge[address] = boundary;
  endfunction

  // One frame of an exchange with a given number of items.
  function automatic void add_frame(input int xid, input int count, input bit tweaks_on);
    dispatch_t t;
    item_t items [$];
    status_t pending [$];
    status_t status;
    item_t item;
    frame_t frame;
    logic [63:0] link_addr;
    logic [63:0] carry_addr;
    int carry;
    int size;
    int position;
    bit addr_err;
    longint unsigned address;
    frame_count++;
    link_addr = (64'($urandom) << 40) | (64'(frame_count) << 16) | 64'($urandom_range(0, 4095));
    if (frame_count % 5 == 0) link_addr = (64'(frame_count) << 40) | 64'hffff_ff00 | 64'($urandom_range(0, 255));
    carry_addr = (64'($urandom) << 40) | (64'(frame_count) << 16) | 64'h8000 | 64'($urandom_range(0, 4095));
    addr_err = $urandom_range(7) == 0;
    if (addr_err) exchanges[xid].flag = 1'b1;

    for (int i = 0; i < count; i++) begin
      items.push_back(next_item(xid, status));
      pending.push_back(status);
    end
    carry = 0;
    if (count > 0 && $urandom_range(2) != 0) carry = $urandom_range(items[0].pi ? 7 : 15);
    if (count == 0 && $urandom_range(1) != 0) carry = $urandom_range(15);

    // expected bytes
    frame.xid = 10'(xid);
    frame.bytes = 0;
    frame.written = 0;
    frames.push_back(frame);
    position = 0;
    for (int i = 0; i < count; i++) begin
      size = items[i].pi ? 8 : 16;
      for (int b = 0; b < size; b++) begin
        logic [7:0] value;
        value = items[i].pi ? items[i].pi_field[8*b +: 8] : items[i].plain[8*b +: 8];
        if (i == 0 && b < carry) begin
          address = carry_addr + longint'(b);
          place_byte(address, value, b == 0 || b == carry - 1);
        end else begin
          address = link_addr + longint'(position);
          place_byte(address, value, position == 0 || (i == count - 1 && b == size - 1));
          position++;
        end
        frames[$].bytes++;
      end
      if (items[i].pi) begin
        pending[i].last_byte = address;
        statuses.push_back(pending[i]);
      end
    end

    // transfers
    t = base_transfer(xid);
    t.header = 1'b1;
    t.data = {carry_addr, link_addr};
    t.carry_bytes = 4'(carry);
    t.addr_err = addr_err;
    transfers.push_back(t);
    if (tweaks_on && $urandom_range(3) == 0) add_tweak_request(xid);
    for (int i = 0; i < count; i++) begin
      item = items[i];
      t = base_transfer(xid);
      if (item.pi) begin
        t.pi = 1'b1;
        t.pi_field = item.pi_field;
        t.dun = item.dun;
        transfers.push_back(t);
        continue;
      end
      t.block = 1'b1;
      t.data = item.cipher;
      t.tweak_value = item.tweak;
      // a PI field may ride with the block before it
      if (i + 1 < count && items[i+1].pi && $urandom_range(1) == 0) begin
        t.pi = 1'b1;
        t.pi_field = items[i+1].pi_field;
        t.dun = items[i+1].dun;
        i++;
      end
      transfers.push_back(t);
      if (tweaks_on && $urandom_range(15) == 0) add_tweak_request(xid);
    end
    t = base_transfer(xid);
    t.frame_end = 1'b1;
    transfers.push_back(t);
  endfunction

  function automatic void new_exchange(input int xid, input int slot, input int sector_blocks);
    exchanges[xid].slot = slot;
    exchanges[xid].dun = random_wide()[63:0];
    exchanges[xid].app_tag = 16'($urandom);
    exchanges[xid].enables = 3'($urandom);
    exchanges[xid].crc = '0;
    exchanges[xid].flag = 1'b0;
    exchanges[xid].left = sector_blocks;
    exchanges[xid].sector_blocks = sector_blocks;
  endfunction

  // drivers
  int  disp_gap = 0;
  int  dma_busy = 0;
  int  sts_busy = 0;
  int  context_busy = 0;

  always @(negedge clk) begin
    if (!disp_valid || disp_ready_seen) begin
      if (transfers.size() > 0 && $urandom_range(99) >= disp_gap) begin
        disp = transfers.pop_front();
        disp_valid = 1'b1;
      end else begin
        disp_valid = 1'b0;
        disp.data = random_wide()[127:0];
        disp.block = 1'($urandom);
      end
    end
    dma_ready = $urandom_range(99) >= dma_busy;
    sts_ready = $urandom_range(99) >= sts_busy;
    pi_ctx_rd_ready = $urandom_range(99) >= context_busy;
    pi_ctx_wr_ready = $urandom_range(99) >= context_busy;
  end

  bit disp_ready_seen = 1'b0;
  int blocks_sent = 0;

  always @(posedge clk) begin
    disp_ready_seen <= disp_valid && disp_ready;
    if (disp_valid && disp_ready && disp.block) blocks_sent++;
  end

  // engine checks
  int outputs_now;

  for (genvar i = 0; i < ENGINES; i++) begin : g_watch
    always @(posedge clk) begin
      if (rst_n && u_array.g_engine[i].u_engine.in_valid && !u_array.g_engine[i].u_engine.in_ready) begin
        fail($sformatf("engine %0d offered a block while busy", i));
      end
    end
  end

  always @(posedge clk) begin
    outputs_now = 0;
    for (int i = 0; i < ENGINES; i++) begin
      if (u_array.engine_out_valid[i]) outputs_now++;
    end
    if (rst_n && outputs_now > 1) fail("two engine results in one cycle");
  end

  // tweak results
  always @(posedge clk) begin
    if (rst_n && tweak_ret_valid) begin
      automatic int found = -1;
      foreach (tweaks[i]) begin
        if (found < 0 && tweaks[i].xid == tweak_ret_xid && tweaks[i].tag == tweak_ret_tag && tweaks[i].data == tweak_ret_data) found = i;
      end
      if (found < 0) fail($sformatf("unexpected tweak %h for exchange %0d tag %0d", tweak_ret_data, tweak_ret_xid, tweak_ret_tag));
      else tweaks.delete(found);
      tweak_count++;
    end
  end

  // placement
  always @(posedge clk) begin
    if (dma_valid && dma_ready) begin
      automatic int frame;
      automatic bit partial = dma_strb != 16'hffff;
      automatic bit edge_seen = 1'b0;
      beat_count++;
      while (frame_now < frames.size() && frames[frame_now].bytes == 0) frame_now++;
      if (dma_addr[3:0] != 4'h0) fail($sformatf("unaligned beat %h", dma_addr));
      if (dma_strb == '0) fail("beat without strobes");
      if (frame_now >= frames.size()) begin
        fail($sformatf("beat %h beyond the last frame", dma_addr));
      end else begin
        frame = frame_now;
        if (dma_xid != frames[frame].xid) fail($sformatf("beat %h of exchange %0d, expected %0d", dma_addr, dma_xid, frames[frame].xid));
        for (int i = 0; i < 16; i++) begin
          automatic longint unsigned address = dma_addr + longint'(i);
          if (!dma_strb[i]) continue;
          if (!expected_byte.exists(address)) begin
            fail($sformatf("byte at %h not expected", address));
          end else begin
            if (expected_frame[address] != frame) fail($sformatf("byte at %h of frame %0d during frame %0d", address, expected_frame[address], frame));
            if (written_cycle.exists(address)) fail($sformatf("byte at %h written twice", address));
            if (dma_data[8*i +: 8] !== expected_byte[address]) begin
              fail($sformatf("byte at %h is %h, expected %h", address, dma_data[8*i +: 8], expected_byte[address]));
            end
            if (segment_edge[address]) edge_seen = 1'b1;
            written_cycle[address] = cycle;
            frames[frame].written++;
            placed_bytes++;
          end
        end
        if (partial && !edge_seen) fail($sformatf("partial beat %h inside a segment", dma_addr));
        if (dma_last != (frames[frame].written == frames[frame].bytes)) begin
          fail($sformatf("beat %h last %0d with %0d of %0d bytes placed", dma_addr, dma_last, frames[frame].written, frames[frame].bytes));
        end
        if (dma_last) frame_now++;
      end
    end
  end

  // statuses
  always @(posedge clk) begin
    if (sts_valid && sts_ready) begin
      status_count++;
      if (statuses.size() == 0) begin
        fail("status without a sector");
      end else begin
        automatic status_t s = statuses.pop_front();
        if (sts_xid != s.xid || sts_dun != s.dun || sts_err != s.err) begin
          fail($sformatf("status %0d/%h/%b, expected %0d/%h/%b", sts_xid, sts_dun, sts_err, s.xid, s.dun, s.err));
        end
        if (!written_cycle.exists(s.last_byte) || written_cycle[s.last_byte] >= cycle) begin
          fail($sformatf("status of exchange %0d before its last PI byte was placed", s.xid));
        end
      end
    end
  end

  // idle outputs in reset
  always @(posedge clk) begin
    if (!rst_n && (dma_valid || sts_valid)) fail("valid during reset");
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((transfers.size() > 0 || disp_valid || statuses.size() > 0 || frame_now < frames.size()) && waited < limit) begin
      @(posedge clk);
      waited++;
      while (frame_now < frames.size() && frames[frame_now].bytes == 0) frame_now++;
    end
    repeat (60) @(posedge clk);
    if (waited >= limit) fail($sformatf("stuck: %0d transfers, %0d statuses, frame %0d of %0d", transfers.size(), statuses.size(), frame_now, frames.size()));
    if (tweaks.size() != 0) fail($sformatf("%0d tweak results missing", tweaks.size()));
  endtask

  // random traffic over a few exchanges
  task automatic mixed_traffic(input int frame_total, input int slot_mask, input int max_items);
    int xid;
    int slot;
    for (int f = 0; f < frame_total; f++) begin
      xid = 16 + $urandom_range(3);
      slot = exchanges[xid].slot;
      if (((slot_mask >> slot) & 1) == 0) continue;
      add_frame(xid, $urandom_range(0, max_items), 1'b1);
    end
  endtask

  initial begin
    int seed;
    int start;
    int span;
    int first_cycle;
    longint first_bytes;
    int first_blocks;
    real rate;
    real blocks_rate;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // keys
    for (int s = 0; s < SLOTS; s++) begin
      make_keys(s);
      write_key(s, 1'b1, data_word[s]);
      write_key(s, 1'b0, tweak_word[s]);
    end

    // CRC check value, with and without a matching guard
    new_exchange(3, 0, 1);
    exchanges[3].enables = 3'b111;
    special = 1;
    add_frame(3, 2, 1'b0);
    special = 2;
    add_frame(3, 2, 1'b0);
    special = 0;
    drain(2000);
    if (check_value_statuses != 2) fail("check-value sectors not run");

    // short sectors, every key size, backpressure everywhere
    for (int x = 16; x < 20; x++) new_exchange(x, x - 16, $urandom_range(1, 4));
    disp_gap = 20;
    dma_busy = 40;
    sts_busy = 50;
    context_busy = 30;
    mixed_traffic(150, 5'b11111, 9);
    // a key write to an idle slot during traffic
    fork
      begin
        repeat (200) @(posedge clk);
        make_keys(4);
        write_key(4, 1'b1, data_word[4]);
        write_key(4, 1'b0, tweak_word[4]);
      end
    join_none
    drain(50000);

    // the same without backpressure
    disp_gap = 0;
    dma_busy = 0;
    sts_busy = 0;
    context_busy = 0;
    mixed_traffic(150, 5'b11111, 9);
    drain(50000);

    // reset with traffic in flight, then clean traffic again
    mixed_traffic(20, 5'b11111, 9);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    transfers.delete();
    disp_valid = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    statuses.delete();
    tweaks.delete();
    frame_now = frames.size();
    for (int i = 0; i < 1024; i++) begin
      context_crc[i] = '0;
      context_flag[i] = 1'b0;
    end
    for (int x = 16; x < 20; x++) new_exchange(x, x - 16, $urandom_range(1, 4));
    mixed_traffic(60, 5'b11111, 9);
    drain(50000);

    // sustained AES-256 frames of 2048 bytes, sectors of 520 bytes
    new_exchange(40, 1, 32);
    new_exchange(41, 2, 32);
    for (int f = 0; f < 12; f++) begin
      add_frame(40 + f % 2, 124, 1'b0);
    end
    first_cycle = cycle;
    first_bytes = placed_bytes;
    first_blocks = blocks_sent;
    start = 0;
    drain(50000);
    span = cycle - first_cycle - 60;
    rate = real'(placed_bytes - first_bytes) * 8.0 * 1.35 / real'(span);
    blocks_rate = real'(blocks_sent - first_blocks) / real'(span);
    $display("AES-256 2048-byte frames: %0d bytes in %0d cycles, %0.3f blocks a cycle, %0.1f Gb/s at 1.35 GHz",
             placed_bytes - first_bytes, span, blocks_rate, rate);
    if (rate < 51.2) fail("payload rate below 51.2 Gb/s");
    if (blocks_rate < 0.9 * 2.0 * ENGINES / 29.0) fail("block rate below 90% of the engines' rate");

    $display("%0d frames, %0d beats, %0d bytes, %0d statuses, %0d tweaks, %0d context reads, %0d writes, %0d errors",
             frame_count, beat_count, placed_bytes, status_count, tweak_count, context_reads, context_writes, errors);
    if (errors == 0 && status_count > 100 && tweak_count > 20 && beat_count > 1000) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("error: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
