// Sakata-GFD top-level testbench, driven through the ports only
`timescale 1ns/1ps

module sakata_gfd_tb;

  localparam int EXPECT_WORDS = 1 << 18;
  localparam int MAX_FRAMES = 256;
  localparam int QUEUE = 64;
  localparam longint WATCHDOG_CYCLES = 50000;
  localparam longint RUN_LIMIT_CYCLES = 1000000;

  localparam int SEND_COMPLETE = 0;
  localparam int SEND_ABORTED = 1;
  localparam int SEND_STOPPED = 2;

  localparam int ALLOW_WHOLE = 1;
  localparam int ALLOW_DROP = 2;
  localparam int ALLOW_SKIP = 4;

  localparam int OUTCOME_WHOLE = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_SKIPPED = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_ON_OFFER = 4;
  localparam int READY_AFTER_OFFER = 5;
  localparam int READY_BURSTY = 6;

  localparam logic [77:0] CONFIG_DEFAULT = {16'h6000, 8'd16, 11'd768, 11'd960, 11'd1536, 20'hFC000, 1'b1};

  // Clocks

  real period_ns = 7.142;
  real ring_phase_ns = 3.3;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [63:0] cycle = '0;

  string test_name = "";
  int seed = 1;
  bit verbose = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 3.3 + 1.7 * (seed % 11);
    #(ring_phase_ns);
    forever #20.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Device

  logic rst_n;
  logic ring_rst_n;
  logic [39:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tuser;
  logic pix_tlast;
  logic pix_tready;
  logic [15:0] mask_tdata;
  logic mask_tvalid;
  logic mask_tuser;
  logic mask_tlast;
  logic mask_tready = 1'b1;
  logic [63:0] desc_tdata;
  logic desc_tvalid;
  logic desc_tuser;
  logic desc_tlast;
  logic desc_tready = 1'b1;
  logic ring_in;
  logic ring_strobe;
  logic ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sakata_gfd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .mask_tdata  (mask_tdata),
    .mask_tvalid (mask_tvalid),
    .mask_tuser  (mask_tuser),
    .mask_tlast  (mask_tlast),
    .mask_tready (mask_tready),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tuser  (desc_tuser),
    .desc_tlast  (desc_tlast),
    .desc_tready (desc_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_strobe (ring_strobe),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  gfd_tb_pixels pixels (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast)
  );

  gfd_tb_ring ring_host (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_out    (ring_out),
    .ring_in     (ring_in),
    .ring_strobe (ring_strobe)
  );

  // Errors and progress

  int errors = 0;
  logic [63:0] progress_cycle = '0;
  logic [63:0] test_start_cycle = '0;

  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing) return;
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 25) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (cycle - progress_cycle > 64'(WATCHDOG_CYCLES)) begin
      $display("ERROR %s cycle %0d: watchdog, nothing moved since cycle %0d", test_name, cycle, progress_cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - test_start_cycle > 64'(RUN_LIMIT_CYCLES)) begin
      $display("ERROR %s cycle %0d: run limit reached", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Random numbers

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Scene and expected packets

  logic [31:0] expect_mem [EXPECT_WORDS];
  int record_base [MAX_FRAMES];

  logic [77:0] model_config [MAX_FRAMES];
  int record_of [MAX_FRAMES];
  int truncate_lines [MAX_FRAMES];
  int allow [MAX_FRAMES];
  bit extra_format_error [MAX_FRAMES];
  int gap_permille [MAX_FRAMES];
  int extra_stop_beats [MAX_FRAMES];
  int write_during [MAX_FRAMES];
  int outcome [MAX_FRAMES];
  int dropped_source_beats [MAX_FRAMES];
  int dropped_mask_beats [MAX_FRAMES];
  int stray_before [MAX_FRAMES];
  int stream_ready_upto = 0;

  function automatic logic [77:0] scene_config(input int frame);
    logic [77:0] value;
    value[0] = pixels.word(frame, 0) != 0;
    value[20:1] = pixels.word(frame, 1)[19:0];
    value[31:21] = pixels.word(frame, 2)[10:0];
    value[42:32] = pixels.word(frame, 3)[10:0];
    value[53:43] = pixels.word(frame, 4)[10:0];
    value[61:54] = pixels.word(frame, 5)[7:0];
    value[77:62] = pixels.word(frame, 6)[15:0];
    return value;
  endfunction

  function automatic bit lines_legal(input logic [10:0] lines);
    return lines >= 32 && lines <= 1536 && lines[4:0] == 5'd0;
  endfunction

  function automatic logic [77:0] apply_config(input logic [77:0] written, input logic [77:0] previous);
    logic [77:0] value;
    value = written;
    if (!lines_legal(written[31:21])) value[31:21] = previous[31:21];
    return value;
  endfunction

  task automatic load_case(output bit ok);
    string scene_path;
    string expect_path;
    int handle;
    int base;
    int records;
    logic [77:0] held;
    ok = 1'b0;
    scene_path = {"tests/cases/", test_name, ".scene.hex"};
    expect_path = {"tests/cases/", test_name, ".expect.hex"};
    pixels.load(scene_path, ok);
    if (!ok) return;
    ok = 1'b0;
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      $display("ERROR expected packets %s not found", expect_path);
      return;
    end
    $fclose(handle);
    for (int i = 0; i < EXPECT_WORDS; i++) expect_mem[i] = '1;
    $readmemh(expect_path, expect_mem);

    held = CONFIG_DEFAULT;
    records = 0;
    for (int f = 0; f < pixels.frame_count; f++) begin
      held = apply_config(scene_config(f), held);
      model_config[f] = held;
      truncate_lines[f] = int'(pixels.word(f, 7));
      allow[f] = ALLOW_WHOLE;
      extra_format_error[f] = 1'b0;
      gap_permille[f] = 0;
      extra_stop_beats[f] = 0;
      write_during[f] = f - 1;
      stray_before[f] = 0;
      outcome[f] = 0;
      dropped_source_beats[f] = 0;
      dropped_mask_beats[f] = 0;
      record_of[f] = -1;
      if (truncate_lines[f] == 0 && held[0]) begin
        record_of[f] = records;
        records++;
      end
    end

    base = 0;
    for (int r = 0; r < records; r++) begin
      int beats;
      beats = int'(expect_mem[base]);
      if (beats < 2 || beats > 162 || (beats - 2) % 5 != 0) begin
        $display("ERROR %s: record %0d has %0d descriptor beats", expect_path, r, beats);
        return;
      end
      record_base[r] = base;
      base += 1 + 2 * beats + 192;
    end
    if (expect_mem[base] !== '1) begin
      $display("ERROR %s holds more records than the scene's %0d", expect_path, records);
      return;
    end
    ok = 1'b1;
  endtask

  function automatic logic [63:0] expected_beat(input int record, input int beat);
    int base;
    base = record_base[record];
    return {expect_mem[base + 2 + 2 * beat], expect_mem[base + 1 + 2 * beat]};
  endfunction

  function automatic logic [15:0] expected_mask(input int record, input int word);
    int base;
    base = record_base[record];
    return expect_mem[base + 1 + 2 * int'(expect_mem[base]) + word][15:0];
  endfunction

  // Frames that completed and wait for their packets

  int queue_record [QUEUE];
  int queue_scene [QUEUE];
  int queue_frame [QUEUE];
  int queue_allow [QUEUE];
  bit queue_format [QUEUE];
  logic [63:0] queue_cycle [QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  int frame_number = 0;
  int dropped_count = 0;
  int skipped_count = 0;
  int skipped_since = 0;
  int packets_whole = 0;
  int packets_dropped = 0;
  int headers_seen = 0;
  longint tail_max = 0;

  // Status in the ring: truncated, skipped, dropped, flags, labels, sources,
  // frame. The core sends it when a frame completes its work or is dropped.
  // Whether a truncation also sends it, with the new count, the interface
  // leaves open, so the ring is modelled both ways (0 with, 1 without). Each
  // model keeps the value before its last transfer, for a strobe or reset
  // that meets the transfer; the ring may then hold either.
  localparam int REPORT_SETTLE = 64;
  logic [56:0] core_status = '0;
  logic [56:0] ring_status [2] = '{57'h0, 57'h0};
  logic [56:0] ring_status_before [2] = '{57'h0, 57'h0};
  bit ring_valid [2] = '{1'b0, 1'b0};
  bit ring_valid_before [2] = '{1'b0, 1'b0};
  logic [63:0] ring_sent_cycle [2] = '{64'h0, 64'h0};
  bit ring_doubt [2] = '{1'b0, 1'b0};
  int truncations_sent = 0;

  // A frame that is dropped or skipped sends its status when it is cut
  // short, which the ports show only later. From a frame completing while
  // an earlier one still waits for its packets until every completed frame
  // is reported, the status in the ring is not known and is not compared.
  bit status_unknown = 1'b0;

  task automatic status_sent(input int model, input logic [56:0] value);
    ring_status_before[model] = ring_status[model];
    ring_valid_before[model] = ring_valid[model];
    ring_status[model] = value;
    ring_valid[model] = 1'b1;
    ring_sent_cycle[model] = cycle;
    ring_doubt[model] = 1'b0;
  endtask

  function automatic bit status_recent(input int model);
    return ring_valid[model] && longint'(cycle) - longint'(ring_sent_cycle[model]) <= REPORT_SETTLE;
  endfunction

  task automatic frame_completed(input int frame);
    if (!model_config[frame][0]) return;
    if (queue_tail != queue_head || desc_open) status_unknown = 1'b1;
    if (queue_tail - queue_head >= QUEUE) begin
      fail("completed-frame queue overflow");
      return;
    end
    queue_record[queue_tail % QUEUE] = record_of[frame];
    queue_scene[queue_tail % QUEUE] = frame;
    queue_frame[queue_tail % QUEUE] = frame_number;
    queue_allow[queue_tail % QUEUE] = allow[frame];
    queue_format[queue_tail % QUEUE] = extra_format_error[frame];
    queue_cycle[queue_tail % QUEUE] = pixels.last_accept_cycle;
    queue_tail++;
    frame_number = (frame_number + 1) & 16'hFFFF;
  endtask

  // East port monitors. Everything happens at the falling edge: tready is
  // driven for the next rising edge and a beat that is valid now with
  // tready high transfers at that edge.

  int ready_mode [2] = '{READY_ALWAYS, READY_ALWAYS};
  int ready_permille [2] = '{500, 500};
  int offered_cycles [2] = '{0, 0};
  bit alternate_phase [2] = '{1'b0, 1'b0};
  int burst_left [2] = '{0, 0};
  bit burst_on [2] = '{1'b1, 1'b1};
  bit previous_valid [2] = '{1'b0, 1'b0};
  bit previous_ready [2] = '{1'b0, 1'b0};
  logic [65:0] previous_beat [2];
  bit checking = 1'b0;

  function automatic bit ready_for(input int port, input bit valid);
    case (ready_mode[port])
      READY_ALWAYS: return 1'b1;
      READY_OFF: return 1'b0;
      READY_RANDOM: return (draw() % 1000) < ready_permille[port];
      READY_ALTERNATE: begin
        alternate_phase[port] = !alternate_phase[port];
        return alternate_phase[port];
      end
      READY_ON_OFFER: return valid && offered_cycles[port] == 0;
      READY_AFTER_OFFER: return valid && offered_cycles[port] == 1;
      READY_BURSTY: begin
        if (burst_left[port] == 0) begin
          burst_on[port] = !burst_on[port];
          burst_left[port] = 1 + int'(draw() % (burst_on[port] ? 200 : 300));
        end
        burst_left[port]--;
        return burst_on[port];
      end
      default: return 1'b1;
    endcase
  endfunction

  // mask packets received whole or closed early, waiting for their status beat
  logic [15:0] mask_words [192];
  int mask_count = 0;
  bit mask_open = 1'b0;
  int mask_packets = 0;
  logic [63:0] mask_start_cycle = '0;
  logic [15:0] done_words [4][192];
  int done_length [4];
  logic [63:0] done_cycle [4];
  int done_head = 0;
  int done_tail = 0;

  task automatic mask_beat(input logic [15:0] data, input logic user, input logic last);
    if (!mask_open) begin
      if (!user) fail($sformatf("mask beat %h without mask_tuser at the start of a packet", data));
      mask_open = 1'b1;
      mask_count = 0;
      mask_packets++;
      mask_start_cycle = cycle + 1;
    end else if (user) begin
      fail($sformatf("mask_tuser on beat %0d of a packet", mask_count));
    end
    if (mask_count < 192) mask_words[mask_count] = data;
    mask_count++;
    if (last || mask_count == 192) begin
      if (!last) fail("mask beat 191 without mask_tlast");
      if (done_tail - done_head >= 4) begin
        fail("mask packets pile up without status beats");
      end else begin
        for (int w = 0; w < 192; w++) done_words[done_tail % 4][w] = mask_words[w];
        done_length[done_tail % 4] = mask_count;
        done_cycle[done_tail % 4] = cycle + 1;
        done_tail++;
      end
      mask_open = 1'b0;
    end
  endtask

  logic [63:0] desc_header;
  logic [63:0] desc_body [160];
  int desc_count = 0;
  bit desc_open = 1'b0;
  bit current_valid = 1'b0;
  int current_record;
  int current_scene;
  int current_frame;
  int current_allow;
  bit current_format;
  logic [63:0] current_cycle;

  task automatic desc_header_beat(input logic [63:0] data);
    logic [15:0] number;
    number = data[15:0];
    current_valid = 1'b0;
    headers_seen++;
    while (queue_tail != queue_head) begin
      int slot;
      slot = queue_head % QUEUE;
      if (queue_frame[slot][15:0] == number) begin
        current_valid = 1'b1;
        current_record = queue_record[slot];
        current_scene = queue_scene[slot];
        current_frame = queue_frame[slot];
        current_allow = queue_allow[slot];
        current_format = queue_format[slot];
        current_cycle = queue_cycle[slot];
        queue_head++;
        break;
      end
      if ((queue_allow[slot] & ALLOW_SKIP) == 0)
        fail($sformatf("frame %0d (scene frame %0d) gave no packet before frame %0d", queue_frame[slot],
                       queue_scene[slot], number));
      outcome[queue_scene[slot]] = OUTCOME_SKIPPED;
      skipped_since++;
      skipped_count = (skipped_count + 1) & 255;
      queue_head++;
    end
    if (!current_valid) fail($sformatf("descriptor packet for frame %0d, which the bench does not expect", number));
  endtask

  task automatic compare_packet(input bit dropped, input logic [63:0] status_cycle);
    logic [63:0] header_expected;
    int body_expected;
    int length;
    int shown;
    logic [63:0] last_mask_cycle;
    string where;

    where = $sformatf("scene frame %0d (frame %0d)", current_scene, current_frame);
    if (verbose) $display("cycle %0d: status beat of %s, dropped %0d", status_cycle, where, dropped);
    header_expected = expected_beat(current_record, 0);
    if (current_format) header_expected[24] = 1'b1;
    body_expected = int'(expect_mem[record_base[current_record]]) - 2;

    if (dropped) begin
      packets_dropped++;
      outcome[current_scene] = OUTCOME_DROPPED;
      dropped_count = (dropped_count + 1) & 255;
      if ((current_allow & ALLOW_DROP) == 0) fail($sformatf("%s was dropped", where));
    end else begin
      packets_whole++;
      outcome[current_scene] = OUTCOME_WHOLE;
      if ((current_allow & ALLOW_WHOLE) == 0) fail($sformatf("%s was sent whole, but it cannot have finished", where));
    end

    if (desc_header[63:16] !== header_expected[63:16])
      fail($sformatf("%s header: expected %h got %h", where, {header_expected[63:16], 16'(current_frame)}, desc_header));
    if (desc_header[15:0] !== 16'(current_frame))
      fail($sformatf("%s header frame number: expected %0d got %0d", where, current_frame, desc_header[15:0]));

    if (!dropped && desc_count != body_expected)
      fail($sformatf("%s: %0d source beats, expected %0d", where, desc_count, body_expected));
    if (dropped && desc_count > body_expected)
      fail($sformatf("%s: %0d source beats in a dropped packet, at most %0d expected", where, desc_count, body_expected));
    shown = 0;
    for (int b = 0; b < desc_count && b < body_expected; b++) begin
      logic [63:0] expected;
      expected = expected_beat(current_record, b + 1);
      if (desc_body[b] !== expected && shown < 4) begin
        fail($sformatf("%s descriptor beat %0d (source %0d beat %0d): expected %h got %h", where, b + 1,
                       b / 5, b % 5 + 1, expected, desc_body[b]));
        shown++;
      end
    end

    if (done_head == done_tail) begin
      fail($sformatf("%s: status beat before the end of its mask packet", where));
      return;
    end
    length = done_length[done_head % 4];
    last_mask_cycle = done_cycle[done_head % 4];
    if (dropped) begin
      dropped_source_beats[current_scene] = desc_count;
      dropped_mask_beats[current_scene] = length;
    end
    if (last_mask_cycle >= status_cycle)
      fail($sformatf("%s: status beat in cycle %0d, not after the last mask beat in %0d", where, status_cycle,
                     last_mask_cycle));
    if (!dropped && length != 192) fail($sformatf("%s: mask packet of %0d beats", where, length));
    shown = 0;
    for (int w = 0; w < length; w++) begin
      logic [15:0] got;
      logic [15:0] expected;
      bit closing;
      got = done_words[done_head % 4][w];
      expected = expected_mask(current_record, w);
      closing = dropped && w == length - 1;
      if (closing) begin
        if (got !== 16'h0 && !(length == 192 && got === expected))
          fail($sformatf("%s: closing mask beat %0d of a dropped packet is %h, expected 0", where, w, got));
      end else if (got !== expected && shown < 4) begin
        fail($sformatf("%s mask beat %0d (tile row %0d): expected %h got %h", where, w, w / 4, expected, got));
        shown++;
      end
    end
    done_head++;

    if (!dropped) begin
      longint tail;
      tail = longint'((last_mask_cycle > status_cycle) ? last_mask_cycle : status_cycle) - longint'(current_cycle);
      if (tail > tail_max) tail_max = tail;
    end

    core_status = {8'(pixels.truncations), 8'(skipped_count), 8'(dropped_count), header_expected[24:22],
                   header_expected[39:32], header_expected[21:16], 16'(current_frame)};
    truncations_sent = pixels.truncations;
    status_sent(0, core_status);
    status_sent(1, core_status);
    if (queue_head == queue_tail) status_unknown = 1'b0;
  endtask

  task automatic desc_beat(input logic [63:0] data, input logic user, input logic last);
    if (!desc_open) begin
      if (!user) begin
        fail($sformatf("descriptor beat %h without desc_tuser at the start of a packet", data));
        return;
      end
      if (last) fail("header beat with desc_tlast");
      desc_open = 1'b1;
      desc_count = 0;
      desc_header = data;
      desc_header_beat(data);
      return;
    end
    if (user) fail($sformatf("desc_tuser on beat %0d of a packet", desc_count + 1));
    if (!last) begin
      if (desc_count < 160) desc_body[desc_count] = data;
      desc_count++;
      if (desc_count > 5 * int'(desc_header[21:16]))
        fail($sformatf("descriptor packet of frame %0d runs past its %0d sources", desc_header[15:0],
                       desc_header[21:16]));
      return;
    end

    // status beat
    desc_open = 1'b0;
    if (data[15:0] !== desc_header[15:0])
      fail($sformatf("status beat frame %0d, header said %0d", data[15:0], desc_header[15:0]));
    if (data[63:25] !== '0) fail($sformatf("status beat %h has bits set in 63:25", data));
    if (data[24:17] !== 8'((skipped_since > 255) ? 255 : skipped_since))
      fail($sformatf("status beat of frame %0d: skipped %0d, expected %0d", data[15:0], data[24:17], skipped_since));
    skipped_since = 0;
    if (current_valid) compare_packet(data[16], cycle + 1);
    else if (done_head != done_tail) done_head++;
    current_valid = 1'b0;
  endtask

  task automatic port_cycle(input int port, input logic valid, input logic [63:0] data, input logic user,
                            input logic last, output logic ready);
    logic [65:0] beat;
    beat = {user, last, data};
    if (valid && previous_valid[port] && !previous_ready[port]) offered_cycles[port]++;
    else offered_cycles[port] = 0;
    ready = ready_for(port, valid);
    if (!checking) begin
      previous_valid[port] = 1'b0;
      return;
    end
    if (previous_valid[port] && !previous_ready[port]) begin
      if (!valid)
        fail($sformatf("%s_tvalid fell before its beat was taken", port == 0 ? "mask" : "desc"));
      else if (beat !== previous_beat[port])
        fail($sformatf("%s beat changed while stalled: %h to %h", port == 0 ? "mask" : "desc", previous_beat[port],
                       beat));
    end
    if (valid && ready) begin
      progress_cycle = cycle;
      if (port == 0) mask_beat(data[15:0], user, last);
      else desc_beat(data, user, last);
    end
    previous_valid[port] = valid;
    previous_ready[port] = ready;
    previous_beat[port] = beat;
  endtask

  // pix_tready rules and the input stall count. After a reset pix_tready
  // must rise within 10 ring_clk cycles (400 ns) of the later reset pin's
  // rise. The wait is measured in time, from the pin to the clk edge that
  // raises pix_tready, because a count of ring_clk edges is a cycle coarser.
  localparam real READY_NS = 400.0;
  realtime ready_release_time = 0.0;
  realtime ready_rise_time = 0.0;
  real ready_wait_max = 0.0;
  bit pix_ready_since_reset = 1'b0;
  bit pix_ready_ever = 1'b0;
  longint stall_cycles = 0;

  always @(posedge pix_tready) ready_rise_time = $realtime;

  task automatic core_reset_seen();
    queue_head = queue_tail;
    mask_open = 1'b0;
    desc_open = 1'b0;
    current_valid = 1'b0;
    done_head = done_tail;
    frame_number = 0;
    dropped_count = 0;
    skipped_count = 0;
    skipped_since = 0;
    pixels.truncations = 0;
    pixels.frame_open = 1'b0;
    previous_valid = '{1'b0, 1'b0};
    pix_ready_since_reset = 1'b0;
    core_status = '0;
    truncations_sent = 0;
    for (int m = 0; m < 2; m++) if (status_recent(m)) ring_doubt[m] = 1'b1;
  endtask

  always @(negedge clk) begin
    logic ready;
    if (!rst_n) begin
      if (checking) begin
        if (mask_tvalid) fail("mask_tvalid high during core reset");
        if (desc_tvalid) fail("desc_tvalid high during core reset");
        if (pix_tready) fail("pix_tready high during core reset");
      end
      checking = 1'b1;
      core_reset_seen();
    end else begin
      port_cycle(0, mask_tvalid, {48'h0, mask_tdata}, mask_tuser, mask_tlast, ready);
      mask_tready = ready;
      port_cycle(1, desc_tvalid, desc_tdata, desc_tuser, desc_tlast, ready);
      desc_tready = ready;
      if (checking) begin
        if (pix_tready) begin
          if (!pix_ready_since_reset) begin
            real wait_ns;
            wait_ns = ready_rise_time - ready_release_time;
            if (wait_ns > ready_wait_max) ready_wait_max = wait_ns;
            if (wait_ns > READY_NS)
              fail($sformatf("pix_tready rose %0.3f ns (%0.3f ring_clk cycles) after the reset release, over %0.0f ns",
                             wait_ns, wait_ns / 40.0, READY_NS));
          end
          pix_ready_since_reset = 1'b1;
          pix_ready_ever = 1'b1;
        end else if (pix_ready_since_reset) begin
          fail("pix_tready fell without a core reset");
          pix_ready_since_reset = 1'b0;
        end
        if (pix_ready_ever && pix_tvalid && !pix_tready) stall_cycles++;
        if (pixels.truncations != truncations_sent) begin
          truncations_sent = pixels.truncations;
          core_status[56:49] = 8'(pixels.truncations);
          status_sent(0, core_status);
        end
        if (pix_tvalid && pix_tready) progress_cycle = cycle;
      end
    end
  end

  // Register ring model

  logic [77:0] ring_config = CONFIG_DEFAULT;
  logic [77:0] ring_loaded = CONFIG_DEFAULT;
  logic [77:0] last_written = CONFIG_DEFAULT;
  bit ring_loaded_valid = 1'b0;
  bit config_error = 1'b0;

  // status that the next read must find, one of up to four values
  bit status_check_armed = 1'b0;
  logic [57:0] status_choice [4];
  int status_choices = 0;
  int ring_reads = 0;
  int status_compared = 0;

  function automatic logic [135:0] ring_after_shifts(input logic [135:0] register, input logic [31:0] bits,
                                                     input int count);
    logic [135:0] value;
    value = register;
    for (int i = 0; i < count; i++) value = {bits[i], value[135:1]};
    return value;
  endfunction

  // apply one strobe to the model
  task automatic ring_strobe_model(input logic [77:0] written);
    config_error = !lines_legal(written[31:21]);
    ring_config = apply_config(written, ring_config);
    ring_loaded = ring_config;
    ring_loaded_valid = 1'b1;

    // the status captured now, which the next read shows
    status_choices = 0;
    for (int m = 0; m < 2; m++) begin
      status_choice_add({config_error, ring_valid[m] ? ring_status[m] : 57'h0});
      if (ring_doubt[m] || status_recent(m))
        status_choice_add({config_error, ring_valid_before[m] ? ring_status_before[m] : 57'h0});
    end
    status_check_armed = !status_unknown;
  endtask

  task automatic status_choice_add(input logic [57:0] value);
    for (int i = 0; i < status_choices; i++) if (status_choice[i] === value) return;
    status_choice[status_choices] = value;
    status_choices++;
  endtask

  // check the 136 bits read by the last ring operation
  task automatic ring_check_read();
    logic [135:0] captured;
    int rotation;
    rotation = ring_host.rotation_at_start;
    for (int i = 0; i < 136; i++) captured[(i + rotation) % 136] = ring_host.samples[i];
    progress_cycle = cycle;
    ring_reads++;

    if (!ring_loaded_valid) begin
      // after a ring reset: cleared, or the defaults loaded on the third edge
      bit matched;
      logic [135:0] raw;
      longint since;
      for (int i = 0; i < 136; i++) raw[i] = ring_host.samples[i];
      matched = (raw == '0);
      since = ring_host.start_edge - ring_host.release_edge;
      for (int lag = 0; lag <= 6 && !matched; lag++) begin
        logic [135:0] pattern;
        longint shift;
        bit same;
        pattern = {CONFIG_DEFAULT, 58'h0};
        shift = since - lag;
        if (shift < 0) shift = 0;
        same = 1'b1;
        for (int i = 0; i < 136; i++) if (raw[i] != pattern[(i + 64'(shift)) % 136]) same = 1'b0;
        matched = same;
      end
      if (!matched) fail($sformatf("ring read after a ring reset: %h is neither cleared nor the defaults", raw));
      status_check_armed = 1'b0;
      return;
    end

    if (captured[135:58] !== ring_loaded)
      fail($sformatf("ring read-back configuration %h, expected %h", captured[135:58], ring_loaded));
    if (status_check_armed) begin
      bit matched;
      status_compared++;
      if (verbose) $display("cycle %0d: ring status %h, %0d choices", cycle, captured[57:0], status_choices);
      matched = 1'b0;
      for (int i = 0; i < status_choices; i++) if (captured[57:0] === status_choice[i]) matched = 1'b1;
      if (!matched) begin
        string expected;
        expected = $sformatf("%h", status_choice[0]);
        for (int i = 1; i < status_choices; i++) expected = {expected, $sformatf(" or %h", status_choice[i])};
        fail($sformatf("ring status %h, expected %s", captured[57:0], expected));
      end
      status_check_armed = 1'b0;
    end
  endtask

  task automatic ring_fill_write(input logic [77:0] value, input int start);
    logic [135:0] bits;
    bits = {value, 58'h0};
    for (int i = 0; i < 136; i++) ring_host.ops[start + i] = {1'b0, bits[i]};
    ring_host.ops[start + 136] = ring_host.OP_STROBE;
  endtask

  // one ring operation at a time, for plans with two branches on the ring
  bit ring_taken = 1'b0;

  task automatic ring_take();
    while (ring_taken) @(negedge clk);
    ring_taken = 1'b1;
  endtask

  // shift a configuration in, strobe, and check what came out
  task automatic ring_write(input logic [77:0] value);
    ring_take();
    ring_fill_write(value, 0);
    ring_host.run(137);
    ring_check_read();
    last_written = value;
    ring_strobe_model(value);
    ring_taken = 1'b0;
  endtask

  task automatic wait_arrival(input int edges);
    while (ring_host.edges < ring_host.strobe_edge + edges) ring_host.next_edge();
    @(negedge clk);
  endtask

  // Resets. A reset starts a quarter period after a rising edge of clk, or
  // three quarters when that instant lies within a nanosecond of a ring_clk
  // edge, and lasts exactly the minimum of each domain.

  function automatic real ring_phase(input realtime now);
    real phase;
    phase = now - ring_phase_ns;
    return phase - 20.0 * $floor(phase / 20.0);
  endfunction

  task automatic reset_phase();
    real phase;
    #(period_ns / 4.0);
    phase = ring_phase($realtime);
    if (phase < 1.0 || phase > 19.0) #(period_ns / 2.0);
  endtask

  task automatic reset_instant();
    @(posedge clk);
    reset_phase();
  endtask

  task automatic ready_deadline_from_now();
    ready_release_time = $realtime;
  endtask

  task automatic core_reset();
    reset_instant();
    rst_n = 1'b0;
    pixels.frame_open = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    ready_deadline_from_now();
  endtask

  task automatic ring_model_reset();
    ring_config = CONFIG_DEFAULT;
    ring_loaded_valid = 1'b0;
    config_error = 1'b0;
    status_check_armed = 1'b0;
    status_unknown = 1'b0;
    // a report still on its way may land after the reset
    for (int m = 0; m < 2; m++) begin
      if (status_recent(m)) begin
        ring_status_before[m] = '0;
        ring_valid_before[m] = 1'b0;
        ring_doubt[m] = 1'b1;
      end else begin
        ring_valid[m] = 1'b0;
        ring_doubt[m] = 1'b0;
      end
    end
  endtask

  task automatic ring_reset_now();
    ring_rst_n = 1'b0;
    ring_model_reset();
    #80.0;
    ring_rst_n = 1'b1;
  endtask

  // ring reset a little after a rising edge of ring_clk
  task automatic ring_reset();
    @(posedge ring_clk);
    #10.0;
    ring_reset_now();
  endtask

  task automatic ring_reset_at_clk();
    reset_instant();
    ring_reset_now();
  endtask

  // both pins fall in one instant
  task automatic both_reset();
    reset_instant();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pixels.frame_open = 1'b0;
    ring_model_reset();
    #(2.0 * period_ns);
    rst_n = 1'b1;
    #(80.0 - 2.0 * period_ns);
    ring_rst_n = 1'b1;
    ready_deadline_from_now();
  endtask

  // strobe on the first or second ring_clk edge after the ring reset pin rose
  task automatic early_strobe(input int edge_number);
    ring_host.strobe_on_edge(edge_number);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ready_deadline_from_now();
    progress_cycle = cycle;
  endtask

  // Frame helpers

  task automatic wait_pix_ready();
    longint start;
    start = longint'(cycle);
    while (!pix_tready) begin
      @(negedge clk);
      if (longint'(cycle) - start > 400) begin
        fail("pix_tready did not rise after reset");
        return;
      end
    end
  endtask

  // send scene frame f on the configuration that the ring holds now
  task automatic run_frame(input int frame, output int result);
    int lines;
    int stop;
    if (ring_config !== model_config[frame])
      fail($sformatf("bench plan: scene frame %0d starts on configuration %h, the model used %h", frame, ring_config,
                     model_config[frame]));
    lines = int'(ring_config[31:21]);
    stop = (truncate_lines[frame] > 0) ? truncate_lines[frame] * 960 + extra_stop_beats[frame] : 0;
    pixels.send_frame(frame, lines, stop, gap_permille[frame], result);
    if (result == SEND_COMPLETE) frame_completed(frame);
  endtask

  task automatic run_frame_expect(input int frame, input int expected);
    int result;
    run_frame(frame, result);
    if (result != expected) fail($sformatf("scene frame %0d: send ended with %0d, expected %0d", frame, result, expected));
  endtask

  task automatic wait_idle(input longint limit);
    longint start;
    start = longint'(cycle);
    while (queue_head != queue_tail || mask_open || desc_open || done_head != done_tail) begin
      @(negedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("packets still missing after %0d cycles: %0d frames waiting, mask %s, descriptor %s",
                       limit, queue_tail - queue_head, mask_open ? "open" : "idle", desc_open ? "open" : "idle"));
        queue_head = queue_tail;
        return;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // Once the last report has settled in the ring, one write captures the
  // status and the next one reads it.
  task automatic check_status();
    wait_idle(200000);
    ring_host.wait_edges(8);
    ring_write(last_written);
    ring_write(last_written);
  endtask

  // Frames first to last back to back. Each frame waits until the plan
  // releases it, and stray beats may go ahead of it.

  task automatic send_frames(input int first, input int last);
    bit ok;
    for (int f = first; f <= last; f++) begin
      while (stream_ready_upto < f) @(negedge clk);
      if (stray_before[f] > 0) begin
        pixels.send_stray(stray_before[f], ok);
        if (!ok) fail($sformatf("stray beats before scene frame %0d were not taken", f));
      end
      run_frame_expect(f, truncate_lines[f] > 0 ? SEND_STOPPED : SEND_COMPLETE);
    end
  endtask

  // each frame's configuration is written while the previous one streams,
  // or while an earlier one that the plan names in write_during
  task automatic stream(input int first, input int last, input bit write_first);
    if (write_first) begin
      ring_write(scene_config(first));
      wait_arrival(14);
    end
    stream_ready_upto = first;
    wait_pix_ready();
    fork
      send_frames(first, last);
      begin
        for (int f = first + 1; f <= last; f++) begin
          while (pixels.started_frame < write_during[f]) @(negedge clk);
          ring_write(scene_config(f));
          wait_arrival(14);
          stream_ready_upto = f;
        end
      end
    join
  endtask

  // a configuration that differs from value in every field, with legal lines
  function automatic logic [77:0] other_config(input logic [77:0] value, input int variant);
    logic [77:0] result;
    result = value ^ {16'h1E00, 8'h35, 11'h1AB, 11'h2C5, 11'h000, 20'h0A000, 1'b0};
    result[31:21] = (value[31:21] == 11'd64) ? 11'd96 : 11'd64;
    result[20:1] = 20'hC0000 + 20'(variant * 20'h2000);
    return result;
  endfunction

  function automatic logic [77:0] with_lines(input logic [77:0] value, input logic [10:0] lines);
    logic [77:0] result;
    result = value;
    result[31:21] = lines;
    return result;
  endfunction

  task automatic offer_after_reset();
    int offered;
    pixels.offer_while_not_ready(2000, offered);
  endtask

  task automatic hold_port(input int port, input int after_frame, input int until_frame, input int extra,
                           input int release_mode);
    while (pixels.finished_frame < after_frame) @(negedge clk);
    ready_mode[port] = READY_OFF;
    while (pixels.finished_frame < until_frame) @(negedge clk);
    repeat (extra) @(negedge clk);
    ready_mode[port] = release_mode;
  endtask

  // write the same value three times; the third read shows the second capture
  task automatic ring_write_settled(input logic [77:0] value);
    repeat (3) ring_write(value);
  endtask

  // Strobe during a transfer: write a value whose bits, shifted k more
  // places, form target, strobe, shift k bits and strobe again, so that the
  // second strobe comes k ring_clk cycles after the first.
  task automatic strobe_pair(input logic [77:0] target, input int k);
    logic [77:0] first;
    logic [135:0] register;
    logic [31:0] tail_bits;
    first = target << k;
    for (int b = 0; b < k; b++) first[b] = !target[78 - k + b];
    if (!lines_legal(first[31:21])) begin
      fail($sformatf("bench plan: first write for k = %0d has illegal lines %0d", k, first[31:21]));
      return;
    end
    for (int b = 0; b < k; b++) tail_bits[b] = target[78 - k + b];
    ring_take();
    ring_fill_write(first, 0);
    for (int b = 0; b < k; b++) ring_host.ops[137 + b] = {1'b0, tail_bits[b]};
    ring_host.ops[137 + k] = ring_host.OP_STROBE;
    ring_host.run(138 + k);
    ring_taken = 1'b0;
    ring_check_read();
    last_written = first;
    ring_strobe_model(first);
    register = ring_after_shifts({ring_loaded, 58'h0}, tail_bits, k);
    if (register[135:58] !== target) begin
      fail($sformatf("bench plan: second strobe for k = %0d gives %h, not %h", k, register[135:58], target));
      return;
    end
    last_written = target;
    ring_strobe_model(target);
  endtask

  // A 32-line configuration whose threshold keeps the first write of
  // strobe_pair legal for this k.
  function automatic logic [77:0] pair_target(input int k, input int variant);
    logic [19:0] threshold;
    case (k)
      6: threshold = 20'h80000;
      7: threshold = 20'h40000;
      8: threshold = 20'h20000;
      9: threshold = 20'h10000;
      10: threshold = 20'h08000;
      12: threshold = 20'h02000;
      default: threshold = 20'h04000;
    endcase
    return {16'(16'h5000 + variant * 16'h0300), 8'(40 + variant), 11'(300 + 7 * variant), 11'(1100 - 9 * variant),
            11'd32, threshold, 1'b1};
  endfunction

  // Reset sweeps. Instant d is the (d+1)-th rising edge of clk after the
  // strobe edge, and d runs over 13 ring_clk cycles.
  localparam int SWEEP_CYCLES = 73;

  // core resets at d = first to last; the last write carries final_value
  task automatic core_reset_sweep(input int first, input int last, input logic [77:0] final_value);
    for (int d = first; d <= last; d++) begin
      ring_write(d == last ? final_value : other_config(final_value, d));
      repeat (d) @(posedge clk);
      core_reset();
      offer_after_reset();
      wait_pix_ready();
    end
  endtask

  // ring resets at d = first to last, each after a 32-line write
  task automatic ring_reset_sweep(input int first, input int last, input logic [77:0] base);
    for (int d = first; d <= last; d++) begin
      ring_write(with_lines(other_config(base, d), 11'd32));
      repeat (d) @(posedge clk);
      ring_reset_at_clk();
      if (d % 3 != 2) early_strobe(d % 3 + 1);
      ring_host.wait_edges(3);
    end
  endtask

  // Runs

  task automatic plan_workload();
    initial_reset();
    stream(0, pixels.frame_count - 1, 1'b1);
    wait_idle(400000);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE tail_cycles %0d", tail_max);
    check_status();
  endtask

  task automatic plan_merges();
    initial_reset();
    gap_permille[4] = 300;
    ready_permille[0] = 700;
    fork
      stream(0, 4, 1'b1);
      begin
        while (pixels.started_frame < 4) @(negedge clk);
        ready_mode = '{READY_RANDOM, READY_ON_OFFER};
      end
    join
    check_status();
  endtask

  task automatic plan_sources();
    initial_reset();
    fork
      stream(0, pixels.frame_count - 1, 1'b1);
      begin
        while (pixels.started_frame < 4) @(negedge clk);
        ready_mode = '{READY_AFTER_OFFER, READY_ALTERNATE};
      end
    join
    check_status();
  endtask

  // 128 labels, then stripes with a run ending in every beat, then label overflow
  task automatic plan_overflow();
    initial_reset();
    stream(0, pixels.frame_count - 1, 1'b1);
    wait_idle(400000);
    $display("FIGURE tail_cycles %0d", tail_max);
    check_status();
  endtask

  task automatic plan_parity();
    initial_reset();

    // Frame 4 ends after its first beat and frame 5 starts right behind it,
    // so frame 4 is cut while frame 3's last runs are still in the scan.
    // Frames 3 to 5 share one configuration, so frame 5's is written early.
    extra_stop_beats[4] = 1 - 960;
    write_during[5] = 3;
    stream(0, pixels.frame_count - 1, 1'b1);
    check_status();
  endtask

  task automatic plan_short_frames();
    logic [77:0] value;
    initial_reset();

    // a larger frame, two crops back to back, then two illegal lines values
    // that keep 32 lines
    stream(0, 4, 1'b1);
    check_status();

    // illegal lines values set config_error
    value = scene_config(4);
    ring_write_settled(with_lines(value, 11'd1568));
    ring_write_settled(with_lines(value, 11'd0));
    ring_write_settled(with_lines(value, 11'd40));

    // a legal value clears config_error and takes effect
    ring_write_settled(with_lines(value, 11'd64));
    if (ring_loaded[31:21] != 11'd64) fail("bench plan: lines 64 not taken");
  endtask

  task automatic plan_malformed();
    initial_reset();

    // stray beats before the first start of frame
    stray_before[0] = 10;
    extra_format_error[0] = 1'b1;

    // Frames 1 and 2 carry marker faults. Stray beats, then an early start
    // of frame: the flag goes to the next frame that completes, past the
    // truncated one.
    stray_before[3] = 5;
    extra_format_error[4] = 1'b1;

    // two early starts in a row, one in mid-line, and gaps in the stream
    extra_stop_beats[6] = 37;
    gap_permille[7] = 400;
    stream(0, 7, 1'b1);
    check_status();
  endtask

  // ready patterns for the packets of a frame, set when its last beat is in
  task automatic ready_from(input int frame, input int port0, input int port1);
    while (pixels.finished_frame < frame) @(negedge clk);
    ready_mode = '{port0, port1};
  endtask

  // once the status beat of scene frame f is out, capture the status for
  // the next read while the next frame streams
  task automatic capture_status_after(input int frame);
    while (outcome[frame] == 0) @(negedge clk);
    repeat (REPORT_SETTLE) @(negedge clk);
    ring_write(last_written);
  endtask

  task automatic plan_backpressure();
    initial_reset();
    allow[3] = ALLOW_DROP | ALLOW_SKIP;
    allow[4] = ALLOW_DROP | ALLOW_SKIP;
    allow[6] = ALLOW_DROP;
    allow[10] = ALLOW_DROP;

    // random tready on both ports for 32 sources
    ready_mode = '{READY_RANDOM, READY_RANDOM};
    fork
      stream(0, 11, 1'b1);
      begin
        // tready only in the first, or only in the second, cycle of each beat
        ready_from(1, READY_ON_OFFER, READY_AFTER_OFFER);
        ready_from(2, READY_AFTER_OFFER, READY_ON_OFFER);

        // Descriptor port held across the ends of frames 3, 4 and 5, then
        // ready every other cycle. The backlog then passes through the skid
        // register, the status beat included.
        while (!(pixels.started_frame == 3 && pixels.current_line >= 16)) @(negedge clk);
        ready_mode[0] = READY_ALWAYS;
        hold_port(1, 2, 5, 3000, READY_ALTERNATE);
        capture_status_after(5);

        // mask port held after frame 6's header went out, with an early
        // start of frame before the next frame completes
        while (pixels.started_frame < 6) @(negedge clk);
        ready_permille[1] = 700;
        ready_mode[1] = READY_RANDOM;
        hold_port(0, 6, 8, 2000, READY_ALWAYS);
        capture_status_after(8);

        // long random bursts on one port, every other cycle on the other
        ready_from(9, READY_BURSTY, READY_ALTERNATE);

        // The descriptor port is held for 15,200 cycles after frame 10 ends,
        // which stalls its sampler, so that frame 11 completes while frame
        // 10's mask is being built. That window is only about 400 cycles
        // wide, so the plan checks that frame 10 was dropped with all its
        // source beats sent and a mask packet of one beat.
        ready_from(10, READY_ALWAYS, READY_OFF);
        repeat (15200) @(negedge clk);
        ready_mode[1] = READY_ALWAYS;
      end
    join
    wait_idle(400000);
    if (outcome[3] != OUTCOME_SKIPPED && outcome[4] != OUTCOME_SKIPPED)
      fail("descriptor port held across two frame ends, but no frame was skipped");
    if (outcome[10] != OUTCOME_DROPPED || dropped_mask_beats[10] != 1
        || dropped_source_beats[10] != int'(expect_mem[record_base[record_of[10]]]) - 2)
      fail($sformatf("bench plan: frame 10 not dropped in its mask build (outcome %0d, %0d source beats, %0d mask beats)",
                     outcome[10], dropped_source_beats[10], dropped_mask_beats[10]));
    ready_mode = '{READY_ALWAYS, READY_ALWAYS};
    check_status();
  endtask

  // Frames 0 to 6 back to back. Frame 0's configuration is written before
  // it starts, and every other one while the frame before it streams: by a
  // second strobe k ring_clk cycles after a first, while the first transfer
  // is still outstanding. Every k from 0 to 12 is written once, and six of
  // them set up the next frame.
  int ring_frame_k [7] = '{-1, 9, 6, 0, 3, 8, 12};
  int ring_other_k [7] = '{1, 2, 4, 5, 7, 10, 11};
  int ring_other_before [7] = '{1, 1, 2, 2, 3, 4, 5};

  task automatic plan_ring();
    initial_reset();
    ring_write(scene_config(0));
    wait_arrival(14);
    stream_ready_upto = 0;
    wait_pix_ready();
    fork
      send_frames(0, 6);
      begin
        // another configuration in mid-frame: frame 0 keeps its own copy
        while (pixels.started_frame < 0) @(negedge clk);
        ring_write(other_config(scene_config(1), 1));
        ring_host.wait_edges(20);
        for (int f = 1; f <= 6; f++) begin
          while (pixels.started_frame < f - 1) @(negedge clk);
          for (int i = 0; i < 7; i++) begin
            if (ring_other_before[i] == f) begin
              strobe_pair(pair_target(ring_other_k[i], i), ring_other_k[i]);
              ring_host.wait_edges(20);
            end
          end
          strobe_pair(scene_config(f), ring_frame_k[f]);
          wait_arrival(14);
          stream_ready_upto = f;
        end
      end
    join
    check_status();
  endtask

  // Core reset points in the status transfer, clk cycles after the first
  // mask beat. With both ports ready the status beat follows 196 cycles
  // after it, and the report reaches the ring some 20 cycles later.
  localparam int STATUS_POINTS = 6;
  int status_offsets [STATUS_POINTS] = '{7, 193, 204, 215, 228, 245};

  task automatic status_reset(input int offset, input int packets_before);
    while (mask_packets == packets_before) @(negedge clk);
    while (longint'(cycle) < longint'(mask_start_cycle) + offset - 1) @(negedge clk);
    core_reset();
    if (verbose) $display("cycle %0d: core reset %0d cycles after the first mask beat", cycle, offset);
  endtask

  task automatic plan_reset_core();
    int next_d;
    initial_reset();

    // reset at line 20 of a frame, then a beat offered in the first cycle after it
    ring_write(scene_config(0));
    wait_arrival(14);
    wait_pix_ready();
    fork
      run_frame_expect(0, SEND_ABORTED);
      begin
        while (!(pixels.started_frame == 0 && pixels.current_line >= 20)) @(negedge clk);
        core_reset();
      end
    join
    offer_after_reset();
    wait_pix_ready();

    // Core resets d clk cycles after a strobe, for every d of the sweep. The
    // last write before each frame carries the frame's configuration, and
    // each frame is followed by a reset at one point of its packets and
    // status transfer, the first while the mask packet goes out.
    next_d = 0;
    for (int i = 0; i < STATUS_POINTS; i++) begin
      int frame;
      int last_d;
      int packets;
      frame = 1 + i;
      last_d = (SWEEP_CYCLES * (i + 1)) / STATUS_POINTS - 1;
      core_reset_sweep(next_d, last_d, scene_config(frame));
      next_d = last_d + 1;
      packets = mask_packets;
      run_frame_expect(frame, SEND_COMPLETE);
      status_reset(status_offsets[i], packets);
      offer_after_reset();
      wait_pix_ready();
    end
    check_status();

    // A core reset in test mode, where the pin releases the flops without the
    // synchronizer. The core must still fetch its configuration and raise
    // pix_tready in time.
    scan_mode = 1'b1;
    core_reset();
    offer_after_reset();
    wait_pix_ready();
    scan_mode = 1'b0;
  endtask

  task automatic plan_reset_ring();
    logic [77:0] unchanged;
    int last;
    unchanged = with_lines(CONFIG_DEFAULT, 11'd0);
    last = pixels.frame_count - 1;
    initial_reset();

    // ring reset at line 10 of frame 0, a strobe on the first edge after it
    ring_write(scene_config(0));
    wait_arrival(14);
    wait_pix_ready();
    fork
      run_frame_expect(0, SEND_COMPLETE);
      begin
        while (!(pixels.started_frame == 0 && pixels.current_line >= 10)) @(negedge clk);
        ring_reset();
        early_strobe(1);
        ring_host.wait_edges(3);
        // an illegal lines value keeps the default 1536 and shows config_error
        ring_write_settled(unchanged);
      end
    join
    wait_idle(200000);
    check_status();

    // Ring resets d clk cycles after a 32-line write, for every d of the
    // sweep, while two frames on the reset configuration stream. Each stays
    // open after 32 lines and the next start of frame truncates it, which
    // shows that the defaults reached the core: from the reset in mid-frame
    // for the first, and from the last reset of the first half of the sweep
    // for the second. The last frame takes a write after the sweep.
    for (int f = 1; f < last; f++) extra_stop_beats[f] = 1;
    stream_ready_upto = 1;
    fork
      send_frames(1, last);
      begin
        while (pixels.started_frame < 1) @(negedge clk);
        ring_reset_sweep(0, SWEEP_CYCLES / 2, scene_config(last));
        stream_ready_upto = 2;
        while (pixels.started_frame < 2) @(negedge clk);
        ring_reset_sweep(SWEEP_CYCLES / 2 + 1, SWEEP_CYCLES - 1, scene_config(last));
        ring_write(scene_config(last));
        wait_arrival(14);
        stream_ready_upto = last;
      end
    join
    check_status();
  endtask

  int default_frame_done;

  // a frame on the configuration left by the resets, cut after 32 lines and
  // a beat, then the next frame, whose configuration is written meanwhile
  task automatic default_then_next(input int frame);
    logic [77:0] unchanged;
    unchanged = with_lines(CONFIG_DEFAULT, 11'd0);
    default_frame_done = 0;
    extra_stop_beats[frame] = 1;
    wait_pix_ready();
    fork
      begin
        run_frame_expect(frame, SEND_STOPPED);
        while (default_frame_done == 0) @(negedge clk);
        run_frame_expect(frame + 1, SEND_COMPLETE);
      end
      begin
        while (pixels.started_frame != frame) @(negedge clk);
        // an illegal lines value keeps the default 1536 and shows config_error
        ring_write_settled(unchanged);
        ring_write(scene_config(frame + 1));
        wait_arrival(14);
        default_frame_done = 1;
      end
    join
    wait_idle(200000);
  endtask

  task automatic plan_reset_both();
    // random start: both pins high, then both resets at their minimum length
    repeat (3) @(posedge ring_clk);
    both_reset();
    fork
      offer_after_reset();
      early_strobe(1);
    join
    default_then_next(0);
    check_status();

    // Both resets d clk cycles after a strobe, for every d of the sweep, and
    // a frame on a configuration written after the middle and the last one.
    for (int d = 0; d < SWEEP_CYCLES; d++) begin
      ring_write(other_config(scene_config(2), d));
      repeat (d) @(posedge clk);
      both_reset();
      fork
        offer_after_reset();
        if (d % 3 != 2) early_strobe(d % 3 + 1);
      join
      wait_pix_ready();
      if (d == SWEEP_CYCLES / 2 || d == SWEEP_CYCLES - 1) begin
        int frame;
        frame = (d == SWEEP_CYCLES / 2) ? 2 : 3;
        ring_write(scene_config(frame));
        wait_arrival(14);
        run_frame_expect(frame, SEND_COMPLETE);
        wait_idle(200000);
      end
    end
    check_status();
  endtask

  // Configuration writes while rst_n is held low. Strobe edges count rising
  // edges of ring_clk from the last one before rst_n falls, so a strobe at
  // edge 0 comes just before the fall, and rst_n rises just after edge hold.
  // A write shifts on the 136 edges before its strobe.
  localparam int WRITE_EDGES = 137;
  int held_writes = 0;
  logic [77:0] held_value [4];
  int held_strobe [4];

  task automatic held_reset(input int hold, input bit with_ring);
    longint origin;
    origin = ring_host.edges + WRITE_EDGES + 8;
    fork
      begin
        for (int i = 0; i < held_writes; i++) begin
          while (ring_host.edges < origin + held_strobe[i] - WRITE_EDGES) ring_host.next_edge();
          ring_write(held_value[i]);
          if (ring_host.strobe_edge != origin + held_strobe[i])
            fail($sformatf("bench plan: write %0d strobed on edge %0d, planned %0d", i,
                           ring_host.strobe_edge - origin, held_strobe[i]));
        end
      end
      begin
        while (ring_host.edges < origin) ring_host.next_edge();
        reset_instant();
        rst_n = 1'b0;
        pixels.frame_open = 1'b0;
        if (with_ring) begin
          ring_rst_n = 1'b0;
          ring_model_reset();
          #80.0;
          ring_rst_n = 1'b1;
        end
        while (ring_host.edges < origin + hold) ring_host.next_edge();
        reset_instant();
        rst_n = 1'b1;
        ready_deadline_from_now();
      end
    join
  endtask

  // a value that differs from value in threshold, centre, tolerance and
  // veiling level, with the given lines
  function automatic logic [77:0] stale_config(input logic [77:0] value, input logic [19:0] threshold,
                                               input logic [10:0] lines);
    logic [77:0] result;
    result = value ^ {16'h0C00, 8'h0B, 11'h0A5, 11'h0C3, 11'h000, 20'h00000, 1'b0};
    result[20:1] = threshold;
    result[31:21] = lines;
    return result;
  endfunction

  task automatic held_write(input int index, input logic [77:0] value, input int strobe);
    held_value[index] = value;
    held_strobe[index] = strobe;
    held_writes = index + 1;
  endtask

  // the reset with its writes, then the scene frame at once on the last value
  task automatic config_in_reset(input int frame, input int hold, input bit with_ring);
    held_reset(hold, with_ring);
    offer_after_reset();
    if (verbose) $display("cycle %0d: scene frame %0d starts, %0d errors so far", cycle, frame, errors);
    run_frame_expect(frame, SEND_COMPLETE);

    // below the watchdog, so that a frame framed with other lines fails here
    wait_idle(40000);
  endtask

  task automatic plan_reset_config();
    logic [77:0] last;
    initial_reset();
    ring_write(with_lines(CONFIG_DEFAULT, 11'd32));
    wait_arrival(14);
    wait_pix_ready();

    // two writes in a reset of 400 ring_clk cycles
    last = scene_config(0);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 138);
    held_write(1, last, 275);
    config_in_reset(0, 400, 1'b0);

    // three writes
    last = scene_config(1);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 138);
    held_write(1, stale_config(last, 20'hF4000, 11'd32), 275);
    held_write(2, last, 412);
    config_in_reset(1, 450, 1'b0);

    // 64 lines, then 32
    last = scene_config(2);
    held_write(0, stale_config(last, 20'hF8000, 11'd64), 138);
    held_write(1, last, 275);
    config_in_reset(2, 400, 1'b0);

    // The first strobe on the last edge before the fall, on the first edge
    // after it, three edges before it and on the second edge after it, and
    // the second strobe 0, 1, 3 and 12 edges before the rise.
    last = scene_config(3);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 0);
    held_write(1, last, 137);
    config_in_reset(3, 137, 1'b0);

    last = scene_config(4);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 1);
    held_write(1, last, 138);
    config_in_reset(4, 139, 1'b0);

    last = scene_config(5);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), -3);
    held_write(1, last, 134);
    config_in_reset(5, 137, 1'b0);

    last = scene_config(6);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 2);
    held_write(1, last, 139);
    config_in_reset(6, 151, 1'b0);

    // a ring reset at the same instant, with its minimum length, and both
    // writes after it
    last = scene_config(7);
    held_write(0, stale_config(last, 20'hF8000, 11'd32), 147);
    held_write(1, last, 284);
    config_in_reset(7, 400, 1'b1);
    check_status();
  endtask

  // Minimum core resets d clk edges after the edge that accepts the beat
  // following a run on line 0 from column 1 to column run_end.
  int distance_run_end [4] = '{4, 5, 30, 83};

  task automatic reset_after_run(input int frame, input int run_end, input int distance);
    longint target;
    target = pixels.beats_accepted + run_end / 2 + 2;
    fork
      run_frame_expect(frame, SEND_ABORTED);
      begin
        forever begin
          @(posedge clk);
          if (pix_tvalid && pix_tready && pixels.beats_accepted == target) break;
        end
        repeat (distance) @(posedge clk);
        reset_phase();
        if (verbose) $display("cycle %0d: core reset %0d cycles after the run ending at column %0d", cycle, distance,
                              run_end);
        rst_n = 1'b0;
        pixels.frame_open = 1'b0;
        #(2.0 * period_ns);
        rst_n = 1'b1;
        ready_deadline_from_now();
      end
    join
    offer_after_reset();
    wait_pix_ready();
  endtask

  // every distance from 0 to 15 for each run end, each reset of the first
  // run end and the last one of the others followed by a whole frame
  task automatic plan_reset_distance();
    initial_reset();
    ring_write(scene_config(0));
    wait_arrival(14);
    wait_pix_ready();
    for (int f = 0; f < 4; f++) begin
      for (int d = 0; d < 16; d++) begin
        reset_after_run(f, distance_run_end[f], d);
        if (f == 0 || d == 15) begin
          run_frame_expect(f, SEND_COMPLETE);
          wait_idle(200000);
        end
      end
    end
    check_status();
  endtask

  // Strobes around the release. Edge n counts rising edges of ring_clk from
  // the release pin's rise: edge 0 is the last one before it and edge n the
  // n-th one after it. Each case starts with pix_tready high and no transfer
  // outstanding, and its frame runs on the configuration that the strobe
  // wrote, which differs from the one held before in its threshold.
  localparam int RELEASE_EDGES = 13;

  // true when an instant lies within a nanosecond of an edge of ring_clk
  function automatic bit near_ring_edge(input realtime instant);
    real phase;
    phase = ring_phase(instant);
    return phase < 1.0 || phase > 19.0;
  endfunction

  // Core reset at its minimum length, released offset ns after the second
  // rising edge of ring_clk from now. Both pin edges sit a quarter period
  // after a rising edge of clk and away from ring_clk edges.
  task automatic core_reset_after_edge(input real offset);
    realtime edge_time;
    realtime fall;
    @(posedge ring_clk);
    edge_time = $realtime + 40.0;
    forever begin
      @(posedge clk);
      fall = $realtime + period_ns / 4.0;
      if (fall + 2.0 * period_ns >= edge_time + offset && !near_ring_edge(fall) &&
          !near_ring_edge(fall + 2.0 * period_ns))
        break;
    end
    #(period_ns / 4.0);
    rst_n = 1'b0;
    pixels.frame_open = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    ready_deadline_from_now();
    if ($realtime > edge_time + 39.0)
      fail($sformatf("bench plan: core reset released %0.3f ns after its ring_clk edge", $realtime - edge_time));
  endtask

  // a core reset alone, with a whole write strobed on edge n
  task automatic release_core_case(input int frame, input int n);
    longint strobe_at;
    logic [77:0] written;
    written = scene_config(frame);
    ring_write(stale_config(written, 20'hF8000, 11'd32));
    wait_arrival(14);
    wait_pix_ready();

    strobe_at = ring_host.edges + WRITE_EDGES + 8;
    fork
      begin
        while (ring_host.edges < strobe_at - WRITE_EDGES) ring_host.next_edge();
        ring_write(written);
        if (ring_host.strobe_edge != strobe_at)
          fail($sformatf("bench plan: strobe on edge %0d, planned %0d", ring_host.strobe_edge, strobe_at));
      end
      begin
        while (ring_host.edges < strobe_at - n - 2) ring_host.next_edge();
        core_reset_after_edge(2.0 + real'((7 * n + seed) % 19));
        offer_after_reset();
      end
    join
    if (verbose)
      $display("cycle %0d: core reset, strobe on edge %0d after the release, pix_tready after %0.3f ns", cycle, n,
               ready_rise_time - ready_release_time);

    wait_arrival(12);
    run_frame_expect(frame, SEND_COMPLETE);
    wait_idle(40000);
  endtask

  // Both resets, the ring pin released last, and a strobe on edge n. The
  // ring register is clear after its reset and a strobe on the first two
  // edges after the pin is ignored, so a strobe within 12 edges cannot carry
  // a whole word. From the third edge on it writes zeros, which keep the
  // lines value and disable the block. The frame then runs on a whole write
  // that follows.
  task automatic release_both_case(input int frame, input int n);
    longint strobe_at;
    logic [77:0] written;
    written = scene_config(frame);
    ring_write(stale_config(written, 20'hF8000, 11'd32));
    wait_arrival(14);
    wait_pix_ready();

    // vary the phase against ring_clk
    repeat (n % 6) @(posedge clk);
    fork
      both_reset();
      begin
        @(negedge ring_rst_n);
        strobe_at = ring_host.edges + n + 2;
        ring_host.strobe_on_edge(n + 2);
      end
    join
    offer_after_reset();
    if (verbose)
      $display("cycle %0d: both resets, strobe on edge %0d after the ring release, pix_tready after %0.3f ns", cycle,
               n, ready_rise_time - ready_release_time);

    while (ring_host.edges < strobe_at + 12) ring_host.next_edge();
    if (n >= 3) ring_strobe_model('0);
    ring_write(written);
    wait_arrival(12);
    run_frame_expect(frame, SEND_COMPLETE);
    wait_idle(40000);
  endtask

  task automatic plan_reset_release();
    initial_reset();
    wait_pix_ready();
    for (int n = 0; n < RELEASE_EDGES; n++) release_core_case(n % pixels.frame_count, n);
    for (int n = 0; n < RELEASE_EDGES; n++) release_both_case((n + 1) % pixels.frame_count, n);
    check_status();
  endtask

  // Main

  // Bench state that a run leaves behind, cleared before the next one of
  // the same simulation. Both resets follow at the start of every plan.
  task automatic restart_bench();
    stream_ready_upto = 0;
    packets_whole = 0;
    packets_dropped = 0;
    headers_seen = 0;
    tail_max = 0;
    stall_cycles = 0;
    ready_wait_max = 0.0;
    pix_ready_ever = 1'b0;
    ready_mode = '{READY_ALWAYS, READY_ALWAYS};
    ready_permille = '{500, 500};
    offered_cycles = '{0, 0};
    alternate_phase = '{1'b0, 1'b0};
    burst_left = '{0, 0};
    burst_on = '{1'b1, 1'b1};
    ring_model_reset();
    last_written = CONFIG_DEFAULT;
    ring_taken = 1'b0;
    ring_reads = 0;
    status_compared = 0;
    scan_mode = 1'b0;
    default_frame_done = 0;
    pixels.started_frame = -1;
    pixels.finished_frame = -1;
    pixels.current_line = 0;
    pixels.frame_open = 1'b0;
    test_start_cycle = cycle;
    progress_cycle = cycle;

    // the plan's first reset must not meet a falling edge of clk
    reset_instant();
  endtask

  task automatic run_test(input bit first);
    bit ok;
    if (!first) restart_bench();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    load_case(ok);
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "workload": plan_workload();
      "merges": plan_merges();
      "sources": plan_sources();
      "overflow": plan_overflow();
      "backpressure": plan_backpressure();
      "malformed": plan_malformed();
      "short_frames": plan_short_frames();
      "ring": plan_ring();
      "reset_core": plan_reset_core();
      "reset_ring": plan_reset_ring();
      "reset_both": plan_reset_both();
      "parity": plan_parity();
      "reset_config": plan_reset_config();
      "reset_distance": plan_reset_distance();
      "reset_release": plan_reset_release();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // nothing may follow the last expected packet
    wait_idle(200000);
    repeat (3000) @(negedge clk);
    if (queue_head != queue_tail || mask_open || desc_open || done_head != done_tail)
      fail("packets left over at the end of the run");
    $display("pix_tready rose at most %0.3f ns (%0.3f ring_clk cycles) after the later reset pin rose", ready_wait_max,
             ready_wait_max / 40.0);
    $display("%0d ring reads, status compared in %0d", ring_reads, status_compared);
    $display("%s: %0d frames sent, %0d packets whole, %0d dropped, %0d skipped, %0d cycles", test_name,
             pixels.finished_frame + 1, packets_whole, packets_dropped, skipped_count, cycle - test_start_cycle);
  endtask

  // +test takes one run or several, separated by commas, which follow each
  // other in one simulation
  initial begin
    string tests;
    int from;
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    verbose = $test$plusargs("verbose");
    from = 0;
    while (from < tests.len() && tests[from] != ",") from++;
    test_name = tests.substr(0, from - 1);
    rst_n = (test_name == "reset_both");
    ring_rst_n = (test_name == "reset_both");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    pixels.gap_state = 32'h1234_5678 ^ 32'(seed);

    run_test(1'b1);
    while (from < tests.len()) begin
      int next;
      next = from + 1;
      while (next < tests.len() && tests[next] != ",") next++;
      test_name = tests.substr(from + 1, next - 1);
      from = next;
      run_test(1'b0);
    end
    finish_run();
  end

endmodule
