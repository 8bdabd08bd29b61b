// Boomslang-ME reference model

package boomslang_model;

  // Sizes
  localparam int CHANNELS = 4;
  localparam int REFERENCES = 4;
  localparam int PARTITIONS = 8;
  localparam int WINDOW_LINES = 31;
  localparam int WINDOW_PIXELS = 64;
  localparam int FIELD_WIDTH = 1920;
  localparam int COLUMNS = 120;
  localparam int ROW_START_BEATS = 93;
  localparam int BLOCK_BEATS = 31;
  localparam int CANDIDATES = 512;

  // Partition pipeline latencies and their limits
  localparam int READ_TO_SAD_CYCLES = 8;
  localparam int READ_TO_SAD_LIMIT = 9;
  localparam int RECON_TO_READABLE_CYCLES = 4;
  localparam int RECON_TO_READABLE_LIMIT = 5;

  // Register map
  localparam logic [7:0] IDENT_ADDRESS = 8'h00;
  localparam logic [7:0] FIELD_HEIGHT_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] LAMBDA_ADDRESS = 8'h04;
  localparam logic [7:0] WEIGHT_ADDRESS = 8'h10;
  localparam logic [15:0] IDENT_VALUE = 16'h4D45;
  localparam int FIELD_HEIGHT_RESET = 540;
  localparam int LAMBDA_RESET = 4;
  localparam logic [15:0] WEIGHT_RESET = 16'h4000;

  // Ring command word
  localparam int RING_WRITE = 15;
  localparam int RING_RESPONSE = 14;
  localparam int RING_ERROR = 13;

  // Result word kinds
  localparam logic [1:0] MOTION_KIND = 2'd0;
  localparam logic [1:0] WEIGHT_KIND = 2'd1;

  typedef struct packed {
    logic [1:0] channel;
    logic [6:0] column;
    logic [5:0] row;
    logic parity;
    logic field_end;
    logic field_sequence;
    logic [3:0][11:0] pmvx;
    logic [3:0][9:0] pmvy;
  } header_t;

  typedef struct packed {
    logic [15:0] sad;
    logic [8:0] index;
  } local_best_t;

  typedef struct packed {
    logic zero;
    logic [7:0] weight;
    logic [7:0] offset;
  } weight_t;

  // Pack the header beat
  function automatic logic [127:0] encode_header(header_t header);
    logic [127:0] beat;
    beat = '0;
    beat[1:0] = header.channel;
    beat[8:2] = header.column;
    beat[14:9] = header.row;
    beat[15] = header.parity;
    beat[16] = header.field_end;
    beat[17] = header.field_sequence;
    for (int k = 0; k < REFERENCES; k++) begin
      beat[24 + 22 * k +: 12] = header.pmvx[k];
      beat[36 + 22 * k +: 10] = header.pmvy[k];
    end
    return beat;
  endfunction

  // Unpack the header beat
  function automatic header_t decode_header(logic [127:0] beat);
    header_t header;
    header.channel = beat[1:0];
    header.column = beat[8:2];
    header.row = beat[14:9];
    header.parity = beat[15];
    header.field_end = beat[16];
    header.field_sequence = beat[17];
    for (int k = 0; k < REFERENCES; k++) begin
      header.pmvx[k] = beat[24 + 22 * k +: 12];
      header.pmvy[k] = beat[36 + 22 * k +: 10];
    end
    return header;
  endfunction

  // Pack the recon tag
  function automatic logic [15:0] encode_tag(int channel, int reference, int half, int line, int slot,
                                             bit last, bit sum, bit field, bit start);
    logic [15:0] tag;
    tag[1:0] = 2'(channel);
    tag[3:2] = 2'(reference);
    tag[4] = 1'(half);
    tag[9:5] = 5'(line);
    tag[11:10] = 2'(slot);
    tag[12] = last;
    tag[13] = sum;
    tag[14] = field;
    tag[15] = start;
    return tag;
  endfunction

  function automatic int signed_field(logic [11:0] value, int width);
    int result;
    result = int'(value) & ((1 << width) - 1);
    if (result >= (1 << (width - 1)))
      result -= 1 << width;
    return result;
  endfunction

  function automatic int pmvx_of(header_t header, int k);
    return signed_field(header.pmvx[k], 12);
  endfunction

  function automatic int pmvy_of(header_t header, int k);
    return signed_field(12'(header.pmvy[k]), 10);
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // Length of the signed Exp-Golomb code
  function automatic int exp_golomb_bits(int error);
    int code;
    int length;
    code = error > 0 ? 2 * error - 1 : -2 * error;
    length = 0;
    while ((code + 1) >> (length + 1) != 0)
      length++;
    return 2 * length + 1;
  endfunction

  // Quarter-sample offset for references of opposite parity
  function automatic int parity_correction(int reference, bit parity);
    if (reference % 2 == 1)
      return 0;
    return parity ? -2 : 2;
  endfunction

  function automatic int candidate_mvx(int half, int index);
    return 4 * ((half ? 0 : -32) + index % 32);
  endfunction

  function automatic int candidate_mvy(int reference, bit parity, int index);
    return 4 * (index / 32 - 8) + parity_correction(reference, parity);
  endfunction

  function automatic int vector_distance(header_t header, int reference, int mvx, int mvy);
    return absolute(mvx - pmvx_of(header, reference)) + absolute(mvy - pmvy_of(header, reference));
  endfunction

  function automatic int vector_cost(header_t header, int reference, int mvx, int mvy, int lambda);
    return lambda * (exp_golomb_bits(mvx - pmvx_of(header, reference))
                     + exp_golomb_bits(mvy - pmvy_of(header, reference)));
  endfunction

  // Pick the winner of one reference and form its motion word
  function automatic logic [63:0] motion_word(header_t header, int reference, local_best_t best0,
                                              local_best_t best1, int lambda);
    int mvx [2];
    int mvy [2];
    int total [2];
    int distance [2];
    int winner;
    logic [63:0] word;
    for (int half = 0; half < 2; half++) begin
      local_best_t best;
      best = half ? best1 : best0;
      mvx[half] = candidate_mvx(half, int'(best.index));
      mvy[half] = candidate_mvy(reference, header.parity, int'(best.index));
      total[half] = int'(best.sad) + vector_cost(header, reference, mvx[half], mvy[half], lambda);
      distance[half] = vector_distance(header, reference, mvx[half], mvy[half]);
    end
    winner = 0;
    if (total[1] < total[0] || (total[1] == total[0] && distance[1] < distance[0]))
      winner = 1;
    word = '0;
    word[63:62] = MOTION_KIND;
    word[61:60] = header.channel;
    word[59:58] = 2'(reference);
    word[57] = 1'(winner);
    word[56] = header.parity;
    word[55] = header.field_sequence;
    word[54:48] = header.column;
    word[47:42] = header.row;
    word[41:32] = 10'(mvx[winner]);
    word[31:24] = 8'(mvy[winner]);
    word[16:0] = 17'(total[winner]);
    return word;
  endfunction

  // Explicit weight and offset from the field sums
  function automatic weight_t field_weight(longint current_sum, longint reference_sum, int field_height);
    weight_t result;
    longint pixels;
    longint weight;
    longint remainder;
    longint offset;
    pixels = longint'(FIELD_WIDTH) * field_height;
    if (reference_sum == 0) begin
      result.zero = 1'b1;
      result.weight = 8'd64;
      result.offset = 8'd0;
      return result;
    end
    weight = (128 * current_sum + reference_sum) / (2 * reference_sum);
    if (weight > 127)
      weight = 127;
    remainder = 64 * current_sum - weight * reference_sum;
    offset = (2 * (remainder < 0 ? -remainder : remainder) + 64 * pixels) / (128 * pixels);
    if (remainder < 0)
      offset = -offset;
    if (offset > 127)
      offset = 127;
    if (offset < -128)
      offset = -128;
    result.zero = 1'b0;
    result.weight = 8'(weight);
    result.offset = 8'(offset);
    return result;
  endfunction

  function automatic logic [63:0] weight_word(int channel, int reference, bit field_sequence, weight_t value);
    logic [63:0] word;
    word = '0;
    word[63:62] = WEIGHT_KIND;
    word[61:60] = 2'(channel);
    word[59:58] = 2'(reference);
    word[57] = value.zero;
    word[55] = field_sequence;
    word[15:8] = value.weight;
    word[7:0] = value.offset;
    return word;
  endfunction

  // Readable description of a result word
  function automatic string describe_word(logic [63:0] word);
    if (word[63:62] == WEIGHT_KIND)
      return $sformatf("weight ch%0d ref%0d zero %0d seq %0d weight %0d offset %0d",
                       word[61:60], word[59:58], word[57], word[55], word[15:8], $signed(word[7:0]));
    return $sformatf("motion ch%0d ref%0d half %0d par %0d seq %0d mb (%0d,%0d) mv (%0d,%0d) total %0d",
                     word[61:60], word[59:58], word[57], word[56], word[55], word[54:48], word[47:42],
                     $signed(word[41:32]), $signed(word[31:24]), word[16:0]);
  endfunction

  // Windows, current block, sums and core registers
  class reference_model;
    byte unsigned window [PARTITIONS][CHANNELS][WINDOW_LINES][WINDOW_PIXELS];
    byte unsigned current [16][16];
    byte unsigned strip [WINDOW_LINES][48];
    longint current_sum [CHANNELS][2];
    longint reference_sum [CHANNELS][2][REFERENCES];
    int field_height;
    int lambda [CHANNELS];
    logic [15:0] weight_register [CHANNELS][REFERENCES];
    logic [5:0] status;

    // Loop bounds kept as variables so that the simulator does not unroll the search
    int block_lines;
    int block_pixels;
    int offsets;
    int lanes;
    int window_lines;
    int window_pixels;
    int partitions;

    function new();
      block_lines = 16;
      block_pixels = 16;
      offsets = 16;
      lanes = 32;
      window_lines = WINDOW_LINES;
      window_pixels = WINDOW_PIXELS;
      partitions = PARTITIONS;
      for (int p = 0; p < partitions; p++)
        for (int c = 0; c < CHANNELS; c++)
          for (int l = 0; l < window_lines; l++)
            for (int i = 0; i < window_pixels; i++)
              window[p][c][l][i] = 0;
      reset();
    endfunction

    // Return the core registers and sums to their reset values
    function void reset();
      field_height = FIELD_HEIGHT_RESET;
      status = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        lambda[c] = LAMBDA_RESET;
        for (int f = 0; f < 2; f++) begin
          current_sum[c][f] = 0;
          for (int k = 0; k < REFERENCES; k++)
            reference_sum[c][f][k] = 0;
        end
        for (int k = 0; k < REFERENCES; k++)
          weight_register[c][k] = WEIGHT_RESET;
      end
    endfunction

    // Store one forwarded window beat and add it to the reference sum
    function void write_beat(logic [15:0] tag, logic [127:0] data);
      int channel;
      int partition;
      int line;
      int slot;
      longint total;
      channel = int'(tag[1:0]);
      partition = 2 * int'(tag[3:2]) + int'(tag[4]);
      line = int'(tag[9:5]);
      slot = int'(tag[11:10]);
      total = 0;
      for (int i = 0; i < block_pixels; i++) begin
        if (line < WINDOW_LINES)
          window[partition][channel][line][16 * slot + i] = data[8 * i +: 8];
        total += longint'(data[8 * i +: 8]);
      end
      if (tag[13])
        reference_sum[channel][tag[14]][tag[3:2]] += total;
    endfunction

    // Store one row of the current block and add it to the current sum
    function void write_row(header_t header, int row, logic [127:0] data);
      longint total;
      total = 0;
      for (int j = 0; j < block_pixels; j++) begin
        current[row][j] = data[8 * j +: 8];
        total += longint'(data[8 * j +: 8]);
      end
      if (16 * int'(header.row) + row < field_height)
        current_sum[header.channel][header.field_sequence] += total;
    endfunction

    // Full search of one partition over its 512 candidates
    function local_best_t search(int partition, header_t header);
      int reference;
      int half;
      int channel;
      int first_block;
      local_best_t best;
      int best_distance;
      reference = partition / 2;
      half = partition % 2;
      channel = int'(header.channel);
      first_block = half ? int'(header.column) : int'(header.column) - 2;

      // Gather the three blocks that this half reads
      for (int l = 0; l < window_lines; l++)
        for (int b = 0; b < 3; b++) begin
          int slot;
          slot = ((first_block + b) % 4 + 4) % 4;
          for (int i = 0; i < block_pixels; i++)
            strip[l][16 * b + i] = window[partition][channel][l][16 * slot + i];
        end

      // Scan candidates in index order
      best.sad = '1;
      best.index = '0;
      best_distance = 0;
      for (int v = 0; v < offsets; v++)
        for (int h = 0; h < lanes; h++) begin
          int sad;
          int index;
          int distance;
          sad = 0;
          for (int r = 0; r < block_lines; r++)
            for (int j = 0; j < block_pixels; j++) begin
              int difference;
              difference = int'(current[r][j]) - int'(strip[r + v][j + h]);
              sad += difference < 0 ? -difference : difference;
            end
          index = v * 32 + h;
          distance = vector_distance(header, reference, candidate_mvx(half, index),
                                     candidate_mvy(reference, header.parity, index));
          if (index == 0 || sad < int'(best.sad) || (sad == int'(best.sad) && distance < best_distance)) begin
            best.sad = 16'(sad);
            best.index = 9'(index);
            best_distance = distance;
          end
        end
      return best;
    endfunction

    // Compute the weights at a field end and clear the bank
    function void end_field(int channel, bit field_sequence, output logic [63:0] words [REFERENCES]);
      for (int k = 0; k < REFERENCES; k++) begin
        weight_t value;
        value = field_weight(current_sum[channel][field_sequence], reference_sum[channel][field_sequence][k], field_height);
        words[k] = weight_word(channel, k, field_sequence, value);
        weight_register[channel][k] = {value.weight, value.offset};
        reference_sum[channel][field_sequence][k] = 0;
      end
      current_sum[channel][field_sequence] = 0;
      status[channel] = 1'b1;
    endfunction

    // Expected read value of a core register, or error
    function void read_register(logic [7:0] address, output logic [15:0] value, output bit error);
      error = 1'b0;
      value = '0;
      if (address == IDENT_ADDRESS)
        value = IDENT_VALUE;
      else if (address == FIELD_HEIGHT_ADDRESS)
        value = 16'(field_height);
      else if (address >= LAMBDA_ADDRESS && address < LAMBDA_ADDRESS + 4)
        value = 16'(lambda[address - LAMBDA_ADDRESS]);
      else if (address >= WEIGHT_ADDRESS && address < WEIGHT_ADDRESS + 16)
        value = weight_register[(address - WEIGHT_ADDRESS) / 4][(address - WEIGHT_ADDRESS) % 4];
      else if (address == STATUS_ADDRESS)
        value = 16'(status);
      else
        error = 1'b1;
    endfunction

    // Apply a ring write
    function void write_register(logic [7:0] address, logic [15:0] value, output bit error);
      error = 1'b0;
      if (address == FIELD_HEIGHT_ADDRESS)
        field_height = int'(value[9:0]);
      else if (address >= LAMBDA_ADDRESS && address < LAMBDA_ADDRESS + 4)
        lambda[address - LAMBDA_ADDRESS] = int'(value[7:0]);
      else if (address == STATUS_ADDRESS)
        status &= ~value[5:0];
      else
        error = 1'b1;
    endfunction
  endclass

endpackage
