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
  localparam int MAX_CLOCKS = 2000000;

  real period_ns = 1.0;
  string test_name = "";
  string case_dir;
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
  wire [4:0] out_modcod;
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

  bit core_done = 1'b0;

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
            reply_count++;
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
  endtask

  localparam int OUT_BITS = 1 + 4 * 12 + 2 + 2 + 5 + 2;

  function automatic string port_text(input logic [OUT_BITS-1:0] word);
    return $sformatf("valid %b i0 %03h q0 %03h i1 %03h q1 %03h frame %b pilot %b modcod %02h type %b",
                     word[59], word[58:47], word[46:35], word[34:23], word[22:11], word[10:9], word[8:7],
                     word[6:2], word[1:0]);
  endfunction

  // Core side: stimulus, comparison and latency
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
    logic [2:0] reset_history;
    int clock;
    int capture_time [$];
    int latency;
    int latency_min;
    int latency_max;
    int latency_count;
    longint symbol_count;
    int first_valid;
    int last_valid;
    bit measure_rate;
    logic [OUT_BITS-1:0] got_word;
    logic [OUT_BITS-1:0] want_word;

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
    latency_min = 0;
    latency_max = 0;
    latency_count = 0;
    symbol_count = 0;
    first_valid = -1;
    last_valid = -1;
    reset_history = 3'b000;
    stim_left = 0;
    expect_left = 0;
    clock = 0;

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
      // The handshake, flags and data must clear with the reset pin, before
      // the next edge. MODCOD and TYPE may wait for that edge.
      if (rst_n && !s_rst) begin
        rst_n = 1'b0;
        #(period_ns / 4.0);
        if ({out_valid, out_frame, out_pilot, out_i0, out_q0, out_i1, out_q1} !== '0)
          fail($sformatf("clock %0d: a quarter period after rst_n fell, valid %b frame %b pilot %b data %03h %03h %03h %03h",
                         clock, out_valid, out_frame, out_pilot, out_i0, out_q0, out_i1, out_q1));
      end
      rst_n = s_rst;
      stim_left--;

      @(posedge clk);
      reset_history = {reset_history[1:0], s_rst};
      @(negedge clk);

      if (expect_left == 0) begin
        code = $fscanf(expect_fd, "%h %h %h %h %h %h %h %h %h %d\n",
                       e_valid, e_i0, e_q0, e_i1, e_q1, e_frame, e_pilot, e_modcod, e_type, expect_left);
        if (code != 10 || expect_left < 1 || e_frame[3:2] != 0 || e_pilot[3:2] != 0 || e_modcod[7:5] != 0
            || e_type[3:2] != 0) begin
          fail($sformatf("%s: no expected line for clock %0d", expect_path, clock));
          break;
        end
      end
      expect_left--;

      got_word = {out_valid, out_i0, out_q0, out_i1, out_q1, out_frame, out_pilot, out_modcod, out_type};
      want_word = {e_valid, e_i0, e_q0, e_i1, e_q1, e_frame[1:0], e_pilot[1:0], e_modcod[4:0], e_type[1:0]};
      if (got_word !== want_word)
        fail($sformatf("clock %0d: outputs differ (%s)\n  expected %s\n  got      %s", clock,
                       test_name, port_text(want_word), port_text(got_word)));

      // Latency of every symbol, k-th captured input against k-th output
      if (!s_rst) capture_time.delete();
      else if (reset_history == 3'b111 && s_valid) capture_time.push_back(clock);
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

    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (measure_rate) begin
      if (first_valid < 0) fail("no valid output in the sustained window");
      else $display("FIGURE symbols_per_cycle %0.4f", real'(symbol_count) / real'(last_valid - first_valid + 1));
    end
    $display("core clocks %0d, symbols out %0d, latency %0d to %0d", clock, symbol_count, latency_min, latency_max);
  endtask

  // Control side: commands, reply protocol and reply words
  task automatic control_run();
    int cycle;
    int next_event;
    int command_index;
    int reply_index;
    int reply_pick;
    int reply_word;
    logic [31:0] ready_pattern;
    bit offering;
    bit busy;
    bit dropping;
    int since_reset;
    int since_reply;
    bit held;
    logic [31:0] held_data;
    logic held_last;
    logic [31:0] expected_word;
    logic [31:0] word_mask;
    bit expected_last;
    bit taken;

    cycle = 0;
    next_event = 0;
    command_index = 0;
    reply_index = 0;
    reply_pick = -1;
    reply_word = 0;
    ready_pattern = 32'hffffffff;
    offering = 1'b0;
    busy = 1'b0;
    dropping = 1'b0;
    since_reset = 0;
    since_reply = 0;
    held = 1'b0;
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
          busy = 1'b0;
          dropping = 1'b1;
          held = 1'b0;
          reply_pick = -1;
          reply_word = 0;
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
      if (busy && cmd_ready !== 1'b0)
        fail($sformatf("ctrl cycle %0d: cmd_ready high while a reply is outstanding", cycle));
      // The parser takes words from the third edge after the release, and
      // from the edge after the one that takes a reply's last word.
      if (!busy && since_reset >= 2 && since_reply >= 1 && cmd_ready !== 1'b1)
        fail($sformatf("ctrl cycle %0d: cmd_ready low with no command outstanding", cycle));

      taken = rsp_valid === 1'b1 && rsp_ready;
      held = rsp_valid === 1'b1 && !rsp_ready;
      held_data = rsp_data;
      held_last = rsp_last;
      if (taken) begin
        if (reply_word == 0) begin
          // An alternative group is chosen by its header word.
          reply_pick = -1;
          if (reply_index >= reply_count) fail($sformatf("ctrl cycle %0d: unexpected reply %08h", cycle, rsp_data));
          else begin
            for (int k = reply_index; k < reply_count && (k == reply_index || reply_alternative[k]); k++)
              if (reply_pick < 0 && reply_header[k] === rsp_data) reply_pick = k;
            if (reply_pick < 0) begin
              fail($sformatf("ctrl cycle %0d: reply %0d header expected %08h got %08h",
                             cycle, reply_index, reply_header[reply_index], rsp_data));
              reply_pick = reply_index;
            end
          end
        end
        if (reply_pick >= 0) begin
          expected_word = reply_word == 0 ? reply_header[reply_pick] : reply_data[reply_pick][reply_word - 1];
          word_mask = reply_word == 0 ? 32'hffffffff : reply_mask[reply_pick];
          expected_last = reply_word == reply_words[reply_pick];
          if (reply_word > 0 && ((rsp_data ^ expected_word) & word_mask) != 0)
            fail($sformatf("ctrl cycle %0d: reply %0d word %0d expected %08h (mask %08h) got %08h",
                           cycle, reply_index, reply_word, expected_word, word_mask, rsp_data));
          if (rsp_last !== expected_last)
            fail($sformatf("ctrl cycle %0d: reply %0d word %0d rsp_last %b, expected %b",
                           cycle, reply_index, reply_word, rsp_last, expected_last));
          if (expected_last) begin
            reply_word = 0;
            reply_index++;
            while (reply_index < reply_count && reply_alternative[reply_index]) reply_index++;
            busy = 1'b0;
            since_reply = 0;
          end
          else reply_word++;
        end
      end

      if (offering && cmd_ready === 1'b1) begin
        if (command_last[command_index]) begin
          if (dropping) dropping = 1'b0;
          else busy = 1'b1;
        end
        offering = 1'b0;
        command_index++;
      end

      if (ctrl_rst_n) since_reset++;
      if (!busy) since_reply++;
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
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    case_dir = {"tests/cases/", test_name};
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    load_control();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(CTRL_FIRST_EDGE);
        forever begin
          ctrl_clk = 1'b1;
          #(CTRL_PERIOD / 2.0);
          ctrl_clk = 1'b0;
          #(CTRL_PERIOD / 2.0);
        end
      end
      control_run();
    join_none

    core_run();
    core_done = 1'b1;
    @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    #1.0;
    if (errors != 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
