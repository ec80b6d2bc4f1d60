module xch_clocks (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic clk_ring,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic rate_sel,
  output logic clk_core,
  output logic ring_clk,
  output logic core_rst,
  output logic ring_rst,
  output logic por_rst,
  output logic core_rst_at_ring,
  output logic ring_rst_at_core,
  output logic ring_rst_clear,
  output logic ring_rst_seen_core,
  output logic core_out_enable,
  output logic ring_out_enable
);

  logic power_on_n;
  logic core_select;
  logic test_mode_n;

  logic core_rst_synced;
  logic [4:0] extension_count;
  logic extending;

  logic core_handshake_reset;
  logic core_rst_seen_ring;
  logic core_rst_echo;

  logic ring_handshake_reset;
  logic ring_rst_echo;

  // power-on is both resets low together
  assign power_on_n = core_rst_n | ring_rst_n;

  // core clock
  assign core_select = rate_sel & ~por_rst;

  xch_clock_mux u_core_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .power_on_n(power_on_n),
    .select(core_select),
    .clk_out(clk_core)
  );

  // ring clock
  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_R u_ring_mux (
    .A1(clk_ring),
    .A2(test_mode_n),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(ring_clk)
  );

  // own domain resets
  xch_reset_sync u_por_sync (
    .clk(clk_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_n(power_on_n),
    .rst(por_rst)
  );

  xch_reset_sync u_core_sync (
    .clk(clk_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_n(core_rst_n),
    .rst(core_rst_synced)
  );

  xch_reset_sync u_ring_sync (
    .clk(ring_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_n(ring_rst_n),
    .rst(ring_rst)
  );

  // core reset extension
  always_ff @(posedge clk_core) begin
    if (core_rst_synced) begin
      extension_count <= '0;
    end else if (extending) begin
      extension_count <= extension_count + 5'd1;
    end
  end

  assign extending = extension_count != 5'd16;

  // registered because it reaches about 700 control registers
  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_synced | (extending & ~test_mode);
  end

  // reset handshakes between the domains
  // each domain keeps a reset flag until the other domain has taken it, and
  // keeps its handshake half cleared until the other domain has seen the flag
  // fall, so neither half leaves reset while the other still holds old toggles
  always_ff @(posedge clk_core) begin
    core_handshake_reset <= core_rst | (core_handshake_reset & ~core_rst_echo);
  end

  xch_sync u_core_seen_ring (
    .clk(ring_clk),
    .clear(1'b0),
    .d(core_handshake_reset),
    .q(core_rst_seen_ring)
  );

  xch_sync u_core_echo (
    .clk(clk_core),
    .clear(1'b0),
    .d(core_rst_seen_ring),
    .q(core_rst_echo)
  );

  always_ff @(posedge ring_clk) begin
    ring_handshake_reset <= ring_rst | (ring_handshake_reset & ~ring_rst_echo);
  end

  xch_sync u_ring_seen_core (
    .clk(clk_core),
    .clear(1'b0),
    .d(ring_handshake_reset),
    .q(ring_rst_seen_core)
  );

  xch_sync u_ring_echo (
    .clk(ring_clk),
    .clear(1'b0),
    .d(ring_rst_seen_core),
    .q(ring_rst_echo)
  );

  assign core_rst_at_ring = core_rst_seen_ring | ring_handshake_reset | ring_rst_echo;
  assign ring_rst_at_core = ring_rst_seen_core | core_handshake_reset | core_rst_echo;

  // the ring reset's part alone, for the CONFIG handshake, which a core reset leaves running
  assign ring_rst_clear = ring_rst | ring_handshake_reset | ring_rst_echo;

  // port enables
  // The valid, ready and credit registers are cleared by the internal reset
  // from the second edge after the assertion. The synchronizer's output is set
  // at once by the pin and falls no earlier than that, so it covers the first
  // edge and a pin that has already risen again.
  assign core_out_enable = core_rst_n & ~core_rst_synced;
  assign ring_out_enable = ring_rst_n & ~ring_rst;

endmodule
