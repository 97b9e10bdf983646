module cr_cordic_vector #(
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst_n,
  input                      in_valid,
  input      [9:0]           in_i,
  input      [9:0]           in_q,
  input      [TAG_WIDTH-1:0] in_tag,
  output reg                 out_valid,
  output reg [15:0]          out_alpha,
  output reg [9:0]           out_magnitude,
  output reg [TAG_WIDTH-1:0] out_tag
);

  localparam ITERATIONS = 14;

  // y shrinks as the vector turns onto the x axis, so each stage keeps only the
  // bits that its largest value needs over every 10-bit input pair
  function integer y_width;
    input integer stage;
    begin
      case (stage)
        0: y_width = 14;
        1: y_width = 13;
        2: y_width = 13;
        3: y_width = 12;
        4: y_width = 11;
        5: y_width = 11;
        6: y_width = 10;
        7: y_width = 9;
        8: y_width = 8;
        9: y_width = 7;
        10: y_width = 6;
        11: y_width = 5;
        12: y_width = 4;
        13: y_width = 3;
        default: y_width = 1;
      endcase
    end
  endfunction

  // each group of direction bits looks up its share of half the angle. the
  // constant part of the angle sits in the first group
  function [14:0] angle_low;
    input [3:0] bits;
    begin
      case (bits)
        4'd0: angle_low = 15'd23677;
        4'd1: angle_low = 15'd31869;
        4'd2: angle_low = 15'd28513;
        4'd3: angle_low = 15'd3937;
        4'd4: angle_low = 15'd26232;
        4'd5: angle_low = 15'd1656;
        4'd6: angle_low = 15'd31068;
        4'd7: angle_low = 15'd6492;
        4'd8: angle_low = 15'd24974;
        4'd9: angle_low = 15'd398;
        4'd10: angle_low = 15'd29810;
        4'd11: angle_low = 15'd5234;
        4'd12: angle_low = 15'd27529;
        4'd13: angle_low = 15'd2953;
        4'd14: angle_low = 15'd32365;
        4'd15: angle_low = 15'd7789;
      endcase
    end
  endfunction

  function [10:0] angle_mid;
    input [3:0] bits;
    begin
      case (bits)
        4'd0: angle_mid = 11'd0;
        4'd1: angle_mid = 11'd651;
        4'd2: angle_mid = 11'd326;
        4'd3: angle_mid = 11'd977;
        4'd4: angle_mid = 11'd163;
        4'd5: angle_mid = 11'd814;
        4'd6: angle_mid = 11'd489;
        4'd7: angle_mid = 11'd1140;
        4'd8: angle_mid = 11'd81;
        4'd9: angle_mid = 11'd732;
        4'd10: angle_mid = 11'd407;
        4'd11: angle_mid = 11'd1058;
        4'd12: angle_mid = 11'd244;
        4'd13: angle_mid = 11'd895;
        4'd14: angle_mid = 11'd570;
        4'd15: angle_mid = 11'd1221;
      endcase
    end
  endfunction

  function [6:0] angle_high;
    input [2:0] bits;
    begin
      case (bits)
        3'd0: angle_high = 7'd0;
        3'd1: angle_high = 7'd41;
        3'd2: angle_high = 7'd20;
        3'd3: angle_high = 7'd61;
        3'd4: angle_high = 7'd10;
        3'd5: angle_high = 7'd51;
        3'd6: angle_high = 7'd30;
        3'd7: angle_high = 7'd71;
      endcase
    end
  endfunction

  function [3:0] angle_tail;
    input [2:0] bits;
    begin
      case (bits)
        3'd0: angle_tail = 4'd0;
        3'd1: angle_tail = 4'd5;
        3'd2: angle_tail = 4'd3;
        3'd3: angle_tail = 4'd8;
        3'd4: angle_tail = 4'd1;
        3'd5: angle_tail = 4'd6;
        3'd6: angle_tail = 4'd4;
        3'd7: angle_tail = 4'd9;
      endcase
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < ITERATIONS; i = i + 1) begin : step
      localparam integer WO = y_width(i + 1);
      reg                 valid_q;
      reg [13:0]          x_q;
      reg [WO-1:0]        y_q;
      reg [13:0]          dir_q;
      reg                 fold_q;
      reg [TAG_WIDTH-1:0] tag_q;

      if (i == 0) begin : head
        // fold into the right half-plane and take the first micro-rotation
        wire        fold = in_i[9];
        wire [10:0] abs_i = in_i[9] ? 11'd0 - {in_i[9], in_i} : {1'b0, in_i};
        wire [10:0] abs_q = in_q[9] ? 11'd0 - {in_q[9], in_q} : {1'b0, in_q};
        wire        up = fold ? (in_q[9] | (in_q == 10'd0)) : ~in_q[9];
        wire [10:0] sum = abs_i + abs_q;
        wire [10:0] q_minus_i = abs_q - abs_i;
        wire [10:0] i_minus_q = abs_i - abs_q;
        wire [9:0]  diff = up ? q_minus_i[9:0] : i_minus_q[9:0];

        always @(posedge clk) begin
          x_q <= {sum, 3'd0};
          y_q <= {diff, 3'd0};
          dir_q <= {13'd0, up};
          fold_q <= fold;
          tag_q <= in_tag;
        end

        always @(posedge clk) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else
            valid_q <= in_valid;
        end
      end else begin : body
        localparam integer WI = y_width(i);
        wire [13:0]   x_in = step[i-1].x_q;
        wire [WI-1:0] y_in = step[i-1].y_q;
        wire          up = ~y_in[WI-1];
        wire [13:0]   y_ext = {{(14-WI){y_in[WI-1]}}, y_in};

        // shr rounds half up, which becomes the adder carry-in
        wire [13:0]   y_shift = $signed(y_ext) >>> i;
        wire          y_round = y_ext[i-1];
        wire [13:0]   x_shift = x_in >> i;
        wire          x_round = x_in[i-1];
        wire [14:0]   x_sum = {x_in, 1'b1} + {y_shift ^ {14{~up}}, y_round ^ ~up};
        wire [WO:0]   y_sum = {y_in[WO-1:0], 1'b1} + {x_shift[WO-1:0] ^ {WO{up}}, x_round ^ up};

        always @(posedge clk) begin
          x_q <= x_sum[14:1];
          y_q <= y_sum[WO:1];
          dir_q <= step[i-1].dir_q | ({13'd0, up} << i);
          fold_q <= step[i-1].fold_q;
          tag_q <= step[i-1].tag_q;
        end

        always @(posedge clk) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else
            valid_q <= step[i-1].valid_q;
        end
      end
    end
  endgenerate

  // angle and gain-compensated magnitude
  wire [13:0] x_last = step[ITERATIONS-1].x_q;
  wire [13:0] dir_last = step[ITERATIONS-1].dir_q;
  wire [25:0] x_wide = {12'd0, x_last};
  wire [25:0] scaled = (x_wide << 11) + (x_wide << 9) - (x_wide << 6) - (x_wide << 3) - x_wide + 26'd16384;
  wire [14:0] angle_sum = angle_low(dir_last[3:0]) + {4'd0, angle_mid(dir_last[7:4])} + {8'd0, angle_high(dir_last[10:8])} + {11'd0, angle_tail(dir_last[13:11])};

  always @(posedge clk) begin
    out_alpha <= {angle_sum[14] ^ step[ITERATIONS-1].fold_q, angle_sum[13:0], 1'b1};
    out_magnitude <= scaled[24:15];
    out_tag <= step[ITERATIONS-1].tag_q;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= step[ITERATIONS-1].valid_q;
  end

endmodule
