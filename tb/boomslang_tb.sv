// Boomslang-ME top-level testbench

package boomslang_bench;

  import boomslang_model::*;

  typedef struct packed {
    logic junk;
    logic row_start;
    logic [31:0] macroblock;
    logic [15:0] field_number;
    logic [15:0] field_line;
    logic [15:0] block;
    logic [15:0] tag;
    logic [127:0] data;
  } recon_beat_t;

  typedef struct packed {
    logic junk;
    logic [31:0] macroblock;
    logic header;
    logic [127:0] data;
  } cur_beat_t;

  // Picture kinds
  localparam int TEXTURE = 0;
  localparam int FLAT = 1;
  localparam int REPEATED = 2;
  localparam int DOT = 3;

  // Predicted vector ranges
  localparam int PMV_ZERO = 0;
  localparam int PMV_NEAR = 1;
  localparam int PMV_WIDE = 2;
  localparam int PMV_EXTREME = 3;
  localparam int PMV_BETWEEN_HALVES = 4;

  // Beat orders across the partitions of one macroblock
  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_SEQUENTIAL = 2;

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned hash(int unsigned seed, int a, int b, int c, int d);
    return mix(seed ^ mix(32'(a) ^ mix(32'(b) ^ mix(32'(c) ^ mix(32'(d) + 32'h9e3779b9)))));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = mix(seed ^ 32'h2545f491) | 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class macroblock_record;
    int number;
    header_t header;
    local_best_t best [PARTITIONS];
    bit has_weights;
    logic [63:0] weights [REFERENCES];
    longint header_cycle;
  endclass

  // Reference fields and current fields of every channel
  class picture;
    int unsigned seed;
    int field_height;
    int reference_kind [CHANNELS][REFERENCES];
    int reference_value [CHANNELS][REFERENCES];
    int texture_low [CHANNELS][REFERENCES];
    int texture_span [CHANNELS][REFERENCES];
    int current_kind [CHANNELS];
    int current_value [CHANNELS];
    int motion_reference [CHANNELS];
    int noise;

    function new(int unsigned seed);
      this.seed = seed;
      field_height = FIELD_HEIGHT_RESET;
      noise = 2;
      for (int c = 0; c < CHANNELS; c++)
        set_channel(c, TEXTURE, 0);
    endfunction

    function void set_channel(int channel, int kind, int value);
      current_kind[channel] = kind;
      current_value[channel] = value;
      motion_reference[channel] = -1;
      for (int k = 0; k < REFERENCES; k++) begin
        reference_kind[channel][k] = kind;
        reference_value[channel][k] = value;
        texture_low[channel][k] = 0;
        texture_span[channel][k] = 256;
      end
    endfunction

    // Sender's padding repeats the nearest pixel of the field
    function byte unsigned reference_pixel(int channel, int k, int line, int column);
      line = clamp(line, 0, field_height - 1);
      column = clamp(column, 0, FIELD_WIDTH - 1);
      case (reference_kind[channel][k])
        FLAT: return 8'(reference_value[channel][k]);
        DOT: return (line == 0 && column == 0) ? 8'd1 : 8'd0;
        REPEATED: return 8'(hash(seed, channel, 0, line % 4, column % 8));
        default: return 8'(texture_low[channel][k]
                           + int'(hash(seed, channel, k, line, column) % 32'(texture_span[channel][k])));
      endcase
    endfunction

    // Current block: a displaced copy of one reference with a little noise
    function byte unsigned current_pixel(int channel, int field, int column, int row, int line, int pixel);
      int unsigned motion;
      int value;
      line = clamp(line, 0, field_height - 1);
      pixel = clamp(pixel, 0, FIELD_WIDTH - 1);
      motion = hash(seed ^ 32'h5bd1e995, channel, field, column, row);
      case (current_kind[channel])
        FLAT: return 8'(current_value[channel]);
        REPEATED: return reference_pixel(channel, 0, line + int'(motion % 16), pixel + int'((motion >> 4) % 64));
        default: begin
          value = int'(reference_pixel(channel, motion_reference[channel] >= 0 ? motion_reference[channel] : int'(motion % 4),
                                       line + int'((motion >> 2) % 16) - 8,
                                       pixel + int'((motion >> 6) % 64) - 32));
          if (noise > 0)
            value += int'(hash(seed, channel, field, line, pixel) % 32'(2 * noise + 1)) - noise;
          return 8'(clamp(value, 0, 255));
        end
      endcase
    endfunction
  endclass

  // Stimulus and expected results in packet order
  class generator;
    reference_model model;
    picture scene;
    random_source random;
    recon_beat_t recon_queue [$];
    cur_beat_t cur_queue [$];
    macroblock_record expected [$];
    macroblock_record packets [$];
    int channel_packets [CHANNELS][$];
    int macroblocks;
    int order;
    bit shuffle_lines;
    int pmv_mode;
    bit field_sequence [CHANNELS];
    bit parity [CHANNELS];
    int field_number [CHANNELS];
    int lines;
    int pixels;
    int rows;

    function new(reference_model model, picture scene, int unsigned seed);
      this.model = model;
      this.scene = scene;
      random = new(seed);
      order = ORDER_RANDOM;
      shuffle_lines = 1;
      pmv_mode = PMV_NEAR;
      lines = WINDOW_LINES;
      pixels = 16;
      rows = 16;
      macroblocks = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        field_sequence[c] = 1'(random.range(0, 1));
        parity[c] = 1'(random.range(0, 1));
        field_number[c] = 0;
      end
    endfunction

    // Forget everything that was queued before a core reset
    function void restart();
      recon_queue.delete();
      cur_queue.delete();
      expected.delete();
      packets.delete();
      for (int c = 0; c < CHANNELS; c++)
        channel_packets[c].delete();
    endfunction

    function void new_field(int channel);
      field_sequence[channel] = !field_sequence[channel];
      parity[channel] = 1'(random.range(0, 1));
      field_number[channel]++;
    endfunction

    function void predicted_vector(output int mvx, output int mvy);
      case (pmv_mode)
        PMV_ZERO: begin
          mvx = 0;
          mvy = 0;
        end
        PMV_WIDE: begin
          mvx = random.range(-2048, 2047);
          mvy = random.range(-512, 511);
        end
        PMV_BETWEEN_HALVES: begin
          mvx = -2;
          mvy = random.range(-44, 40);
        end
        PMV_EXTREME: begin
          mvx = random.chance(50) ? -2048 : 2047;
          mvy = random.chance(50) ? -512 : 511;
          if (random.chance(25))
            mvx = random.range(-140, 136);
        end
        default: begin
          mvx = random.range(-150, 146);
          mvy = random.range(-44, 40);
        end
      endcase
    endfunction

    // One delivery of each in-field pixel: half 0 carries the sum bit
    function bit summed(int half, int block, int row, int line);
      int field_line;
      field_line = 16 * row - 8 + line;
      if (half != 0 || block < 0 || block >= COLUMNS)
        return 0;
      if (field_line < 0 || field_line >= scene.field_height)
        return 0;
      return line < 16 || row == (scene.field_height - 1) / 16;
    endfunction

    function void add_macroblock(int channel, int column, int row, bit row_start, bit field_end);
      macroblock_record record;
      header_t header;
      recon_beat_t updates [PARTITIONS][$];
      int remaining;
      record = new;
      record.number = macroblocks;
      header = '0;
      header.channel = 2'(channel);
      header.column = 7'(column);
      header.row = 6'(row);
      header.parity = parity[channel];
      header.field_end = field_end;
      header.field_sequence = field_sequence[channel];
      for (int k = 0; k < REFERENCES; k++) begin
        int mvx;
        int mvy;
        predicted_vector(mvx, mvy);
        header.pmvx[k] = 12'(mvx);
        header.pmvy[k] = 10'(mvy);
      end
      record.header = header;

      // Build each partition's window update
      for (int p = 0; p < PARTITIONS; p++) begin
        int k;
        int half;
        int blocks;
        int first_block;
        int order_of [$];
        k = p / 2;
        half = p % 2;
        blocks = row_start ? 3 : 1;
        first_block = row_start ? (half ? column : column - 2) : (half ? column + 2 : column);
        for (int i = 0; i < blocks * lines; i++)
          order_of.push_back(i);
        if (shuffle_lines)
          for (int i = blocks * lines - 1; i > 0; i--) begin
            int j;
            int swap;
            j = random.range(0, i);
            swap = order_of[i];
            order_of[i] = order_of[j];
            order_of[j] = swap;
          end
        for (int i = 0; i < blocks * lines; i++) begin
          recon_beat_t beat;
          int block;
          int line;
          block = first_block + order_of[i] / lines;
          line = order_of[i] % lines;
          beat.junk = 1'b0;
          beat.row_start = row_start;
          beat.macroblock = 32'(macroblocks);
          beat.field_number = 16'(field_number[channel]);
          beat.field_line = 16'(16 * row - 8 + line);
          beat.block = 16'(block);
          beat.tag = encode_tag(channel, k, half, line, ((block % 4) + 4) % 4, i == blocks * lines - 1,
                                summed(half, block, row, line), field_sequence[channel], row_start && i == 0);
          for (int j = 0; j < pixels; j++)
            beat.data[8 * j +: 8] = scene.reference_pixel(channel, k, 16 * row - 8 + line, 16 * block + j);
          model.write_beat(beat.tag, beat.data);
          updates[p].push_back(beat);
        end
      end

      // Interleave the updates of this macroblock
      remaining = 0;
      for (int p = 0; p < PARTITIONS; p++)
        remaining += updates[p].size();
      while (remaining > 0) begin
        if (order == ORDER_ROUND_ROBIN) begin
          for (int p = 0; p < PARTITIONS; p++)
            if (updates[p].size() > 0) begin
              recon_queue.push_back(updates[p].pop_front());
              remaining--;
            end
        end else begin
          int p;
          p = order == ORDER_SEQUENTIAL ? 0 : random.range(0, PARTITIONS - 1);
          while (updates[p].size() == 0)
            p = (p + 1) % PARTITIONS;
          recon_queue.push_back(updates[p].pop_front());
          remaining--;
        end
      end

      // Packet: header and sixteen rows
      begin
        cur_beat_t beat;
        beat.junk = 1'b0;
        beat.macroblock = 32'(macroblocks);
        beat.header = 1'b1;
        beat.data = encode_header(header);
        cur_queue.push_back(beat);
        for (int r = 0; r < rows; r++) begin
          beat.header = 1'b0;
          for (int j = 0; j < pixels; j++)
            beat.data[8 * j +: 8] = scene.current_pixel(channel, field_number[channel], column, row,
                                                        16 * row + r, 16 * column + j);
          model.write_row(header, r, beat.data);
          cur_queue.push_back(beat);
        end
      end

      // Expected local bests and weights
      for (int p = 0; p < PARTITIONS; p++)
        record.best[p] = model.search(p, header);
      record.has_weights = field_end;
      if (field_end) begin
        model.end_field(channel, field_sequence[channel], record.weights);
        new_field(channel);
      end
      expected.push_back(record);
      packets.push_back(record);
      channel_packets[channel].push_back(macroblocks);
      macroblocks++;
    endfunction

    // Macroblocks of whole rows, channels interleaved
    function void add_rows(logic [3:0] channels, int first_row, int row_count, int first_column,
                           int column_count, bit field_end);
      for (int y = 0; y < row_count; y++)
        for (int x = 0; x < column_count; x++)
          for (int c = 0; c < CHANNELS; c++)
            if (channels[c])
              add_macroblock(c, first_column + x, first_row + y, x == 0,
                             field_end && y == row_count - 1 && x == column_count - 1);
    endfunction
  endclass

