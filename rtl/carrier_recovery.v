module carrier_recovery #(
  parameter TABLE_ENTRIES = 16
) (
  input         clk_core,
  input         rst_n,
  input         s_axis_tvalid,
  input  [19:0] s_axis_tdata,
  input  [8:0]  s_axis_tuser,
  output        m_axis_tvalid,
  output [19:0] m_axis_tdata,
  output [10:0] m_axis_tuser,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  localparam RD_LAT = 5;

  wire clk = clk_core;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // reset tree
  wire       rst_n_first;
  wire [8:0] rst_n_unit;
  wire       rst_framer = rst_n_unit[0];
  wire       rst_estimator = rst_n_unit[1];
  wire       rst_table = rst_n_unit[2];
  wire       rst_segment = rst_n_unit[3];
  wire       rst_streamer = rst_n_unit[4];
  wire       rst_engines = rst_n_unit[5];
  wire       rst_west = rst_n_unit[6];
  wire       rst_east = rst_n_unit[7];
  wire       rst_centre = rst_n_unit[8];

  cr_reset_tree #(
    .COPIES(9)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_first(rst_n_first),
    .rst_n_unit(rst_n_unit)
  );

  // port phase
  reg [1:0] port_phase;

  always @(posedge clk)
    if (!rst_centre)
      port_phase <= 2'd0;
    else
      port_phase <= port_phase + 2'd1;

  // input stage
  wire        beat_valid;
  wire [19:0] beat_data;
  wire [8:0]  beat_user;

  cr_input_stage u_input (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_first(rst_n_first),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user)
  );

  // framer
  wire         fr_req_valid;
  wire [2:0]   fr_req_buf;
  wire [7:0]   fr_req_addr;
  wire [127:0] fr_req_wdata;
  wire         cfg_write;
  wire         cfg_read;
  wire [4:0]   cfg_entry;
  wire [4:0]   cfg_addr;
  wire [19:0]  cfg_data;
  wire         frame_start;
  wire [4:0]   frame_entry;
  wire         flag_overflow;
  wire         flag_long;
  wire         flag_index;
  wire         flag_conflict;
  wire         open_valid;
  wire [2:0]   open_buf;
  wire         open_first;
  wire         close_valid;
  wire         close_fo;
  wire         close_first;
  wire [2:0]   close_buf;
  wire [10:0]  close_len;
  wire [7:0]   close_words;
  wire [2:0]   close_tail;
  wire         written_valid;
  wire [2:0]   written_buf;
  wire         ref_valid;
  wire         ref_first;
  wire         ref_header;
  wire [4:0]   ref_count;
  wire [9:0]   ref_i;
  wire [9:0]   ref_q;
  wire         end_valid;
  wire         end_header;
  wire [5:0]   buf_busy;

  cr_framer #(
    .TABLE_ENTRIES(TABLE_ENTRIES)
  ) u_framer (
    .clk(clk),
    .rst_n(rst_framer),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .buf_busy(buf_busy),
    .wr_req_valid(fr_req_valid),
    .wr_req_buf(fr_req_buf),
    .wr_req_addr(fr_req_addr),
    .wr_req_wdata(fr_req_wdata),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_entry(cfg_entry),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .frame_start(frame_start),
    .frame_entry(frame_entry),
    .flag_overflow(flag_overflow),
    .flag_long(flag_long),
    .flag_index(flag_index),
    .flag_conflict(flag_conflict),
    .open_valid(open_valid),
    .open_buf(open_buf),
    .open_first(open_first),
    .close_valid(close_valid),
    .close_fo(close_fo),
    .close_first(close_first),
    .close_buf(close_buf),
    .close_len(close_len),
    .close_words(close_words),
    .close_tail(close_tail),
    .written_valid(written_valid),
    .written_buf(written_buf),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_header(ref_header),
    .ref_count(ref_count),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .end_valid(end_valid),
    .end_header(end_header)
  );

  // constellation table
  wire [1:0]  snap_modulation;
  wire [9:0]  snap_thresh01;
  wire [9:0]  snap_thresh12;
  wire [7:0]  snap_gain0;
  wire [7:0]  snap_gain1;
  wire [7:0]  snap_gain2;
  wire [11:0] snap_offset0;
  wire [11:0] snap_offset1;
  wire [11:0] snap_offset2;
  wire [7:0]  snap_fgain;
  wire [4:0]  snap_entry;
  wire [15:0] snap_inv0;
  wire [15:0] snap_inv1;
  wire [15:0] snap_inv2;
  wire        reply_take;
  wire [19:0] reply_data;
  wire [4:0]  reply_entry;
  wire [19:0] freq_prev;

  cr_table #(
    .TABLE_ENTRIES(TABLE_ENTRIES)
  ) u_table (
    .clk(clk),
    .rst_n(rst_table),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_entry(cfg_entry),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .frame_start(frame_start),
    .frame_entry(frame_entry),
    .flag_overflow(flag_overflow),
    .flag_long(flag_long),
    .flag_index(flag_index),
    .flag_conflict(flag_conflict),
    .freq_prev(freq_prev),
    .snap_modulation(snap_modulation),
    .snap_thresh01(snap_thresh01),
    .snap_thresh12(snap_thresh12),
    .snap_gain0(snap_gain0),
    .snap_gain1(snap_gain1),
    .snap_gain2(snap_gain2),
    .snap_offset0(snap_offset0),
    .snap_offset1(snap_offset1),
    .snap_offset2(snap_offset2),
    .snap_fgain(snap_fgain),
    .snap_entry(snap_entry),
    .snap_inv0(snap_inv0),
    .snap_inv1(snap_inv1),
    .snap_inv2(snap_inv2),
    .reply_take(reply_take),
    .reply_data(reply_data),
    .reply_entry(reply_entry)
  );

  // reference estimator
  wire        result_valid;
  wire [2:0]  result_buf;
  wire [19:0] result_freq;
  wire [19:0] result_phi_open;
  wire        result_open_header;
  wire [19:0] result_phi_close;
  wire        result_close_header;

  cr_estimator u_estimator (
    .clk(clk),
    .rst_n(rst_estimator),
    .scan_en(scan_en),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_header(ref_header),
    .ref_count(ref_count),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .end_valid(end_valid),
    .end_header(end_header),
    .open_valid(open_valid),
    .open_fgain(snap_fgain),
    .close_valid(close_valid),
    .close_fo(close_fo),
    .close_first(close_first),
    .close_buf(close_buf),
    .close_len(close_len),
    .result_valid(result_valid),
    .result_buf(result_buf),
    .result_freq(result_freq),
    .result_phi_open(result_phi_open),
    .result_open_header(result_open_header),
    .result_phi_close(result_phi_close),
    .result_close_header(result_close_header),
    .freq_prev(freq_prev)
  );

  // segment control
  wire [1:0]  bwd_ready;
  wire [1:0]  bwd_done;
  wire [1:0]  fwd_ready;
  wire [1:0]  fwd_done;
  wire [1:0]  bwd_start;
  wire [1:0]  fwd_start;
  wire [2:0]  job_buf;
  wire [10:0] job_len;
  wire [19:0] job_theta;
  wire [19:0] job_freq;
  wire [15:0] job_dw;
  wire        job_has_track;
  wire        job_ring;
  wire [1:0]  job_modulation;
  wire [9:0]  job_thresh01;
  wire [9:0]  job_thresh12;
  wire [15:0] job_inv0;
  wire [15:0] job_inv1;
  wire [15:0] job_inv2;
  wire [7:0]  job_gain0;
  wire [7:0]  job_gain1;
  wire [7:0]  job_gain2;
  wire [11:0] job_offset0;
  wire [11:0] job_offset1;
  wire [11:0] job_offset2;
  wire        free_valid;
  wire [2:0]  free_buf;
  wire [5:0]  seg_fwd_started;
  wire [5:0]  seg_fwd_done;
  wire [5:0]  seg_fwd_slot;
  wire [5:0]  seg_first;
  wire [5:0]  seg_fo;
  wire [47:0] seg_words;
  wire [17:0] seg_tail;
  wire [29:0] seg_entry;
  wire [11:0] seg_modulation;
  wire [59:0] seg_thresh01;
  wire [59:0] seg_thresh12;

  cr_segment_ctrl u_segment_ctrl (
    .clk(clk),
    .rst_n(rst_segment),
    .scan_en(scan_en),
    .open_valid(open_valid),
    .open_buf(open_buf),
    .open_first(open_first),
    .close_valid(close_valid),
    .close_fo(close_fo),
    .close_buf(close_buf),
    .close_len(close_len),
    .close_words(close_words),
    .close_tail(close_tail),
    .written_valid(written_valid),
    .written_buf(written_buf),
    .snap_modulation(snap_modulation),
    .snap_thresh01(snap_thresh01),
    .snap_thresh12(snap_thresh12),
    .snap_gain0(snap_gain0),
    .snap_gain1(snap_gain1),
    .snap_gain2(snap_gain2),
    .snap_offset0(snap_offset0),
    .snap_offset1(snap_offset1),
    .snap_offset2(snap_offset2),
    .snap_entry(snap_entry),
    .snap_inv0(snap_inv0),
    .snap_inv1(snap_inv1),
    .snap_inv2(snap_inv2),
    .result_valid(result_valid),
    .result_buf(result_buf),
    .result_freq(result_freq),
    .result_phi_open(result_phi_open),
    .result_open_header(result_open_header),
    .result_phi_close(result_phi_close),
    .result_close_header(result_close_header),
    .bwd_ready(bwd_ready),
    .bwd_done(bwd_done),
    .fwd_ready(fwd_ready),
    .fwd_done(fwd_done),
    .bwd_start(bwd_start),
    .fwd_start(fwd_start),
    .job_buf(job_buf),
    .job_len(job_len),
    .job_theta(job_theta),
    .job_freq(job_freq),
    .job_dw(job_dw),
    .job_has_track(job_has_track),
    .job_ring(job_ring),
    .job_modulation(job_modulation),
    .job_thresh01(job_thresh01),
    .job_thresh12(job_thresh12),
    .job_inv0(job_inv0),
    .job_inv1(job_inv1),
    .job_inv2(job_inv2),
    .job_gain0(job_gain0),
    .job_gain1(job_gain1),
    .job_gain2(job_gain2),
    .job_offset0(job_offset0),
    .job_offset1(job_offset1),
    .job_offset2(job_offset2),
    .free_valid(free_valid),
    .free_buf(free_buf),
    .buf_busy(buf_busy),
    .seg_fwd_started(seg_fwd_started),
    .seg_fwd_done(seg_fwd_done),
    .seg_fwd_slot(seg_fwd_slot),
    .seg_first(seg_first),
    .seg_fo(seg_fo),
    .seg_words(seg_words),
    .seg_tail(seg_tail),
    .seg_entry(seg_entry),
    .seg_modulation(seg_modulation),
    .seg_thresh01(seg_thresh01),
    .seg_thresh12(seg_thresh12)
  );

  // recursions and combiner
  wire [7:0]   fwd0_words;
  wire [7:0]   fwd1_words;
  wire         bwd0_req_valid;
  wire [2:0]   bwd0_req_buf;
  wire [7:0]   bwd0_req_addr;
  wire         bwd1_req_valid;
  wire [2:0]   bwd1_req_buf;
  wire [7:0]   bwd1_req_addr;
  wire         fwd0_req_valid;
  wire [2:0]   fwd0_req_buf;
  wire [7:0]   fwd0_req_addr;
  wire         fwd0_req_we;
  wire [127:0] fwd0_req_wdata;
  wire         fwd1_req_valid;
  wire [2:0]   fwd1_req_buf;
  wire [7:0]   fwd1_req_addr;
  wire         fwd1_req_we;
  wire [127:0] fwd1_req_wdata;
  wire         trk0_wr_valid;
  wire [7:0]   trk0_wr_addr;
  wire [127:0] trk0_wr_data;
  wire         trk1_wr_valid;
  wire [7:0]   trk1_wr_addr;
  wire [127:0] trk1_wr_data;
  wire         fwd0_trk_valid;
  wire         fwd0_trk_ring;
  wire [7:0]   fwd0_trk_addr;
  wire         fwd1_trk_valid;
  wire         fwd1_trk_ring;
  wire [7:0]   fwd1_trk_addr;
  reg  [127:0] return_a;
  reg  [127:0] return_b;
  reg  [127:0] return_track;

  cr_engines #(
    .RD_LAT(RD_LAT)
  ) u_engines (
    .clk(clk),
    .rst_n(rst_engines),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .bwd_start(bwd_start),
    .fwd_start(fwd_start),
    .job_buf(job_buf),
    .job_len(job_len),
    .job_theta(job_theta),
    .job_freq(job_freq),
    .job_dw(job_dw),
    .job_has_track(job_has_track),
    .job_ring(job_ring),
    .job_modulation(job_modulation),
    .job_thresh01(job_thresh01),
    .job_thresh12(job_thresh12),
    .job_inv0(job_inv0),
    .job_inv1(job_inv1),
    .job_inv2(job_inv2),
    .job_gain0(job_gain0),
    .job_gain1(job_gain1),
    .job_gain2(job_gain2),
    .job_offset0(job_offset0),
    .job_offset1(job_offset1),
    .job_offset2(job_offset2),
    .bwd_ready(bwd_ready),
    .bwd_done(bwd_done),
    .fwd_ready(fwd_ready),
    .fwd_done(fwd_done),
    .fwd0_words(fwd0_words),
    .fwd1_words(fwd1_words),
    .bwd0_req_valid(bwd0_req_valid),
    .bwd0_req_buf(bwd0_req_buf),
    .bwd0_req_addr(bwd0_req_addr),
    .bwd0_rdata(return_a),
    .bwd1_req_valid(bwd1_req_valid),
    .bwd1_req_buf(bwd1_req_buf),
    .bwd1_req_addr(bwd1_req_addr),
    .bwd1_rdata(return_b),
    .fwd0_req_valid(fwd0_req_valid),
    .fwd0_req_buf(fwd0_req_buf),
    .fwd0_req_addr(fwd0_req_addr),
    .fwd0_req_we(fwd0_req_we),
    .fwd0_req_wdata(fwd0_req_wdata),
    .fwd0_rdata(return_a),
    .fwd1_req_valid(fwd1_req_valid),
    .fwd1_req_buf(fwd1_req_buf),
    .fwd1_req_addr(fwd1_req_addr),
    .fwd1_req_we(fwd1_req_we),
    .fwd1_req_wdata(fwd1_req_wdata),
    .fwd1_rdata(return_b),
    .trk0_wr_valid(trk0_wr_valid),
    .trk0_wr_addr(trk0_wr_addr),
    .trk0_wr_data(trk0_wr_data),
    .trk1_wr_valid(trk1_wr_valid),
    .trk1_wr_addr(trk1_wr_addr),
    .trk1_wr_data(trk1_wr_data),
    .fwd0_trk_valid(fwd0_trk_valid),
    .fwd0_trk_ring(fwd0_trk_ring),
    .fwd0_trk_addr(fwd0_trk_addr),
    .fwd0_trk_rdata(return_track),
    .fwd1_trk_valid(fwd1_trk_valid),
    .fwd1_trk_ring(fwd1_trk_ring),
    .fwd1_trk_addr(fwd1_trk_addr),
    .fwd1_trk_rdata(return_track)
  );

  // output streamer
  wire       st_req_valid;
  wire [2:0] st_req_buf;
  wire [7:0] st_req_addr;

  cr_streamer #(
    .RD_LAT(RD_LAT)
  ) u_streamer (
    .clk(clk),
    .rst_n(rst_streamer),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .seg_fwd_started(seg_fwd_started),
    .seg_fwd_done(seg_fwd_done),
    .seg_fwd_slot(seg_fwd_slot),
    .seg_first(seg_first),
    .seg_fo(seg_fo),
    .seg_words(seg_words),
    .seg_tail(seg_tail),
    .seg_entry(seg_entry),
    .seg_modulation(seg_modulation),
    .seg_thresh01(seg_thresh01),
    .seg_thresh12(seg_thresh12),
    .fwd0_words(fwd0_words),
    .fwd1_words(fwd1_words),
    .free_valid(free_valid),
    .free_buf(free_buf),
    .rd_req_valid(st_req_valid),
    .rd_req_buf(st_req_buf),
    .rd_req_addr(st_req_addr),
    .rd_data(return_a),
    .reply_take(reply_take),
    .reply_data(reply_data),
    .reply_entry(reply_entry),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser)
  );

  // segment buffer requests by port phase
  wire [5:0]   seg_valid;
  wire [5:0]   seg_we;
  wire [7:0]   seg_addr [0:5];
  wire [127:0] seg_wdata [0:5];
  wire [127:0] seg_rdata [0:5];
  wire [5:0]   seg_pick_a;
  wire [5:0]   seg_pick_b;

  // shared segment write data
  wire [127:0] write_bus = (port_phase == 2'd0) ? fr_req_wdata : fwd0_req_wdata;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_seg
      reg          next_valid;
      reg          next_we;
      reg  [7:0]   next_addr;
      reg  [127:0] next_wdata;
      reg          req_valid;
      reg          req_we;
      reg  [7:0]   req_addr;
      reg  [127:0] req_wdata;
      wire         wdata_clk;
      wire         rst_side = (k < 3) ? rst_west : rst_east;
      wire         bwd0_hit = bwd0_req_valid & (bwd0_req_buf == k);
      wire         bwd1_hit = bwd1_req_valid & (bwd1_req_buf == k);
      wire         fwd0_hit = fwd0_req_valid & (fwd0_req_buf == k);
      wire         fwd1_hit = fwd1_req_valid & (fwd1_req_buf == k);
      wire         st_hit = st_req_valid & (st_req_buf == k);

      always @(*) begin
        next_valid = 1'b0;
        next_we = 1'b0;
        next_addr = fr_req_addr;
        next_wdata = write_bus;
        case (port_phase)
          2'd0: begin
            next_valid = fr_req_valid & (fr_req_buf == k);
            next_we = 1'b1;
          end
          2'd1: begin
            next_valid = bwd0_hit | bwd1_hit;
            next_addr = bwd0_hit ? bwd0_req_addr : bwd1_req_addr;
          end
          2'd2: begin
            next_valid = fwd0_hit | fwd1_hit;
            next_we = fwd0_hit ? fwd0_req_we : fwd1_req_we;
            next_addr = fwd0_hit ? fwd0_req_addr : fwd1_req_addr;
            if (!fwd0_hit)
              next_wdata = fwd1_req_wdata;
          end
          default: begin
            next_valid = st_hit;
            next_addr = st_req_addr;
          end
        endcase
      end

      assign seg_pick_a[k] = (port_phase == 2'd1) ? bwd0_hit :
                             (port_phase == 2'd2) ? fwd0_hit & ~fwd0_req_we :
                             (port_phase == 2'd3) ? st_hit : 1'b0;
      assign seg_pick_b[k] = (port_phase == 2'd1) ? bwd1_hit :
                             (port_phase == 2'd2) ? fwd1_hit & ~fwd1_req_we : 1'b0;

      // central request registers
      always @(posedge clk)
        if (!rst_side) begin
          req_valid <= 1'b0;
          req_we <= 1'b0;
        end else begin
          req_valid <= next_valid;
          req_we <= next_valid & next_we;
        end

      always @(posedge clk)
        req_addr <= next_addr;

      cr_clock_gate u_wdata_gate (
        .clk(clk),
        .enable(next_valid & next_we),
        .scan_en(scan_en),
        .gclk(wdata_clk)
      );

      always @(posedge wdata_clk)
        req_wdata <= next_wdata;

      assign seg_valid[k] = req_valid;
      assign seg_we[k] = req_we;
      assign seg_addr[k] = req_addr;
      assign seg_wdata[k] = req_wdata;
    end
  endgenerate

  cr_sram_wrapper u_seg0 (
    .clk(clk),
    .rst_n(rst_west),
    .scan_en(scan_en),
    .req_valid(seg_valid[0]),
    .req_we(seg_we[0]),
    .req_addr(seg_addr[0]),
    .req_wdata(seg_wdata[0]),
    .rdata(seg_rdata[0])
  );

  cr_sram_wrapper u_seg1 (
    .clk(clk),
    .rst_n(rst_west),
    .scan_en(scan_en),
    .req_valid(seg_valid[1]),
    .req_we(seg_we[1]),
    .req_addr(seg_addr[1]),
    .req_wdata(seg_wdata[1]),
    .rdata(seg_rdata[1])
  );

  cr_sram_wrapper u_seg2 (
    .clk(clk),
    .rst_n(rst_west),
    .scan_en(scan_en),
    .req_valid(seg_valid[2]),
    .req_we(seg_we[2]),
    .req_addr(seg_addr[2]),
    .req_wdata(seg_wdata[2]),
    .rdata(seg_rdata[2])
  );

  cr_sram_wrapper u_seg3 (
    .clk(clk),
    .rst_n(rst_east),
    .scan_en(scan_en),
    .req_valid(seg_valid[3]),
    .req_we(seg_we[3]),
    .req_addr(seg_addr[3]),
    .req_wdata(seg_wdata[3]),
    .rdata(seg_rdata[3])
  );

  cr_sram_wrapper u_seg4 (
    .clk(clk),
    .rst_n(rst_east),
    .scan_en(scan_en),
    .req_valid(seg_valid[4]),
    .req_we(seg_we[4]),
    .req_addr(seg_addr[4]),
    .req_wdata(seg_wdata[4]),
    .rdata(seg_rdata[4])
  );

  cr_sram_wrapper u_seg5 (
    .clk(clk),
    .rst_n(rst_east),
    .scan_en(scan_en),
    .req_valid(seg_valid[5]),
    .req_we(seg_we[5]),
    .req_addr(seg_addr[5]),
    .req_wdata(seg_wdata[5]),
    .rdata(seg_rdata[5])
  );

  // track buffer requests by port phase
  wire [1:0]   trk_valid;
  wire [1:0]   trk_we;
  wire [7:0]   trk_addr [0:1];
  wire [127:0] trk_wdata [0:1];
  wire [127:0] trk_rdata [0:1];
  wire [1:0]   trk_pick;

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : g_trk
      reg          next_valid;
      reg          next_we;
      reg  [7:0]   next_addr;
      reg          req_valid;
      reg          req_we;
      reg  [7:0]   req_addr;
      reg  [127:0] req_wdata;
      wire         wdata_clk;
      wire         rst_side = (t == 0) ? rst_west : rst_east;
      wire         wr_valid = (t == 0) ? trk0_wr_valid : trk1_wr_valid;
      wire [7:0]   wr_addr = (t == 0) ? trk0_wr_addr : trk1_wr_addr;
      wire [127:0] wr_data = (t == 0) ? trk0_wr_data : trk1_wr_data;
      wire         fwd0_hit = fwd0_trk_valid & (fwd0_trk_ring == t);
      wire         fwd1_hit = fwd1_trk_valid & (fwd1_trk_ring == t);

      always @(*) begin
        next_valid = 1'b0;
        next_we = 1'b0;
        next_addr = wr_addr;
        case (port_phase)
          2'd0: begin
            next_valid = wr_valid;
            next_we = 1'b1;
          end
          2'd1: begin
            next_valid = fwd0_hit;
            next_addr = fwd0_trk_addr;
          end
          2'd2: begin
            next_valid = fwd1_hit;
            next_addr = fwd1_trk_addr;
          end
          default: begin
            next_valid = 1'b0;
          end
        endcase
      end

      assign trk_pick[t] = ((port_phase == 2'd1) & fwd0_hit) | ((port_phase == 2'd2) & fwd1_hit);

      always @(posedge clk)
        if (!rst_side) begin
          req_valid <= 1'b0;
          req_we <= 1'b0;
        end else begin
          req_valid <= next_valid;
          req_we <= next_valid & next_we;
        end

      always @(posedge clk)
        req_addr <= next_addr;

      cr_clock_gate u_wdata_gate (
        .clk(clk),
        .enable(next_valid & next_we),
        .scan_en(scan_en),
        .gclk(wdata_clk)
      );

      always @(posedge wdata_clk)
        req_wdata <= wr_data;

      assign trk_valid[t] = req_valid;
      assign trk_we[t] = req_we;
      assign trk_addr[t] = req_addr;
      assign trk_wdata[t] = req_wdata;
    end
  endgenerate

  cr_sram_wrapper u_trk0 (
    .clk(clk),
    .rst_n(rst_west),
    .scan_en(scan_en),
    .req_valid(trk_valid[0]),
    .req_we(trk_we[0]),
    .req_addr(trk_addr[0]),
    .req_wdata(trk_wdata[0]),
    .rdata(trk_rdata[0])
  );

  cr_sram_wrapper u_trk1 (
    .clk(clk),
    .rst_n(rst_east),
    .scan_en(scan_en),
    .req_valid(trk_valid[1]),
    .req_we(trk_we[1]),
    .req_addr(trk_addr[1]),
    .req_wdata(trk_wdata[1]),
    .rdata(trk_rdata[1])
  );

  // return selection, four edges behind the request
  reg  [5:0] pick_a [0:3];
  reg  [5:0] pick_b [0:3];
  reg  [1:0] pick_t [0:3];
  integer    n;

  always @(posedge clk)
    if (!rst_centre) begin
      for (n = 0; n < 4; n = n + 1) begin
        pick_a[n] <= 6'd0;
        pick_b[n] <= 6'd0;
        pick_t[n] <= 2'd0;
      end
    end else begin
      pick_a[0] <= seg_pick_a;
      pick_b[0] <= seg_pick_b;
      pick_t[0] <= trk_pick;
      for (n = 1; n < 4; n = n + 1) begin
        pick_a[n] <= pick_a[n-1];
        pick_b[n] <= pick_b[n-1];
        pick_t[n] <= pick_t[n-1];
      end
    end

  reg [127:0] select_a;
  reg [127:0] select_b;
  reg [127:0] select_t;
  integer     j;

  always @(*) begin
    select_a = 128'd0;
    select_b = 128'd0;
    for (j = 0; j < 6; j = j + 1) begin
      select_a = select_a | ({128{pick_a[3][j]}} & seg_rdata[j]);
      select_b = select_b | ({128{pick_b[3][j]}} & seg_rdata[j]);
    end
    select_t = ({128{pick_t[3][0]}} & trk_rdata[0]) | ({128{pick_t[3][1]}} & trk_rdata[1]);
  end

  // return lane a serves bwd0, fwd0 and the streamer, lane b serves bwd1 and fwd1, and each requester
  // samples its lane only in its own return cycle
  wire return_a_clk;
  wire return_b_clk;
  wire return_t_clk;

  cr_clock_gate u_return_a_gate (
    .clk(clk),
    .enable(|pick_a[3]),
    .scan_en(scan_en),
    .gclk(return_a_clk)
  );

  cr_clock_gate u_return_b_gate (
    .clk(clk),
    .enable(|pick_b[3]),
    .scan_en(scan_en),
    .gclk(return_b_clk)
  );

  cr_clock_gate u_return_t_gate (
    .clk(clk),
    .enable(|pick_t[3]),
    .scan_en(scan_en),
    .gclk(return_t_clk)
  );

  always @(posedge return_a_clk)
    return_a <= select_a;

  always @(posedge return_b_clk)
    return_b <= select_b;

  always @(posedge return_t_clk)
    return_track <= select_t;

endmodule
