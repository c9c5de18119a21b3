// Top-level testbench of fsync. The control stream is compared per transfer, not per clock.
`timescale 1ns/1ps

module fsync_tb;

  // Control clock edges sit 0.2 ns or more away from the core edges, so the
  // crossing is exercised without coincident edges.
  localparam real CTRL_PERIOD = 2.5;
  localparam real CTRL_FIRST_EDGE = 1.3;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_REPLIES = 2048;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_CLOCKS = 4500000;
  localparam int MAX_CASES = 8;
  localparam int LATENCY = 2064;
  localparam int HISTORY = 4096;

  // A core reset edge reaches the control side through the reset synchronizer,
  // the reset copy and the core-active synchronizer, so replies this close to
  // one may carry status 4. The case files hold the exact bounds.
  localparam real RESET_MARGIN = 20.0;

  real period_ns = 1.0;
  string test_list = "";
  string test_name = "";
  string case_dir;
  string case_names [MAX_CASES];
  int case_count = 0;
  int max_errors = 1;
  int errors = 0;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [11:0] in_i0 = '0;
  logic [11:0] in_q0 = '0;
  logic [11:0] in_i1 = '0;
  logic [11:0] in_q1 = '0;
  wire out_valid;
  wire [11:0] out_i0;
  wire [11:0] out_q0;
  wire [11:0] out_i1;
  wire [11:0] out_q1;
  wire [1:0] out_frame;
  wire [1:0] out_pilot;
  wire [5:0] out_modcod;
  wire [1:0] out_type;
  logic ctrl_clk = 1'b0;
  logic ctrl_rst_n = 1'b1;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [31:0] cmd_data = '0;
  logic cmd_last = 1'b0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [31:0] rsp_data;
  wire rsp_last;
  // scan_out is not compared, since it carries chain data once the chains are stitched.
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  fsync dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i0(in_i0),
    .in_q0(in_q0),
    .in_i1(in_i1),
    .in_q1(in_q1),
    .out_valid(out_valid),
    .out_i0(out_i0),
    .out_q0(out_q0),
    .out_i1(out_i1),
    .out_q1(out_q1),
    .out_frame(out_frame),
    .out_pilot(out_pilot),
    .out_modcod(out_modcod),
    .out_type(out_type),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control script
  int command_count = 0;
  int command_cycle [MAX_COMMANDS];
  logic [31:0] command_data [MAX_COMMANDS];
  logic command_last [MAX_COMMANDS];

  int event_count = 0;
  int event_cycle [MAX_EVENTS];
  byte event_kind [MAX_EVENTS];
  logic [31:0] event_value [MAX_EVENTS];

  int reply_count = 0;
  int reply_words [MAX_REPLIES];
  logic [31:0] reply_header [MAX_REPLIES];
  logic [31:0] reply_data [MAX_REPLIES][4];
  logic [31:0] reply_mask [MAX_REPLIES];
  bit reply_alternative [MAX_REPLIES];
  // Reply sets: a set starting at line k ends before reply_set_end[k], the
  // next set allowed in its place starts at reply_next_set[k], and the group
  // of sets ends before reply_group_end[k].
  byte reply_mark [MAX_REPLIES];
  int reply_mark_count [MAX_REPLIES];
  int reply_set_end [MAX_REPLIES];
  int reply_next_set [MAX_REPLIES];
  int reply_group_end [MAX_REPLIES];

  // Case sequencing
  bit case_running = 1'b0;
  bit core_done = 1'b0;
  bit control_done = 1'b0;
  bit core_clock_stopped = 1'b1;
  bit ctrl_clock_stopped = 1'b1;

  // Core reset history, read by the reply checks
  int core_reset_count = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  // Register shadow
  logic [31:0] shadow_value [256];
  bit shadow_known [256];
  bit shadow_pending [256];
  realtime shadow_changed [256];

  // Run figures over all cases
  int latency_min = 0;
  int latency_max = 0;
  int latency_count = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s", message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL (%0d errors, stopped at the first %0d)", errors, max_errors);
      $finish;
    end
  endtask

  function automatic string case_file(input string leaf);
    return {case_dir, "/", leaf};
  endfunction

  // Register map
  function automatic bit register_exists(input int address);
    return address <= 'h06 || (address >= 'h08 && address <= 'h0c) || (address >= 'h40 && address <= 'hbf);
  endfunction

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      'h08: return 32'h000000ff;
      'h09: return 32'h0000000f;
      'h0a: return 32'h00000f0f;
      'h0b, 'h0c: return 32'h0003ffff;
      default: return address >= 'h40 ? 32'h000001ff : 32'h0;
    endcase
  endfunction

  // DVB-S2 slot counts by MODCOD and frame size; the DVB-S2X half resets unloaded
  function automatic logic [31:0] length_default(input int index);
    int modcod;
    bit short_frame;
    modcod = index / 2;
    short_frame = index[0];
    if (index >= 64) return 0;
    if (modcod == 0) return 36;
    if (modcod <= 11) return short_frame ? 90 : 360;
    if (modcod <= 17) return short_frame ? 60 : 240;
    if (modcod <= 23) return short_frame ? 45 : 180;
    if (modcod <= 28) return short_frame ? 36 : 144;
    return 0;
  endfunction

  function automatic logic [31:0] register_default(input int address);
    case (address)
      'h00: return 32'h46530200;
      'h08: return 72;
      'h09: return 8;
      'h0a: return 32'h302;
      'h0b: return 32'h00001;
      'h0c: return 32'h01008;
      default: return address >= 'h40 && address <= 'hbf ? length_default(address - 'h40) : 32'h0;
    endcase
  endfunction

  task automatic shadow_reset();
    for (int address = 0; address < 256; address++) begin
      shadow_value[address] = register_default(address);
      shadow_known[address] = 1'b1;
    end
  endtask

  // Skip the generator's title line
  task automatic skip_title(input int fd, input string path);
    string line;
    if ($fgets(line, fd) == 0 || line.len() == 0 || line.substr(0, 0) != "#")
      fail({path, ": first line is not the generator's title line"});
  endtask

  task automatic load_control();
    int fd;
    int tokens;
    string line;
    string path;
    byte kind;
    int cycle;
    int words;
    logic [31:0] value;
    logic [31:0] value2;
    logic [31:0] data [4];
    logic [31:0] mask;
    byte mark;
    int mark_count;
    mark = 0;
    mark_count = 0;
    command_count = 0;
    event_count = 0;
    reply_count = 0;
    path = case_file("ctrl.txt");
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    skip_title(fd, path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2) begin
        fail({path, ": unparsed line ", line});
        continue;
      end
      kind = line.getc(0);
      case (kind)
        "C": begin
          tokens = $sscanf(line, "C %d %h %h", cycle, value, value2);
          if (tokens != 3 || value2 > 1 || command_count >= MAX_COMMANDS) fail({path, ": bad command line ", line});
          else begin
            command_cycle[command_count] = cycle;
            command_data[command_count] = value;
            command_last[command_count] = value2[0];
            command_count++;
          end
        end
        "Y", "X": begin
          tokens = $sscanf(line.substr(2, line.len() - 1), "%d %h", cycle, value);
          if (tokens != 2 || event_count >= MAX_EVENTS) fail({path, ": bad event line ", line});
          else begin
            event_cycle[event_count] = cycle;
            event_kind[event_count] = kind;
            event_value[event_count] = value;
            event_count++;
          end
        end
        "R", "A": begin
          tokens = $sscanf(line.substr(2, line.len() - 1), "%d %h %h %h %h %h %h",
                           words, value, data[0], data[1], data[2], data[3], mask);
          if (tokens != 7 || words < 0 || words > 4 || reply_count >= MAX_REPLIES)
            fail({path, ": bad reply line ", line});
          else if (kind == "A" && reply_count == 0)
            fail({path, ": alternative without a reply line ", line});
          else begin
            reply_words[reply_count] = words;
            reply_header[reply_count] = value;
            for (int k = 0; k < 4; k++) reply_data[reply_count][k] = data[k];
            reply_mask[reply_count] = mask;
            reply_alternative[reply_count] = (kind == "A");
            reply_mark[reply_count] = mark;
            reply_mark_count[reply_count] = mark_count;
            mark = 0;
            reply_count++;
          end
        end
        "S", "O": begin
          tokens = $sscanf(line.substr(2, line.len() - 1), "%d", words);
          if (tokens != 1 || words < 1 || mark != 0) fail({path, ": bad reply set line ", line});
          else begin
            mark = kind;
            mark_count = words;
          end
        end
        "W": begin
          tokens = $sscanf(line.substr(2, line.len() - 1), "%d %h %h", cycle, value, value2);
          if (tokens != 3) fail({path, ": bad write line ", line});
        end
        default: fail({path, ": unparsed line ", line});
      endcase
    end
    $fclose(fd);
    if (mark != 0) fail({path, ": reply set line without replies"});
    group_replies(path);
  endtask

  // Bounds of the reply sets, each of N reply lines with their A lines
  task automatic group_replies(input string path);
    int line;
    int start;
    int previous;
    int left;
    int first_set;
    for (int k = 0; k < reply_count; k++) begin
      reply_set_end[k] = -1;
      reply_next_set[k] = -1;
      reply_group_end[k] = -1;
    end
    line = 0;
    while (line < reply_count) begin
      if (reply_mark[line] == "O" || (reply_mark[line] == "S" && reply_alternative[line])) begin
        fail($sformatf("%s: reply set %0d does not follow a set or starts with an A line", path, line));
        return;
      end
      if (reply_mark[line] != "S") begin
        line++;
        continue;
      end
      first_set = line;
      previous = -1;
      do begin
        start = line;
        left = reply_mark_count[line];
        while (left > 0 && line < reply_count) begin
          if (line != start && reply_mark[line] != 0) break;
          line++;
          while (line < reply_count && reply_alternative[line] && reply_mark[line] == 0) line++;
          left--;
        end
        if (left > 0) begin
          fail($sformatf("%s: reply set %0d is short of %0d lines", path, start, left));
          return;
        end
        reply_set_end[start] = line;
        if (previous >= 0) reply_next_set[previous] = start;
        previous = start;
      end while (line < reply_count && reply_mark[line] == "O" && !reply_alternative[line]);
      for (int set = first_set; set >= 0; set = reply_next_set[set]) reply_group_end[set] = line;
    end
  endtask

  localparam int OUT_BITS = 1 + 4 * 12 + 2 + 2 + 6 + 2;

  function automatic string port_text(input logic [OUT_BITS-1:0] word);
    return $sformatf("valid %b i0 %03h q0 %03h i1 %03h q1 %03h frame %b pilot %b modcod %02h type %b",
                     word[60], word[59:48], word[47:36], word[35:24], word[23:12], word[11:10], word[9:8],
                     word[7:2], word[1:0]);
  endfunction

  // Position of a symbol within its frame is a pilot symbol
  function automatic bit pilot_position(input int position, input int blocks);
    int offset;
    if (position < 1530) return 1'b0;
    offset = position - 1530;
    return offset / 1476 < blocks && offset % 1476 < 36;
  endfunction

  // Core side: stimulus, comparison, latency and the port rules
  task automatic core_run();
    int stim_fd;
    int expect_fd;
    string stim_path;
    string expect_path;
    int code;
    int stim_left;
    int expect_left;
    logic s_rst;
    logic s_valid;
    logic [11:0] s_i0, s_q0, s_i1, s_q1;
    logic e_valid;
    logic [11:0] e_i0, e_q0, e_i1, e_q1;
    logic [3:0] e_frame, e_pilot;
    logic [7:0] e_modcod;
    logic [3:0] e_type;
    logic [3:0] reset_history;
    int clock;
    int capture_time [$];
    int latency;
    longint symbol_count;
    int first_valid;
    int last_valid;
    bit measure_rate;
    logic [OUT_BITS-1:0] got_word;
    logic [OUT_BITS-1:0] want_word;
    bit reset_seen;
    int capture_start;
    bit valid_history [HISTORY];
    bit valid_expected;
    logic [5:0] last_modcod;
    logic [1:0] last_type;
    bit lane1_start;
    int frame_position;
    bit frame_tracked;
    bit frame_known;
    int frame_length;
    int frame_blocks;
    int frame_start_clock;
    int index;
    int slots;
    int frames_checked;

    stim_path = case_file("stim.txt");
    expect_path = case_file("expect.txt");
    stim_fd = $fopen(stim_path, "r");
    expect_fd = $fopen(expect_path, "r");
    if (stim_fd == 0) fail({"cannot open ", stim_path});
    if (expect_fd == 0) fail({"cannot open ", expect_path});
    if (stim_fd == 0 || expect_fd == 0) return;
    skip_title(stim_fd, stim_path);
    skip_title(expect_fd, expect_path);

    measure_rate = (test_name == "workload");
    symbol_count = 0;
    first_valid = -1;
    last_valid = -1;
    reset_history = '0;
    stim_left = 0;
    expect_left = 0;
    clock = 0;
    reset_seen = 1'b0;
    capture_start = -1;
    last_modcod = '0;
    last_type = '0;
    lane1_start = 1'b0;
    frame_tracked = 1'b0;
    frame_known = 1'b0;
    frame_position = 0;
    frame_length = 0;
    frame_blocks = 0;
    frame_start_clock = 0;
    frames_checked = 0;

    // Inputs for edge 0 go on just after time zero, so the reset pin falls as
    // an event and the synchronizers clear before the first edge.
    #0.1;

    forever begin
      if (stim_left == 0) begin
        code = $fscanf(stim_fd, "%h %h %h %h %h %h %d\n", s_rst, s_valid, s_i0, s_q0, s_i1, s_q1, stim_left);
        if (code == -1) break;
        if (code != 7 || stim_left < 1) begin
          fail($sformatf("%s: unparsed stimulus after clock %0d", stim_path, clock));
          break;
        end
      end
      if (clock >= MAX_CLOCKS) begin
        fail("watchdog: run is longer than the bench allows");
        break;
      end

      // Drive the next edge
      in_valid = s_valid;
      in_i0 = s_i0;
      in_q0 = s_q0;
      in_i1 = s_i1;
      in_q1 = s_q1;
      // Every output must clear with the reset pin, before the next edge
      if (rst_n && !s_rst) begin
        rst_n = 1'b0;
        core_reset_count++;
        core_fall_time = $realtime;
        shadow_reset();
        #(period_ns / 4.0);
        if ({out_valid, out_frame, out_pilot, out_i0, out_q0, out_i1, out_q1, out_modcod, out_type} !== '0)
          fail($sformatf("clock %0d: a quarter period after rst_n fell, %s", clock,
                         port_text({out_valid, out_i0, out_q0, out_i1, out_q1, out_frame, out_pilot, out_modcod, out_type})));
      end
      if (!rst_n && s_rst) core_rise_time = $realtime;
      rst_n = s_rst;
      stim_left--;

      @(posedge clk);
      reset_history = {reset_history[2:0], s_rst};
      @(negedge clk);

      if (expect_left == 0) begin
        code = $fscanf(expect_fd, "%h %h %h %h %h %h %h %h %h %d\n",
                       e_valid, e_i0, e_q0, e_i1, e_q1, e_frame, e_pilot, e_modcod, e_type, expect_left);
        if (code != 10 || expect_left < 1 || e_frame[3:2] != 0 || e_pilot[3:2] != 0 || e_modcod[7:6] != 0
            || e_type[3:2] != 0) begin
          fail($sformatf("%s: no expected line for clock %0d", expect_path, clock));
          break;
        end
      end
      expect_left--;

      got_word = {out_valid, out_i0, out_q0, out_i1, out_q1, out_frame, out_pilot, out_modcod, out_type};
      want_word = {e_valid, e_i0, e_q0, e_i1, e_q1, e_frame[1:0], e_pilot[1:0], e_modcod[5:0], e_type[1:0]};
      if (got_word !== want_word)
        fail($sformatf("clock %0d: outputs differ (%s)\n  expected %s\n  got      %s", clock,
                       test_name, port_text(want_word), port_text(got_word)));

      // Capture after a core reset starts at the fourth clock that sees rst_n high
      if (!s_rst) begin
        reset_seen = 1'b1;
        capture_start = -1;
        frame_tracked = 1'b0;
        lane1_start = 1'b0;
      end
      else if (reset_history == 4'b1111 && capture_start < 0) capture_start = clock;
      valid_history[clock % HISTORY] = reset_history == 4'b1111 && s_valid;

      // Every port stays 0 from the reset until the first captured word leaves
      if (reset_seen && (capture_start < 0 || clock < capture_start + LATENCY)) begin
        if (got_word !== '0)
          fail($sformatf("clock %0d: outputs not 0 after a core reset (%s), first capture at clock %0d\n  got      %s",
                         clock, test_name, capture_start, port_text(got_word)));
      end

      // out_valid is the captured in_valid of exactly LATENCY clocks before
      valid_expected = reset_seen && capture_start >= 0 && clock - LATENCY >= capture_start
                       && valid_history[(clock - LATENCY) % HISTORY];
      if (reset_seen && out_valid !== valid_expected)
        fail($sformatf("clock %0d: out_valid %b, but in_valid captured %0d clocks before was %b (%s)",
                       clock, out_valid, LATENCY, valid_expected, test_name));

      // No flags or data on a word without a symbol
      if (out_valid !== 1'b1 && {out_frame, out_pilot, out_i0, out_q0, out_i1, out_q1} !== '0)
        fail($sformatf("clock %0d: flags or data on a word with out_valid 0 (%s)\n  got      %s",
                       clock, test_name, port_text(got_word)));

      // MODCOD and TYPE change only with the first valid lane-0 symbol of a frame
      if ({out_modcod, out_type} !== {last_modcod, last_type} && s_rst
          && !(out_valid === 1'b1 && (out_frame[0] === 1'b1 || lane1_start)))
        fail($sformatf("clock %0d: MODCOD/TYPE changed from %02h/%b to %02h/%b away from a lane-0 frame symbol (%s)",
                       clock, last_modcod, last_type, out_modcod, out_type, test_name));
      last_modcod = out_modcod;
      last_type = out_type;

      // Frame structure from MODCOD, TYPE and the length table: pilot
      // flags and the next frame flag. MODCOD 0 is skipped, since a frame
      // without a descriptor leaves with it too.
      if (out_valid === 1'b1) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (out_frame[lane] === 1'b1) begin
            if (frame_tracked && frame_known && frame_position + 1 != frame_length)
              fail($sformatf("clock %0d: frame flag in lane %0d at position %0d of a frame of %0d symbols from clock %0d (%s)",
                             clock, lane, frame_position + 1, frame_length, frame_start_clock, test_name));
            frame_tracked = 1'b1;
            frame_known = 1'b0;
            frame_position = 0;
            frame_start_clock = clock;
          end
          else if (frame_tracked) frame_position++;

          // The frame's MODCOD shows at its first lane-0 symbol
          if (lane == 0 && frame_tracked && frame_position <= 1 && !frame_known
              && (frame_position == 0 || lane1_start)) begin
            index = 64 * out_modcod[5] + 2 * out_modcod[4:0] + out_type[1];
            if (out_modcod[4:0] != 0 && shadow_known[64 + index] && !shadow_pending[64 + index]) begin
              slots = shadow_value[64 + index];
              if (slots == 0)
                fail($sformatf("clock %0d: frame leaves with MODCOD %02h TYPE %b, whose length entry %0d is unloaded (%s)",
                               clock, out_modcod, out_type, index, test_name));
              else if ($realtime - shadow_changed[64 + index] > (LATENCY + 200) * period_ns) begin
                frame_blocks = out_type[0] ? (slots - 1) / 16 : 0;
                frame_length = 90 + 90 * slots + 36 * frame_blocks;
                frame_known = 1'b1;
                frames_checked++;
              end
            end
          end

          if (frame_tracked && frame_known) begin
            if (frame_position == frame_length)
              fail($sformatf("clock %0d: no frame flag in lane %0d at the end of a frame of %0d symbols from clock %0d (%s)",
                             clock, lane, frame_length, frame_start_clock, test_name));
            if (out_pilot[lane] !== pilot_position(frame_position, frame_blocks))
              fail($sformatf("clock %0d: pilot flag %b in lane %0d at position %0d of a frame with %0d pilot blocks (%s)",
                             clock, out_pilot[lane], lane, frame_position, frame_blocks, test_name));
            if (frame_position >= frame_length) frame_known = 1'b0;
          end
        end
        lane1_start = out_frame[1] === 1'b1;
      end

      // Latency of every symbol, k-th captured input against k-th output
      if (!s_rst) capture_time.delete();
      else if (reset_history == 4'b1111 && s_valid) capture_time.push_back(clock);
      if (out_valid === 1'b1) begin
        if (capture_time.size() == 0) fail($sformatf("clock %0d: out_valid without a captured input", clock));
        else begin
          latency = clock - capture_time.pop_front();
          if (latency_count == 0 || latency < latency_min) latency_min = latency;
          if (latency_count == 0 || latency > latency_max) latency_max = latency;
          latency_count++;
        end
        symbol_count += 2;
        if (first_valid < 0) first_valid = clock;
        last_valid = clock;
      end

      clock++;
    end

    if (expect_left != 0 || $fscanf(expect_fd, "%h", e_valid) == 1)
      fail($sformatf("%s runs past the %0d clocks of the stimulus", expect_path, clock));
    $fclose(stim_fd);
    $fclose(expect_fd);

    if (measure_rate) begin
      if (first_valid < 0) fail("no valid output in the sustained window");
      else $display("FIGURE symbols_per_cycle %0.4f", real'(symbol_count) / real'(last_valid - first_valid + 1));
    end
    $display("%s: core clocks %0d, symbols out %0d, frames checked against their length %0d",
             test_name, clock, symbol_count, frames_checked);
  endtask

  // Reply that the specification gives for a command packet, header and length
  function automatic logic [3:0] command_status(input logic [31:0] header, input int words);
    int operation;
    int count;
    int address;
    operation = header[31:28];
    count = header[27:24];
    address = header[15:8];
    if ((operation != 1 && operation != 2) || count == 0 || count > 4) return 3;
    if (words != (operation == 2 ? count + 1 : 1)) return 1;
    for (int k = 0; k < count; k++)
      if (!register_exists(address + k) || (operation == 2 && address + k <= 'h06)) return 2;
    return 0;
  endfunction

  // Expected reply lines still possible for the reply in progress, with their sets
  int candidates [$];
  int candidate_sets [$];
  int open_sets [$];

  // Line of the n-th reply of a set, past the A lines
  function automatic int nth_reply(input int start, input int n);
    int line;
    line = start;
    repeat (n) begin
      line++;
      while (line < reply_count && reply_alternative[line]) line++;
    end
    return line;
  endfunction

  // A reply line and its A lines, as candidates for a header word
  task automatic offer_reply(input logic [31:0] header, input int line, input int set, inout int first_offered);
    if (first_offered < 0) first_offered = line;
    for (int k = line; k < reply_count && (k == line || reply_alternative[k]); k++)
      if (reply_header[k] === header) begin
        candidates.push_back(k);
        candidate_sets.push_back(set);
      end
  endtask

  // Keep the candidates that expect this data word, or with at_last this
  // rsp_last. With none left, report against the first and keep it.
  task automatic keep_candidates(input logic [31:0] data, input int word, input bit at_last, input logic last,
                                 input int cycle);
    int kept [$];
    int kept_sets [$];
    int first;
    foreach (candidates[n]) begin
      first = candidates[n];
      if (at_last ? last === (word == reply_words[first])
                  : word <= reply_words[first] && ((data ^ reply_data[first][word - 1]) & reply_mask[first]) == 0) begin
        kept.push_back(first);
        kept_sets.push_back(candidate_sets[n]);
      end
    end
    if (kept.size() == 0) begin
      first = candidates[0];
      if (at_last)
        fail($sformatf("ctrl cycle %0d: reply %0d word %0d rsp_last %b, expected %b",
                       cycle, first, word, last, word == reply_words[first]));
      else
        fail($sformatf("ctrl cycle %0d: reply %0d word %0d expected %08h (mask %08h) got %08h",
                       cycle, first, word, reply_data[first][word - 1], reply_mask[first], data));
      kept.push_back(first);
      kept_sets.push_back(candidate_sets[0]);
    end
    candidates = kept;
    candidate_sets = kept_sets;
  endtask

  // Control side: commands, reply protocol and reply words
  task automatic control_run();
    int cycle;
    int next_event;
    int command_index;
    int reply_index;
    int reply_word;
    int first_offered;
    int line;
    int set_position;
    logic [31:0] ready_pattern;
    bit offering;
    int since_reset;
    int since_reply;
    bit held;
    logic [31:0] held_data;
    logic held_last;
    bit taken;
    // Packets as taken, and the one awaiting its reply
    int packet_words;
    logic [31:0] packet_header;
    logic [31:0] packet_data [4];
    bit waiting;
    logic [31:0] waiting_header;
    logic [31:0] waiting_data [4];
    logic [3:0] waiting_status;
    realtime waiting_time;
    int waiting_resets;
    bit waiting_in_reset;
    int answer_word;
    int answer_length;
    logic [3:0] answer_status;
    bit answer_doubtful;
    int address;
    int count;

    cycle = 0;
    next_event = 0;
    command_index = 0;
    reply_index = 0;
    reply_word = 0;
    candidates.delete();
    open_sets.delete();
    set_position = 0;
    ready_pattern = 32'hffffffff;
    offering = 1'b0;
    since_reset = 0;
    since_reply = 0;
    held = 1'b0;
    packet_words = 0;
    waiting = 1'b0;
    answer_word = 0;
    answer_length = 0;
    answer_doubtful = 1'b0;
    #0.1;

    while (!core_done) begin
      // Events for this edge
      while (next_event < event_count && event_cycle[next_event] <= cycle) begin
        if (event_kind[next_event] == "Y") ready_pattern = event_value[next_event];
        else if (ctrl_rst_n && !event_value[next_event][0]) begin
          // The network end is reset too, so an offered word is withdrawn.
          ctrl_rst_n = 1'b0;
          if (offering) command_index++;
          offering = 1'b0;
          held = 1'b0;
          candidates.delete();
          reply_word = 0;
          // A cut write may still land, so its registers are no longer known.
          if (waiting && waiting_header[31:28] == 2 && waiting_status == 0)
            for (int k = 0; k < waiting_header[27:24]; k++) shadow_known[waiting_header[15:8] + k] = 1'b0;
          if (waiting) for (int k = 0; k < 4; k++) shadow_pending[(waiting_header[15:8] + k) % 256] = 1'b0;
          waiting = 1'b0;
          packet_words = 0;
          answer_word = 0;
        end
        else ctrl_rst_n = event_value[next_event][0];
        next_event++;
      end

      // Command word
      if (!ctrl_rst_n) offering = 1'b0;
      else if (!offering && command_index < command_count && command_cycle[command_index] <= cycle)
        offering = 1'b1;
      cmd_valid = offering;
      cmd_data = offering ? command_data[command_index] : 32'h0;
      cmd_last = offering ? command_last[command_index] : 1'b0;
      rsp_ready = ready_pattern[cycle % 32];

      #0.3;
      if (!ctrl_rst_n && (cmd_ready !== 1'b0 || rsp_valid !== 1'b0))
        fail($sformatf("ctrl cycle %0d: cmd_ready %b rsp_valid %b with ctrl_rst_n low", cycle, cmd_ready, rsp_valid));

      // Sample the handshakes just before the edge
      #(CTRL_PERIOD / 2.0 - 0.4);
      if (!ctrl_rst_n) since_reset = 0;
      if (held && (rsp_valid !== 1'b1 || rsp_data !== held_data || rsp_last !== held_last))
        fail($sformatf("ctrl cycle %0d: reply word changed or withdrawn before it was taken", cycle));
      if (waiting && cmd_ready !== 1'b0)
        fail($sformatf("ctrl cycle %0d: cmd_ready high while a reply is outstanding", cycle));
      // The parser takes words from the third edge after the release, and
      // from the edge after the one that takes a reply's last word.
      if (!waiting && since_reset >= 2 && since_reply >= 1 && cmd_ready !== 1'b1)
        fail($sformatf("ctrl cycle %0d: cmd_ready low with no command outstanding", cycle));

      taken = rsp_valid === 1'b1 && rsp_ready;
      held = rsp_valid === 1'b1 && !rsp_ready;
      held_data = rsp_data;
      held_last = rsp_last;

      // Reply against the packet it answers, from the specification alone
      if (taken) begin
        if (answer_word == 0) begin
          if (!waiting) fail($sformatf("ctrl cycle %0d: reply %08h with no command awaiting one", cycle, rsp_data));
          else begin
            // Status 4 is allowed where the access may have met a core reset.
            answer_doubtful = waiting_resets != core_reset_count || !rst_n || waiting_in_reset
                              || waiting_time < core_rise_time + RESET_MARGIN;
            answer_status = rsp_data[31:28];
            if (rsp_data[27:0] !== {waiting_header[27:24], 8'h00, waiting_header[15:0]})
              fail($sformatf("ctrl cycle %0d: reply %08h to command %08h, count, address or tag differ",
                             cycle, rsp_data, waiting_header));
            else if (waiting_in_reset && !rst_n && waiting_resets == core_reset_count
                     && waiting_time >= core_fall_time + RESET_MARGIN && waiting_status == 0) begin
              if (answer_status != 4)
                fail($sformatf("ctrl cycle %0d: reply %08h to command %08h given in a core reset, status 4 expected",
                               cycle, rsp_data, waiting_header));
            end
            else if (answer_status != waiting_status && !(answer_doubtful && answer_status == 4))
              fail($sformatf("ctrl cycle %0d: reply %08h to command %08h, status %0d expected", cycle, rsp_data,
                             waiting_header, waiting_status));
            answer_length = answer_status == 0 && waiting_header[31:28] == 1 ? waiting_header[27:24] + 1 : 1;

            // Register shadow after a write
            address = waiting_header[15:8];
            count = waiting_header[27:24];
            if (waiting_header[31:28] == 2 && waiting_status == 0)
              for (int k = 0; k < count; k++) begin
                shadow_pending[address + k] = 1'b0;
                if (answer_status == 0) begin
                  shadow_value[address + k] = waiting_data[k] & register_mask(address + k);
                  shadow_known[address + k] = !answer_doubtful;
                  shadow_changed[address + k] = $realtime;
                end
              end
          end
        end
        else if (waiting) begin
          // Read data against the register map
          address = waiting_header[15:8] + answer_word - 1;
          if (address == 'h00 && rsp_data !== 32'h46530200)
            fail($sformatf("ctrl cycle %0d: ID reads %08h", cycle, rsp_data));
          else if (address == 'h01 && (rsp_data & 32'hfffff00c) != 0)
            fail($sformatf("ctrl cycle %0d: STATUS reads %08h, unused bits set", cycle, rsp_data));
          else if (address == 'h02 && rsp_data[31:24] !== {8{rsp_data[23]}})
            fail($sformatf("ctrl cycle %0d: FREQ reads %08h, not sign-extended", cycle, rsp_data));
          else if (address >= 'h03 && address <= 'h06 && rsp_data[31:16] !== 16'h0)
            fail($sformatf("ctrl cycle %0d: counter %02h reads %08h, unused bits set", cycle, address, rsp_data));
          else if (address >= 'h08 && (rsp_data & ~register_mask(address)) != 0)
            fail($sformatf("ctrl cycle %0d: register %02h reads %08h, unused bits set", cycle, address, rsp_data));
          else if (address >= 'h08 && shadow_known[address] && !answer_doubtful && rsp_data !== shadow_value[address])
            fail($sformatf("ctrl cycle %0d: register %02h reads %08h, last written or reset to %08h",
                           cycle, address, rsp_data, shadow_value[address]));
        end
        if (waiting && rsp_last !== (answer_word + 1 == answer_length))
          fail($sformatf("ctrl cycle %0d: reply word %0d of %0d to command %08h, rsp_last %b", cycle, answer_word + 1,
                         answer_length, waiting_header, rsp_last));
        if (rsp_last === 1'b1) begin
          answer_word = 0;
          waiting = 1'b0;
          since_reply = 0;
        end
        else answer_word++;
      end

      // Reply against the case's expected replies. Every line that the header
      // word allows stays a candidate until a later word rules it out, and in
      // a group of reply sets a set stays open while any of its lines does.
      if (taken) begin
        if (reply_word == 0) begin
          candidates.delete();
          candidate_sets.delete();
          first_offered = -1;
          if (reply_index >= reply_count) fail($sformatf("ctrl cycle %0d: unexpected reply %08h", cycle, rsp_data));
          else begin
            if (open_sets.size() == 0 && reply_set_end[reply_index] >= 0) begin
              for (int set = reply_index; set >= 0; set = reply_next_set[set]) open_sets.push_back(set);
              set_position = 0;
            end
            if (open_sets.size() == 0) offer_reply(rsp_data, reply_index, -1, first_offered);
            else
              foreach (open_sets[n]) begin
                line = nth_reply(open_sets[n], set_position);
                if (line < reply_set_end[open_sets[n]]) offer_reply(rsp_data, line, open_sets[n], first_offered);
              end
            if (candidates.size() == 0) begin
              fail($sformatf("ctrl cycle %0d: reply %0d header expected %08h got %08h",
                             cycle, reply_index, reply_header[first_offered], rsp_data));
              candidates.push_back(first_offered);
              candidate_sets.push_back(open_sets.size() ? open_sets[0] : -1);
            end
          end
        end
        else if (candidates.size() > 0) begin
          keep_candidates(rsp_data, reply_word, 1'b0, rsp_last, cycle);
        end
        if (candidates.size() > 0) begin
          keep_candidates(rsp_data, reply_word, 1'b1, rsp_last, cycle);
          if (reply_word == reply_words[candidates[0]]) begin
            reply_word = 0;
            if (open_sets.size() == 0) begin
              reply_index++;
              while (reply_index < reply_count && reply_alternative[reply_index]) reply_index++;
            end
            else begin
              open_sets = candidate_sets.unique();
              set_position++;
              if (nth_reply(open_sets[0], set_position) >= reply_set_end[open_sets[0]]) begin
                reply_index = reply_group_end[open_sets[0]];
                open_sets.delete();
              end
            end
          end
          else reply_word++;
        end
      end

      if (offering && cmd_ready === 1'b1) begin
        // The first word taken after a control reset or a cmd_last is a header.
        if (packet_words == 0) begin
          packet_header = command_data[command_index];
          if (waiting)
            fail($sformatf("ctrl cycle %0d: command %08h taken while command %08h awaits its reply",
                           cycle, packet_header, waiting_header));
        end
        else if (packet_words <= 4) packet_data[packet_words - 1] = command_data[command_index];
        packet_words++;
        if (command_last[command_index]) begin
          waiting = 1'b1;
          waiting_header = packet_header;
          waiting_data = packet_data;
          waiting_status = command_status(packet_header, packet_words);
          waiting_time = $realtime;
          waiting_resets = core_reset_count;
          waiting_in_reset = !rst_n;
          if (waiting_header[31:28] == 2 && waiting_status == 0)
            for (int k = 0; k < waiting_header[27:24]; k++) shadow_pending[waiting_header[15:8] + k] = 1'b1;
          packet_words = 0;
        end
        offering = 1'b0;
        command_index++;
      end

      if (ctrl_rst_n) since_reset++;
      if (!waiting) since_reply++;
      @(posedge ctrl_clk);
      @(negedge ctrl_clk);
      cycle++;
    end

    if (command_index != command_count)
      fail($sformatf("control script: %0d of %0d command words were taken", command_index, command_count));
    if (reply_index != reply_count)
      fail($sformatf("control script: %0d replies outstanding at the end", reply_count - reply_index));
    if (next_event != event_count)
      fail($sformatf("control script: %0d events after the end of the run", event_count - next_event));
    if (waiting)
      fail($sformatf("control script: command %08h got no reply", waiting_header));
    control_done = 1'b1;
  endtask

  // Clocks, restarted for every case so that both keep the phase of time zero
  task automatic core_clock();
    core_clock_stopped = 1'b0;
    while (case_running) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    core_clock_stopped = 1'b1;
  endtask

  task automatic ctrl_clock();
    ctrl_clock_stopped = 1'b0;
    #(CTRL_FIRST_EDGE);
    while (case_running) begin
      ctrl_clk = 1'b1;
      #(CTRL_PERIOD / 2.0);
      ctrl_clk = 1'b0;
      #(CTRL_PERIOD / 2.0);
    end
    ctrl_clock_stopped = 1'b1;
  endtask

  // +test= takes one case or several separated by commas, run in turn
  task automatic split_cases();
    int start;
    start = 0;
    for (int k = 0; k <= test_list.len(); k++)
      if (k == test_list.len() || test_list.getc(k) == ",") begin
        if (k > start && case_count < MAX_CASES) begin
          case_names[case_count] = test_list.substr(start, k - 1);
          case_count++;
        end
        start = k + 1;
      end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    split_cases();
    if (case_count == 0) begin
      $display("BENCH FAIL no case named in +test=%s", test_list);
      $finish;
    end
    shadow_reset();
    for (int address = 0; address < 256; address++) begin
      shadow_pending[address] = 1'b0;
      shadow_changed[address] = 0.0;
    end

    for (int index = 0; index < case_count; index++) begin
      test_name = case_names[index];
      case_dir = {"tests/cases/", test_name};
      $display("run %s, clk period %0.3f ns", test_name, period_ns);
      load_control();

      core_done = 1'b0;
      control_done = 1'b0;
      case_running = 1'b1;
      fork
        core_clock();
        ctrl_clock();
        control_run();
      join_none

      core_run();
      core_done = 1'b1;
      wait (control_done);
      case_running = 1'b0;
      wait (core_clock_stopped && ctrl_clock_stopped);
      #1.0;
    end

    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (errors != 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
