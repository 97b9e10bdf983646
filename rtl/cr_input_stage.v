module cr_input_stage (
  input             clk,
  input             rst_n,
  input             rst_n_first,
  input             s_axis_tvalid,
  input      [19:0] s_axis_tdata,
  input      [8:0]  s_axis_tuser,
  output reg        beat_valid,
  output reg [19:0] beat_data,
  output reg [8:0]  beat_user
);

  reg        pin_valid;
  reg [19:0] pin_data;
  reg [8:0]  pin_user;

  // pin registers, qualified by the reset sampled at the same edge
  always @(posedge clk)
    pin_valid <= s_axis_tvalid & rst_n;

  always @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
  end

  // second stage, in step with the second reset stage
  always @(posedge clk)
    if (!rst_n_first)
      beat_valid <= 1'b0;
    else
      beat_valid <= pin_valid;

  always @(posedge clk) begin
    beat_data <= pin_data;
    beat_user <= pin_user;
  end

endmodule
