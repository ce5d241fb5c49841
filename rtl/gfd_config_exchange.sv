// Configuration crossing from the ring domain to the core
//
// The ring side loads a send register from the shadow and raises req; the core
// captures the register when its synchronized req rises and answers with ack.
// A new exchange starts only after req and the synchronized ack have both been
// seen low, so the send register never changes while the core may capture it.
// Both sides act on levels, so after a reset of either one the other side
// finishes or repeats the exchange from the levels it finds. A strobe during
// an outstanding exchange marks its data as stale. After a core reset the
// core does not take a capture as its first configuration if the exchange was
// already outstanding and stale when the core's synchronizers first read the
// ring; an exchange that starts after that holds the ring's configuration at
// the release or a newer one.
module gfd_config_exchange
  import gfd_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  config_t shadow,
  input  logic    shadow_written,
  output config_t core_config,
  output logic    config_valid
);

  // ring side
  logic    ring_ack;
  logic    ring_ask;
  logic    send_pending;
  logic    send_newer;
  logic    send_idle;
  logic    send_start;
  logic    config_req;
  logic    send_clk;
  config_t send_config;

  // core side
  logic    core_req;
  logic    core_newer;
  logic [1:0] settle;
  logic    held_req;
  logic    take;
  logic    config_ack;
  logic    config_ask;
  logic    capture;
  logic    capture_clk;

  // ring side synchronizers
  gfd_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (config_ack),
    .sync_out (ring_ack)
  );

  gfd_sync u_ask_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (config_ask),
    .sync_out (ring_ask)
  );

  // Send control. The pending flag resets high, so the defaults go out after a
  // ring reset. send_idle is a flop rather than a decode of req and ack, so a
  // reset in mid-exchange cannot open the send register's gate.
  //
  // A core reset right after a capture can show the ring a second, late ack
  // (the core captures again while req is still high), so the start also needs
  // the synchronized ack low in its own cycle. Unlike the core in the status
  // exchange, the ring needs no hold-off after its reset: the reset lasts four
  // ring cycles and the core stops capturing within three core cycles.
  assign send_start = send_idle & !ring_ack & (send_pending | ring_ask);

  // Stale flag. A strobe on the start edge or while the request is high means
  // that the shadow is newer than the send register. The flag falls one edge
  // after the request, well before the next start.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_pending <= 1'b1;
      send_newer <= 1'b0;
      send_idle <= 1'b0;
      config_req <= 1'b0;
    end else begin
      send_pending <= shadow_written | (send_pending & !send_start);
      send_newer <= (config_req | send_start) & (send_newer | shadow_written);
      send_idle <= !config_req & !ring_ack & !send_start;
      if (send_start) begin
        config_req <= 1'b1;
      end else if (ring_ack) begin
        config_req <= 1'b0;
      end
    end
  end

  // send register
  gfd_icg u_send_gate (
    .clk         (ring_clk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_config <= shadow;
  end

  // core side synchronizers
  gfd_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (config_req),
    .sync_out (core_req)
  );

  gfd_sync u_newer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (send_newer),
    .sync_out (core_newer)
  );

  // Capture and acknowledge. The ask level runs from the core's reset release
  // until the first capture that is taken, and starts an exchange if the ring
  // is idle.
  //
  // settle is low until the synchronizers show the ring's levels; settle[1]
  // rises with the first cycle in which core_req and core_newer are valid.
  // held_req resets high and then stays high only while the request found in
  // that cycle stays high, that is, for an exchange that started before or
  // during the reset. Only such an exchange can hold data older than the
  // ring's configuration at the release, and only with its stale level high,
  // so only its capture is judged by core_newer. A request that rises later
  // loaded the send register after the release; a strobe on its start edge or
  // during it sets the stale level, but its data follows in the next exchange
  // like any later write.
  assign capture = core_req & !config_ack;
  assign take = capture & !(held_req & core_newer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      held_req <= 1'b1;
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      config_ask <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      held_req <= held_req & (core_req | !settle[1]);
      config_ack <= core_req;
      config_valid <= config_valid | take;
      config_ask <= !config_valid & !take;
    end
  end

  // core copy
  gfd_icg u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_config <= send_config;
  end

endmodule
