// Run scan: overlap test in stream order, labels and the run memory.
// The previous line's stored runs come through a short queue whose head is compared with
// every beat. A run takes the label of the first previous-line run it touches, sends each
// further one to the merge pipeline as a pair, and takes a free label at its end if it touched
// none. The first runs of each line are copied into the next line's queue as they are stored,
// so the next line starts without waiting for the run memory, and the rest is read back ahead
// of the scan.
module gfd_run_scan
  import gfd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // scan register
  input  logic                   scan_valid,
  input  logic [9:0]             scan_x,
  input  logic [1:0]             scan_saturated,
  input  logic                   scan_open,
  input  logic                   scan_close,
  input  logic                   scan_first,
  input  logic                   scan_last,
  input  logic                   scan_odd_line,
  input  logic                   scan_parity,

  // frame control
  input  logic                   frame_start,
  input  logic                   frame_abort,
  input  logic                   beat_parity,

  // run memory
  output logic                   run_read_enable,
  output logic [7:0]             run_read_address,
  input  logic [31:0]            run_read_data,
  output logic                   run_write_enable,
  output logic [7:0]             run_write_address,
  output logic [31:0]            run_write_data,

  // merge stage 1
  output logic                   pair_valid,
  output logic                   pair_parity,
  output logic [1:0][LABELS-1:0] pair_select_a,
  output logic [1:0][LABELS-1:0] pair_select_b,

  // stored run, one cycle after its last pixel
  output logic                   stored_valid,
  output logic                   stored_parity,
  output logic [LABEL_BITS-1:0]  stored_label,
  output logic                   stored_fresh,

  // per frame parity
  output logic [1:0][7:0]        allocated,
  output logic [1:0]             run_overflow,
  output logic [1:0]             label_overflow
);

  localparam int HEAD = 4;
  localparam int QUEUE = 6;
  localparam logic [9:0] LAST_BEAT = 10'(BEATS_PER_LINE - 1);
  localparam logic [7:0] LABEL_LIMIT = 8'(LABELS);
  localparam logic [7:0] RUN_LIMIT = 8'(RUNS_PER_LINE);

  typedef struct packed {
    logic [LABEL_BITS-1:0] label;
    logic [10:0]           right;
    logic [10:0]           left;
  } run_entry_t;

  localparam int ENTRY_BITS = $bits(run_entry_t);

  function automatic logic killed(input logic parity);
    return frame_abort && (parity == beat_parity);
  endfunction

  // queue of previous-line runs
  run_entry_t queue [QUEUE];
  logic [2:0] queue_count;
  run_entry_t head;
  logic       head_live;
  logic       head_joined;

  // current line
  run_entry_t next_head [HEAD];
  logic [7:0] store_count;
  logic [7:0] store_base;

  // run in progress
  logic                  run_labeled;
  logic [LABEL_BITS-1:0] run_label;
  logic [10:0]           run_left;

  // overlap test
  logic [10:0] column_0;
  logic [10:0] column_1;
  logic        cover_0;
  logic        cover_1;
  logic        hit;
  logic        fresh_hit;
  logic        labeled_before;
  logic        first_hit;
  logic        full;
  logic        pair;
  logic [LABEL_BITS-1:0] label_now;
  logic        labeled_now;
  logic [10:0] left_now;
  logic [10:0] right_now;
  logic        pop;
  logic        line_switch;

  assign head = queue[0];
  assign head_live = queue_count != '0 && !scan_first;
  assign column_0 = {scan_x, 1'b0};
  assign column_1 = {scan_x, 1'b1};

  // The head never ends left of the beat, because it is popped in the beat that passes its end.
  assign cover_0 = head_live && head.left <= column_0;
  assign cover_1 = head_live && head.left <= column_1 && head.right != column_0;
  assign hit = (scan_saturated[0] && cover_0) || (scan_saturated[1] && cover_1);
  assign fresh_hit = hit && !(head_joined && !scan_open);
  assign labeled_before = run_labeled && !scan_open;
  assign first_hit = fresh_hit && !labeled_before;
  assign store_base = scan_first ? '0 : store_count;
  assign full = store_base == RUN_LIMIT;
  assign pair = scan_valid && fresh_hit && labeled_before && !full;
  assign label_now = first_hit ? head.label : run_label;
  assign labeled_now = labeled_before || hit;
  assign left_now = scan_open ? {scan_x, !scan_saturated[0]} : run_left;
  assign right_now = {scan_x, scan_saturated[1]};
  assign pop = scan_valid && head_live && head.right[10:1] == scan_x;
  assign line_switch = scan_valid && scan_x == LAST_BEAT;

  // end of run
  logic        closing;
  logic        unlabeled;
  logic        room;
  logic        allocate;
  logic        store;
  logic [LABEL_BITS-1:0] store_label;
  logic [7:0]  free_label;
  run_entry_t  store_entry;
  logic [7:0]  store_total;

  assign closing = scan_valid && scan_close;
  assign free_label = allocated[scan_parity];
  assign room = free_label != LABEL_LIMIT;
  assign unlabeled = closing && !labeled_now && !full;
  assign allocate = unlabeled && room;
  assign store = closing && !full && (labeled_now || room);
  assign store_label = labeled_now ? label_now : free_label[LABEL_BITS-1:0];
  assign store_entry = '{label: store_label, right: right_now, left: left_now};
  assign store_total = store_base + 8'(store);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_labeled <= 1'b0;
      head_joined <= 1'b0;
      store_count <= '0;
    end else begin
      if (scan_valid) begin
        run_labeled <= labeled_now;
        head_joined <= !pop && (hit || (head_joined && !scan_open));
        store_count <= line_switch ? '0 : store_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      run_label <= label_now;
      run_left <= left_now;
    end
    if (store && store_base < 8'(HEAD)) begin
      next_head[store_base[1:0]] <= store_entry;
    end
  end

  // labels and flags by frame parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated[0] <= '0;
      allocated[1] <= '0;
      run_overflow <= '0;
      label_overflow <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (frame_start && beat_parity == 1'(p)) begin
          allocated[p] <= '0;
          run_overflow[p] <= 1'b0;
          label_overflow[p] <= 1'b0;
        end else if (scan_parity == 1'(p)) begin
          if (allocate) begin
            allocated[p] <= allocated[p] + 8'd1;
          end
          if (closing && full) begin
            run_overflow[p] <= 1'b1;
          end
          if (unlabeled && !room) begin
            label_overflow[p] <= 1'b1;
          end
        end
      end
    end
  end

  // stored run and pair
  logic       stored_odd_line;
  logic [6:0] stored_index;
  run_entry_t stored_entry;
  logic       stored_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      stored_valid <= store && !killed(scan_parity);
      pair_valid <= pair && !killed(scan_parity);
    end
  end

  gfd_icg u_stored_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_parity <= scan_parity;
    stored_label <= store_label;
    stored_fresh <= !labeled_now;
    stored_odd_line <= scan_odd_line;
    stored_index <= store_base[6:0];
    stored_entry <= store_entry;
  end

  // The labels of a pair leave decoded, one select per table, so that the table lookups in
  // the next cycle need neither a decoder nor the parity. They are loaded in every cycle and
  // only read with pair_valid.
  always_ff @(posedge clk) begin
    if (pair) begin
      pair_parity <= scan_parity;
    end
    for (int p = 0; p < 2; p++) begin
      pair_select_a[p] <= scan_parity == 1'(p) ? LABELS'(1) << run_label : '0;
      pair_select_b[p] <= scan_parity == 1'(p) ? LABELS'(1) << head.label : '0;
    end
  end

  assign run_write_enable = stored_valid;
  assign run_write_address = {stored_odd_line, stored_index};
  assign run_write_data = 32'(stored_entry);

  // previous-line reads
  // A read can meet the write of the same entry when the line that was just closed has
  // exactly HEAD runs before its last one. The write data is then taken instead of the
  // macro output, because the macro's ports have no conflict handling.
  logic       read_half;
  logic [7:0] read_index;
  logic [7:0] read_total;
  logic       read_wait;
  logic       read_ready;
  logic       read_bypass_wait;
  logic       read_bypass_ready;
  run_entry_t read_bypass_entry;
  logic [31:0] read_data;
  run_entry_t read_entry;
  logic       push;
  logic [3:0] queue_pending;

  assign queue_pending = 4'(queue_count) + 4'(read_wait) + 4'(read_ready);
  assign run_read_enable = read_index < read_total && queue_pending < 4'(QUEUE);
  assign run_read_address = {read_half, read_index[6:0]};
  assign push = read_ready;
  assign read_entry = read_bypass_ready ? read_bypass_entry : run_entry_t'(read_data[ENTRY_BITS-1:0]);

  // read data goes into a register with nothing in front of it
  always_ff @(posedge clk) begin
    read_data <= run_read_data;
  end

  always_ff @(posedge clk) begin
    if (run_read_enable && run_write_enable && run_read_address == run_write_address) begin
      read_bypass_entry <= stored_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_index <= '0;
      read_total <= '0;
      read_wait <= 1'b0;
      read_ready <= 1'b0;
      read_bypass_wait <= 1'b0;
      read_bypass_ready <= 1'b0;
    end else begin
      if (line_switch || (scan_valid && scan_first)) begin
        read_wait <= 1'b0;
        read_ready <= 1'b0;
      end else begin
        read_wait <= run_read_enable;
        read_ready <= read_wait;
      end
      read_bypass_wait <= run_read_enable && run_write_enable && run_read_address == run_write_address;
      read_bypass_ready <= read_bypass_wait;

      if (line_switch) begin
        read_half <= scan_odd_line;
        read_index <= 8'(HEAD);
        read_total <= scan_last ? '0 : store_total;
      end else if (scan_valid && scan_first) begin
        read_total <= '0;
      end else if (run_read_enable) begin
        read_index <= read_index + 8'd1;
      end
    end
  end

  // queue update
  logic [2:0] queue_after_pop;

  assign queue_after_pop = queue_count - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (line_switch) begin
      if (scan_last) begin
        queue_count <= '0;
      end else if (store_base >= 8'(HEAD)) begin
        queue_count <= 3'(HEAD);
      end else begin
        queue_count <= store_base[2:0] + 3'(store);
      end
    end else if (scan_valid && scan_first) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_after_pop + 3'(push);
    end
  end

  // The line's first runs move into the queue at the line switch, including one stored in
  // that same cycle.
  run_entry_t switch_entry [HEAD];
  run_entry_t shifted_entry [QUEUE];

  always_comb begin
    for (int j = 0; j < HEAD; j++) begin
      switch_entry[j] = (store && store_base == 8'(j)) ? store_entry : next_head[j];
    end
    for (int j = 0; j < QUEUE - 1; j++) begin
      shifted_entry[j] = queue[j + 1];
    end
    shifted_entry[QUEUE - 1] = queue[QUEUE - 1];
  end

  // Every entry's next value is prepared for both outcomes of the pop, which comes late from
  // the overlap test, so that the pop only chooses between the two.
  run_entry_t held_entry [QUEUE];
  run_entry_t popped_entry [QUEUE];

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      held_entry[j] = (push && queue_count == 3'(j)) ? read_entry : queue[j];
      popped_entry[j] = (push && queue_count == 3'(j + 1)) ? read_entry : shifted_entry[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      queue[j] <= pop ? popped_entry[j] : held_entry[j];
    end
    if (line_switch) begin
      for (int j = 0; j < HEAD; j++) begin
        queue[j] <= switch_entry[j];
      end
    end
  end

  // checks
  logic second_live;
  logic second_hit;

  assign second_live = queue_count > 3'd1 && !scan_first;
  assign second_hit = second_live
      && ((scan_saturated[0] && queue[1].left <= column_0) || (scan_saturated[1] && queue[1].left <= column_1));

  // With 4-connectivity a beat meets at most one previous-line run, so the merge pipeline
  // receives at most one pair per cycle.
  single_pair: assert property (@(posedge clk) disable iff (!rst_n)
      scan_valid |-> !(hit && second_hit));

  head_in_reach: assert property (@(posedge clk) disable iff (!rst_n)
      scan_valid && head_live |-> head.right >= column_0);

  queue_supplied: assert property (@(posedge clk) disable iff (!rst_n)
      scan_valid && !scan_first && queue_count == '0 |-> read_index >= read_total && !read_wait && !read_ready);

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
      queue_after_pop + 3'(push) <= 3'(QUEUE));

endmodule
