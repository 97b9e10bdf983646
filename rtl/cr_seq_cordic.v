module cr_seq_cordic (
  input             clk,
  input             rst_n,
  input             start,
  input      [15:0] sum_i,
  input      [15:0] sum_q,
  output reg        done,
  output     [19:0] phase
);

  localparam ITERATIONS = 18;

  reg                busy;
  reg                shifted;
  reg        [4:0]   index;
  reg signed [21:0]  x;
  reg signed [21:0]  y;
  reg        [19:0]  z;
  reg        [21:0]  x_part;
  reg        [21:0]  y_part;
  reg                x_round;
  reg                y_round;
  reg        [19:0]  angle;
  wire signed [15:0] in_i = sum_i;
  wire signed [15:0] in_q = sum_q;
  wire signed [22:0] x_wide = $signed({x, 1'b0}) >>> index;
  wire signed [22:0] y_wide = $signed({y, 1'b0}) >>> index;
  wire               y_negative = y[21];

  // arctangent table, 2^-20 turn
  always @(*)
    case (index)
      5'd0: angle = 20'd131072;
      5'd1: angle = 20'd77376;
      5'd2: angle = 20'd40884;
      5'd3: angle = 20'd20753;
      5'd4: angle = 20'd10417;
      5'd5: angle = 20'd5213;
      5'd6: angle = 20'd2607;
      5'd7: angle = 20'd1304;
      5'd8: angle = 20'd652;
      5'd9: angle = 20'd326;
      5'd10: angle = 20'd163;
      5'd11: angle = 20'd81;
      5'd12: angle = 20'd41;
      5'd13: angle = 20'd20;
      5'd14: angle = 20'd10;
      5'd15: angle = 20'd5;
      5'd16: angle = 20'd3;
      5'd17: angle = 20'd1;
      default: angle = 20'd0;
    endcase

  // each micro-rotation takes two cycles, the shift and then the add, to keep the barrel shifter and
  // the 22-bit adder out of one path
  always @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      shifted <= 1'b0;
      done <= 1'b0;
      index <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        shifted <= 1'b0;
        index <= 5'd0;
      end else if (busy) begin
        shifted <= ~shifted;
        if (shifted) begin
          index <= index + 5'd1;
          if (index == ITERATIONS - 1) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end

  // shifted operands and rounding bits
  always @(posedge clk)
    if (busy && !shifted) begin
      x_part <= x_wide[22:1];
      y_part <= y_wide[22:1];
      x_round <= x_wide[0];
      y_round <= y_wide[0];
    end

  // the rounding bit enters as the carry of one adder, since ({a, 1} + {b, c}) >> 1 is a + b + c
  wire [22:0] x_plus_wide = {x, 1'b1} + {y_part, y_round};
  wire [22:0] x_minus_wide = {x, 1'b1} + {~y_part, ~y_round};
  wire [22:0] y_plus_wide = {y, 1'b1} + {x_part, x_round};
  wire [22:0] y_minus_wide = {y, 1'b1} + {~x_part, ~x_round};
  wire [21:0] x_plus = x_plus_wide[22:1];
  wire [21:0] x_minus = x_minus_wide[22:1];
  wire [21:0] y_plus = y_plus_wide[22:1];
  wire [21:0] y_minus = y_minus_wide[22:1];

  // left half plane folded by a half turn
  always @(posedge clk)
    if (start) begin
      if (in_i[15]) begin
        x <= -({{6{in_i[15]}}, in_i} <<< 2);
        y <= -({{6{in_q[15]}}, in_q} <<< 2);
        z <= 20'h80000;
      end else begin
        x <= {{6{in_i[15]}}, in_i} <<< 2;
        y <= {{6{in_q[15]}}, in_q} <<< 2;
        z <= 20'd0;
      end
    end else if (busy && shifted) begin
      if (y_negative) begin
        x <= x_minus;
        y <= y_plus;
        z <= z - angle;
      end else begin
        x <= x_plus;
        y <= y_minus;
        z <= z + angle;
      end
    end

  // the (1+j) reference direction sits at one eighth of a turn
  assign phase = z - 20'h20000;

endmodule
