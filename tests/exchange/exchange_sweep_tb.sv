// Configuration crossing alone: strobes around core and ring resets
`timescale 1ns/1ps

// Each case starts from an idle crossing with the configuration taken, applies
// one reset pattern around reference edge REF of ring_clk and strobes on up to
// three edges near it. Every written value and every ring reset gets a new
// sequence number, which the value carries in its low bits, so that "older" is
// a comparison. The core's first configuration after its release must not be
// older than the ring's at that release, pix_tready (config_valid one clk
// later) must rise within 10 ring_clk cycles of the later release pin, and the
// last value must reach the core within 12 ring_clk cycles of its strobe. A
// transfer that is outstanding at the release, with no strobe from its start
// edge to the core's first look, must be taken at once (within two ring_clk
// cycles).
module exchange_sweep_tb;
  import gfd_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real BOUND_NS = 10.0 * RING_PERIOD;
  localparam real LOOK_NS = 5.0 * CLK_PERIOD;
  localparam real PROMPT_NS = 2.0 * RING_PERIOD;
  localparam int REF = 8;
  localparam int FIRST_OFFSET = -7;
  localparam int LAST_OFFSET = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin = 1'b0;
  logic ring_pin = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic strobe = 1'b0;
  logic configured;
  config_t shadow;
  config_t next_value;
  config_t default_value;
  config_t core_config;
  logic config_valid;

  // clocks: the ring's phase drifts against clk from case to case
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  gfd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  gfd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_pin),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  // shadow as the ring keeps it: defaults on the first edge after the ring's reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) configured <= 1'b0;
    else configured <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (strobe) shadow <= next_value;
    else if (!configured) shadow <= default_value;
  end

  gfd_config_exchange u_exchange (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .shadow         (shadow),
    .shadow_written (strobe),
    .core_config    (core_config),
    .config_valid   (config_valid)
  );

  // sequence numbers
  int unsigned sequence_number = 0;
  int unsigned ring_sequence = 0;

  function automatic config_t value_of(input int unsigned number);
    config_t value;
    value = CONFIG_DEFAULT;
    value.threshold = 20'(number);
    value.veil_level = 16'(number >> 20);
    return value;
  endfunction

  function automatic int unsigned number_of(input config_t value);
    return {12'(value.veil_level), value.threshold};
  endfunction

  // ring edges and the strobe plan, by edge number
  longint edges = 0;
  longint plan_base = 0;
  bit [63:0] plan = '0;
  longint last_strobe_edge = 0;
  realtime last_strobe_time = 0;

  always @(posedge ring_clk) begin
    edges <= edges + 1;
    if (strobe && ring_rst_n) begin
      ring_sequence = number_of(next_value);
      last_strobe_edge = edges;
      last_strobe_time = $realtime;
      if (waiting && $realtime <= release_time + LOOK_NS) prompt = 1'b0;
    end
    if (u_exchange.send_start) start_time = $realtime;
  end

  // plan bit k strobes on edge plan_base + k
  always @(negedge ring_clk) begin
    longint index;
    index = edges + 1 - plan_base;
    if (index >= 0 && index < 64 && plan[index]) begin
      sequence_number++;
      next_value = value_of(sequence_number);
      strobe = 1'b1;
    end else begin
      strobe = 1'b0;
    end
  end

  // core side bookkeeping
  realtime release_time = 0;
  realtime start_time = 0;
  bit prompt = 1'b0;
  int prompt_cases = 0;
  realtime later_release_time = 0;
  int unsigned floor_sequence = 0;
  bit waiting = 1'b0;
  int cases = 0;
  int errors = 0;
  realtime wait_max = 0;
  string case_name;

  always @(posedge config_valid) begin
    if (waiting) begin
      realtime ready_time;
      ready_time = $realtime + CLK_PERIOD;
      if (ready_time - later_release_time > wait_max) wait_max = ready_time - later_release_time;
      if (ready_time - later_release_time > BOUND_NS) begin
        errors++;
        $display("ERROR %s: pix_tready %.1f ns after the later release, over %.0f ns", case_name,
                 ready_time - later_release_time, BOUND_NS);
      end
      if (prompt) prompt_cases++;
      if (prompt && ready_time - release_time > PROMPT_NS) begin
        errors++;
        $display("ERROR %s: pix_tready %.1f ns after the release, over %.0f ns with a transfer outstanding and not stale",
                 case_name, ready_time - release_time, PROMPT_NS);
      end
      if (number_of(core_config) < floor_sequence) begin
        errors++;
        $display("ERROR %s: first configuration %0d is older than %0d, the ring's at the release", case_name,
                 number_of(core_config), floor_sequence);
      end
      waiting = 1'b0;
    end
  end

  task automatic fail_case(input string text);
    errors++;
    $display("ERROR %s: %s", case_name, text);
  endtask

  // reset instants a quarter clk period after a clk edge, never within 1 ns of a ring edge
  task automatic reset_instant(input int quarter);
    realtime phase;
    @(posedge clk);
    #(CLK_PERIOD * quarter / 4.0);
    phase = $realtime - 3.3;
    phase = phase - RING_PERIOD / 2.0 * $floor(phase / (RING_PERIOD / 2.0));
    if (phase < 1.0 || phase > RING_PERIOD / 2.0 - 1.0) #(CLK_PERIOD / 2.0);
  endtask

  task automatic wait_edge(input longint number);
    while (edges < number) begin
      @(posedge ring_clk);
      #0.1;
    end
  endtask

  task automatic core_release();
    rst_pin = 1'b1;
    release_time = $realtime;
    later_release_time = release_time;
    floor_sequence = ring_sequence;
    waiting = 1'b1;
    prompt = u_exchange.config_req && ring_pin && last_strobe_time < start_time;
  endtask

  // a request that falls within LOOK_NS of the release may be missed
  always @(negedge u_exchange.config_req) begin
    if (waiting && $realtime <= release_time + LOOK_NS) prompt = 1'b0;
  end

  task automatic ring_assert();
    ring_pin = 1'b0;
    prompt = 1'b0;
    sequence_number++;
    default_value = value_of(sequence_number);
    ring_sequence = sequence_number;
  endtask

  // Kinds: 0 core reset alone, 1 both resets (ring released last), 2 a second
  // core reset while the core waits, 3 a ring reset while the core waits. The
  // first assertion comes just after edge REF - 1, so strobes on edges REF - 7
  // to REF - 1 come before it.
  task automatic run_case(input int kind, input int quarter, input int delay, input bit [63:0] strobes);
    longint base;
    realtime settle_time;
    cases++;

    // idle crossing with the configuration taken
    wait_edge(edges + 2);
    if (!config_valid) fail_case("configuration not taken before the case");
    base = edges + 1;
    plan_base = base + REF + FIRST_OFFSET;
    plan = strobes;

    wait_edge(base + REF - 1);
    reset_instant(quarter);
    case (kind)
      0: begin
        rst_pin = 1'b0;
        #(2.0 * CLK_PERIOD);
        core_release();
      end
      1: begin
        rst_pin = 1'b0;
        ring_assert();
        #(2.0 * CLK_PERIOD);
        core_release();
        #(2.0 * RING_PERIOD - 2.0 * CLK_PERIOD);
        ring_pin = 1'b1;
        later_release_time = $realtime;
      end
      2: begin
        rst_pin = 1'b0;
        #(2.0 * CLK_PERIOD);
        core_release();
        repeat (delay) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_pin = 1'b0;
        #(2.0 * CLK_PERIOD);
        core_release();
      end
      default: begin
        rst_pin = 1'b0;
        #(2.0 * CLK_PERIOD);
        core_release();
        repeat (delay) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        ring_assert();
        #(2.0 * RING_PERIOD);
        ring_pin = 1'b1;
        later_release_time = $realtime;
      end
    endcase

    // the last strobe must arrive within 12 ring_clk cycles, and the release's value within the bound
    wait_edge(base + REF + LAST_OFFSET + 2);
    settle_time = last_strobe_time + 12.0 * RING_PERIOD;
    if (later_release_time + BOUND_NS > settle_time) settle_time = later_release_time + BOUND_NS;
    while ($realtime < settle_time) @(posedge clk);
    if (waiting) fail_case("pix_tready never rose");
    waiting = 1'b0;
    if (number_of(core_config) != ring_sequence)
      fail_case($sformatf("core holds %0d, ring holds %0d", number_of(core_config), ring_sequence));
    plan = '0;
  endtask

  // Strobe sets: every single edge, every pair and every run of three
  // consecutive edges in the window. The ring ignores strobes while its reset
  // pin is low and on the two edges after it rises, so those count for nothing.
  initial begin
    bit [63:0] strobes;
    int width;
    width = LAST_OFFSET - FIRST_OFFSET + 1;
    default_value = value_of(0);
    next_value = value_of(0);

    // power-up
    repeat (3) @(posedge ring_clk);
    #5.0;
    ring_pin = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_pin = 1'b1;
    wait_edge(edges + 20);

    for (int kind = 0; kind < 4; kind++) begin
      for (int quarter = 1; quarter <= 3; quarter += 2) begin
        for (int delay = (kind >= 2) ? 1 : 0; delay <= ((kind >= 2) ? 40 : 0); delay += 3) begin
          for (int first = 0; first < width; first++) begin
            for (int second = first; second < width; second++) begin
              strobes = '0;
              strobes[first] = 1'b1;
              strobes[second] = 1'b1;
              case_name = $sformatf("kind %0d quarter %0d delay %0d strobes %0d,%0d", kind, quarter, delay,
                                    first + FIRST_OFFSET, second + FIRST_OFFSET);
              run_case(kind, quarter, delay, strobes);
              if (second == first + 1 && second + 1 < width) begin
                strobes[second + 1] = 1'b1;
                case_name = {case_name, $sformatf(",%0d", second + 1 + FIRST_OFFSET)};
                run_case(kind, quarter, delay, strobes);
              end
            end
          end
        end
      end
    end

    $display("exchange: %0d cases, %0d errors, longest wait for pix_tready %.1f ns (bound %.0f ns), %0d prompt takes",
             cases, errors, wait_max, BOUND_NS, prompt_cases);
    $finish;
  end

endmodule
