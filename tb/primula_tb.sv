`timescale 1ns/1ps

module primula_tb;

  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_OPS = 1 << 16;
  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int PIPELINE_CYCLES = 29;
  localparam int DRAIN_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int WINDOW_MIN = 1000;
  localparam int WINDOW_SKIP = 64;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_READ_ONLY = 3;
  localparam int KIND_REG_RESET = 4;
  localparam int KIND_READ_EITHER = 5;

  localparam int PORT_IDLE = 0;
  localparam int PORT_WAIT_ACK = 1;
  localparam int PORT_WAIT_LOW = 2;
  localparam int PORT_HOLD = 3;
  localparam int PORT_RESET = 4;

  // design ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [13:0] adc_sin0 = '0;
  logic [13:0] adc_cos0 = '0;
  logic [13:0] adc_sin1 = '0;
  logic [13:0] adc_cos1 = '0;
  logic [13:0] adc_sin2 = '0;
  logic [13:0] adc_cos2 = '0;
  logic [13:0] adc_sin3 = '0;
  logic [13:0] adc_cos3 = '0;
  wire pos_valid;
  wire [31:0] pos_position;
  wire [23:0] pos_velocity;
  wire [3:0] pos_status;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  wire [10:0] scan_out;

  primula_enc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .adc_valid(adc_valid),
    .adc_sin0(adc_sin0),
    .adc_cos0(adc_cos0),
    .adc_sin1(adc_sin1),
    .adc_cos1(adc_cos1),
    .adc_sin2(adc_sin2),
    .adc_cos2(adc_cos2),
    .adc_sin3(adc_sin3),
    .adc_cos3(adc_cos3),
    .pos_valid(pos_valid),
    .pos_position(pos_position),
    .pos_velocity(pos_velocity),
    .pos_status(pos_status),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] counts [0:2];
  logic [115:0] stim [0:MAX_CYCLES-1];
  logic [63:0] expected [0:MAX_CYCLES-1];
  logic [63:0] expected_alt [0:MAX_CYCLES-1];
  logic [119:0] regops [0:MAX_OPS-1];

  string test_name;
  string case_dir;
  real period_ns;
  real core_skew_ns;
  real reg_skew_ns;
  int stim_count;
  int word_count;
  int op_count;
  bit alternate_words;
  bit unknown_words;

  // run state
  int cycle;
  int words_seen;
  bit undefined_words;
  int words_skipped;
  int ops_done;
  bit switched;
  int switch_word;
  bit boot_done;
  bit pulse_before;
  bit seen_valid;
  int first_sample_cycle;
  int latency;
  int window_start;
  int window_length;
  int window_words;
  realtime core_reset_fell;
  realtime core_reset_rose;
  logic [31:0] last_position;
  logic [23:0] last_velocity;
  logic [3:0] last_status;

  task automatic fail(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $fatal(1);
  endtask

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  function automatic int op_start(input int k);
    return int'(regops[k][119:96]);
  endfunction

  function automatic int op_kind(input int k);
    return int'(regops[k][95:92]);
  endfunction

  function automatic int op_deadline(input int k);
    return op_start(k) + int'(regops[k][15:0]);
  endfunction

  function automatic bit reset_in(input int c);
    return c < stim_count && (stim[c][113] || stim[c][115]);
  endfunction

  function automatic bit sample_in(input int c);
    return c >= RESET_CYCLES && c < stim_count && stim[c][112] && !reset_in(c);
  endfunction

  function automatic string word_text(input logic [59:0] word);
    return $sformatf("position %08h velocity %06h status %01h", word[59:28], word[27:4], word[3:0]);
  endfunction

  // file loading
  task automatic load_case();
    string cases_root;
    int alt_fd;
    int run_start;
    int run_length;
    int release_cycle;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    case_dir = {cases_root, "/", test_name};

    require_file({case_dir, "/counts.hex"});
    require_file({case_dir, "/stim.hex"});
    require_file({case_dir, "/expect.hex"});
    require_file({case_dir, "/regops.hex"});

    counts[0] = 'x;
    counts[1] = 'x;
    counts[2] = 'x;
    $readmemh({case_dir, "/counts.hex"}, counts);
    if ($isunknown({counts[0], counts[1], counts[2]}))
      fail("counts.hex does not hold three counts");
    stim_count = int'(counts[0]);
    word_count = int'(counts[1]);
    op_count = int'(counts[2]);
    if (stim_count < 1 || stim_count > MAX_CYCLES - 1 || word_count > MAX_CYCLES - 1 || op_count > MAX_OPS - 1)
      fail($sformatf("counts out of range: %0d cycles, %0d words, %0d operations", stim_count, word_count, op_count));

    // a sentinel past the last line catches a file longer than its count,
    // and one on the last line catches a shorter file
    stim[stim_count] = '1;
    stim[stim_count - 1] = '1;
    $readmemh({case_dir, "/stim.hex"}, stim);
    if (stim[stim_count] !== '1 || stim[stim_count - 1] === '1)
      fail($sformatf("stim.hex does not hold %0d lines", stim_count));
    for (int c = 0; c < stim_count; c++)
      if ($isunknown(stim[c]) || (stim[c][115] && stim[c][113]))
        fail($sformatf("stim.hex line %0d is malformed", c + 1));

    expected[word_count] = '1;
    if (word_count > 0)
      expected[word_count - 1] = '1;
    $readmemh({case_dir, "/expect.hex"}, expected);
    if (expected[word_count] !== '1 || (word_count > 0 && expected[word_count - 1] === '1))
      fail($sformatf("expect.hex does not hold %0d lines", word_count));

    alt_fd = $fopen({case_dir, "/expect_alt.hex"}, "r");
    alternate_words = (alt_fd != 0);
    if (alternate_words) begin
      $fclose(alt_fd);
      expected_alt[word_count] = '1;
      if (word_count > 0)
        expected_alt[word_count - 1] = '1;
      $readmemh({case_dir, "/expect_alt.hex"}, expected_alt);
      if (expected_alt[word_count] !== '1 || (word_count > 0 && expected_alt[word_count - 1] === '1))
        fail($sformatf("expect_alt.hex does not hold %0d lines", word_count));
    end else if (test_name == "projection") begin
      fail($sformatf("%s/expect_alt.hex is missing", case_dir));
    end

    regops[op_count] = '1;
    if (op_count > 0)
      regops[op_count - 1] = '1;
    $readmemh({case_dir, "/regops.hex"}, regops);
    if (regops[op_count] !== '1 || (op_count > 0 && regops[op_count - 1] === '1))
      fail($sformatf("regops.hex does not hold %0d lines", op_count));
    for (int k = 0; k < op_count; k++) begin
      if ($isunknown(regops[k]) || op_kind(k) < KIND_WRITE || op_kind(k) > KIND_READ_EITHER
          || regops[k][15:0] == 0 || (op_kind(k) == KIND_REG_RESET && regops[k][79:48] == 0))
        fail($sformatf("regops.hex line %0d is malformed", k + 1));
      if (k > 0 && op_start(k) < op_start(k - 1))
        fail($sformatf("regops.hex line %0d starts before the line above it", k + 1));
    end

    // samples within 32 cycles of a core reset release are dropped, so the
    // latency is taken from the first sample after that window
    first_sample_cycle = -1;
    release_cycle = RESET_CYCLES;
    for (int c = RESET_CYCLES; c < stim_count && first_sample_cycle < 0; c++)
      if (reset_in(c))
        release_cycle = c + 1;
      else if (stim[c][112] && c >= release_cycle + 32)
        first_sample_cycle = c;

    // longest stretch with a sample in every cycle and no core reset
    window_start = -1;
    window_length = 0;
    run_start = RESET_CYCLES;
    run_length = 0;
    for (int c = RESET_CYCLES; c < stim_count; c++) begin
      if (sample_in(c)) begin
        if (run_length == 0)
          run_start = c;
        run_length++;
        if (run_length - WINDOW_SKIP > window_length) begin
          window_start = run_start + WINDOW_SKIP;
          window_length = run_length - WINDOW_SKIP;
        end
      end else begin
        run_length = 0;
      end
    end
    if (window_length < WINDOW_MIN)
      window_start = -1;
  endtask

  // stimulus of one core cycle
  task automatic apply_stimulus(input int c);
    logic [115:0] line;
    logic reset_n;
    line = (c < stim_count) ? stim[c] : '0;
    reset_n = (c < RESET_CYCLES) ? 1'b0 : !line[113];
    if (rst_core_n && !reset_n)
      core_reset_fell = $realtime;
    if (!rst_core_n && reset_n)
      core_reset_rose = $realtime;
    rst_core_n = reset_n;
    scan_mode = line[114];
    adc_valid = line[112];
    adc_sin0 = line[111:98];
    adc_cos0 = line[97:84];
    adc_sin1 = line[83:70];
    adc_cos1 = line[69:56];
    adc_sin2 = line[55:42];
    adc_cos2 = line[41:28];
    adc_sin3 = line[27:14];
    adc_cos3 = line[13:0];
  endtask

  // position checks, on the outputs as they stand during cycle c
  task automatic check_outputs(input int c);
    logic [59:0] got;
    got = {pos_position, pos_velocity, pos_status};

    // with +unknown_words, a word with an unknown bit shows that unwritten table words have reached
    // the tile state, which only a core reset clears. words up to that reset are not compared,
    // because a four-state if can turn an unknown condition into a wrong known bit.
    if (unknown_words && !undefined_words && rst_core_n && pos_valid === 1'b1 && $isunknown(got)) begin
      undefined_words = 1'b1;
      $display("cycle %0d: word %0d holds unknown bits, words not compared until a core reset", c, words_seen);
    end

    if (c > RESET_CYCLES) begin
      if ($isunknown(pos_valid))
        fail($sformatf("cycle %0d: pos_valid %b unknown after reset", c, pos_valid));
      if (!undefined_words && $isunknown(pos_status))
        fail($sformatf("cycle %0d: pos_status %b unknown after reset", c, pos_status));
      if (seen_valid && !undefined_words && $isunknown({pos_position, pos_velocity}))
        fail($sformatf("cycle %0d: position outputs unknown: %h %h", c, pos_position, pos_velocity));
    end

    // the reset is asserted asynchronously, so the outputs must read 0 one cycle in
    if ((!rst_core_n || pulse_before) && c > 4) begin
      if (pos_valid !== 1'b0 || got !== '0)
        fail($sformatf("cycle %0d: outputs not cleared by core reset: expected valid 0, %s, got valid %b, %s",
                       c, word_text('0), pos_valid, word_text(got)));
      undefined_words = 1'b0;
    end else if (rst_core_n && pos_valid === 1'b1) begin
      if (c < PIPELINE_CYCLES || !sample_in(c - PIPELINE_CYCLES))
        fail($sformatf("cycle %0d: pos_valid high without a sample in cycle %0d: got %s", c, c - PIPELINE_CYCLES,
                       word_text(got)));
      if (words_seen >= word_count)
        fail($sformatf("cycle %0d: word %0d beyond the %0d expected: got %s", c, words_seen, word_count,
                       word_text(got)));
      if (undefined_words) begin
        words_skipped++;
      end else if (!alternate_words) begin
        if (got !== expected[words_seen][59:0])
          fail($sformatf("cycle %0d: word %0d expected %s, got %s", c, words_seen,
                         word_text(expected[words_seen][59:0]), word_text(got)));
      end else begin
        if (!switched && got !== expected[words_seen][59:0]) begin
          switched = 1'b1;
          switch_word = words_seen;
        end
        if (switched && got !== expected_alt[words_seen][59:0])
          fail($sformatf("cycle %0d: word %0d expected %s (expect.hex) or %s (expect_alt.hex), got %s",
                         c, words_seen, word_text(expected[words_seen][59:0]),
                         word_text(expected_alt[words_seen][59:0]), word_text(got)));
        if (got[0])
          fail($sformatf("cycle %0d: word %0d has status bit 0 set: %s", c, words_seen, word_text(got)));
      end

      if (!seen_valid) begin
        seen_valid = 1'b1;
        latency = (first_sample_cycle >= 0) ? c - first_sample_cycle : -1;
      end
      if (window_start >= 0 && latency >= 0 && c >= window_start + latency && c < window_start + latency + window_length)
        window_words++;
      words_seen++;
    end else if (rst_core_n && c > RESET_CYCLES) begin
      if ({pos_position, pos_velocity, pos_status} !== {last_position, last_velocity, last_status})
        fail($sformatf("cycle %0d: outputs changed while pos_valid low: expected %s, got %s", c,
                       word_text({last_position, last_velocity, last_status}), word_text(got)));
    end

    last_position = pos_position;
    last_velocity = pos_velocity;
    last_status = pos_status;
  endtask

  task automatic check_deadlines(input int c);
    for (int k = ops_done; k < op_count && op_start(k) <= c; k++)
      if (c >= op_deadline(k))
        fail($sformatf("cycle %0d: register operation %0d (kind %0d, address %03h, start %0d) not complete by cycle %0d",
                       c, k, op_kind(k), regops[k][91:80], op_start(k), op_deadline(k)));
  endtask

  // register port host and protocol checks, one step per clk_reg cycle
  task automatic register_port();
    int state;
    int now;
    int samples;
    int pulse_left;
    int hold_left;
    int next;
    bit released;
    bit booted;
    logic ack;
    logic ack_before;
    logic [31:0] rdata;
    logic [31:0] rdata_held;
    logic req_at_edge;
    logic reset_at_edge;
    realtime edge_time;

    state = PORT_IDLE;
    booted = 1'b0;
    samples = 0;
    ack_before = 1'b0;
    rdata_held = '0;
    forever begin
      @(posedge clk_reg);
      now = cycle;
      edge_time = $realtime;
      #(reg_skew_ns);
      ack = reg_ack;
      rdata = reg_rdata;
      req_at_edge = reg_req;
      reset_at_edge = rst_reg_n;
      samples++;
      released = 1'b0;

      // protocol, after two edges so that the reset has acted on a four-state start
      if (samples > 2) begin
        if (!reset_at_edge && ack !== 1'b0)
          fail($sformatf("cycle %0d: reg_ack %b during register-clock reset", now, ack));
        if ($isunknown(ack))
          fail($sformatf("cycle %0d: reg_ack unknown", now));
        if (!ack_before && ack) begin
          if (!req_at_edge)
            fail($sformatf("cycle %0d: reg_ack rose without reg_req", now));
          // core-ready is low from the reset until 32 cycles after its release. the
          // edge counts, not the sample after it, so a reset that falls between the
          // two is not blamed for an acknowledgement that rose before it
          if (edge_time > core_reset_fell
              && (!rst_core_n || edge_time <= core_reset_rose + 32.0 * period_ns))
            fail($sformatf("cycle %0d: reg_ack rose after a core reset before core-ready", now));
          rdata_held = rdata;
        end
        if (ack_before && ack && rdata !== rdata_held)
          fail($sformatf("cycle %0d: reg_rdata changed while reg_ack high: expected %08h, got %08h",
                         now, rdata_held, rdata));
        if (ack_before && !ack && req_at_edge && reset_at_edge)
          fail($sformatf("cycle %0d: reg_ack fell while reg_req high", now));
        ack_before = ack;
      end

      // sequencing
      if (!boot_done)
        continue;
      if (!booted) begin
        rst_reg_n = 1'b1;
        released = 1'b1;
        booted = 1'b1;
      end

      case (state)
        PORT_WAIT_ACK:
          if (ack === 1'b1) begin
            case (op_kind(ops_done))
              KIND_READ:
                if ((rdata & regops[ops_done][47:16]) !== (regops[ops_done][79:48] & regops[ops_done][47:16]))
                  fail($sformatf("cycle %0d: register operation %0d read %03h expected %08h mask %08h, got %08h",
                                 now, ops_done, regops[ops_done][91:80], regops[ops_done][79:48],
                                 regops[ops_done][47:16], rdata));
              KIND_READ_EITHER:
                if (rdata !== regops[ops_done][79:48] && rdata !== regops[ops_done][47:16])
                  fail($sformatf("cycle %0d: register operation %0d read %03h expected %08h or %08h, got %08h",
                                 now, ops_done, regops[ops_done][91:80], regops[ops_done][79:48],
                                 regops[ops_done][47:16], rdata));
              KIND_WRITE, KIND_READ_ONLY: ;
            endcase
            // keep the request up for 0 to 2 further cycles, so that a reg_ack
            // or reg_rdata that does not hold is seen
            hold_left = ops_done % 3;
            ops_done++;
            if (hold_left == 0) begin
              reg_req = 1'b0;
              state = PORT_WAIT_LOW;
            end else begin
              state = PORT_HOLD;
            end
          end
        PORT_HOLD: begin
          hold_left--;
          if (hold_left == 0) begin
            reg_req = 1'b0;
            state = PORT_WAIT_LOW;
          end
        end
        PORT_WAIT_LOW:
          if (ack === 1'b0)
            state = PORT_IDLE;
        PORT_RESET: begin
          pulse_left--;
          if (pulse_left == 0) begin
            rst_reg_n = 1'b1;
            released = 1'b1;
            ops_done++;
            state = PORT_IDLE;
          end
        end
        default: ;
      endcase

      // nothing starts in the cycle of a reset release, and a reset pulse does
      // not wait for the access under way
      if (released || state == PORT_RESET)
        continue;
      next = (state == PORT_WAIT_ACK) ? ops_done + 1 : ops_done;
      if (next < op_count && op_kind(next) == KIND_REG_RESET && op_start(next) <= now) begin
        if (state == PORT_WAIT_ACK) begin
          if (op_kind(ops_done) == KIND_READ || op_kind(ops_done) == KIND_READ_EITHER)
            fail($sformatf("cycle %0d: register operation %0d (read %03h) cut by the reset pulse of operation %0d",
                           now, ops_done, regops[ops_done][91:80], next));
          ops_done++;
        end
        reg_req = 1'b0;
        rst_reg_n = 1'b0;
        pulse_left = int'(regops[next][79:48]);
        state = PORT_RESET;
      end else if (state == PORT_IDLE && ops_done < op_count && op_start(ops_done) <= now) begin
        reg_write = (op_kind(ops_done) == KIND_WRITE);
        reg_addr = regops[ops_done][91:80];
        reg_wdata = (op_kind(ops_done) == KIND_WRITE) ? regops[ops_done][79:48] : '0;
        reg_req = 1'b1;
        state = PORT_WAIT_ACK;
      end
    end
  endtask

  task automatic finish_run();
    if (words_seen != word_count)
      fail($sformatf("cycle %0d: %0d of %0d words seen, next expected %s", cycle, words_seen, word_count,
                     word_text(expected[words_seen][59:0])));
    if (alternate_words && !switched)
      fail($sformatf("cycle %0d: no switch to expect_alt.hex seen", cycle));
    if (alternate_words)
      $display("switch to expect_alt.hex at word %0d", switch_word);
    if (unknown_words)
      $display("%0d of %0d words not compared", words_skipped, words_seen);
    $display("FIGURE cycles %0d", cycle);
    if (seen_valid && latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (window_start >= 0 && latency >= 0)
      $display("FIGURE words_per_kcycle %0d", (window_words * 1000) / window_length);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    unknown_words = $test$plusargs("unknown_words");
    core_skew_ns = period_ns / 8.0;
    reg_skew_ns = REG_PERIOD_NS / 8.0;
    cycle = 0;
    words_seen = 0;
    undefined_words = 1'b0;
    words_skipped = 0;
    ops_done = 0;
    switched = 1'b0;
    switch_word = -1;
    boot_done = 1'b0;
    pulse_before = 1'b0;
    seen_valid = 1'b0;
    latency = -1;
    window_words = 0;
    core_reset_fell = 0.0;
    core_reset_rose = 0.0;
    last_position = '0;
    last_velocity = '0;
    last_status = '0;
    load_case();
    $display("case %s: %0d cycles, %0d words, %0d register operations, clk_core %0.3f ns",
             test_name, stim_count, word_count, op_count, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(POWER_UP_CYCLES * period_ns + REG_PHASE_NS);
        forever begin
          clk_reg = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          clk_reg = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
      register_port();
      begin : watchdog
        int limit;
        limit = stim_count + DRAIN_CYCLES + WATCHDOG_CYCLES;
        for (int k = 0; k < op_count; k++)
          if (op_deadline(k) + DRAIN_CYCLES + WATCHDOG_CYCLES > limit)
            limit = op_deadline(k) + DRAIN_CYCLES + WATCHDOG_CYCLES;
        #((POWER_UP_CYCLES + limit) * period_ns);
        fail($sformatf("watchdog: run passed %0d cycles", limit));
      end
    join_none

    // power up with rst_core_n released and assert it only after a few clk_core
    // cycles. a reset held from time 0 leaves the synchronizer no falling edge, and
    // the flop models behind a closed clock gate then keep their power-up values.
    #(POWER_UP_CYCLES * period_ns);
    apply_stimulus(0);
    forever begin
      @(posedge clk_core);
      cycle++;
      #(core_skew_ns);
      check_outputs(cycle);
      check_deadlines(cycle);
      if (cycle == RESET_CYCLES)
        boot_done = 1'b1;
      if (cycle >= stim_count + DRAIN_CYCLES && ops_done >= op_count)
        finish_run();
      apply_stimulus(cycle);

      // a reset pulse from a quarter to three quarters of the period, between two edges
      pulse_before = cycle >= RESET_CYCLES && cycle < stim_count && stim[cycle][115];
      if (pulse_before) begin
        #(period_ns / 8.0);
        rst_core_n = 1'b0;
        core_reset_fell = $realtime;
        #(period_ns / 2.0);
        rst_core_n = 1'b1;
        core_reset_rose = $realtime;
      end
    end
  end

endmodule
