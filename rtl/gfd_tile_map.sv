// Tile map: two sets of four banks, map writer and 2x2 sampler read port
//
// Tile (tx, ty) sits in bank (tx mod 2) + 2 (ty mod 2), word 10 (ty / 2) + (tx / 2) / 3, lane
// (tx / 2) mod 3, so a 2x2 neighbourhood is one word from each bank of a set. Every bank has a
// select between the writer and the sampler. A read issued in cycle t is captured by a register
// beside its macro in cycle t + 1 and shown, reduced to its lane, set and corner, in cycle t + 2.
module gfd_tile_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        map_write,
  input  logic        map_set,
  input  logic [5:0]  map_tx,
  input  logic [5:0]  map_ty,
  input  logic [15:0] map_sample,

  input  logic        map_read,
  input  logic        map_read_set,
  input  logic [5:0]  map_read_tx,
  input  logic [5:0]  map_read_ty,
  input  logic [5:0]  map_read_right,
  input  logic [5:0]  map_read_below,
  output logic [15:0] map_sample_00,
  output logic [15:0] map_sample_01,
  output logic [15:0] map_sample_10,
  output logic [15:0] map_sample_11
);

  // word and lane of a tile from its column and row halves; (h * 11) >> 5 equals h / 3 for h below 32
  function automatic logic [3:0] third_of(input logic [4:0] half);
    logic [8:0] product;
    product = ({4'd0, half} << 3) + ({4'd0, half} << 1) + {4'd0, half};
    third_of = product[8:5];
  endfunction

  function automatic logic [7:0] word_of(input logic [4:0] column_half, input logic [4:0] row_half);
    word_of = ({3'd0, row_half} << 3) + ({3'd0, row_half} << 1) + {4'd0, third_of(column_half)};
  endfunction

  function automatic logic [1:0] lane_of(input logic [4:0] column_half);
    logic [4:0] thrice;
    thrice = {third_of(column_half), 1'b0} + {1'b0, third_of(column_half)};
    lane_of = 2'(column_half - thrice);
  endfunction

  // writer request, registered beside the crossbar
  logic        write_valid;
  logic        write_set;
  logic [5:0]  write_tx;
  logic [5:0]  write_ty;
  logic [15:0] write_sample;
  logic        write_clk;

  gfd_icg u_write_gate (
    .clk         (clk),
    .enable      (map_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= map_write;
    end
  end

  always_ff @(posedge write_clk) begin
    write_set <= map_set;
    write_tx <= map_tx;
    write_ty <= map_ty;
    write_sample <= map_sample;
  end

  logic [7:0]  write_word;
  logic [1:0]  write_lane;
  logic [47:0] write_data;
  logic [47:0] write_mask;

  assign write_word = word_of(write_tx[5:1], write_ty[5:1]);
  assign write_lane = lane_of(write_tx[5:1]);
  assign write_data = {3{write_sample}};
  assign write_mask = {{16{write_lane == 2'd2}}, {16{write_lane == 2'd1}}, {16{write_lane == 2'd0}}};

  // read addresses for bank position p = x + 2 y
  logic [3:0][7:0] read_word;

  for (genvar p = 0; p < 4; p++) begin : g_address
    logic [5:0] column;
    logic [5:0] row;

    assign column = (map_read_tx[0] == p[0]) ? map_read_tx : map_read_right;
    assign row = (map_read_ty[0] == p[1]) ? map_read_ty : map_read_below;
    assign read_word[p] = word_of(column[5:1], row[5:1]);
  end

  // crossbar: macro m is bank m mod 4 of set m / 4
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0]       bank_read;
  logic [7:0][7:0]  bank_address;
  logic [7:0][47:0] bank_data;

  for (genvar m = 0; m < 8; m++) begin : g_select
    assign bank_write[m] = write_valid && (write_set == m[2]) && (write_tx[0] == m[0]) && (write_ty[0] == m[1]);
    assign bank_read[m] = map_read && (map_read_set == m[2]);
    assign bank_enable[m] = bank_write[m] || bank_read[m];
    assign bank_address[m] = bank_write[m] ? write_word : read_word[m % 4];
  end

  // The two sets never meet on one bank: the writer fills the frame in progress and the
  // sampler reads the finished one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(map_read && write_valid && (map_read_set == write_set)));
    end
  end

  gfd_sram_1p256x48 u_bank_a0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[0])
  );

  gfd_sram_1p256x48 u_bank_a1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[1])
  );

  gfd_sram_1p256x48 u_bank_a2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[2])
  );

  gfd_sram_1p256x48 u_bank_a3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[3])
  );

  gfd_sram_1p256x48 u_bank_b0 (
    .clk          (clk),
    .enable       (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[4]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[4])
  );

  gfd_sram_1p256x48 u_bank_b1 (
    .clk          (clk),
    .enable       (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[5]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[5])
  );

  gfd_sram_1p256x48 u_bank_b2 (
    .clk          (clk),
    .enable       (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[6]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[6])
  );

  gfd_sram_1p256x48 u_bank_b3 (
    .clk          (clk),
    .enable       (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[7]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (bank_data[7])
  );

  // lanes and corner order of the read in flight
  logic [7:0] read_issued;
  logic [1:0] lane_left;
  logic [1:0] lane_right;
  logic       left_odd;
  logic       top_odd_issued;
  logic       set_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      lane_left <= 2'd0;
      lane_right <= 2'd0;
      left_odd <= 1'b0;
      top_odd_issued <= 1'b0;
      set_issued <= 1'b0;
    end else begin
      read_issued <= bank_read;
      lane_left <= lane_of(map_read_tx[5:1]);
      lane_right <= lane_of(map_read_right[5:1]);
      left_odd <= map_read_tx[0];
      top_odd_issued <= map_read_ty[0];
      set_issued <= map_read_set;
    end
  end

  // Read data is registered beside each macro with nothing in front of it, because the
  // macro's clock-to-output leaves under 2 ns of the cycle. The lane is chosen after it.
  logic [7:0][15:0] lane_data;

  for (genvar m = 0; m < 8; m++) begin : g_capture
    logic        capture_clk;
    logic [47:0] data;
    logic [1:0]  lane;
    logic [15:0] selected;

    gfd_icg u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data <= bank_data[m];
      lane <= (left_odd == m[0]) ? lane_left : lane_right;
    end

    always_comb begin
      if (lane == 2'd0) begin
        selected = data[15:0];
      end else if (lane == 2'd1) begin
        selected = data[31:16];
      end else begin
        selected = data[47:32];
      end
    end

    assign lane_data[m] = selected;
  end

  // Set select and corner routing use one-hot selects, registered with the captured data, so
  // that the path from the bank registers to the sampler is one AND-OR level on each bit.
  // Corner c (bit 0 right, bit 1 below) reads macro m when m is in the read set and
  // m mod 4 = c xor {ty0 mod 2, tx0 mod 2}.
  logic [3:0][15:0] corner_data;

  for (genvar c = 0; c < 4; c++) begin : g_corner
    logic [7:0]       select;
    logic [7:0][15:0] masked;

    // The corners' selects are equal bit for bit under a permutation, so synthesis would merge
    // them, and the RTL comparison could then not pair them.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        for (int m = 0; m < 8; m++) begin
          select[m] <= (set_issued == m[2]) && ((c[1:0] ^ {top_odd_issued, left_odd}) == m[1:0]);
        end
      end
    end

    for (genvar m = 0; m < 8; m++) begin : g_macro
      assign masked[m] = {16{select[m]}} & lane_data[m];
    end

    assign corner_data[c] = masked[0] | masked[1] | masked[2] | masked[3]
                          | masked[4] | masked[5] | masked[6] | masked[7];
  end

  assign map_sample_00 = corner_data[0];
  assign map_sample_01 = corner_data[1];
  assign map_sample_10 = corner_data[2];
  assign map_sample_11 = corner_data[3];

endmodule
