module cr_segment_ctrl (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              open_valid,
  input      [2:0]   open_buf,
  input              open_first,
  input              close_valid,
  input              close_fo,
  input      [2:0]   close_buf,
  input      [10:0]  close_len,
  input      [7:0]   close_words,
  input      [2:0]   close_tail,
  input              written_valid,
  input      [2:0]   written_buf,

  input      [1:0]   snap_modulation,
  input      [9:0]   snap_thresh01,
  input      [9:0]   snap_thresh12,
  input      [7:0]   snap_gain0,
  input      [7:0]   snap_gain1,
  input      [7:0]   snap_gain2,
  input      [11:0]  snap_offset0,
  input      [11:0]  snap_offset1,
  input      [11:0]  snap_offset2,
  input      [4:0]   snap_entry,
  input      [15:0]  snap_inv0,
  input      [15:0]  snap_inv1,
  input      [15:0]  snap_inv2,

  input              result_valid,
  input      [2:0]   result_buf,
  input      [19:0]  result_freq,
  input      [19:0]  result_phi_open,
  input              result_open_header,
  input      [19:0]  result_phi_close,
  input              result_close_header,

  input      [1:0]   bwd_ready,
  input      [1:0]   bwd_done,
  input      [1:0]   fwd_ready,
  input      [1:0]   fwd_done,
  output reg [1:0]   bwd_start,
  output reg [1:0]   fwd_start,
  output     [2:0]   job_buf,
  output     [10:0]  job_len,
  output     [19:0]  job_theta,
  output     [19:0]  job_freq,
  output     [15:0]  job_dw,
  output             job_has_track,
  output             job_ring,
  output     [1:0]   job_modulation,
  output     [9:0]   job_thresh01,
  output     [9:0]   job_thresh12,
  output     [15:0]  job_inv0,
  output     [15:0]  job_inv1,
  output     [15:0]  job_inv2,
  output     [7:0]   job_gain0,
  output     [7:0]   job_gain1,
  output     [7:0]   job_gain2,
  output     [11:0]  job_offset0,
  output     [11:0]  job_offset1,
  output     [11:0]  job_offset2,

  input              free_valid,
  input      [2:0]   free_buf,
  output     [5:0]   buf_busy,
  output     [5:0]   seg_fwd_started,
  output     [5:0]   seg_fwd_done,
  output     [5:0]   seg_fwd_slot,
  output     [5:0]   seg_first,
  output     [5:0]   seg_fo,
  output     [47:0]  seg_words,
  output     [17:0]  seg_tail,
  output     [29:0]  seg_entry,
  output     [11:0]  seg_modulation,
  output     [59:0]  seg_thresh01,
  output     [59:0]  seg_thresh12
);

  // phases at the reference positions
  reg         theta_valid;
  reg  [2:0]  theta_buf;
  reg  [19:0] theta_freq;
  reg  [19:0] theta_open;
  reg  [19:0] theta_close;
  reg  [19:0] open_shift;
  reg  [19:0] close_shift;
  wire [19:0] theta_forward = theta_open + open_shift;
  wire [19:0] theta_backward = theta_close - close_shift;

  always @(posedge clk)
    if (!rst_n)
      theta_valid <= 1'b0;
    else
      theta_valid <= result_valid;

  always @(posedge clk) begin
    theta_buf <= result_buf;
    theta_freq <= result_freq;
    theta_open <= result_phi_open;
    theta_close <= result_phi_close;
    open_shift <= result_open_header ? result_freq * 20'd77 : result_freq * 20'd18;
    close_shift <= result_close_header ? result_freq * 20'd14 : result_freq * 20'd19;
  end

  // combiner step, one segment at a time
  wire [5:0]  dw_want;
  reg  [2:0]  dw_pick;
  reg         dw_any;
  reg         dw_busy;
  reg  [2:0]  dw_buf;
  reg  [11:0] dw_len;
  wire        dw_done;
  wire [15:0] dw_quotient;
  wire [10:0] len_flat [0:5];
  integer p;

  always @(*) begin
    dw_any = 1'b0;
    dw_pick = 3'd0;
    for (p = 5; p >= 0; p = p - 1)
      if (dw_want[p]) begin
        dw_any = 1'b1;
        dw_pick = p[2:0];
      end
  end

  always @(posedge clk)
    if (!rst_n) begin
      dw_busy <= 1'b0;
      dw_buf <= 3'd0;
      dw_len <= 12'd0;
    end else if (!dw_busy && dw_any) begin
      dw_busy <= 1'b1;
      dw_buf <= dw_pick;
      dw_len <= {1'b0, len_flat[dw_pick]} + 12'd1;
    end else if (dw_done) begin
      dw_busy <= 1'b0;
    end

  reg dw_go;

  always @(posedge clk)
    if (!rst_n)
      dw_go <= 1'b0;
    else
      dw_go <= !dw_busy && dw_any;

  cr_seq_divider #(
    .NUM_BITS(18),
    .DEN_BITS(12),
    .QUO_BITS(16)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(dw_go),
    .numerator({6'd32, dw_len}),
    .denominator({dw_len[10:0], 1'b0}),
    .done(dw_done),
    .quotient(dw_quotient)
  );

  // dispatch in segment order, one start at a time
  reg  [2:0] bwd_ptr;
  reg  [2:0] fwd_ptr;
  reg  [1:0] holdoff;
  reg  [2:0] job_sel;
  reg  [5:0] job_hot;
  reg        job_backward;
  reg  [2:0] bwd_owner [0:1];
  reg  [2:0] fwd_owner [0:1];
  wire [5:0] ready;
  wire [5:0] fo;
  wire [5:0] bwd_issued;
  wire [5:0] bwd_finished;
  wire [5:0] fwd_issued;
  wire       bwd_candidate = ready[bwd_ptr] & ~bwd_issued[bwd_ptr];
  wire       bwd_skip = bwd_candidate & fo[bwd_ptr];
  wire       bwd_go = bwd_candidate & ~fo[bwd_ptr] & (|bwd_ready) & (holdoff == 2'd0);
  wire       bwd_slot = ~bwd_ready[0];
  wire       fwd_candidate = ready[fwd_ptr] & ~fwd_issued[fwd_ptr] & bwd_finished[fwd_ptr];
  wire       fwd_go = fwd_candidate & (|fwd_ready) & (holdoff == 2'd0) & ~bwd_go;
  wire       fwd_slot = ~fwd_ready[0];

  always @(posedge clk)
    if (!rst_n) begin
      bwd_ptr <= 3'd0;
      fwd_ptr <= 3'd0;
      holdoff <= 2'd0;
      bwd_start <= 2'b00;
      fwd_start <= 2'b00;
      job_sel <= 3'd0;
      job_hot <= 6'd0;
      job_backward <= 1'b0;
      bwd_owner[0] <= 3'd0;
      bwd_owner[1] <= 3'd0;
      fwd_owner[0] <= 3'd0;
      fwd_owner[1] <= 3'd0;
    end else begin
      bwd_start <= 2'b00;
      fwd_start <= 2'b00;
      if (holdoff != 2'd0)
        holdoff <= holdoff - 2'd1;
      if (bwd_skip || bwd_go)
        bwd_ptr <= (bwd_ptr == 3'd5) ? 3'd0 : bwd_ptr + 3'd1;
      if (fwd_go)
        fwd_ptr <= (fwd_ptr == 3'd5) ? 3'd0 : fwd_ptr + 3'd1;
      if (bwd_go) begin
        bwd_start[bwd_slot] <= 1'b1;
        bwd_owner[bwd_slot] <= bwd_ptr;
        job_sel <= bwd_ptr;
        job_hot <= 6'd1 << bwd_ptr;
        job_backward <= 1'b1;
        holdoff <= 2'd3;
      end else if (fwd_go) begin
        fwd_start[fwd_slot] <= 1'b1;
        fwd_owner[fwd_slot] <= fwd_ptr;
        job_sel <= fwd_ptr;
        job_hot <= 6'd1 << fwd_ptr;
        job_backward <= 1'b0;
        holdoff <= 2'd3;
      end
    end

  // the streamer uses a slot's word count only four cycles after the start, once the slot has cleared
  // the count of its previous job
  reg [3:0] counted_valid;
  reg [2:0] counted_buf [0:3];

  always @(posedge clk)
    if (!rst_n)
      counted_valid <= 4'd0;
    else
      counted_valid <= {counted_valid[2:0], fwd_go};

  always @(posedge clk) begin
    counted_buf[0] <= fwd_ptr;
    counted_buf[1] <= counted_buf[0];
    counted_buf[2] <= counted_buf[1];
    counted_buf[3] <= counted_buf[2];
  end

  // descriptors, one per segment buffer
  wire [5:0]   busy;
  wire [5:0]   ring_of;
  wire [5:0]   fwd_finished;
  wire [5:0]   fwd_visible;
  wire [5:0]   slot_of;
  wire [5:0]   first_of;
  wire [134:0] params_flat [0:5];
  wire [19:0]  theta_b_flat [0:5];
  wire [19:0]  theta_f_flat [0:5];
  wire [19:0]  freq_flat [0:5];
  wire [15:0]  dw_flat [0:5];

  genvar d;
  generate
    for (d = 0; d < 6; d = d + 1) begin : g_desc
      reg         busy_q;
      reg         closed;
      reg         fo_q;
      reg         first_q;
      reg         written;
      reg         est_done;
      reg         dw_ready;
      reg         dw_asked;
      reg         bwd_issued_q;
      reg         bwd_done_q;
      reg         fwd_issued_q;
      reg         fwd_done_q;
      reg         fwd_counted;
      reg         ring;
      reg         slot;
      reg  [10:0] len;
      reg  [7:0]  words;
      reg  [2:0]  tail;
      reg  [19:0] theta_b;
      reg  [19:0] theta_f;
      reg  [19:0] freq;
      reg  [15:0] dw;
      reg  [134:0] params;
      wire        params_clk;
      wire        open_here = open_valid & (open_buf == d);
      wire        free_here = free_valid & (free_buf == d);

      always @(posedge clk)
        if (!rst_n || free_here) begin
          busy_q <= 1'b0;
          closed <= 1'b0;
          fo_q <= 1'b0;
          first_q <= 1'b0;
          written <= 1'b0;
          est_done <= 1'b0;
          dw_ready <= 1'b0;
          dw_asked <= 1'b0;
          bwd_issued_q <= 1'b0;
          bwd_done_q <= 1'b0;
          fwd_issued_q <= 1'b0;
          fwd_done_q <= 1'b0;
          fwd_counted <= 1'b0;
          ring <= 1'b0;
          slot <= 1'b0;
        end else begin
          if (open_here) begin
            busy_q <= 1'b1;
            first_q <= open_first;
          end
          if (close_valid && close_buf == d) begin
            closed <= 1'b1;
            fo_q <= close_fo;
          end
          if (written_valid && written_buf == d)
            written <= 1'b1;
          if (theta_valid && theta_buf == d)
            est_done <= 1'b1;
          if (!dw_busy && dw_any && dw_pick == d)
            dw_asked <= 1'b1;
          if (dw_done && dw_buf == d)
            dw_ready <= 1'b1;
          if (bwd_skip && bwd_ptr == d) begin
            bwd_issued_q <= 1'b1;
            bwd_done_q <= 1'b1;
          end
          if (bwd_go && bwd_ptr == d) begin
            bwd_issued_q <= 1'b1;
            ring <= bwd_slot;
          end
          if ((bwd_done[0] && bwd_owner[0] == d) || (bwd_done[1] && bwd_owner[1] == d))
            bwd_done_q <= 1'b1;
          if (fwd_go && fwd_ptr == d) begin
            fwd_issued_q <= 1'b1;
            slot <= fwd_slot;
          end
          if ((fwd_done[0] && fwd_owner[0] == d) || (fwd_done[1] && fwd_owner[1] == d))
            fwd_done_q <= 1'b1;
          if (counted_valid[3] && counted_buf[3] == d)
            fwd_counted <= 1'b1;
        end

      // segment shape, phases and step
      wire close_clk;
      wire theta_clk;
      wire dw_clk;

      cr_clock_gate u_close_gate (
        .clk(clk),
        .enable(close_valid & (close_buf == d)),
        .scan_en(scan_en),
        .gclk(close_clk)
      );

      cr_clock_gate u_theta_gate (
        .clk(clk),
        .enable(theta_valid & (theta_buf == d)),
        .scan_en(scan_en),
        .gclk(theta_clk)
      );

      cr_clock_gate u_dw_gate (
        .clk(clk),
        .enable(dw_done & (dw_buf == d)),
        .scan_en(scan_en),
        .gclk(dw_clk)
      );

      always @(posedge close_clk) begin
        len <= close_len;
        words <= close_words;
        tail <= close_tail;
      end

      always @(posedge theta_clk) begin
        theta_b <= theta_backward;
        theta_f <= theta_forward;
        freq <= theta_freq;
      end

      always @(posedge dw_clk)
        dw <= dw_quotient;

      // frame parameters copied when the segment opens
      cr_clock_gate u_params_gate (
        .clk(clk),
        .enable(open_here),
        .scan_en(scan_en),
        .gclk(params_clk)
      );

      always @(posedge params_clk)
        params <= {snap_entry, snap_offset2, snap_offset1, snap_offset0, snap_gain2, snap_gain1, snap_gain0,
                   snap_inv2, snap_inv1, snap_inv0, snap_thresh12, snap_thresh01, snap_modulation};

      assign busy[d] = busy_q;
      assign ready[d] = busy_q & closed & written & est_done & dw_ready;
      assign fo[d] = fo_q;
      assign dw_want[d] = busy_q & closed & ~dw_asked;
      assign bwd_issued[d] = bwd_issued_q;
      assign bwd_finished[d] = bwd_done_q;
      assign fwd_issued[d] = fwd_issued_q;
      assign fwd_finished[d] = fwd_done_q;
      assign fwd_visible[d] = fwd_counted;
      assign ring_of[d] = ring;
      assign slot_of[d] = slot;
      assign first_of[d] = first_q;
      assign len_flat[d] = len;
      assign params_flat[d] = params;
      assign theta_b_flat[d] = theta_b;
      assign theta_f_flat[d] = theta_f;
      assign freq_flat[d] = freq;
      assign dw_flat[d] = dw;

      assign seg_words[8*d +: 8] = words;
      assign seg_tail[3*d +: 3] = tail;
      assign seg_entry[5*d +: 5] = params[134:130];
      assign seg_modulation[2*d +: 2] = params[1:0];
      assign seg_thresh01[10*d +: 10] = params[11:2];
      assign seg_thresh12[10*d +: 10] = params[21:12];
    end
  endgenerate

  assign buf_busy = busy;
  assign seg_fwd_started = fwd_visible;
  assign seg_fwd_done = fwd_finished;
  assign seg_fwd_slot = slot_of;
  assign seg_first = first_of;
  assign seg_fo = fo;

  // shared job bus, driven from the selected descriptor
  reg [134:0] job_params;
  reg [10:0]  job_len_sel;
  reg [19:0]  job_theta_sel;
  reg [19:0]  job_freq_sel;
  reg [15:0]  job_dw_sel;
  reg         job_fo_sel;
  reg         job_ring_sel;
  integer     q;

  always @(*) begin
    job_params = 135'd0;
    job_len_sel = 11'd0;
    job_theta_sel = 20'd0;
    job_freq_sel = 20'd0;
    job_dw_sel = 16'd0;
    job_fo_sel = 1'b0;
    job_ring_sel = 1'b0;
    for (q = 0; q < 6; q = q + 1)
      if (job_hot[q]) begin
        job_params = job_params | params_flat[q];
        job_len_sel = job_len_sel | len_flat[q];
        job_theta_sel = job_theta_sel | (job_backward ? theta_b_flat[q] : theta_f_flat[q]);
        job_freq_sel = job_freq_sel | freq_flat[q];
        job_dw_sel = job_dw_sel | dw_flat[q];
        job_fo_sel = job_fo_sel | fo[q];
        job_ring_sel = job_ring_sel | ring_of[q];
      end
  end

  assign job_buf = job_sel;
  assign job_len = job_len_sel;
  assign job_theta = job_theta_sel;
  assign job_freq = job_freq_sel;
  assign job_dw = job_dw_sel;
  assign job_has_track = ~job_fo_sel;
  assign job_ring = job_ring_sel;
  assign job_modulation = job_params[1:0];
  assign job_thresh01 = job_params[11:2];
  assign job_thresh12 = job_params[21:12];
  assign job_inv0 = job_params[37:22];
  assign job_inv1 = job_params[53:38];
  assign job_inv2 = job_params[69:54];
  assign job_gain0 = job_params[77:70];
  assign job_gain1 = job_params[85:78];
  assign job_gain2 = job_params[93:86];
  assign job_offset0 = job_params[105:94];
  assign job_offset1 = job_params[117:106];
  assign job_offset2 = job_params[129:118];

endmodule
