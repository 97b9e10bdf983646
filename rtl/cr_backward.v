module cr_backward #(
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
  input  [129:0] job_params,
  input  [7:0]   job_words6,
  input  [2:0]   job_lane6,
  input  [7:0]   job_words10,
  input  [3:0]   job_lane10,
  output [1:0]   idle,
  output [1:0]   done,

  // segment buffer reads
  output [1:0]   req_valid,
  output [5:0]   req_buf,
  output [15:0]  req_addr,
  input  [255:0] rdata,

  // track writes, slot b to ring b
  output [1:0]   track_valid,
  output [15:0]  track_addr,
  output [255:0] track_data,
  output [1:0]   ring_start,
  output [15:0]  ring_words,
  output [15:0]  ring_check,
  input  [15:0]  ring_addr,
  input  [1:0]   ring_ok
);

  wire [259:0] params;
  wire [39:0]  freqs;
  wire [15:0]  last_word;
  wire [5:0]   last_lane;
  wire [21:0]  lengths;
  wire [1:0]   path_start;
  wire [1:0]   allow;
  wire [1:0]   inject;
  wire [1:0]   path_we;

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

  // track phase, rounded half up and saturated
  wire [12:0]  rounded = {1'b0, phase_theta[19:8]} + {12'd0, phase_theta[7]};

  reg          track_phase_valid;
  reg          track_phase_slot;
  reg [11:0]   track_phase;

  always @(posedge clk) begin
    track_phase_slot <= phase_slot;
    track_phase <= rounded[12] ? 12'hfff : rounded[11:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      track_phase_valid <= 1'b0;
    else
      track_phase_valid <= phase_valid;
  end

  localparam IDLE = 2'd0;
  localparam INIT = 2'd1;
  localparam RUN  = 2'd2;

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
      reg [129:0] params_q;

      always @(posedge gclk) begin
        length_q <= job_len;
        freq_q <= job_freq;
        params_q <= job_params;
      end

      assign params[130*s +: 130] = params_q;
      assign freqs[20*s +: 20] = freq_q;
      assign lengths[11*s +: 11] = length_q;

      assign last_word[8*s +: 8] = job_words6;
      assign last_lane[3*s +: 3] = job_lane6;

      reg [1:0]   state;
      reg [1:0]   wait_count;
      reg [2:0]   buf_q;
      reg [7:0]   inject_word;
      reg [3:0]   inject_lane;
      reg [3:0]   issue_lane;
      reg [107:0] gather;
      reg [119:0] write_word;
      reg         write_pending;
      reg         write_valid;
      reg [7:0]   write_addr;
      reg [7:0]   written;
      reg [7:0]   last_track_word;
      reg         done_q;

      wire begin_pass = (state == INIT) && (wait_count == 2'd0);
      wire insert = track_phase_valid && (track_phase_slot == s);
      wire finish = write_valid && (written == last_track_word);

      assign path_start[s] = begin_pass;
      assign ring_start[s] = begin_pass;
      assign ring_words[8*s +: 8] = job_words10 + 8'd1;

      // a symbol may enter only if its track word can be written when it leaves
      // the loop. the ring checks the word one cycle ahead, which is in time
      // because a slot injects at most every third cycle
      assign ring_check[8*s +: 8] = inject_word;
      assign allow[s] = ring_ok[s];

      always @(posedge clk) begin
        if (!rst_n) begin
          state <= IDLE;
          wait_count <= 2'd0;
          buf_q <= 3'd0;
          inject_word <= 8'd0;
          inject_lane <= 4'd0;
          issue_lane <= 4'd0;
          write_pending <= 1'b0;
          written <= 8'd0;
          last_track_word <= 8'd0;
          done_q <= 1'b0;
        end else begin
          done_q <= finish;
          case (state)
            IDLE: begin
              if (start[s]) begin
                state <= INIT;
                wait_count <= 2'd2;
                buf_q <= job_buf;
              end
            end
            INIT: begin
              wait_count <= wait_count - 2'd1;
              if (begin_pass) begin
                state <= RUN;
                inject_word <= 8'd0;
                inject_lane <= job_lane10;
                issue_lane <= job_lane10;
                written <= 8'd0;
                last_track_word <= job_words10;
              end
            end
            default: begin
              if (inject[s]) begin
                if (inject_lane == 4'd0) begin
                  inject_word <= inject_word + 8'd1;
                  inject_lane <= 4'd9;
                end else begin
                  inject_lane <= inject_lane - 4'd1;
                end
              end
              if (write_valid)
                write_pending <= 1'b0;
              if (insert) begin
                if (issue_lane == 4'd0) begin
                  write_pending <= 1'b1;
                  issue_lane <= 4'd9;
                end else begin
                  issue_lane <= issue_lane - 4'd1;
                end
              end
              if (write_valid)
                written <= written + 8'd1;
              if (finish)
                state <= IDLE;
            end
          endcase
        end
      end

      // track word assembly, first phase of a word in its highest lane
      always @(posedge clk) begin
        if (begin_pass) begin
          gather <= 108'd0;
        end else if (insert) begin
          if (issue_lane == 4'd0) begin
            gather <= 108'd0;
            write_word <= {gather, track_phase};
          end else begin
            gather <= {gather[95:0], track_phase};
          end
        end
      end

      // track write in port phase 0
      always @(posedge clk) begin
        if (!rst_n) begin
          write_valid <= 1'b0;
          write_addr <= 8'd0;
        end else begin
          write_valid <= (port_phase == 2'd3) && write_pending;
          if (port_phase == 2'd3)
            write_addr <= ring_addr[8*s +: 8];
        end
      end

      assign idle[s] = state == IDLE;
      assign done[s] = done_q;
      assign req_buf[3*s +: 3] = buf_q;
      assign track_valid[s] = write_valid;
      assign track_addr[8*s +: 8] = write_addr;
      assign track_data[128*s +: 128] = {8'd0, write_word};
    end
  endgenerate

  cr_read_path #(
    .BACKWARD (1),
    .RD_LAT   (RD_LAT)
  ) u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_phase    (port_phase),
    .params0       (params[129:0]),
    .params1       (params[259:130]),
    .start         (path_start),
    .last_word     (last_word),
    .last_lane     (last_lane),
    .length        (lengths),
    .allow         (allow),
    .inject        (inject),
    .req_valid     (req_valid),
    .req_we        (path_we),
    .req_addr      (req_addr),
    .rdata         (rdata),
    .write_pending (2'b00),
    .write_addr    (16'd0),
    .out_valid     (symbol_valid),
    .out_slot      (symbol_slot),
    .out_a16       (symbol_a16),
    .out_points    (symbol_points),
    .out_k         (symbol_k),
    .out_entry     (symbol_entry)
  );

  cr_phase_loop #(
    .BACKWARD  (1),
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

endmodule
