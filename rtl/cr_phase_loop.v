module cr_phase_loop #(
  parameter BACKWARD  = 0,
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst_n,
  input      [1:0]           load,
  input      [19:0]          load_theta,
  input      [19:0]          freq0,
  input      [19:0]          freq1,
  input                      in_valid,
  input                      in_slot,
  input      [15:0]          in_a16,
  input      [1:0]           in_points,
  input      [11:0]          in_k,
  input      [TAG_WIDTH-1:0] in_tag,
  output reg                 out_valid,
  output reg                 out_slot,
  output reg [19:0]          out_theta,
  output reg [TAG_WIDTH-1:0] out_tag
);

  localparam [0:0] STEP_CARRY = (BACKWARD != 0) ? 1'b1 : 1'b0;

  reg [19:0] theta0;
  reg [19:0] theta1;

  // error against the decision, P*theta by shift and add
  wire [19:0] theta_a = in_slot ? theta1 : theta0;
  reg  [19:0] major_a;
  reg  [19:0] minor_a;

  always @(*) begin
    case (in_points)
      2'd0: major_a = {theta_a[17:0], 2'd0};
      2'd1: major_a = {theta_a[16:0], 3'd0};
      2'd2: major_a = {theta_a[16:0], 3'd0};
      default: major_a = {theta_a[15:0], 4'd0};
    endcase
  end

  always @(*) begin
    if (in_points == 2'd2)
      minor_a = {theta_a[17:0], 2'd0};
    else
      minor_a = 20'd0;
  end

  wire [19:0] error_a = {in_a16, 4'd0} - major_a - minor_a;

  reg        valid_b;
  reg        slot_b;
  reg [19:0] error_b;
  reg [11:0] k_b;

  always @(posedge clk) begin
    slot_b <= in_slot;
    error_b <= error_a;
    k_b <= in_k;
  end

  // correction
  // the rounding constant is folded into the product, and the final carry
  // propagation is left to the phase update, so the multiplier has the cycle
  wire [33:0] product_sum_b;
  wire [33:0] product_carry_b;

  cr_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (12),
    .P_WIDTH (34),
    .ADDEND  (8192)
  ) u_product (
    .a     (error_b),
    .b     (k_b),
    .sum   (product_sum_b),
    .carry (product_carry_b)
  );

  wire [14:0] product_low_b = {1'b0, product_sum_b[13:0]} + {1'b0, product_carry_b[13:0]};

  // the slot's theta is final by now, so theta + f is formed beside the product
  wire [19:0] theta_b = slot_b ? theta1 : theta0;
  wire [19:0] freq_b = slot_b ? freq1 : freq0;
  wire [19:0] step_b = (BACKWARD != 0) ? ~freq_b : freq_b;
  wire [20:0] advanced_b = {theta_b, 1'b1} + {step_b, STEP_CARRY};

  reg        valid_c;
  reg        slot_c;
  reg [19:0] advanced_c;
  reg [19:0] correction_sum_c;
  reg [19:0] correction_carry_c;
  reg        correction_round_c;

  always @(posedge clk) begin
    slot_c <= slot_b;
    advanced_c <= advanced_b[20:1];
    correction_sum_c <= product_sum_b[33:14];
    correction_carry_c <= product_carry_b[33:14];
    correction_round_c <= product_low_b[14];
  end

  // phase update
  wire [19:0] merged_sum_c = advanced_c ^ correction_sum_c ^ correction_carry_c;
  wire [19:0] merged_carry_c = (advanced_c & correction_sum_c) | (advanced_c & correction_carry_c) | (correction_sum_c & correction_carry_c);
  wire [19:0] theta_next_c = merged_sum_c + {merged_carry_c[18:0], correction_round_c};

  always @(posedge clk) begin
    if (load[0])
      theta0 <= load_theta;
    else if (valid_c && !slot_c)
      theta0 <= theta_next_c;
    if (load[1])
      theta1 <= load_theta;
    else if (valid_c && slot_c)
      theta1 <= theta_next_c;
  end

  always @(posedge clk) begin
    out_slot <= in_slot;
    out_theta <= theta_a;
    out_tag <= in_tag;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_b <= in_valid;
      valid_c <= valid_b;
      out_valid <= in_valid;
    end
  end

endmodule
