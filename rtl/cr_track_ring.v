module cr_track_ring (
  input            clk,
  input            rst_n,

  // writer: the backward slot of this ring
  input            write_start,
  input      [7:0] write_words,
  input            write_advance,
  output reg [7:0] write_addr,
  output reg [8:0] write_limit,
  output reg       write_free,

  // readers: the forward slots
  input      [1:0] read_start,
  input      [1:0] read_advance,
  output     [7:0] read_addr,
  output           read_down
);

  // two track records, the newest and the one before it; a new track starts
  // one word before the newest and runs the other way, so it follows the reader
  // of the newest track round the ring
  reg       newest;
  reg [7:0] base0;
  reg [7:0] base1;
  reg       up0;
  reg       up1;
  reg [7:0] words0;
  reg [7:0] words1;
  reg [7:0] read0;
  reg [7:0] read1;
  reg       next_read;
  reg [1:0] reader_record;

  wire [7:0] newest_base = newest ? base1 : base0;
  wire       newest_up = newest ? up1 : up0;
  wire [7:0] start_base = newest_up ? newest_base - 8'd1 : newest_base + 8'd1;

  // the oldest track not yet handed to a reader starts at its last written word
  wire [7:0] pending_base = next_read ? base1 : base0;
  wire       pending_up = next_read ? up1 : up0;
  wire [7:0] pending_span = (next_read ? words1 : words0) - 8'd1;

  assign read_addr = pending_up ? pending_base + pending_span : pending_base - pending_span;
  assign read_down = pending_up;

  wire       advance_record = read_advance[1] ? reader_record[1] : reader_record[0];
  wire       advance = |read_advance;

  always @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b0;
      base0 <= 8'd1;
      base1 <= 8'd0;
      up0 <= 1'b1;
      up1 <= 1'b0;
      words0 <= 8'd0;
      words1 <= 8'd0;
      read0 <= 8'd0;
      read1 <= 8'd0;
      write_addr <= 8'd0;
    end else begin
      if (write_start) begin
        newest <= ~newest;
        write_addr <= start_base;
      end else if (write_advance) begin
        write_addr <= newest_up ? write_addr + 8'd1 : write_addr - 8'd1;
      end
      if (write_start && newest) begin
        base0 <= start_base;
        up0 <= ~newest_up;
        words0 <= write_words;
        read0 <= 8'd0;
      end else if (advance && !advance_record) begin
        read0 <= read0 + 8'd1;
      end
      if (write_start && !newest) begin
        base1 <= start_base;
        up1 <= ~newest_up;
        words1 <= write_words;
        read1 <= 8'd0;
      end else if (advance && advance_record) begin
        read1 <= read1 + 8'd1;
      end
    end
  end

  // readers take the tracks in the order they were written
  always @(posedge clk) begin
    if (!rst_n) begin
      next_read <= 1'b1;
      reader_record <= 2'b00;
    end else begin
      if (|read_start)
        next_read <= ~next_read;
      if (read_start[0])
        reader_record[0] <= next_read;
      if (read_start[1])
        reader_record[1] <= next_read;
    end
  end

  // word n of the writer may go only where the track before it has been read
  wire [7:0] older_words = newest ? words0 : words1;
  wire [7:0] older_read = newest ? read0 : read1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_limit <= 9'd256;
      write_free <= 1'b1;
    end else begin
      write_limit <= 9'd256 - {1'b0, older_words} + {1'b0, older_read};
      write_free <= older_read == older_words;
    end
  end

endmodule
