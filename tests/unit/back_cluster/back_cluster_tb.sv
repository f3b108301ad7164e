// Plays the front's frame schedule into sinr_back and prints every result beat.
module back_cluster_tb;

  parameter int INV_INTERVAL = 12;

  localparam int CANDIDATES = 288 / INV_INTERVAL;
  localparam int LOAD_OFFSET = 411;
  localparam int WRITE_OFFSET = 118;
  localparam int POOL_WIDTH = 1440 + 12 + 6 + 20 + 576 + 36 + 1 + 8 + 16;
  localparam int MAXIMUM = 512;
  localparam int ORDER [36] = '{0, 4, 26, 1, 5, 8, 11, 12, 27, 30, 2, 6, 9, 13, 15, 17, 18, 19, 28, 31, 33,
                                3, 7, 10, 14, 16, 20, 21, 22, 23, 24, 25, 29, 32, 34, 35};

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [1:0]        gram_we;
  logic [1:0][5:0]   gram_entry;
  logic [1:0][39:0]  gram_value;
  logic              gram_load;
  logic              inv_start;
  logic [11:0]       pool_tag;
  logic [5:0]        pool_count;
  logic [19:0]       pool_noise;
  logic [35:0][15:0] pool_cand;
  logic [35:0]       pool_cand_valid;
  logic              pool_bank;
  logic [7:0]        pool_ue_enable;
  logic              pool_scored;
  logic              slot_release;
  logic              table_bank;
  logic [5:0]        table_index;
  logic [7:0]        table_value;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              m_axis_tready;

  sinr_back #(
    .INV_INTERVAL(INV_INTERVAL)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .gram_we        (gram_we),
    .gram_entry     (gram_entry),
    .gram_value     (gram_value),
    .gram_load      (gram_load),
    .inv_start      (inv_start),
    .pool_tag       (pool_tag),
    .pool_count     (pool_count),
    .pool_noise     (pool_noise),
    .pool_cand      (pool_cand),
    .pool_cand_valid(pool_cand_valid),
    .pool_bank      (pool_bank),
    .pool_ue_enable (pool_ue_enable),
    .pool_scored    (pool_scored),
    .slot_release   (slot_release),
    .table_bank     (table_bank),
    .table_index    (table_index),
    .table_value    (table_value),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  always #5 clk = ~clk;

  // TABLE READ PORT
  logic [7:0] table_memory [128];

  assign table_value = table_memory[{table_bank, table_index}];

  // POOLS
  logic [POOL_WIDTH-1:0] pools [MAXIMUM];
  int                    pool_total;
  int                    ready_percent;
  longint                cycle = 0;
  longint                frame [MAXIMUM];
  int                    started = 0;
  int                    first_live = 0;
  int                    credits = 3;
  longint                earliest = 20;
  longint                reset_at = 0;

  function automatic logic [39:0] gram_word(int pool, int entry);
    return pools[pool][40 * entry +: 40];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    string table_path;
    string pool_path;
    if (!$value$plusargs("table=%s", table_path) || !$value$plusargs("pools=%s", pool_path) ||
        !$value$plusargs("count=%d", pool_total) || !$value$plusargs("ready=%d", ready_percent)) begin
      $fatal(1, "missing plusargs");
    end
    void'($value$plusargs("reset_at=%d", reset_at));
    $readmemh(table_path, table_memory);
    $readmemh(pool_path, pools);
  end

  // FRAME SCHEDULE
  // Pool k starts with a result-slot credit, exactly 288 cycles after the previous
  // pool or at least 298, writes its Gram entries two per sixteen cycles, loads the
  // active bank at F + 411 and starts the inverse one cycle later, holding its
  // fields until the next start.
  always @(posedge clk) begin
    logic [1:0]       write;
    logic [1:0][5:0]  entry;
    logic [1:0][39:0] value;
    logic             load;
    logic             start;
    int               starting;
    write = '0;
    entry = '0;
    value = '0;
    load = 1'b0;
    start = 1'b0;
    starting = -1;
    if (!rst) begin
      if (slot_release) begin
        credits++;
      end
      if (started < pool_total && cycle >= earliest && credits > 0 &&
          (started == 0 || cycle - frame[started - 1] == 288 || cycle - frame[started - 1] >= 298)) begin
        frame[started] = cycle;
        credits--;
        earliest = cycle + 288 + longint'(pools[started + 1][POOL_WIDTH-1 -: 16]);
        started++;
      end
      for (int k = first_live; k < started; k++) begin
        longint offset;
        offset = cycle - frame[k];
        if (offset >= WRITE_OFFSET && offset < WRITE_OFFSET + 18 * 16 && (offset - WRITE_OFFSET) % 16 == 15) begin
          for (int lane = 0; lane < 2; lane++) begin
            int position;
            position = 2 * int'((offset - WRITE_OFFSET) / 16) + lane;
            write[lane] = 1'b1;
            entry[lane] = 6'(ORDER[position]);
            value[lane] = gram_word(k, ORDER[position]);
          end
        end
        if (offset == LOAD_OFFSET) begin
          load = 1'b1;
        end
        if (offset == LOAD_OFFSET + 1) begin
          start = 1'b1;
          starting = k;
        end
      end
    end
    gram_we <= write;
    gram_entry <= entry;
    gram_value <= value;
    gram_load <= load;
    inv_start <= start;
    if (starting >= 0) begin
      {pool_ue_enable, pool_bank, pool_cand_valid, pool_cand, pool_noise, pool_count, pool_tag} <=
        pools[starting][1440 +: 659];
      $display("START %0d %0d", cycle + 1, starting);
    end
    m_axis_tready <= ($urandom % 100) < ready_percent;
  end

  // RESULTS
  int beats = 0;

  always @(posedge clk) begin
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      $display("BEAT %0d %016x %0d", cycle, m_axis_tdata, m_axis_tlast);
      beats++;
    end
    if (!rst && pool_scored) begin
      $display("SCORED %0d", cycle);
    end
    if (!rst && slot_release) begin
      $display("RELEASE %0d", cycle);
    end
  end

  // A core reset in mid-traffic drops every pool started before it
  always @(posedge clk) begin
    if (reset_at != 0 && cycle == reset_at) begin
      rst <= 1'b1;
      $display("RESET %0d %0d", cycle, started);
    end
    if (reset_at != 0 && cycle == reset_at + 6) begin
      rst <= 1'b0;
      first_live = started;
      credits = 3;
      earliest = cycle + 10;
    end
    if (rst && cycle > 4 && (m_axis_tvalid || pool_scored || slot_release)) begin
      $display("ERROR output active in reset at %0d", cycle);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (started == pool_total);
    wait (cycle > frame[pool_total - 1] + 1500);
    $display("DONE %0d", cycle);
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "watchdog");
  end

endmodule
