module cr_symbol_metrics #(
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst_n,
  input      [129:0]         params0,
  input      [129:0]         params1,
  input                      in_valid,
  input                      in_slot,
  input      [15:0]          in_alpha,
  input      [9:0]           in_magnitude,
  input      [TAG_WIDTH-1:0] in_tag,
  output reg                 out_valid,
  output reg                 out_slot,
  output reg [15:0]          out_a16,
  output reg [1:0]           out_points,
  output reg [11:0]          out_k,
  output reg [TAG_WIDTH-1:0] out_tag
);

  // parameter bundle: modulation, thresh01, thresh12, inv0..2, gain0..2, offset0..2

  // ring decision
  wire [129:0] params_a = in_slot ? params1 : params0;
  wire [1:0]   modulation_a = params_a[1:0];
  wire         above01 = in_magnitude >= params_a[11:2];
  wire         above12 = in_magnitude >= params_a[21:12];
  reg  [1:0]   ring_a;

  always @(*) begin
    case (modulation_a)
      2'd2: ring_a = {1'b0, above01 | above12};
      2'd3: ring_a = {above01 & above12, above01 ^ above12};
      default: ring_a = 2'd0;
    endcase
  end

  reg                 valid_b;
  reg                 slot_b;
  reg [15:0]          alpha_b;
  reg [9:0]           magnitude_b;
  reg [1:0]           ring_b;
  reg [TAG_WIDTH-1:0] tag_b;

  always @(posedge clk) begin
    slot_b <= in_slot;
    alpha_b <= in_alpha;
    magnitude_b <= in_magnitude;
    ring_b <= ring_a;
    tag_b <= in_tag;
  end

  // offset removal, ring inverse radius and point count
  wire [129:0] params_b = slot_b ? params1 : params0;
  wire [1:0]   modulation_b = params_b[1:0];
  wire [11:0]  offset_b = ring_b[1] ? params_b[129:118] : ring_b[0] ? params_b[117:106] : params_b[105:94];
  wire [15:0]  inverse_b = ring_b[1] ? params_b[69:54] : ring_b[0] ? params_b[53:38] : params_b[37:22];
  wire [15:0]  relative_b = alpha_b - {offset_b, 4'd0};
  reg  [1:0]   points_b;

  // point codes 0..3 stand for 4, 8, 12 and 16 points
  always @(*) begin
    if (modulation_b == 2'd1)
      points_b = 2'd1;
    else if (modulation_b[1] && ring_b == 2'd1)
      points_b = 2'd2;
    else if (modulation_b == 2'd3 && ring_b == 2'd2)
      points_b = 2'd3;
    else
      points_b = 2'd0;
  end

  reg                 valid_c;
  reg                 slot_c;
  reg [15:0]          relative_c;
  reg [15:0]          inverse_c;
  reg [9:0]           magnitude_c;
  reg [1:0]           ring_c;
  reg [1:0]           points_c;
  reg [TAG_WIDTH-1:0] tag_c;

  always @(posedge clk) begin
    slot_c <= slot_b;
    relative_c <= relative_b;
    inverse_c <= inverse_b;
    magnitude_c <= magnitude_b;
    ring_c <= ring_b;
    points_c <= points_b;
    tag_c <= tag_b;
  end

  // point-scaled angle and normalised magnitude
  reg  [15:0] a16_c;

  always @(*) begin
    case (points_c)
      2'd0: a16_c = {relative_c[13:0], 2'd0};
      2'd1: a16_c = {relative_c[12:0], 3'd0};
      2'd2: a16_c = {relative_c[12:0], 3'd0} + {relative_c[13:0], 2'd0};
      default: a16_c = {relative_c[11:0], 4'd0};
    endcase
  end

  wire [25:0] normalised_sum_c;
  wire [25:0] normalised_carry_c;

  cr_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (10),
    .P_WIDTH (26),
    .ADDEND  (512)
  ) u_normalised (
    .a     ({1'b0, inverse_c}),
    .b     (magnitude_c),
    .sum   (normalised_sum_c),
    .carry (normalised_carry_c)
  );

  wire [10:0] normalised_low_c = {1'b0, normalised_sum_c[9:0]} + {1'b0, normalised_carry_c[9:0]};

  reg                 valid_d;
  reg                 slot_d;
  reg [15:0]          a16_d;
  reg [15:0]          normalised_sum_d;
  reg [15:0]          normalised_carry_d;
  reg                 normalised_round_d;
  reg [1:0]           ring_d;
  reg [1:0]           points_d;
  reg [TAG_WIDTH-1:0] tag_d;

  always @(posedge clk) begin
    slot_d <= slot_c;
    a16_d <= a16_c;
    normalised_sum_d <= normalised_sum_c[25:10];
    normalised_carry_d <= normalised_carry_c[25:10];
    normalised_round_d <= normalised_low_c[10];
    ring_d <= ring_c;
    points_d <= points_c;
    tag_d <= tag_c;
  end

  // saturate q to 10 bits and pick the ring gain
  wire [16:0]  normalised_d = {normalised_sum_d, 1'b1} + {normalised_carry_d, normalised_round_d};
  wire [9:0]   q_d = (normalised_d[16:11] != 6'd0) ? 10'd1023 : normalised_d[10:1];
  wire [129:0] params_d = slot_d ? params1 : params0;
  wire [7:0]   gain_d = ring_d[1] ? params_d[93:86] : ring_d[0] ? params_d[85:78] : params_d[77:70];

  reg                 valid_e;
  reg                 slot_e;
  reg [15:0]          a16_e;
  reg [9:0]           q_e;
  reg [7:0]           gain_e;
  reg [1:0]           points_e;
  reg [TAG_WIDTH-1:0] tag_e;

  always @(posedge clk) begin
    slot_e <= slot_d;
    a16_e <= a16_d;
    q_e <= q_d;
    gain_e <= gain_d;
    points_e <= points_d;
    tag_e <= tag_d;
  end

  // ring gain, rounded by the constant folded into the product
  wire [17:0] weighted_sum_e;
  wire [17:0] weighted_carry_e;

  cr_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (8),
    .P_WIDTH (18),
    .ADDEND  (32)
  ) u_weighted (
    .a     ({1'b0, q_e}),
    .b     (gain_e),
    .sum   (weighted_sum_e),
    .carry (weighted_carry_e)
  );

  wire [17:0] weighted_e = weighted_sum_e + weighted_carry_e;

  always @(posedge clk) begin
    out_slot <= slot_e;
    out_a16 <= a16_e;
    out_points <= points_e;
    out_k <= weighted_e[17:6];
    out_tag <= tag_e;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_b <= in_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      out_valid <= valid_e;
    end
  end

endmodule
