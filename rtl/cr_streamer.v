module cr_streamer #(
  parameter RD_LAT = 5
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [1:0]   port_phase,

  input      [5:0]   seg_fwd_started,
  input      [5:0]   seg_fwd_done,
  input      [5:0]   seg_fwd_slot,
  input      [5:0]   seg_first,
  input      [5:0]   seg_fo,
  input      [47:0]  seg_words,
  input      [17:0]  seg_tail,
  input      [29:0]  seg_entry,
  input      [11:0]  seg_modulation,
  input      [59:0]  seg_thresh01,
  input      [59:0]  seg_thresh12,
  input      [7:0]   fwd0_words,
  input      [7:0]   fwd1_words,
  output reg         free_valid,
  output reg [2:0]   free_buf,

  output reg         rd_req_valid,
  output reg [2:0]   rd_req_buf,
  output reg [7:0]   rd_req_addr,
  input      [127:0] rd_data,

  input              reply_take,
  input      [19:0]  reply_data,
  input      [4:0]   reply_entry,

  output reg         m_axis_tvalid,
  output reg [19:0]  m_axis_tdata,
  output reg [10:0]  m_axis_tuser
);

  // the write-back counts are delayed two cycles so that a read never reaches the macro ahead of the
  // write it depends on
  reg [7:0] words_slot0 [0:1];
  reg [7:0] words_slot1 [0:1];

  always @(posedge clk)
    if (!rst_n) begin
      words_slot0[0] <= 8'd0;
      words_slot0[1] <= 8'd0;
      words_slot1[0] <= 8'd0;
      words_slot1[1] <= 8'd0;
    end else begin
      words_slot0[0] <= fwd0_words;
      words_slot0[1] <= words_slot0[0];
      words_slot1[0] <= fwd1_words;
      words_slot1[1] <= words_slot1[0];
    end

  // word reads in segment order, phase 3
  reg  [2:0] read_seg;
  reg  [7:0] read_word;
  reg  [1:0] held;
  reg  [1:0] inflight;
  wire [7:0] seg_total = seg_words[8*read_seg +: 8];
  wire [7:0] written = seg_fwd_done[read_seg] ? seg_total :
                       ~seg_fwd_started[read_seg] ? 8'd0 :
                       seg_fwd_slot[read_seg] ? words_slot1[1] : words_slot0[1];
  wire       issue = (port_phase == 2'd2) & (read_word < written) & ({1'b0, held} + {1'b0, inflight} < 3'd3);
  wire       issue_last = read_word == seg_total - 8'd1;

  reg  [RD_LAT-1:0] pend_valid;
  reg  [2:0]        pend_seg [0:RD_LAT-1];
  reg  [RD_LAT-1:0] pend_first;
  reg  [RD_LAT-1:0] pend_last;
  wire              arrive = pend_valid[RD_LAT-1];
  wire              consume;
  integer s;

  reg rd_req_last;

  always @(posedge clk)
    if (!rst_n) begin
      read_seg <= 3'd0;
      read_word <= 8'd0;
      rd_req_valid <= 1'b0;
      pend_valid <= {RD_LAT{1'b0}};
      inflight <= 2'd0;
    end else begin
      rd_req_valid <= issue;
      if (issue) begin
        if (issue_last) begin
          read_word <= 8'd0;
          read_seg <= (read_seg == 3'd5) ? 3'd0 : read_seg + 3'd1;
        end else begin
          read_word <= read_word + 8'd1;
        end
      end
      pend_valid <= {pend_valid[RD_LAT-2:0], rd_req_valid};
      inflight <= inflight + {1'b0, issue} - {1'b0, arrive};
    end

  always @(posedge clk) begin
    rd_req_buf <= read_seg;
    rd_req_addr <= read_word;
    rd_req_last <= issue_last;
    pend_seg[0] <= rd_req_buf;
    pend_first[0] <= rd_req_addr == 8'd0;
    pend_last[0] <= rd_req_last;
    for (s = 1; s < RD_LAT; s = s + 1) begin
      pend_seg[s] <= pend_seg[s-1];
      pend_first[s] <= pend_first[s-1];
      pend_last[s] <= pend_last[s-1];
    end
  end

  // segment attributes at word arrival
  wire [2:0] arrive_seg = pend_seg[RD_LAT-1];
  wire [1:0] arrive_modulation = seg_modulation[2*arrive_seg +: 2];
  wire [2:0] arrive_tail = seg_tail[3*arrive_seg +: 3];
  wire [2:0] arrive_last_lane = pend_last[RD_LAT-1] ? arrive_tail - 3'd1 : 3'd5;
  wire [1:0] arrive_top = (arrive_modulation == 2'd3) ? 2'd2 : (arrive_modulation == 2'd2) ? 2'd1 : 2'd0;

  // word fields: data, last lane, buffer, last word, first symbol, error, entry index, top ring, thresholds
  localparam WORD_BITS = 126 + 3 + 3 + 1 + 1 + 1 + 5 + 2 + 10 + 10;

  wire [WORD_BITS-1:0] arrive_word = {seg_thresh12[10*arrive_seg +: 10], seg_thresh01[10*arrive_seg +: 10],
                                      arrive_top, seg_entry[5*arrive_seg +: 5], seg_fo[arrive_seg],
                                      pend_first[RD_LAT-1] & seg_first[arrive_seg], pend_last[RD_LAT-1],
                                      arrive_seg, arrive_last_lane, rd_data[125:0]};

  // word queue, unpacked from entry 0
  wire [WORD_BITS-1:0] word [0:2];
  reg  [2:0]           lane;
  wire                 head_valid = held != 2'd0;
  wire [2:0]           head_last_lane = word[0][128:126];
  wire [2:0]           head_seg = word[0][131:129];
  wire                 head_last_word = word[0][132];
  wire                 head_first = word[0][133];
  wire                 head_fo = word[0][134];
  wire [4:0]           head_entry = word[0][139:135];
  wire [1:0]           head_top = word[0][141:140];
  wire [9:0]           head_thresh01 = word[0][151:142];
  wire [9:0]           head_thresh12 = word[0][161:152];
  wire                 head_done = consume & (lane == head_last_lane);
  wire [1:0]           fill_slot = held - {1'b0, head_done};
  wire [125:0]         entry_shift = word[0][125:0] >> (21 * lane);
  wire [20:0]          entry = entry_shift[20:0];

  genvar w;
  generate
    for (w = 0; w < 3; w = w + 1) begin : g_word
      wire                 word_clk;
      wire                 shift_in;
      reg  [WORD_BITS-1:0] value;

      if (w < 2) begin : g_shift
        assign shift_in = head_done & (held > w + 1);
      end else begin : g_last
        assign shift_in = 1'b0;
      end

      cr_clock_gate u_word_gate (
        .clk(clk),
        .enable(shift_in | (arrive & (fill_slot == w))),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      if (w < 2) begin : g_load
        always @(posedge word_clk)
          value <= shift_in ? word[w+1] : arrive_word;
      end else begin : g_load_last
        always @(posedge word_clk)
          value <= arrive_word;
      end

      assign word[w] = value;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      held <= 2'd0;
      lane <= 3'd0;
      free_valid <= 1'b0;
    end else begin
      held <= held + {1'b0, arrive} - {1'b0, head_done};
      if (head_done)
        lane <= 3'd0;
      else if (consume)
        lane <= lane + 3'd1;
      free_valid <= head_done & head_last_word;
    end

  always @(posedge clk)
    free_buf <= head_seg;

  // symbol pipeline, held while a reply takes the output
  wire advance = ~reply_take;
  assign consume = advance & head_valid;

  reg        v1;
  reg        v2;
  reg        v3;
  reg [9:0]  i1;
  reg [9:0]  q1;
  reg [9:0]  i2;
  reg [9:0]  q2;
  reg [9:0]  i3;
  reg [9:0]  q3;
  reg [7:0]  tag1;
  reg [7:0]  tag2;
  reg [7:0]  tag3;
  reg [1:0]  top1;
  reg [1:0]  top2;
  reg [1:0]  top3;
  reg [9:0]  t01_1;
  reg [9:0]  t12_1;
  reg [19:0] t01_2;
  reg [19:0] t12_2;
  reg [19:0] t01_3;
  reg [19:0] t12_3;
  reg [18:0] isq2;
  reg [18:0] qsq2;
  reg [19:0] power3;

  always @(posedge clk)
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else if (advance) begin
      v1 <= head_valid;
      v2 <= v1;
      v3 <= v2;
    end

  wire pipe_clk;

  cr_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  always @(posedge pipe_clk) begin
    i1 <= entry[9:0];
    q1 <= entry[19:10];
    tag1 <= {head_entry, head_fo, entry[20], head_first & (lane == 3'd0)};
    top1 <= head_top;
    t01_1 <= head_thresh01;
    t12_1 <= head_thresh12;

    i2 <= i1;
    q2 <= q1;
    tag2 <= tag1;
    top2 <= top1;
    isq2 <= $signed(i1) * $signed(i1);
    qsq2 <= $signed(q1) * $signed(q1);
    t01_2 <= t01_1 * t01_1;
    t12_2 <= t12_1 * t12_1;

    i3 <= i2;
    q3 <= q2;
    tag3 <= tag2;
    top3 <= top2;
    power3 <= {1'b0, isq2} + {1'b0, qsq2};
    t01_3 <= t01_2;
    t12_3 <= t12_2;
  end

  // ring decision and reply insertion ahead of the pins
  wire [1:0] ring_raw = {1'b0, power3 >= t01_3} + {1'b0, power3 >= t12_3};
  wire [1:0] ring = (ring_raw > top3) ? top3 : ring_raw;

  always @(posedge clk)
    if (!rst_n)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= reply_take | v3;

  always @(posedge clk)
    if (!rst_n) begin
      m_axis_tdata <= 20'd0;
      m_axis_tuser <= 11'd0;
    end else if (reply_take) begin
      m_axis_tdata <= reply_data;
      m_axis_tuser <= {reply_entry, 6'b010000};
    end else if (v3) begin
      m_axis_tdata <= {q3, i3};
      m_axis_tuser <= {tag3[7:3], tag3[2], 1'b0, ring, tag3[1], tag3[0]};
    end else begin
      m_axis_tdata <= 20'd0;
      m_axis_tuser <= 11'd0;
    end

endmodule
