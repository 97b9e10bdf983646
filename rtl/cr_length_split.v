module cr_length_split (
  input             clk,
  input      [10:0] length,
  output reg [7:0]  words6,
  output reg [2:0]  lane6,
  output reg [7:0]  words10,
  output reg [3:0]  lane10
);

  // the index of the last symbol is split into word and lane for six and for
  // ten entries per word. results settle three cycles after length
  reg [10:0] last_a;

  always @(posedge clk) begin
    last_a <= length - 11'd1;
  end

  // exact quotients for 0..1439 by reciprocal multiplication
  wire [21:0] scaled6_a = last_a * 11'd1366;
  wire [21:0] scaled10_a = last_a * 11'd1639;

  reg [10:0] last_b;
  reg [7:0]  quotient6_b;
  reg [7:0]  quotient10_b;

  always @(posedge clk) begin
    last_b <= last_a;
    quotient6_b <= scaled6_a[20:13];
    quotient10_b <= scaled10_a[21:14];
  end

  wire [10:0] remainder6_b = last_b - {1'b0, quotient6_b, 2'd0} - {2'd0, quotient6_b, 1'b0};
  wire [10:0] remainder10_b = last_b - {quotient10_b, 3'd0} - {2'd0, quotient10_b, 1'b0};

  always @(posedge clk) begin
    words6 <= quotient6_b;
    lane6 <= remainder6_b[2:0];
    words10 <= quotient10_b;
    lane10 <= remainder10_b[3:0];
  end

endmodule
