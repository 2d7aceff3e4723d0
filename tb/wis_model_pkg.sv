// Galibier-WIS reference model

package wis_model_pkg;

  // Frame geometry
  localparam int LANES = 9;
  localparam int ROWS = 9;
  localparam int ROW_WORDS = 1920;
  localparam int FRAME_WORDS = 17280;
  localparam int TOH_COLUMNS = 576;
  localparam int TOH_WORDS = 64;
  localparam int SPE_COLUMNS = 16704;
  localparam int SPE_BYTES = 150336;
  localparam int SPE_PAYLOAD_BYTES = 149760;
  localparam int FIRST_PAYLOAD_WORD = 71;
  localparam int FRAME_BITS = 1244160;
  localparam int POINTER_MAXIMUM = 782;
  localparam logic [7:0] FILL_BYTE = 8'hA5;
  localparam logic [71:0] A1A2_WORD = 72'hF6F6F6_282828_282828;

  // Byte roles
  localparam logic [4:0] ROLE_UNKNOWN = 5'd0;
  localparam logic [4:0] ROLE_TOH = 5'd1;
  localparam logic [4:0] ROLE_PAYLOAD = 5'd2;
  localparam logic [4:0] ROLE_STUFF = 5'd3;
  localparam logic [4:0] ROLE_JUSTIFICATION = 5'd4;
  localparam logic [4:0] ROLE_AIS = 5'd5;
  localparam logic [4:0] ROLE_POH = 5'd16;

  // Pointer words
  localparam logic [3:0] NDF_NORMAL = 4'b0110;
  localparam logic [3:0] NDF_ENABLED = 4'b1001;
  localparam logic [9:0] I_BITS = 10'b10_1010_1010;
  localparam logic [9:0] D_BITS = 10'b01_0101_0101;

  typedef struct {
    logic [71:0] data;
    int frame;
    int row;
    int word;
    logic [0:8][4:0] role;
  } line_word_t;

  // Scrambler words for each sequence phase
  logic [71:0] scrambler_table [127];
  bit scrambler_built;

  function automatic void build_scrambler();
    logic [6:0] state;
    logic [126:0] sequence_bits;
    state = 7'h7F;
    for (int i = 0; i < 127; i++) begin
      sequence_bits[i] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int phase = 0; phase < 127; phase++) begin
      for (int i = 0; i < 72; i++) begin
        scrambler_table[phase][71 - i] = sequence_bits[(phase + i) % 127];
      end
    end
    scrambler_built = 1;
  endfunction

  function automatic logic [71:0] scrambler_word(int row, int word);
    int position;
    if (!scrambler_built) build_scrambler();
    position = row * ROW_WORDS + word;
    if (position < TOH_WORDS) return '0;
    return scrambler_table[(72 * (position - TOH_WORDS)) % 127];
  endfunction

  function automatic logic [7:0] lane_byte(logic [71:0] word, int lane);
    return word[71 - 8 * lane -: 8];
  endfunction

  function automatic int popcount8(logic [7:0] value);
    return $countones(value);
  endfunction

  function automatic logic [7:0] fold72(logic [71:0] word);
    logic [7:0] result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) result ^= word[71 - 8 * lane -: 8];
    return result;
  endfunction

  function automatic logic [15:0] pointer_word(logic [3:0] ndf, logic [9:0] value);
    return {ndf, 2'b00, value};
  endfunction

  // Role of a byte in a frame sent with pointer 522
  function automatic logic [4:0] fixed_pointer_role(int row, int column);
    if (column < TOH_COLUMNS) return ROLE_TOH;
    if (column == TOH_COLUMNS) return ROLE_POH + 5'(row);
    if (column < TOH_COLUMNS + 64) return ROLE_STUFF;
    return ROLE_PAYLOAD;
  endfunction

  // Sent bytes of the payload stream, bit-exact
  class wis_pcs_stream;
    localparam int DEPTH = 65536;
    logic [131:0] transfers [DEPTH];
    realtime accept_time [DEPTH];
    longint count;

    function void push(logic [131:0] data, realtime when);
      transfers[count % DEPTH] = data;
      accept_time[count % DEPTH] = when;
      count++;
    endfunction

    function longint total_bits();
      return count * 132;
    endfunction

    // Up to 72 bits that start at a bit position of the stream
    function bit bits_at(longint position, int width, output logic [71:0] value);
      longint index;
      int offset;
      logic [263:0] pair;
      if (position < 0 || position + width > total_bits() || position < (count - DEPTH + 2) * 132) return 0;
      index = position / 132;
      offset = int'(position % 132);
      pair[263:132] = transfers[index % DEPTH];
      pair[131:0] = (index + 1 < count) ? transfers[(index + 1) % DEPTH] : '0;
      value = pair[263 - offset -: 72];
      return 1;
    endfunction

    function realtime time_of_bit(longint position);
      return accept_time[(position / 132) % DEPTH];
    endfunction
  endclass

  // Received payload bytes that the PCS must see
  class wis_byte_stream;
    localparam int DEPTH = 1 << 20;
    logic [7:0] bytes [DEPTH];
    longint count;

    function void push(logic [7:0] value);
      bytes[count % DEPTH] = value;
      count++;
    endfunction

    function longint size();
      return count;
    endfunction

    function logic [7:0] at(longint position);
      return bytes[position % DEPTH];
    endfunction

    function bit holds_word(longint position, logic [127:0] word);
      if (position < 0 || position + 16 > count || position < count - DEPTH + 16) return 0;
      for (int i = 0; i < 16; i++) begin
        if (bytes[(position + i) % DEPTH] !== word[127 - 8 * i -: 8]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Frame generator with pointer, path and error knobs
  class wis_frame_generator;
    logic [7:0] k1 = 8'h00;
    logic [7:0] k2 = 8'h00;
    logic [7:0] m1 = 8'h00;
    logic [7:0] c2 = 8'h1A;
    logic [7:0] g1 = 8'h00;
    logic [7:0] j0_message [16];
    logic [7:0] j1_message [16];
    int pointer = 522;
    bit request_increment;
    bit request_decrement;
    int request_ndf;
    int ndf_value;
    bit ais_path;
    bit invalid_pointer;
    int opening_ndf_frames;
    bit corrupt_a1a2;

    int frame;
    int row;
    int word;
    int spe_pos;
    int spe_count;
    int j1_offset;
    int action;
    bit frame_ais;
    logic [15:0] frame_pointer_word;
    logic [7:0] frame_k1;
    logic [7:0] frame_k2;
    logic [7:0] frame_m1;
    logic [7:0] frame_j0;
    bit frame_corrupt;
    logic [7:0] spe_c2;
    logic [7:0] spe_g1;
    logic [7:0] spe_j1;
    logic [7:0] b1_acc;
    logic [7:0] b1_value;
    logic [7:0] b2_acc [192];
    logic [7:0] b2_value [192];
    logic [7:0] b3_acc;
    logic [7:0] b3_value;
    logic [31:0] random_word;
    int random_left;
    int increments;
    int decrements;
    int ndf_taken;
    int last_adjust_frame = -100;

    function new();
      for (int i = 0; i < 16; i++) begin
        j0_message[i] = '0;
        j1_message[i] = '0;
      end
      restart(522);
    endfunction

    // Start at row 0, word 0 with a steady pointer
    function void restart(int start_pointer);
      int envelope;
      pointer = start_pointer;
      j1_offset = start_pointer;
      frame = 0;
      row = 0;
      word = 0;
      envelope = 6 * SPE_COLUMNS;
      spe_pos = envelope - start_pointer * 192;
      if (spe_pos < 0) spe_pos += SPE_BYTES;
      spe_count = 0;
      action = 0;
      b1_acc = '0;
      b1_value = '0;
      b3_acc = '0;
      b3_value = '0;
      for (int i = 0; i < 192; i++) begin
        b2_acc[i] = '0;
        b2_value[i] = '0;
      end
      spe_c2 = c2;
      spe_g1 = g1;
      spe_j1 = '0;
      random_left = 0;
      last_adjust_frame = -100;
    endfunction

    function logic [7:0] random_byte();
      logic [7:0] value;
      if (random_left == 0) begin
        random_word = $urandom;
        random_left = 4;
      end
      value = random_word[7:0];
      random_word = random_word >> 8;
      random_left--;
      return value;
    endfunction

    function void start_frame();
      b1_value = b1_acc;
      b1_acc = '0;
      for (int i = 0; i < 192; i++) begin
        b2_value[i] = b2_acc[i];
        b2_acc[i] = '0;
      end
      frame_k1 = k1;
      frame_k2 = k2;
      frame_m1 = m1;
      frame_j0 = j0_message[frame % 16];
      frame_ais = ais_path;
      frame_corrupt = corrupt_a1a2;
    endfunction

    // Decide the pointer of the pointer frame that starts in this row
    function void start_pointer_row();
      action = 0;
      if (frame_ais) begin
        frame_pointer_word = 16'hFFFF;
      end else if (invalid_pointer) begin
        frame_pointer_word = pointer_word(NDF_NORMAL, 10'(1000 + frame % 20));
      end else if (request_ndf > 0) begin
        pointer = ndf_value;
        j1_offset = ndf_value;
        frame_pointer_word = pointer_word(NDF_ENABLED, 10'(ndf_value));
        request_ndf--;
        ndf_taken++;
        last_adjust_frame = frame;
      end else if (frame < opening_ndf_frames) begin
        j1_offset = pointer;
        frame_pointer_word = pointer_word(NDF_ENABLED, 10'(pointer));
        last_adjust_frame = frame;
      end else if (request_increment && frame - last_adjust_frame >= 4) begin
        last_adjust_frame = frame;
        frame_pointer_word = pointer_word(NDF_NORMAL, 10'(pointer) ^ I_BITS);
        action = 1;
        pointer = (pointer + 1) % (POINTER_MAXIMUM + 1);
        j1_offset = pointer;
        request_increment = 0;
        increments++;
      end else if (request_decrement && frame - last_adjust_frame >= 4) begin
        last_adjust_frame = frame;
        frame_pointer_word = pointer_word(NDF_NORMAL, 10'(pointer) ^ D_BITS);
        action = 2;
        pointer = (pointer + POINTER_MAXIMUM) % (POINTER_MAXIMUM + 1);
        j1_offset = pointer;
        request_decrement = 0;
        decrements++;
      end else begin
        frame_pointer_word = pointer_word(NDF_NORMAL, 10'(pointer));
        j1_offset = pointer;
      end
    endfunction

    // Next byte of the SPE sequence
    function void spe_byte(output logic [7:0] value, output logic [4:0] role);
      int spe_row;
      int spe_column;
      if (spe_pos >= SPE_BYTES) spe_pos = 0;
      if (spe_pos == 0) begin
        b3_value = b3_acc;
        b3_acc = '0;
        spe_c2 = c2;
        spe_g1 = g1;
        spe_j1 = j1_message[spe_count % 16];
        spe_count++;
      end
      spe_row = spe_pos / SPE_COLUMNS;
      spe_column = spe_pos % SPE_COLUMNS;
      spe_pos++;
      if (frame_ais) begin
        value = 8'hFF;
        role = ROLE_AIS;
        return;
      end
      if (spe_column == 0) begin
        role = ROLE_POH + 5'(spe_row);
        case (spe_row)
          0: value = spe_j1;
          1: value = b3_value;
          2: value = spe_c2;
          3: value = spe_g1;
          default: value = 8'h00;
        endcase
      end else if (spe_column < 64) begin
        role = ROLE_STUFF;
        value = 8'h00;
      end else begin
        role = ROLE_PAYLOAD;
        value = random_byte();
      end
      b3_acc ^= value;
    endfunction

    // Unscrambled byte and role at the current row and a column
    function void frame_byte(int column, output logic [7:0] value, output logic [4:0] role);
      int envelope;
      role = ROLE_TOH;
      value = 8'h00;
      if (column < TOH_COLUMNS) begin
        case (row)
          0: begin
            if (column < 192) value = (frame_corrupt && column >= 188) ? 8'h00 : 8'hF6;
            else if (column < 384) value = 8'h28;
            else if (column == 384) value = frame_j0;
            else value = 8'hCC;
          end
          1: if (column == 0) value = b1_value;
          3: begin
            if (column == 0) value = frame_pointer_word[15:8];
            else if (column < 192) value = frame_ais ? 8'hFF : 8'h93;
            else if (column == 192) value = frame_pointer_word[7:0];
            else if (column < 384) value = 8'hFF;
            else if (action == 2) spe_byte(value, role);
            else value = frame_ais ? 8'hFF : 8'h00;
          end
          4: begin
            if (column < 192) value = b2_value[column];
            else if (column == 192) value = frame_k1;
            else if (column == 384) value = frame_k2;
          end
          8: if (column == 194) value = frame_m1;
          default: ;
        endcase
        return;
      end
      if (row == 3 && column < TOH_COLUMNS + 192 && action == 1) begin
        role = ROLE_JUSTIFICATION;
        value = frame_ais ? 8'hFF : 8'h00;
        return;
      end
      envelope = ((row + 6) % ROWS) * SPE_COLUMNS + column - TOH_COLUMNS;
      if (envelope == j1_offset * 192) spe_pos = 0;
      spe_byte(value, role);
    endfunction

    // Next line word, scrambled as sent
    function line_word_t next_word();
      line_word_t result;
      logic [71:0] plain;
      logic [71:0] scrambled;
      logic [7:0] value;
      logic [4:0] role;
      int column;
      if (row == 0 && word == 0) start_frame();
      if (row == 3 && word == 0) start_pointer_row();
      for (int lane = 0; lane < LANES; lane++) begin
        column = 9 * word + lane;
        frame_byte(column, value, role);
        plain[71 - 8 * lane -: 8] = value;
        result.role[lane] = role;
        if (row >= 3 || column >= TOH_COLUMNS) b2_acc[column % 192] ^= value;
      end
      scrambled = plain ^ scrambler_word(row, word);
      b1_acc ^= fold72(scrambled);
      result.data = scrambled;
      result.frame = frame;
      result.row = row;
      result.word = word;
      word++;
      if (word == ROW_WORDS) begin
        word = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          frame++;
        end
      end
      return result;
    endfunction
  endclass

  // Expected receiver view of the words fed to the line input
  class wis_rx_model;
    wis_byte_stream payload;
    longint b1_errors;
    longint b2_errors;
    longint b3_errors;
    longint rei_l;
    longint rei_p;
    int frames;
    int last_position;
    bit frame_whole;
    bit b1_valid;
    bit b2_valid;
    bit b3_valid;
    bit b3_open;
    logic [7:0] b1_acc;
    logic [7:0] b1_value;
    logic [7:0] b2_acc [192];
    logic [7:0] b2_value [192];
    logic [7:0] b3_acc;
    logic [7:0] b3_value;
    int last_b2_errors;
    int frame_b3_errors [$];
    longint frame_payload_start [$];
    longint frame_start_cycle [$];
    longint cycles;

    function new();
      payload = new();
      last_position = -2;
    endfunction

    function void lose();
      frame_whole = 0;
      b1_valid = 0;
      b2_valid = 0;
      b3_valid = 0;
      b3_open = 0;
      last_position = -2;
    endfunction

    function void take(line_word_t item);
      logic [71:0] plain;
      logic [7:0] scrambled_byte;
      logic [7:0] value;
      logic [4:0] role;
      int column;
      int position;
      cycles++;
      if (item.row < 0) begin
        lose();
        return;
      end
      position = item.row * ROW_WORDS + item.word;
      if (position != (last_position + 1) % FRAME_WORDS) lose();
      last_position = position;
      if (position == 0) begin
        if (frame_whole) begin
          b1_value = b1_acc;
          b1_valid = 1;
          for (int i = 0; i < 192; i++) b2_value[i] = b2_acc[i];
          b2_valid = 1;
        end else begin
          b1_valid = 0;
          b2_valid = 0;
        end
        b1_acc = '0;
        for (int i = 0; i < 192; i++) b2_acc[i] = '0;
        frame_whole = 1;
        frames++;
        frame_payload_start.push_back(payload.size());
        frame_start_cycle.push_back(cycles - 1);
      end
      plain = item.data ^ scrambler_word(item.row, item.word);
      b1_acc ^= fold72(item.data);

      // Words of payload alone
      if (item.role == {9{ROLE_PAYLOAD}}) begin
        column = 9 * item.word;
        for (int lane = 0; lane < LANES; lane++) begin
          value = plain[71 - 8 * lane -: 8];
          b2_acc[(column + lane) % 192] ^= value;
          payload.push(value);
        end
        b3_acc ^= fold72(plain);
        return;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        column = 9 * item.word + lane;
        value = plain[71 - 8 * lane -: 8];
        role = item.role[lane];
        if (item.row == 1 && column == 0 && b1_valid) b1_errors += popcount8(b1_value ^ value);
        if (item.row == 4 && column < 192 && b2_valid) begin
          b2_errors += popcount8(b2_value[column] ^ value);
          if (column == 0) last_b2_errors = 0;
          last_b2_errors += popcount8(b2_value[column] ^ value);
        end
        if (item.row >= 3 || column >= TOH_COLUMNS) b2_acc[column % 192] ^= value;
        if (item.row == 8 && column == 194) rei_l += value;
        if (role >= ROLE_POH) begin
          if (role == ROLE_POH) begin
            b3_value = b3_acc;
            b3_valid = b3_open;
            b3_acc = '0;
            b3_open = 1;
          end
          if (role == ROLE_POH + 1 && b3_valid) begin
            b3_errors += popcount8(b3_value ^ value);
            frame_b3_errors.push_back(popcount8(b3_value ^ value));
          end
          if (role == ROLE_POH + 3 && value[7:4] <= 8) rei_p += value[7:4];
        end
        if (role >= ROLE_POH || role == ROLE_STUFF || role == ROLE_PAYLOAD) b3_acc ^= value;
        if (role == ROLE_AIS) b3_open = 0;
        if (role == ROLE_PAYLOAD) payload.push(value);
      end
    endfunction
  endclass

  // Checker of the transmitted line words
  class wis_tx_checker;
    wis_pcs_stream stream;
    int errors;
    int error_limit = 20;
    bit locked;
    int row;
    int word;
    int frames;
    bit frame_whole;
    bit previous_whole;
    bit disturbed;
    logic [7:0] b1_acc;
    logic [7:0] b1_value;
    logic [7:0] b2_acc [192];
    logic [7:0] b2_value [192];
    logic [7:0] b3_acc;
    logic [7:0] b3_value;
    bit b3_valid;
    logic [7:0] frame_k2 [$];
    logic [7:0] frame_m1 [$];
    logic [7:0] frame_g1 [$];
    logic [7:0] frame_c2 [$];
    logic [7:0] frame_j0 [$];
    logic [7:0] frame_j1 [$];
    realtime frame_time [$];
    logic [7:0] current_k2;
    logic [7:0] current_m1;
    logic [7:0] current_g1;
    logic [7:0] current_c2;
    logic [7:0] current_j0;
    logic [7:0] current_j1;

    // Payload tracking
    bit stream_synced = 1;
    bit search_allowed;
    bit restart_pending;
    longint restart_low;
    longint search_low;
    longint bit_position;
    bit running;
    bit filling;
    int underflows;
    int starts;
    int late_starts;
    longint data_bytes;
    longint frame_data_bytes;
    bit frame_payload_checked;
    realtime minimum_latency;
    realtime now_time;
    longint fifo_limit_bits = 34816;
    longint peak_occupancy;

    // Figures
    bit measuring;
    int measured_frames;
    longint measured_payload_bits;
    longint measured_cycles;
    longint cycles;
    longint frame_start_cycle;
    realtime relock_time;
    int relocks;

    function new(wis_pcs_stream source);
      stream = source;
      for (int i = 0; i < 192; i++) begin
        b2_acc[i] = '0;
        b2_value[i] = '0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL: %0t tx line row %0d word %0d: %s", $realtime, row, word, message);
    endfunction

    // Allow the frame and the payload stream to restart after a reset
    function void expect_restart(longint low_bits);
      disturbed = 1;
      unlock();
      stream_synced = 0;
      search_allowed = 1;
      search_low = low_bits;
    endfunction

    // Allow the payload stream alone to restart after the next fill
    function void expect_stream_restart(longint low_bits);
      restart_pending = 1;
      restart_low = low_bits;
    endfunction

    function void unlock();
      locked = 0;
      frame_whole = 0;
      previous_whole = 0;
      b3_valid = 0;
      running = 0;
      filling = 0;
    endfunction

    // Find the stream position of the first payload bytes after a restart
    function bit search(logic [63:0] bytes);
      logic [71:0] value;
      longint top;
      top = stream.total_bits() - 64;
      for (longint position = (search_low < 0 ? 0 : search_low); position <= top; position++) begin
        if (stream.bits_at(position, 64, value) && value[71:8] == bytes) begin
          bit_position = position;
          return 1;
        end
      end
      return 0;
    endfunction

    // Compare payload lanes against the stream, or recognise fill
    function int compare_payload(logic [71:0] plain, int first_lane);
      logic [71:0] expected;
      logic [71:0] mask;
      int width;
      width = 8 * (LANES - first_lane);
      mask = (first_lane == 0) ? {72{1'b1}} : {8'h00, {64{1'b1}}};
      if (stream_synced && stream.bits_at(bit_position, width, expected)) begin
        if (first_lane != 0) expected = expected >> 8;
        if (((plain ^ expected) & mask) == '0) return 1;
      end
      if (((plain ^ {9{FILL_BYTE}}) & mask) == '0) return 0;
      return -1;
    endfunction

    // After a mismatch, look for the stream again from the next row on
    function void lose_stream();
      frame_payload_checked = 0;
      running = 0;
      filling = 1;
      stream_synced = 0;
      search_allowed = 1;
      search_low = bit_position;
      disturbed = 1;
    endfunction

    // Say where in the PCS stream the bytes of a word were sent, if anywhere nearby
    function string locate(logic [71:0] plain);
      logic [71:0] value;
      longint low;
      low = bit_position - 200000;
      if (low < 0) low = 0;
      for (longint position = low; position + 64 <= stream.total_bits(); position++) begin
        if (stream.bits_at(position, 64, value) && (value[71:8] == plain[71:8] || value[71:8] == plain[63:0]))
          return $sformatf(" (sent from stream bit %0d, %0d bits from the expected place)", position, position - bit_position);
      end
      return " (nowhere in the last 200000 bits of the stream)";
    endfunction

    function void consume(int count);
      longint held;
      if (now_time < stream.time_of_bit(bit_position + 8 * count - 1) + minimum_latency)
        fail("R2: payload left before its transfer could have been written and synchronised");
      bit_position += 8 * count;
      data_bytes += count;
      frame_data_bytes += count;
      held = stream.total_bits() - bit_position;
      if (held > peak_occupancy) peak_occupancy = held;
      if (held > fifo_limit_bits) fail($sformatf("R1: %0d bits taken from the PCS but not sent, more than the FIFO holds", held));
    endfunction

    function void take_payload(logic [71:0] plain);
      int first_lane;
      int outcome;
      first_lane = (word == FIRST_PAYLOAD_WORD) ? 1 : 0;
      if (word == FIRST_PAYLOAD_WORD) filling = 0;
      outcome = compare_payload(plain, first_lane);
      // A flush that falls in the overhead part of a row lets new data follow at word 71 without fill
      if (outcome == -1 && word == FIRST_PAYLOAD_WORD && restart_pending) begin
        restart_pending = 0;
        running = 0;
        search_allowed = 1;
        search_low = restart_low;
      end
      if (outcome == -1 && word == FIRST_PAYLOAD_WORD && !running && search_allowed) begin
        if (search(plain[63:0])) begin
          stream_synced = 1;
          search_allowed = 0;
          outcome = compare_payload(plain, first_lane);
        end else begin
          fail("payload after a restart is not a later part of the PCS stream (stale or lost words)");
          search_allowed = 0;
        end
      end
      if (filling) begin
        if (outcome == 1) begin
          late_starts++;
          fail("R3: payload restarted inside a row instead of at word 71");
        end else if (outcome == -1 && stream_synced) begin
          fail($sformatf("payload after an underflow is neither fill nor the stream: %h%s", plain, locate(plain)));
          lose_stream();
        end
      end else if (running) begin
        if (outcome == 1) begin
          consume(LANES - first_lane);
        end else if (outcome == 0) begin
          underflows++;
          running = 0;
          filling = 1;
        end else begin
          fail($sformatf("payload mismatch at stream bit %0d, seen %h%s", bit_position, plain, locate(plain)));
          lose_stream();
        end
      end else begin
        if (outcome == 1) begin
          starts++;
          running = 1;
          consume(LANES - first_lane);
        end else if (outcome == 0) begin
          filling = 1;
        end else begin
          if (stream_synced) fail($sformatf("payload at word 71 is neither fill nor the next stream bytes: %h%s", plain, locate(plain)));
          lose_stream();
        end
      end
      if (outcome == 0 && restart_pending) begin
        restart_pending = 0;
        stream_synced = 0;
        search_allowed = 1;
        search_low = restart_low;
      end
    endfunction

    function void start_frame();
      if (frame_whole) begin
        b1_value = b1_acc;
        for (int i = 0; i < 192; i++) b2_value[i] = b2_acc[i];
        if (measuring && frame_payload_checked) begin
          measured_frames++;
          measured_payload_bits += 8 * frame_data_bytes;
          measured_cycles += cycles - frame_start_cycle;
        end
        frame_k2.push_back(current_k2);
        frame_m1.push_back(current_m1);
        frame_g1.push_back(current_g1);
        frame_c2.push_back(current_c2);
        frame_j0.push_back(current_j0);
        frame_j1.push_back(current_j1);
        frame_time.push_back(now_time);
      end
      previous_whole = frame_whole;
      frame_whole = 1;
      frame_payload_checked = 1;
      frame_data_bytes = 0;
      frame_start_cycle = cycles;
      b1_acc = '0;
      for (int i = 0; i < 192; i++) b2_acc[i] = '0;
      frames++;
    endfunction

    function void check_toh(int column, logic [7:0] value);
      logic [7:0] expected;
      expected = 8'h00;
      case (row)
        1: if (column == 0) begin
          if (previous_whole && value !== b1_value) fail($sformatf("B1 %h, model %h", value, b1_value));
          return;
        end
        3: begin
          if (column == 0) expected = 8'h62;
          else if (column < 192) expected = 8'h93;
          else if (column == 192) expected = 8'h0A;
          else if (column < 384) expected = 8'hFF;
        end
        4: begin
          if (column < 192) begin
            if (previous_whole && value !== b2_value[column])
              fail($sformatf("B2 byte %0d is %h, model %h", column, value, b2_value[column]));
            return;
          end
          if (column == 384) begin
            current_k2 = value;
            if (value !== 8'h00 && value !== 8'h06) fail($sformatf("K2 %h", value));
            return;
          end
        end
        8: if (column == 194) begin
          current_m1 = value;
          return;
        end
        default: ;
      endcase
      if (value !== expected) fail($sformatf("overhead column %0d is %h, expected %h", column, value, expected));
    endfunction

    function void check_poh(logic [7:0] value);
      case (row)
        0: current_j1 = value;
        1: if (b3_valid && value !== b3_value) fail($sformatf("B3 %h, model %h", value, b3_value));
        2: current_c2 = value;
        3: begin
          current_g1 = value;
          if (value[7:4] > 8) fail($sformatf("G1 REI-P above 8: %h", value));
        end
        default: if (value !== 8'h00) fail($sformatf("path overhead row %0d is %h", row, value));
      endcase
    endfunction

    // Take one transmitted word and return it with its roles
    function line_word_t take(logic [71:0] data, realtime now);
      line_word_t result;
      logic [71:0] plain;
      logic [7:0] value;
      int column;
      now_time = now;
      cycles++;
      result.data = data;
      result.row = -1;
      result.word = 0;
      result.frame = frames;
      result.role = '0;
      if ($isunknown(data)) begin
        if (locked) fail("line_tx_data is unknown");
        unlock();
        return result;
      end
      if (!locked) begin
        if (data == A1A2_WORD) begin
          locked = 1;
          disturbed = 0;
          relocks++;
          relock_time = now;
          row = 0;
          word = 21;
          frame_whole = 0;
          previous_whole = 0;
          b3_valid = 0;
        end else begin
          return result;
        end
      end
      if (row == 0 && word == 0) start_frame();
      plain = data ^ scrambler_word(row, word);
      b1_acc ^= fold72(data);
      result.row = row;
      result.word = word;

      // Section overhead of row 0
      if (row == 0 && word < TOH_WORDS) begin
        for (int lane = 0; lane < LANES; lane++) begin
          column = 9 * word + lane;
          value = data[71 - 8 * lane -: 8];
          result.role[lane] = ROLE_TOH;
          if (column < 192) begin
            if (value !== 8'hF6) begin
              if (!disturbed) fail("A1 lost");
              unlock();
              return result;
            end
          end else if (column < 384) begin
            if (value !== 8'h28) begin
              if (!disturbed) fail("A2 lost");
              unlock();
              return result;
            end
          end else if (column == 384) begin
            current_j0 = value;
          end else if (value !== 8'hCC) begin
            fail($sformatf("Z0 column %0d is %h", column, value));
          end
        end
      end else if (word < TOH_WORDS) begin
        for (int lane = 0; lane < LANES; lane++) begin
          column = 9 * word + lane;
          value = plain[71 - 8 * lane -: 8];
          result.role[lane] = ROLE_TOH;
          check_toh(column, value);
          if (row >= 3) b2_acc[column % 192] ^= value;
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          column = 9 * word + lane;
          value = plain[71 - 8 * lane -: 8];
          b2_acc[column % 192] ^= value;
          if (word < FIRST_PAYLOAD_WORD + 1) begin
            result.role[lane] = fixed_pointer_role(row, column);
            if (column == TOH_COLUMNS) begin
              if (row == 0) begin
                b3_value = b3_acc;
                b3_valid = previous_whole;
                b3_acc = '0;
              end
              check_poh(value);
            end else if (column < TOH_COLUMNS + 64 && value !== 8'h00) begin
              fail($sformatf("fixed stuff column %0d is %h", column, value));
            end
          end else begin
            result.role[lane] = ROLE_PAYLOAD;
          end
          b3_acc ^= value;
        end
        if (word >= FIRST_PAYLOAD_WORD) take_payload(plain);
      end

      word++;
      if (word == ROW_WORDS) begin
        word = 0;
        row++;
        if (row == ROWS) row = 0;
      end
      return result;
    endfunction
  endclass

  // Checker of the received payload words
  class wis_rx_checker;
    wis_byte_stream expected;
    int errors;
    int error_limit = 20;
    bit synced;
    longint position;
    longint segment_start;
    longint candidates [$];
    int dropped;
    int resyncs;
    bit resync_allowed;
    longint resync_low;
    longint words;
    longint segment_starts [$];
    longint segment_ends [$];
    int drop_limit = 64;
    int hunt_words;
    bit all_ones_allowed;
    int all_ones_words;

    function new(wis_byte_stream source);
      expected = source;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL: %0t pcs_rx_data: %s", $realtime, message);
    endfunction

    // Allow the word stream to restart at a later byte
    function void expect_restart(longint low);
      resync_allowed = 1;
      resync_low = low;
    endfunction

    function void close_segment();
      if (synced) begin
        segment_starts.push_back(segment_start);
        segment_ends.push_back(position);
      end
      synced = 0;
      candidates.delete();
    endfunction

    function void hunt(logic [127:0] data);
      longint low;
      longint top;
      top = expected.size() - 16;
      low = resync_low;
      if (low < top - 65536) low = top - 65536;
      if (low < 0) low = 0;
      candidates.delete();
      for (longint p = low; p <= top; p++) begin
        if (expected.at(p) === data[127:120] && expected.holds_word(p, data)) candidates.push_back(p + 16);
      end
    endfunction

    function void take(logic [127:0] data);
      longint kept [$];
      bit found;
      words++;
      if ($isunknown(data)) begin
        fail("unknown data with pcs_rx_valid");
        return;
      end

      // The SPE of path AIS is written until the pointer interpreter enters AIS
      if (all_ones_allowed && data == '1) begin
        all_ones_words++;
        close_segment();
        resync_allowed = 1;
        return;
      end
      if (synced) begin
        if (expected.holds_word(position, data)) begin
          position += 16;
          return;
        end

        // Whole words dropped by a full FIFO
        found = 0;
        for (int skip = 1; skip <= drop_limit && !found; skip++) begin
          if (expected.holds_word(position + 16 * skip, data)) begin
            found = 1;
            dropped += skip;
            segment_starts.push_back(segment_start);
            segment_ends.push_back(position);
            position += 16 * (skip + 1);
            segment_start = position - 16;
          end
        end
        if (found) return;
        close_segment();
        if (!resync_allowed) begin
          fail($sformatf("word %h is not the next payload (byte %0d)", data, position));
          resync_low = position;
        end
      end
      if (candidates.size() == 0) begin
        if (errors > error_limit) return;
        hunt_words = 1;
        hunt(data);
        if (candidates.size() == 0) begin
          fail($sformatf("word %h is not in the received payload", data));
          return;
        end
      end else begin
        hunt_words++;
        foreach (candidates[i]) if (expected.holds_word(candidates[i], data)) kept.push_back(candidates[i] + 16);
        candidates = kept;
        if (candidates.size() == 0) begin
          fail("received words fit no single place in the payload");
          return;
        end
      end
      if (candidates.size() == 1) begin
        synced = 1;
        resyncs++;
        resync_allowed = 0;
        position = candidates[0];
        segment_start = position - 16 * hunt_words;
        candidates.delete();
      end
    endfunction
  endclass

endpackage
