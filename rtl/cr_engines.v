module cr_engines #(
  parameter RD_LAT = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   port_phase,

  // jobs
  input  [1:0]   bwd_start,
  input  [1:0]   fwd_start,
  input  [2:0]   job_buf,
  input  [10:0]  job_len,
  input  [19:0]  job_theta,
  input  [19:0]  job_freq,
  input  [15:0]  job_dw,
  input          job_has_track,
  input          job_ring,
  input  [1:0]   job_modulation,
  input  [9:0]   job_thresh01,
  input  [9:0]   job_thresh12,
  input  [15:0]  job_inv0,
  input  [15:0]  job_inv1,
  input  [15:0]  job_inv2,
  input  [7:0]   job_gain0,
  input  [7:0]   job_gain1,
  input  [7:0]   job_gain2,
  input  [11:0]  job_offset0,
  input  [11:0]  job_offset1,
  input  [11:0]  job_offset2,
  output [1:0]   bwd_ready,
  output [1:0]   bwd_done,
  output [1:0]   fwd_ready,
  output [1:0]   fwd_done,
  output [7:0]   fwd0_words,
  output [7:0]   fwd1_words,

  // segment buffer ports
  output         bwd0_req_valid,
  output [2:0]   bwd0_req_buf,
  output [7:0]   bwd0_req_addr,
  input  [127:0] bwd0_rdata,
  output         bwd1_req_valid,
  output [2:0]   bwd1_req_buf,
  output [7:0]   bwd1_req_addr,
  input  [127:0] bwd1_rdata,
  output         fwd0_req_valid,
  output [2:0]   fwd0_req_buf,
  output [7:0]   fwd0_req_addr,
  output         fwd0_req_we,
  output [127:0] fwd0_req_wdata,
  input  [127:0] fwd0_rdata,
  output         fwd1_req_valid,
  output [2:0]   fwd1_req_buf,
  output [7:0]   fwd1_req_addr,
  output         fwd1_req_we,
  output [127:0] fwd1_req_wdata,
  input  [127:0] fwd1_rdata,

  // track buffer ports
  output         trk0_wr_valid,
  output [7:0]   trk0_wr_addr,
  output [127:0] trk0_wr_data,
  output         trk1_wr_valid,
  output [7:0]   trk1_wr_addr,
  output [127:0] trk1_wr_data,
  output         fwd0_trk_valid,
  output         fwd0_trk_ring,
  output [7:0]   fwd0_trk_addr,
  input  [127:0] fwd0_trk_rdata,
  output         fwd1_trk_valid,
  output         fwd1_trk_ring,
  output [7:0]   fwd1_trk_addr,
  input  [127:0] fwd1_trk_rdata
);

  wire [129:0] job_params = {job_offset2, job_offset1, job_offset0, job_gain2, job_gain1, job_gain0, job_inv2, job_inv1, job_inv0, job_thresh12, job_thresh01, job_modulation};

  // one length split serves the four slots. A slot takes its result exactly
  // three cycles after its start pulse, so starts may come in consecutive cycles
  wire [7:0] job_words6;
  wire [2:0] job_lane6;
  wire [7:0] job_words10;
  wire [3:0] job_lane10;

  cr_length_split u_split (
    .clk     (clk),
    .length  (job_len),
    .words6  (job_words6),
    .lane6   (job_lane6),
    .words10 (job_words10),
    .lane10  (job_lane10)
  );

  // backward recursion
  wire [1:0]   bwd_idle;
  wire [1:0]   bwd_req_valid;
  wire [5:0]   bwd_req_buf;
  wire [15:0]  bwd_req_addr;
  wire [1:0]   trk_wr_valid;
  wire [15:0]  trk_wr_addr;
  wire [255:0] trk_wr_data;
  wire [1:0]   ring_write_start;
  wire [15:0]  ring_write_words;
  wire [15:0]  ring_write_addr;
  wire [15:0]  ring_write_check;
  wire [1:0]   ring_write_ok;
  wire [1:0]   ring_write_free;

  cr_backward #(
    .RD_LAT (RD_LAT)
  ) u_backward (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_phase  (port_phase),
    .start       (bwd_start),
    .job_buf     (job_buf),
    .job_len     (job_len),
    .job_theta   (job_theta),
    .job_freq    (job_freq),
    .job_params  (job_params),
    .job_words6  (job_words6),
    .job_lane6   (job_lane6),
    .job_words10 (job_words10),
    .job_lane10  (job_lane10),
    .idle        (bwd_idle),
    .done        (bwd_done),
    .req_valid   (bwd_req_valid),
    .req_buf     (bwd_req_buf),
    .req_addr    (bwd_req_addr),
    .rdata       ({bwd1_rdata, bwd0_rdata}),
    .track_valid (trk_wr_valid),
    .track_addr  (trk_wr_addr),
    .track_data  (trk_wr_data),
    .ring_start  (ring_write_start),
    .ring_words  (ring_write_words),
    .ring_check  (ring_write_check),
    .ring_addr   (ring_write_addr),
    .ring_ok     (ring_write_ok)
  );

  assign bwd_ready = bwd_idle & ring_write_free & ~bwd_start;
  assign bwd0_req_valid = bwd_req_valid[0];
  assign bwd0_req_buf = bwd_req_buf[2:0];
  assign bwd0_req_addr = bwd_req_addr[7:0];
  assign bwd1_req_valid = bwd_req_valid[1];
  assign bwd1_req_buf = bwd_req_buf[5:3];
  assign bwd1_req_addr = bwd_req_addr[15:8];
  assign trk0_wr_valid = trk_wr_valid[0];
  assign trk0_wr_addr = trk_wr_addr[7:0];
  assign trk0_wr_data = trk_wr_data[127:0];
  assign trk1_wr_valid = trk_wr_valid[1];
  assign trk1_wr_addr = trk_wr_addr[15:8];
  assign trk1_wr_data = trk_wr_data[255:128];

  // phase-track rings
  wire [1:0] ring0_read_start;
  wire [1:0] ring1_read_start;
  wire [1:0] ring0_read_advance;
  wire [1:0] ring1_read_advance;
  wire [7:0] ring0_read_addr;
  wire [7:0] ring1_read_addr;
  wire       ring0_read_down;
  wire       ring1_read_down;

  cr_track_ring u_ring0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_start   (ring_write_start[0]),
    .write_words   (ring_write_words[7:0]),
    .write_advance (trk_wr_valid[0]),
    .check_word    (ring_write_check[7:0]),
    .write_addr    (ring_write_addr[7:0]),
    .write_ok      (ring_write_ok[0]),
    .write_free    (ring_write_free[0]),
    .read_start    (ring0_read_start),
    .read_advance  (ring0_read_advance),
    .read_addr     (ring0_read_addr),
    .read_down     (ring0_read_down)
  );

  cr_track_ring u_ring1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_start   (ring_write_start[1]),
    .write_words   (ring_write_words[15:8]),
    .write_advance (trk_wr_valid[1]),
    .check_word    (ring_write_check[15:8]),
    .write_addr    (ring_write_addr[15:8]),
    .write_ok      (ring_write_ok[1]),
    .write_free    (ring_write_free[1]),
    .read_start    (ring1_read_start),
    .read_advance  (ring1_read_advance),
    .read_addr     (ring1_read_addr),
    .read_down     (ring1_read_down)
  );

  // forward recursion and combiner
  wire [1:0]   fwd_idle;
  wire [1:0]   fwd_req_valid;
  wire [5:0]   fwd_req_buf;
  wire [15:0]  fwd_req_addr;
  wire [1:0]   fwd_req_we;
  wire [255:0] fwd_req_wdata;
  wire [15:0]  fwd_words;
  wire [1:0]   fwd_trk_valid;
  wire [1:0]   fwd_trk_ring;
  wire [15:0]  fwd_trk_addr;

  cr_forward #(
    .RD_LAT (RD_LAT)
  ) u_forward (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_phase    (port_phase),
    .start         (fwd_start),
    .job_buf       (job_buf),
    .job_len       (job_len),
    .job_theta     (job_theta),
    .job_freq      (job_freq),
    .job_dw        (job_dw),
    .job_has_track (job_has_track),
    .job_ring      (job_ring),
    .job_params    (job_params),
    .job_words6    (job_words6),
    .job_words10   (job_words10),
    .idle          (fwd_idle),
    .done          (fwd_done),
    .words         (fwd_words),
    .req_valid     (fwd_req_valid),
    .req_buf       (fwd_req_buf),
    .req_addr      (fwd_req_addr),
    .req_we        (fwd_req_we),
    .req_wdata     (fwd_req_wdata),
    .rdata         ({fwd1_rdata, fwd0_rdata}),
    .track_valid   (fwd_trk_valid),
    .track_ring    (fwd_trk_ring),
    .track_addr    (fwd_trk_addr),
    .track_rdata   ({fwd1_trk_rdata, fwd0_trk_rdata}),
    .ring0_start   (ring0_read_start),
    .ring1_start   (ring1_read_start),
    .ring0_advance (ring0_read_advance),
    .ring1_advance (ring1_read_advance),
    .ring0_addr    (ring0_read_addr),
    .ring0_down    (ring0_read_down),
    .ring1_addr    (ring1_read_addr),
    .ring1_down    (ring1_read_down)
  );

  assign fwd_ready = fwd_idle & ~fwd_start;
  assign fwd0_words = fwd_words[7:0];
  assign fwd1_words = fwd_words[15:8];
  assign fwd0_req_valid = fwd_req_valid[0];
  assign fwd0_req_buf = fwd_req_buf[2:0];
  assign fwd0_req_addr = fwd_req_addr[7:0];
  assign fwd0_req_we = fwd_req_we[0];
  assign fwd0_req_wdata = fwd_req_wdata[127:0];
  assign fwd1_req_valid = fwd_req_valid[1];
  assign fwd1_req_buf = fwd_req_buf[5:3];
  assign fwd1_req_addr = fwd_req_addr[15:8];
  assign fwd1_req_we = fwd_req_we[1];
  assign fwd1_req_wdata = fwd_req_wdata[255:128];
  assign fwd0_trk_valid = fwd_trk_valid[0];
  assign fwd0_trk_ring = fwd_trk_ring[0];
  assign fwd0_trk_addr = fwd_trk_addr[7:0];
  assign fwd1_trk_valid = fwd_trk_valid[1];
  assign fwd1_trk_ring = fwd_trk_ring[1];
  assign fwd1_trk_addr = fwd_trk_addr[15:8];

endmodule
