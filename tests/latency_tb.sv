// Partition latency measurement

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import boomslang_model::*;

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

  // Probes in the partition under test, partition 0 on the RTL
  // A netlist keeps the register names but not the nets, so its probes are
  // generated from it: the valid flops' outputs and the window macros' pins.
  // The read counts as issued there when a bank is enabled without a write.
  int partition = 0;

`ifdef LATENCY_NETLIST
  `include "latency_probes.svh"
`else
  wire [3:0] window_enable = dut.u_partition_0.window_enable;
  wire [3:0] window_write = dut.u_partition_0.window_write;
  wire [3:0][63:0] window_write_data = dut.u_partition_0.window_write_data;
  wire read_valid = dut.u_partition_0.u_sequencer.read_valid;
  wire read_issue = dut.u_partition_0.read_issue;
  wire sum_valid = dut.u_partition_0.sum_valid;
`endif

  localparam real PERIOD = 0.909;

  int recon_limit;
  int sad_limit;
  longint edges;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Count rising edges; everything below samples a quarter period after an edge
  initial begin
    edges = 0;
    forever begin
      @(posedge core_clk);
      edges++;
    end
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #(PERIOD / 4.0);
  endtask

  // Present a beat and return the edge that took it
  task automatic send_recon(logic [15:0] tag, logic [127:0] data, output longint taken);
    bit ready;
    recon_valid = 1'b1;
    recon_tag = tag;
    recon_data = data;
    do begin
      ready = recon_ready;
      next_cycle();
    end while (!ready);
    taken = edges;
    recon_valid = 1'b0;
  endtask

  task automatic send_cur(bit header, logic [127:0] data);
    bit ready;
    cur_valid = 1'b1;
    cur_header = header;
    cur_data = data;
    do begin
      ready = cur_ready;
      next_cycle();
    end while (!ready);
    cur_valid = 1'b0;
  endtask

  function automatic void finish(bit passed, string text);
    $display("%s", text);
    if (passed)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  endfunction

  initial begin
    header_t header;
    logic [127:0] beat;
    logic [15:0] tag;
    longint accepted;
    longint written;
    longint loaded;
    longint summed;
    int recon_latency;
    int sad_latency;

    recon_limit = RECON_TO_READABLE_LIMIT;
    sad_limit = READ_TO_SAD_LIMIT;
    void'($value$plusargs("recon_limit=%d", recon_limit));
    void'($value$plusargs("sad_limit=%d", sad_limit));
    void'($value$plusargs("partition=%d", partition));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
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

    // Reset, then wait for the streams to open
    repeat (80) next_cycle();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (recon_ready !== 1'b1)
      next_cycle();

`ifndef LATENCY_NETLIST
    if (partition != 0)
      finish(1'b0, "the RTL probes cover partition 0 alone");
`endif
    $display("partition %0d", partition);

    // First beat of a row-start update for the partition, with nothing else in flight
    tag = encode_tag(0, partition / 2, partition % 2, 0, 2, 1'b0, 1'b0, 1'b0, 1'b1);
    beat = {16{8'h5a}};
    send_recon(tag, beat, accepted);
    written = 0;
    while (written == 0 && edges < accepted + 20) begin
      if ((window_enable & window_write) != 4'b0000)
        written = edges + 1;
      next_cycle();
    end
    if (written == 0)
      finish(1'b0, "window write of the first beat not seen");
    if (window_write_data[0] !== {8{8'h5a}} && window_write_data[1] !== {8{8'h5a}}
        && window_write_data[2] !== {8{8'h5a}} && window_write_data[3] !== {8{8'h5a}})
      $display("note: write data does not show the beat's pixels");
    recon_latency = int'(written - accepted) + 1;
    $display("recon beat accepted at edge %0d, window macro write at edge %0d, first read with the new pixels captured at edge %0d",
             accepted, written, written + 1);
    $display("reconstructed row at the pin to readable: %0d cycles (limit %0d)", recon_latency, recon_limit);

    // Rest of the update and one packet, then the first read of the search
    for (int i = 1; i < ROW_START_BEATS; i++) begin
      longint taken;
      send_recon(encode_tag(0, partition / 2, partition % 2, i % BLOCK_BEATS, (2 + i / BLOCK_BEATS) % 4, i == ROW_START_BEATS - 1,
                            1'b0, 1'b0, 1'b0), {16{8'(i)}}, taken);
    end
    header = '0;
    send_cur(1'b1, encode_header(header));
    for (int r = 0; r < 16; r++)
      send_cur(1'b0, {16{8'(3 * r)}});

    loaded = 0;
    while (loaded == 0 && edges < accepted + 4000) begin
      if (read_valid === 1'b1)
        loaded = edges;
      else
        next_cycle();
    end
    if (loaded == 0)
      finish(1'b0, "search read not seen");
    if (read_issue !== 1'b1)
      finish(1'b0, "first read of the search was cancelled by a write");
    summed = 0;
    while (summed == 0 && edges < loaded + 40) begin
      next_cycle();
      if (sum_valid === 1'b1)
        summed = edges;
    end
    if (summed == 0)
      finish(1'b0, "accumulated SAD update not seen");
    sad_latency = int'(summed - loaded);
    $display("read address loaded at edge %0d, accumulated SAD updated at edge %0d", loaded, summed);
    $display("window read address to accumulated row SAD: %0d cycles (limit %0d)", sad_latency, sad_limit);
    finish(recon_latency <= recon_limit && sad_latency <= sad_limit,
           $sformatf("model: %0d and %0d cycles", RECON_TO_READABLE_CYCLES, READ_TO_SAD_CYCLES));
  end

  initial begin
    #100000;
    finish(1'b0, "time limit reached");
  end

endmodule
