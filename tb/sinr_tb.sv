`timescale 1ns/1ps

module sinr_tb;

  // LIMITS AND TIMING
  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int POOL_DEPTH = EXPECTED_DEPTH / 8;
  localparam int POOL_BEATS = 136;
  localparam int FAILURE_LIMIT = 5;
  localparam longint PROGRESS_LIMIT = 20000;  // core cycles with no transfer and no access
  localparam longint RUN_LIMIT = 2000000;     // core cycles
  localparam int HANDSHAKE_LIMIT = 400;       // reg_clk cycles for one handshake phase
  localparam int POLL_LIMIT = 400;
  localparam int FRAME_CYCLES = 288;
  localparam longint LATENCY_LIMIT = 768;
  localparam int POOL_RESET_CYCLES = 8;
  localparam int ACCESS_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 4;
  localparam int SHORT_RESET_CYCLES = 4;
  localparam int SHORT_RESET_SWEEP = 40;     // core cycles after reg_req rises
  localparam longint DRAIN_CYCLES = 1000;
  localparam int LONG_STALL_CYCLES = 1500;
  localparam longint BUSY_MARGIN = 16;
  localparam real CLK_SKEW_NS = 0.1;
  localparam real REG_SKEW_NS = 0.3;
  localparam real REG_CLK_HALF_NS = 2.0;
  localparam real REG_CLK_OFFSET_NS = 1.337;

  // An acknowledge that the core raised just before rst_n took effect can still cross the
  // synchronizers, so a rise of reg_ack counts as a fault only this long after rst_n fell.
  localparam real ACK_CUTOFF_NS = 20.0;

  // Outside resets the interface has reg_ack rise by the fifth reg_clk edge after reg_req
  // rises and fall by the fifth edge after it falls. An access that no reset touches gets
  // eight cycles of each clock at the specified clocks, counted from the first falling
  // reg_clk edge with reg_req high and both sides out of reset.
  localparam real ACK_WINDOW_NS = 8 * 4.0 + 8 * 0.941;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] PARAMS_ADDRESS = 12'h001;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h002;
  localparam logic [11:0] UE_ENABLE_ADDRESS = 12'h003;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] POOLS_ACCEPTED_ADDRESS = 12'h008;
  localparam logic [11:0] POOLS_DROPPED_ADDRESS = 12'h009;
  localparam logic [11:0] CANDIDATES_INVALID_ADDRESS = 12'h00A;
  localparam logic [11:0] TABLE0_ADDRESS = 12'h100;
  localparam logic [11:0] TABLE1_ADDRESS = 12'h140;
  localparam logic [31:0] ID_VALUE = 32'h53494E52;

  // DESIGN PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  sinr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  string        test_name = "";
  logic [143:0] stimulus [STIMULUS_DEPTH];
  logic [191:0] expected [EXPECTED_DEPTH];
  logic [8:0]   tables [192];
  logic [31:0]  config_words [16];
  int           stimulus_count = 0;
  int           expected_count = 0;
  int           pool_count = 0;
  int           inv_interval = 0;
  int           first_pool_after_reset = 0;

  // framing of the stimulus
  int pool_ending_at [STIMULUS_DEPTH];        // accepted pool that the beat completes, else -1
  int pools_before [STIMULUS_DEPTH];          // accepted pools fed wholly before the beat
  int pool_first_beat [POOL_DEPTH];

  // per pool
  longint input_done_cycle [POOL_DEPTH];
  longint first_result_cycle [POOL_DEPTH];
  longint last_result_cycle [POOL_DEPTH];
  int     pool_select [POOL_DEPTH];           // bank the pool must show, -1 when not known
  int     pool_alternative [POOL_DEPTH];      // -1 until received
  bit     pool_received [POOL_DEPTH];

  // RUN STATE
  int     failures = 0;
  longint cycle = 0;                          // rising clk edges so far
  longint last_progress = 0;
  int     beats_fed = 0;
  int     pools_fed = 0;
  int     result_pool = 0;
  int     result_beat = 0;
  int     alternative = 0;
  int     stage = 0;                          // 0 bank 0, 1 bank 1, 2 rewritten bank 0
  bit     alternative_seen [3] = '{0, 0, 0};
  bit     stream_open = 0;
  bit     register_open = 0;
  bit     traffic_reset_done = 0;
  bit     backpressure_stop = 0;
  bit     flip_back_done = 0;
  int     hold_pool = -1;

  // resets
  int      core_reset_edges = 0;
  int      core_release_edges = 0;
  int      core_reset_held = 0;
  realtime core_reset_time = 0;
  realtime core_release_time = 0;
  int      reg_reset_edges = 0;
  int      reg_release_edges = 0;
  int      reg_reset_held = 0;

  // table select as the bench last set it
  int     select_known = 0;
  bit     select_valid = 1;
  longint select_change_cycle = 0;
  bit     control_pending = 0;
  int     control_pending_value = 0;

  // register port
  bit          register_port_taken = 0;
  logic [31:0] access_data = '0;
  longint      ack_cycle = 0;
  realtime     ack_time = 0;
  bit          reg_ack_before = 0;
  bit          reg_req_before = 0;
  logic [31:0] rdata_before = '0;
  bit          access_read = 0;
  bit          access_cut = 0;

  // STATUS observations of the bank flip
  int     observation_count = 0;
  int     observation_bank [POLL_LIMIT + 4];
  bit     observation_busy [POLL_LIMIT + 4];
  longint observation_cycle [POLL_LIMIT + 4];

  // FAILURES
  function automatic void stop_run();
    $display("%s: fed %0d of %0d beats, received %0d of %0d pools (beat %0d), cycle %0d",
             test_name, beats_fed, stimulus_count, result_pool, pool_count, result_beat, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("FAIL %s: %s", test_name, message);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      $display("FAIL %s: stopped after %0d failures", test_name, failures);
      stop_run();
    end
  endfunction

  function automatic void fail_stop(string message);
    $display("FAIL %s: %s", test_name, message);
    failures++;
    stop_run();
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #(REG_CLK_OFFSET_NS);
    forever begin
      #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      core_release_edges = core_release_edges + 1;
    end else begin
      core_reset_edges = core_reset_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_release_edges = reg_release_edges + 1;
    end else begin
      reg_reset_edges = reg_reset_edges + 1;
    end
  end

  task automatic core_edge();
    @(posedge clk);
    #(CLK_SKEW_NS);
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_SKEW_NS);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail_stop($sformatf("watchdog: nothing moved for %0d cycles", PROGRESS_LIMIT));
    end
    if (cycle > RUN_LIMIT) begin
      fail_stop($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  end

  // RESET CONTROL
  // The logic behind a port is in reset from the third rising edge after its reset falls
  // (two synchronizer stages) until two edges after it rises.
  function automatic bit core_in_reset();
    return (!rst_n && core_reset_edges >= 3) || (rst_n && core_reset_held >= 3 && core_release_edges <= 1);
  endfunction

  function automatic bit bridge_in_reset();
    return (!reg_rst_n && reg_reset_edges >= 3) || (reg_rst_n && reg_reset_held >= 3 && reg_release_edges <= 1);
  endfunction

  function automatic void core_reset_assert();
    rst_n = 0;
    core_reset_edges = 0;
    core_reset_time = $realtime;
    if (!control_pending) begin
      select_known = 0;
      select_valid = 1;
    end
    select_change_cycle = cycle;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1;
    core_reset_held = core_reset_edges;
    core_release_edges = 0;
    core_release_time = $realtime;
  endfunction

  function automatic void reg_reset_assert();
    reg_rst_n = 0;
    reg_req = 0;
    access_cut = 1;
    reg_reset_edges = 0;
  endfunction

  function automatic void reg_reset_release();
    reg_rst_n = 1;
    reg_reset_held = reg_reset_edges;
    reg_release_edges = 0;
  endfunction

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) core_edge();
    core_reset_release();
  endtask

  // REGISTER REQUESTER
  task automatic reg_lock();
    while (register_port_taken) begin
      @(negedge reg_clk);
    end
    register_port_taken = 1;
  endtask

  function automatic void reg_unlock();
    register_port_taken = 0;
  endfunction

  // Callers come from a falling edge or just after a rising one, where reg_ack is settled,
  // so the next request can follow the acknowledge at the earliest the handshake allows.
  task automatic reg_wait_idle();
    int count = 0;
    while (reg_ack) begin
      count++;
      if (count >= HANDSHAKE_LIMIT) begin
        fail_stop("reg_ack stays high with no request");
      end
      @(negedge reg_clk);
    end
  endtask

  function automatic void reg_raise(logic write, logic [11:0] address, logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    access_read = !write;
    access_cut = !reg_rst_n || !rst_n;
    if (write && address == CONTROL_ADDRESS) begin
      control_pending = 1;
      control_pending_value = int'(data[0]);
      select_valid = 0;
      select_change_cycle = cycle;
    end
  endfunction

  task automatic reg_wait_ack();
    int count = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) break;
      count++;
      if (count >= HANDSHAKE_LIMIT) begin
        fail_stop($sformatf("no reg_ack for the access to 0x%03h (write %0d)", reg_addr, reg_we));
      end
    end
    access_data = reg_rdata;
    ack_cycle = cycle;
    ack_time = $realtime;
    last_progress = cycle;
    if (control_pending && reg_we && reg_addr == CONTROL_ADDRESS) begin
      control_pending = 0;
      select_known = control_pending_value;
      select_valid = 1;
      select_change_cycle = cycle;
    end
  endtask

  task automatic reg_drop();
    int count = 0;
    reg_edge();
    reg_req = 0;

    // address and data are free from the next cycle
    reg_edge();
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;

    @(negedge reg_clk);
    while (reg_ack) begin
      count++;
      if (count >= HANDSHAKE_LIMIT) begin
        fail_stop("reg_ack stays high after reg_req fell");
      end
      @(negedge reg_clk);
    end
  endtask

  task automatic reg_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    reg_lock();
    reg_wait_idle();
    reg_edge();
    reg_raise(write, address, data);
    reg_wait_ack();
    read_data = access_data;
    reg_drop();
    reg_unlock();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, wanted));
    end
  endtask

  // bank 0 as written first (part 0) or rewritten (part 2)
  task automatic read_tables(int bank0_part);
    for (int i = 0; i < 64; i++) begin
      reg_expect(TABLE0_ADDRESS + 12'(i), {24'd0, tables[bank0_part * 64 + i][7:0]}, $sformatf("TABLE0[%0d]", i));
      reg_expect(TABLE1_ADDRESS + 12'(i), {24'd0, tables[64 + i][7:0]}, $sformatf("TABLE1[%0d]", i));
    end
  endtask

  // REGISTER PORT MONITOR
  // reg_ack may fall under a request only when a reset has cut the access.
  always @(negedge reg_clk) begin
    if (!rst_n) access_cut = 1;
    if (bridge_in_reset() && reg_ack) begin
      fail("reg_ack high while reg_rst_n holds the bridge in reset");
    end
    if (register_open && reg_ack && !reg_ack_before && !rst_n && $realtime - core_reset_time > ACK_CUTOFF_NS) begin
      fail("reg_ack rose while rst_n held the core in reset");
    end
    if (register_open && reg_rst_n && !bridge_in_reset()) begin
      if (reg_ack && !reg_ack_before && !reg_req_before) begin
        fail($sformatf("reg_ack rose with no request (address 0x%03h)", reg_addr));
      end
      if (!reg_ack && reg_ack_before && reg_req_before && reg_req && !access_cut) begin
        fail($sformatf("reg_ack fell before reg_req (address 0x%03h)", reg_addr));
      end
      if (reg_ack && reg_ack_before && access_read && reg_rdata !== rdata_before) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", rdata_before, reg_rdata));
      end
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // ACKNOWLEDGE WINDOW
  int      window_state = 0;          // 0 idle, 1 timing, 2 acknowledged or cut
  bit      window_request_before = 0;
  realtime window_request_time = 0;
  realtime window_start = 0;
  realtime window_longest = 0;
  int      windows_timed = 0;

  always @(negedge reg_clk) begin
    bit settled;
    if (reg_req && !window_request_before) begin
      window_request_time = $realtime;
    end
    settled = register_open && rst_n && reg_rst_n && core_release_edges >= 3 && reg_release_edges >= 3
              && !access_cut && core_reset_time < window_request_time;
    if (!reg_req) begin
      window_state = 0;
    end else if (window_state == 0 && settled && !reg_ack) begin
      window_state = 1;
      window_start = $realtime;
    end else if (window_state == 1 && !settled) begin
      window_state = 2;
    end else if (window_state == 1 && reg_ack) begin
      window_state = 2;
      windows_timed++;
      if ($realtime - window_start > window_longest) window_longest = $realtime - window_start;
      if ($realtime - window_start > ACK_WINDOW_NS) begin
        fail($sformatf("reg_ack for the access to 0x%03h after %0.1f ns, outside the acknowledge window of %0.1f ns",
                       reg_addr, $realtime - window_start, ACK_WINDOW_NS));
      end
    end
    window_request_before = reg_req;
  end

  // RESULT CHECKER
  function automatic void take_result(logic [63:0] data, logic last, longint at);
    logic [191:0] line;
    logic [63:0] wanted;
    int pool;
    last_progress = at;
    if (result_pool >= pool_count) begin
      fail($sformatf("extra result beat 0x%016h at cycle %0d after all %0d pools", data, at, pool_count));
      return;
    end
    pool = result_pool;
    line = expected[pool * 8 + result_beat];

    // alternative by the bank of the first beat
    if (result_beat == 0) begin
      if (data[49]) begin
        if (stage == 2) begin
          fail($sformatf("pool %0d scored with bank 1 after a pool scored with the rewritten bank 0", pool));
        end
        alternative = 1;
        if (stage == 0) stage = 1;
      end else begin
        alternative = (stage == 0) ? 0 : 2;
        stage = alternative;
      end
      alternative_seen[alternative] = 1;
      pool_alternative[pool] = alternative;
      first_result_cycle[pool] = at;
      if (pool_select[pool] >= 0 && select_change_cycle < input_done_cycle[pool] && int'(data[49]) != pool_select[pool]) begin
        fail($sformatf("pool %0d beat 0: scored with bank %0d, but TABLE_SELECT was %0d when it was fed",
                       pool, data[49], pool_select[pool]));
      end
    end

    wanted = line[64 * alternative +: 64];
    if (data !== wanted) begin
      fail($sformatf("pool %0d beat %0d: m_axis_tdata 0x%016h, expected 0x%016h (alternative %0d)",
                     pool, result_beat, data, wanted, alternative));
    end
    if (last !== (result_beat == 7)) begin
      fail($sformatf("pool %0d beat %0d: m_axis_tlast %0d, expected %0d", pool, result_beat, last, result_beat == 7));
    end

    result_beat++;
    if (result_beat == 8) begin
      last_result_cycle[pool] = at;
      pool_received[pool] = 1;
      result_pool++;
      result_beat = 0;
    end
  endfunction

  // A core reset in mid-traffic loses every pool not wholly received before it, so the next
  // pool out must be the first one fed after the reset.
  function automatic void resynchronize_results();
    if (result_beat != 0) begin
      $display("%s: pool %0d cut by the core reset after %0d beats", test_name, result_pool, result_beat);
      result_pool++;
      result_beat = 0;
    end
    if (result_pool > first_pool_after_reset) begin
      fail($sformatf("pool %0d was received before the core reset that precedes it", first_pool_after_reset));
    end else begin
      if (result_pool < first_pool_after_reset) begin
        $display("%s: pools %0d to %0d lost in the core reset", test_name, result_pool, first_pool_after_reset - 1);
      end
      result_pool = first_pool_after_reset;
    end
  endfunction

  // STREAM MONITOR
  // Every process drives just after a rising edge and samples at the falling edge, so a
  // sample shows what the next rising edge will see.
  bit          result_waiting = 0;
  logic [63:0] waiting_data = '0;
  logic        waiting_last = 0;

  always @(negedge clk) begin
    if (core_in_reset()) begin
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high at cycle %0d while rst_n holds the core in reset", cycle + 1));
      end
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high at cycle %0d while rst_n holds the core in reset", cycle + 1));
      end
    end
    if (stream_open) begin
      if (result_waiting && rst_n) begin
        if (!m_axis_tvalid) begin
          fail($sformatf("pool %0d beat %0d: m_axis_tvalid fell at cycle %0d while the beat waited",
                         result_pool, result_beat, cycle + 1));
        end else if (m_axis_tdata !== waiting_data || m_axis_tlast !== waiting_last) begin
          fail($sformatf("pool %0d beat %0d: changed from 0x%016h to 0x%016h while waiting",
                         result_pool, result_beat, waiting_data, m_axis_tdata));
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_result(m_axis_tdata, m_axis_tlast, cycle + 1);
      end
      result_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
      waiting_data = m_axis_tdata;
      waiting_last = m_axis_tlast;
    end
  end

  // CASE FILES
  task automatic load_case();
    string folder;
    int count;
    bit discarding;
    int accepted;
    int first;
    int resets;
    logic [143:0] beat;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail_stop("no +test=NAME given");
    end
    folder = {"tests/cases/", test_name, "/"};

    // sentinels show a short or missing file
    for (int i = 0; i < 16; i++) config_words[i] = '1;
    for (int i = 0; i < 192; i++) tables[i] = 9'h100;
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '1;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "tables.hex"}, tables);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);

    for (int i = 9; i < 16; i++) begin
      if (config_words[i] != 0) fail_stop($sformatf("config.hex line %0d is 0x%08h, not 0", i, config_words[i]));
    end
    for (int i = 0; i < 192; i++) begin
      if (tables[i][8]) fail_stop($sformatf("tables.hex has no line %0d", i));
    end
    inv_interval = int'(config_words[2]);
    if (!(inv_interval inside {8, 9, 12, 16})) fail_stop($sformatf("INV_INTERVAL %0d in config.hex", inv_interval));
    expected_count = int'(config_words[6]);
    stimulus_count = int'(config_words[7]);
    first_pool_after_reset = int'(config_words[8]);
    if (stimulus_count < 1 || stimulus_count >= STIMULUS_DEPTH) fail_stop($sformatf("stimulus count %0d", stimulus_count));
    if (expected_count >= EXPECTED_DEPTH || expected_count % 8 != 0) fail_stop($sformatf("expected count %0d", expected_count));
    if (stimulus[stimulus_count - 1] == '1 || stimulus[stimulus_count] != '1) begin
      fail_stop($sformatf("stimulus.hex does not hold %0d lines", stimulus_count));
    end
    if ((expected_count > 0 && expected[expected_count - 1] == '1) || expected[expected_count] != '1) begin
      fail_stop($sformatf("expected.hex does not hold %0d lines", expected_count));
    end
    pool_count = expected_count / 8;

    // framing
    count = 0;
    discarding = 0;
    accepted = 0;
    first = 0;
    resets = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      beat = stimulus[i];
      pool_ending_at[i] = -1;
      if (beat[131]) fail_stop($sformatf("stimulus line %0d sets the reserved bit 131", i));
      if (beat[129] && beat[130]) fail_stop($sformatf("stimulus line %0d asks for both kinds of reset", i));
      if (beat[129] || beat[130]) begin
        count = 0;
        discarding = 0;
      end
      if (beat[130]) begin
        resets++;
        if (accepted != first_pool_after_reset) begin
          fail_stop($sformatf("the core reset at stimulus line %0d follows %0d pools, but config.hex line 8 gives %0d",
                              i, accepted, first_pool_after_reset));
        end
      end
      pools_before[i] = accepted;
      if (discarding) begin
        if (beat[128]) discarding = 0;
      end else begin
        if (count == 0) first = i;
        count++;
        if (beat[128]) begin
          if (count == POOL_BEATS) begin
            if (accepted >= POOL_DEPTH) fail_stop("too many pools");
            pool_ending_at[i] = accepted;
            pool_first_beat[accepted] = first;
            accepted++;
          end
          count = 0;
        end else if (count == POOL_BEATS) begin
          discarding = 1;
          count = 0;
        end
      end
    end
    if (resets > 1) fail_stop("more than one core reset in mid-traffic");
    if (accepted != pool_count) begin
      fail_stop($sformatf("the stimulus frames %0d pools, but expected.hex holds %0d", accepted, pool_count));
    end

    for (int j = 0; j < POOL_DEPTH; j++) begin
      input_done_cycle[j] = 0;
      first_result_cycle[j] = 0;
      last_result_cycle[j] = 0;
      pool_select[j] = -1;
      pool_alternative[j] = -1;
      pool_received[j] = 0;
    end
    $display("%s: %0d beats, %0d pools, INV_INTERVAL %0d", test_name, stimulus_count, pool_count, inv_interval);
  endtask

  // INPUT FEEDER
  function automatic void input_accepted(int index, longint at);
    int pool;
    last_progress = at;
    beats_fed = index + 1;
    pool = pool_ending_at[index];
    if (pool >= 0) begin
      input_done_cycle[pool] = at;
      pool_select[pool] = select_valid ? select_known : -1;
      pools_fed = pool + 1;
    end
  endfunction

  function automatic void feed_idle();
    s_axis_tvalid = 0;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tlast = 1'($urandom);
  endfunction

  task automatic drained_reset(int index);
    while (!(result_pool >= pools_before[index] && result_beat == 0)) core_edge();
    core_reset_pulse(POOL_RESET_CYCLES);
    reg_write(CONTROL_ADDRESS, config_words[1]);
    reg_write(UE_ENABLE_ADDRESS, config_words[0]);
    core_edge();
  endtask

  task automatic traffic_reset();
    core_reset_pulse(POOL_RESET_CYCLES);
    traffic_reset_done = 1;
    resynchronize_results();
  endtask

  task automatic feed_stream();
    logic [143:0] beat;
    bit taken;
    core_edge();
    for (int index = 0; index < stimulus_count; index++) begin
      beat = stimulus[index];
      if (beat[129]) drained_reset(index);
      if (beat[130]) traffic_reset();
      repeat (int'(beat[143:132])) begin
        core_edge();
        last_progress = cycle;
      end
      if (hold_pool >= 0 && index == pool_first_beat[hold_pool]) begin
        while (!flip_back_done) core_edge();
      end

      // present and wait for tready
      s_axis_tdata = beat[127:0];
      s_axis_tlast = beat[128];
      s_axis_tvalid = 1;
      forever begin
        @(negedge clk);
        taken = s_axis_tready;
        core_edge();
        if (taken) break;
      end
      input_accepted(index, cycle);
      feed_idle();
    end
  endtask

  // RESULT BACK-PRESSURE
  task automatic result_backpressure();
    bit ready = 1;
    int remaining = 0;
    int draw;
    bit long_stall_done = 0;
    while (!backpressure_stop) begin
      core_edge();
      if (!long_stall_done && result_pool >= 1 && result_beat >= 3) begin
        long_stall_done = 1;
        ready = 0;
        remaining = LONG_STALL_CYCLES;
      end else if (remaining <= 0) begin
        if (ready) begin
          ready = 0;
          draw = int'($urandom_range(99));
          if (draw < 70) remaining = int'($urandom_range(6, 1));
          else if (draw < 95) remaining = int'($urandom_range(120, 8));
          else remaining = int'($urandom_range(1400, 300));
        end else begin
          ready = 1;
          remaining = int'($urandom_range(32, 1));
        end
      end
      m_axis_tready = ready;
      remaining--;
    end
    m_axis_tready = 1;
  endtask

  // BANK FLIP
  function automatic void observe_status(int bank, logic [31:0] status);
    observation_bank[observation_count] = bank;
    observation_busy[observation_count] = status[bank];
    observation_cycle[observation_count] = ack_cycle;
    observation_count++;
  endfunction

  task automatic bank_flip();
    int flip_after;
    int polls;
    logic [31:0] status;
    if (config_words[1][0] != 0) fail_stop("bankflip must start on table bank 0");
    if (pool_count < 5) fail_stop("bankflip needs at least five pools");
    flip_after = pool_count >= 10 ? 2 : 1;
    hold_pool = pool_count - 2;

    // away from bank 0 while pools that sampled it are in flight
    while (pools_fed <= flip_after) core_edge();
    reg_write(CONTROL_ADDRESS, 32'd1);
    reg_read(STATUS_ADDRESS, status);
    observe_status(0, status);
    if (!status[1]) fail($sformatf("STATUS 0x%08h after selecting bank 1: BANK1_BUSY low", status));

    polls = 0;
    while (status[0]) begin
      polls++;
      if (polls > POLL_LIMIT) fail_stop($sformatf("BANK0_BUSY still high after %0d polls", POLL_LIMIT));
      reg_read(STATUS_ADDRESS, status);
      observe_status(0, status);
    end
    $display("%s: BANK0_BUSY low after %0d polls, cycle %0d", test_name, polls + 1, cycle);

    // rewrite bank 0, then select it again
    for (int i = 0; i < 64; i++) begin
      reg_write(TABLE0_ADDRESS + 12'(i), {24'd0, tables[128 + i][7:0]});
    end
    reg_write(CONTROL_ADDRESS, 32'd0);
    reg_read(STATUS_ADDRESS, status);
    observe_status(1, status);
    if (!status[0]) fail($sformatf("STATUS 0x%08h after selecting bank 0 again: BANK0_BUSY low", status));
    flip_back_done = 1;
    $display("%s: bank 0 rewritten and selected again at cycle %0d", test_name, cycle);
    read_tables(2);
  endtask

  // A pool whose first result beat leaves well after a STATUS read had not scored its last
  // candidate when the core answered, so the busy bit of its bank must have read high.
  task automatic check_flip();
    bit in_flight = 0;
    for (int o = 0; o < observation_count; o++) begin
      for (int j = 0; j < pool_count; j++) begin
        if (pool_received[j] && pool_alternative[j] == observation_bank[o]
            && first_result_cycle[j] > observation_cycle[o] + BUSY_MARGIN) begin
          if (o == 0) in_flight = 1;
          if (!observation_busy[o]) begin
            fail($sformatf("BANK%0d_BUSY read low at cycle %0d while pool %0d, which sampled bank %0d, was in flight",
                           observation_bank[o], observation_cycle[o], j, observation_bank[o]));
          end
        end
      end
    end
    if (!in_flight) fail("no pool on bank 0 was in flight at the STATUS read after the flip");
    if (!alternative_seen[0] || !alternative_seen[1] || !alternative_seen[2]) begin
      fail($sformatf("pools seen on bank 0 %0d, bank 1 %0d, rewritten bank 0 %0d: the flip did not take effect",
                     alternative_seen[0], alternative_seen[1], alternative_seen[2]));
    end
  endtask

  // CORE RESET DURING ACCESSES
  bit core_reset_holding = 0;

  initial begin
    forever begin
      wait (core_reset_holding);
      repeat (ACCESS_RESET_CYCLES) core_edge();
      core_reset_release();
      core_reset_holding = 0;
    end
  end

  task automatic access_under_core_reset(logic write, logic [11:0] address, logic [31:0] data, int delay,
                                         output logic [31:0] read_data);
    reg_lock();
    reg_wait_idle();
    reg_edge();
    reg_raise(write, address, data);
    if (delay > 0) repeat (delay) core_edge();
    core_reset_assert();
    core_reset_holding = 1;
    reg_wait_ack();
    while (core_reset_holding) core_edge();
    read_data = access_data;
    if (delay == 0 && ack_time <= core_release_time) begin
      fail($sformatf("access to 0x%03h (write %0d) acknowledged while rst_n held the core in reset", address, write));
    end
    reg_drop();
    reg_unlock();
  endtask

  task automatic access_after_core_reset(logic write, logic [11:0] address, logic [31:0] data,
                                         output logic [31:0] read_data);
    reg_lock();
    reg_wait_idle();
    reg_edge();
    core_reset_assert();
    repeat (3) reg_edge();
    core_reset_release();
    reg_raise(write, address, data);
    reg_wait_ack();
    read_data = access_data;
    reg_drop();
    reg_unlock();
  endtask

  // A short rst_n can cut a read at any point of its handshake. The read must still return
  // its own entry, whether or not the core performs it twice, and the read that follows
  // at once must not take the acknowledge of the cut one.
  task automatic read_across_short_reset(int delay, logic [11:0] address, logic [31:0] wanted);
    bit pulse_done = 0;
    reg_lock();
    reg_wait_idle();
    reg_edge();
    reg_raise(0, address, '0);
    fork
      begin
        repeat (delay) core_edge();
        core_reset_pulse(SHORT_RESET_CYCLES);
        pulse_done = 1;
      end
    join_none
    reg_wait_ack();
    if (access_data !== wanted) begin
      fail($sformatf("read of 0x%03h with rst_n %0d cycles after reg_req gives 0x%08h, expected 0x%08h",
                     address, delay, access_data, wanted));
    end
    reg_drop();

    reg_wait_idle();
    reg_edge();
    reg_raise(0, ID_ADDRESS, '0);
    reg_wait_ack();
    if (access_data !== ID_VALUE) begin
      fail($sformatf("ID read just after a read cut %0d cycles in gives 0x%08h", delay, access_data));
    end
    reg_drop();
    while (!pulse_done) core_edge();
    reg_unlock();
  endtask

  task automatic core_reset_accesses();
    logic [31:0] data;
    logic [7:0] entry;

    // requests raised with rst_n
    access_under_core_reset(1, UE_ENABLE_ADDRESS, 32'hA5, 0, data);
    reg_expect(UE_ENABLE_ADDRESS, 32'hA5, "UE_ENABLE written across a core reset");
    access_under_core_reset(0, UE_ENABLE_ADDRESS, '0, 0, data);
    if (data !== 32'hFF) fail($sformatf("UE_ENABLE read across a core reset gives 0x%08h, expected 0xff", data));

    // rst_n while the core may already have performed the access
    entry = tables[63][7:0];
    access_under_core_reset(1, TABLE0_ADDRESS + 12'd63, {24'd0, ~entry}, 5, data);
    reg_expect(TABLE0_ADDRESS + 12'd63, {24'd0, ~entry}, "TABLE0[63] written across a core reset");
    reg_write(TABLE0_ADDRESS + 12'd63, {24'd0, entry});
    access_under_core_reset(0, TABLE1_ADDRESS, '0, 5, data);
    if (data !== {24'd0, tables[64][7:0]}) begin
      fail($sformatf("TABLE1[0] read across a core reset gives 0x%08h, expected 0x%08h", data, tables[64][7:0]));
    end

    // short resets swept across a read, the next read raised at once
    for (int delay = 0; delay < SHORT_RESET_SWEEP; delay++) begin
      read_across_short_reset(delay, TABLE1_ADDRESS + 12'(delay), {24'd0, tables[64 + delay][7:0]});
    end

    // accesses in the first cycle after rst_n rises
    reg_write(UE_ENABLE_ADDRESS, 32'h3C);
    access_after_core_reset(0, UE_ENABLE_ADDRESS, '0, data);
    if (data !== 32'hFF) fail($sformatf("UE_ENABLE read just after a core reset gives 0x%08h, expected 0xff", data));
    access_after_core_reset(1, CONTROL_ADDRESS, 32'd1, data);
    reg_expect(CONTROL_ADDRESS, 32'd1, "CONTROL written just after a core reset");
  endtask

  // REGISTER SIDE RESET
  task automatic bridge_reset_traffic();
    int bank;
    logic [11:0] address;
    logic [31:0] value;

    bank = 1 - int'(config_words[1][0]);
    address = (bank == 0 ? TABLE0_ADDRESS : TABLE1_ADDRESS) + 12'd9;
    value = {24'd0, ~tables[bank * 64 + 9][7:0]};
    while (beats_fed < POOL_BEATS + 60 && beats_fed < stimulus_count / 2) core_edge();
    reg_lock();
    reg_wait_idle();

    // idle port, then a read in the first cycle after
    reg_edge();
    reg_reset_assert();
    repeat (REG_RESET_CYCLES) reg_edge();
    reg_reset_release();
    reg_raise(0, ID_ADDRESS, '0);
    reg_wait_ack();
    if (access_data !== ID_VALUE) fail($sformatf("ID read just after reg_rst_n gives 0x%08h", access_data));
    reg_drop();

    // write of the unused bank cut before its acknowledge, repeated at once after
    reg_edge();
    reg_raise(1, address, value);
    reg_edge();
    reg_reset_assert();
    repeat (REG_RESET_CYCLES) reg_edge();
    reg_reset_release();
    reg_raise(1, address, value);
    reg_wait_ack();
    reg_drop();

    // read cut while reg_ack is high, another read at once, then the cut one again
    reg_edge();
    reg_raise(0, address, '0);
    reg_wait_ack();
    reg_edge();
    reg_reset_assert();
    repeat (REG_RESET_CYCLES) reg_edge();
    reg_reset_release();
    reg_raise(0, ID_ADDRESS, '0);
    reg_wait_ack();
    if (access_data !== ID_VALUE) fail($sformatf("ID read just after a cut read gives 0x%08h", access_data));
    reg_drop();
    reg_edge();
    reg_raise(0, address, '0);
    reg_wait_ack();
    if (access_data !== value) begin
      fail($sformatf("table entry 0x%03h read after reg_rst_n gives 0x%08h, expected 0x%08h", address, access_data, value));
    end
    reg_drop();
    reg_unlock();
    $display("%s: register side reset three times by cycle %0d", test_name, cycle);
  endtask

  // TRAFFIC PROCESSES
  bit traffic_started = 0;
  bit feed_done = 0;
  bit action_done = 0;

  initial begin
    wait (traffic_started);
    feed_stream();
    feed_done = 1;
  end

  initial begin
    wait (traffic_started);
    if (test_name == "bankflip") bank_flip();
    if (test_name == "reg_reset") bridge_reset_traffic();
    action_done = 1;
  end

  initial begin
    wait (traffic_started);
    if (test_name == "backpressure") result_backpressure();
  end

  function automatic int received_pools();
    int count = 0;
    for (int j = 0; j < pool_count; j++) count += int'(pool_received[j]);
    return count;
  endfunction

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;
    longint worst_interval;
    longint worst_latency;
    longint drain_end;

    load_case();

    // both resets, then a read in the first reg_clk cycle
    repeat (16) core_edge();
    core_reset_release();
    stream_open = 1;
    repeat (4) reg_edge();
    reg_reset_release();
    register_open = 1;
    reg_lock();
    reg_raise(0, ID_ADDRESS, '0);
    reg_wait_ack();
    if (access_data !== ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", access_data, ID_VALUE));
    reg_drop();
    reg_unlock();

    // identity and reset values
    reg_expect(PARAMS_ADDRESS, {16'd0, 8'(FRAME_CYCLES / inv_interval), 8'(inv_interval)}, "PARAMS");
    reg_expect(CONTROL_ADDRESS, 32'd0, "CONTROL after reset");
    reg_expect(UE_ENABLE_ADDRESS, 32'hFF, "UE_ENABLE after reset");
    reg_write(ID_ADDRESS, 32'd0);
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    reg_write(12'h0FF, 32'hFFFFFFFF);
    reg_expect(12'h0FF, 32'd0, "unmapped 0x0ff");
    reg_expect(12'h005, 32'd0, "unmapped 0x005");
    reg_expect(12'h180, 32'd0, "unmapped 0x180");

    // both table banks, bank 0 first so that a write leaking into bank 0 shows
    for (int i = 0; i < 64; i++) reg_write(TABLE0_ADDRESS + 12'(i), {24'd0, tables[i][7:0]});
    for (int i = 0; i < 64; i++) reg_write(TABLE1_ADDRESS + 12'(i), {24'd0, tables[64 + i][7:0]});
    read_tables(0);

    if (test_name == "core_reset") core_reset_accesses();

    reg_write(CONTROL_ADDRESS, config_words[1]);
    reg_write(UE_ENABLE_ADDRESS, config_words[0]);
    reg_expect(CONTROL_ADDRESS, {31'd0, config_words[1][0]}, "CONTROL");
    reg_expect(UE_ENABLE_ADDRESS, {24'd0, config_words[0][7:0]}, "UE_ENABLE");

    // traffic
    traffic_started = 1;
    wait (feed_done && action_done);
    while (result_pool < pool_count) core_edge();
    backpressure_stop = 1;
    m_axis_tready = 1;

    // nothing more may leave
    drain_end = cycle + DRAIN_CYCLES;
    while (cycle < drain_end) begin
      core_edge();
      last_progress = cycle;
    end

    // counters and status
    reg_expect(POOLS_ACCEPTED_ADDRESS, {16'd0, config_words[3][15:0]}, "POOLS_ACCEPTED");
    reg_expect(POOLS_DROPPED_ADDRESS, {16'd0, config_words[4][15:0]}, "POOLS_DROPPED");
    reg_expect(CANDIDATES_INVALID_ADDRESS, {16'd0, config_words[5][15:0]}, "CANDIDATES_INVALID");
    if (select_valid) begin
      reg_expect(STATUS_ADDRESS, select_known == 1 ? 32'd2 : 32'd1, "STATUS when idle");
    end

    // throughput and latency
    worst_interval = 0;
    worst_latency = 0;
    for (int j = 0; j < pool_count; j++) begin
      if (pool_received[j]) begin
        if (last_result_cycle[j] - input_done_cycle[j] > worst_latency) begin
          worst_latency = last_result_cycle[j] - input_done_cycle[j];
        end
        if (j > 0 && pool_received[j - 1] && last_result_cycle[j] - last_result_cycle[j - 1] > worst_interval) begin
          worst_interval = last_result_cycle[j] - last_result_cycle[j - 1];
        end
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE pool_interval_cycles %0d", worst_interval);
      $display("FIGURE pool_latency_cycles %0d", worst_latency);
      if (pool_count < 2) fail("the workload needs at least two pools");
      if (worst_latency > LATENCY_LIMIT) fail($sformatf("pool latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    end
    if (test_name == "workload" || test_name == "gaps") begin
      if (worst_interval > longint'(FRAME_CYCLES)) fail($sformatf("pool interval %0d cycles, limit %0d", worst_interval, FRAME_CYCLES));
    end
    if (test_name == "bankflip") check_flip();
    if (windows_timed == 0) fail("no access was timed against the acknowledge window");
    $display("%s: %0d accesses acknowledged within %0.1f ns, longest %0.1f ns", test_name, windows_timed,
             ACK_WINDOW_NS, window_longest);
    if (test_name == "core_reset" && !traffic_reset_done) fail("the stimulus has no core reset in mid-traffic");

    $display("%s: %0d of %0d pools received, largest interval %0d, largest latency %0d, %0d cycles",
             test_name, received_pools(), pool_count, worst_interval, worst_latency, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
