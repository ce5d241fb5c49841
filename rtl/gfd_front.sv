// Front end: saturation, run extraction and tile sums.
// A beat waits in the hold register until the next beat of its line arrives, so that the scan
// register always knows whether a saturated pixel 1 is the end of its run. The scan register
// feeds the labeler's overlap test and closes at most one run per beat, and the run's sums,
// peak log2 and tile box follow two cycles later. Column sums of the tile map rotate through a
// clock-gated ring past one adder, and finished tiles go through the log2 unit to the map.
module gfd_front
  import gfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beat stream
  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  input  logic [9:0]  beat_x,
  input  logic [10:0] beat_y,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_parity,
  input  logic [19:0] threshold,
  input  logic        frame_abort,

  // scan register, to the labeler
  output logic        scan_valid,
  output logic [9:0]  scan_x,
  output logic [1:0]  scan_saturated,
  output logic        scan_open,
  output logic        scan_close,
  output logic        scan_first,
  output logic        scan_last,
  output logic        scan_odd_line,
  output logic        scan_parity,

  // closed runs, to the labeler
  output logic        run_valid,
  output logic        run_parity,
  output logic [10:0] run_count,
  output logic [20:0] run_sum_x,
  output logic [21:0] run_sum_y,
  output logic [15:0] run_peak,
  output logic [5:0]  run_tx_min,
  output logic [5:0]  run_tx_max,
  output logic [5:0]  run_ty,

  // map writes
  output logic        map_write,
  output logic        map_set,
  output logic [5:0]  map_tx,
  output logic [5:0]  map_ty,
  output logic [15:0] map_sample
);

  localparam logic [9:0] LAST_BEAT = 10'(BEATS_PER_LINE - 1);
  localparam int RING = TILE_COLUMNS - 1;

  // A truncated frame's work is dropped wherever it is. The older frame, if still in the
  // pipeline, has the other parity and is kept.
  function automatic logic killed(input logic parity);
    return frame_abort && (parity == beat_parity);
  endfunction

  // saturation
  logic incoming;
  logic incoming_saturated_0;
  logic incoming_saturated_1;

  assign incoming = beat_valid && !frame_abort;
  assign incoming_saturated_0 = beat_data[19:0] >= threshold;
  assign incoming_saturated_1 = beat_data[39:20] >= threshold;

  // hold register
  logic        held_valid;
  logic [39:0] held_data;
  logic [9:0]  held_x;
  logic [10:0] held_y;
  logic        held_first;
  logic        held_last;
  logic        held_parity;
  logic        held_line_end;
  logic [1:0]  held_saturated;
  logic        advance;
  logic        next_saturated;

  assign advance = held_valid && (held_line_end || incoming);
  assign next_saturated = !held_line_end && incoming_saturated_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (incoming) begin
      held_valid <= 1'b1;
    end else if (advance || killed(held_parity)) begin
      held_valid <= 1'b0;
    end
  end

  logic beat_clk;

  gfd_icg u_beat_gate (
    .clk         (clk),
    .enable      (incoming),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    held_data <= beat_data;
    held_x <= beat_x;
    held_y <= beat_y;
    held_first <= beat_first;
    held_last <= beat_last;
    held_parity <= beat_parity;
    held_line_end <= beat_x == LAST_BEAT;
    held_saturated <= {incoming_saturated_1, incoming_saturated_0};
  end

  // per-beat run terms
  logic [19:0] pixel_0;
  logic [19:0] pixel_1;
  logic        previous_saturated;
  logic        opens;
  logic        closes;

  assign pixel_0 = held_data[19:0];
  assign pixel_1 = held_data[39:20];
  assign opens = (held_saturated[0] && !(held_x != '0 && previous_saturated))
              || (held_saturated[1] && !held_saturated[0]);
  assign closes = (held_saturated[0] && !held_saturated[1]) || (held_saturated[1] && !next_saturated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_saturated <= 1'b0;
    end else if (advance) begin
      previous_saturated <= held_saturated[1];
    end
  end

  // scan register
  logic [1:0]  beat_count;
  logic [11:0] beat_sum_x;
  logic [11:0] beat_sum_y;
  logic [19:0] beat_peak;
  logic [5:0]  scan_tile_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= advance && !killed(held_parity);
    end
  end

  logic scan_clk;

  gfd_icg u_scan_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_x <= held_x;
    scan_saturated <= held_saturated;
    scan_open <= opens;
    scan_close <= closes;
    scan_first <= held_first;
    scan_last <= held_last;
    scan_odd_line <= held_y[0];
    scan_parity <= held_parity;
    scan_tile_row <= held_y[10:5];
    beat_count <= {1'b0, held_saturated[0]} + {1'b0, held_saturated[1]};
    if (&held_saturated) begin
      beat_sum_x <= {held_x, 2'b01};
      beat_sum_y <= {held_y, 1'b0};
      beat_peak <= pixel_1 > pixel_0 ? pixel_1 : pixel_0;
    end else begin
      beat_sum_x <= {1'b0, held_x, held_saturated[1]};
      beat_sum_y <= {1'b0, held_y};
      beat_peak <= held_saturated[1] ? pixel_1 : pixel_0;
    end
  end

  // nothing of a truncated frame reaches the scan register after its frame_abort
  aborted_beats_dropped: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 1) && $past(rst_n, 2)
      && (($past(frame_abort, 1) && scan_parity == $past(beat_parity, 1))
          || ($past(frame_abort, 2) && scan_parity == $past(beat_parity, 2)))
      |-> !scan_valid);

  // run accumulation
  // The run's sums keep their upper bits apart, with a pending carry that is added one beat
  // later, so the accumulation loop only has the short add of the beat's bits. The closed run
  // resolves them on its way to the labeler.
  typedef struct packed {
    logic [8:0]  high;
    logic        carry;
    logic [11:0] low;
  } run_sum_x_t;

  typedef struct packed {
    logic [9:0]  high;
    logic        carry;
    logic [11:0] low;
  } run_sum_y_t;

  logic [10:0] total_count;
  run_sum_x_t  total_sum_x;
  run_sum_y_t  total_sum_y;
  logic [19:0] total_peak;
  logic [5:0]  total_tx_min;
  logic [10:0] open_count;
  run_sum_x_t  open_sum_x;
  run_sum_y_t  open_sum_y;
  logic [19:0] open_peak;
  logic [5:0]  open_tx_min;
  run_sum_x_t  base_sum_x;
  run_sum_y_t  base_sum_y;
  logic [12:0] low_sum_x;
  logic [12:0] low_sum_y;
  logic        scan_active;

  assign scan_active = scan_valid && (scan_saturated != '0);
  assign base_sum_x = scan_open ? '0 : open_sum_x;
  assign base_sum_y = scan_open ? '0 : open_sum_y;
  assign low_sum_x = {1'b0, base_sum_x.low} + {1'b0, beat_sum_x};
  assign low_sum_y = {1'b0, base_sum_y.low} + {1'b0, beat_sum_y};
  assign total_sum_x = '{high: base_sum_x.high + 9'(base_sum_x.carry), carry: low_sum_x[12], low: low_sum_x[11:0]};
  assign total_sum_y = '{high: base_sum_y.high + 10'(base_sum_y.carry), carry: low_sum_y[12], low: low_sum_y[11:0]};

  always_comb begin
    if (scan_open) begin
      total_count = 11'(beat_count);
      total_peak = beat_peak;
      total_tx_min = scan_x[9:4];
    end else begin
      total_count = open_count + 11'(beat_count);
      total_peak = beat_peak > open_peak ? beat_peak : open_peak;
      total_tx_min = open_tx_min;
    end
  end

  logic open_clk;

  gfd_icg u_open_gate (
    .clk         (clk),
    .enable      (scan_active && !scan_close),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_count <= total_count;
    open_sum_x <= total_sum_x;
    open_sum_y <= total_sum_y;
    open_peak <= total_peak;
    open_tx_min <= total_tx_min;
  end

  // closed run
  logic        closed_valid;
  logic        closed_parity;
  logic [10:0] closed_count;
  run_sum_x_t  closed_sum_x;
  run_sum_y_t  closed_sum_y;
  logic [19:0] closed_peak;
  logic [5:0]  closed_tx_min;
  logic [5:0]  closed_tx_max;
  logic [5:0]  closed_ty;
  logic [15:0] closed_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= scan_active && scan_close && !killed(scan_parity);
    end
  end

  logic closed_clk;

  gfd_icg u_closed_gate (
    .clk         (clk),
    .enable      (scan_active && scan_close),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed_parity <= scan_parity;
    closed_count <= total_count;
    closed_sum_x <= total_sum_x;
    closed_sum_y <= total_sum_y;
    closed_peak <= total_peak;
    closed_tx_min <= total_tx_min;
    closed_tx_max <= scan_x[9:4];
    closed_ty <= scan_tile_row;
  end

  gfd_log2 #(
    .WIDTH (20)
  ) u_peak_log2 (
    .value (closed_peak),
    .log   (closed_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= closed_valid && !killed(closed_parity);
    end
  end

  logic run_clk;

  gfd_icg u_run_gate (
    .clk         (clk),
    .enable      (closed_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_parity <= closed_parity;
    run_count <= closed_count;
    run_sum_x <= {closed_sum_x.high + 9'(closed_sum_x.carry), closed_sum_x.low};
    run_sum_y <= {closed_sum_y.high + 10'(closed_sum_y.carry), closed_sum_y.low};
    run_peak <= closed_log;
    run_tx_min <= closed_tx_min;
    run_tx_max <= closed_tx_max;
    run_ty <= closed_ty;
  end

  // tile sums: beat sum
  logic        tile_valid;
  logic [20:0] tile_beat_sum;
  logic        tile_parity;
  logic        tile_restart;
  logic        tile_row_end;
  logic        tile_column_end;
  logic [5:0]  tile_tx;
  logic [5:0]  tile_ty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= incoming;
    end
  end

  always_ff @(posedge beat_clk) begin
    tile_beat_sum <= {1'b0, beat_data[19:0]} + {1'b0, beat_data[39:20]};
    tile_parity <= beat_parity;
    tile_restart <= beat_y[4:0] == 5'd0 && beat_x[3:0] == 4'd0;
    tile_row_end <= beat_y[4:0] == 5'd31;
    tile_column_end <= beat_x[3:0] == 4'd15;
    tile_tx <= beat_x[9:4];
    tile_ty <= beat_y[10:5];
  end

  // tile sums: column accumulators
  // The working sum belongs to the current tile column and the ring holds the other 59 in the
  // order they come up, so one adder serves the whole line. The first line of a tile row
  // starts every column from zero, which also flushes whatever a truncated frame left. As for
  // the runs, the upper bits of a sum and their pending carry are kept apart to keep the
  // 30-bit carry chain out of the loop.
  typedef struct packed {
    logic [8:0]  high;
    logic        carry;
    logic [20:0] low;
  } column_t;

  column_t     column_sum;
  // Packed, so that synthesis maps the ring to flops of its own names rather than widening it as
  // a memory, which left sign-off's RTL comparison unable to pair them.
  column_t [RING-1:0] column_ring;
  column_t     column_base;
  column_t     column_total;
  logic [21:0] column_low;
  logic        ring_shift;
  logic        ring_clk;

  assign column_base = tile_restart ? '0 : column_sum;
  assign column_low = {1'b0, column_base.low} + {1'b0, tile_beat_sum};
  assign column_total = '{high: column_base.high + 9'(column_base.carry), carry: column_low[21], low: column_low[20:0]};
  assign ring_shift = tile_valid && tile_column_end;

  always_ff @(posedge clk) begin
    if (ring_shift) begin
      column_sum <= column_ring[0];
    end else if (tile_valid) begin
      column_sum <= column_total;
    end
  end

  gfd_icg u_ring_gate (
    .clk         (clk),
    .enable      (ring_shift),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < RING - 1; i++) begin
      column_ring[i] <= column_ring[i + 1];
    end
    column_ring[RING - 1] <= column_total;
  end

  // finished tile
  logic        tile_done;
  column_t     tile_total;
  logic        tile_done_parity;
  logic [5:0]  tile_done_tx;
  logic [5:0]  tile_done_ty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= ring_shift && tile_row_end && !killed(tile_parity);
    end
  end

  logic done_clk;

  gfd_icg u_done_gate (
    .clk         (clk),
    .enable      (ring_shift && tile_row_end),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    tile_total <= column_total;
    tile_done_parity <= tile_parity;
    tile_done_tx <= tile_tx;
    tile_done_ty <= tile_ty;
  end

  // tile log2
  logic        tile_log_valid;
  logic [15:0] tile_log;
  logic [15:0] tile_log_value;
  logic        tile_log_parity;
  logic [5:0]  tile_log_tx;
  logic [5:0]  tile_log_ty;
  logic [29:0] tile_sum;

  assign tile_sum = {tile_total.high + 9'(tile_total.carry), tile_total.low};

  gfd_log2 #(
    .WIDTH (30)
  ) u_tile_log2 (
    .value (tile_sum),
    .log   (tile_log_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_log_valid <= 1'b0;
    end else begin
      tile_log_valid <= tile_done && !killed(tile_done_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done) begin
      tile_log <= tile_log_value;
      tile_log_parity <= tile_done_parity;
      tile_log_tx <= tile_done_tx;
      tile_log_ty <= tile_done_ty;
    end
  end

  // map write
  // The sample is log2m(S) - 10.0 clamped at zero, which only needs the exponent field.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= 1'b0;
    end else begin
      map_write <= tile_log_valid && !killed(tile_log_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_log_valid) begin
      map_set <= tile_log_parity;
      map_tx <= tile_log_tx;
      map_ty <= tile_log_ty;
      if (tile_log[15:11] >= 5'd10) begin
        map_sample <= {tile_log[15:11] - 5'd10, tile_log[10:0]};
      end else begin
        map_sample <= '0;
      end
    end
  end

endmodule
