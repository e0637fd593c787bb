// Unit testbench of rxe_aes_engine
module rxe_aes_engine_tb;

  localparam int TAG_W = 6;
  localparam int CASE_WORDS = 64;
  localparam int RANDOM_BLOCKS = 3000;
  localparam int BURST_BLOCKS = 40;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic             in_decrypt = 1'b0;
  logic             in_key256 = 1'b0;
  logic [255:0]     in_key = '0;
  logic [127:0]     in_block = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [127:0]     out_block;
  logic [TAG_W-1:0] out_tag;

  rxe_aes_engine #(.TAG_W(TAG_W)) dut (.*);

  always #5 clk = ~clk;

  // behavioural AES

  logic [7:0] sbox [256];
  logic [7:0] inverse_sbox [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  initial begin
    logic [7:0] inverse;
    logic [7:0] value;
    logic [7:0] constant;
    constant = 8'h63;
    for (int x = 0; x < 256; x++) begin
      inverse = '0;
      for (int y = 1; y < 256; y++) begin
        if (gf_multiply(8'(x), 8'(y)) == 8'h01) inverse = 8'(y);
      end
      for (int i = 0; i < 8; i++) begin
        value[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8] ^ constant[i];
      end
      sbox[x] = value;
      inverse_sbox[value] = 8'(x);
    end
  end

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    for (int i = 0; i < 4; i++) sub_word[8*i +: 8] = sbox[word[8*i +: 8]];
  endfunction

  function automatic void expand_key(input logic [255:0] key, input bit key256, output logic [127:0] round_key [15]);
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    int nk;
    nk = key256 ? 8 : 4;
    rcon = 8'h01;
    for (int i = 0; i < 60; i++) begin
      if (i < nk) begin
        w[i] = key[32*i +: 32];
      end else begin
        temp = w[i-1];
        if (i % nk == 0) begin
          temp = sub_word({temp[7:0], temp[31:8]}) ^ {24'd0, rcon};
          rcon = gf_multiply(rcon, 8'h02);
        end else if (key256 && i % nk == 4) begin
          temp = sub_word(temp);
        end
        w[i] = w[i-nk] ^ temp;
      end
    end
    for (int r = 0; r < 15; r++) round_key[r] = {w[4*r+3], w[4*r+2], w[4*r+1], w[4*r]};
  endfunction

  // the key image the engine takes for decryption
  function automatic logic [255:0] last_round_keys(input logic [255:0] key, input bit key256, input logic [127:0] filler);
    logic [127:0] round_key [15];
    expand_key(key, key256, round_key);
    return key256 ? {round_key[14], round_key[13]} : {filler, round_key[10]};
  endfunction

  function automatic logic [127:0] mix(input logic [127:0] state, input logic [31:0] factors);
    logic [127:0] result;
    logic [7:0] sum;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        sum = '0;
        for (int k = 0; k < 4; k++) sum = sum ^ gf_multiply(factors[8*((k - r + 4) % 4) +: 8], state[8*(4*c + k) +: 8]);
        result[8*(4*c + r) +: 8] = sum;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] model_encrypt(input logic [127:0] block, input logic [255:0] key, input bit key256);
    logic [127:0] round_key [15];
    logic [127:0] state;
    logic [127:0] moved;
    int rounds;
    rounds = key256 ? 14 : 10;
    expand_key(key, key256, round_key);
    state = block ^ round_key[0];
    for (int round = 1; round <= rounds; round++) begin
      for (int i = 0; i < 16; i++) state[8*i +: 8] = sbox[state[8*i +: 8]];
      for (int i = 0; i < 16; i++) moved[8*i +: 8] = state[8*(i % 4 + 4 * ((i / 4 + i % 4) % 4)) +: 8];
      state = moved;
      if (round < rounds) state = mix(state, 32'h01010302);
      state = state ^ round_key[round];
    end
    return state;
  endfunction

  function automatic logic [127:0] model_decrypt(input logic [127:0] block, input logic [255:0] key, input bit key256);
    logic [127:0] round_key [15];
    logic [127:0] state;
    logic [127:0] moved;
    int rounds;
    rounds = key256 ? 14 : 10;
    expand_key(key, key256, round_key);
    state = block ^ round_key[rounds];
    for (int round = rounds - 1; round >= 0; round--) begin
      for (int i = 0; i < 16; i++) moved[8*i +: 8] = state[8*(i % 4 + 4 * ((i / 4 - i % 4 + 4) % 4)) +: 8];
      state = moved;
      for (int i = 0; i < 16; i++) state[8*i +: 8] = inverse_sbox[state[8*i +: 8]];
      state = state ^ round_key[round];
      if (round > 0) state = mix(state, 32'h090d0b0e);
    end
    return state;
  endfunction

  function automatic logic [255:0] reverse_bytes(input logic [255:0] value, input int count);
    logic [255:0] result;
    result = '0;
    for (int i = 0; i < count; i++) result[8*i +: 8] = value[8*(count - 1 - i) +: 8];
    return result;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // scoreboard

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int finished = 0;
  logic [127:0] offer_expected;
  logic [127:0] expected [1 << TAG_W];
  int accept_cycle [1 << TAG_W];
  int latency [1 << TAG_W];
  bit pending [1 << TAG_W];
  bit accept_before = 1'b0;
  bit offer_before = 1'b0;
  bit mark_first = 1'b0;
  int first_accept = 0;
  int last_accept = 0;

  always @(posedge clk) begin
    bit accept_now;
    accept_now = in_valid && in_ready;
    if (accept_now) begin
      if (pending[in_tag]) begin
        $display("error: tag %0d accepted while in flight", in_tag);
        errors++;
      end
      pending[in_tag] = 1'b1;
      expected[in_tag] = offer_expected;
      accept_cycle[in_tag] = cycle;
      latency[in_tag] = in_key256 ? 29 : 21;
      if (mark_first) first_accept = cycle;
      mark_first = 1'b0;
      last_accept = cycle;
      accepted++;
    end
    if (rst_n && out_valid) begin
      if (!pending[out_tag]) begin
        $display("error: cycle %0d, output with unknown tag %0d", cycle, out_tag);
        errors++;
      end else begin
        if (out_block !== expected[out_tag]) begin
          $display("error: cycle %0d, tag %0d gave %h, expected %h", cycle, out_tag, out_block, expected[out_tag]);
          errors++;
        end
        if (cycle - accept_cycle[out_tag] != latency[out_tag]) begin
          $display("error: tag %0d took %0d cycles, expected %0d", out_tag, cycle - accept_cycle[out_tag], latency[out_tag]);
          errors++;
        end
        pending[out_tag] = 1'b0;
        finished++;
      end
      // A waiting block must take the freed place at the latest in this cycle.
      if (offer_before && !accept_before && !accept_now) begin
        $display("error: cycle %0d, a place was freed and the waiting block was not taken", cycle);
        errors++;
      end
    end
    offer_before = in_valid;
    accept_before = accept_now;
    cycle++;
  end

  // stimulus

  task automatic offer(input bit decrypt, input bit key256, input logic [255:0] key, input logic [127:0] block, input logic [127:0] result);
    @(negedge clk);
    in_valid = 1'b1;
    in_decrypt = decrypt;
    in_key256 = key256;
    in_key = key;
    in_block = block;
    in_tag = in_tag + 1'b1;
    offer_expected = result;
    while (!in_ready) @(negedge clk);
    @(posedge clk);
  endtask

  task automatic pause(input int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    in_key = random_wide();
    in_block = random_wide()[127:0];
    repeat (cycles) @(negedge clk);
  endtask

  task automatic offer_random(input bit decrypt, input bit key256);
    logic [255:0] key;
    logic [255:0] image;
    logic [127:0] block;
    key = random_wide();
    block = random_wide()[127:0];
    if (decrypt) begin
      image = last_round_keys(key, key256, random_wide()[127:0]);
      offer(1'b1, key256, image, block, model_decrypt(block, key, key256));
    end else begin
      offer(1'b0, key256, key, block, model_encrypt(block, key, key256));
    end
  endtask

  task automatic drain();
    pause(0);
    repeat (40) @(negedge clk);
  endtask

  task automatic burst(input bit key256);
    int count;
    int span;
    int bound;
    int rounds;
    count = accepted;
    mark_first = 1'b1;
    for (int i = 0; i < BURST_BLOCKS; i++) offer_random(1'($urandom_range(1)), key256);
    @(negedge clk);
    span = last_accept - first_accept;
    rounds = key256 ? 14 : 10;
    bound = (BURST_BLOCKS / 2 - 1) * (2 * rounds + 1) + 1;
    $display("AES-%0d full load: %0d blocks accepted in %0d cycles (two per %0d cycles allows %0d)", key256 ? 256 : 128, accepted - count, span + 1, 2 * rounds + 1, bound + 1);
    if (span > bound) begin
      $display("error: AES-%0d throughput below two blocks per %0d cycles", key256 ? 256 : 128, 2 * rounds + 1);
      errors++;
    end
    drain();
  endtask

  logic [255:0] cases [CASE_WORDS];
  string cases_file;
  int known;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", cases_file)) cases_file = "tests/cases/aes_fips197.txt";
    for (int i = 0; i < CASE_WORDS; i++) cases[i] = '1;
    $readmemh(cases_file, cases);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // known answers, the expansions checked against the model first
    known = 0;
    for (int i = 0; i + 3 < CASE_WORDS && cases[i] !== 256'hff; i += 4) begin
      logic [255:0] key;
      logic [127:0] block;
      logic [127:0] result;
      key = reverse_bytes(cases[i+1], 32);
      block = reverse_bytes(cases[i+2], 16)[127:0];
      result = reverse_bytes(cases[i+3], 16)[127:0];
      if (cases[i] > 5) begin
        $display("error: known-answer list %s unreadable at word %0d", cases_file, i);
        errors++;
        break;
      end else if (cases[i] >= 4) begin
        if (last_round_keys(key, cases[i] == 5, '0) !== reverse_bytes(cases[i+2], 32)) begin
          $display("error: model key expansion differs from record %0d", i / 4);
          errors++;
        end
      end else begin
        offer(cases[i][1], cases[i][0], key, block, result);
      end
      known++;
    end
    drain();
    if (known < 9 || finished != 6) begin
      $display("error: %0d known-answer records read, %0d blocks checked", known, finished);
      errors++;
    end
    $display("known answers: %0d records, %0d blocks through the engine", known, finished);

    // both places busy, every mode mixed
    for (int i = 0; i < RANDOM_BLOCKS; i++) offer_random(1'($urandom_range(1)), 1'($urandom_range(1)));
    drain();

    // with gaps
    for (int i = 0; i < RANDOM_BLOCKS / 4; i++) begin
      offer_random(1'($urandom_range(1)), 1'($urandom_range(1)));
      if ($urandom_range(3) == 0) pause($urandom_range(30));
    end
    drain();

    burst(1'b0);
    burst(1'b1);

    for (int t = 0; t < (1 << TAG_W); t++) begin
      if (pending[t]) begin
        $display("error: tag %0d never came out", t);
        errors++;
      end
    end
    $display("%0d blocks accepted, %0d checked, %0d errors", accepted, finished, errors);
    if (errors == 0 && finished == accepted && finished > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5_000_000;
    $display("error: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
