`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_params.svh"

  localparam time HALF_PERIOD = 5ns;

  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // in[k] is taken at edge k, out[k] is sampled before edge k
  logic shifted [CHAINS][1:EDGES];
  logic seen [CHAINS][1:EDGES+1];

  xch u_dut (
    .link0_rx_flit('0), .link0_rx_side('0), .link0_rx_valid(1'b0), .link0_rx_credit(),
    .link1_rx_flit('0), .link1_rx_side('0), .link1_rx_valid(1'b0), .link1_rx_credit(),
    .link2_rx_flit('0), .link2_rx_side('0), .link2_rx_valid(1'b0), .link2_rx_credit(),
    .link3_rx_flit('0), .link3_rx_side('0), .link3_rx_valid(1'b0), .link3_rx_credit(),
    .link0_tx_flit(), .link0_tx_side(), .link0_tx_valid(), .link0_tx_credit(1'b0),
    .link1_tx_flit(), .link1_tx_side(), .link1_tx_valid(), .link1_tx_credit(1'b0),
    .link2_tx_flit(), .link2_tx_side(), .link2_tx_valid(), .link2_tx_credit(1'b0),
    .link3_tx_flit(), .link3_tx_side(), .link3_tx_valid(), .link3_tx_credit(1'b0),
    .fab_in_tdata('0), .fab_in_tvalid(1'b0), .fab_in_tlast(1'b0), .fab_in_tready(),
    .fab_out_tdata(), .fab_out_tvalid(), .fab_out_tlast(), .fab_out_tready(1'b0),
    .ring_in_data('0), .ring_in_valid(1'b0), .ring_out_data(), .ring_out_valid(),
    .frame_sync(1'b0),
    .clk_a(1'b0),
    .clk_b(1'b0),
    .clk_ring(1'b0),
    .clk_scan(clk_scan),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    int state;
    int misses;
    int failed;
    int first;
    logic [31:0] word;

    if (!$value$plusargs("seed=%d", state)) begin
      state = 1;
    end

    // shift
    for (int k = 1; k <= EDGES; k++) begin
      #(HALF_PERIOD / 2);
      word = $random(state);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        shifted[c][k] = word[c];
      end
      scan_in = word[CHAINS-1:0];
      #(HALF_PERIOD / 2);
      clk_scan = 1'b1;
      #HALF_PERIOD;
      clk_scan = 1'b0;
    end
    #(HALF_PERIOD / 2);
    for (int c = 0; c < CHAINS; c++) begin
      seen[c][EDGES+1] = scan_out[c];
    end

    // compare
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      misses = 0;
      first = 0;
      for (int k = LENGTH[c] + 1; k <= EDGES + 1; k++) begin
        if (seen[c][k] !== (shifted[c][k - LENGTH[c]] ^ INVERT[c])) begin
          misses++;
          if (first == 0) begin
            first = k;
          end
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d misses, first at sample %0d",
               c, LENGTH[c], EDGES + 1 - LENGTH[c], misses, first);
      if (misses != 0) begin
        failed++;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $write("trace %0d in ", c);
      for (int k = 1; k <= EDGES; k++) begin
        $write("%b", shifted[c][k]);
      end
      $write("\ntrace %0d out ", c);
      for (int k = 1; k <= EDGES + 1; k++) begin
        $write("%b", seen[c][k]);
      end
      $write("\n");
    end

    if (failed != 0) begin
      $display("FAIL scan_shift: %0d chains do not give back their pattern", failed);
      $error("scan shift failed");
    end else begin
      $display("PASS scan_shift");
    end
    $finish;
  end

endmodule
