`timescale 1ns/1ps

module freq_saturation_tb;

  localparam FREQ_ADDR = 5'd30;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_read = 1'b0;
  reg  [4:0]  cfg_entry = 5'd0;
  reg  [19:0] freq_prev = 20'd0;

  wire        reply_take;
  wire [19:0] reply_data;
  wire [4:0]  reply_entry;

  cr_table #(
    .TABLE_ENTRIES(16)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_phase(2'd0),
    .cfg_write(1'b0),
    .cfg_read(cfg_read),
    .cfg_entry(cfg_entry),
    .cfg_addr(FREQ_ADDR),
    .cfg_data(20'd0),
    .frame_start(1'b0),
    .frame_entry(5'd0),
    .flag_overflow(1'b0),
    .flag_long(1'b0),
    .flag_index(1'b0),
    .flag_conflict(1'b0),
    .freq_prev(freq_prev),
    .snap_modulation(),
    .snap_thresh01(),
    .snap_thresh12(),
    .snap_gain0(),
    .snap_gain1(),
    .snap_gain2(),
    .snap_offset0(),
    .snap_offset1(),
    .snap_offset2(),
    .snap_fgain(),
    .snap_entry(),
    .snap_inv0(),
    .snap_inv1(),
    .snap_inv2(),
    .reply_take(reply_take),
    .reply_data(reply_data),
    .reply_entry(reply_entry)
  );

  always #0.5 clk = ~clk;

  // expected reply, independent of the rtl
  function automatic [19:0] saturated(input [19:0] value);
    integer signed_value;
    begin
      signed_value = $signed(value);
      if (signed_value > 2047)
        saturated = 20'h007FF;
      else if (signed_value < -2048)
        saturated = 20'h00800;
      else
        saturated = {8'd0, value[11:0]};
    end
  endfunction

  integer reads = 0;
  integer errors = 0;
  integer saturated_high = 0;
  integer saturated_low = 0;
  integer waited;
  integer k;
  integer seed = 20261222;

  task automatic read_freq(input [19:0] value, input [4:0] entry);
    begin
      @(negedge clk);
      freq_prev = value;
      cfg_entry = entry;
      cfg_read = 1'b1;
      @(negedge clk);
      cfg_read = 1'b0;
      waited = 0;
      while (!reply_take && waited < 40) begin
        @(negedge clk);
        waited = waited + 1;
      end
      reads = reads + 1;
      if (!reply_take) begin
        errors = errors + 1;
        $display("ERROR: no reply to the read of FREQ with %05h at entry %0d", value, entry);
      end else if (reply_data !== saturated(value) || reply_entry !== entry) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR: FREQ with %05h (%0d) at entry %0d read %05h at entry %0d, expected %05h",
                   value, $signed(value), entry, reply_data, reply_entry, saturated(value));
      end
      if ($signed(value) > 2047)
        saturated_high = saturated_high + 1;
      if ($signed(value) < -2048)
        saturated_low = saturated_low + 1;
      // the value is held until the reply has left, then the next read starts on an idle queue
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // the edges of the 12-bit range, the contract's bound of about 105, and the 20-bit extremes
    read_freq(20'd0, 5'd0);
    read_freq(20'd1, 5'd1);
    read_freq(-20'sd1, 5'd2);
    read_freq(20'd105, 5'd3);
    read_freq(-20'sd105, 5'd4);
    read_freq(20'd2046, 5'd5);
    read_freq(20'd2047, 5'd6);
    read_freq(20'd2048, 5'd7);
    read_freq(20'd2049, 5'd8);
    read_freq(-20'sd2047, 5'd9);
    read_freq(-20'sd2048, 5'd10);
    read_freq(-20'sd2049, 5'd11);
    read_freq(-20'sd2050, 5'd12);
    read_freq(20'd4095, 5'd13);
    read_freq(20'd4096, 5'd14);
    read_freq(-20'sd4096, 5'd15);
    read_freq(20'h7FFFF, 5'd16);
    read_freq(20'h80000, 5'd17);
    read_freq(20'h40000, 5'd18);
    read_freq(20'hC0000, 5'd19);

    // each single bit, and its two's complement, at every entry index in turn
    for (k = 0; k < 20; k = k + 1) begin
      read_freq(20'd1 << k, k[4:0] + 5'd12);
      read_freq(-(20'd1 << k), k[4:0]);
    end

    // random values over the whole 20-bit range, and random values near the 12-bit edges
    for (k = 0; k < 2000; k = k + 1) begin
      read_freq($random(seed), $random(seed));
      read_freq(20'd2047 + ($random(seed) % 64), $random(seed));
      read_freq(-20'sd2048 + ($random(seed) % 64), $random(seed));
    end

    $display("freq saturation: %0d reads, %0d above 2047, %0d below -2048, %0d errors",
             reads, saturated_high, saturated_low, errors);
    if (errors == 0 && saturated_high > 0 && saturated_low > 0)
      $display("FREQ SATURATION PASS");
    else
      $display("FREQ SATURATION FAIL");
    $finish;
  end

endmodule
