`timescale 1ns/1ps

module langkawi_pdcch_tb;

  import langkawi_pkg::LANES;

  localparam int COMMAND_DEPTH = 131072;
  localparam int BEAT_DEPTH = 65536;
  localparam int FIRST_LLR_BOUND = 62;
  localparam int LLR_LIMIT = 31;                   // 6-bit LLRs, one byte each
  localparam int FULL_OCCASION_BEATS = 3564;       // 264 PRBs, 3 symbols
  localparam int WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 5000000;
  localparam int SETTLE_CYCLES = 500;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int POWER_UP_HOST_CYCLES = 6;         // both pins low
  localparam int POWER_UP_GAP_HOST_CYCLES = 20;    // core running, host side still in reset
  // A reg_ack raised on the first three host edges after rst_n falls may carry an acknowledge that was
  // already crossing (interface notes, Resets). The bench samples before the edge, so it sees one by the fourth.
  localparam int ACK_CROSSING_HOST_CYCLES = 4;
  localparam real HOST_PERIOD_NS = 4.069;
  localparam real HOST_PHASE_NS = 1.371;

  // The command thread changes inputs 1 ps after the edge, because Verilator
  // makes a non-blocking assignment in an initial block a blocking one, which
  // would race with the design's sampling.
  localparam real DRIVE_DELAY_NS = 0.001;

  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_RE = 8'h03;
  localparam logic [7:0] OP_RE_WAIT = 8'h04;
  localparam logic [7:0] OP_LLR_WAIT = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h06;     // register map (interface notes)
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_HOST_RESET = 8'h08;
  localparam logic [7:0] OP_FIRST_REG = 8'h09;
  localparam logic [7:0] OP_DONE = 8'h0a;
  localparam logic [7:0] OP_TEST_MODE = 8'h0b;
  localparam logic [7:0] OP_EITHER = 8'h0c;
  localparam logic [7:0] OP_BACKGROUND = 8'h0d;
  localparam logic [7:0] OP_HOLD_LAST = 8'h0e;

  // rules of EITHER, and what a read accepts
  localparam int EITHER_ANY = 0;
  localparam int EITHER_AFTER_CUT = 1;
  localparam int EITHER_CUT_READ = 2;
  localparam int ACCEPT_OWN = 0;
  localparam int ACCEPT_OTHER = 1;
  localparam int ACCEPT_BOTH = 2;

  localparam logic [7:0] NO_TAG = 8'hff;

  // PORTS

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b0;

  logic re_valid = 1'b0;
  logic re_ready;
  logic [31:0] re_data0 = '0;
  logic [31:0] re_data1 = '0;
  logic re_sos = 1'b0;
  logic re_first = 1'b0;
  logic [3:0] re_exp0 = '0;
  logic [3:0] re_exp1 = '0;

  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [31:0] llr_data;
  logic llr_last;
  logic llr_half;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  langkawi_pdcch dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data0(re_data0),
    .re_data1(re_data1),
    .re_sos(re_sos),
    .re_first(re_first),
    .re_exp0(re_exp0),
    .re_exp1(re_exp1),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_half(llr_half),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS

  string test_name = "";
  int re_stall = 0;
  int llr_stall = 0;
  int seed = 1;
  string power_up = "host_first";
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  // xorshift32, so that a seed gives the same stalls on every simulator
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CLOCKS

  real period_ns = 0.9042;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      fail($sformatf("+period_ns=%f is not a period", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // +host_phase_ns=T moves the first host_clk edge, and with it the phase of every host edge against
  // clk, so that the project's own sweep can run each case at other phase relations.
  real host_phase_ns = HOST_PHASE_NS;

  initial begin
    void'($value$plusargs("host_phase_ns=%f", host_phase_ns));
    if (host_phase_ns < 0.0 || host_phase_ns >= HOST_PERIOD_NS)
      fail($sformatf("+host_phase_ns=%f lies outside 0 to one host period", host_phase_ns));
    #(host_phase_ns);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // CASE FILES

  logic [127:0] commands [0:COMMAND_DEPTH-1];
  logic [63:0] expected [0:BEAT_DEPTH-1];
  int command_count = 0;
  int expected_count = 0;
  int tag_beats [0:255];
  bit dropped [0:255];

  function automatic bit is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
           || (character >= "A" && character <= "F");
  endfunction

  // Counts the words before the terminator. Every line must be one word of
  // hex digits, because $readmemh reads x and z digits as zero and cuts a
  // word that is too long, without a warning.
  task automatic count_words(input string path, input int digits, input int depth, output int count);
    int handle;
    int length;
    string line;
    bit terminated;
    bit all_f;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    terminated = 1'b0;
    while (!failed && $fgets(line, handle) != 0) begin
      length = line.len();
      while (length > 0 && (line.getc(length - 1) == 8'h0a || line.getc(length - 1) == 8'h0d))
        length--;
      if (terminated && length == 0)
        continue;
      if (terminated)
        fail($sformatf("%s: line %0d follows the terminator", path, count + 2));
      if (length == 0 || length > digits)
        fail($sformatf("%s: line %0d is not a word of at most %0d hex digits", path, count + 1, digits));
      all_f = (length == digits);
      for (int position = 0; position < length; position++) begin
        if (!is_hex_digit(line.getc(position)))
          fail($sformatf("%s: line %0d holds a character that is not a hex digit", path, count + 1));
        if (line.getc(position) != "f" && line.getc(position) != "F")
          all_f = 1'b0;
      end
      if (all_f)
        terminated = 1'b1;
      else
        count++;
      if (count >= depth)
        fail($sformatf("%s has more than %0d words", path, depth - 1));
    end
    $fclose(handle);
    if (!terminated)
      fail($sformatf("%s ends without its terminator", path));
  endtask

  task automatic load_case();
    string folder = {"tests/cases/", test_name};
    logic [7:0] previous_tag;
    logic [7:0] opcode;

    count_words({folder, "/cmd.hex"}, 32, COMMAND_DEPTH, command_count);
    if (failed)
      return;
    $readmemh({folder, "/cmd.hex"}, commands, 0, command_count);
    if (commands[command_count] !== '1)
      fail("cmd.hex was not read as written");
    for (int index = 0; index < command_count; index++) begin
      opcode = commands[index][127:120];
      if (opcode < OP_REG_WRITE || opcode > OP_HOLD_LAST)
        fail($sformatf("cmd.hex line %0d: unknown opcode 0x%02h", index + 1, opcode));
    end

    count_words({folder, "/llr.hex"}, 16, BEAT_DEPTH, expected_count);
    if (failed)
      return;
    $readmemh({folder, "/llr.hex"}, expected, 0, expected_count);
    if (expected[expected_count] !== '1)
      fail("llr.hex was not read as written");
    for (int tag = 0; tag < 256; tag++) begin
      tag_beats[tag] = 0;
      dropped[tag] = 1'b0;
    end
    previous_tag = 8'h00;
    for (int index = 0; index < expected_count; index++) begin
      if (expected[index][63:48] != '0 || expected[index][39:34] != '0)
        fail($sformatf("llr.hex line %0d sets bits outside the beat fields", index + 1));
      if (expected[index][47:40] == NO_TAG || expected[index][47:40] < previous_tag)
        fail($sformatf("llr.hex line %0d: occasion tags must rise from 0 to 254", index + 1));
      if (expected[index][33] && expected[index][31:16] != '0)
        fail($sformatf("llr.hex line %0d: a half beat with data in [31:16]", index + 1));
      previous_tag = expected[index][47:40];
      tag_beats[previous_tag]++;
    end
  endtask

  // PROGRESS

  longint cycle = 0;
  longint last_command_cycle = 0;
  longint last_re_cycle = 0;
  longint last_beat_cycle = 0;
  longint last_host_cycle = 0;

  // RE DRIVER

  typedef struct packed {
    logic [31:0] line;                             // in cmd.hex
    logic prompt;
    logic mark;
    logic first;
    logic sos;
    logic [3:0] exp1;
    logic [3:0] exp0;
    logic [31:0] data1;
    logic [31:0] data0;
  } re_entry_t;

  re_entry_t re_queue [$];
  bit background_watch = 1'b0;                     // report the next RE transfer
  int background_line = 0;
  longint background_request_cycle = 0;
  logic re_mark = 1'b0;                            // offered RE closes an occasion
  logic re_prompt = 1'b0;                          // offered RE must be taken at once
  int re_line = 0;
  int unsigned re_random = 32'h1;

  // While re_valid is low the data pins carry noise, so that nothing is read
  // without it. An offer may be withdrawn before it is taken, as the
  // interface allows.
  always @(posedge clk) begin
    if (re_valid && re_prompt && !re_ready)
      fail($sformatf("re_ready is low for the RE of cmd.hex line %0d, which must be taken at once, at cycle %0d",
                     re_line, cycle));
    if (re_valid && re_ready) begin
      void'(re_queue.pop_front());
      last_re_cycle <= cycle;
      if (background_watch) begin
        $display("cmd.hex line %0d: the first RE after reg_req rose was taken at clk edge %0d after it",
                 background_line, cycle + 1 - background_request_cycle);
        background_watch = 1'b0;
      end
    end
    re_random = next_random(re_random);
    if (re_queue.size() != 0 && (re_random % 100) >= re_stall) begin
      re_valid <= 1'b1;
      re_data0 <= re_queue[0].data0;
      re_data1 <= re_queue[0].data1;
      re_sos <= re_queue[0].sos;
      re_first <= re_queue[0].first;
      re_exp0 <= re_queue[0].exp0;
      re_exp1 <= re_queue[0].exp1;
      re_mark <= re_queue[0].mark;
      re_prompt <= re_queue[0].prompt;
      re_line <= re_queue[0].line;
    end else begin
      re_valid <= 1'b0;
      re_mark <= 1'b0;
      re_prompt <= 1'b0;
      if (re_stall != 0) begin
        re_data0 <= next_random(re_random ^ 32'h5a5a_0001);
        re_data1 <= next_random(re_random ^ 32'h5a5a_0002);
        {re_sos, re_first, re_exp0, re_exp1} <= re_random[9:0];
      end
    end
  end

  // LLR READY

  int unsigned llr_random = 32'h2;
  bit hold_active = 1'b0;                          // the final beat of hold_tag is held back
  logic [7:0] hold_tag = '0;
  int unsigned hold_cycles = 0;
  longint hold_request_cycle = -1;                 // reg_req of the read raised against it

  // Index of the beat that the next transfer will carry, counting one taken at this edge
  function automatic int upcoming_beat();
    int index = next_expected();
    if (llr_valid && llr_ready && index < expected_count) begin
      index++;
      while (index < expected_count && dropped[expected[index][47:40]])
        index++;
    end
    return index;
  endfunction

  function automatic bit is_held_beat(input int index);
    return index < expected_count && expected[index][32] && expected[index][47:40] == hold_tag;
  endfunction

  always @(posedge clk) begin
    logic ready;
    llr_random = next_random(llr_random);
    ready = (llr_random % 100) >= llr_stall;
    if (hold_active && llr_valid && llr_ready && is_held_beat(next_expected()))
      hold_active = 1'b0;
    if (hold_active && is_held_beat(upcoming_beat())
        && (hold_request_cycle < 0 || cycle - hold_request_cycle < longint'(hold_cycles)))
      ready = 1'b0;
    llr_ready <= ready;
  end

  // CORE-SIDE MONITOR

  int core_low_edges = 0;                          // consecutive edges with rst_n low
  int core_high_edges = 0;                         // edges since rst_n rose
  bit core_reset_seen = 1'b0;
  bit core_in_reset;

  int expected_index = 0;
  int tag_received [0:255];
  longint tag_first_cycle [0:255];
  logic previous_offer = 1'b0;                     // beat offered and not taken
  logic [33:0] previous_beat = '0;

  bit first_llr_open = 1'b0;
  longint mark_cycle = 0;
  int first_llr_worst = -1;
  int drain_worst = -1;
  int upper_bound_llrs = 0;                        // LLRs taken at +31
  int lower_bound_llrs = 0;                        // LLRs taken at -31
  longint llr_magnitude_sum = 0;                   // over the valid LLRs of every beat taken
  longint llr_total = 0;
  bit scale_written = 1'b0;                        // a command wrote LLR_SCALE

  function automatic int next_expected();
    int index = expected_index;
    while (index < expected_count && dropped[expected[index][47:40]])
      index++;
    return index;
  endfunction

  function automatic string beat_text(input logic [33:0] beat);
    return $sformatf("data %08h last %0d half %0d", beat[31:0], beat[32], beat[33]);
  endfunction

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      tag_received[tag] = 0;
      tag_first_cycle[tag] = 0;
    end
  end

  always @(posedge clk) begin
    logic [33:0] beat;
    logic [63:0] want;
    logic [7:0] tag;
    int index;
    int llr;

    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end

    // Three edges are allowed for a reset to pass the two-flop synchronizer
    // and reach the output registers. The two cycles after the release get
    // no such allowance.
    core_in_reset = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges < 2 && core_reset_seen);
    if (!rst_n && core_low_edges >= 3)
      core_reset_seen <= 1'b1;

    if (core_in_reset) begin
      if (re_ready)
        fail($sformatf("re_ready is high while the core is in reset, at cycle %0d", cycle));
      if (llr_valid || llr_last || llr_half)
        fail($sformatf("llr_valid, llr_last or llr_half is high while the core is in reset, at cycle %0d", cycle));
    end

    if (!rst_n)
      first_llr_open <= 1'b0;

    // Beats are checked while the reset is still on its way in, and the
    // offer may be dropped once rst_n is low.
    if (core_reset_seen) begin
      beat = {llr_half, llr_last, llr_data};

      // stable while stalled
      if (rst_n && previous_offer && (!llr_valid || beat != previous_beat))
        fail($sformatf("the offered LLR beat changed before it was taken, at cycle %0d: was %s, now valid %0d %s",
                       cycle, beat_text(previous_beat), llr_valid, beat_text(beat)));
      previous_offer <= rst_n && llr_valid && !llr_ready;
      previous_beat <= beat;

      // first LLR after the marked RE
      if (rst_n && llr_valid && first_llr_open) begin
        first_llr_open <= 1'b0;
        if (cycle - mark_cycle > FIRST_LLR_BOUND)
          fail($sformatf("first LLR %0d cycles after the final RE, over the bound of %0d, at cycle %0d",
                         cycle - mark_cycle, FIRST_LLR_BOUND, cycle));
        if (int'(cycle - mark_cycle) > first_llr_worst)
          first_llr_worst = int'(cycle - mark_cycle);
      end

      if (llr_valid && llr_ready) begin
        last_beat_cycle <= cycle;
        index = next_expected();
        if (index >= expected_count)
          fail($sformatf("unexpected LLR beat at cycle %0d: %s", cycle, beat_text(beat)));
        want = expected[index];
        tag = want[47:40];

        // range before the comparison, so that a wrong saturation is reported as such
        for (int lane = 0; lane < 4; lane++) begin
          llr = int'($signed(beat[8 * lane +: 8]));
          if (llr > LLR_LIMIT || llr < -LLR_LIMIT)
            fail($sformatf("LLR %0d in byte %0d of beat %0d of occasion %0d at cycle %0d lies outside -%0d to %0d",
                           llr, lane, tag_received[tag], tag, cycle, LLR_LIMIT, LLR_LIMIT));
          if (llr == LLR_LIMIT)
            upper_bound_llrs++;
          if (llr == -LLR_LIMIT)
            lower_bound_llrs++;
          // a half beat carries two LLRs
          if (lane < (beat[33] ? 2 : 4)) begin
            llr_magnitude_sum += llr < 0 ? -llr : llr;
            llr_total++;
          end
        end

        if (beat != want[33:0])
          fail($sformatf("LLR beat %0d of occasion %0d (llr.hex line %0d) at cycle %0d: got %s, expected %s",
                         tag_received[tag], tag, index + 1, cycle, beat_text(beat), beat_text(want[33:0])));
        if (tag_received[tag] == 0)
          tag_first_cycle[tag] = cycle;
        tag_received[tag]++;
        expected_index <= index + 1;
        if (tag_received[tag] == tag_beats[tag]) begin
          $display("occasion %0d: %0d beats checked, cycles %0d to %0d", tag, tag_beats[tag], tag_first_cycle[tag], cycle);
          if (tag_beats[tag] == FULL_OCCASION_BEATS && llr_stall == 0
              && int'(cycle - tag_first_cycle[tag] + 1) > drain_worst)
            drain_worst = int'(cycle - tag_first_cycle[tag] + 1);
        end
      end

      if (rst_n && re_valid && re_ready && re_mark && llr_stall == 0) begin
        if (first_llr_open)
          fail($sformatf("a second final RE at cycle %0d before the first LLR of the previous occasion", cycle));
        first_llr_open <= 1'b1;
        mark_cycle <= cycle;
      end
    end
  end

  // HOST-SIDE MONITOR

  int host_low_edges = 0;
  int host_high_edges = 0;
  bit host_reset_seen = 1'b0;
  bit host_in_reset;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  int interrupted_accesses = 0;                    // requests cut by a host reset
  int settled_interruptions = 0;
  realtime last_host_edge = 0.0;

  always @(posedge host_clk) begin
    last_host_edge = $realtime;
    if (!host_rst_n) begin
      host_low_edges <= host_low_edges + 1;
      host_high_edges <= 0;
    end else begin
      host_low_edges <= 0;
      if (host_high_edges < 1000)
        host_high_edges <= host_high_edges + 1;
    end

    // same allowance as on the core side
    host_in_reset = (!host_rst_n && host_low_edges >= 3) || (host_rst_n && host_high_edges < 2 && host_reset_seen);
    if (!host_rst_n && host_low_edges >= 3)
      host_reset_seen <= 1'b1;

    if (host_in_reset && reg_ack)
      fail($sformatf("reg_ack is high during the host reset, at %0t", $realtime));
    if (!host_rst_n && host_low_edges >= 3 && reg_rdata != previous_rdata)
      fail($sformatf("reg_rdata changed during the host reset, at %0t", $realtime));

    if (host_reset_seen && host_rst_n) begin
      if (reg_ack && !previous_ack && !(reg_req && previous_req) && interrupted_accesses == settled_interruptions)
        fail($sformatf("reg_ack rose without a request, at %0t", $realtime));
      if (!reg_ack && previous_ack && previous_req)
        fail($sformatf("reg_ack fell before reg_req did, at %0t", $realtime));
      if (reg_ack && previous_ack && reg_rdata != previous_rdata)
        fail($sformatf("reg_rdata changed while reg_ack was high, at %0t", $realtime));
      if (!reg_ack && previous_ack && !reg_req)
        settled_interruptions <= interrupted_accesses;
    end
    previous_ack <= reg_ack;
    previous_req <= reg_req;
    previous_rdata <= reg_rdata;
  end

  // WATCHDOG

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= RUN_LIMIT_CYCLES)
      fail($sformatf("the run is still going after %0d cycles", RUN_LIMIT_CYCLES));
    if (cycle - last_command_cycle > WATCHDOG_CYCLES && cycle - last_re_cycle > WATCHDOG_CYCLES
        && cycle - last_beat_cycle > WATCHDOG_CYCLES && cycle - last_host_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles, at cycle %0d, with %0d REs queued and %0d of %0d LLR beats left",
                     WATCHDOG_CYCLES, cycle, re_queue.size(), expected_count - next_expected(), expected_count));
  end

  // REGISTER ACCESS

  bit first_reg = 1'b0;
  realtime last_release = 0.0;
  int command_line = 0;

  // Raises reg_req in the next host cycle. After FIRST_REG that cycle must be
  // the first one after the latest reset release.
  task automatic raise_request(input logic [127:0] word);
    if (first_reg && last_host_edge > last_release)
      fail($sformatf("FIRST_REG: the first host cycle after the reset at %0t has passed", last_release));
    @(posedge host_clk);
    if (reg_ack) begin
      if (first_reg)
        fail("FIRST_REG: reg_ack is still high in the first host cycle after the reset");
      while (reg_ack)
        @(posedge host_clk);
    end
    first_reg = 1'b0;
    #(DRIVE_DELAY_NS);
    reg_write = word[127:120] == OP_REG_WRITE;
    reg_addr = word[39:32];
    if (reg_write && reg_addr == ADDR_LLR_SCALE)
      scale_written = 1'b1;
    reg_wdata = word[127:120] == OP_REG_WRITE ? word[31:0] : $urandom;
    reg_req = 1'b1;
  endtask

  // A read takes its own value, the value of the EITHER word that follows it, or either of the two.
  function automatic void check_read(input logic [127:0] word, input logic [31:0] data, input int line,
                                     input logic [31:0] other = '0, input int accept = ACCEPT_OWN,
                                     input string context_text = "");
    logic [31:0] mask = word[95:64];
    bit own_ok = (data & mask) == (word[31:0] & mask);
    bit other_ok = (data & mask) == (other & mask);
    string wanted;
    if (word[127:120] != OP_REG_READ)
      return;
    case (accept)
      ACCEPT_OTHER: wanted = $sformatf("%08h", other & mask);
      ACCEPT_BOTH: wanted = $sformatf("%08h or %08h", word[31:0] & mask, other & mask);
      default: wanted = $sformatf("%08h", word[31:0] & mask);
    endcase
    if (accept == ACCEPT_OWN ? !own_ok : accept == ACCEPT_OTHER ? !other_ok : !(own_ok || other_ok))
      fail($sformatf("cmd.hex line %0d: register 0x%02h read %08h, expected %s under mask %08h%s", line,
                     word[39:32], data, wanted, mask, context_text));
  endfunction

  task automatic register_access(input logic [127:0] word, input int line, input logic [31:0] other = '0,
                                 input int accept = ACCEPT_OWN, input bit held = 1'b0);
    logic [31:0] data;
    raise_request(word);
    if (held)
      hold_request_cycle = cycle;
    do
      @(posedge host_clk);
    while (!reg_ack);
    data = reg_rdata;
    last_host_cycle = cycle;
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    do
      @(posedge host_clk);
    while (reg_ack);
    last_host_cycle = cycle;
    check_read(word, data, line, other, accept);
  endtask

  // BACKGROUND ACCESS

  bit background_busy = 1'b0;

  task automatic background_access(input logic [127:0] word, input int line, input logic [31:0] other,
                                   input int accept);
    background_busy = 1'b1;
    register_access(word, line, other, accept);
    background_busy = 1'b0;
  endtask

  task automatic wait_background();
    while (background_busy)
      @(posedge host_clk);
  endtask

  // HELD LAST BEAT

  task automatic held_read(input logic [127:0] word, input int line, input logic [31:0] other, input int accept);
    while (!(llr_valid && llr_last && is_held_beat(next_expected()))) begin
      @(posedge clk);
      last_command_cycle = cycle;
    end
    register_access(word, line, other, accept, 1'b1);
  endtask

  // RESETS

  task automatic core_reset(input int unsigned cycles, input logic [7:0] tag);
    if (cycles < MIN_RESET_CYCLES)
      fail($sformatf("CORE_RESET of %0d cycles, under the minimum of %0d", cycles, MIN_RESET_CYCLES));
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      last_command_cycle = cycle;
    end
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    last_release = $realtime;
    if (tag != NO_TAG)
      dropped[tag] = 1'b1;
  endtask

  // With held set, reg_req stays high into the reset and falls one host cycle before the release.
  task automatic host_reset(input int unsigned cycles, input bit held);
    if (cycles < MIN_RESET_CYCLES)
      fail($sformatf("HOST_RESET of %0d cycles, under the minimum of %0d", cycles, MIN_RESET_CYCLES));
    @(posedge host_clk);
    #(DRIVE_DELAY_NS);
    host_rst_n = 1'b0;
    if (!held)
      reg_req = 1'b0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge host_clk);
      last_command_cycle = cycle;
      if (held && edge_count == cycles - 1) begin
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
      end
    end
    #(DRIVE_DELAY_NS);
    host_rst_n = 1'b1;
    last_release = $realtime;
  endtask

  // CUT ACCESS
  // A core reset falls a set number of clk cycles after reg_req rises. The host side records
  // whether it saw reg_ack before rst_n fell and, if not, at which host edge after the fall.

  bit cut_fallen = 1'b0;
  bit cut_released = 1'b0;
  bit cut_acknowledged_before = 1'b0;              // of the latest cut access
  int cut_before_count = 0;
  int cut_window_count = 0;
  int cut_after_count = 0;

  task automatic cut_reset(input int unsigned delay, input int unsigned cycles, input logic [7:0] tag);
    repeat (delay)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    cut_fallen = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      last_command_cycle = cycle;
    end
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    last_release = $realtime;
    if (tag != NO_TAG)
      dropped[tag] = 1'b1;
    cut_released = 1'b1;
  endtask

  task automatic cut_access(input logic [127:0] word, input int line, input logic [127:0] reset_word,
                            input logic [31:0] other, input bit has_other);
    logic [31:0] data;
    int edges_after_fall = 0;
    int accept;
    string context_text;
    if (reset_word[31:0] < MIN_RESET_CYCLES)
      fail($sformatf("CORE_RESET of %0d cycles, under the minimum of %0d", reset_word[31:0], MIN_RESET_CYCLES));
    cut_fallen = 1'b0;
    cut_released = 1'b0;
    raise_request(word);
    fork
      cut_reset(reset_word[63:48], reset_word[31:0], reset_word[47:40]);
    join_none
    do begin
      @(posedge host_clk);
      if (cut_fallen)
        edges_after_fall++;
    end while (!reg_ack);
    data = reg_rdata;
    last_host_cycle = cycle;
    cut_acknowledged_before = !cut_fallen;
    if (cut_fallen && !rst_n && edges_after_fall > ACK_CROSSING_HOST_CYCLES)
      fail($sformatf("cmd.hex line %0d: reg_ack rose %0d host cycles after rst_n fell, with the core still in reset",
                     line, edges_after_fall));
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    do
      @(posedge host_clk);
    while (reg_ack);
    while (!cut_released)
      @(posedge clk);
    last_host_cycle = cycle;

    if (cut_acknowledged_before) begin
      cut_before_count++;
      accept = ACCEPT_OTHER;
      context_text = $sformatf(", reg_ack seen before rst_n fell %0d cycles after reg_req", reset_word[63:48]);
    end else if (edges_after_fall <= ACK_CROSSING_HOST_CYCLES) begin
      cut_window_count++;
      accept = ACCEPT_BOTH;
      context_text = $sformatf(", rst_n fell %0d cycles after reg_req and reg_ack came at host edge %0d after",
                               reset_word[63:48], edges_after_fall);
    end else begin
      cut_after_count++;
      accept = ACCEPT_OWN;
      context_text = $sformatf(", rst_n fell %0d cycles after reg_req and reg_ack came at host edge %0d after",
                               reset_word[63:48], edges_after_fall);
    end
    if (!has_other)
      accept = ACCEPT_OWN;
    check_read(word, data, line, other, accept, context_text);
  endtask

  // A register command followed by HOST_RESET is cut by that reset two host
  // cycles after reg_req rises, whether or not it has been acknowledged.
  task automatic interrupted_access(input logic [127:0] word, input int unsigned cycles);
    raise_request(word);
    interrupted_accesses++;
    @(posedge host_clk);
    host_reset(cycles, 1'b0);
  endtask

  // A held HOST_RESET falls in the host cycle after reg_ack is seen high, before reg_req is lowered. The
  // access is complete, so its read data is checked.
  task automatic acknowledged_access(input logic [127:0] word, input int unsigned cycles);
    raise_request(word);
    do
      @(posedge host_clk);
    while (!reg_ack);
    last_host_cycle = cycle;
    check_read(word, reg_rdata, command_line);
    host_reset(cycles, 1'b1);
  endtask

  // COMMANDS

  function automatic bit beats_done_through(input logic [7:0] tag);
    int index = next_expected();
    return index >= expected_count || expected[index][47:40] > tag;
  endfunction

  event never;

  task automatic finish_run();
    wait_background();
    if (hold_active)
      fail($sformatf("the final beat of occasion %0d is still held for a read at DONE", hold_tag));
    while (re_queue.size() != 0) begin
      @(posedge clk);
      last_command_cycle = cycle;
    end
    while (next_expected() < expected_count)
      @(posedge clk);
    repeat (SETTLE_CYCLES) begin
      @(posedge clk);
      last_command_cycle = cycle;
    end
    if (llr_valid)
      fail("an LLR beat is still offered at the end of the run");
    if (first_llr_open)
      fail("no LLR followed the last final RE");
    if (test_name == "workload" && (first_llr_worst < 0 || drain_worst < 0))
      fail("the workload run measured no full occasion with llr_ready held high");
    $display("LLRs at the bounds: %0d at %0d, %0d at -%0d", upper_bound_llrs, LLR_LIMIT, lower_bound_llrs, LLR_LIMIT);
    if (cut_before_count + cut_window_count + cut_after_count > 0)
      $display("Accesses cut by a core reset: %0d acknowledged before rst_n fell, %0d within %0d host cycles after, %0d later",
               cut_before_count, cut_window_count, ACK_CROSSING_HOST_CYCLES, cut_after_count);
    if (llr_total > 0 && scale_written)
      $display("Mean LLR magnitude %0.2f over %0d LLRs, with LLR_SCALE written by the run",
               real'(llr_magnitude_sum) / real'(llr_total), llr_total);
    else if (llr_total > 0)
      $display("Mean LLR magnitude %0.2f over %0d LLRs, every occasion at the reset LLR_SCALE offset",
               real'(llr_magnitude_sum) / real'(llr_total), llr_total);
    // The workload run leaves LLR_SCALE at its reset value, so that its level is the reset value's
    // (specification, Combining and LLRs: a mean LLR magnitude of 7.6 to 16.8 at 25 dB SNR).
    if (test_name == "workload") begin
      if (scale_written)
        fail("the workload run wrote LLR_SCALE, which it must leave at its reset value");
      else if (llr_total == 0 || real'(llr_magnitude_sum) < 7.6 * real'(llr_total) ||
               real'(llr_magnitude_sum) > 16.8 * real'(llr_total))
        fail($sformatf("the workload run's mean LLR magnitude at the reset LLR_SCALE offset lies outside 7.6 to 16.8"));
    end
    if (test_name == "extremes" && (upper_bound_llrs == 0 || lower_bound_llrs == 0))
      fail($sformatf("the extremes run took no LLR at %0d or none at -%0d", LLR_LIMIT, LLR_LIMIT));
    if (first_llr_worst >= 0)
      $display("FIGURE first_llr_cycles %0d", first_llr_worst);
    if (drain_worst >= 0)
      $display("FIGURE drain_cycles %0d", drain_worst);
    $display("FIGURE lanes %0d", LANES);
    if (!failed)
      $display("BENCH PASS");
    $finish;
    @(never);
  endtask

  initial begin
    logic [127:0] word;
    logic [127:0] either;
    logic [127:0] cut_word;
    int unsigned waited;
    int line;
    int accept;
    bit has_either;
    bit cut_next = 1'b0;
    bit background_next = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("re_stall=%d", re_stall));
    void'($value$plusargs("llr_stall=%d", llr_stall));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("power_up=%s", power_up));
    if (power_up != "host_first" && power_up != "core_first")
      fail($sformatf("+power_up=%s is neither host_first nor core_first", power_up));
    if (re_stall < 0 || re_stall > 99 || llr_stall < 0 || llr_stall > 99)
      fail("stall percentages must lie in 0 to 99");
    re_random = (32'h9e37_79b9 ^ seed) | 32'h1;
    llr_random = (32'h7f4a_7c15 ^ (seed << 1)) | 32'h1;
    load_case();
    if (failed)
      @(never);
    $display("test %s: %0d commands, %0d LLR beats, re_stall %0d, llr_stall %0d, seed %0d, power-up %s, LANES %0d, host phase %.3f ns",
             test_name, command_count, expected_count, re_stall, llr_stall, seed, power_up, LANES, host_phase_ns);

    // POWER-UP RESET
    // rst_n rises only after host_rst_n has been low for 4 host cycles. The pins may then rise in
    // either order, and with core_first the host side leaves reset while the core is already idle.
    repeat (POWER_UP_HOST_CYCLES) @(posedge host_clk);
    if (power_up == "core_first") begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b1;
      repeat (POWER_UP_GAP_HOST_CYCLES) @(posedge host_clk);
      #(DRIVE_DELAY_NS);
      host_rst_n = 1'b1;
    end else begin
      #(DRIVE_DELAY_NS);
      host_rst_n = 1'b1;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b1;
    end
    last_release = $realtime;

    for (int index = 0; index < command_count; index++) begin
      word = commands[index];
      command_line = index + 1;
      last_command_cycle = cycle;
      if (!(word[127:120] inside {OP_RE, OP_RE_WAIT, OP_IDLE}))
        wait_background();
      if ((cut_next || background_next) && !(word[127:120] inside {OP_REG_WRITE, OP_REG_READ}))
        fail($sformatf("cmd.hex line %0d: a cut CORE_RESET or BACKGROUND must be followed by a register command",
                       index + 1));
      case (word[127:120])
        OP_REG_WRITE, OP_REG_READ: begin
          line = index + 1;
          has_either = 1'b0;
          either = '0;
          accept = ACCEPT_OWN;
          if (index + 1 < command_count && commands[index + 1][127:120] == OP_EITHER) begin
            if (word[127:120] != OP_REG_READ)
              fail($sformatf("cmd.hex line %0d: EITHER follows a write", index + 2));
            either = commands[index + 1];
            has_either = 1'b1;
            index++;
            case (int'(either[33:32]))
              EITHER_ANY:
                accept = ACCEPT_BOTH;
              EITHER_AFTER_CUT:
                accept = cut_acknowledged_before ? ACCEPT_OTHER : ACCEPT_OWN;
              EITHER_CUT_READ:
                if (!cut_next)
                  fail($sformatf("cmd.hex line %0d: EITHER of rule 2 after a read that is not cut", index + 1));
              default:
                fail($sformatf("cmd.hex line %0d: EITHER of rule %0d", index + 1, either[33:32]));
            endcase
          end
          if (cut_next) begin
            cut_next = 1'b0;
            cut_access(word, line, cut_word, either[31:0], has_either);
          end else if (background_next) begin
            background_next = 1'b0;
            background_line = line;
            fork
              background_access(word, line, either[31:0], accept);
            join_none
            wait (reg_req);
            background_request_cycle = cycle;
            background_watch = 1'b1;
          end else if (hold_active && hold_request_cycle < 0 && word[127:120] == OP_REG_READ) begin
            held_read(word, line, either[31:0], accept);
          end else if (index + 1 < command_count && commands[index + 1][127:120] == OP_HOST_RESET) begin
            if (commands[index + 1][32])
              acknowledged_access(word, commands[index + 1][31:0]);
            else
              interrupted_access(word, commands[index + 1][31:0]);
            index++;
          end else begin
            register_access(word, line, either[31:0], accept);
          end
        end

        OP_EITHER:
          fail($sformatf("cmd.hex line %0d: EITHER must follow a read", index + 1));

        OP_BACKGROUND:
          background_next = 1'b1;

        OP_HOLD_LAST: begin
          if (hold_active)
            fail($sformatf("cmd.hex line %0d: a second HOLD_LAST before the read of the first", index + 1));
          if (beats_done_through(word[47:40]))
            fail($sformatf("cmd.hex line %0d: the final beat of occasion %0d has already been taken", index + 1,
                           word[47:40]));
          hold_tag = word[47:40];
          hold_cycles = word[31:0];
          hold_request_cycle = -1;
          hold_active = 1'b1;
        end

        OP_RE:
          re_queue.push_back('{line: index + 1, prompt: word[67], mark: word[66], first: word[65], sos: word[64],
                               exp1: word[75:72], exp0: word[71:68], data1: word[63:32], data0: word[31:0]});

        OP_RE_WAIT:
          while (re_queue.size() != 0)
            @(posedge clk);

        OP_LLR_WAIT: begin
          waited = 0;
          while (!beats_done_through(word[47:40])) begin
            if (waited >= word[31:0])
              fail($sformatf("LLR_WAIT at cmd.hex line %0d: occasion %0d incomplete after %0d cycles",
                             index + 1, word[47:40], word[31:0]));
            @(posedge clk);
            waited++;
          end
        end

        OP_IDLE:
          repeat (word[31:0]) begin
            @(posedge clk);
            last_command_cycle = cycle;
          end

        OP_CORE_RESET:
          if (word[32]) begin
            cut_next = 1'b1;
            cut_word = word;
          end else begin
            core_reset(word[31:0], word[47:40]);
          end

        OP_HOST_RESET: begin
          if (word[32])
            fail($sformatf("cmd.hex line %0d: a held HOST_RESET must follow a register command", index + 1));
          host_reset(word[31:0], 1'b0);
        end

        OP_FIRST_REG:
          first_reg = 1'b1;

        OP_DONE:
          finish_run();

        OP_TEST_MODE: begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
          test_mode = word[0];
        end

        default:
          fail($sformatf("cmd.hex line %0d: unknown opcode 0x%02h", index + 1, word[127:120]));
      endcase
      last_command_cycle = cycle;
    end
    fail("cmd.hex has no DONE");
  end

endmodule
