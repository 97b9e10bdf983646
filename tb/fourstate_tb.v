`timescale 1ns/1ps

module fourstate_tb;

  reg clk_core = 1'b0;
  reg rst_n = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [19:0] s_axis_tdata = 20'd0;
  reg [8:0] s_axis_tuser = 9'd0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire m_axis_tvalid;
  wire [19:0] m_axis_tdata;
  wire [10:0] m_axis_tuser;
  wire [7:0] scan_out;

  carrier_recovery dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4545 clk_core = ~clk_core;

  // run settings
  reg [1023:0] vectors;
  integer reset_cycles = 8;
  integer idle_cycles = 400;
  integer beat_lines = 6000;
  integer tail_cycles = 400;

  // the internal reset follows rst_n by two edges, so the outputs are known from the third edge in reset
  localparam RESET_LATENCY = 2;

  integer edge_count = 0;
  integer first_reset_edge = -1;
  integer checked = 0;
  integer unknown = 0;
  integer beats_out = 0;
  integer beats_in = 0;

  always @(posedge clk_core) begin
    if (first_reset_edge < 0 && rst_n === 1'b0)
      first_reset_edge = edge_count;
    edge_count = edge_count + 1;
  end

  // output check, half a cycle after each edge
  always @(negedge clk_core) begin
    if (first_reset_edge >= 0 && edge_count > first_reset_edge + RESET_LATENCY) begin
      checked = checked + 1;
      if (^{m_axis_tvalid, m_axis_tuser, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("edge %0d: unknown control output: m_axis_tvalid %b m_axis_tuser %b scan_out %b",
                   edge_count - 1, m_axis_tvalid, m_axis_tuser, scan_out);
      end
      if (m_axis_tvalid === 1'b1)
        beats_out = beats_out + 1;
    end
  end

  // stimulus
  integer file;
  integer status;
  integer line_rst;
  integer line_valid;
  integer line_data;
  integer line_user;
  integer k;
  reg [8*256-1:0] text;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("no +vectors= file given");
      $display("FOURSTATE ERROR");
      $finish;
    end
    if ($value$plusargs("beats=%d", beat_lines))
      ;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("cannot open %0s", vectors);
      $display("FOURSTATE ERROR");
      $finish;
    end

    // reset with every input known
    repeat (reset_cycles)
      @(negedge clk_core);
    rst_n = 1'b1;

    // idle
    repeat (idle_cycles)
      @(negedge clk_core);

    // beats from the vector file, its reset lines included
    k = 0;
    while (k < beat_lines && !$feof(file)) begin
      status = $fgets(text, file);
      status = $sscanf(text, "%d %d %h %h", line_rst, line_valid, line_data, line_user);
      if (status == 4) begin
        rst_n = line_rst[0];
        s_axis_tvalid = line_valid[0];
        s_axis_tdata = line_data[19:0];
        s_axis_tuser = line_user[8:0];
        if (line_rst[0] && line_valid[0])
          beats_in = beats_in + 1;
        k = k + 1;
        @(negedge clk_core);
      end
    end
    $fclose(file);
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 20'd0;
    s_axis_tuser = 9'd0;

    repeat (tail_cycles)
      @(negedge clk_core);

    $display("fourstate: %0d input beats, %0d output beats, %0d cycles checked from edge %0d, %0d with an unknown control output",
             beats_in, beats_out, checked, first_reset_edge + RESET_LATENCY + 1, unknown);
    if (k == 0 || checked == 0)
      $display("FOURSTATE ERROR");
    else if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