endpackage

module boomslang_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import boomslang_model::*;
  import boomslang_bench::*;

  // Ports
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

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real core_high;
  real core_low;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_ACCESS = 4;
  localparam int RESPONSE_LIMIT = 16;

  reference_model model;
  picture scene;
  generator gen;

  // Clocks, and a tick a quarter period after each rising edge where the bench drives and samples
  event core_tick;
  event ring_tick;
  longint core_cycle;
  longint ring_cycle;

  task automatic start_clocks();
    core_cycle = 0;
    ring_cycle = 0;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      begin
        #(core_period);
        forever begin
          core_clk = 1'b1;
          #(core_high);
          core_clk = 1'b0;
          #(core_low);
        end
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      forever begin
        @(posedge core_clk);
        #(core_period / 4.0);
        core_cycle++;
        ->core_tick;
      end
      forever begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_cycle++;
        ->ring_tick;
      end
    join_none
  endtask

  // Verdict
  int failures;

  function automatic void fail(string reason);
    $display("[%0d] mismatch: %s", core_cycle, reason);
    $display("BENCH FAIL %s", reason);
    failures++;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", core_cycle, text);
  endfunction

  // Reset pins and their history
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  bit core_reset_acted;
  bit ring_reset_acted;

  function automatic bit core_in_reset_window();
    return !core_rst_n || core_cycle - core_rise_cycle <= 10;
  endfunction

  // Gaps and back-pressure
  int recon_gap_percent;
  int recon_gap_longest;
  int cur_gap_percent;
  int cur_gap_longest;
  int cur_header_gap;
  int result_stall_percent;
  int result_stall_longest;

  // Recon stream sender and its contract
  recon_beat_t recon_beat;
  bit recon_ready_seen;
  int recon_gap;
  bit recon_flush;
  recon_beat_t recon_tail [$];
  int recon_beats_left [PARTITIONS][CHANNELS];
  int recon_updates [PARTITIONS][CHANNELS];
  int recon_last_macroblock;
  bit summed_pixels [longint];
  int summed_beats [longint];
  int recon_junk_accepted;
  longint recon_accepted_beats;

  function automatic longint sum_key(int channel, int field, int k);
    return (longint'(channel) * 65536 + longint'(field)) * 4 + longint'(k);
  endfunction

  function automatic void recon_contract_reset();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CHANNELS; c++) begin
        recon_beats_left[p][c] = 0;
        recon_updates[p][c] = 0;
      end
    recon_last_macroblock = 0;
    summed_pixels.delete();
    summed_beats.delete();
  endfunction

  // Check the sender contract on every accepted beat
  function automatic void recon_accepted(recon_beat_t beat);
    int channel;
    int k;
    int partition;
    int update;
    longint key;
    recon_accepted_beats++;
    if (beat.junk) begin
      recon_junk_accepted++;
      return;
    end
    channel = int'(beat.tag[1:0]);
    k = int'(beat.tag[3:2]);
    partition = 2 * k + int'(beat.tag[4]);
    if (int'(beat.macroblock) < recon_last_macroblock)
      fail($sformatf("sender contract: beat of macroblock %0d after one of macroblock %0d",
                     beat.macroblock, recon_last_macroblock));
    recon_last_macroblock = int'(beat.macroblock);
    if (recon_beats_left[partition][channel] == 0) begin
      update = recon_updates[partition][channel];
      if (update >= gen.channel_packets[channel].size()
          || gen.channel_packets[channel][update] != int'(beat.macroblock))
        fail($sformatf("sender contract: update %0d of partition %0d channel %0d serves macroblock %0d",
                       update, partition, channel, beat.macroblock));
      recon_updates[partition][channel]++;
      recon_beats_left[partition][channel] = beat.row_start ? ROW_START_BEATS : BLOCK_BEATS;
      if (beat.tag[15] != beat.row_start)
        fail("sender contract: start flag missing on the first beat of a row-start update");
    end else if (beat.tag[15]) begin
      fail("sender contract: start flag inside an update");
    end
    recon_beats_left[partition][channel]--;
    if (beat.tag[12] != (recon_beats_left[partition][channel] == 0))
      fail("sender contract: last flag not on the last beat of an update");
    if (beat.tag[13]) begin
      if ($signed(beat.field_line) < 0 || $signed(beat.field_line) >= scene.field_height
          || $signed(beat.block) < 0 || $signed(beat.block) >= COLUMNS)
        fail("sender contract: sum bit on padding");
      key = ((sum_key(channel, int'(beat.field_number), k) * 2048
              + longint'($signed(beat.field_line))) * 256) + longint'($signed(beat.block));
      if (summed_pixels.exists(key))
        fail("sender contract: pixels summed twice");
      summed_pixels[key] = 1'b1;
      key = sum_key(channel, int'(beat.field_number), k);
      if (!summed_beats.exists(key))
        summed_beats[key] = 0;
      summed_beats[key]++;
    end
  endfunction

  // Keep the unsent rest of every update that was under way at a reset
  function automatic void recon_save_tail();
    recon_beat_t pending [$];
    recon_tail.delete();
    if (recon_valid)
      pending.push_back(recon_beat);
    foreach (gen.recon_queue[i])
      pending.push_back(gen.recon_queue[i]);
    foreach (pending[i]) begin
      int partition;
      int channel;
      partition = 2 * int'(pending[i].tag[3:2]) + int'(pending[i].tag[4]);
      channel = int'(pending[i].tag[1:0]);
      if (!pending[i].junk && recon_beats_left[partition][channel] > 0) begin
        recon_tail.push_back(pending[i]);
        recon_tail[recon_tail.size() - 1].junk = 1'b1;
        recon_beats_left[partition][channel]--;
      end
    end
  endfunction

  initial begin
    recon_valid = 1'b0;
    recon_tag = '0;
    recon_data = '0;
    recon_beat = '0;
    recon_ready_seen = 1'b0;
    recon_gap = 0;
    recon_flush = 1'b0;
    recon_junk_accepted = 0;
    recon_accepted_beats = 0;
    recon_contract_reset();
    forever begin
      @(core_tick);
      if (recon_valid && recon_ready_seen) begin
        recon_accepted(recon_beat);
        recon_valid = 1'b0;
        if (recon_gap_percent > 0 && gen.random.chance(recon_gap_percent))
          recon_gap = gen.random.range(1, recon_gap_longest);
      end
      if (recon_flush) begin
        recon_save_tail();
        gen.recon_queue.delete();
        recon_valid = 1'b0;
        recon_gap = 0;
        recon_contract_reset();
        recon_flush = 1'b0;
      end
      if (!recon_valid) begin
        if (recon_gap > 0) begin
          recon_gap--;
        end else if (gen.recon_queue.size() > 0) begin
          recon_beat = gen.recon_queue.pop_front();
          recon_valid = 1'b1;
        end
      end
      recon_tag = recon_valid ? recon_beat.tag : 16'h0;
      recon_data = recon_valid ? recon_beat.data : 128'h0;
      recon_ready_seen = recon_ready;
    end
  end

  // Current-block stream sender
  cur_beat_t cur_beat;
  bit cur_ready_seen;
  int cur_gap;
  bit cur_flush;
  cur_beat_t cur_tail [$];
  int cur_rows_left;
  int cur_waiting;
  int cur_junk_accepted;
  longint first_header_cycle;
  int headers_accepted;
  int cur_header_wait;
  longint packet_done_cycle [int];

  function automatic void cur_accepted(cur_beat_t beat);
    macroblock_record record;
    if (beat.junk) begin
      cur_junk_accepted++;
      return;
    end
    if (beat.header) begin
      if (cur_rows_left != 0)
        fail("sender: header inside a packet");
      if (gen.packets.size() == 0 || gen.packets[0].number != int'(beat.macroblock))
        fail("sender: header out of order");
      record = gen.packets.pop_front();
      record.header_cycle = core_cycle;
      if (headers_accepted == 0)
        first_header_cycle = core_cycle;
      headers_accepted++;
      cur_rows_left = 16;
    end else begin
      if (cur_rows_left == 0)
        fail("sender: row beat outside a packet");
      cur_rows_left--;
      if (cur_rows_left == 0)
        packet_done_cycle[int'(beat.macroblock)] = core_cycle;
    end
  endfunction

  function automatic void cur_save_tail();
    cur_beat_t pending [$];
    cur_tail.delete();
    if (cur_valid)
      pending.push_back(cur_beat);
    foreach (gen.cur_queue[i])
      pending.push_back(gen.cur_queue[i]);
    foreach (pending[i])
      if (i < cur_rows_left && !pending[i].header && !pending[i].junk) begin
        cur_tail.push_back(pending[i]);
        cur_tail[cur_tail.size() - 1].junk = 1'b1;
      end
  endfunction

  initial begin
    cur_valid = 1'b0;
    cur_header = 1'b0;
    cur_data = '0;
    cur_beat = '0;
    cur_ready_seen = 1'b0;
    cur_gap = 0;
    cur_flush = 1'b0;
    cur_rows_left = 0;
    cur_waiting = 0;
    cur_junk_accepted = 0;
    first_header_cycle = 0;
    headers_accepted = 0;
    cur_header_wait = 0;
    forever begin
      @(core_tick);
      if (cur_valid && cur_ready_seen) begin
        cur_accepted(cur_beat);
        cur_valid = 1'b0;
        if (cur_gap_percent > 0 && gen.random.chance(cur_gap_percent))
          cur_gap = gen.random.range(1, cur_gap_longest);
      end
      if (cur_flush) begin
        cur_save_tail();
        gen.cur_queue.delete();
        cur_valid = 1'b0;
        cur_gap = 0;
        cur_rows_left = 0;
        cur_flush = 1'b0;
      end
      if (!cur_valid) begin
        if (cur_gap > 0) begin
          cur_gap--;
        end else if (gen.cur_queue.size() > 0 && gen.cur_queue[0].header && cur_header_wait < cur_header_gap) begin
          cur_header_wait++;
        end else if (gen.cur_queue.size() > 0) begin
          cur_beat = gen.cur_queue.pop_front();
          cur_valid = 1'b1;
          cur_header_wait = 0;
        end
      end
      cur_waiting = !cur_valid && gen.cur_queue.size() > 0 ? cur_waiting + 1 : 0;
      if (cur_waiting > cur_gap_longest + cur_header_gap + 1)
        fail("sender contract: packet held back");
      cur_header = cur_valid ? cur_beat.header : 1'b0;
      cur_data = cur_valid ? cur_beat.data : 128'h0;
      cur_ready_seen = cur_ready;
    end
  end

  // Cost factor per channel, with one write that may land in mid-traffic
  int lambda_now [CHANNELS];
  int lambda_next [CHANNELS];
  bit lambda_pending [CHANNELS];
  longint lambda_settled [CHANNELS];

  function automatic void lambda_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      lambda_now[c] = LAMBDA_RESET;
      lambda_next[c] = LAMBDA_RESET;
      lambda_pending[c] = 1'b0;
      lambda_settled[c] = 64'h7fffffffffffffff;
    end
  endfunction

  // Result checker
  int result_position;
  bit result_old_allowed;
  bit result_new_allowed;
  longint results_checked;
  longint macroblocks_checked;
  longint last_result_cycle;
  longint first_result_cycle;
  longint weight_word_cycle;
  bit result_flush;

  function automatic void check_result(logic [63:0] word);
    macroblock_record record;
    int channel;
    int k;
    logic [63:0] old_word;
    logic [63:0] new_word;
    if (gen.expected.size() == 0)
      fail($sformatf("unexpected result word %h (%s)", word, describe_word(word)));
    record = gen.expected[0];
    channel = int'(record.header.channel);
    if (result_position < REFERENCES) begin
      k = result_position;
      if (k == 0) begin
        result_new_allowed = lambda_pending[channel];
        result_old_allowed = !(lambda_pending[channel] && record.header_cycle > lambda_settled[channel]);
      end
      old_word = motion_word(record.header, k, record.best[2 * k], record.best[2 * k + 1], lambda_now[channel]);
      new_word = motion_word(record.header, k, record.best[2 * k], record.best[2 * k + 1], lambda_next[channel]);
      result_old_allowed &= word == old_word;
      result_new_allowed &= word == new_word;
      if (!result_old_allowed && !result_new_allowed)
        fail($sformatf("macroblock %0d word %0d: got %h (%s), expected %h (%s)%s", record.number, k, word,
                       describe_word(word), old_word, describe_word(old_word),
                       lambda_pending[channel] ? $sformatf(" or with the new lambda %h", new_word) : ""));
      if (k == REFERENCES - 1 && !result_old_allowed) begin
        lambda_now[channel] = lambda_next[channel];
        lambda_pending[channel] = 1'b0;
      end
    end else begin
      k = result_position - REFERENCES;
      if (k == REFERENCES - 1)
        weight_word_cycle = core_cycle;
      if (word != record.weights[k])
        fail($sformatf("macroblock %0d weight %0d: got %h (%s), expected %h (%s)", record.number, k, word,
                       describe_word(word), record.weights[k], describe_word(record.weights[k])));
      note(describe_word(word));
    end
    results_checked++;
    if (first_result_cycle == 0)
      first_result_cycle = core_cycle;
    last_result_cycle = core_cycle;
    result_position++;
    if (result_position == (record.has_weights ? 2 * REFERENCES : REFERENCES)) begin
      void'(gen.expected.pop_front());
      result_position = 0;
      macroblocks_checked++;
    end
  endfunction

  // Result monitor: transfers, hold rule and back-pressure
  bit result_valid_seen;
  logic [63:0] result_data_seen;
  int result_stall;

  initial begin
    result_ready = 1'b0;
    result_valid_seen = 1'b0;
    result_data_seen = '0;
    result_stall = 0;
    result_position = 0;
    results_checked = 0;
    macroblocks_checked = 0;
    last_result_cycle = 0;
    first_result_cycle = 0;
    result_flush = 1'b0;
    forever begin
      @(core_tick);
      if (core_reset_acted) begin
        if (result_valid_seen && result_ready)
          check_result(result_data_seen);
        else if (result_valid_seen && !core_in_reset_window()
                 && (result_valid !== 1'b1 || result_data !== result_data_seen))
          fail("result word changed while result_ready was 0");
      end
      if (result_flush) begin
        gen.expected.delete();
        result_position = 0;
        result_flush = 1'b0;
      end
      result_valid_seen = result_valid === 1'b1;
      result_data_seen = result_data;
      if (result_stall > 0) begin
        result_stall--;
        result_ready = 1'b0;
      end else begin
        result_ready = 1'b1;
        if (result_stall_percent > 0 && gen.random.chance(result_stall_percent))
          result_stall = gen.random.range(1, result_stall_longest);
      end
    end
  end

  // Core reset rule: streams closed from the fourth edge until the logic leaves reset
  bit recon_open_seen;
  bit cur_open_seen;

  initial begin
    recon_open_seen = 1'b0;
    cur_open_seen = 1'b0;
    forever begin
      @(core_tick);
      if (!core_rst_n && core_cycle - core_fall_cycle >= 4)
        core_reset_acted = 1'b1;
      if (core_reset_acted && ((!core_rst_n && core_cycle - core_fall_cycle >= 4)
                               || (core_rst_n && core_cycle - core_rise_cycle <= 1))) begin
        if (recon_ready !== 1'b0 || cur_ready !== 1'b0 || result_valid !== 1'b0)
          fail($sformatf("ready or valid open during core reset (recon_ready %b cur_ready %b result_valid %b)",
                         recon_ready, cur_ready, result_valid));
        recon_open_seen = 1'b0;
        cur_open_seen = 1'b0;
      end
      if (core_reset_acted && core_rst_n && core_cycle - core_rise_cycle <= 9) begin
        recon_open_seen |= recon_ready === 1'b1;
        cur_open_seen |= cur_ready === 1'b1;
        if (core_cycle - core_rise_cycle == 9 && !(recon_open_seen && cur_open_seen))
          fail("recon_ready or cur_ready still closed 9 edges after the core reset rose");
      end
    end
  end

  // Ring master and monitor
  typedef struct packed {
    logic valid;
    logic [15:0] word;
    logic [63:0] earliest;
  } ring_slot_t;

  typedef struct packed {
    logic [15:0] word;
    logic [63:0] input_cycle;
    logic delayed;
    logic command;
    logic lone;
  } forward_t;

  ring_slot_t ring_plan [$];
  forward_t forward_queue [$];
  bit ring_in_command;
  bit ring_forward_frame;
  bit ring_delay_burst;
  bit ring_out_second;
  bit ring_out_forward;
  bit node_busy;
  bit response_started;
  bit response_done;
  bit response_lost;
  bit response_bound_waived;
  bit ring_input_previous;
  bit access_outstanding;
  bit access_write;
  logic [7:0] access_address;
  longint command_core_cycle;
  longint commands_parsed;
  logic [15:0] pending_command;
  logic [15:0] pending_data;
  logic [15:0] frame_command;
  longint frame_cycle;
  longint pending_arrival;
  logic [15:0] response_command;
  logic [15:0] response_data;
  longint response_latency;
  longint ring_words_out;

  function automatic void ring_monitor_reset();
    forward_queue.delete();
    ring_in_command = 1'b0;
    ring_forward_frame = 1'b0;
    ring_delay_burst = 1'b0;
    ring_out_second = 1'b0;
    ring_out_forward = 1'b0;
    ring_input_previous = 1'b0;
    if (access_outstanding && !response_done)
      response_lost = 1'b1;
    node_busy = 1'b0;
    response_started = 1'b0;
  endfunction

  function automatic bit ring_judging();
    return ring_reset_acted && ring_rst_n && ring_cycle - ring_rise_cycle >= 2;
  endfunction

  // Check the word that left at this edge
  function automatic void ring_check_output();
    forward_t head;
    if (ring_out_valid === 1'b1) begin
      ring_words_out++;
      if (ring_out_second) begin
        ring_out_second = 1'b0;
        if (ring_out_forward) begin
          head = forward_queue.pop_front();
          if (ring_out_data !== head.word || ring_cycle - longint'(head.input_cycle) != (head.delayed ? 2 : 1))
            fail($sformatf("ring forwarded data word %h after %0d cycles, expected %h after %0d",
                           ring_out_data, ring_cycle - longint'(head.input_cycle), head.word, head.delayed ? 2 : 1));
        end else begin
          response_data = ring_out_data;
          response_done = 1'b1;
          node_busy = 1'b0;
        end
      end else if (forward_queue.size() > 0 && forward_queue[0].command
                   && ring_cycle - longint'(forward_queue[0].input_cycle) == (forward_queue[0].delayed ? 2 : 1)) begin
        head = forward_queue.pop_front();
        if (ring_out_data !== head.word)
          fail($sformatf("ring forwarded command %h, expected %h", ring_out_data, head.word));
        ring_out_second = !head.lone;
        ring_out_forward = 1'b1;
      end else if (node_busy && !response_started) begin
        response_started = 1'b1;
        response_command = ring_out_data;
        response_latency = ring_cycle - pending_arrival;
        if (response_latency > RESPONSE_LIMIT && !response_bound_waived)
          fail($sformatf("ring response left %0d cycles after its command arrived", response_latency));
        ring_out_second = 1'b1;
        ring_out_forward = 1'b0;
        ring_delay_burst = 1'b1;
      end else begin
        fail($sformatf("unexpected word %h on ring_out", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (ring_out_second) begin
      fail("ring frame split on ring_out");
    end
    if (forward_queue.size() > 0 && ring_cycle - longint'(forward_queue[0].input_cycle) >= (forward_queue[0].delayed ? 2 : 1))
      fail($sformatf("forwarded ring word %h missing", forward_queue[0].word));
  endfunction

  // Decide what the node does with the word driven in this cycle
  function automatic void ring_parse_input(bit valid, logic [15:0] word);
    forward_t entry;
    if (!valid) begin

      // Cut-off forwarded command leaves alone
      if (ring_in_command && ring_forward_frame) begin
        if (forward_queue.size() > 0 && forward_queue[forward_queue.size() - 1].command
            && longint'(forward_queue[forward_queue.size() - 1].input_cycle) == ring_cycle - 1)
          forward_queue[forward_queue.size() - 1].lone = 1'b1;
        else if (ring_out_second && ring_out_forward)
          ring_out_second = 1'b0;
      end
      ring_in_command = 1'b0;
      ring_delay_burst = 1'b0;
      ring_input_previous = 1'b0;
      return;
    end
    entry.input_cycle = 64'(ring_cycle);
    entry.delayed = ring_delay_burst;
    entry.lone = 1'b0;
    if (!ring_in_command) begin

      // Back-to-back frames while a response is pending lift its 16-cycle bound.
      if (ring_input_previous && node_busy && !response_started)
        response_bound_waived = 1'b1;
      ring_in_command = 1'b1;
      frame_command = word;
      frame_cycle = ring_cycle;
      command_core_cycle = core_cycle;
      commands_parsed++;
      entry.command = 1'b1;
      ring_forward_frame = 1'b1;
      if (word[RING_RESPONSE])
        entry.word = word;
      else if (word[12:8] != 5'd0)
        entry.word = {word[15:13], word[12:8] - 5'd1, word[7:0]};
      else if (node_busy)
        entry.word = {word[15], 2'b11, 5'd0, word[7:0]};
      else
        ring_forward_frame = 1'b0;
      if (ring_forward_frame)
        forward_queue.push_back(entry);
    end else begin
      ring_in_command = 1'b0;
      entry.command = 1'b0;
      entry.word = word;
      if (ring_forward_frame) begin
        forward_queue.push_back(entry);
      end else begin
        node_busy = 1'b1;
        response_started = 1'b0;
        response_done = 1'b0;
        response_bound_waived = 1'b0;
        pending_command = frame_command;
        pending_data = word;
        pending_arrival = frame_cycle + 1;
      end
    end
    ring_input_previous = 1'b1;
  endfunction

  bit ring_out_unknown_allowed;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    node_busy = 1'b0;
    response_done = 1'b0;
    response_lost = 1'b0;
    access_outstanding = 1'b0;
    command_core_cycle = 0;
    commands_parsed = 0;
    ring_words_out = 0;
    ring_monitor_reset();
    forever begin
      ring_slot_t slot;
      @(ring_tick);
      if (!ring_rst_n && ring_cycle - ring_fall_cycle >= 4)
        ring_reset_acted = 1'b1;
      if (ring_reset_acted && ((!ring_rst_n && ring_cycle - ring_fall_cycle >= 4)
                               || (ring_rst_n && ring_cycle - ring_rise_cycle <= 1))) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid set during ring reset");
        ring_monitor_reset();
      end else if (ring_judging()) begin
        ring_check_output();
      end
      slot = '0;
      if (ring_plan.size() > 0 && ring_cycle >= longint'(ring_plan[0].earliest))
        slot = ring_plan.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.valid ? slot.word : 16'h0;
      if (ring_judging())
        ring_parse_input(slot.valid, slot.word);
    end
  end

  // Start one access through the ring node, its command word not before the given ring cycle
  task automatic ring_start(bit write, logic [7:0] address, logic [15:0] data, longint earliest);
    while (node_busy || access_outstanding || ring_plan.size() > 0 || !ring_judging())
      @(ring_tick);
    response_done = 1'b0;
    response_lost = 1'b0;
    access_outstanding = 1'b1;
    access_write = write;
    access_address = address;
    ring_plan.push_back({1'b1, write, 2'b00, 5'd0, address, 64'(earliest)});
    ring_plan.push_back({1'b1, data, 64'(earliest + 1)});
    ring_plan.push_back({1'b0, 16'h0, 64'(0)});
  endtask

  // Wait for its response; lost when a ring reset cut it off
  task automatic ring_finish(output bit error, output logic [15:0] value, output bit lost);
    int waited;
    waited = 0;
    while (!response_done && !response_lost) begin
      @(ring_tick);
      waited++;
      if (waited > 4 * RESPONSE_LIMIT)
        fail($sformatf("no ring response to address %h", access_address));
    end
    access_outstanding = 1'b0;
    lost = response_lost && !response_done;
    error = response_command[RING_ERROR];
    value = response_data;
    if (!lost && (response_command[RING_RESPONSE] != 1'b1 || response_command[12:8] != 5'd0
                  || response_command[RING_WRITE] != access_write || response_command[7:0] != access_address))
      fail($sformatf("ring response command %h to request %h", response_command,
                     {access_write, 2'b00, 5'd0, access_address}));
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output bit error,
                             output logic [15:0] value, output bit lost);
    ring_start(write, address, data, 0);
    ring_finish(error, value, lost);
  endtask

  // Access with the outcome that the model predicts
  task automatic ring_expect(bit write, logic [7:0] address, logic [15:0] data);
    bit error;
    bit expected_error;
    bit lost;
    logic [15:0] value;
    logic [15:0] expected_value;
    if (write) begin
      model.write_register(address, data, expected_error);
      expected_value = data;
    end else begin
      model.read_register(address, expected_value, expected_error);
      if (expected_error)
        expected_value = 16'h0;
    end
    ring_access(write, address, data, error, value, lost);
    if (lost || error != expected_error || value !== expected_value)
      fail($sformatf("ring %s %h: error %0d data %h, expected error %0d data %h",
                     write ? "write" : "read", address, error, value, expected_error, expected_value));
  endtask

  task automatic set_lambda(int channel, int value);
    ring_expect(1'b1, LAMBDA_ADDRESS + 8'(channel), 16'(value));
    lambda_now[channel] = value & 255;
    lambda_next[channel] = value & 255;
  endtask

  task automatic set_field_height(int value);
    ring_expect(1'b1, FIELD_HEIGHT_ADDRESS, 16'(value));
    scene.field_height = value & 1023;
  endtask

  // Resets
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    recon_flush = 1'b1;
    cur_flush = 1'b1;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
  endtask

  // Both resets from the start, each at its minimum length
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_cycle = 0;
    ring_fall_cycle = 0;
    core_rise_cycle = 0;
    ring_rise_cycle = 0;
    fork
      begin
        while ($realtime < RING_RESET_CYCLES * RING_PERIOD)
          @(ring_tick);
        ring_rst_n = 1'b1;
        ring_rise_cycle = ring_cycle;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(core_tick);
        core_rst_n = 1'b1;
        core_rise_cycle = core_cycle;
      end
    join
    note("power-on reset released");
  endtask

  // Wait until every queued word has been sent and every result checked
  task automatic wait_idle(string phase);
    longint start;
    longint limit;
    start = core_cycle;
    limit = 40000 + 2500 * longint'(gen.expected.size());
    while (gen.expected.size() > 0 || gen.recon_queue.size() > 0 || gen.cur_queue.size() > 0
           || recon_valid || cur_valid) begin
      @(core_tick);
      if (core_cycle - start > limit)
        fail($sformatf("%s: no progress, %0d macroblocks, %0d recon beats, %0d current beats outstanding",
                       phase, gen.expected.size(), gen.recon_queue.size(), gen.cur_queue.size()));
    end
    note($sformatf("%s: done, %0d macroblocks checked", phase, macroblocks_checked));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic traffic_settings(int recon_gaps, int cur_gaps, int stalls);
    recon_gap_percent = recon_gaps;
    recon_gap_longest = 6;
    cur_gap_percent = cur_gaps;
    cur_gap_longest = 12;
    cur_header_gap = 0;
    result_stall_percent = stalls;
    result_stall_longest = 40;
  endtask

  // Read every register against the model
  task automatic check_registers();
    logic [7:0] addresses [$];
    addresses = {IDENT_ADDRESS, FIELD_HEIGHT_ADDRESS, STATUS_ADDRESS};
    for (int i = 0; i < CHANNELS; i++)
      addresses.push_back(LAMBDA_ADDRESS + 8'(i));
    for (int i = 0; i < CHANNELS * REFERENCES; i++)
      addresses.push_back(WEIGHT_ADDRESS + 8'(i));
    foreach (addresses[i])
      ring_expect(1'b0, addresses[i], 16'h0);
  endtask

  // Ring access for the register tests
  task automatic set_lambdas(int values [$]);
    foreach (values[c])
      set_lambda(c, values[c]);
  endtask

  task automatic ring_drain();
    while (ring_plan.size() > 0 || forward_queue.size() > 0 || node_busy || ring_out_second)
      @(ring_tick);
    wait_ring(2);
  endtask

  // A frame for a node further down the ring
  task automatic ring_pass(logic [15:0] command, logic [15:0] data, bit gap);
    ring_plan.push_back({1'b1, command, 64'(0)});
    ring_plan.push_back({1'b1, data, 64'(0)});
    if (gap)
      ring_plan.push_back({1'b0, 16'h0, 64'(0)});
  endtask

  // Wait until the ring monitor has seen the command word of the next frame
  task automatic wait_command(longint count);
    while (commands_parsed <= count)
      @(ring_tick);
  endtask

  // LAMBDA write that lands while macroblocks are in flight
  task automatic lambda_in_traffic(int channel, int value);
    lambda_next[channel] = value & 255;
    lambda_settled[channel] = 64'h7fffffffffffffff;
    lambda_pending[channel] = 1'b1;
    ring_expect(1'b1, LAMBDA_ADDRESS + 8'(channel), 16'(value));
    lambda_settled[channel] = core_cycle;
    note($sformatf("LAMBDA%0d written in mid-traffic", channel));
  endtask

  function automatic void lambda_settle_all();
    for (int c = 0; c < CHANNELS; c++)
      if (lambda_pending[c]) begin
        lambda_now[c] = lambda_next[c];
        lambda_pending[c] = 1'b0;
      end
  endfunction

  task automatic hold_results(int cycles);
    result_stall = cycles;
  endtask

  // Core reset in two halves, so that traffic can be queued while it is held
  task automatic core_reset_begin(bit send_tails);
    @(core_tick);
    core_reset_assert();
    note("core reset asserted");
    repeat (4) @(core_tick);
    result_flush = 1'b1;
    while (result_flush || recon_flush || cur_flush)
      @(core_tick);
    model.reset();
    gen.restart();
    lambda_reset();
    scene.field_height = FIELD_HEIGHT_RESET;
    if (send_tails) begin
      foreach (recon_tail[i])
        gen.recon_queue.push_back(recon_tail[i]);
      foreach (cur_tail[i])
        gen.cur_queue.push_back(cur_tail[i]);
      if (recon_tail.size() > 0)
        model.status[5] = 1'b1;
      if (cur_tail.size() > 0)
        model.status[4] = 1'b1;
      note($sformatf("rest of the interrupted traffic: %0d recon beats, %0d row beats",
                     recon_tail.size(), cur_tail.size()));
    end
  endtask

  task automatic core_reset_end(int length);
    while (core_cycle - core_fall_cycle < length)
      @(core_tick);
    core_reset_release();
    note("core reset released");
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
  endtask

  task automatic ring_reset_end();
    while (ring_cycle - ring_fall_cycle < RING_RESET_CYCLES)
      @(ring_tick);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
    ring_plan.delete();
  endtask

  // Sustained workload: four channels interleaved over whole rows
  task automatic test_workload();
    int rows;
    int columns;
    longint cycles;
    rows = 3;
    columns = 8;
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("columns=%d", columns));
    set_lambdas({4, 8, 12, 16});
    gen.order = ORDER_ROUND_ROBIN;
    gen.shuffle_lines = 1'b0;
    gen.pmv_mode = PMV_NEAR;
    gen.add_rows(4'hf, 0, rows, 0, columns, 1'b0);
    note($sformatf("workload: %0d macroblocks queued", gen.expected.size()));
    wait_idle("workload");
    cycles = last_result_cycle - first_header_cycle;
    $display("FIGURE cycles_per_mb %0.1f", real'(cycles) / real'(rows * columns * CHANNELS));
    $display("FIGURE candidates_per_cycle 8");
  endtask

  // Saturated streams, then gaps and back-pressure
  task automatic test_stress();
    note("stress: both streams saturated");
    gen.add_rows(4'hf, 0, 2, 0, 3, 1'b0);
    wait_idle("saturated streams");
    note("stress: gaps on both streams, back-pressure on results");
    set_lambdas({gen.random.range(0, 40), gen.random.range(0, 40), gen.random.range(0, 40), gen.random.range(0, 40)});
    traffic_settings(30, 30, 30);
    gen.pmv_mode = PMV_WIDE;
    gen.add_rows(4'hf, 4, 2, 0, 3, 1'b0);
    wait_core(3000);
    hold_results(7000);
    wait_idle("gaps and back-pressure");
    traffic_settings(0, 0, 0);
  endtask

  // Row starts with one channel and with several
  int sweep_points;
  int sweep_offset;

  task automatic test_rows();
    note("rows: one channel");
    gen.add_rows(4'b0010, 2, 3, 0, 3, 1'b0);
    wait_idle("one channel");
    note("rows: four channels");
    gen.add_rows(4'hf, 7, 2, 0, 2, 1'b0);
    wait_idle("four channels");
    note("rows: two channels, partitions one after another");
    gen.order = ORDER_SEQUENTIAL;
    gen.add_rows(4'b1001, 12, 2, 0, 2, 1'b0);
    wait_idle("two channels");
    gen.order = ORDER_RANDOM;
    sweep_points = 16;
    sweep_offset = 1068;
    void'($value$plusargs("sweep_points=%d", sweep_points));
    void'($value$plusargs("sweep_offset=%d", sweep_offset));
    for (int c = 0; c < CHANNELS; c++)
      steering_sweep(c, 20 + c, sweep_points, sweep_offset);
    note("rows: updates sent as early as allowed, packets held back");
    cur_header_gap = 1200;
    gen.add_rows(4'hf, 30, 1, 0, 3, 1'b0);
    wait_idle("early updates");
    cur_header_gap = 0;
  endtask

  // Each partition's last beat lands on its own cycle around the end of the search before it, so that the
  // steering count of every partition goes up and down in one cycle somewhere in the sweep.
  task automatic steering_sweep(int channel, int row, int points, int first_offset);
    recon_beat_t first_part [$][$];
    recon_beat_t last_beats [$];
    cur_beat_t packet [$][$];
    int numbers [$];
    int latest;
    longint anchor;
    note($sformatf("rows: steering sweep on channel %0d, last beats %0d to %0d cycles after the packet",
                   channel, first_offset, first_offset + 8 * ((points + 7) / 8) - 1));

    // Split each update at its last beats
    for (int m = 0; m <= points; m++) begin
      recon_beat_t beats [$];
      cur_beat_t rows [$];
      numbers.push_back(gen.macroblocks);
      for (int p = 0; p < PARTITIONS; p++)
        last_beats.push_back('0);
      gen.add_macroblock(channel, m, row, m == 0, 1'b0);
      while (gen.recon_queue.size() > 0) begin
        recon_beat_t beat;
        int slot;
        beat = gen.recon_queue.pop_front();
        slot = PARTITIONS * m + 2 * int'(beat.tag[3:2]) + int'(beat.tag[4]);
        if (m > 0 && beat.tag[12])
          last_beats[slot] = beat;
        else
          beats.push_back(beat);
      end
      while (gen.cur_queue.size() > 0)
        rows.push_back(gen.cur_queue.pop_front());
      first_part.push_back(beats);
      packet.push_back(rows);
    end
    latest = first_offset + 8 * ((points + 7) / 8) + 8;

    // Row start before its packet
    foreach (first_part[0][i])
      gen.recon_queue.push_back(first_part[0][i]);
    while (gen.recon_queue.size() > 0 || recon_valid)
      @(core_tick);
    foreach (packet[0][i])
      gen.cur_queue.push_back(packet[0][i]);
    for (int m = 0; m < points; m++) begin
      anchor = core_cycle;
      while (!packet_done_cycle.exists(numbers[m])) begin
        @(core_tick);
        if (core_cycle - anchor > 20000)
          fail($sformatf("steering sweep on channel %0d: packet %0d not taken", channel, m));
      end
      anchor = packet_done_cycle[numbers[m]];

      // Next update without its last beats
      while (core_cycle < anchor + 16)
        @(core_tick);
      foreach (first_part[m + 1][i])
        gen.recon_queue.push_back(first_part[m + 1][i]);

      // Rotate the last beats over the partitions
      while (core_cycle < anchor + first_offset + 8 * (m / 8) - 1)
        @(core_tick);
      for (int i = 0; i < PARTITIONS; i++)
        gen.recon_queue.push_back(last_beats[PARTITIONS * (m + 1) + (i - m % PARTITIONS + PARTITIONS) % PARTITIONS]);

      // Next packet after the search
      while (core_cycle < anchor + latest)
        @(core_tick);
      foreach (packet[m + 1][i])
        gen.cur_queue.push_back(packet[m + 1][i]);
    end
    wait_idle($sformatf("steering sweep on channel %0d", channel));
  endtask

  // Tie rules: flat and repeated pictures with random predicted vectors
  task automatic test_texture();
    note("texture: flat pictures");
    for (int c = 0; c < CHANNELS; c++)
      scene.set_channel(c, FLAT, gen.random.range(0, 255));
    set_lambdas({0, 1, 4, 9});
    gen.pmv_mode = PMV_NEAR;
    gen.add_rows(4'hf, 10, 1, 0, 3, 1'b0);
    gen.pmv_mode = PMV_WIDE;
    gen.add_rows(4'hf, 11, 1, 0, 2, 1'b0);
    gen.pmv_mode = PMV_BETWEEN_HALVES;
    gen.add_rows(4'hf, 15, 1, 0, 1, 1'b0);
    gen.pmv_mode = PMV_ZERO;
    gen.add_rows(4'hf, 16, 1, 0, 1, 1'b0);
    wait_idle("flat pictures");
    note("texture: repeated pattern");
    for (int c = 0; c < CHANNELS; c++)
      scene.set_channel(c, REPEATED, 0);
    gen.pmv_mode = PMV_NEAR;
    gen.add_rows(4'hf, 12, 1, 0, 2, 1'b0);
    gen.pmv_mode = PMV_BETWEEN_HALVES;
    gen.add_rows(4'hf, 13, 1, 0, 1, 1'b0);
    wait_idle("repeated pattern");
    note("texture: flat pictures at different levels");
    for (int c = 0; c < CHANNELS; c++) begin
      scene.set_channel(c, FLAT, gen.random.range(0, 255));
      scene.current_value[c] = gen.random.range(0, 255);
    end
    gen.pmv_mode = PMV_EXTREME;
    gen.add_rows(4'hf, 14, 1, 0, 2, 1'b0);
    wait_idle("flat pictures at different levels");
  endtask

  // Weights at the last row of a 540-line field, a zero reference sum and both banks
  task automatic test_weights();
    scene.set_channel(0, FLAT, 40);
    for (int k = 0; k < 3; k++)
      scene.reference_kind[0][k] = TEXTURE;
    scene.reference_value[0][3] = 0;
    scene.set_channel(1, FLAT, 50);
    scene.reference_value[1] = '{90, 100, 150, 250};
    scene.set_channel(2, TEXTURE, 0);
    for (int k = 0; k < REFERENCES; k++) begin
      scene.texture_low[2][k] = 100;
      scene.texture_span[2][k] = 156;
    end
    scene.set_channel(3, FLAT, 10);
    scene.reference_value[3] = '{255, 200, 1, 0};
    note("weights: row 33 of a 540-line field");
    gen.add_rows(4'hf, 33, 1, 0, 4, 1'b1);
    wait_idle("first field");
    check_registers();
    note("weights: next field of channels 0 and 2");
    gen.add_rows(4'b0101, 33, 1, 0, 2, 1'b1);
    wait_idle("second field");
    check_registers();
    ring_expect(1'b1, STATUS_ADDRESS, 16'h0005);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);
    ring_expect(1'b1, STATUS_ADDRESS, 16'hffff);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);

    // Keep to two fields per channel and round, because a third field's beats could reach the first bank
    // before that bank's calculation starts.
    note("weights: one-macroblock fields under held results, both banks of every channel twice");
    for (int c = 0; c < CHANNELS; c++)
      scene.set_channel(c, TEXTURE, 0);
    for (int round = 0; round < 2; round++) begin
      hold_results(1000000);
      for (int field = 0; field < 2; field++)
        for (int c = 0; c < CHANNELS; c++) begin
          int row;
          bit leading;
          row = 2 + 2 * round + field;

          // Four motion words ahead shift the queue's free room by half a field end.
          leading = round == 1 && field == 0 && c == 0;
          if (leading)
            gen.add_macroblock(c, 0, row, 1'b1, 1'b0);
          gen.add_macroblock(c, leading ? 1 : 0, row, !leading, 1'b1);
        end
      hold_until_blocked();
      wait_idle($sformatf("held fields, round %0d", round));
    end
    check_registers();

    note("weights: ring accesses around a field end");
    field_end_race(1);
  endtask

  // Hold results until headers wait
  task automatic hold_until_blocked();
    int quiet;
    int mark;
    longint start;
    start = core_cycle;
    quiet = 0;
    mark = headers_accepted;
    while (quiet < 3000 && core_cycle - start < 30000) begin
      @(core_tick);
      if (headers_accepted != mark) begin
        mark = headers_accepted;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (gen.cur_queue.size() > 0 || cur_valid)
      note($sformatf("results held for %0d cycles, until headers waited", core_cycle - start));
    else
      note($sformatf("results held for %0d cycles, every header taken", core_cycle - start));
    hold_results(0);
  endtask

  // Field end with a ring access at a given lead
  task automatic field_end_access(int channel, int column, int lead, bit write, logic [7:0] address,
                                  logic [15:0] data, output bit error, output logic [15:0] value,
                                  output longint latency);
    cur_beat_t rows [$];
    macroblock_record record;
    longint ring_target;
    longint header_target;
    real ring_time;
    bit lost;

    // Alternate two flat pictures whose weight and offset both differ
    if (column % 2 == 0) begin
      scene.set_channel(channel, FLAT, 20);
      scene.current_value[channel] = 255;
    end else begin
      scene.set_channel(channel, FLAT, 100);
    end
    gen.add_macroblock(channel, column, 0, column == 0, 1'b1);
    record = gen.expected[gen.expected.size() - 1];
    while (gen.cur_queue.size() > 0)
      rows.push_back(gen.cur_queue.pop_front());
    while (gen.recon_queue.size() > 0 || recon_valid)
      @(core_tick);

    // Place the header against the ring cycle
    ring_target = ring_cycle + 8 + (lead + 32) / 11;
    ring_time = RING_PHASE + real'(ring_target - 1) * RING_PERIOD + RING_PERIOD / 4.0;
    header_target = longint'((ring_time - core_period / 4.0) / core_period) - lead;
    ring_start(write, address, data, ring_target);
    while (core_cycle < header_target - 1)
      @(core_tick);
    foreach (rows[i])
      gen.cur_queue.push_back(rows[i]);
    while (ring_cycle <= ring_target)
      @(ring_tick);
    ring_finish(error, value, lost);
    if (lost)
      fail("ring access around a field end lost");
    wait_idle("field end");
    latency = weight_word_cycle - record.header_cycle;
  endtask

  // STATUS clear around a field end
  task automatic status_clear_point(int channel, int column, int lead, logic [5:0] mask, output bit ready,
                                    output longint latency);
    bit error;
    bit lost;
    logic [15:0] value;
    logic [5:0] expected;
    if (!mask[channel])
      ring_expect(1'b1, STATUS_ADDRESS, 16'(1 << channel));
    field_end_access(channel, column, lead, 1'b1, STATUS_ADDRESS, 16'(mask), error, value, latency);
    if (error || value !== 16'(mask))
      fail($sformatf("STATUS write around a field end returned error %0d data %h", error, value));
    ring_access(1'b0, STATUS_ADDRESS, 16'h0, error, value, lost);
    expected = model.status & ~mask;
    ready = value[channel];
    if (!mask[channel] && !ready)
      fail($sformatf("STATUS bit %0d lost by a write of %h %0d cycles after the header", channel, mask, lead));
    expected[channel] = ready;
    if (error || value !== 16'(expected))
      fail($sformatf("STATUS %h after a write of %h around a field end, expected %h", value, mask, expected));
    model.status = expected;
  endtask

  // Ring accesses around field ends
  task automatic field_end_race(int channel);
    int column;
    int low;
    int high;
    bit ready;
    longint latency;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    bit error;
    int old_seen;
    int new_seen;
    set_field_height(16);
    column = 0;

    // Clear long before the field end
    status_clear_point(channel, column++, 0, 6'(1 << channel), ready, latency);
    if (!ready)
      fail("STATUS bit cleared by a write long before its field end");
    note($sformatf("last weight word %0d cycles after the header", latency));

    // Bisect the clear of the same bit
    low = int'(latency) - 96;
    high = int'(latency) + 32;
    status_clear_point(channel, column++, low, 6'(1 << channel), ready, latency);
    if (!ready)
      fail($sformatf("STATUS bit cleared by a write %0d cycles after the header", low));
    status_clear_point(channel, column++, high, 6'(1 << channel), ready, latency);
    if (ready)
      fail($sformatf("STATUS bit still set after a write %0d cycles after the header", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      status_clear_point(channel, column++, middle, 6'(1 << channel), ready, latency);
      if (ready)
        low = middle;
      else
        high = middle;
    end
    note($sformatf("a clear of the STATUS bit wins from %0d cycles after the header", high));

    // Write the other bits around it
    for (int lead = low - 1; lead <= high + 1; lead++)
      status_clear_point(channel, column++, lead, 6'h3f & ~6'(1 << channel), ready, latency);

    // Bisect WEIGHT reads over its update
    low = int'(latency) - 256;
    high = int'(latency) + 32;
    old_seen = 0;
    new_seen = 0;
    for (int step = 0; step < 2 || high - low > 1; step++) begin
      int lead;
      lead = step == 0 ? low : step == 1 ? high : (low + high) / 2;
      old_value = model.weight_register[channel][0];
      field_end_access(channel, column++, lead, 1'b0, WEIGHT_ADDRESS + 8'(4 * channel), 16'h0, error, value,
                       latency);
      new_value = model.weight_register[channel][0];
      if (error || (value !== old_value && value !== new_value))
        fail($sformatf("WEIGHT%0d0 read %0d cycles after the header returned %h, expected %h or %h", channel, lead,
                       value, old_value, new_value));
      if (step < 2 && (value === new_value) != (step == 1))
        fail($sformatf("WEIGHT%0d0 read %0d cycles after the header returned the %s value", channel, lead,
                       step == 0 ? "new" : "old"));
      if (value === new_value) begin
        new_seen++;
        high = lead;
      end else begin
        old_seen++;
        low = lead;
      end
    end
    note($sformatf("WEIGHT reads around a field end: %0d old, %0d new, new from %0d cycles after the header",
                   old_seen, new_seen, high));
    set_field_height(FIELD_HEIGHT_RESET);
  endtask

  // A whole field of one macroblock row: negative offset, both clamps, zero sum, right edge
  task automatic test_field();
    int channel;
    int columns;
    int field;
    longint current_sum;
    longint pixels;
    int best_level;
    int best_offset;
    macroblock_record last;
    channel = 2;
    columns = COLUMNS;
    void'($value$plusargs("columns=%d", columns));
    set_field_height(16);
    scene.set_channel(channel, TEXTURE, 0);
    scene.texture_low[channel][3] = 160;
    scene.texture_span[channel][3] = 96;
    scene.motion_reference[channel] = 3;
    scene.reference_kind[channel][1] = DOT;
    scene.reference_kind[channel][2] = FLAT;
    scene.reference_value[channel][2] = 0;
    field = gen.field_number[channel];

    // Choose the flat level of reference 0 that gives the most negative offset
    current_sum = 0;
    for (int x = 0; x < columns; x++)
      for (int line = 0; line < scene.field_height; line++)
        for (int j = 0; j < gen.pixels; j++)
          current_sum += longint'(scene.current_pixel(channel, field, x, 0, line, 16 * x + j));
    pixels = longint'(FIELD_WIDTH) * 16;
    best_level = 255;
    best_offset = 0;
    for (int level = 64; level < 256; level++) begin
      weight_t value;
      value = field_weight(current_sum, pixels * level, 16);
      if ($signed(value.offset) < best_offset) begin
        best_offset = $signed(value.offset);
        best_level = level;
      end
    end
    scene.reference_kind[channel][0] = FLAT;
    scene.reference_value[channel][0] = best_level;
    note($sformatf("field: %0d macroblocks, current sum %0d, reference 0 level %0d", columns, current_sum, best_level));

    gen.pmv_mode = PMV_NEAR;
    gen.add_rows(4'b0001 << channel, 0, 1, 0, columns, 1'b1);
    last = gen.expected[gen.expected.size() - 1];
    wait_idle("whole field");

    // Confirm that the field reached the cases it is meant for
    if (columns == COLUMNS) begin
      if ($signed(last.weights[0][7:0]) >= 0 || last.weights[1][15:0] != 16'h7f7f || !last.weights[2][57])
        fail($sformatf("field test missed its cases: %h %h %h", last.weights[0], last.weights[1], last.weights[2]));
      for (int k = 0; k < REFERENCES; k++)
        if (summed_beats[sum_key(channel, field, k)] != 16 * COLUMNS)
          fail($sformatf("sender contract: %0d summed beats of reference %0d, expected %0d",
                         summed_beats[sum_key(channel, field, k)], k, 16 * COLUMNS));
    end
    check_registers();
    set_field_height(FIELD_HEIGHT_RESET);
  endtask

  // Largest SAD and cost, extreme predicted vectors, picture edges
  task automatic test_extremes();
    note("extremes: current 255 against reference 0, LAMBDA 255");
    set_lambdas({255, 255, 255, 255});
    for (int c = 0; c < CHANNELS; c++) begin
      scene.set_channel(c, FLAT, 0);
      scene.current_value[c] = 255;
    end
    gen.pmv_mode = PMV_EXTREME;
    gen.add_rows(4'hf, 0, 1, 0, 3, 1'b0);
    wait_idle("largest SAD");
    note("extremes: texture at the bottom row");
    for (int c = 0; c < CHANNELS; c++)
      scene.set_channel(c, TEXTURE, 0);
    gen.add_rows(4'hf, 63, 1, 0, 2, 1'b0);
    wait_idle("bottom row");
    note("extremes: LAMBDA 0 and 255 with wide vectors");
    set_lambdas({0, 255, 0, 255});
    gen.pmv_mode = PMV_WIDE;
    gen.add_rows(4'hf, 20, 1, 0, 2, 1'b0);
    wait_idle("wide vectors");
  endtask

  // Every register, frames for other nodes, a busy node and dropped words
  task automatic test_ring();
    logic [7:0] unmapped [$];
    bit error;
    bit lost;
    logic [15:0] value;
    longint count;

    note("ring: reset values");
    check_registers();

    note("ring: writable bits");
    ring_expect(1'b1, FIELD_HEIGHT_ADDRESS, 16'hffff);
    ring_expect(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0);
    ring_expect(1'b1, FIELD_HEIGHT_ADDRESS, 16'd540);
    ring_expect(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0);
    set_lambdas({16'hff03, 16'h5a07, 16'h0100, 16'h00ff});
    check_registers();

    note("ring: read-only and unmapped addresses");
    ring_expect(1'b1, IDENT_ADDRESS, 16'hbeef);
    ring_expect(1'b1, WEIGHT_ADDRESS + 8'd6, 16'h1234);
    ring_expect(1'b0, IDENT_ADDRESS, 16'h0);
    ring_expect(1'b0, WEIGHT_ADDRESS + 8'd6, 16'h0);
    unmapped = {8'h03, 8'h08, 8'h0f, 8'h20, 8'h21, 8'h80, 8'hff};
    foreach (unmapped[i]) begin
      ring_expect(1'b0, unmapped[i], 16'h0);
      ring_expect(1'b1, unmapped[i], 16'h1111 * 16'(i + 1));
    end

    note("ring: frames for other nodes");
    ring_pass({1'b0, 2'b00, 5'd1, 8'h01}, 16'h1234, 1'b1);
    ring_pass({1'b1, 2'b00, 5'd31, 8'h04}, 16'hfedc, 1'b1);
    ring_pass({1'b1, 2'b01, 5'd2, 8'h10}, 16'h0f0f, 1'b1);
    ring_pass({1'b0, 2'b10, 5'd0, 8'h00}, 16'h4d45, 1'b1);
    ring_pass({1'b1, 2'b11, 5'd9, 8'h02}, 16'hffff, 1'b0);
    ring_pass({1'b0, 2'b00, 5'd3, 8'hff}, 16'h0000, 1'b0);
    ring_pass({1'b0, 2'b10, 5'd7, 8'h05}, 16'h8001, 1'b1);
    ring_drain();

    note("ring: request while an access is pending");
    response_done = 1'b0;
    response_lost = 1'b0;
    access_outstanding = 1'b1;
    access_write = 1'b0;
    access_address = IDENT_ADDRESS;
    ring_plan.push_back({1'b1, 16'h0000 | 16'(IDENT_ADDRESS), 64'(0)});
    ring_plan.push_back({1'b1, 16'h0000, 64'(0)});
    ring_pass({1'b1, 2'b00, 5'd0, LAMBDA_ADDRESS}, 16'h0077, 1'b1);
    ring_finish(error, value, lost);
    if (error || value !== IDENT_VALUE)
      fail($sformatf("pending read of IDENT returned error %0d data %h", error, value));
    ring_drain();
    ring_expect(1'b0, LAMBDA_ADDRESS, 16'h0);

    note("ring: command word cut off by an idle cycle");
    ring_plan.push_back({1'b1, 16'h0000 | 16'(FIELD_HEIGHT_ADDRESS), 64'(0)});
    ring_plan.push_back({1'b0, 16'h0, 64'(0)});
    wait_ring(3 * RESPONSE_LIMIT);
    ring_expect(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0);

    note("ring: response between passing frames");
    count = commands_parsed;
    ring_start(1'b0, LAMBDA_ADDRESS + 8'd1, 16'h0, 0);
    for (int i = 0; i < 10; i++)
      ring_pass({1'b0, 2'b00, 5'(i + 1), 8'(i)}, 16'(i * 4099), 1'b1);
    ring_finish(error, value, lost);
    if (error || value !== 16'(lambda_now[1]))
      fail($sformatf("read of LAMBDA1 between frames returned error %0d data %h", error, value));
    ring_drain();

    note("ring: frames back to back while a response is pending");
    for (int pattern = 0; pattern < 2; pattern++) begin
      response_done = 1'b0;
      response_lost = 1'b0;
      access_outstanding = 1'b1;
      access_write = 1'b0;
      access_address = LAMBDA_ADDRESS + 8'd2;
      ring_plan.push_back({1'b1, 16'h0000 | 16'(access_address), 64'(0)});
      ring_plan.push_back({1'b1, 16'h0000, 64'(0)});

      // The second pattern has idle cycles first, so that the response goes in between and delays later frames.
      for (int i = 0; i < 12; i++)
        if (i == 0)
          ring_pass({1'b1, 2'b00, 5'd0, FIELD_HEIGHT_ADDRESS}, 16'h0123, 1'b0);
        else
          ring_pass({1'(i), 2'(i % 3 == 2 ? 2'b10 : 2'b00), 5'(i + 1), 8'(32 + i)}, 16'(i * 7919),
                    pattern == 1 && (i < 4 || i == 8));
      ring_plan.push_back({1'b0, 16'h0, 64'(0)});
      ring_finish(error, value, lost);
      if (error || value !== 16'(lambda_now[2]))
        fail($sformatf("read of LAMBDA2 under back-to-back frames returned error %0d data %h", error, value));
      ring_drain();
    end
    ring_expect(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0);

    note("ring: forwarded command word cut off by an idle cycle");
    ring_plan.push_back({1'b1, 16'h0433, 64'(0)});
    ring_plan.push_back({1'b0, 16'h0, 64'(0)});
    ring_pass({1'b1, 2'b00, 5'd2, 8'h34}, 16'h5678, 1'b1);
    ring_plan.push_back({1'b1, 16'h4502, 64'(0)});
    ring_plan.push_back({1'b0, 16'h0, 64'(0)});
    ring_drain();
    ring_expect(1'b0, LAMBDA_ADDRESS + 8'd2, 16'h0);

    note("ring: dropped beats, field ends and LAMBDA in mid-traffic");
    set_lambdas({4, 4, 4, 4});
    begin
      recon_beat_t junk;
      cur_beat_t stray;
      junk = '0;
      junk.junk = 1'b1;
      junk.tag = encode_tag(0, 0, 0, 5, 1, 1'b1, 1'b1, gen.field_sequence[0], 1'b0);
      junk.data = {16{8'hff}};
      gen.recon_queue.push_back(junk);
      stray = '0;
      stray.junk = 1'b1;
      stray.data = {16{8'h80}};
      gen.cur_queue.push_back(stray);
      model.status[5:4] = 2'b11;
    end
    for (int c = 0; c < CHANNELS; c++)
      scene.set_channel(c, TEXTURE, 0);
    gen.add_rows(4'hf, 33, 1, 0, 2, 1'b1);
    wait_core(2000);
    lambda_in_traffic(2, 77);
    wait_idle("ring traffic");
    lambda_settle_all();
    check_registers();
    ring_expect(1'b1, STATUS_ADDRESS, 16'h0010);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);
    ring_expect(1'b1, STATUS_ADDRESS, 16'h00ff);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);
  endtask

  // Resets alone, together, in mid-traffic and in every cycle of a ring access
  task automatic test_resets();
    int offsets [$];
    int latency;
    longint mark;
    longint start;
    bit error;
    bit lost;
    logic [15:0] value;
    logic [15:0] written;
    longint count;

    note("resets: core reset alone in mid-traffic");
    traffic_settings(10, 10, 20);
    gen.add_rows(4'hf, 0, 1, 0, 3, 1'b0);
    wait_core(2600);
    core_reset_begin(1'b1);
    gen.add_rows(4'hf, 5, 1, 0, 2, 1'b0);
    core_reset_end(CORE_RESET_CYCLES);
    wait_idle("after the core reset");
    traffic_settings(0, 0, 0);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);
    ring_expect(1'b1, STATUS_ADDRESS, 16'h0030);
    ring_expect(1'b0, STATUS_ADDRESS, 16'h0);

    note("resets: ring access while the core is in reset");
    core_reset_begin(1'b0);
    wait_core(8);
    ring_access(1'b0, IDENT_ADDRESS, 16'h0, error, value, lost);
    if (!error || value !== 16'h0)
      fail($sformatf("read during core reset returned error %0d data %h", error, value));
    ring_access(1'b1, LAMBDA_ADDRESS, 16'd77, error, value, lost);
    if (!error || value !== 16'd77)
      fail($sformatf("write during core reset returned error %0d data %h", error, value));
    core_reset_end(CORE_RESET_CYCLES);
    wait_core(12);
    check_registers();

    note("resets: core reset in each phase of a search and of the merge");
    gen.add_rows(4'b0011, 1, 1, 0, 1, 1'b0);
    mark = headers_accepted;
    while (headers_accepted == mark)
      @(core_tick);
    start = core_cycle;
    first_result_cycle = 0;
    wait_idle("reference macroblocks");
    latency = int'(first_result_cycle - start);
    note($sformatf("first result %0d cycles after the first header", latency));
    offsets = {-900, -300, -40, -12, -6, -4, -3, -2, -1, 0, 1, 2, 3, 5, 9, 20};
    foreach (offsets[i]) begin
      gen.add_rows(4'b0011, 2 + i % 8, 1, 0, 1, 1'b0);
      mark = headers_accepted;
      while (headers_accepted == mark)
        @(core_tick);
      start = core_cycle;
      if (i % 3 == 2)
        hold_results(latency + 200);
      while (core_cycle < start + latency + offsets[i])
        @(core_tick);
      core_reset_begin(1'b0);
      hold_results(0);
      core_reset_end(CORE_RESET_CYCLES);
    end
    gen.add_rows(4'b0011, 3, 1, 0, 1, 1'b0);
    wait_idle("after the search and merge sweep");

    note("resets: ring reset in each cycle of an access, traffic running");
    gen.add_rows(4'hf, 4, 1, 0, 2, 1'b0);
    for (int offset = 0; offset < 14; offset++) begin
      written = 16'h100 + 16'(offset);
      count = commands_parsed;
      ring_start(1'b1, FIELD_HEIGHT_ADDRESS, written, 0);
      wait_command(count);
      while (ring_cycle < frame_cycle + offset)
        @(ring_tick);
      ring_reset_assert();
      ring_reset_end();
      ring_finish(error, value, lost);
      ring_start(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0, ring_rise_cycle + RING_FIRST_ACCESS);
      ring_finish(error, value, lost);
      if (lost || error || (value != 16'(model.field_height) && value != written))
        fail($sformatf("FIELD_HEIGHT %h after a ring reset at cycle %0d of a write of %h (was %0d)",
                       value, offset, written, model.field_height));
      model.field_height = int'(value);
    end
    wait_idle("traffic under ring resets");
    set_field_height(FIELD_HEIGHT_RESET);

    note("resets: core reset in each cycle of a ring access");
    for (int offset = -72; offset <= 60; offset += 4) begin
      bit read;
      bit released;
      bit answered_in_reset;
      logic [7:0] address;
      logic [15:0] previous;
      read = (offset / 4) % 2 != 0;
      written = 16'h200 + 16'(offset + 72);

      // Read IDENT or a changed FIELD_HEIGHT
      address = read && (offset / 8) % 2 == 0 ? IDENT_ADDRESS : FIELD_HEIGHT_ADDRESS;
      if (read && address == FIELD_HEIGHT_ADDRESS)
        set_field_height(16'h100 + 16'(offset + 72));
      previous = read && address == FIELD_HEIGHT_ADDRESS ? 16'(model.field_height) : IDENT_VALUE;
      released = 1'b0;
      count = commands_parsed;
      fork
        begin
          if (offset < 0)
            wait_core(-offset);
          ring_start(!read, address, written, 0);
          ring_finish(error, value, lost);
          answered_in_reset = !released;
        end
        begin
          if (offset >= 0) begin
            wait_command(count);
            while (core_cycle < command_core_cycle + offset)
              @(core_tick);
          end
          core_reset_begin(1'b0);
          core_reset_end(CORE_RESET_CYCLES);
          released = 1'b1;
        end
      join
      if (lost)
        fail("ring access lost in a core reset");

      // A reset value without error must come from an access after the reset, so never before core_rst_n rose.
      if (read && !((error && value === 16'h0) || (!error && value === previous)
                    || (!error && !answered_in_reset && value === 16'(FIELD_HEIGHT_RESET))))
        fail($sformatf("read of %h across a core reset returned error %0d data %h%s, expected %h", address, error, value,
                       answered_in_reset ? " before the reset ended" : "", previous));
      if (!read && value !== written)
        fail($sformatf("write across a core reset returned data %h", value));
      wait_core(12);
      if (!read) begin
        ring_access(1'b0, FIELD_HEIGHT_ADDRESS, 16'h0, error, value, lost);
        if (error || !(value == 16'(FIELD_HEIGHT_RESET) || value == written))
          fail($sformatf("FIELD_HEIGHT %h after a core reset during a write of %h", value, written));
        model.field_height = int'(value);
      end
    end
    set_field_height(FIELD_HEIGHT_RESET);

    note("resets: both resets together in mid-traffic and mid-access");
    gen.add_rows(4'b0101, 6, 1, 0, 1, 1'b0);
    wait_core(1200);
    count = commands_parsed;
    ring_start(1'b1, LAMBDA_ADDRESS + 8'd3, 16'd99, 0);
    wait_command(count);
    wait_ring(2);
    fork
      begin
        core_reset_begin(1'b1);
        gen.add_rows(4'b1010, 7, 1, 0, 1, 1'b0);
        core_reset_end(CORE_RESET_CYCLES);
      end
      begin
        @(core_tick);
        ring_reset_assert();
        ring_reset_end();
      end
    join
    ring_finish(error, value, lost);
    ring_start(1'b0, IDENT_ADDRESS, 16'h0, ring_rise_cycle + RING_FIRST_ACCESS);
    ring_finish(error, value, lost);
    if (lost || !((error && value === 16'h0) || (!error && value === IDENT_VALUE)))
      fail($sformatf("first access after both resets returned error %0d data %h", error, value));
    wait_idle("after both resets");
    ring_access(1'b0, LAMBDA_ADDRESS + 8'd3, 16'h0, error, value, lost);
    if (error || !(value == 16'(LAMBDA_RESET) || value == 16'd99))
      fail($sformatf("LAMBDA3 %h after both resets", value));
    model.lambda[3] = int'(value);
    lambda_now[3] = int'(value);
    check_registers();
    note("resets: final macroblocks");
    gen.add_rows(4'hf, 8, 1, 0, 1, 1'b0);
    wait_idle("final macroblocks");
  endtask

  // Global time limit
  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("time limit of %0d us reached", limit_us));
  end

  // Test sequence
  initial begin
    test_name = "workload";
    seed = 1;
    core_period = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = real'(longint'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    model = new;
    scene = new(seed);
    gen = new(model, scene, seed);
    failures = 0;
    core_reset_acted = 1'b0;
    ring_reset_acted = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lambda_reset();
    traffic_settings(0, 0, 0);
    start_clocks();
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    if (test_name == "resets")
      gen.add_rows(4'hf, 0, 1, 0, 1, 1'b0);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "rows": test_rows();
      "texture": test_texture();
      "weights": test_weights();
      "field": test_field();
      "extremes": test_extremes();
      "ring": test_ring();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end");
    if (recon_accepted_beats == 0 || macroblocks_checked == 0)
      fail("no macroblock went through");
    note($sformatf("%0d result words, %0d macroblocks checked, %0d recon and %0d current beats sent to be dropped",
                   results_checked, macroblocks_checked, recon_junk_accepted, cur_junk_accepted));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
