module cr_combiner #(
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst_n,
  input                      in_valid,
  input      [19:0]          in_theta,
  input      [11:0]          in_track,
  input      [15:0]          in_weight,
  input      [TAG_WIDTH-1:0] in_tag,
  output reg                 out_valid,
  output reg [11:0]          out_theta,
  output reg [TAG_WIDTH-1:0] out_tag
);

  // track difference, wrapped to half a turn either way
  reg                 valid_a;
  reg [19:0]          theta_a;
  reg [19:0]          diff_a;
  reg [15:0]          weight_a;
  reg [TAG_WIDTH-1:0] tag_a;

  always @(posedge clk) begin
    theta_a <= in_theta;
    diff_a <= {in_track, 8'd0} - in_theta;
    weight_a <= in_weight;
    tag_a <= in_tag;
  end

  // weighted correction
  // the rounding constant is folded into the product, and the final carry
  // propagation is merged with the addition to theta
  wire [35:0] product_sum_a;
  wire [35:0] product_carry_a;

  cr_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (16),
    .P_WIDTH (36),
    .ADDEND  (32768)
  ) u_product (
    .a     (diff_a),
    .b     (weight_a),
    .sum   (product_sum_a),
    .carry (product_carry_a)
  );

  wire [16:0] product_low_a = {1'b0, product_sum_a[15:0]} + {1'b0, product_carry_a[15:0]};

  reg                 valid_b;
  reg [19:0]          theta_b;
  reg [19:0]          correction_sum_b;
  reg [19:0]          correction_carry_b;
  reg                 correction_round_b;
  reg [TAG_WIDTH-1:0] tag_b;

  always @(posedge clk) begin
    theta_b <= theta_a;
    correction_sum_b <= product_sum_a[35:16];
    correction_carry_b <= product_carry_a[35:16];
    correction_round_b <= product_low_a[16];
    tag_b <= tag_a;
  end

  wire [19:0] merged_sum_b = theta_b ^ correction_sum_b ^ correction_carry_b;
  wire [19:0] merged_carry_b = (theta_b & correction_sum_b) | (theta_b & correction_carry_b) | (correction_sum_b & correction_carry_b);

  reg                 valid_c;
  reg [19:0]          theta_c;
  reg [TAG_WIDTH-1:0] tag_c;

  always @(posedge clk) begin
    theta_c <= merged_sum_b + {merged_carry_b[18:0], correction_round_b};
    tag_c <= tag_b;
  end

  // narrow to 12 bits, saturating at a full turn
  wire [12:0] rounded_c = {1'b0, theta_c[19:8]} + {12'd0, theta_c[7]};

  always @(posedge clk) begin
    out_theta <= rounded_c[12] ? 12'hfff : rounded_c[11:0];
    out_tag <= tag_c;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_a <= in_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      out_valid <= valid_c;
    end
  end

endmodule
