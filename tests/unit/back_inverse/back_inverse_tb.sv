// Drives gathered candidates into sinr_inverse at the issue interval and prints every code.
module back_inverse_tb;

  parameter int INV_INTERVAL = 12;

  localparam int WIDTH = 80 + 240 + 6 + 4 + 20 + 6 + 1 + 1 + 8;
  localparam int MAXIMUM = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic             gather_valid = 1'b0;
  logic [3:0][19:0] diagonal;
  logic [5:0][39:0] off_diagonal;
  logic [5:0]       conjugate;
  logic [3:0]       real_slot;
  logic [19:0]      noise_floor;
  logic [5:0]       index;
  logic             rankable;
  logic             bank;
  logic             code_valid;
  logic [1:0]       code_slot;
  logic             code_real;
  logic             code_bank;
  logic [7:0]       code;
  logic [5:0]       result_index;
  logic             result_rankable;

  sinr_inverse #(
    .INV_INTERVAL(INV_INTERVAL)
  ) u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .gather_valid    (gather_valid),
    .diagonal        (diagonal),
    .off_diagonal    (off_diagonal),
    .conjugate       (conjugate),
    .real_slot       (real_slot),
    .noise_floor     (noise_floor),
    .index           (index),
    .rankable        (rankable),
    .bank            (bank),
    .code_valid      (code_valid),
    .code_slot       (code_slot),
    .code_real       (code_real),
    .code_bank       (code_bank),
    .code            (code),
    .result_index    (result_index),
    .result_rankable (result_rankable)
  );

  always #5 clk = ~clk;

  logic [WIDTH-1:0] vectors [MAXIMUM];
  int               count;
  longint           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every code, and the Schur complement and exponent entering the code unit
  always @(posedge clk) begin
    if (!rst && code_valid) begin
      $display("CODE %0d %0d %0d %0d %0d", cycle, code_slot, code, code_real, code_bank);
    end
    if (!rst && code_valid && code_slot == 2'd2) begin
      $display("FIELDS %0d %0d %0d", cycle, result_index, result_rankable);
    end
    if (!rst && u_dut.slot_valid) begin
      $display("SCHUR %0d %0d %0d %0d %0d", cycle, u_dut.head.index, u_dut.slot, u_dut.schur,
               (int'(u_dut.head.schur_shift[u_dut.slot]) - 12) / 2);
    end
  end

  initial begin
    string path;
    int    gap;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count");
    end
    $readmemh(path, vectors);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    // Inputs change on the falling edge before the rising edge that samples them,
    // because the unit captures the gathered entries through a clock gate enabled
    // by gather_valid itself.
    for (int n = 0; n < count; n++) begin
      gap = int'(vectors[n][WIDTH-1 -: 8]);
      @(negedge clk);
      {diagonal, off_diagonal, conjugate, real_slot, noise_floor, index, rankable, bank} <=
        vectors[n][WIDTH-9:0];
      gather_valid <= 1'b1;
      @(posedge clk);
      $display("ISSUE %0d %0d", cycle, n % 64);
      @(negedge clk);
      gather_valid <= 1'b0;
      repeat (INV_INTERVAL - 2 + gap) @(negedge clk);
    end
    repeat (80) @(posedge clk);
    $display("DONE");
    $finish;
  end

endmodule
