// Scan chain flush

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TOP_LEVEL
  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
`else
  localparam int CHAINS = 2;
  localparam int RING_CHAIN = -1;
`endif
  localparam real PERIOD = 10.0;
  localparam int TAIL = 128;

  logic core_clk;
  logic ring_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Design in shift mode, every other input held at 0
`ifdef TOP_LEVEL
  boomslang dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .recon_valid    (1'b0),
    .recon_ready    (),
    .recon_data     (128'b0),
    .recon_tag      (16'b0),
    .cur_valid      (1'b0),
    .cur_ready      (),
    .cur_header     (1'b0),
    .cur_data       (128'b0),
    .result_valid   (),
    .result_ready   (1'b0),
    .result_data    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  search_partition dut (
    .core_clk     (core_clk),
    .rst_n        (1'b0),
    .half         (1'b0),
    .reference    (2'b0),
    .win_valid    (1'b0),
    .win_channel  (2'b0),
    .win_line     (5'b0),
    .win_slot     (2'b0),
    .win_last     (1'b0),
    .win_data     (128'b0),
    .cur_valid    (1'b0),
    .cur_header   (1'b0),
    .cur_data     (128'b0),
    .best_valid   (),
    .best_channel (),
    .best_sad     (),
    .best_index   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Clocks at 100 MHz, the ring clock apart in phase
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD * 0.3);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int cycles;
  int expected [CHAINS];
  bit finished [CHAINS];
  int failures;

  // Read the run length and the chain lengths of the layout
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "scan: no +chain%0d given", chain);
      end
      if (cycles < expected[chain] + TAIL) begin
        $fatal(1, "scan: %0d cycles are too few for chain %0d of %0d flops", cycles, chain, expected[chain]);
      end
    end
    $display("scan: %0d chains, %0d shift cycles at %.0f MHz", CHAINS, cycles, 1000.0 / PERIOD);
  end

  // Shift a random pattern through each chain and find where it comes out
  // Every stage inverts, since the scan flop has only QN, so a chain of odd
  // length returns the pattern inverted.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (chain == RING_CHAIN) ? ring_clk : core_clk;
    bit pattern [];
    logic observed [];

    initial begin
      int length;
      bit fits;
      int changed;

      #1;
      pattern = new[cycles + 1];
      observed = new[cycles];
      foreach (pattern[index]) begin
        pattern[index] = $urandom_range(1, 0);
      end

      // Drive on the falling edge and sample what the rising edge shifted out
      scan_in[chain] = pattern[0];
      for (int edge_index = 0; edge_index < cycles; edge_index++) begin
        @(posedge clock);
        @(negedge clock);
        observed[edge_index] = scan_out[chain];
        scan_in[chain] = pattern[edge_index + 1];
        if (chain == 0 && edge_index % 1000 == 999) begin
          $display("scan: %0d cycles shifted", edge_index + 1);
        end
      end

      // Take the shortest delay that explains every bit after the fill
      length = 0;
      for (int delay = 1; delay + TAIL <= cycles && length == 0; delay++) begin
        fits = 1'b1;
        for (int index = delay - 1; index < cycles && fits; index++) begin
          fits = observed[index] === (pattern[index - delay + 1] ^ delay[0]);
        end
        if (fits) begin
          length = delay;
        end
      end

      // Count bits lost or changed against the layout's length
      changed = 0;
      for (int index = expected[chain] - 1; index < cycles; index++) begin
        if (observed[index] !== (pattern[index - expected[chain] + 1] ^ expected[chain][0])) begin
          changed++;
        end
      end

      if (length == expected[chain] && changed == 0) begin
        $display("scan: pass  chain %0d, %0d flops, %0d bits through", chain, length, cycles - length + 1);
      end else begin
        failures++;
        if (length == 0) begin
          $display("scan: FAIL  chain %0d, no length explains the output; %0d of %0d bits differ from a chain of %0d flops",
                   chain, changed, cycles - expected[chain] + 1, expected[chain]);
        end else begin
          $display("scan: FAIL  chain %0d, %0d flops in simulation, %0d in the layout; %0d bits differ",
                   chain, length, expected[chain], changed);
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // Give the verdict once every chain is done
  initial begin
    wait (cycles > 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (finished[chain]);
    end
    if (failures > 0) begin
      $error("scan: %0d of %0d chains FAILED", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
