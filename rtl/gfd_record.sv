// Record pipeline: read, combine and write one label's record per stored run.
// A stored run reads its record on port A as soon as its label is registered and writes it
// back on port B five cycles later. The combine is split into a low half (count, peak, box and
// the low bits of the sums) and a high half (the high bits and the saturation) one cycle apart,
// and each half takes its base from the newest update of the same address still ahead of it,
// because the memory has not got those writes yet. The first run of a label writes its record
// outright, and the drain uses both ports in any cycle that no update needs.
module gfd_record
  import gfd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // frame control
  input  logic                  frame_abort,
  input  logic                  beat_parity,

  // stored run, cycle 1
  input  logic                  stored_valid,
  input  logic                  stored_parity,
  input  logic [LABEL_BITS-1:0] stored_label,
  input  logic                  stored_fresh,

  // run statistics, cycle 2
  input  logic                  run_valid,
  input  logic [10:0]           run_count,
  input  logic [20:0]           run_sum_x,
  input  logic [21:0]           run_sum_y,
  input  logic [15:0]           run_peak,
  input  logic [5:0]            run_tx_min,
  input  logic [5:0]            run_tx_max,
  input  logic [5:0]            run_ty,

  // drain access
  input  logic                  drain_read,
  input  logic [7:0]            drain_read_addr,
  output logic                  drain_read_grant,
  output record_t               drain_read_data,
  input  logic                  drain_write,
  input  logic [7:0]            drain_write_addr,
  input  record_t               drain_write_data,
  output logic                  drain_write_grant,

  // accumulator memories, memory k holds record bits 32k+31:32k
  output logic                  acc_read_enable,
  output logic [7:0]            acc_read_address,
  input  logic [127:0]          acc_read_data,
  output logic                  acc_write_enable,
  output logic [7:0]            acc_write_address,
  output logic [127:0]          acc_write_data,

  // own write, for the deadline check
  output logic                  update_write,
  output logic [7:0]            update_address
);

  function automatic logic killed(input logic parity);
    return frame_abort && (parity == beat_parity);
  endfunction

  typedef struct packed {
    logic [10:0] count;
    logic [20:0] sum_x;
    logic [21:0] sum_y;
    logic [15:0] peak;
    logic [5:0]  tx_min;
    logic [5:0]  tx_max;
    logic [5:0]  ty;
  } run_stats_t;

  // record halves
  typedef struct packed {
    logic [5:0]  ty_max;
    logic [5:0]  ty_min;
    logic [5:0]  tx_max;
    logic [5:0]  tx_min;
    logic [15:0] peak;
  } box_t;

  typedef struct packed {
    box_t        box;
    logic [15:0] sum_y;
    logic [15:0] sum_x;
    logic [10:0] count;
  } low_t;

  typedef struct packed {
    logic        sat_y;
    logic        sat_x;
    logic [15:0] sum_y;
    logic [15:0] sum_x;
    logic [10:0] count;
  } high_t;

  typedef struct packed {
    logic       count;
    logic       sum_y;
    logic       sum_x;
  } carry_t;

  typedef struct packed {
    logic [5:0] sum_y;
    logic [4:0] sum_x;
  } high_stats_t;

  // The box starts from an empty one for the first run of a label.
  localparam box_t EMPTY_BOX = '{
    ty_max: 6'd0,
    ty_min: 6'd63,
    tx_max: 6'd0,
    tx_min: 6'd63,
    peak:   16'd0
  };

  // cycle 2
  logic       valid_2;
  logic [7:0] address_2;
  logic       fresh_2;
  run_stats_t stats_2;

  assign stats_2 = '{
    count:  run_count,
    sum_x:  run_sum_x,
    sum_y:  run_sum_y,
    peak:   run_peak,
    tx_min: run_tx_min,
    tx_max: run_tx_max,
    ty:     run_ty
  };

  // cycles 3 to 10
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;
  logic        valid_7;
  logic        valid_8;
  logic [7:0]  address_3;
  logic [7:0]  address_4;
  logic [7:0]  address_5;
  logic [7:0]  address_6;
  logic [7:0]  address_7;
  logic [7:0]  address_8;
  logic        fresh_3;
  logic        fresh_4;
  run_stats_t  stats_3;
  run_stats_t  stats_4;
  run_stats_t  stats_5;
  high_stats_t stats_6;
  record_t     memory_record;
  high_t       memory_high_5;
  low_t        base_low_5;
  high_t       base_high_6;
  low_t        low_6;
  low_t        low_7;
  low_t        low_8;
  low_t        low_9;
  carry_t      carry_6;
  high_t       high_7;
  high_t       high_8;
  high_t       high_9;
  high_t       high_10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_2 <= stored_valid && !killed(stored_parity);
      valid_3 <= valid_2 && !killed(address_2[7]);
      valid_4 <= valid_3 && !killed(address_3[7]);
      valid_5 <= valid_4 && !killed(address_4[7]);
      valid_6 <= valid_5 && !killed(address_5[7]);
      valid_7 <= valid_6 && !killed(address_6[7]);
      valid_8 <= valid_7 && !killed(address_7[7]);
    end
  end

  always_ff @(posedge clk) begin
    address_2 <= {stored_parity, 7'(stored_label)};
    fresh_2 <= stored_fresh;
    address_3 <= address_2;
    fresh_3 <= fresh_2;
    stats_3 <= stats_2;
    address_4 <= address_3;
    fresh_4 <= fresh_3;
    stats_4 <= stats_3;
    address_5 <= address_4;
    stats_5 <= stats_4;
    address_6 <= address_5;
    stats_6 <= '{sum_y: stats_5.sum_y[21:16], sum_x: stats_5.sum_x[20:16]};
    address_7 <= address_6;
    address_8 <= address_7;
  end

  // cycle 2: port A
  logic own_read;

  assign own_read = valid_2 && !fresh_2;
  assign acc_read_enable = own_read || drain_read;
  assign acc_read_address = own_read ? address_2 : drain_read_addr;
  assign drain_read_grant = drain_read && !own_read;

  // cycle 3: read data register, and the choice of base
  // Source bit 0 is the empty record and bits 1 to 4 the runs two to five ahead. With none set
  // the base is the memory's.
  logic [4:0] source_3;

  always_ff @(posedge clk) begin
    memory_record <= record_t'(acc_read_data);
  end

  assign drain_read_data = memory_record;

  always_comb begin
    if (fresh_3) begin
      source_3 = 5'b00001;
    end else if (valid_5 && address_5 == address_3) begin
      source_3 = 5'b00010;
    end else if (valid_6 && address_6 == address_3) begin
      source_3 = 5'b00100;
    end else if (valid_7 && address_7 == address_3) begin
      source_3 = 5'b01000;
    end else if (valid_8 && address_8 == address_3) begin
      source_3 = 5'b10000;
    end else begin
      source_3 = 5'b00000;
    end
  end

  // selects by field group
  // The base and forward selects each steer a whole half of the record, so they are registered
  // once per group of fields (count, sum_x, sum_y, then peak and box in the low half). The
  // copies are equal and kept from being merged.
  localparam int LOW_GROUPS = 4;
  localparam int HIGH_GROUPS = 3;

  logic                   forward_4;
  logic [4:0]             source_low_4 [LOW_GROUPS];
  logic [LOW_GROUPS-1:0]  forward_5;
  logic [4:0]             source_high_5 [HIGH_GROUPS];
  logic [HIGH_GROUPS-1:0] forward_6;

  assign forward_4 = !fresh_4 && valid_5 && address_5 == address_4;

  for (genvar k = 0; k < LOW_GROUPS; k++) begin : g_low_select
    // Not a state machine: recoded as one, a copy lost its keep and was merged into another.
    (* fsm_encoding = "none" *)
    logic [4:0] source;
    logic       forward;

    (* keep *)
    always_ff @(posedge clk) begin
      source <= source_3;
      forward <= forward_4;
    end

    assign source_low_4[k] = source;
    assign forward_5[k] = forward;
  end

  for (genvar k = 0; k < HIGH_GROUPS; k++) begin : g_high_select
    logic [4:0] source;
    logic       forward;

    (* keep *)
    always_ff @(posedge clk) begin
      source <= source_low_4[k];
      forward <= forward_5[k];
    end

    assign source_high_5[k] = source;
    assign forward_6[k] = forward;
  end

  // cycle 4: low base
  low_t memory_low;

  assign memory_low = '{
    box: '{
      ty_max: memory_record.ty_max,
      ty_min: memory_record.ty_min,
      tx_max: memory_record.tx_max,
      tx_min: memory_record.tx_min,
      peak:   memory_record.peak
    },
    sum_y: memory_record.sum_y[15:0],
    sum_x: memory_record.sum_x[15:0],
    count: memory_record.count[10:0]
  };

  always_ff @(posedge clk) begin
    unique case (source_low_4[0])
      5'b00001: base_low_5.count <= '0;
      5'b00010: base_low_5.count <= low_6.count;
      5'b00100: base_low_5.count <= low_7.count;
      5'b01000: base_low_5.count <= low_8.count;
      5'b10000: base_low_5.count <= low_9.count;
      default:  base_low_5.count <= memory_low.count;
    endcase
    unique case (source_low_4[1])
      5'b00001: base_low_5.sum_x <= '0;
      5'b00010: base_low_5.sum_x <= low_6.sum_x;
      5'b00100: base_low_5.sum_x <= low_7.sum_x;
      5'b01000: base_low_5.sum_x <= low_8.sum_x;
      5'b10000: base_low_5.sum_x <= low_9.sum_x;
      default:  base_low_5.sum_x <= memory_low.sum_x;
    endcase
    unique case (source_low_4[2])
      5'b00001: base_low_5.sum_y <= '0;
      5'b00010: base_low_5.sum_y <= low_6.sum_y;
      5'b00100: base_low_5.sum_y <= low_7.sum_y;
      5'b01000: base_low_5.sum_y <= low_8.sum_y;
      5'b10000: base_low_5.sum_y <= low_9.sum_y;
      default:  base_low_5.sum_y <= memory_low.sum_y;
    endcase
    unique case (source_low_4[3])
      5'b00001: base_low_5.box <= EMPTY_BOX;
      5'b00010: base_low_5.box <= low_6.box;
      5'b00100: base_low_5.box <= low_7.box;
      5'b01000: base_low_5.box <= low_8.box;
      5'b10000: base_low_5.box <= low_9.box;
      default:  base_low_5.box <= memory_low.box;
    endcase
    memory_high_5 <= '{
      sat_y: memory_record.sat_y,
      sat_x: memory_record.sat_x,
      sum_y: memory_record.sum_y[31:16],
      sum_x: memory_record.sum_x[31:16],
      count: memory_record.count[21:11]
    };
  end

  // cycle 5: low half, and the high base
  // The sums are carried forward unsaturated with their flags, and saturate on their way to
  // the memory.
  low_t        low_base;
  logic [11:0] low_count;
  logic [16:0] low_sum_x;
  logic [16:0] low_sum_y;

  assign low_base = '{
    box:   forward_5[3] ? low_6.box : base_low_5.box,
    sum_y: forward_5[2] ? low_6.sum_y : base_low_5.sum_y,
    sum_x: forward_5[1] ? low_6.sum_x : base_low_5.sum_x,
    count: forward_5[0] ? low_6.count : base_low_5.count
  };
  assign low_count = {1'b0, low_base.count} + {1'b0, stats_5.count};
  assign low_sum_x = {1'b0, low_base.sum_x} + {1'b0, stats_5.sum_x[15:0]};
  assign low_sum_y = {1'b0, low_base.sum_y} + {1'b0, stats_5.sum_y[15:0]};

  always_ff @(posedge clk) begin
    low_6 <= '{
      box: '{
        ty_max: stats_5.ty > low_base.box.ty_max ? stats_5.ty : low_base.box.ty_max,
        ty_min: stats_5.ty < low_base.box.ty_min ? stats_5.ty : low_base.box.ty_min,
        tx_max: stats_5.tx_max > low_base.box.tx_max ? stats_5.tx_max : low_base.box.tx_max,
        tx_min: stats_5.tx_min < low_base.box.tx_min ? stats_5.tx_min : low_base.box.tx_min,
        peak:   stats_5.peak > low_base.box.peak ? stats_5.peak : low_base.box.peak
      },
      sum_y: low_sum_y[15:0],
      sum_x: low_sum_x[15:0],
      count: low_count[10:0]
    };
    carry_6 <= '{count: low_count[11], sum_y: low_sum_y[16], sum_x: low_sum_x[16]};
    low_7 <= low_6;
    low_8 <= low_7;
    low_9 <= low_8;
  end

  always_ff @(posedge clk) begin
    unique case (source_high_5[0])
      5'b00001: base_high_6.count <= '0;
      5'b00010: base_high_6.count <= high_7.count;
      5'b00100: base_high_6.count <= high_8.count;
      5'b01000: base_high_6.count <= high_9.count;
      5'b10000: base_high_6.count <= high_10.count;
      default:  base_high_6.count <= memory_high_5.count;
    endcase
    unique case (source_high_5[1])
      5'b00001: {base_high_6.sat_x, base_high_6.sum_x} <= '0;
      5'b00010: {base_high_6.sat_x, base_high_6.sum_x} <= {high_7.sat_x, high_7.sum_x};
      5'b00100: {base_high_6.sat_x, base_high_6.sum_x} <= {high_8.sat_x, high_8.sum_x};
      5'b01000: {base_high_6.sat_x, base_high_6.sum_x} <= {high_9.sat_x, high_9.sum_x};
      5'b10000: {base_high_6.sat_x, base_high_6.sum_x} <= {high_10.sat_x, high_10.sum_x};
      default:  {base_high_6.sat_x, base_high_6.sum_x} <= {memory_high_5.sat_x, memory_high_5.sum_x};
    endcase
    unique case (source_high_5[2])
      5'b00001: {base_high_6.sat_y, base_high_6.sum_y} <= '0;
      5'b00010: {base_high_6.sat_y, base_high_6.sum_y} <= {high_7.sat_y, high_7.sum_y};
      5'b00100: {base_high_6.sat_y, base_high_6.sum_y} <= {high_8.sat_y, high_8.sum_y};
      5'b01000: {base_high_6.sat_y, base_high_6.sum_y} <= {high_9.sat_y, high_9.sum_y};
      5'b10000: {base_high_6.sat_y, base_high_6.sum_y} <= {high_10.sat_y, high_10.sum_y};
      default:  {base_high_6.sat_y, base_high_6.sum_y} <= {memory_high_5.sat_y, memory_high_5.sum_y};
    endcase
  end

  // cycle 6: high half and saturation flags
  high_t       high_base;
  logic [16:0] high_sum_x;
  logic [16:0] high_sum_y;

  assign high_base = '{
    sat_y: forward_6[2] ? high_7.sat_y : base_high_6.sat_y,
    sat_x: forward_6[1] ? high_7.sat_x : base_high_6.sat_x,
    sum_y: forward_6[2] ? high_7.sum_y : base_high_6.sum_y,
    sum_x: forward_6[1] ? high_7.sum_x : base_high_6.sum_x,
    count: forward_6[0] ? high_7.count : base_high_6.count
  };
  assign high_sum_x = {1'b0, high_base.sum_x} + 17'(stats_6.sum_x) + 17'(carry_6.sum_x);
  assign high_sum_y = {1'b0, high_base.sum_y} + 17'(stats_6.sum_y) + 17'(carry_6.sum_y);

  always_ff @(posedge clk) begin
    high_7 <= '{
      sat_y: high_base.sat_y || high_sum_y[16],
      sat_x: high_base.sat_x || high_sum_x[16],
      sum_y: high_sum_y[15:0],
      sum_x: high_sum_x[15:0],
      count: high_base.count + 11'(carry_6.count)
    };
    high_8 <= high_7;
    high_9 <= high_8;
    high_10 <= high_9;
  end

  // cycle 7: port B
  record_t update;

  assign update = '{
    sat_y:  high_7.sat_y,
    sat_x:  high_7.sat_x,
    ty_max: low_7.box.ty_max,
    ty_min: low_7.box.ty_min,
    tx_max: low_7.box.tx_max,
    tx_min: low_7.box.tx_min,
    peak:   low_7.box.peak,
    sum_y:  {high_7.sum_y, low_7.sum_y} | {32{high_7.sat_y}},
    sum_x:  {high_7.sum_x, low_7.sum_x} | {32{high_7.sat_x}},
    count:  {high_7.count, low_7.count}
  };

  assign acc_write_enable = valid_7 || drain_write;
  assign acc_write_address = valid_7 ? address_7 : drain_write_addr;
  assign acc_write_data = valid_7 ? update : drain_write_data;
  assign drain_write_grant = drain_write && !valid_7;

  assign update_write = valid_7;
  assign update_address = address_7;

  // An update of a truncated frame that is still in the pipeline never writes after the
  // replacing frame has started.
  aborted_writes_dropped: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
      && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9)
      && (($past(frame_abort, 1) && address_7[7] == $past(beat_parity, 1))
          || ($past(frame_abort, 2) && address_7[7] == $past(beat_parity, 2))
          || ($past(frame_abort, 3) && address_7[7] == $past(beat_parity, 3))
          || ($past(frame_abort, 4) && address_7[7] == $past(beat_parity, 4))
          || ($past(frame_abort, 5) && address_7[7] == $past(beat_parity, 5))
          || ($past(frame_abort, 6) && address_7[7] == $past(beat_parity, 6))
          || ($past(frame_abort, 7) && address_7[7] == $past(beat_parity, 7))
          || ($past(frame_abort, 8) && address_7[7] == $past(beat_parity, 8))
          || ($past(frame_abort, 9) && address_7[7] == $past(beat_parity, 9)))
      |-> !valid_7);

  statistics_aligned: assert property (@(posedge clk) disable iff (!rst_n)
      valid_2 |-> run_valid);

endmodule
