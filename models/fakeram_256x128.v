// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  // A write or an idle cycle leaves the output unknown, so that no reader can
  // depend on data that the macro does not promise.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
