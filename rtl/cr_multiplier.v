module cr_multiplier #(
  parameter A_WIDTH = 20,
  parameter B_WIDTH = 12,
  parameter P_WIDTH = 33,
  parameter ADDEND  = 0
) (
  input  [A_WIDTH-1:0] a,
  input  [B_WIDTH-1:0] b,
  output [P_WIDTH-1:0] sum,
  output [P_WIDTH-1:0] carry
);

  // a is signed and b unsigned. the product plus ADDEND is left in carry-save
  // form, modulo 2^P_WIDTH, so the caller places the final addition
  localparam ROWS = B_WIDTH + 1;

  function integer rows_after;
    input integer levels;
    integer count;
    integer level;
    begin
      count = ROWS;
      for (level = 0; level < levels; level = level + 1)
        count = 2 * (count / 3) + count % 3;
      rows_after = count;
    end
  endfunction

  function integer level_count;
    input integer unused;
    integer count;
    integer level;
    begin
      count = ROWS;
      level_count = 0;
      for (level = 0; level < 16; level = level + 1) begin
        if (count > 2) begin
          count = 2 * (count / 3) + count % 3;
          level_count = level + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = level_count(0);

  wire [P_WIDTH-1:0] a_wide = {{(P_WIDTH-A_WIDTH){a[A_WIDTH-1]}}, a};
  wire [P_WIDTH-1:0] rows [0:ROWS-1];

  genvar row;
  genvar level;
  genvar group;

  // partial products
  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
      assign rows[row] = b[row] ? (a_wide << row) : {P_WIDTH{1'b0}};
    end
  endgenerate

  assign rows[B_WIDTH] = ADDEND;

  // carry-save reduction, three rows into two per level
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam integer COUNT = rows_after(level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer NEXT = rows_after(level + 1);
      wire [P_WIDTH-1:0] next [0:NEXT-1];
      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [P_WIDTH-1:0] x;
        wire [P_WIDTH-1:0] y;
        wire [P_WIDTH-1:0] z;
        if (level == 0) begin : first
          assign x = rows[3*group];
          assign y = rows[3*group+1];
          assign z = rows[3*group+2];
        end else begin : later
          assign x = reduce[level-1].next[3*group];
          assign y = reduce[level-1].next[3*group+1];
          assign z = reduce[level-1].next[3*group+2];
        end
        wire [P_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign next[2*group] = x ^ y ^ z;
        assign next[2*group+1] = {majority[P_WIDTH-2:0], 1'b0};
      end
      for (row = 0; row < COUNT % 3; row = row + 1) begin : pass
        if (level == 0) begin : first
          assign next[2*GROUPS+row] = rows[3*GROUPS+row];
        end else begin : later
          assign next[2*GROUPS+row] = reduce[level-1].next[3*GROUPS+row];
        end
      end
    end
  endgenerate

  assign sum = reduce[LEVELS-1].next[0];
  assign carry = reduce[LEVELS-1].next[1];

endmodule
