module cr_estimator (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             ref_valid,
  input             ref_first,
  input             ref_header,
  input      [4:0]  ref_count,
  input      [9:0]  ref_i,
  input      [9:0]  ref_q,
  input             end_valid,
  input             end_header,
  input             open_valid,
  input      [7:0]  open_fgain,
  input             close_valid,
  input             close_fo,
  input             close_first,
  input      [2:0]  close_buf,
  input      [10:0] close_len,

  output reg        result_valid,
  output reg [2:0]  result_buf,
  output reg [19:0] result_freq,
  output reg [19:0] result_phi_open,
  output reg        result_open_header,
  output reg [19:0] result_phi_close,
  output reg        result_close_header,
  output reg signed [19:0] freq_prev
);

  localparam [25:0] SOF = 26'h18D2E82;

  localparam IDLE = 4'd0;
  localparam ANGLE = 4'd1;
  localparam SUM = 4'd2;
  localparam NUMERATOR = 4'd3;
  localparam DIVIDE = 4'd4;
  localparam MEASURE = 4'd5;
  localparam SCALE = 4'd6;
  localparam COMBINE = 4'd7;
  localparam ROUND = 4'd8;
  localparam UPDATE = 4'd9;

  reg        [3:0]  state;
  reg signed [15:0] sum_i;
  reg signed [15:0] sum_q;
  reg        [19:0] phi_last;
  reg               last_header;
  reg        [7:0]  fgain_open;

  reg               job_closes;
  reg               job_header;
  reg               job_first;
  reg        [2:0]  job_buf;
  reg        [7:0]  job_fgain;
  reg        [19:0] phi_close;

  reg               fo_pending;
  reg               fo_first;
  reg        [2:0]  fo_buf;

  // rotation onto the (1+j) direction
  reg               sof_bit;
  reg               use_symbol;
  reg               swap;
  reg               negate_i;
  reg               negate_q;
  wire [9:0]        src_i = swap ? ref_q : ref_i;
  wire [9:0]        src_q = swap ? ref_i : ref_q;
  wire [16:0]       ext_i = {{7{src_i[9]}}, src_i} ^ {17{negate_i}};
  wire [16:0]       ext_q = {{7{src_q[9]}}, src_q} ^ {17{negate_q}};
  wire signed [16:0] add_i;
  wire signed [16:0] add_q;
  wire signed [15:0] sat_i;
  wire signed [15:0] sat_q;

  always @(*) begin
    sof_bit = SOF[5'd25 - ref_count];
    use_symbol = ~ref_header | (ref_count < 5'd26);
    swap = ref_header & ref_count[0];
    negate_i = ref_header & sof_bit;
    negate_q = ref_header & (ref_count[0] ? ~sof_bit : sof_bit);
  end

  // saturating accumulators
  assign add_i = (ref_first ? 17'd0 : {sum_i[15], sum_i}) + ext_i + {16'd0, negate_i};
  assign add_q = (ref_first ? 17'd0 : {sum_q[15], sum_q}) + ext_q + {16'd0, negate_q};
  assign sat_i = (add_i > 17'sd32767) ? 16'sd32767 : (add_i < -17'sd32768) ? -16'sd32768 : add_i[15:0];
  assign sat_q = (add_q > 17'sd32767) ? 16'sd32767 : (add_q < -17'sd32768) ? -16'sd32768 : add_q[15:0];

  always @(posedge clk)
    if (!rst_n) begin
      sum_i <= 16'sd0;
      sum_q <= 16'sd0;
    end else if (ref_valid) begin
      if (use_symbol) begin
        sum_i <= sat_i;
        sum_q <= sat_q;
      end else if (ref_first) begin
        sum_i <= 16'sd0;
        sum_q <= 16'sd0;
      end
    end

  // reference angle
  wire        angle_done;
  wire [19:0] angle_phase;

  cr_seq_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(end_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .done(angle_done),
    .phase(angle_phase)
  );

  // measured frequency, round half up with floor division
  reg  [10:0]        d_open;
  reg  [10:0]        d_close;
  reg  [11:0]        distance;
  reg  [19:0]        delta;
  reg  signed [21:0] numerator;
  reg  signed [19:0] freq_meas;
  reg  signed [20:0] freq_diff;
  wire [20:0]        div_num;
  wire [11:0]        div_den;
  wire               div_done;
  wire [14:0]        div_quotient;

  always @(*) begin
    d_open = last_header ? 11'd77 : 11'd18;
    d_close = end_header ? 11'd14 : 11'd19;
  end

  // a negative numerator n is divided as 2D - 1 - n, which is ~n + 2D, and the quotient negated
  assign div_den = {distance[10:0], 1'b0};
  assign div_num = numerator[21] ? (~numerator[20:0] + {9'd0, div_den}) : numerator[20:0];

  cr_seq_divider #(
    .NUM_BITS(21),
    .DEN_BITS(12),
    .QUO_BITS(15)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(state == NUMERATOR),
    .numerator(div_num),
    .denominator(div_den),
    .done(div_done),
    .quotient(div_quotient)
  );

  // frequency smoothing
  reg  signed [25:0] scaled_low;
  reg  signed [25:0] scaled_high;
  reg  signed [29:0] scaled;
  reg  signed [29:0] scaled_sum;
  wire signed [21:0] freq_sum = scaled_sum[29:8];
  wire signed [19:0] freq_new = (freq_sum > 22'sd524287) ? 20'sd524287 :
                                (freq_sum < -22'sd524288) ? -20'sd524288 : freq_sum[19:0];

  always @(posedge clk)
    if (!rst_n)
      fgain_open <= 8'd0;
    else if (open_valid)
      fgain_open <= open_fgain;

  // forward-only closes
  always @(posedge clk)
    if (!rst_n) begin
      fo_pending <= 1'b0;
      fo_first <= 1'b0;
      fo_buf <= 3'd0;
    end else if (close_valid && close_fo) begin
      fo_pending <= 1'b1;
      fo_first <= close_first;
      fo_buf <= close_buf;
    end else if (state == IDLE) begin
      fo_pending <= 1'b0;
    end

  // reference jobs
  always @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      job_closes <= 1'b0;
      job_header <= 1'b0;
      job_first <= 1'b0;
      job_buf <= 3'd0;
      job_fgain <= 8'd0;
      distance <= 12'd0;
      phi_last <= 20'd0;
      last_header <= 1'b0;
      freq_prev <= 20'sd0;
    end else if (end_valid) begin
      state <= ANGLE;
      job_closes <= close_valid & ~close_fo;
      job_header <= end_header;
      job_first <= close_first;
      job_buf <= close_buf;
      job_fgain <= fgain_open;
      distance <= {1'b0, d_open} + {1'b0, close_len} + {1'b0, d_close} - 12'd1;
    end else begin
      case (state)
        ANGLE:
          if (angle_done) begin
            phi_close <= angle_phase;
            delta <= angle_phase - phi_last;
            if (job_closes) begin
              state <= SUM;
            end else begin
              state <= IDLE;
              phi_last <= angle_phase;
              last_header <= job_header;
            end
          end
        SUM: begin
          numerator <= {delta[19], delta, 1'b0} + {10'd0, distance};
          state <= NUMERATOR;
        end
        NUMERATOR:
          state <= DIVIDE;
        DIVIDE:
          if (div_done) begin
            freq_meas <= numerator[21] ? -$signed({5'd0, div_quotient}) : $signed({5'd0, div_quotient});
            state <= MEASURE;
          end
        MEASURE: begin
          freq_diff <= {freq_meas[19], freq_meas} - {freq_prev[19], freq_prev};
          state <= SCALE;
        end
        SCALE: begin
          scaled_low <= freq_diff * $signed({1'b0, job_fgain[3:0]});
          scaled_high <= freq_diff * $signed({1'b0, job_fgain[7:4]});
          state <= COMBINE;
        end
        COMBINE: begin
          scaled <= {{4{scaled_low[25]}}, scaled_low} + {scaled_high, 4'd0};
          state <= ROUND;
        end
        ROUND: begin
          scaled_sum <= {freq_prev[19], freq_prev[19], freq_prev, 8'd0} + scaled + 30'sd128;
          state <= UPDATE;
        end
        UPDATE: begin
          state <= IDLE;
          freq_prev <= job_first ? freq_meas : freq_new;
          phi_last <= phi_close;
          last_header <= job_header;
        end
        default:
          state <= IDLE;
      endcase
    end

  // results
  wire job_result = (state == UPDATE) & ~end_valid;
  wire fo_result = (state == IDLE) & fo_pending;
  wire result_clk;

  always @(posedge clk)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= job_result | fo_result;

  cr_clock_gate u_result_gate (
    .clk(clk),
    .enable(job_result | fo_result),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always @(posedge result_clk)
    if (job_result) begin
      result_buf <= job_buf;
      result_freq <= job_first ? freq_meas : freq_new;
      result_phi_open <= phi_last;
      result_open_header <= last_header;
      result_phi_close <= phi_close;
      result_close_header <= job_header;
    end else begin
      result_buf <= fo_buf;
      result_freq <= fo_first ? 20'd0 : freq_prev;
      result_phi_open <= phi_last;
      result_open_header <= last_header;
      result_phi_close <= phi_last;
      result_close_header <= last_header;
    end

endmodule
