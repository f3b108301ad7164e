// Inverse diagonal and SINR codes of one candidate every INV_INTERVAL cycles.
module sinr_inverse #(
  parameter int INV_INTERVAL = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             gather_valid,      // gathered entries present
  input  logic [3:0][19:0] diagonal,
  input  logic [5:0][39:0] off_diagonal,
  input  logic [5:0]       conjugate,
  input  logic [3:0]       real_slot,         // candidate fields, held from gather_valid
  input  logic [19:0]      noise_floor,       // for INV_INTERVAL cycles
  input  logic [5:0]       index,
  input  logic             rankable,
  input  logic             bank,
  output logic             code_valid,        // slots 1, 0, 3, 2, from its first code on
  output logic [1:0]       code_slot,         // cycles 0, 1, 4, 5
  output logic             code_real,
  output logic             code_bank,
  output logic [7:0]       code,
  output logic [5:0]       result_index,      // from the second code of the candidate
  output logic             result_rankable    // for INV_INTERVAL cycles
);

  // Level 1 takes its nine updates on one lane when they fit in the interval,
  // the three cycles before the first update included.
  localparam int LEVEL_1_LANES = (INV_INTERVAL >= 12) ? 1 : 2;
  localparam int QUEUE_LATENCY = 38;
  localparam int QUEUE_DEPTH = (QUEUE_LATENCY + INV_INTERVAL - 1) / INV_INTERVAL;
  localparam int POINTER_WIDTH = (QUEUE_DEPTH > 4) ? 3 : 2;

  // SCALING
  logic [3:0][3:0]   exponent;
  logic              scaled_valid;
  logic [15:0][14:0] scaled;

  sinr_scale u_scale (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .valid       (gather_valid),
    .diagonal    (diagonal),
    .off_diagonal(off_diagonal),
    .conjugate   (conjugate),
    .real_slot   (real_slot),
    .noise_floor (noise_floor),
    .exponent    (exponent),
    .scaled_valid(scaled_valid),
    .scaled      (scaled)
  );

  // CANDIDATE QUEUE
  // Holds the fields that the code and the ranker need, from the exponents to
  // the last code of the candidate.
  typedef struct packed {
    logic [3:0]      real_slot;
    logic [19:0]     noise_floor;
    logic [3:0][4:0] schur_shift;
    logic [5:0]      index;
    logic            rankable;
    logic            bank;
  } candidate_t;

  logic                     exponent_valid;
  logic                     queue_pop;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  candidate_t               queue [QUEUE_DEPTH];
  candidate_t               head;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      exponent_valid <= gather_valid;
      if (exponent_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  logic [3:0][4:0] schur_shift;

  for (genvar i = 0; i < 4; i++) begin : g_schur_shift
    assign schur_shift[i] = {exponent[i], 1'b0} + 5'd12;
  end

  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      queue[write_pointer] <= '{
        real_slot:   real_slot,
        noise_floor: noise_floor,
        schur_shift: schur_shift,
        index:       index,
        rankable:    rankable,
        bank:        bank
      };
    end
  end

  assign head = queue[read_pointer];

  // BRANCH INPUTS
  // Branch Y runs on the slots relabelled 2, 3, 0, 1.
  logic [15:0][14:0] relabelled;

  assign relabelled[0] = scaled[2];
  assign relabelled[1] = scaled[3];
  assign relabelled[2] = scaled[0];
  assign relabelled[3] = scaled[1];
  assign relabelled[4] = scaled[14];
  assign relabelled[5] = scaled[15];
  assign relabelled[6] = scaled[6];
  assign relabelled[7] = -scaled[7];
  assign relabelled[8] = scaled[10];
  assign relabelled[9] = -scaled[11];
  assign relabelled[10] = scaled[8];
  assign relabelled[11] = -scaled[9];
  assign relabelled[12] = scaled[12];
  assign relabelled[13] = -scaled[13];
  assign relabelled[14] = scaled[4];
  assign relabelled[15] = scaled[5];

  // ELIMINATION LEVELS
  logic        level_2_done;
  logic [14:0] schur;

  if (INV_INTERVAL >= 16) begin : g_shared
    // Two lanes and one reciprocal unit take every update and pivot of both
    // branches on a table that repeats every 16 cycles. One candidate holds a lane
    // for up to 26 cycles, so candidates must issue 16 cycles apart or at least 26.
    logic [13:0] pivot;
    logic [14:0] reciprocal;
    logic [4:0]  shift;

    sinr_eliminate #(
      .LEVEL(0),
      .LANES(2)
    ) u_eliminate (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (scaled_valid),
      .entry      ({relabelled, scaled}),
      .pivot_valid(),
      .pivot      (pivot),
      .reciprocal (reciprocal),
      .shift      (shift),
      .result     (),
      .stream     (schur),
      .done       (level_2_done)
    );

    sinr_reciprocal u_reciprocal (
      .clk       (clk),
      .pivot     (pivot),
      .reciprocal(reciprocal),
      .shift     (shift)
    );
  end else begin : g_levels
    // Branch Y runs branch X's schedule four cycles later, so that levels 2 and 3
    // and the reciprocal units serve both. A unit shared by levels 1 and 2 would
    // meet the next pool's first candidate when the gap between pools is 10 or 14
    // cycles.
    logic [3:0]        branch_y_delay;
    logic              branch_y_start;
    logic [15:0][14:0] branch_y_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        branch_y_delay <= '0;
      end else begin
        branch_y_delay <= {branch_y_delay[2:0], scaled_valid};
      end
    end

    assign branch_y_start = branch_y_delay[3];

    sinr_gated_register #(
      .WIDTH(240)
    ) u_branch_y_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (branch_y_delay[2]),
      .d      (relabelled),
      .q      (branch_y_entry)
    );

    logic             pivot_valid_1_y;
    logic [13:0]      pivot_1_x;
    logic [13:0]      pivot_1_y;
    logic [2:0][13:0] pivot;
    logic [2:0][14:0] reciprocal;
    logic [2:0][4:0]  shift;

    logic [17:0][14:0] level_1;
    logic              level_1_done;

    sinr_eliminate #(
      .LEVEL(1),
      .LANES(LEVEL_1_LANES)
    ) u_level_1_x (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (scaled_valid),
      .entry      (scaled),
      .pivot_valid(),
      .pivot      (pivot_1_x),
      .reciprocal (reciprocal[0]),
      .shift      (shift[0]),
      .result     (level_1[8:0]),
      .stream     (),
      .done       (level_1_done)
    );

    sinr_eliminate #(
      .LEVEL(1),
      .LANES(LEVEL_1_LANES)
    ) u_level_1_y (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (branch_y_start),
      .entry      (branch_y_entry),
      .pivot_valid(pivot_valid_1_y),
      .pivot      (pivot_1_y),
      .reciprocal (reciprocal[0]),
      .shift      (shift[0]),
      .result     (level_1[17:9]),
      .stream     (),
      .done       ()
    );

    logic [7:0][14:0] level_2;

    sinr_eliminate #(
      .LEVEL(2),
      .LANES(1)
    ) u_level_2 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (level_1_done),
      .entry      (level_1),
      .pivot_valid(),
      .pivot      (pivot[1]),
      .reciprocal (reciprocal[1]),
      .shift      (shift[1]),
      .result     (level_2),
      .stream     (),
      .done       (level_2_done)
    );

    sinr_eliminate #(
      .LEVEL(3),
      .LANES(1)
    ) u_level_3 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (level_2_done),
      .entry      (level_2),
      .pivot_valid(),
      .pivot      (pivot[2]),
      .reciprocal (reciprocal[2]),
      .shift      (shift[2]),
      .result     (),
      .stream     (schur),
      .done       ()
    );

    assign pivot[0] = pivot_valid_1_y ? pivot_1_y : pivot_1_x;

    for (genvar level = 0; level < 3; level++) begin : g_reciprocal
      sinr_reciprocal u_reciprocal (
        .clk       (clk),
        .pivot     (pivot[level]),
        .reciprocal(reciprocal[level]),
        .shift     (shift[level])
      );
    end
  end

  // CODE STREAM
  // From the start of level 3 its stream carries S1, S0, S3 and S2 on cycles 10,
  // 11, 14 and 15. The noise logarithm goes on cycle 9, and the candidate
  // leaves the queue as its first code comes out.
  logic [16:1] stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= '0;
    end else begin
      stream <= {stream[15:1], level_2_done};
    end
  end

  logic       noise_valid;
  logic       slot_valid;
  logic [1:0] slot;

  assign noise_valid = stream[9];
  assign slot_valid = stream[10] | stream[11] | stream[14] | stream[15];
  assign slot = stream[10] ? 2'd1 : stream[11] ? 2'd0 : stream[14] ? 2'd3 : 2'd2;
  assign queue_pop = stream[16];

  sinr_code u_code (
    .clk        (clk),
    .rst        (rst),
    .noise_valid(noise_valid),
    .slot_valid (slot_valid),
    .slot       (slot),
    .real_slot  (head.real_slot[slot]),
    .bank       (head.bank),
    .schur      (schur[13:0]),
    .schur_shift(head.schur_shift[slot]),
    .noise_floor(head.noise_floor),
    .code_valid (code_valid),
    .code_slot  (code_slot),
    .code_real  (code_real),
    .code_bank  (code_bank),
    .code       (code)
  );

  // RESULT FIELDS
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      result_index <= head.index;
      result_rankable <= head.rankable;
    end
  end

endmodule
