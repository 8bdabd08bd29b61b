// Control outputs after reset, in four states

module x_after_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ACTED_EDGES = 4;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic recon_valid;
  logic recon_ready;
  logic [127:0] recon_data;
  logic [15:0] recon_tag;
  logic cur_valid;
  logic cur_ready;
  logic cur_header;
  logic [127:0] cur_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  boomslang dut (.*);

  // Clocks, the ring clock apart in phase
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Count the edges since each reset pin last fell
  int core_edges_low;
  int ring_edges_low;
  bit core_acted;
  bit ring_acted;
  int core_cycles_checked;
  int ring_cycles_checked;
  int unknown_count;
  int nonzero_count;
  int results_seen;
  int ring_words_seen;

  always @(posedge core_clk) begin
    core_edges_low <= core_rst_n === 1'b0 ? core_edges_low + 1 : 0;
    if (core_rst_n === 1'b0 && core_edges_low + 1 >= ACTED_EDGES) begin
      core_acted <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges_low <= ring_rst_n === 1'b0 ? ring_edges_low + 1 : 0;
    if (ring_rst_n === 1'b0 && ring_edges_low + 1 >= ACTED_EDGES) begin
      ring_acted <= 1'b1;
    end
  end

  // Check the core outputs in every cycle once the first reset has acted
  always @(negedge core_clk) begin
    if (core_acted) begin
      core_cycles_checked++;
      if ($isunknown({recon_ready, cur_ready, result_valid})) begin
        unknown_count++;
        $error("x_reset: unknown core output at %.3f ns: recon_ready %b cur_ready %b result_valid %b",
               $realtime, recon_ready, cur_ready, result_valid);
      end
      if (core_rst_n === 1'b0 && core_edges_low >= ACTED_EDGES
          && {recon_ready, cur_ready, result_valid} !== 3'b000) begin
        nonzero_count++;
        $error("x_reset: core output not 0 in reset at %.3f ns: recon_ready %b cur_ready %b result_valid %b",
               $realtime, recon_ready, cur_ready, result_valid);
      end
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        results_seen++;
      end
    end
  end

  // Check the ring output in every ring cycle once the first ring reset has acted
  always @(negedge ring_clk) begin
    if (ring_acted) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out_valid)) begin
        unknown_count++;
        $error("x_reset: unknown ring_out_valid at %.3f ns", $realtime);
      end
      if (ring_rst_n === 1'b0 && ring_edges_low >= ACTED_EDGES && ring_out_valid !== 1'b0) begin
        nonzero_count++;
        $error("x_reset: ring_out_valid not 0 in reset at %.3f ns", $realtime);
      end
      if (ring_out_valid === 1'b1) begin
        ring_words_seen++;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // Send one beat, unless the traffic is stopped for a core reset
  // A sender restarts every channel after a core reset, so the beats of the
  // interrupted macroblock are dropped.
  bit traffic_stopped;

  task automatic send_recon(logic [15:0] tag);
    int waited;
    if (traffic_stopped) begin
      return;
    end
    recon_valid = 1'b1;
    recon_tag = tag;
    recon_data = {$urandom, $urandom, $urandom, $urandom};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (recon_ready !== 1'b1 && !traffic_stopped && waited < 4000);
    #(CORE_PERIOD / 4.0);
    recon_valid = 1'b0;
  endtask

  task automatic send_cur(bit header, logic [127:0] data);
    int waited;
    if (traffic_stopped) begin
      return;
    end
    cur_valid = 1'b1;
    cur_header = header;
    cur_data = data;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cur_ready !== 1'b1 && !traffic_stopped && waited < 4000);
    #(CORE_PERIOD / 4.0);
    cur_valid = 1'b0;
  endtask

  // Send the row-start updates of every partition and the matching packet
  // The tag holds channel 0, the partition's reference and half, the line,
  // the slot, last, sum 0, field 0 and start.
  task automatic send_macroblock();
    fork
      for (int partition = 0; partition < 8; partition++) begin
        int reference = partition / 2;
        int half = partition % 2;
        for (int block = 0; block < 3; block++) begin
          int slot = half ? block : (block + 2) % 4;
          for (int line = 0; line < 31; line++) begin
            bit start = block == 0 && line == 0;
            bit last = block == 2 && line == 30;
            send_recon({start, 1'b0, 1'b0, last, 2'(slot), 5'(line), 1'(half), 2'(reference), 2'd0});
          end
        end
      end
      begin
        send_cur(1'b1, 128'b0);
        for (int row = 0; row < 16; row++) begin
          send_cur(1'b0, {$urandom, $urandom, $urandom, $urandom});
        end
      end
    join
  endtask

  // Read IDENT over the ring, one frame of command and data
  task automatic ring_read_ident();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0000;
    ring_cycles(1);
    ring_in_data = 16'h0000;
    ring_cycles(1);
    ring_in_valid = 1'b0;
    ring_cycles(20);
  endtask

  task automatic wait_results(int count, string phase);
    int start = results_seen;
    for (int cycle = 0; cycle < 6000 && results_seen < start + count; cycle++) begin
      core_cycles(1);
    end
    $display("x_reset: %s, %0d result words", phase, results_seen - start);
  endtask

  initial begin
    // Start from X with both resets low, each for its minimum length
    recon_valid = 1'b0;
    recon_tag = '0;
    recon_data = '0;
    cur_valid = 1'b0;
    cur_header = 1'b0;
    cur_data = '0;
    result_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("x_reset: power-on, both resets at their minimum lengths");
    fork
      begin
        #(RING_PERIOD * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
      begin
        #(CORE_PERIOD * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    core_cycles(20);

    // Run a macroblock and a ring read
    fork
      send_macroblock();
      ring_read_ident();
    join
    wait_results(4, "after power-on");

    // Reset the core alone in mid-traffic
    fork
      send_macroblock();
      ring_read_ident();
      begin
        core_cycles(300);
        $display("x_reset: core reset alone at %.3f ns", $realtime);
        traffic_stopped = 1'b1;
        core_rst_n = 1'b0;
        #(CORE_PERIOD * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    traffic_stopped = 1'b0;
    core_cycles(20);
    fork
      send_macroblock();
      ring_read_ident();
    join
    wait_results(4, "after the core reset");

    // Reset the ring alone in mid-frame
    fork
      begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_in_valid = 1'b1;
        ring_in_data = 16'h0000;
        #(RING_PERIOD / 2.0);
        $display("x_reset: ring reset alone at %.3f ns", $realtime);
        ring_rst_n = 1'b0;
        #(RING_PERIOD * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
      end
    join
    ring_cycles(4);
    ring_read_ident();

    // Reset both together during traffic
    fork
      send_macroblock();
      begin
        core_cycles(200);
        $display("x_reset: both resets at %.3f ns", $realtime);
        traffic_stopped = 1'b1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
          begin
            #(RING_PERIOD * RING_RESET_CYCLES);
            ring_rst_n = 1'b1;
          end
          begin
            #(CORE_PERIOD * CORE_RESET_CYCLES);
            core_rst_n = 1'b1;
          end
        join
      end
    join
    traffic_stopped = 1'b0;
    core_cycles(20);
    fork
      send_macroblock();
      ring_read_ident();
    join
    wait_results(4, "after both resets");
    core_cycles(100);

    // Verdict
    $display("x_reset: %0d core cycles and %0d ring cycles checked, %0d result words and %0d ring words seen",
             core_cycles_checked, ring_cycles_checked, results_seen, ring_words_seen);
    if (!core_acted || !ring_acted || core_cycles_checked == 0 || ring_cycles_checked == 0) begin
      $error("x_reset: a reset never acted");
      $display("X CHECK FAIL");
    end else if (results_seen < 12 || ring_words_seen < 10) begin
      $error("x_reset: the traffic did not run, so the outputs were never driven to 1");
      $display("X CHECK FAIL");
    end else if (unknown_count > 0 || nonzero_count > 0) begin
      $error("x_reset: %0d unknown and %0d nonzero control outputs", unknown_count, nonzero_count);
      $display("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $error("x_reset: time-out");
    $display("X CHECK FAIL");
    $finish;
  end

endmodule
