module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  // every word and the output are unknown until written or read
  reg [127:0] memory [0:255];
  integer k;

  // an unknown enable, write or address corrupts what it may have written, and the output is
  // unknown on every cycle that is not a clean read
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b1 || ^addr_in === 1'bx)) begin
      for (k = 0; k < 256; k = k + 1)
        memory[k] <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= 128'bx;
  end

endmodule
