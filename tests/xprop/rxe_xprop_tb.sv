// Control outputs of the rxe netlist after both resets, in functional mode with idle inputs
`ifndef RXE_TOP
`define RXE_TOP rxe
`endif

`timescale 1ps / 1ps

module rxe_xprop_tb;

  localparam int CORE_PERIOD = 740;
  localparam int FAB_PERIOD = 2000;
  localparam int RESET_TIME = 32000;
  localparam int CYCLES = 400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  wire        link_ready;
  wire        dma_valid;
  wire        dma_last;
  wire        sts_valid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [15:0] scan_out;

  // idle neighbours: no frame, sinks ready, no bus transfer
  `RXE_TOP u_rxe (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .link_valid      (1'b0),
    .link_ready      (link_ready),
    .link_sop        (1'b0),
    .link_eop        (1'b0),
    .link_data       ('0),
    .link_last_bytes ('0),
    .link_xid        ('0),
    .link_addr       ('0),
    .link_carry_addr ('0),
    .dma_valid       (dma_valid),
    .dma_ready       (1'b1),
    .dma_addr        (),
    .dma_data        (),
    .dma_strb        (),
    .dma_last        (dma_last),
    .dma_xid         (),
    .sts_valid       (sts_valid),
    .sts_ready       (1'b1),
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
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // scan_out is left out: in the functional mode it shows the last flop of
  // each chain, which is data and may hold any value after reset.
  localparam int OUTPUTS = 6;
  wire [OUTPUTS-1:0] control = {ahb_hresp, ahb_hreadyout, sts_valid, dma_last, dma_valid, link_ready};

  function automatic string output_name(int index);
    case (index)
      0: return "link_ready";
      1: return "dma_valid";
      2: return "dma_last";
      3: return "sts_valid";
      4: return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int failed;

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    #(RESET_TIME);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // sampled at the falling core edge, where no output is changing
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("xprop: %s unknown in %0d of %0d cycles, first in cycle %0d after release, FAIL", output_name(index),
                 unknown[index], CYCLES, first_unknown[index]);
      end
    end
    if (failed != 0) $fatal(1, "xprop: %0d of %0d control outputs unknown", failed, OUTPUTS);
    $display("xprop: all %0d control outputs known over %0d core cycles after a %0d ns reset", OUTPUTS, CYCLES,
             RESET_TIME / 1000);
    $finish;
  end

endmodule
