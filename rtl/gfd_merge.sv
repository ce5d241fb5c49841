// Merge pipeline: stages 2 and 3 over the two equivalence tables.
// Stage 2 looks up the roots of both labels of a pair in the pair's table, with the labels
// decoded for that table by stage 1, and replaces a root that stage 3 is rewriting in the same
// cycle by the winner. Stage 3 orders the two roots and rewrites every entry equal to the
// higher one (loser) with the lower one (winner), so each table stays fully resolved. Each
// table has its own stage 3 registers, and the drain has a lookup port of its own.
module gfd_merge
  import gfd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // frame control
  input  logic                   frame_start,
  input  logic                   frame_abort,
  input  logic                   beat_parity,

  // stage 1
  input  logic                   pair_valid,
  input  logic                   pair_parity,
  input  logic [1:0][LABELS-1:0] pair_select_a,
  input  logic [1:0][LABELS-1:0] pair_select_b,

  // root lookup for the drain
  input  logic                   root_parity,
  input  logic [LABEL_BITS-1:0]  root_label,
  output logic [LABEL_BITS-1:0]  root
);

  localparam int GROUPS = LABELS / 8;

  function automatic logic killed(input logic parity);
    return frame_abort && (parity == beat_parity);
  endfunction

  // table initialisation
  // A table is initialised one cycle after its frame_start, from one register per group of
  // eight entries, which keeps the select of every entry off the beat stream's registers. The
  // frame's first pair comes in its second line at the earliest.
  logic [GROUPS-1:0] init [2];

  for (genvar p = 0; p < 2; p++) begin : g_init
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic request;

      // The copies are equal, so they are kept from being merged by synthesis.
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          request <= 1'b0;
        end else begin
          request <= frame_start && beat_parity == 1'(p);
        end
      end

      assign init[p][g] = request;
    end
  end

  // pair's table
  logic [1:0] pair_table;

  assign pair_table[0] = pair_valid && !pair_parity;
  assign pair_table[1] = pair_valid && pair_parity;

  // stage 3
  // The rewrite and the stage 2 bypass read separate copies of the stage 3 registers, so that
  // the bypass does not wait behind the buffers that carry the loser to every entry. Both
  // copies are kept, because synthesis would merge equal registers.
  logic [1:0]            merging;
  logic [LABEL_BITS-1:0] winner [2];
  logic [LABEL_BITS-1:0] loser [2];
  logic [1:0]            bypass_merging;
  logic [LABEL_BITS-1:0] bypass_winner [2];
  logic [LABEL_BITS-1:0] bypass_loser [2];
  logic [LABEL_BITS-1:0] next_a;
  logic [LABEL_BITS-1:0] next_b;

  for (genvar p = 0; p < 2; p++) begin : g_stage_3
    logic                  compare_valid;
    logic [LABEL_BITS-1:0] compare_a;
    logic [LABEL_BITS-1:0] compare_b;
    logic                  copy_valid;
    logic [LABEL_BITS-1:0] copy_a;
    logic [LABEL_BITS-1:0] copy_b;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        compare_valid <= 1'b0;
      end else begin
        compare_valid <= pair_table[p] && !killed(1'(p));
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (pair_table[p]) begin
        compare_a <= next_a;
        compare_b <= next_b;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= pair_table[p] && !killed(1'(p));
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (pair_table[p]) begin
        copy_a <= next_a;
        copy_b <= next_b;
      end
    end

    assign merging[p] = compare_valid && compare_a != compare_b;
    assign winner[p] = compare_a < compare_b ? compare_a : compare_b;
    assign loser[p] = compare_a < compare_b ? compare_b : compare_a;
    assign bypass_merging[p] = copy_valid && copy_a != copy_b;
    assign bypass_winner[p] = copy_a < copy_b ? copy_a : copy_b;
    assign bypass_loser[p] = copy_a < copy_b ? copy_b : copy_a;
  end

  // tables
  logic [LABELS-1:0]     drain_select;
  logic [7:0]            drain_low;
  logic [LABELS/8-1:0]   drain_high;
  logic [LABEL_BITS-1:0] table_root_a [2];
  logic [LABEL_BITS-1:0] table_root_b [2];
  logic [LABEL_BITS-1:0] table_root_drain [2];

  assign drain_low = 8'(1) << root_label[2:0];
  assign drain_high = (LABELS / 8)'(1) << root_label[LABEL_BITS-1:3];

  for (genvar i = 0; i < LABELS; i++) begin : g_drain_select
    assign drain_select[i] = drain_high[i / 8] && drain_low[i % 8];
  end

  for (genvar p = 0; p < 2; p++) begin : g_table
    gfd_equiv_table u_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .init         (init[p]),
      .rewrite      (merging[p]),
      .loser        (loser[p]),
      .winner       (winner[p]),
      .select_a     (pair_select_a[p]),
      .select_b     (pair_select_b[p]),
      .select_drain (drain_select),
      .root_a       (table_root_a[p]),
      .root_b       (table_root_b[p]),
      .root_drain   (table_root_drain[p])
    );
  end

  // stage 2
  // A root that stage 3 is rewriting in this cycle is replaced by the winner (bypass).
  logic [LABEL_BITS-1:0] lookup_a;
  logic [LABEL_BITS-1:0] lookup_b;
  logic                  bypass_a;
  logic                  bypass_b;

  assign lookup_a = table_root_a[0] | table_root_a[1];
  assign lookup_b = table_root_b[0] | table_root_b[1];
  assign bypass_a = bypass_merging[pair_parity] && lookup_a == bypass_loser[pair_parity];
  assign bypass_b = bypass_merging[pair_parity] && lookup_b == bypass_loser[pair_parity];
  assign next_a = bypass_a ? bypass_winner[pair_parity] : lookup_a;
  assign next_b = bypass_b ? bypass_winner[pair_parity] : lookup_b;

  // drain lookup
  always_ff @(posedge clk) begin
    root <= table_root_drain[root_parity];
  end

  // A truncated frame's pairs never rewrite the table that the replacing frame has just
  // initialised.
  for (genvar p = 0; p < 2; p++) begin : g_check
    aborted_merges_dropped: assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
        && (($past(frame_abort, 1) && $past(beat_parity, 1) == 1'(p))
            || ($past(frame_abort, 2) && $past(beat_parity, 2) == 1'(p))
            || ($past(frame_abort, 3) && $past(beat_parity, 3) == 1'(p))
            || ($past(frame_abort, 4) && $past(beat_parity, 4) == 1'(p)))
        |-> !merging[p]);

    init_alone: assert property (@(posedge clk) disable iff (!rst_n)
        init[p][0] |-> !merging[p]);
  end

endmodule
