module cr_forward #(
  parameter RD_LAT = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   port_phase,

  // jobs
  input  [1:0]   start,
  input  [2:0]   job_buf,
  input  [10:0]  job_len,
  input  [19:0]  job_theta,
  input  [19:0]  job_freq,
  input  [15:0]  job_dw,
  input          job_has_track,
  input          job_ring,
  input  [129:0] job_params,
  input  [7:0]   job_words6,
  input  [7:0]   job_words10,
  output [1:0]   idle,
  output [1:0]   done,
  output [15:0]  words,

  // segment buffer reads and write-backs
  output [1:0]   req_valid,
  output [5:0]   req_buf,
  output [15:0]  req_addr,
  output [1:0]   req_we,
  output [255:0] req_wdata,
  input  [255:0] rdata,

  // track reads, slot s in port phase 1 + s
  output [1:0]   track_valid,
  output [1:0]   track_ring,
  output [15:0]  track_addr,
  input  [255:0] track_rdata,
  output [1:0]   ring0_start,
  output [1:0]   ring1_start,
  output [1:0]   ring0_advance,
  output [1:0]   ring1_advance,
  input  [7:0]   ring0_addr,
  input          ring0_down,
  input  [7:0]   ring1_addr,
  input          ring1_down
);

  wire [259:0] params;
  wire [39:0]  freqs;
  wire [15:0]  last_word;
  wire [21:0]  lengths;
  wire [1:0]   path_start;
  wire [1:0]   allow;
  wire [1:0]   inject;
  wire [1:0]   write_pending;
  wire [15:0]  write_addr;
  wire [23:0]  issue_tracks;
  wire [31:0]  issue_weights;

  wire         symbol_valid;
  wire         symbol_slot;
  wire [15:0]  symbol_a16;
  wire [1:0]   symbol_points;
  wire [11:0]  symbol_k;
  wire [20:0]  symbol_entry;

  wire         phase_valid;
  wire         phase_slot;
  wire [19:0]  phase_theta;
  wire [20:0]  phase_entry;

  wire         combined_valid;
  wire [11:0]  combined_theta;
  wire [21:0]  combined_tag;

  wire         rotated_valid;
  wire [9:0]   rotated_i;
  wire [9:0]   rotated_q;
  wire [1:0]   rotated_tag;

  localparam IDLE = 2'd0;
  localparam INIT = 2'd1;
  localparam RUN  = 2'd2;

  wire issue = symbol_valid;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : slot
      // job parameters, held for the whole pass
      wire gclk;

      cr_clock_gate u_gate (
        .clk     (clk),
        .enable  (start[s]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      reg [10:0]  length_q;
      reg [19:0]  freq_q;
      reg [15:0]  dw_q;
      reg [129:0] params_q;

      always @(posedge gclk) begin
        length_q <= job_len;
        freq_q <= job_freq;
        dw_q <= job_dw;
        params_q <= job_params;
      end

      assign params[130*s +: 130] = params_q;
      assign freqs[20*s +: 20] = freq_q;
      assign lengths[11*s +: 11] = length_q;

      assign last_word[8*s +: 8] = job_words6;

      reg [1:0]   state;
      reg [1:0]   wait_count;
      reg [2:0]   buf_q;
      reg         has_track_q;
      reg         ring_q;
      reg [7:0]   track_next;
      reg         track_down;
      reg [8:0]   track_left;
      reg         track_fetch_select;
      reg [1:0]   track_busy;
      reg [1:0]   track_full;
      reg [119:0] track_word0;
      reg [119:0] track_word1;
      reg         track_request;
      reg [7:0]   track_request_addr;
      reg         track_request_select;
      reg [RD_LAT-1:0] track_return_valid;
      reg [RD_LAT-1:0] track_return_select;
      reg [3:0]   inject_lane;
      reg         inject_select;
      reg [3:0]   issue_lane;
      reg         issue_select;
      reg [10:0]  issue_left;
      reg [15:0]  weight;
      reg [2:0]   back_lane;
      reg [10:0]  back_left;
      reg [7:0]   back_word;
      reg [125:0] gather;
      reg [125:0] write_word;
      reg         pending;
      reg         deferred;
      reg [7:0]   pending_addr;
      reg [7:0]   written;
      reg [7:0]   last_seg_word;
      reg         done_q;

      wire begin_pass = (state == INIT) && (wait_count == 2'd0);
      wire my_issue = issue && (symbol_slot == s);
      wire track_done = (issue_lane == 4'd9) || (issue_left == 11'd1);
      wire taken = req_valid[s] && req_we[s];
      wire finish = taken && (written == last_seg_word);
      wire my_back = rotated_valid && (rotated_tag[0] == s);
      wire [20:0] back_entry = {rotated_tag[1], rotated_q, rotated_i};
      wire back_done = (back_lane == 3'd5) || (back_left == 11'd1);
      wire complete = my_back && back_done;
      wire [16:0] weight_sum = {1'b0, weight} + {1'b0, dw_q};

      // a last word of one entry can complete before the word ahead of it has
      // been written back, so it waits in the gather register
      wire write_free = !pending || taken;

      assign path_start[s] = begin_pass;
      assign ring0_start[s] = start[s] && job_has_track && !job_ring;
      assign ring1_start[s] = start[s] && job_has_track && job_ring;

      // the track word of a symbol must be present before the symbol enters
      assign allow[s] = !has_track_q || track_full[inject_select];

      always @(posedge clk) begin
        if (!rst_n) begin
          state <= IDLE;
          wait_count <= 2'd0;
          buf_q <= 3'd0;
          has_track_q <= 1'b0;
          ring_q <= 1'b0;
          track_next <= 8'd0;
          track_down <= 1'b0;
          track_left <= 9'd0;
          track_fetch_select <= 1'b0;
          track_busy <= 2'b00;
          track_full <= 2'b00;
          inject_lane <= 4'd0;
          inject_select <= 1'b0;
          issue_lane <= 4'd0;
          issue_select <= 1'b0;
          issue_left <= 11'd0;
          weight <= 16'd0;
          back_lane <= 3'd0;
          back_left <= 11'd0;
          back_word <= 8'd0;
          pending <= 1'b0;
          deferred <= 1'b0;
          pending_addr <= 8'd0;
          written <= 8'd0;
          last_seg_word <= 8'd0;
          done_q <= 1'b0;
        end else begin
          done_q <= finish;
          case (state)
            IDLE: begin
              if (start[s]) begin
                state <= INIT;
                wait_count <= 2'd2;
                buf_q <= job_buf;
                has_track_q <= job_has_track;
                ring_q <= job_ring & job_has_track;
                track_next <= job_ring ? ring1_addr : ring0_addr;
                track_down <= job_ring ? ring1_down : ring0_down;
                written <= 8'd0;
              end
            end
            INIT: begin
              wait_count <= wait_count - 2'd1;
              if (begin_pass) begin
                state <= RUN;
                track_left <= has_track_q ? {1'b0, job_words10} + 9'd1 : 9'd0;
                track_fetch_select <= 1'b0;
                track_busy <= 2'b00;
                track_full <= 2'b00;
                inject_lane <= 4'd0;
                inject_select <= 1'b0;
                issue_lane <= 4'd0;
                issue_select <= 1'b0;
                issue_left <= length_q;
                weight <= has_track_q ? dw_q : 16'd0;
                back_lane <= 3'd0;
                back_left <= length_q;
                back_word <= 8'd0;
                last_seg_word <= job_words6;
              end
            end
            default: begin
              // track fetches
              if (track_request) begin
                track_left <= track_left - 9'd1;
                track_next <= track_down ? track_next - 8'd1 : track_next + 8'd1;
                track_fetch_select <= ~track_fetch_select;
              end
              if (track_request)
                track_busy[track_fetch_select] <= 1'b1;
              if (track_return_valid[RD_LAT-1])
                track_full[track_return_select[RD_LAT-1]] <= 1'b1;

              // injection side of the track
              if (inject[s]) begin
                if (inject_lane == 4'd9) begin
                  inject_lane <= 4'd0;
                  inject_select <= ~inject_select;
                end else begin
                  inject_lane <= inject_lane + 4'd1;
                end
              end

              // issue side of the track and the combiner weight
              if (my_issue) begin
                issue_left <= issue_left - 11'd1;
                weight <= weight_sum[16] ? 16'hffff : weight_sum[15:0];
                if (track_done) begin
                  issue_lane <= 4'd0;
                  issue_select <= ~issue_select;
                  track_busy[issue_select] <= 1'b0;
                  track_full[issue_select] <= 1'b0;
                end else begin
                  issue_lane <= issue_lane + 4'd1;
                end
              end
              if (!has_track_q)
                weight <= 16'd0;

              // write-back
              if (taken) begin
                pending <= 1'b0;
                written <= written + 8'd1;
              end
              if (my_back) begin
                back_left <= back_left - 11'd1;
                if (back_done) begin
                  back_lane <= 3'd0;
                  back_word <= back_word + 8'd1;
                end else begin
                  back_lane <= back_lane + 3'd1;
                end
              end
              if (complete && write_free) begin
                pending <= 1'b1;
                pending_addr <= back_word;
              end else if (deferred && write_free) begin
                pending <= 1'b1;
                pending_addr <= back_word - 8'd1;
                deferred <= 1'b0;
              end else if (complete) begin
                deferred <= 1'b1;
              end
              if (finish)
                state <= IDLE;
            end
          endcase
        end
      end

      // track read requests in port phase 1 + s
      wire take_track = (state == RUN) && (port_phase == s) && (track_left != 9'd0) && !track_busy[track_fetch_select];

      always @(posedge clk) begin
        if (!rst_n) begin
          track_request <= 1'b0;
          track_request_addr <= 8'd0;
          track_request_select <= 1'b0;
          track_return_valid <= {RD_LAT{1'b0}};
          track_return_select <= {RD_LAT{1'b0}};
        end else begin
          track_request <= take_track;
          if (take_track) begin
            track_request_addr <= track_next;
            track_request_select <= track_fetch_select;
          end
          track_return_valid <= {track_return_valid[RD_LAT-2:0], track_request};
          track_return_select <= {track_return_select[RD_LAT-2:0], track_request_select};
        end
      end

      always @(posedge clk) begin
        if (track_return_valid[RD_LAT-1] && !track_return_select[RD_LAT-1])
          track_word0 <= track_rdata[128*s +: 120];
        if (track_return_valid[RD_LAT-1] && track_return_select[RD_LAT-1])
          track_word1 <= track_rdata[128*s +: 120];
      end

      wire [119:0] issue_word = issue_select ? track_word1 : track_word0;

      assign issue_tracks[12*s +: 12] = issue_word[12*issue_lane +: 12];
      assign issue_weights[16*s +: 16] = weight;

      // write-back word
      // lane 0 clears the other lanes, so a short last word keeps zero lanes
      wire [125:0] gather_next;
      genvar l;

      for (l = 0; l < 6; l = l + 1) begin : lane
        wire keep = (back_lane != 3'd0) && (back_lane != l);

        assign gather_next[21*l +: 21] = (back_lane == l) ? back_entry : (keep ? gather[21*l +: 21] : 21'd0);
      end

      always @(posedge clk) begin
        if (my_back)
          gather <= gather_next;
        if (complete && write_free)
          write_word <= gather_next;
        else if (deferred && write_free)
          write_word <= gather;
      end

      assign write_pending[s] = pending;
      assign write_addr[8*s +: 8] = pending_addr;
      assign idle[s] = state == IDLE;
      assign done[s] = done_q;
      assign words[8*s +: 8] = written;
      assign req_buf[3*s +: 3] = buf_q;
      assign req_wdata[128*s +: 128] = {2'b00, write_word};
      assign track_valid[s] = track_request;
      assign track_ring[s] = ring_q;
      assign track_addr[8*s +: 8] = track_request_addr;
      assign ring0_advance[s] = track_request && !ring_q;
      assign ring1_advance[s] = track_request && ring_q;
    end
  endgenerate

  cr_read_path #(
    .BACKWARD (0),
    .RD_LAT   (RD_LAT)
  ) u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_phase    (port_phase),
    .params0       (params[129:0]),
    .params1       (params[259:130]),
    .start         (path_start),
    .last_word     (last_word),
    .last_lane     (6'd0),
    .length        (lengths),
    .allow         (allow),
    .inject        (inject),
    .req_valid     (req_valid),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .rdata         (rdata),
    .write_pending (write_pending),
    .write_addr    (write_addr),
    .out_valid     (symbol_valid),
    .out_slot      (symbol_slot),
    .out_a16       (symbol_a16),
    .out_points    (symbol_points),
    .out_k         (symbol_k),
    .out_entry     (symbol_entry)
  );

  cr_phase_loop #(
    .BACKWARD  (0),
    .TAG_WIDTH (21)
  ) u_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (start),
    .load_theta (job_theta),
    .freq0      (freqs[19:0]),
    .freq1      (freqs[39:20]),
    .in_valid   (symbol_valid),
    .in_slot    (symbol_slot),
    .in_a16     (symbol_a16),
    .in_points  (symbol_points),
    .in_k       (symbol_k),
    .in_tag     (symbol_entry),
    .out_valid  (phase_valid),
    .out_slot   (phase_slot),
    .out_theta  (phase_theta),
    .out_tag    (phase_entry)
  );

  // track phase and weight of the symbol now at the start of its step
  reg [11:0] issue_track;
  reg [15:0] issue_weight;

  always @(posedge clk) begin
    issue_track <= symbol_slot ? issue_tracks[23:12] : issue_tracks[11:0];
    issue_weight <= symbol_slot ? issue_weights[31:16] : issue_weights[15:0];
  end

  cr_combiner #(
    .TAG_WIDTH (22)
  ) u_combiner (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (phase_valid),
    .in_theta  (phase_theta),
    .in_track  (issue_track),
    .in_weight (issue_weight),
    .in_tag    ({phase_entry, phase_slot}),
    .out_valid (combined_valid),
    .out_theta (combined_theta),
    .out_tag   (combined_tag)
  );

  cr_cordic_rotate #(
    .TAG_WIDTH (2)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (combined_valid),
    .in_i      (combined_tag[10:1]),
    .in_q      (combined_tag[20:11]),
    .in_theta  (combined_theta),
    .in_tag    ({combined_tag[21], combined_tag[0]}),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q),
    .out_tag   (rotated_tag)
  );

endmodule
