module cr_reset_tree #(
  parameter COPIES = 8
) (
  input               clk,
  input               rst_n,
  output              rst_n_first,
  output [COPIES-1:0] rst_n_unit
);

  reg rst_n_pin;

  // pin register
  always @(posedge clk)
    rst_n_pin <= rst_n;

  assign rst_n_first = rst_n_pin;

  // one copy per unit; keep stops synthesis from merging the copies back into one
  genvar k;
  generate
    for (k = 0; k < COPIES; k = k + 1) begin : g_copy
      reg rst_n_copy;

      (* keep *)
      always @(posedge clk)
        rst_n_copy <= rst_n_pin;

      assign rst_n_unit[k] = rst_n_copy;
    end
  endgenerate

endmodule
