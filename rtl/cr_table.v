module cr_table #(
  parameter TABLE_ENTRIES = 32
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [1:0]  port_phase,

  input             cfg_write,
  input             cfg_read,
  input      [4:0]  cfg_entry,
  input      [4:0]  cfg_addr,
  input      [19:0] cfg_data,
  input             frame_start,
  input      [4:0]  frame_entry,
  input             flag_overflow,
  input             flag_long,
  input             flag_index,
  input             flag_conflict,
  input      [19:0] freq_prev,

  output     [1:0]  snap_modulation,
  output     [9:0]  snap_thresh01,
  output     [9:0]  snap_thresh12,
  output     [7:0]  snap_gain0,
  output     [7:0]  snap_gain1,
  output     [7:0]  snap_gain2,
  output     [11:0] snap_offset0,
  output     [11:0] snap_offset1,
  output     [11:0] snap_offset2,
  output     [7:0]  snap_fgain,
  output reg [4:0]  snap_entry,
  output reg [15:0] snap_inv0,
  output reg [15:0] snap_inv1,
  output reg [15:0] snap_inv2,

  output reg        reply_take,
  output reg [19:0] reply_data,
  output reg [4:0]  reply_entry
);

  localparam [119:0] DEFAULT_QPSK   = {8'd64, 12'd0, 12'd0, 12'd512, 8'd0, 8'd0, 8'd64, 10'd1023, 10'd1023, 10'd0, 10'd0, 10'd300, 2'd0};
  localparam [119:0] DEFAULT_8PSK   = {8'd64, 12'd0, 12'd0, 12'd0, 8'd0, 8'd0, 8'd32, 10'd1023, 10'd1023, 10'd0, 10'd0, 10'd300, 2'd1};
  localparam [119:0] DEFAULT_16APSK = {8'd64, 12'd0, 12'd171, 12'd512, 8'd0, 8'd21, 8'd64, 10'd1023, 10'd198, 10'd0, 10'd300, 10'd95, 2'd2};
  localparam [119:0] DEFAULT_32APSK = {8'd64, 12'd0, 12'd171, 12'd512, 8'd16, 8'd21, 8'd64, 10'd231, 10'd110, 10'd300, 10'd162, 10'd57, 2'd3};

  localparam FREQ_ADDR = 5'd30;
  localparam STATUS_ADDR = 5'd31;

  // status flags and decoded requests
  reg  [4:0] status;
  reg        read_valid;
  reg        read_bad;
  reg  [4:0] read_addr;
  reg  [4:0] read_status;
  reg  [4:0] read_entry;
  reg        snap_load;
  reg        write_load;
  reg  [19:0] write_data;
  reg  [4:0] select;

  wire       entry_ok = {1'b0, cfg_entry} < TABLE_ENTRIES;
  wire       status_write = cfg_write & (cfg_addr == STATUS_ADDR);
  wire       write_bad = cfg_write & ~entry_ok & (cfg_addr != STATUS_ADDR);
  wire       read_bad_now = ~entry_ok & (cfg_addr != STATUS_ADDR);

  // a write reads its entry through the shared select, merges the field and stores the whole entry one
  // edge later, so the entries need no load multiplexer per bit. The beat after a write sees it through
  // the bypass.
  reg         commit_valid;
  reg  [4:0]  commit_entry;
  reg  [119:0] merged;
  reg  [TABLE_ENTRIES-1:0] select_hot;
  reg  [119:0] stored;
  wire [120*TABLE_ENTRIES-1:0] entries;
  wire [119:0] selected = (commit_valid && commit_entry == select) ? merged : stored;
  integer e;
  integer h;

  always @(*) begin
    stored = 120'd0;
    for (e = 0; e < TABLE_ENTRIES; e = e + 1)
      stored = stored | ({120{select_hot[e]}} & entries[120*e +: 120]);
  end

  genvar i;
  generate
    for (i = 0; i < TABLE_ENTRIES; i = i + 1) begin : g_entry
      reg  [119:0] value;
      wire [119:0] load_bits;
      wire         entry_clk;

      if (i % 4 == 0) begin : g_qpsk
        assign load_bits = rst_n ? merged : DEFAULT_QPSK;
      end else if (i % 4 == 1) begin : g_8psk
        assign load_bits = rst_n ? merged : DEFAULT_8PSK;
      end else if (i % 4 == 2) begin : g_16apsk
        assign load_bits = rst_n ? merged : DEFAULT_16APSK;
      end else begin : g_32apsk
        assign load_bits = rst_n ? merged : DEFAULT_32APSK;
      end

      cr_clock_gate u_gate (
        .clk(clk),
        .enable(~rst_n | (commit_valid & (commit_entry == i))),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk)
        value <= load_bits;

      assign entries[120*i +: 120] = value;
    end
  endgenerate

  // field placement of a write
  reg [119:0] write_mask;
  reg [119:0] write_bits;

  always @(*) begin
    write_mask = 120'd0;
    write_bits = 120'd0;
    case (read_addr)
      5'd0: begin
        write_mask[1:0] = 2'b11;
        write_bits[1:0] = write_data[1:0];
      end
      5'd1: begin
        write_mask[11:2] = 10'h3ff;
        write_bits[11:2] = write_data[9:0];
      end
      5'd2: begin
        write_mask[21:12] = 10'h3ff;
        write_bits[21:12] = write_data[9:0];
      end
      5'd3: begin
        write_mask[31:22] = 10'h3ff;
        write_bits[31:22] = write_data[9:0];
      end
      5'd4: begin
        write_mask[41:32] = 10'h3ff;
        write_bits[41:32] = write_data[9:0];
      end
      5'd5: begin
        write_mask[51:42] = 10'h3ff;
        write_bits[51:42] = write_data[9:0];
      end
      5'd6: begin
        write_mask[59:52] = 8'hff;
        write_bits[59:52] = write_data[7:0];
      end
      5'd7: begin
        write_mask[67:60] = 8'hff;
        write_bits[67:60] = write_data[7:0];
      end
      5'd8: begin
        write_mask[75:68] = 8'hff;
        write_bits[75:68] = write_data[7:0];
      end
      5'd9: begin
        write_mask[87:76] = 12'hfff;
        write_bits[87:76] = write_data[11:0];
      end
      5'd10: begin
        write_mask[99:88] = 12'hfff;
        write_bits[99:88] = write_data[11:0];
      end
      5'd11: begin
        write_mask[111:100] = 12'hfff;
        write_bits[111:100] = write_data[11:0];
      end
      5'd12: begin
        write_mask[119:112] = 8'hff;
        write_bits[119:112] = write_data[7:0];
      end
      default: begin
        write_mask = 120'd0;
        write_bits = 120'd0;
      end
    endcase
  end

  wire merged_clk;

  always @(posedge clk)
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_entry <= 5'd0;
    end else begin
      commit_valid <= write_load;
      commit_entry <= select;
    end

  cr_clock_gate u_merged_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gclk(merged_clk)
  );

  always @(posedge merged_clk)
    merged <= (selected & ~write_mask) | (write_bits & write_mask);

  // reply slot scheduling
  reg  [4:0]  first_offset;
  reg  [4:0]  last_due;
  reg  [20:0] due_mask;
  wire [5:0]  chained = {1'b0, last_due} + 6'd3;
  wire [5:0]  offset = (chained > {1'b0, first_offset}) ? chained : {1'b0, first_offset};
  wire        accept = cfg_read & (offset < 6'd21);
  wire        drop = cfg_read & ~accept;

  always @(*)
    case (port_phase)
      2'd0: first_offset = 5'd5;
      2'd1: first_offset = 5'd8;
      2'd2: first_offset = 5'd7;
      default: first_offset = 5'd6;
    endcase

  always @(posedge clk)
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status[0] <= (status[0] & ~(status_write & cfg_data[0])) | flag_overflow;
      status[1] <= (status[1] & ~(status_write & cfg_data[1])) | flag_long;
      status[2] <= (status[2] & ~(status_write & cfg_data[2])) | flag_index | write_bad | (accept & read_bad_now);
      status[3] <= (status[3] & ~(status_write & cfg_data[3])) | flag_conflict;
      status[4] <= (status[4] & ~(status_write & cfg_data[4])) | drop;
    end

  always @(posedge clk)
    if (!rst_n) begin
      last_due <= 5'd0;
      due_mask <= 21'd0;
    end else begin
      if (accept)
        last_due <= offset[4:0];
      else if (last_due != 5'd0)
        last_due <= last_due - 5'd1;
      due_mask <= (due_mask >> 1) | (accept ? (21'd1 << offset) : 21'd0);
    end

  // every request uses the shared select one edge after decode
  always @(posedge clk)
    if (!rst_n) begin
      read_valid <= 1'b0;
      snap_load <= 1'b0;
      write_load <= 1'b0;
    end else begin
      read_valid <= accept;
      snap_load <= frame_start;
      write_load <= cfg_write & entry_ok & (cfg_addr < 5'd13);
    end

  always @(posedge clk) begin
    select <= frame_start ? frame_entry : cfg_entry;
    for (h = 0; h < TABLE_ENTRIES; h = h + 1)
      select_hot[h] <= {27'd0, frame_start ? frame_entry : cfg_entry} == h;
    read_bad <= read_bad_now;
    read_addr <= cfg_addr;
    read_status <= status;
    read_entry <= cfg_entry;
    write_data <= cfg_data;
  end

  // frequency register, saturated to 12 bits
  wire        freq_fits = freq_prev[19:11] == {9{freq_prev[19]}};
  wire [11:0] freq_read = freq_fits ? freq_prev[11:0] : {freq_prev[19], {11{~freq_prev[19]}}};

  reg  [19:0]  read_value;

  // FREQ is decoded ahead of read_bad because it answers at every entry index
  always @(*) begin
    read_value = 20'd0;
    if (read_addr == STATUS_ADDR)
      read_value = {15'd0, read_status};
    else if (read_addr == FREQ_ADDR)
      read_value = {8'd0, freq_read};
    else if (!read_bad)
      case (read_addr)
        5'd0: read_value = {18'd0, selected[1:0]};
        5'd1: read_value = {10'd0, selected[11:2]};
        5'd2: read_value = {10'd0, selected[21:12]};
        5'd3: read_value = {10'd0, selected[31:22]};
        5'd4: read_value = {10'd0, selected[41:32]};
        5'd5: read_value = {10'd0, selected[51:42]};
        5'd6: read_value = {12'd0, selected[59:52]};
        5'd7: read_value = {12'd0, selected[67:60]};
        5'd8: read_value = {12'd0, selected[75:68]};
        5'd9: read_value = {8'd0, selected[87:76]};
        5'd10: read_value = {8'd0, selected[99:88]};
        5'd11: read_value = {8'd0, selected[111:100]};
        5'd12: read_value = {12'd0, selected[119:112]};
        default: read_value = 20'd0;
      endcase
  end

  // the queue is five deep because a reply is queued one edge after its read is accepted, when up to
  // four earlier replies can still wait for their slots
  reg [19:0] queue_data [0:4];
  reg [4:0]  queue_entry [0:4];
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;
  wire       fire = due_mask[2];

  always @(posedge clk)
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      reply_take <= 1'b0;
    end else begin
      if (read_valid)
        write_ptr <= (write_ptr == 3'd4) ? 3'd0 : write_ptr + 3'd1;
      if (fire)
        read_ptr <= (read_ptr == 3'd4) ? 3'd0 : read_ptr + 3'd1;
      reply_take <= fire;
    end

  always @(posedge clk)
    if (read_valid) begin
      queue_data[write_ptr] <= read_value;
      queue_entry[write_ptr] <= read_entry;
    end

  always @(posedge clk)
    if (fire) begin
      reply_data <= queue_data[read_ptr];
      reply_entry <= queue_entry[read_ptr];
    end

  // frame snapshot
  reg  [119:0] snap;
  wire         snap_clk;

  cr_clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_load),
    .scan_en(scan_en),
    .gclk(snap_clk)
  );

  always @(posedge snap_clk)
    snap <= selected;

  always @(posedge clk)
    if (snap_load)
      snap_entry <= select;

  assign snap_modulation = snap[1:0];
  assign snap_thresh01 = snap[41:32];
  assign snap_thresh12 = snap[51:42];
  assign snap_gain0 = snap[59:52];
  assign snap_gain1 = snap[67:60];
  assign snap_gain2 = snap[75:68];
  assign snap_offset0 = snap[87:76];
  assign snap_offset1 = snap[99:88];
  assign snap_offset2 = snap[111:100];
  assign snap_fgain = snap[119:112];

  // inverse radii, with a radius below 5 saturating without a division
  reg        inv_go;
  reg        inv_wait;
  reg [1:0]  inv_pos;
  reg [9:0]  radius;
  wire       div_done;
  wire [15:0] div_quotient;
  wire       radius_small = radius < 10'd5;
  wire       inv_start = inv_go & ~radius_small;
  wire       inv_store = (inv_go & radius_small) | (inv_wait & div_done);
  wire [15:0] inv_value = (inv_go & radius_small) ? 16'hffff : div_quotient;

  always @(*)
    case (inv_pos)
      2'd0: radius = snap[11:2];
      2'd1: radius = snap[21:12];
      default: radius = snap[31:22];
    endcase

  cr_seq_divider #(
    .NUM_BITS(20),
    .DEN_BITS(11),
    .QUO_BITS(16)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(inv_start),
    .numerator({10'd512, radius}),
    .denominator({radius, 1'b0}),
    .done(div_done),
    .quotient(div_quotient)
  );

  always @(posedge clk)
    if (!rst_n) begin
      inv_go <= 1'b0;
      inv_wait <= 1'b0;
      inv_pos <= 2'd0;
    end else if (snap_load) begin
      inv_go <= 1'b1;
      inv_wait <= 1'b0;
      inv_pos <= 2'd0;
    end else begin
      if (inv_start) begin
        inv_go <= 1'b0;
        inv_wait <= 1'b1;
      end
      if (inv_store) begin
        inv_wait <= 1'b0;
        inv_go <= inv_pos != 2'd2;
        inv_pos <= inv_pos + 2'd1;
      end
    end

  always @(posedge clk)
    if (inv_store)
      case (inv_pos)
        2'd0: snap_inv0 <= inv_value;
        2'd1: snap_inv1 <= inv_value;
        default: snap_inv2 <= inv_value;
      endcase

endmodule
