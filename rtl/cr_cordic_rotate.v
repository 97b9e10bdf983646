module cr_cordic_rotate #(
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst_n,
  input                      in_valid,
  input      [9:0]           in_i,
  input      [9:0]           in_q,
  input      [11:0]          in_theta,
  input      [TAG_WIDTH-1:0] in_tag,
  output reg                 out_valid,
  output reg [9:0]           out_i,
  output reg [9:0]           out_q,
  output reg [TAG_WIDTH-1:0] out_tag
);

  localparam ITERATIONS = 12;

  // z shrinks by each step's arctangent, so each stage keeps only the bits that
  // its largest value needs over every residual angle
  function integer z_width;
    input integer stage;
    begin
      case (stage)
        0: z_width = 14;
        1: z_width = 14;
        2: z_width = 14;
        3: z_width = 13;
        4: z_width = 12;
        5: z_width = 11;
        6: z_width = 10;
        7: z_width = 9;
        8: z_width = 8;
        9: z_width = 7;
        10: z_width = 6;
        11: z_width = 5;
        default: z_width = 1;
      endcase
    end
  endfunction

  function [13:0] arctangent;
    input integer stage;
    begin
      case (stage)
        0: arctangent = 14'd8192;
        1: arctangent = 14'd4836;
        2: arctangent = 14'd2555;
        3: arctangent = 14'd1297;
        4: arctangent = 14'd651;
        5: arctangent = 14'd326;
        6: arctangent = 14'd163;
        7: arctangent = 14'd81;
        8: arctangent = 14'd41;
        9: arctangent = 14'd20;
        10: arctangent = 14'd10;
        11: arctangent = 14'd5;
        12: arctangent = 14'd3;
        default: arctangent = 14'd1;
      endcase
    end
  endfunction

  // derotation angle
  reg                 valid_a;
  reg [11:0]          angle_a;
  reg [9:0]           i_a;
  reg [9:0]           q_a;
  reg [TAG_WIDTH-1:0] tag_a;

  always @(posedge clk) begin
    angle_a <= 12'd0 - in_theta;
    i_a <= in_i;
    q_a <= in_q;
    tag_a <= in_tag;
  end

  // quarter turns, leaving a residual of at most an eighth of a turn
  wire [1:0]  quadrant_a = angle_a[11:10] + {1'b0, angle_a[9]};
  wire [10:0] i_wide_a = {i_a[9], i_a};
  wire [10:0] q_wide_a = {q_a[9], q_a};
  wire [10:0] i_negated_a = 11'd0 - i_wide_a;
  wire [10:0] q_negated_a = 11'd0 - q_wide_a;
  reg  [10:0] x_pre_a;
  reg  [10:0] y_pre_a;

  always @(*) begin
    case (quadrant_a)
      2'd0: x_pre_a = i_wide_a;
      2'd1: x_pre_a = q_negated_a;
      2'd2: x_pre_a = i_negated_a;
      default: x_pre_a = q_wide_a;
    endcase
  end

  always @(*) begin
    case (quadrant_a)
      2'd0: y_pre_a = q_wide_a;
      2'd1: y_pre_a = i_wide_a;
      2'd2: y_pre_a = q_negated_a;
      default: y_pre_a = i_negated_a;
    endcase
  end

  reg                 valid_b;
  reg [10:0]          x_b;
  reg [10:0]          y_b;
  reg [9:0]           residual_b;
  reg [TAG_WIDTH-1:0] tag_b;

  always @(posedge clk) begin
    x_b <= x_pre_a;
    y_b <= y_pre_a;
    residual_b <= angle_a[9:0];
    tag_b <= tag_a;
  end

  genvar i;
  generate
    for (i = 0; i < ITERATIONS; i = i + 1) begin : step
      localparam integer WI = z_width(i);
      localparam integer WO = z_width(i + 1);
      reg                 valid_q;
      reg [15:0]          x_q;
      reg [15:0]          y_q;
      reg [WO-1:0]        z_q;
      reg [TAG_WIDTH-1:0] tag_q;
      wire [15:0]         x_in;
      wire [15:0]         y_in;
      wire [WI-1:0]       z_in;
      wire                valid_in;
      wire [TAG_WIDTH-1:0] tag_in;

      if (i == 0) begin : head
        assign x_in = {x_b[10], x_b, 4'd0};
        assign y_in = {y_b[10], y_b, 4'd0};
        assign z_in = {residual_b, 4'd0};
        assign valid_in = valid_b;
        assign tag_in = tag_b;
      end else begin : body
        assign x_in = step[i-1].x_q;
        assign y_in = step[i-1].y_q;
        assign z_in = step[i-1].z_q;
        assign valid_in = step[i-1].valid_q;
        assign tag_in = step[i-1].tag_q;
      end

      // shr rounds half up, which becomes the adder carry-in
      wire        down = ~z_in[WI-1];
      wire [15:0] y_shift = $signed(y_in) >>> i;
      wire [15:0] x_shift = $signed(x_in) >>> i;
      wire        y_round = (i == 0) ? 1'b0 : y_in[(i == 0) ? 0 : i-1];
      wire        x_round = (i == 0) ? 1'b0 : x_in[(i == 0) ? 0 : i-1];
      wire [16:0] x_sum = {x_in, 1'b1} + {y_shift ^ {16{down}}, y_round ^ down};
      wire [16:0] y_sum = {y_in, 1'b1} + {x_shift ^ {16{~down}}, x_round ^ ~down};
      wire [13:0] step_angle = arctangent(i);
      wire [WO-1:0] z_next = down ? z_in[WO-1:0] - step_angle[WO-1:0] : z_in[WO-1:0] + step_angle[WO-1:0];

      always @(posedge clk) begin
        x_q <= x_sum[16:1];
        y_q <= y_sum[16:1];
        z_q <= z_next;
        tag_q <= tag_in;
      end

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= valid_in;
      end
    end
  endgenerate

  // gain compensation by 2487 / 4096 and rounding to 10 bits
  wire [15:0] x_last = step[ITERATIONS-1].x_q;
  wire [15:0] y_last = step[ITERATIONS-1].y_q;
  wire [27:0] x_wide = {{12{x_last[15]}}, x_last};
  wire [27:0] y_wide = {{12{y_last[15]}}, y_last};
  wire [27:0] x_scaled = (x_wide << 11) + (x_wide << 9) - (x_wide << 6) - (x_wide << 3) - x_wide + 28'd32768;
  wire [27:0] y_scaled = (y_wide << 11) + (y_wide << 9) - (y_wide << 6) - (y_wide << 3) - y_wide + 28'd32768;

  reg                 valid_c;
  reg [10:0]          i_c;
  reg [10:0]          q_c;
  reg [TAG_WIDTH-1:0] tag_c;

  always @(posedge clk) begin
    i_c <= x_scaled[26:16];
    q_c <= y_scaled[26:16];
    tag_c <= step[ITERATIONS-1].tag_q;
  end

  // saturate to the 10-bit output range
  always @(posedge clk) begin
    if (i_c[10] != i_c[9])
      out_i <= {i_c[10], {9{~i_c[10]}}};
    else
      out_i <= i_c[9:0];
    if (q_c[10] != q_c[9])
      out_q <= {q_c[10], {9{~q_c[10]}}};
    else
      out_q <= q_c[9:0];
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
      valid_c <= step[ITERATIONS-1].valid_q;
      out_valid <= valid_c;
    end
  end

endmodule
