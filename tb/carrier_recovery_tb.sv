`timescale 1ns/1ps

module carrier_recovery_tb;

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

  // run settings
  real period_ns = 0.909;
  string test_name = "";
  integer cycle = 0;
  integer line_count = 0;
  integer tail_cycles = -1;
  integer watchdog_cycles = 0;
  integer lossy = 0;
  integer measure_from = -1;
  integer measure_to = -1;

  // input lines as {rst_n, tvalid, tuser, tdata}
  int stimulus[$];

  // expected symbols and reset markers
  logic [30:0] symbol_word[$];
  int symbol_frame[$];
  int symbol_segment[$];
  int symbol_line[$];
  int symbol_marker[$];
  int required_frame[$];
  integer symbol_count = 0;

  // segment index by position
  int segment_first[$];
  int opens_segment[];
  int next_segment[];
  int next_marker[];
  int required_before[];

  // expected replies
  logic [19:0] reply_data[$];
  logic [10:0] reply_user[$];
  logic [19:0] reply_mask[$];
  int reply_line[$];
  integer reply_count = 0;
  integer reply_position = 0;

  // strict matching
  integer symbol_position = 0;
  integer symbols_seen = 0;

  // lossy matching
  // every position that agrees with the beats seen so far is kept, because two segments can open
  // with the same beat
  int candidate_position[$];
  int candidate_missed[$];
  int next_position[$];
  int next_missed[$];

  // throughput window
  integer measure_start = -1;
  integer measure_stop = -1;
  integer measure_start_cycle = -1;
  integer measure_stop_cycle = -1;
  integer measure_symbols = 0;

  // cycle state
  // history holds rst_n as sampled at the last four edges, the newest in bit 0
  integer running = 0;
  integer history = 15;
  integer armed = 0;
  integer quiet = 0;

  // clock
  integer period_ps = 909;
  integer high_ps = 454;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk_core = 1'b1;
      #(high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("seen %0d symbol beats and %0d of %0d replies", symbols_seen, reply_position, reply_count);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic string symbol_text(input integer position);
    logic [30:0] word;
    if (position >= symbol_count)
      return "none (every expected symbol already seen)";
    if (symbol_marker[position] != 0)
      return $sformatf("line %0d: RESET", symbol_line[position]);
    word = symbol_word[position];
    return $sformatf("line %0d: S %05h %03h %0d %0d", symbol_line[position], word[19:0], word[30:20],
                     symbol_frame[position], symbol_segment[position]);
  endfunction

  function automatic string reply_text(input integer position);
    if (position >= reply_count)
      return "none (every expected reply already seen)";
    return $sformatf("line %0d: R %05h %03h %05h", reply_line[position], reply_data[position],
                     reply_user[position], reply_mask[position]);
  endfunction

  function automatic string beat_text(input logic [19:0] data, input logic [10:0] user);
    return $sformatf("tdata %05h tuser %03h", data, user);
  endfunction

  // line fields
  // lines are split by hand because $sscanf takes longer than a simulated cycle; a field that is not
  // a number reads as -1
  integer field_count = 0;
  integer field_hex [0:5];
  integer field_decimal [0:5];
  integer keyword_start = 0;
  integer keyword_length = 0;

  task automatic split_fields(input string text);
    integer index;
    integer in_field;
    integer digit;
    integer last;
    byte character;
    field_count = 0;
    in_field = 0;
    last = 0;
    for (index = 0; index < text.len(); index = index + 1) begin
      character = text[index];
      if (character >= 0 && character <= " ") begin
        in_field = 0;
      end else begin
        if (in_field == 0) begin
          if (field_count == 0 && character == "#")
            return;
          if (field_count == 6) begin
            field_count = 7;
            return;
          end
          last = field_count;
          field_count = field_count + 1;
          field_hex[last] = 0;
          field_decimal[last] = 0;
          in_field = 1;
          if (last == 0)
            keyword_start = index;
        end
        if (last == 0)
          keyword_length = index - keyword_start + 1;
        if (character >= "0" && character <= "9")
          digit = character - "0";
        else if (character >= "a" && character <= "f")
          digit = character - "a" + 10;
        else if (character >= "A" && character <= "F")
          digit = character - "A" + 10;
        else
          digit = -1;
        if (digit < 0 || field_hex[last] < 0 || field_hex[last] >= 32'h0800_0000)
          field_hex[last] = -1;
        else
          field_hex[last] = field_hex[last] * 16 + digit;
        if (digit < 0 || digit > 9 || field_decimal[last] < 0 || field_decimal[last] >= 100_000_000)
          field_decimal[last] = -1;
        else
          field_decimal[last] = field_decimal[last] * 10 + digit;
      end
    end
  endtask

  // input file
  task automatic read_stimulus(input string path);
    integer file;
    integer number;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    number = 0;
    while ($fgets(text, file)) begin
      number = number + 1;
      split_fields(text);
      if (field_count == 0)
        continue;
      if (field_count != 4 || field_hex[0] < 0 || field_hex[0] > 1 || field_hex[1] < 0 || field_hex[1] > 1
          || field_hex[2] < 0 || field_hex[2] > 32'hfffff || field_hex[3] < 0 || field_hex[3] > 32'h1ff)
        fail($sformatf("%s line %0d does not parse: %s", path, number, text));
      stimulus.push_back((field_hex[0] << 30) | (field_hex[1] << 29) | (field_hex[3] << 20) | field_hex[2]);
    end
    $fclose(file);
    line_count = stimulus.size();
  endtask

  // expected file
  task automatic read_expected(input string path);
    integer file;
    integer count;
    integer number;
    integer value;
    string text;
    string keyword;
    string word;
    string mode;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    number = 0;
    mode = "";
    while ($fgets(text, file)) begin
      number = number + 1;
      split_fields(text);
      if (field_count == 0)
        continue;
      keyword = text.substr(keyword_start, keyword_start + keyword_length - 1);
      count = 0;
      if (keyword == "S") begin
        if (field_count == 5 && field_hex[1] >= 0 && field_hex[1] <= 32'hfffff && field_hex[2] >= 0
            && field_hex[2] <= 32'h7ff && field_decimal[3] >= 0 && field_decimal[4] >= 0) begin
          value = (field_hex[2] << 20) | field_hex[1];
          symbol_word.push_back(value[30:0]);
          symbol_frame.push_back(field_decimal[3]);
          symbol_segment.push_back(field_decimal[4]);
          symbol_line.push_back(number);
          symbol_marker.push_back(0);
          count = 1;
        end
      end else if (keyword == "R") begin
        if (field_count == 4 && field_hex[1] >= 0 && field_hex[1] <= 32'hfffff && field_hex[2] >= 0
            && field_hex[2] <= 32'h7ff && field_hex[3] >= 0 && field_hex[3] <= 32'hfffff) begin
          value = field_hex[1];
          reply_data.push_back(value[19:0]);
          value = field_hex[2];
          reply_user.push_back(value[10:0]);
          value = field_hex[3];
          reply_mask.push_back(value[19:0]);
          reply_line.push_back(number);
          count = 1;
        end
      end else if (keyword == "RESET") begin
        if (field_count == 1) begin
          symbol_word.push_back(31'd0);
          symbol_frame.push_back(-1);
          symbol_segment.push_back(-1);
          symbol_line.push_back(number);
          symbol_marker.push_back(1);
          count = 1;
        end
      end else if (keyword == "MODE") begin
        count = $sscanf(text, "%s %s", word, mode);
        count = field_count == 2 && (mode == "strict" || mode == "lossy");
      end else if (keyword == "TAIL") begin
        tail_cycles = field_decimal[1];
        count = field_count == 2 && tail_cycles >= 0;
      end else if (keyword == "MEASURE") begin
        measure_from = field_decimal[1];
        measure_to = field_decimal[2];
        count = field_count == 3 && measure_from >= 0 && measure_to >= 0;
      end else if (keyword == "REQUIRE") begin
        required_frame.push_back(field_decimal[1]);
        count = field_count == 2 && field_decimal[1] >= 0;
      end else begin
        fail($sformatf("%s line %0d has an unknown keyword: %s", path, number, text));
      end
      if (count == 0)
        fail($sformatf("%s line %0d does not parse: %s", path, number, text));
    end
    $fclose(file);
    if (mode == "lossy")
      lossy = 1;
    else if (mode != "strict")
      fail($sformatf("%s has no MODE line", path));
    if (tail_cycles < 0)
      fail($sformatf("%s has no TAIL line", path));
    symbol_count = symbol_word.size();
    reply_count = reply_data.size();
  endtask

  // boundaries, markers and required frames
  task automatic index_symbols();
    integer position;
    integer index;
    integer required;
    integer marker;
    opens_segment = new[symbol_count + 1];
    next_segment = new[symbol_count + 1];
    next_marker = new[symbol_count + 1];
    required_before = new[symbol_count + 1];
    required = 0;
    for (position = 0; position < symbol_count; position = position + 1) begin
      required_before[position] = required;
      opens_segment[position] = 0;
      if (symbol_marker[position] != 0) begin
        if (lossy == 0)
          fail($sformatf("RESET on line %0d of a strict file", symbol_line[position]));
      end else begin
        if (position == 0 || symbol_marker[position - 1] != 0 || symbol_frame[position - 1] != symbol_frame[position]
            || symbol_segment[position - 1] != symbol_segment[position]) begin
          opens_segment[position] = 1;
          segment_first.push_back(position);
        end
        for (index = 0; index < required_frame.size(); index = index + 1)
          if (required_frame[index] == symbol_frame[position])
            required = required + 1;
      end
    end
    required_before[symbol_count] = required;
    opens_segment[symbol_count] = 0;
    index = segment_first.size();
    marker = symbol_count;
    next_segment[symbol_count] = index;
    next_marker[symbol_count] = marker;
    for (position = symbol_count - 1; position >= 0; position = position - 1) begin
      if (opens_segment[position] != 0)
        index = index - 1;
      if (symbol_marker[position] != 0)
        marker = position;
      next_segment[position] = index;
      next_marker[position] = marker;
    end
    for (index = 0; index < required_frame.size(); index = index + 1) begin
      for (position = 0; position < symbol_count; position = position + 1)
        if (symbol_marker[position] == 0 && symbol_frame[position] == required_frame[index])
          break;
      if (position == symbol_count)
        fail($sformatf("REQUIRE %0d names a frame with no expected symbol", required_frame[index]));
    end
    for (position = 0; position < symbol_count; position = position + 1) begin
      if (symbol_marker[position] == 0 && symbol_frame[position] == measure_from && measure_start < 0)
        measure_start = position;
      if (symbol_marker[position] == 0 && symbol_frame[position] == measure_to && measure_stop < 0)
        measure_stop = position;
    end
    if (measure_from >= 0 && (measure_start < 0 || measure_stop < measure_start))
      fail($sformatf("MEASURE %0d %0d does not name two frames in output order", measure_from, measure_to));
  endtask

  function automatic integer at_boundary(input integer position);
    return position >= symbol_count || symbol_marker[position] != 0 || opens_segment[position] != 0;
  endfunction

  // first required symbol skipped
  function automatic integer missed_symbol(input integer start, input integer stop);
    integer position;
    if (required_before[stop] == required_before[start])
      return -1;
    for (position = start; position < stop; position = position + 1)
      if (required_before[position + 1] != required_before[position])
        return position;
    return -1;
  endfunction

  task automatic add_candidate(input integer position, input integer missed);
    integer index;
    for (index = 0; index < next_position.size(); index = index + 1)
      if (next_position[index] == position) begin
        if (missed < 0)
          next_missed[index] = -1;
        return;
      end
    next_position.push_back(position);
    next_missed.push_back(missed);
  endtask

  task automatic take_candidates();
    candidate_position = next_position;
    candidate_missed = next_missed;
    next_position.delete();
    next_missed.delete();
  endtask

  // lossy step
  task automatic lossy_symbol(input logic [30:0] observed, output integer matched);
    integer index;
    integer position;
    integer segment;
    integer first;
    integer missed;
    matched = -1;
    for (index = 0; index < candidate_position.size(); index = index + 1) begin
      position = candidate_position[index];
      if (at_boundary(position) == 0) begin
        if (observed === symbol_word[position]) begin
          add_candidate(position + 1, candidate_missed[index]);
          if (matched < 0)
            matched = position;
        end
      end else begin
        for (segment = next_segment[position]; segment < segment_first.size(); segment = segment + 1) begin
          first = segment_first[segment];
          if (first > next_marker[position])
            break;
          if (observed === symbol_word[first]) begin
            missed = candidate_missed[index];
            if (missed < 0)
              missed = missed_symbol(position, first);
            add_candidate(first + 1, missed);
            if (matched < 0)
              matched = first;
          end
        end
      end
    end
    if (matched >= 0)
      take_candidates();
    else begin
      next_position.delete();
      next_missed.delete();
    end
  endtask

  // lossy reset
  task automatic lossy_reset();
    integer index;
    integer position;
    integer missed;
    for (index = 0; index < candidate_position.size(); index = index + 1) begin
      position = candidate_position[index];
      if (next_marker[position] >= symbol_count)
        fail($sformatf("reset with no RESET marker left after %s", symbol_text(position)));
      missed = candidate_missed[index];
      if (missed < 0)
        missed = missed_symbol(position, next_marker[position]);
      add_candidate(next_marker[position] + 1, missed);
    end
    take_candidates();
  endtask

  task automatic lossy_end();
    integer index;
    integer position;
    integer missed;
    integer cut;
    cut = -1;
    missed = -1;
    for (index = 0; index < candidate_position.size(); index = index + 1) begin
      position = candidate_position[index];
      if (at_boundary(position) == 0) begin
        if (cut < 0)
          cut = position;
      end else if (candidate_missed[index] >= 0 || missed_symbol(position, symbol_count) >= 0) begin
        if (missed < 0)
          missed = candidate_missed[index] >= 0 ? candidate_missed[index] : missed_symbol(position, symbol_count);
      end else
        return;
    end
    if (cut >= 0)
      fail($sformatf("end of run inside a segment, expected %s", symbol_text(cut)));
    fail($sformatf("end of run, required frame %0d incomplete, expected %s", symbol_frame[missed], symbol_text(missed)));
  endtask

  task automatic count_measure(input integer matched);
    if (matched == measure_start && measure_start_cycle < 0) begin
      measure_start_cycle = cycle;
      measure_symbols = 0;
    end
    if (matched == measure_stop && measure_stop_cycle < 0 && measure_start_cycle >= 0)
      measure_stop_cycle = cycle;
    if (measure_start_cycle >= 0 && measure_stop_cycle < 0)
      measure_symbols = measure_symbols + 1;
  endtask

  // one output beat
  task automatic check_beat();
    logic [30:0] observed;
    integer matched;
    observed = {m_axis_tuser, m_axis_tdata};
    if (m_axis_tuser[4] !== 1'b1)
      symbols_seen = symbols_seen + 1;
    if (m_axis_tuser[4] === 1'b1) begin
      if (reply_position >= reply_count || m_axis_tuser !== reply_user[reply_position]
          || (m_axis_tdata & reply_mask[reply_position]) !== (reply_data[reply_position] & reply_mask[reply_position]))
        fail($sformatf("reply %s, expected %s", beat_text(m_axis_tdata, m_axis_tuser), reply_text(reply_position)));
      reply_position = reply_position + 1;
    end else if (lossy == 0) begin
      if (symbol_position >= symbol_count || observed !== symbol_word[symbol_position])
        fail($sformatf("symbol %s, expected %s", beat_text(m_axis_tdata, m_axis_tuser), symbol_text(symbol_position)));
      count_measure(symbol_position);
      symbol_position = symbol_position + 1;
    end else begin
      lossy_symbol(observed, matched);
      if (matched < 0)
        fail($sformatf("symbol %s, expected %s", beat_text(m_axis_tdata, m_axis_tuser), symbol_text(candidate_position[0])));
      count_measure(matched);
    end
  endtask

  // end of run
  task automatic finish_run();
    real throughput;
    if (lossy == 0 && symbol_position < symbol_count)
      fail($sformatf("end of run, %0d symbols missing, expected %s", symbol_count - symbol_position,
                     symbol_text(symbol_position)));
    if (lossy != 0)
      lossy_end();
    if (reply_position < reply_count)
      fail($sformatf("end of run, %0d replies missing, expected %s", reply_count - reply_position,
                     reply_text(reply_position)));
    if (measure_from >= 0) begin
      if (measure_stop_cycle <= measure_start_cycle)
        fail($sformatf("MEASURE %0d %0d window not seen", measure_from, measure_to));
      throughput = 1100.0 * measure_symbols / (measure_stop_cycle - measure_start_cycle);
      $display("measured %0d symbols in %0d cycles", measure_symbols, measure_stop_cycle - measure_start_cycle);
      $display("FIGURE throughput_msps %0.1f", throughput);
    end
    $display("FIGURE cycles %0d", cycle + 1);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic drive_line(input integer number);
    integer word;
    if (number < line_count) begin
      word = stimulus[number];
      rst_n = word[30];
      s_axis_tvalid = word[29];
      s_axis_tuser = word[28:20];
      s_axis_tdata = word[19:0];
    end else begin
      rst_n = 1'b1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 9'd0;
      s_axis_tdata = 20'd0;
    end
  endtask

  // files
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    read_stimulus({"tests/cases/", test_name, ".in"});
    read_expected({"tests/cases/", test_name, ".exp"});
    index_symbols();
    if (line_count == 0)
      fail("no input lines");
    candidate_position.push_back(0);
    candidate_missed.push_back(-1);
    watchdog_cycles = line_count + tail_cycles + 1000;
    drive_line(0);
    running = 1;
  end

  // sample outputs, drive the next line
  always @(negedge clk_core)
    if (running != 0) begin
      history = ((history << 1) | rst_n) & 4'b1111;

      // reset acts two edges after rst_n
      if (history[2] == 1'b0) begin
        if (armed != 0 && history[3] == 1'b1 && lossy != 0)
          lossy_reset();
        armed = 1;
      end

      if (armed != 0) begin
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
        if (m_axis_tvalid === 1'b0 && (m_axis_tdata !== 20'd0 || m_axis_tuser !== 11'd0))
          fail($sformatf("idle output not zero: %s", beat_text(m_axis_tdata, m_axis_tuser)));
        if (m_axis_tvalid === 1'b1) begin
          if (history[2] == 1'b0)
            fail($sformatf("beat %s while in reset", beat_text(m_axis_tdata, m_axis_tuser)));
          check_beat();
        end
      end

      if (m_axis_tvalid === 1'b1 || cycle < line_count)
        quiet = 0;
      else
        quiet = quiet + 1;
      if (cycle >= line_count + tail_cycles - 1)
        finish_run();
      if (lossy == 0 && quiet >= 100 && symbol_position == symbol_count && reply_position == reply_count)
        finish_run();
      if (cycle >= watchdog_cycles)
        fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

      drive_line(cycle + 1);
      cycle = cycle + 1;
    end

endmodule
