// Scan shift of the rxe netlist through every chain
`ifndef RXE_TOP
`define RXE_TOP rxe
`endif

`timescale 1ps / 1ps

module rxe_scan_tb;
  import rxe_scan_chains::*;

  localparam int PERIOD = 4000;
  localparam int CHECKED = 256;
  localparam int HISTORY = 4096;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode, resets released, functional inputs idle
  `RXE_TOP u_rxe (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .fab_clk         (fab_clk),
    .fab_rst_n       (1'b1),
    .link_valid      (1'b0),
    .link_ready      (),
    .link_sop        (1'b0),
    .link_eop        (1'b0),
    .link_data       ('0),
    .link_last_bytes ('0),
    .link_xid        ('0),
    .link_addr       ('0),
    .link_carry_addr ('0),
    .dma_valid       (),
    .dma_ready       (1'b0),
    .dma_addr        (),
    .dma_data        (),
    .dma_strb        (),
    .dma_last        (),
    .dma_xid         (),
    .sts_valid       (),
    .sts_ready       (1'b0),
    .sts_xid         (),
    .sts_dun         (),
    .sts_err         (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hready      (1'b1),
    .ahb_hwdata      ('0),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [CHAINS-1:0] sent [HISTORY];
  logic [31:0] lfsr = 32'hace1_2b5d;
  int longest;
  int errors [CHAINS];
  int first_error [CHAINS];
  int total_errors;

  // 32-bit Galois LFSR, one step per chain bit
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (longest + CHECKED > HISTORY) $fatal(1, "scan: chains of %0d flops exceed the history", longest);

    // Each bit is sampled at the falling edge, before the next one is driven, so the bit sent at cycle n must be
    // on scan_out at cycle n plus the chain's length.
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = step(lfsr);
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_errors += errors[chain];
      if (errors[chain] == 0)
        $display("scan: chain %2d on %s, %0d flops, %0d bits arrived after %0d cycles, pass", chain,
                 FABRIC[chain] ? "fab_clk" : "core_clk", LENGTH[chain], CHECKED, LENGTH[chain]);
      else
        $display("scan: chain %2d on %s, %0d flops, %0d of %0d bits wrong from cycle %0d, FAIL", chain,
                 FABRIC[chain] ? "fab_clk" : "core_clk", LENGTH[chain], errors[chain], CHECKED, first_error[chain]);
    end
    if (total_errors != 0) $fatal(1, "scan: %0d bits wrong", total_errors);
    $display("scan: all %0d chains shift at %0d ps", CHAINS, PERIOD);
    $finish;
  end

endmodule
