// CODE UNIT NUMERATORS
// A positive numerator stays below 2^32, so the leading-one positions 32 and 33 are
// reached only by negative numerators, whose code is forced to 0.
module sinr_numerator_bound (
  input logic        clk,
  input logic        rst,
  input logic        valid,
  input logic [34:0] numerator
);

  longint checked = 0;
  longint negative = 0;
  int     largest = 0;  // leading bit of the largest positive numerator

  always @(posedge clk) begin
    if (!rst && valid) begin
      checked++;
      if (numerator[34]) begin
        negative++;
      end else begin
        for (int b = 0; b < 34; b++) begin
          if (numerator[b] && b > largest) largest = b;
        end
        assert (numerator[33:32] == 2'b00)
          else $error("BOUND numerator: positive numerator 0x%09h reaches bit 32", numerator);
      end
    end
  end

  final $display("BOUND numerator: %0d checked, %0d negative, largest positive leading bit %0d", checked, negative,
                 largest);

endmodule

// RECIPROCAL PIVOTS
// Every pivot is a scaled diagonal or a Schur complement of one, so none exceeds 8192.
// At an interval of 16 one reciprocal unit serves every level.
module sinr_pivot_bound (
  input logic        clk,
  input logic        rst,
  input logic [13:0] pivot
);

  int     largest = 0;
  longint used = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (pivot != 0) used++;
      if (int'(pivot) > largest) largest = int'(pivot);
      assert (pivot <= 14'd8192)
        else $error("BOUND pivot: reciprocal unit takes pivot %0d, above 8192", pivot);
    end
  end

  final $display("BOUND pivot: %0d pivots up to %0d", used, largest);

endmodule

// H BUFFER ENTRY
// A load that the entry would take while write is low must be overwritten by its real
// write before the correlator reads it. The entry is the one whose stuck write enable
// the top-level bench cannot see.
module sinr_hbuffer_bound #(
  parameter int COPY = 1,
  parameter int UE = 0,
  parameter int PORT = 14
) (
  input logic            clk,
  input logic            write,
  input logic            write_parity,
  input logic [1:0]      write_ue,
  input logic [3:0]      write_port,
  input logic            slot_running,
  input logic            read_parity,
  input logic [3:0]      read_port,
  input logic [1:0][2:0] ue_a,
  input logic [1:0][2:0] ue_b
);

  bit     pending = 0;       // loaded with write low since the last real write
  bit     read_in_use = 0;   // the read of this cycle feeds a correlator slot
  longint extra_loads = 0;
  longint overwritten = 0;
  longint reads = 0;

  always @(posedge clk) begin
    bit uses_entry;

    // read of the cycle that ends here, against the loads before it
    uses_entry = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (ue_a[lane][1:0] == 2'(UE) || ue_b[lane][1:0] == 2'(UE)) uses_entry = 1;
    end
    if (read_in_use && read_parity == 1'(COPY) && read_port == 4'(PORT) && uses_entry) begin
      reads++;
      assert (!pending)
        else $error("BOUND H buffer: copy %0d UE %0d port %0d read after a load with write low", COPY, UE, PORT);
    end
    read_in_use = slot_running;

    // load at this edge
    if (write_parity == 1'(COPY) && write_ue == 2'(UE) && write_port == 4'(PORT)) begin
      if (write) begin
        if (pending) overwritten++;
        pending = 0;
      end else begin
        extra_loads++;
        pending = 1;
      end
    end
  end

  final $display("BOUND H buffer: copy %0d UE %0d port %0d, %0d loads with write low, %0d overwritten, %0d reads",
                 COPY, UE, PORT, extra_loads, overwritten, reads);

endmodule

// GRAM SHADOW BANK
// Every load of the active bank follows a write of all 36 shadow entries since the last
// load or core reset, so no write made during a reset can reach the active bank.
module sinr_gram_bound (
  input logic            clk,
  input logic            rst,
  input logic [1:0]      gram_we,
  input logic [1:0][5:0] gram_entry,
  input logic            gram_load
);

  logic [35:0] written = '0;
  longint      loads = 0;

  always @(posedge clk) begin
    if (rst) begin
      written = '0;
    end else begin
      if (gram_load) begin
        loads++;
        assert (&written)
          else $error("BOUND gram: load with entries 0x%09h of 0xfffffffff written since the last load or reset", written);
        written = '0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (gram_we[lane]) begin
          assert (gram_entry[lane] < 6'd36) else $error("BOUND gram: lane %0d writes entry %0d", lane, gram_entry[lane]);
          if (gram_entry[lane] < 6'd36) written[gram_entry[lane]] = 1'b1;
        end
      end
    end
  end

  final $display("BOUND gram: %0d loads checked", loads);

endmodule

// FRAME STARTS
// After the first frame since reset, a frame starts exactly 288 cycles after the
// previous one or at least 298 after it. A pool that is written and credited 289 to
// 297 cycles after the previous start is held, and those pools are counted.
module sinr_frame_bound (
  input logic clk,
  input logic rst,
  input logic start,
  input logic pool_waiting
);

  int     since = -1;  // cycles since the previous start, -1 before the first
  bit     counted = 0;
  longint starts = 0;
  longint exact = 0;
  longint late = 0;
  longint held = 0;
  int     held_first = 0;  // offsets at which held pools were ready
  int     held_last = 0;

  always @(posedge clk) begin
    if (rst) begin
      since = -1;
      counted = 0;
    end else begin
      if (since >= 0) since++;
      if (since > 288 && since < 298 && pool_waiting && !counted) begin
        if (held == 0 || since < held_first) held_first = since;
        if (since > held_last) held_last = since;
        held++;
        counted = 1;
      end
      if (start) begin
        starts++;
        if (since == 288) exact++;
        if (since >= 298) late++;
        assert (since < 0 || since == 288 || since >= 298)
          else $error("BOUND frame: frame starts %0d cycles after the previous one", since);
        since = 0;
        counted = 0;
      end
    end
  end

  final $display("BOUND frame: %0d starts, %0d 288 cycles apart, %0d 298 or more apart, %0d held, ready %0d to %0d",
                 starts, exact, late, held, held_first, held_last);

endmodule

// CANDIDATE ISSUE
// The shared inverse takes a candidate exactly 16 cycles after the previous one or
// at least 26 after it, since one candidate holds a lane for up to 26 cycles.
module sinr_issue_bound #(
  parameter int LEVEL = 1
) (
  input logic clk,
  input logic rst,
  input logic start
);

  int     since = -1;
  longint issues = 0;
  longint exact = 0;
  longint late = 0;

  always @(posedge clk) begin
    if (LEVEL == 0) begin
      if (rst) begin
        since = -1;
      end else begin
        if (since >= 0) since++;
        if (start) begin
          issues++;
          if (since == 16) exact++;
          if (since >= 26) late++;
          assert (since < 0 || since == 16 || since >= 26)
            else $error("BOUND issue: candidate issued %0d cycles after the previous one", since);
          since = 0;
        end
      end
    end
  end

  final if (LEVEL == 0) $display("BOUND issue: %0d candidates, %0d 16 cycles apart, %0d 26 or more apart", issues,
                                 exact, late);

endmodule

// LANE SELECT
// No two updates of a lane are selected in one cycle. The reciprocal select ORs the
// terms of every update in the table, so a fault in the term of an update on a held
// reciprocal shows only when another update of its lane is selected with it.
module sinr_select_bound #(
  parameter int                          LEVEL = 1,
  parameter int                          OPERATIONS = 1,
  parameter int                          PIVOTS = 1,
  parameter int                          STAGES = 1,
  parameter type                         operation_t = logic,
  parameter operation_t [OPERATIONS-1:0] OPERATION = '0,
  parameter logic [PIVOTS-1:0][5:0]      PIVOT_SLOT = '0
) (
  input logic              clk,
  input logic              rst,
  input logic [STAGES-1:0] at
);

  longint held [2] = '{0, 0};  // updates selected on a held reciprocal

  always @(posedge clk) begin
    if (LEVEL == 0 && !rst) begin
      for (int lane = 0; lane < 2; lane++) begin
        int selected;
        int on_held;
        selected = 0;
        on_held = 0;
        for (int n = 0; n < OPERATIONS; n++) begin
          if (int'(OPERATION[n].lane) == lane && at[5 + int'(OPERATION[n].slot)]) begin
            selected++;
            if (OPERATION[n].slot != PIVOT_SLOT[OPERATION[n].pivot][4:0]) on_held++;
          end
        end
        held[lane] += on_held;
        assert (selected <= 1)
          else $error("BOUND select: lane %0d selects %0d updates in one cycle, %0d on a held reciprocal", lane,
                      selected, on_held);
      end
    end
  end

  final if (LEVEL == 0) $display("BOUND select: lane 0 %0d and lane 1 %0d updates on a held reciprocal", held[0],
                                 held[1]);

endmodule

// BINDINGS
bind sinr_code sinr_numerator_bound u_numerator_bound (
  .clk      (clk),
  .rst      (rst),
  .valid    (valid_numerator | noise_numerator),
  .numerator(numerator)
);

bind sinr_inverse sinr_pivot_bound u_pivot_bound (
  .clk  (clk),
  .rst  (rst),
  .pivot(g_shared.pivot)
);

bind sinr_front sinr_hbuffer_bound u_hbuffer_bound (
  .clk         (clk),
  .write       (hbuffer_write),
  .write_parity(hbuffer_parity),
  .write_ue    (hbuffer_ue),
  .write_port  (hbuffer_port),
  .slot_running(u_sequencer.slot_running),
  .read_parity (correlator_parity),
  .read_port   (correlator_port),
  .ue_a        (correlator_ue_a),
  .ue_b        (correlator_ue_b)
);

bind sinr_back sinr_gram_bound u_gram_bound (
  .clk       (clk),
  .rst       (rst),
  .gram_we   (gram_we),
  .gram_entry(gram_entry),
  .gram_load (gram_load)
);

bind sinr_sequencer sinr_frame_bound u_frame_bound (
  .clk         (clk),
  .rst         (rst),
  .start       (start),
  .pool_waiting(pool_ready && (credits != 2'd0))
);

bind sinr_eliminate sinr_issue_bound #(
  .LEVEL(LEVEL)
) u_issue_bound (
  .clk  (clk),
  .rst  (rst),
  .start(start)
);

bind sinr_eliminate sinr_select_bound #(
  .LEVEL      (LEVEL),
  .OPERATIONS (OPERATIONS),
  .PIVOTS     (PIVOTS),
  .STAGES     (LAST_STAGE + 1),
  .operation_t(operation_t),
  .OPERATION  (OPERATION),
  .PIVOT_SLOT (PIVOT_SLOT)
) u_select_bound (
  .clk(clk),
  .rst(rst),
  .at (at)
);
