module cr_seq_divider #(
  parameter NUM_BITS = 21,
  parameter DEN_BITS = 12,
  parameter QUO_BITS = 16
) (
  input                     clk,
  input                     rst_n,
  input                     start,
  input      [NUM_BITS-1:0] numerator,
  input      [DEN_BITS-1:0] denominator,
  output reg                done,
  output reg [QUO_BITS-1:0] quotient
);

  // the quotient must fit in QUO_BITS, which the caller guarantees
  localparam SHIFT_BITS = DEN_BITS + QUO_BITS - 1;

  reg [NUM_BITS-1:0]   remainder;
  reg [SHIFT_BITS-1:0] divisor;
  reg                  busy;
  reg [4:0]            count;

  // a divisor bit above the numerator width makes the trial negative, so the subtraction is only
  // numerator wide
  wire                 divisor_high = |divisor[SHIFT_BITS-1:NUM_BITS];
  wire [NUM_BITS:0]    trial;
  wire                 negative;

  assign trial = {1'b0, remainder} - {1'b0, divisor[NUM_BITS-1:0]};
  assign negative = divisor_high | trial[NUM_BITS];

  always @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= QUO_BITS - 1;
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  // restoring steps, one quotient bit per cycle
  always @(posedge clk)
    if (start) begin
      remainder <= numerator;
      divisor <= {denominator, {(QUO_BITS-1){1'b0}}};
    end else if (busy) begin
      if (!negative)
        remainder <= trial[NUM_BITS-1:0];
      divisor <= divisor >> 1;
    end

  always @(posedge clk)
    if (busy)
      quotient <= {quotient[QUO_BITS-2:0], ~negative};

endmodule
