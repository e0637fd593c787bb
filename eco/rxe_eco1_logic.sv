// Logic that ECO 1 adds to the 1.0 netlist.
// The error events are registered at the status port and counted beside the
// register port. The command result and the ID read gain their new terms in
// front of the 1.0 registers' D pins, so no 1.0 gate is removed. Every input
// is a 1.0 net that the ECO stage finds by query, and the inverted inputs are
// the QN nets of 1.0 scan flops.
module rxe_eco1_logic (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        reset_stable_n,
  input  logic        sts_valid,
  input  logic        sts_ready,
  input  logic [3:0]  sts_err,
  input  logic [1:0]  state_n,
  input  logic        request_n,
  input  logic        core_ready_n,
  input  logic [3:0]  cmd_op_n,
  input  logic [63:0] result_next,
  output logic [63:0] result_counted,
  input  logic [9:0]  word,
  input  logic [1:0]  id_next,
  output logic [1:0]  id_revised
);

  localparam logic [3:0] OP_READ_COUNTERS = 4'd5;

  // core reset as rxe_regs sees it
  logic rst_n;

  assign rst_n = scan_mode ? core_rst_n : ~reset_stable_n;

  // error events at the status port
  logic pi_error_seen;
  logic addr_error_seen;

  always_ff @(posedge core_clk) begin
    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0]);
    addr_error_seen <= sts_valid & sts_ready & sts_err[3];
  end

  // counters
  logic [31:0] pi_error_count;
  logic [31:0] addr_error_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pi_error_count <= '0;
      addr_error_count <= '0;
    end else begin
      if (pi_error_seen) begin
        pi_error_count <= pi_error_count + 32'd1;
      end
      if (addr_error_seen) begin
        addr_error_count <= addr_error_count + 32'd1;
      end
    end
  end

  // READ_COUNTERS taken in the idle state, where the 1.0 result loads zero into bits 127:64
  logic counters_taken;

  assign counters_taken = state_n == 2'b11 && !request_n && !core_ready_n && ~cmd_op_n == OP_READ_COUNTERS;
  assign result_counted = result_next | ({64{counters_taken}} & {addr_error_count, pi_error_count});

  // revision 2 in place of 1
  logic id_word;

  assign id_word = word == 10'h000;
  assign id_revised[0] = id_next[0] & ~id_word;
  assign id_revised[1] = id_next[1] | id_word;

endmodule
