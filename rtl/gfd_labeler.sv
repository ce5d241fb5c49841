// Labeler: run scan, merge pipeline and record pipeline around the run and accumulator memories.
// Everything runs at a fixed latency from the front end's scan register, so label_done is a
// fixed count after frame_end. A truncated frame's work is dropped by its parity, which leaves
// the older frame's last runs to finish in the other halves.
module gfd_labeler
  import gfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame control
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        frame_end,
  input  logic        beat_parity,

  // scan register
  input  logic        scan_valid,
  input  logic [9:0]  scan_x,
  input  logic [1:0]  scan_saturated,
  input  logic        scan_open,
  input  logic        scan_close,
  input  logic        scan_first,
  input  logic        scan_last,
  input  logic        scan_odd_line,
  input  logic        scan_parity,

  // closed runs
  input  logic        run_valid,
  input  logic [10:0] run_count,
  input  logic [20:0] run_sum_x,
  input  logic [21:0] run_sum_y,
  input  logic [15:0] run_peak,
  input  logic [5:0]  run_tx_min,
  input  logic [5:0]  run_tx_max,
  input  logic [5:0]  run_ty,

  // frame results
  output logic        label_done,
  output logic        label_parity,
  output logic [7:0]  label_count,
  output logic        label_run_over,
  output logic        label_label_over,

  // drain access
  input  logic        root_parity,
  input  logic [6:0]  root_label,
  output logic [6:0]  root,
  input  logic        drain_read,
  input  logic [7:0]  drain_read_addr,
  output logic        drain_read_grant,
  output record_t     drain_read_data,
  input  logic        drain_write,
  input  logic [7:0]  drain_write_addr,
  input  record_t     drain_write_data,
  output logic        drain_write_grant
);

  // From frame_end at the beat stream to the last record write: two cycles to the scan
  // register, seven to the write issue, and one for it to land.
  localparam logic [3:0] DONE_DELAY = 4'd9;

  // run scan
  logic                   run_read_enable;
  logic [7:0]             run_read_address;
  logic [31:0]            run_read_data;
  logic                   run_write_enable;
  logic [7:0]             run_write_address;
  logic [31:0]            run_write_data;
  logic                   pair_valid;
  logic                   pair_parity;
  logic [1:0][LABELS-1:0] pair_select_a;
  logic [1:0][LABELS-1:0] pair_select_b;
  logic                   stored_valid;
  logic                   stored_parity;
  logic [LABEL_BITS-1:0]  stored_label;
  logic                   stored_fresh;
  logic [1:0][7:0]        allocated;
  logic [1:0]             run_overflow;
  logic [1:0]             label_overflow;

  gfd_run_scan u_run_scan (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_valid        (scan_valid),
    .scan_x            (scan_x),
    .scan_saturated    (scan_saturated),
    .scan_open         (scan_open),
    .scan_close        (scan_close),
    .scan_first        (scan_first),
    .scan_last         (scan_last),
    .scan_odd_line     (scan_odd_line),
    .scan_parity       (scan_parity),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .beat_parity       (beat_parity),
    .run_read_enable   (run_read_enable),
    .run_read_address  (run_read_address),
    .run_read_data     (run_read_data),
    .run_write_enable  (run_write_enable),
    .run_write_address (run_write_address),
    .run_write_data    (run_write_data),
    .pair_valid        (pair_valid),
    .pair_parity       (pair_parity),
    .pair_select_a     (pair_select_a),
    .pair_select_b     (pair_select_b),
    .stored_valid      (stored_valid),
    .stored_parity     (stored_parity),
    .stored_label      (stored_label),
    .stored_fresh      (stored_fresh),
    .allocated         (allocated),
    .run_overflow      (run_overflow),
    .label_overflow    (label_overflow)
  );

  gfd_sram_2p256x32 u_run_mem (
    .clk           (clk),
    .read_enable   (run_read_enable),
    .read_address  (run_read_address),
    .read_data     (run_read_data),
    .write_enable  (run_write_enable),
    .write_address (run_write_address),
    .write_data    (run_write_data)
  );

  // merge pipeline and equivalence tables
  logic [LABEL_BITS-1:0] root_lookup;

  gfd_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .beat_parity   (beat_parity),
    .pair_valid    (pair_valid),
    .pair_parity   (pair_parity),
    .pair_select_a (pair_select_a),
    .pair_select_b (pair_select_b),
    .root_parity   (root_parity),
    .root_label    (root_label[LABEL_BITS-1:0]),
    .root          (root_lookup)
  );

  assign root = 7'(root_lookup);

  // record pipeline and accumulator memories
  logic         acc_read_enable;
  logic [7:0]   acc_read_address;
  logic [127:0] acc_read_data;
  logic         acc_write_enable;
  logic [7:0]   acc_write_address;
  logic [127:0] acc_write_data;
  logic         update_write;
  logic [7:0]   update_address;

  gfd_record u_record (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_abort       (frame_abort),
    .beat_parity       (beat_parity),
    .stored_valid      (stored_valid),
    .stored_parity     (stored_parity),
    .stored_label      (stored_label),
    .stored_fresh      (stored_fresh),
    .run_valid         (run_valid),
    .run_count         (run_count),
    .run_sum_x         (run_sum_x),
    .run_sum_y         (run_sum_y),
    .run_peak          (run_peak),
    .run_tx_min        (run_tx_min),
    .run_tx_max        (run_tx_max),
    .run_ty            (run_ty),
    .drain_read        (drain_read),
    .drain_read_addr   (drain_read_addr),
    .drain_read_grant  (drain_read_grant),
    .drain_read_data   (drain_read_data),
    .drain_write       (drain_write),
    .drain_write_addr  (drain_write_addr),
    .drain_write_data  (drain_write_data),
    .drain_write_grant (drain_write_grant),
    .acc_read_enable   (acc_read_enable),
    .acc_read_address  (acc_read_address),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (acc_write_enable),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .update_write      (update_write),
    .update_address    (update_address)
  );

  gfd_sram_2p256x32 u_acc_mem_0 (
    .clk           (clk),
    .read_enable   (acc_read_enable),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data[31:0]),
    .write_enable  (acc_write_enable),
    .write_address (acc_write_address),
    .write_data    (acc_write_data[31:0])
  );

  gfd_sram_2p256x32 u_acc_mem_1 (
    .clk           (clk),
    .read_enable   (acc_read_enable),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data[63:32]),
    .write_enable  (acc_write_enable),
    .write_address (acc_write_address),
    .write_data    (acc_write_data[63:32])
  );

  gfd_sram_2p256x32 u_acc_mem_2 (
    .clk           (clk),
    .read_enable   (acc_read_enable),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data[95:64]),
    .write_enable  (acc_write_enable),
    .write_address (acc_write_address),
    .write_data    (acc_write_data[95:64])
  );

  gfd_sram_2p256x32 u_acc_mem_3 (
    .clk           (clk),
    .read_enable   (acc_read_enable),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data[127:96]),
    .write_enable  (acc_write_enable),
    .write_address (acc_write_address),
    .write_data    (acc_write_data[127:96])
  );

  // frame results
  logic [3:0] done_timer;
  logic       done_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_timer <= '0;
      done_parity <= 1'b0;
      label_done <= 1'b0;
      label_parity <= 1'b0;
      label_count <= '0;
      label_run_over <= 1'b0;
      label_label_over <= 1'b0;
    end else begin
      if (frame_end) begin
        done_timer <= DONE_DELAY;
        done_parity <= beat_parity;
      end else if (done_timer != '0) begin
        done_timer <= done_timer - 4'd1;
      end
      label_done <= done_timer == 4'd1;
      if (done_timer == 4'd1) begin
        label_parity <= done_parity;
        label_count <= allocated[done_parity];
        label_run_over <= run_overflow[done_parity];
        label_label_over <= label_overflow[done_parity];
      end
    end
  end

  // checks
  // A stored run's record write issues within 8 cycles of the scan cycle of its last pixel,
  // unless a truncation or a core reset dropped it. The check looks back eight cycles, so
  // the reset must have been high in each of them.
  record_deadline: assert property (@(posedge clk) disable iff (!rst_n)
      $past(stored_valid, 7)
      && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      && !(frame_abort || $past(frame_abort, 1) || $past(frame_abort, 2) || $past(frame_abort, 3)
           || $past(frame_abort, 4) || $past(frame_abort, 5) || $past(frame_abort, 6)
           || $past(frame_abort, 7) || $past(frame_abort, 8))
      |-> (update_write && update_address == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 1) && $past(update_address, 1) == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 2) && $past(update_address, 2) == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 3) && $past(update_address, 3) == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 4) && $past(update_address, 4) == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 5) && $past(update_address, 5) == $past({stored_parity, 7'(stored_label)}, 7))
       || ($past(update_write, 6) && $past(update_address, 6) == $past({stored_parity, 7'(stored_label)}, 7)));

endmodule
