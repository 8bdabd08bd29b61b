--- a/design.json
+++ b/design.json
@@ -72,6 +72,7 @@
       "+test=field +seed=5",
       "+test=extremes +seed=6",
       "+test=ring +seed=7",
+      "+test=overrun +seed=10",
       "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
     ]
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -36,6 +36,8 @@
     logic        writable;
     logic [15:0] value;
     logic [5:0]  status;
+    logic [3:0]  weights_overrun;
+    logic        status_clear;
     logic [15:0] weights [16];
 
     sync_2ff #(.WIDTH(1)) u_request_sync (
@@ -73,7 +75,7 @@
                 writable = 1'b1;
             end
             8'h02: begin
-                value    = {10'd0, status};
+                value    = {6'd0, weights_overrun, status};
                 writable = 1'b1;
             end
             8'b0000_01??: begin
@@ -111,15 +113,27 @@
     end
 
     // A bit set by the core in the cycle of a clearing write stays set
+    assign status_clear = write && request_address == 8'h02;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             status <= 6'd0;
         end else begin
-            status <= (status & ~((write && request_address == 8'h02) ? request_data[5:0] : 6'd0))
+            status <= (status & ~(status_clear ? request_data[5:0] : 6'd0))
                     | {recon_dropped, cur_dropped, weights_ready};
         end
     end
 
+    // Flag weights that a field end wrote over before they were cleared
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            weights_overrun <= 4'd0;
+        end else begin
+            weights_overrun <= (weights_overrun & ~(status_clear ? request_data[9:6] : 4'd0))
+                             | (weights_ready & status[3:0] & ~(status_clear ? request_data[3:0] : 4'd0));
+        end
+    end
+
     // Weights, written whole
     for (genvar i = 0; i < 16; i++) begin : g_weight
         logic weight_clock;
--- a/tb/boomslang_model.sv
+++ b/tb/boomslang_model.sv
@@ -31,6 +31,9 @@
   localparam int LAMBDA_RESET = 4;
   localparam logic [15:0] WEIGHT_RESET = 16'h4000;
 
+  // weights_overrun of channel 0 in STATUS
+  localparam int OVERRUN_BIT = 6;
+
   // Ring command word
   localparam int RING_WRITE = 15;
   localparam int RING_RESPONSE = 14;
@@ -265,7 +268,7 @@
     int field_height;
     int lambda [CHANNELS];
     logic [15:0] weight_register [CHANNELS][REFERENCES];
-    logic [5:0] status;
+    logic [9:0] status;
 
     // Loop bounds kept as variables so that the simulator does not unroll the search
     int block_lines;
@@ -401,7 +404,22 @@
         reference_sum[channel][field_sequence][k] = 0;
       end
       current_sum[channel][field_sequence] = 0;
-      status[channel] = 1'b1;
+      status = status_after_field_end(status, channel, '0, 1'b1);
+    endfunction
+
+    // STATUS after a field end and a clearing write
+    // A write in the cycle of the field end acts as one before it, because a bit set in that cycle stays set and
+    // an overrun needs the ready bit still set after the write.
+    function logic [9:0] status_after_field_end(logic [9:0] previous, int channel, logic [9:0] mask, bit write_first);
+      logic [9:0] set;
+      set = '0;
+      set[channel] = 1'b1;
+      if (write_first) begin
+        set[OVERRUN_BIT + channel] = previous[channel] & !mask[channel];
+        return (previous & ~mask) | set;
+      end
+      set[OVERRUN_BIT + channel] = previous[channel];
+      return (previous | set) & ~mask;
     endfunction
 
     // Expected read value of a core register, or error
@@ -430,7 +448,7 @@
       else if (address >= LAMBDA_ADDRESS && address < LAMBDA_ADDRESS + 4)
         lambda[address - LAMBDA_ADDRESS] = int'(value[7:0]);
       else if (address == STATUS_ADDRESS)
-        status &= ~value[5:0];
+        status &= ~value[9:0];
       else
         error = 1'b1;
     endfunction
--- a/tb/boomslang_tb.sv
+++ b/tb/boomslang_tb.sv
@@ -428,6 +428,7 @@
   localparam int RING_RESET_CYCLES = 4;
   localparam int RING_FIRST_ACCESS = 4;
   localparam int RESPONSE_LIMIT = 16;
+  localparam longint RING_EDGE_MARGIN_PS = 50;
 
   reference_model model;
   picture scene;
@@ -1612,15 +1613,55 @@
     hold_results(0);
   endtask
 
+  // Ring and core edges in picoseconds
+  function automatic longint core_period_ps();
+    return longint'(core_high * 1000.0) + longint'(core_low * 1000.0);
+  endfunction
+
+  function automatic longint ring_period_ps();
+    return longint'(RING_PERIOD * 1000.0);
+  endfunction
+
+  function automatic longint ring_edge_ps(longint cycle);
+    return longint'(RING_PHASE * 1000.0) + cycle * ring_period_ps();
+  endfunction
+
+  // Core edge that first samples a word driven on the ring in a given ring cycle
+  function automatic longint core_edge_after(longint cycle);
+    return ring_edge_ps(cycle) / core_period_ps() + 1;
+  endfunction
+
+  // Phase against the core clock of the first ring access placed against a field end
+  longint ring_phase_reference;
+
+  // The request reaches the core some ring cycles after its command word. Take a ring cycle only when each of
+  // the ring edges that follow is clear of a core edge and keeps the core edge count of the first access, so
+  // that a lead means the same core cycle in every access and no race between the clocks decides a result.
+  function automatic bit ring_edge_clear(longint cycle);
+    longint phase;
+    phase = ring_edge_ps(cycle) % core_period_ps();
+    for (int edge_number = 0; edge_number <= RESPONSE_LIMIT; edge_number++) begin
+      longint later;
+      later = phase + edge_number * ring_period_ps();
+      if (later % core_period_ps() < RING_EDGE_MARGIN_PS
+          || core_period_ps() - later % core_period_ps() < RING_EDGE_MARGIN_PS)
+        return 1'b0;
+      if (ring_phase_reference >= 0
+          && later / core_period_ps() != (ring_phase_reference + edge_number * ring_period_ps()) / core_period_ps())
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // Field end with a ring access at a given lead
   task automatic field_end_access(int channel, int column, int lead, bit write, logic [7:0] address,
                                   logic [15:0] data, output bit error, output logic [15:0] value,
                                   output longint latency);
     cur_beat_t rows [$];
     macroblock_record record;
+    longint earliest_target;
     longint ring_target;
     longint header_target;
-    real ring_time;
     bit lost;
 
     // Alternate two flat pictures whose weight and offset both differ
@@ -1637,13 +1678,26 @@
     while (gen.recon_queue.size() > 0 || recon_valid)
       @(core_tick);
 
-    // Place the header against the ring cycle
-    ring_target = ring_cycle + 8 + (lead + 32) / 11;
-    ring_time = RING_PHASE + real'(ring_target - 1) * RING_PERIOD + RING_PERIOD / 4.0;
-    header_target = longint'((ring_time - core_period / 4.0) / core_period) - lead;
+    // Place the header against the core edge that first samples the command word
+    earliest_target = ring_cycle + 8 + longint'(lead + 32) * core_period_ps() / ring_period_ps() + 1;
+    ring_target = earliest_target;
+    while (!ring_edge_clear(ring_target)) begin
+      ring_target++;
+      if (ring_target - earliest_target > core_period_ps())
+        fail($sformatf("no ring cycle clear of core edges in the phase of the first access, core period %0d ps",
+                       core_period_ps()));
+    end
+    if (ring_phase_reference < 0)
+      ring_phase_reference = ring_edge_ps(ring_target) % core_period_ps();
+    header_target = core_edge_after(ring_target) - lead;
     ring_start(write, address, data, ring_target);
+    if (core_cycle >= header_target - 1)
+      fail($sformatf("header of a field end %0d cycles ahead of a ring access placed too late", lead));
     while (core_cycle < header_target - 1)
       @(core_tick);
+
+    // Queue the packet between two ticks, so that the sender takes it at the next tick in any simulator
+    #(core_period / 2.0);
     foreach (rows[i])
       gen.cur_queue.push_back(rows[i]);
     while (ring_cycle <= ring_target)
@@ -1655,27 +1709,41 @@
     latency = weight_word_cycle - record.header_cycle;
   endtask
 
-  // STATUS clear around a field end
-  task automatic status_clear_point(int channel, int column, int lead, logic [5:0] mask, output bit ready,
-                                    output longint latency);
+  // STATUS write around a field end, and STATUS read after it
+  task automatic status_race(int channel, int column, int lead, logic [9:0] mask, output logic [9:0] status,
+                             output longint latency);
     bit error;
     bit lost;
     logic [15:0] value;
-    logic [5:0] expected;
-    if (!mask[channel])
-      ring_expect(1'b1, STATUS_ADDRESS, 16'(1 << channel));
+    logic [9:0] previous;
+    logic [9:0] early;
+    logic [9:0] late;
+    previous = model.status;
     field_end_access(channel, column, lead, 1'b1, STATUS_ADDRESS, 16'(mask), error, value, latency);
     if (error || value !== 16'(mask))
       fail($sformatf("STATUS write around a field end returned error %0d data %h", error, value));
     ring_access(1'b0, STATUS_ADDRESS, 16'h0, error, value, lost);
-    expected = model.status & ~mask;
-    ready = value[channel];
-    if (!mask[channel] && !ready)
+    if (!mask[channel] && !value[channel])
       fail($sformatf("STATUS bit %0d lost by a write of %h %0d cycles after the header", channel, mask, lead));
-    expected[channel] = ready;
-    if (error || value !== 16'(expected))
-      fail($sformatf("STATUS %h after a write of %h around a field end, expected %h", value, mask, expected));
-    model.status = expected;
+
+    // Accept the write on either side of the field end, and nothing in between
+    early = model.status_after_field_end(previous, channel, mask, 1'b1);
+    late = model.status_after_field_end(previous, channel, mask, 1'b0);
+    if (error || lost || (value !== 16'(early) && value !== 16'(late)))
+      fail($sformatf("STATUS %h after a write of %h %0d cycles after the header, expected %h or %h", value, mask,
+                     lead, early, late));
+    status = value[9:0];
+    model.status = status;
+  endtask
+
+  // STATUS clear around a field end
+  task automatic status_clear_point(int channel, int column, int lead, logic [5:0] mask, output bit ready,
+                                    output longint latency);
+    logic [9:0] status;
+    if (!mask[channel])
+      ring_expect(1'b1, STATUS_ADDRESS, 16'(1 << channel));
+    status_race(channel, column, lead, 10'(mask), status, latency);
+    ready = status[channel];
   endtask
 
   // Ring accesses around field ends
@@ -1755,6 +1823,250 @@
     set_field_height(FIELD_HEIGHT_RESET);
   endtask
 
+  // Overrun of the weights of a field end
+  int overrun_column [CHANNELS];
+
+  // Queue one macroblock of a channel at its next column
+  function automatic void overrun_macroblock(int channel, bit field_end);
+    gen.add_macroblock(channel, overrun_column[channel], 0, overrun_column[channel] == 0, field_end);
+    overrun_column[channel] = (overrun_column[channel] + 1) % COLUMNS;
+  endfunction
+
+  // Read STATUS once the model has reached the intended case
+  task automatic overrun_status(logic [9:0] intended);
+    if (model.status !== intended)
+      fail($sformatf("overrun test missed its case: model STATUS %h, intended %h", model.status, intended));
+    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);
+  endtask
+
+  task automatic read_weights(int channel);
+    for (int k = 0; k < REFERENCES; k++)
+      ring_expect(1'b0, WEIGHT_ADDRESS + 8'(4 * channel + k), 16'h0);
+  endtask
+
+  // Field end alone, at column 0 like every point of the sweep
+  task automatic overrun_field_end(int channel);
+    gen.add_macroblock(channel, 0, 0, 1'b1, 1'b1);
+    wait_idle("field end");
+  endtask
+
+  function automatic string bit_name(bit overrun);
+    if (overrun)
+      return "weights_overrun";
+    return "weights_ready";
+  endfunction
+
+  function automatic string order_name(bit after);
+    if (after)
+      return "after";
+    return "not after";
+  endfunction
+
+  // One point of the sweep: a clear of weights_ready, or of weights_overrun, at a given lead
+  task automatic overrun_point(int channel, int lead, bit overrun_clear, longint reference_latency, output bit after);
+    logic [9:0] status;
+    logic [9:0] intended;
+    longint latency;
+
+    // Set weights_ready, and weights_overrun only before its own clear
+    if (!model.status[channel])
+      overrun_field_end(channel);
+    if (overrun_clear && !model.status[OVERRUN_BIT + channel])
+      overrun_field_end(channel);
+    if (!overrun_clear && model.status[OVERRUN_BIT + channel])
+      ring_expect(1'b1, STATUS_ADDRESS, 16'(1 << (OVERRUN_BIT + channel)));
+    intended = model.status | 10'(1 << channel);
+    intended[OVERRUN_BIT + channel] = overrun_clear;
+    overrun_status(intended);
+
+    status_race(channel, 0, lead, 10'(1 << (overrun_clear ? OVERRUN_BIT + channel : channel)), status, latency);
+    if (latency != reference_latency)
+      fail($sformatf("field end took %0d cycles instead of %0d, so the sweep lost its alignment", latency,
+                     reference_latency));
+    after = overrun_clear ? !status[OVERRUN_BIT + channel] : !status[channel];
+    note($sformatf("clear of %s at lead %0d: STATUS %h, %s the set", bit_name(overrun_clear), lead, status,
+                   order_name(after)));
+  endtask
+
+  // Clears of both bits swept over the cycle in which a field end sets them
+  task automatic overrun_same_cycle(int channel);
+    logic [9:0] status;
+    longint reference_latency;
+    bit after;
+    bit ready_after [int];
+    bit overrun_after;
+    int low;
+    int high;
+    set_field_height(16);
+
+    // Measure the field end with a write long before it
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h03ff);
+    status_race(channel, 0, 0, 10'(1 << (OVERRUN_BIT + channel)), status, reference_latency);
+    note($sformatf("last weight word %0d cycles after the header", reference_latency));
+
+    // Bisect the clear of weights_ready
+    low = int'(reference_latency) - 96;
+    high = int'(reference_latency) + 32;
+    overrun_point(channel, low, 1'b0, reference_latency, after);
+    if (after)
+      fail($sformatf("clear of weights_ready %0d cycles after the header came after the set", low));
+    ready_after[low] = after;
+    overrun_point(channel, high, 1'b0, reference_latency, after);
+    if (!after)
+      fail($sformatf("clear of weights_ready %0d cycles after the header came before the set", high));
+    ready_after[high] = after;
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      overrun_point(channel, middle, 1'b0, reference_latency, after);
+      ready_after[middle] = after;
+      if (after)
+        high = middle;
+      else
+        low = middle;
+    end
+    note($sformatf("a clear at lead %0d meets the set of channel %0d in its cycle", low, channel));
+
+    // Repeat both clears over the boundary, where each bit must keep a set in the cycle of its clear
+    for (int lead = high - 2; lead <= high + 1; lead++) begin
+      overrun_point(channel, lead, 1'b0, reference_latency, after);
+      if (after != (lead >= high) || (ready_after.exists(lead) && ready_after[lead] != after))
+        fail($sformatf("clear of weights_ready at lead %0d %s the set on a repeat", lead, order_name(after)));
+      overrun_point(channel, lead, 1'b1, reference_latency, overrun_after);
+      if (overrun_after != after)
+        fail($sformatf("clear of weights_overrun at lead %0d %s the set, the clear of weights_ready %s it", lead,
+                       order_name(overrun_after), order_name(after)));
+    end
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h03ff);
+    set_field_height(FIELD_HEIGHT_RESET);
+  endtask
+
+  // Field ends of one channel and of several, clears in the cycle of a set, core reset in mid-traffic
+  task automatic test_overrun();
+    bit error;
+    bit lost;
+    logic [15:0] value;
+    longint mark;
+    for (int c = 0; c < CHANNELS; c++) begin
+      overrun_column[c] = 0;
+      scene.set_channel(c, TEXTURE, 0);
+    end
+
+    note("overrun: field end read and cleared in time");
+    overrun_status(10'h000);
+    overrun_macroblock(0, 1'b1);
+    wait_idle("first field of channel 0");
+    overrun_status(10'h001);
+    read_weights(0);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0001);
+    overrun_status(10'h000);
+    overrun_macroblock(0, 1'b0);
+    overrun_macroblock(0, 1'b1);
+    wait_idle("field end after a clear");
+    overrun_status(10'h001);
+
+    note("overrun: second field end while weights_ready is set");
+    overrun_macroblock(0, 1'b1);
+    wait_idle("overrun of channel 0");
+    overrun_status(10'h041);
+    read_weights(0);
+
+    note("overrun: each bit cleared alone");
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0001);
+    overrun_status(10'h040);
+    overrun_macroblock(0, 1'b1);
+    wait_idle("field end with weights_overrun left set");
+    overrun_status(10'h041);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0040);
+    overrun_status(10'h001);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0041);
+    overrun_status(10'h000);
+
+    note("overrun: two field ends of channel 0 back to back");
+    overrun_macroblock(0, 1'b1);
+    overrun_macroblock(0, 1'b1);
+    wait_idle("back-to-back field ends");
+    overrun_status(10'h041);
+    read_weights(0);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0041);
+
+    note("overrun: field ends of different channels");
+    overrun_macroblock(1, 1'b1);
+    overrun_macroblock(2, 1'b1);
+    overrun_macroblock(3, 1'b0);
+    overrun_macroblock(1, 1'b1);
+    overrun_macroblock(3, 1'b0);
+    wait_idle("channels 1 and 2");
+    overrun_status(10'h086);
+    read_weights(1);
+    read_weights(2);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0082);
+    overrun_status(10'h004);
+    overrun_macroblock(3, 1'b1);
+    overrun_macroblock(0, 1'b0);
+    overrun_macroblock(2, 1'b1);
+    wait_idle("channels 2 and 3");
+    overrun_status(10'h10c);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'hfc00);
+    overrun_status(10'h10c);
+
+    note("overrun: ring reset alone");
+    ring_reset_assert();
+    ring_reset_end();
+    ring_start(1'b0, STATUS_ADDRESS, 16'h0, ring_rise_cycle + RING_FIRST_ACCESS);
+    ring_finish(error, value, lost);
+    if (lost || error || value !== 16'(model.status))
+      fail($sformatf("STATUS %h after a ring reset, expected %h", value, model.status));
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h0008);
+    overrun_status(10'h104);
+
+    note("overrun: clears in the cycle of a field end");
+    overrun_same_cycle(1);
+
+    note("overrun: core reset in mid-traffic");
+    for (int c = 0; c < CHANNELS; c++) begin
+      overrun_column[c] = 0;
+      scene.set_channel(c, TEXTURE, 0);
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      overrun_macroblock(c, 1'b1);
+    wait_idle("first fields before the reset");
+    overrun_status(10'h00f);
+    mark = macroblocks_checked;
+    overrun_macroblock(0, 1'b1);
+    overrun_macroblock(1, 1'b1);
+    for (int c = 0; c < CHANNELS; c++)
+      overrun_macroblock(c, 1'b0);
+    while (macroblocks_checked < mark + 2)
+      @(core_tick);
+    wait_core(200);
+    overrun_status(10'h0cf);
+    for (int c = 0; c < CHANNELS; c++)
+      overrun_macroblock(c, 1'b0);
+    overrun_macroblock(2, 1'b1);
+    overrun_macroblock(3, 1'b1);
+    wait_core(1500);
+    if (gen.expected.size() == 0)
+      fail("overrun test missed its case: no macroblock in flight at the core reset");
+    note($sformatf("core reset with %0d macroblocks in flight", gen.expected.size()));
+    core_reset_begin(1'b0);
+    core_reset_end(CORE_RESET_CYCLES);
+    wait_core(12);
+    overrun_status(10'h000);
+    check_registers();
+
+    note("overrun: first field ends after the reset");
+    for (int c = 0; c < CHANNELS; c++)
+      overrun_column[c] = 0;
+    overrun_macroblock(2, 1'b1);
+    overrun_macroblock(3, 1'b1);
+    wait_idle("field ends after the reset");
+    overrun_status(10'h00c);
+    read_weights(2);
+    ring_expect(1'b1, STATUS_ADDRESS, 16'h000c);
+    overrun_status(10'h000);
+  endtask
+
   // A whole field of one macroblock row: negative offset, both clamps, zero sum, right edge
   task automatic test_field();
     int channel;
@@ -2178,6 +2490,7 @@
     scene = new(seed);
     gen = new(model, scene, seed);
     failures = 0;
+    ring_phase_reference = -1;
     core_reset_acted = 1'b0;
     ring_reset_acted = 1'b0;
     scan_en = 1'b0;
@@ -2199,6 +2512,7 @@
       "extremes": test_extremes();
       "ring": test_ring();
       "resets": test_resets();
+      "overrun": test_overrun();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle("end");
