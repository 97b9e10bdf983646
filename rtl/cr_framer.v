module cr_framer #(
  parameter TABLE_ENTRIES = 32
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [1:0]   port_phase,

  input              beat_valid,
  input      [19:0]  beat_data,
  input      [8:0]   beat_user,
  input      [5:0]   buf_busy,

  output             wr_req_valid,
  output     [2:0]   wr_req_buf,
  output     [7:0]   wr_req_addr,
  output     [127:0] wr_req_wdata,

  output reg         cfg_write,
  output reg         cfg_read,
  output reg [4:0]   cfg_entry,
  output reg [4:0]   cfg_addr,
  output reg [19:0]  cfg_data,
  output reg         frame_start,
  output reg [4:0]   frame_entry,
  output reg         flag_overflow,
  output reg         flag_long,
  output reg         flag_index,
  output reg         flag_conflict,

  output reg         open_valid,
  output reg [2:0]   open_buf,
  output reg         open_first,
  output reg         close_valid,
  output reg         close_fo,
  output reg         close_first,
  output reg [2:0]   close_buf,
  output reg [10:0]  close_len,
  output reg [7:0]   close_words,
  output reg [2:0]   close_tail,
  output reg         written_valid,
  output reg [2:0]   written_buf,

  output reg         ref_valid,
  output reg         ref_first,
  output reg         ref_header,
  output reg [4:0]   ref_count,
  output reg [9:0]   ref_i,
  output reg [9:0]   ref_q,
  output reg         end_valid,
  output reg         end_header
);

  localparam RUN_NONE = 2'd0;
  localparam RUN_PILOT = 2'd1;
  localparam RUN_HEADER = 2'd2;

  reg         waiting;
  reg [1:0]   run_kind;
  reg [4:0]   head_count;
  reg         discard;
  reg         first_pending;
  reg         expect_data;
  reg [4:0]   packet_entry;
  reg [4:0]   packet_addr;

  reg         seg_open;
  reg [2:0]   seg_buf;
  reg [10:0]  seg_len;
  reg         seg_first;
  reg [2:0]   alloc_ptr;
  reg [2:0]   fill_count;
  reg [7:0]   word_addr;
  wire [119:0] lanes;

  reg [1:0]   queue_valid;
  reg [2:0]   queue_buf [0:1];
  reg [7:0]   queue_addr [0:1];
  reg         queue_close [0:1];
  reg [125:0] queue_first;
  reg [125:0] queue_second;

  // classification
  wire is_cfg = beat_user[3:0] == 4'b1000;
  wire is_header = beat_user[2] & ~beat_user[3] & ~beat_user[1];
  wire is_start = is_header & beat_user[0];
  wire is_pilot = beat_user[3:0] == 4'b0010;
  wire is_data = beat_user[3:0] == 4'b0000;
  wire is_conflict = ~(is_cfg | is_header | is_pilot | is_data);
  wire [1:0] opcode = beat_data[19:18];
  wire bad_entry = {1'b0, beat_user[8:4]} >= TABLE_ENTRIES;

  // framing decisions for this beat
  wire in_frame = beat_valid & ~waiting;
  wire run_ends = in_frame & (run_kind != RUN_NONE) & (is_data | is_start | (is_pilot & (run_kind == RUN_HEADER)));
  wire cfg_header = beat_valid & is_cfg & ~expect_data;
  wire do_flush = cfg_header & (opcode == 2'd2);
  wire frame_drop = run_ends & discard;
  wire live = in_frame & ~frame_drop;
  wire seg_still_open = seg_open & ~run_ends;
  wire data_new = live & is_data & ~seg_still_open;
  wire overflow = data_new & buf_busy[alloc_ptr];
  wire open_ok = data_new & ~buf_busy[alloc_ptr];
  wire cut = live & is_data & seg_still_open & (seg_len == 11'd1440);
  wire append = live & is_data & ~cut & ~overflow;
  wire close_ref = run_ends & seg_open;
  wire close_other = cut | (do_flush & seg_open);
  wire closing = close_ref | close_other;
  wire close_last = close_other | (close_ref & (run_kind == RUN_HEADER));
  wire restart = open_ok | (append & (fill_count == 3'd6));
  wire push = closing | (append & ~open_ok & (fill_count == 3'd6));
  wire header_symbol = live & is_header & ~is_start & (run_kind == RUN_HEADER);
  wire pilot_symbol = live & is_pilot;

  // packet parser
  always @(posedge clk)
    if (!rst_n) begin
      expect_data <= 1'b0;
      packet_entry <= 5'd0;
      packet_addr <= 5'd0;
    end else if (beat_valid && is_cfg) begin
      if (expect_data) begin
        expect_data <= 1'b0;
      end else if (opcode == 2'd0) begin
        expect_data <= 1'b1;
        packet_entry <= beat_data[17:13];
        packet_addr <= beat_data[12:8];
      end
    end

  // frame and run state
  always @(posedge clk)
    if (!rst_n) begin
      waiting <= 1'b1;
      run_kind <= RUN_NONE;
      head_count <= 5'd0;
      discard <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (beat_valid && is_start)
        waiting <= 1'b0;
      else if (do_flush || frame_drop || overflow || cut)
        waiting <= 1'b1;

      if (do_flush)
        run_kind <= RUN_NONE;
      else if (beat_valid && is_start)
        run_kind <= RUN_HEADER;
      else if (pilot_symbol)
        run_kind <= RUN_PILOT;
      else if (run_ends)
        run_kind <= RUN_NONE;

      if (beat_valid && is_start)
        head_count <= 5'd1;
      else if (header_symbol && head_count != 5'd26)
        head_count <= head_count + 5'd1;

      if (beat_valid && is_start)
        discard <= bad_entry;

      if (beat_valid && is_start)
        first_pending <= 1'b1;
      else if (open_ok)
        first_pending <= 1'b0;
    end

  // open segment
  always @(posedge clk)
    if (!rst_n) begin
      seg_open <= 1'b0;
      seg_buf <= 3'd0;
      seg_len <= 11'd0;
      seg_first <= 1'b0;
      alloc_ptr <= 3'd0;
      fill_count <= 3'd0;
      word_addr <= 8'd0;
    end else begin
      if (open_ok) begin
        seg_open <= 1'b1;
        seg_buf <= alloc_ptr;
        seg_len <= 11'd1;
        seg_first <= first_pending;
        alloc_ptr <= (alloc_ptr == 3'd5) ? 3'd0 : alloc_ptr + 3'd1;
        fill_count <= 3'd1;
        word_addr <= 8'd0;
      end else begin
        if (closing)
          seg_open <= 1'b0;
        if (append) begin
          seg_len <= seg_len + 11'd1;
          if (fill_count == 3'd6) begin
            fill_count <= 3'd1;
            word_addr <= word_addr + 8'd1;
          end else begin
            fill_count <= fill_count + 3'd1;
          end
        end
      end
    end

  // lane registers, one gate per lane
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_lane
      wire lane_clk;
      wire lane_load;

      if (k == 0) begin : g_first
        assign lane_load = restart;
      end else begin : g_other
        assign lane_load = append & ~restart & (fill_count == k);
      end

      cr_clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_load),
        .scan_en(scan_en),
        .gclk(lane_clk)
      );

      reg [19:0] value;

      always @(posedge lane_clk)
        value <= beat_data;

      assign lanes[20*k +: 20] = value;
    end
  endgenerate

  // word leaving the fill registers, unused lanes zero
  reg [125:0] push_word;
  wire [2:0]  fill_last = fill_count - 3'd1;
  integer m;

  always @(*) begin
    push_word = 126'd0;
    for (m = 0; m < 6; m = m + 1)
      if (m < fill_count)
        push_word[21*m +: 21] = {close_last & (m == {29'd0, fill_last}), lanes[20*m +: 20]};
  end

  // write queue, two words deep
  wire pop = queue_valid[0] & (port_phase == 2'd0);
  wire hold_second = pop ? 1'b0 : queue_valid[1];
  wire keep_first = pop ? queue_valid[1] : queue_valid[0];
  wire load_first = (pop & queue_valid[1]) | (push & ~keep_first);
  wire load_second = push & keep_first;
  wire first_clk;
  wire second_clk;

  always @(posedge clk)
    if (!rst_n)
      queue_valid <= 2'b00;
    else
      queue_valid <= {hold_second | load_second, keep_first | push};

  always @(posedge clk)
    if (load_first) begin
      queue_buf[0] <= (pop & queue_valid[1]) ? queue_buf[1] : seg_buf;
      queue_addr[0] <= (pop & queue_valid[1]) ? queue_addr[1] : word_addr;
      queue_close[0] <= (pop & queue_valid[1]) ? queue_close[1] : closing;
    end

  always @(posedge clk)
    if (load_second) begin
      queue_buf[1] <= seg_buf;
      queue_addr[1] <= word_addr;
      queue_close[1] <= closing;
    end

  cr_clock_gate u_first_gate (
    .clk(clk),
    .enable(load_first),
    .scan_en(scan_en),
    .gclk(first_clk)
  );

  cr_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  always @(posedge first_clk)
    queue_first <= (pop & queue_valid[1]) ? queue_second : push_word;

  always @(posedge second_clk)
    queue_second <= push_word;

  assign wr_req_valid = queue_valid[0];
  assign wr_req_buf = queue_buf[0];
  assign wr_req_addr = queue_addr[0];
  assign wr_req_wdata = {2'b00, queue_first};

  // events
  always @(posedge clk)
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      frame_start <= 1'b0;
      flag_overflow <= 1'b0;
      flag_long <= 1'b0;
      flag_index <= 1'b0;
      flag_conflict <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;
      written_valid <= 1'b0;
      ref_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      cfg_write <= beat_valid & is_cfg & expect_data;
      cfg_read <= cfg_header & (opcode == 2'd1);
      frame_start <= beat_valid & is_start & ~bad_entry;
      flag_overflow <= overflow;
      flag_long <= cut;
      flag_index <= beat_valid & is_start & bad_entry;
      flag_conflict <= beat_valid & is_conflict;
      open_valid <= open_ok;
      close_valid <= closing;
      written_valid <= pop & queue_close[0];
      ref_valid <= (beat_valid & is_start) | pilot_symbol | header_symbol;
      end_valid <= run_ends;
    end

  always @(posedge clk) begin
    cfg_entry <= expect_data ? packet_entry : beat_data[17:13];
    cfg_addr <= expect_data ? packet_addr : beat_data[12:8];
    cfg_data <= beat_data;
    frame_entry <= beat_user[8:4];
    open_buf <= alloc_ptr;
    open_first <= first_pending;
    close_fo <= close_other;
    close_first <= seg_first;
    close_buf <= seg_buf;
    close_len <= seg_len;
    close_words <= word_addr + 8'd1;
    close_tail <= fill_count;
    written_buf <= queue_buf[0];
    ref_first <= is_start | (is_pilot & (run_kind != RUN_PILOT));
    ref_header <= is_header;
    ref_count <= is_start ? 5'd0 : head_count;
    ref_i <= beat_data[9:0];
    ref_q <= beat_data[19:10];
    end_header <= run_kind == RUN_HEADER;
  end

endmodule
