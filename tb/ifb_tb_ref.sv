// IFB testbench reference model

package ifb_tb_ref;

  // table images as the host wrote them
  logic [63:0] gain_image [8][512];
  logic [63:0] ff_image [8][512];
  logic [63:0] cons_image [4][256];
  bit [1:0] gain_written [8][512];
  bit [1:0] ff_written [8][512];
  bit [1:0] cons_written [4][256];

  // observer state of both planes and the applied kicks
  longint state [2][6];
  longint applied [8];

  // reads of table words that the bench never wrote
  int unwritten_reads;
  string unwritten_note;

  // allocation coverage
  int pattern_seen [2][16];
  int cause_seen [8][3];
  int state_high [2];
  int state_low [2];
  int prediction_high [2];
  int prediction_low [2];
  int kick_edge_seen [4];

  // arithmetic
  function automatic longint round13(longint x);
    return (x + 64'sd4096) >>> 13;
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic longint clip14(longint v);
    if (v > 8191) return 8191;
    if (v < -8192) return -8192;
    return v;
  endfunction

  function automatic longint signed16(logic [15:0] word);
    logic signed [15:0] value;
    value = word;
    return longint'(value);
  endfunction

  function automatic longint signed14(logic [13:0] word);
    logic signed [13:0] value;
    value = word;
    return longint'(value);
  endfunction

  // register addresses of the tables
  function automatic logic [15:0] gain_address(int memory, int row, int half);
    return 16'h0000 | 16'(memory << 10) | 16'(row << 1) | 16'(half);
  endfunction

  function automatic logic [15:0] ff_address(int memory, int word, int half);
    return 16'h2000 | 16'(memory << 10) | 16'(word << 1) | 16'(half);
  endfunction

  function automatic logic [15:0] cons_address(int memory, int word, int half);
    return 16'h4000 | 16'(memory << 9) | 16'(word << 1) | 16'(half);
  endfunction

  function automatic bit is_table_address(logic [15:0] address);
    return address < 16'h4800;
  endfunction

  // apply a performed half write to the images
  function automatic void image_write(logic [15:0] address, logic [31:0] data);
    int half;
    half = address[0];
    if (address < 16'h2000) begin
      gain_image[address[12:10]][address[9:1]][32 * half +: 32] = data;
      gain_written[address[12:10]][address[9:1]][half] = 1;
    end else if (address < 16'h4000) begin
      ff_image[address[12:10]][address[9:1]][32 * half +: 32] = data;
      ff_written[address[12:10]][address[9:1]][half] = 1;
    end else if (address < 16'h4800) begin
      cons_image[address[10:9]][address[8:1]][32 * half +: 32] = data;
      cons_written[address[10:9]][address[8:1]][half] = 1;
    end
  endfunction

  // expected read data of a table address (0 for unused addresses)
  function automatic logic [31:0] image_read(logic [15:0] address);
    int half;
    half = address[0];
    if (address < 16'h2000) return gain_image[address[12:10]][address[9:1]][32 * half +: 32];
    if (address < 16'h4000) return ff_image[address[12:10]][address[9:1]][32 * half +: 32];
    if (address < 16'h4800) return cons_image[address[10:9]][address[8:1]][32 * half +: 32];
    return 32'h0;
  endfunction

  function automatic void note_unwritten(string what);
    unwritten_reads++;
    if (unwritten_note == "") unwritten_note = what;
  endfunction

  // table fields
  function automatic longint gain_coef(int set, int row, int slot);
    int memory;
    int address;
    memory = slot / 4;
    address = 16 * set + row;
    if (gain_written[memory][address] != 2'b11) note_unwritten($sformatf("gain memory %0d row %0d", memory, address));
    return signed16(gain_image[memory][address][16 * (slot % 4) +: 16]);
  endfunction

  function automatic void set_gain_coef(int set, int row, int slot, longint value);
    gain_image[slot / 4][16 * set + row][16 * (slot % 4) +: 16] = 16'(value);
  endfunction

  function automatic logic [15:0] ff_field(int bunch, int kicker);
    if (ff_written[kicker][bunch / 4] != 2'b11) note_unwritten($sformatf("feedforward memory %0d word %0d", kicker, bunch / 4));
    return ff_image[kicker][bunch / 4][16 * (bunch % 4) +: 16];
  endfunction

  function automatic longint ff_value(int bunch, int kicker);
    logic [15:0] field;
    field = ff_field(bunch, kicker);
    return signed14(field[13:0]);
  endfunction

  function automatic logic [15:0] control_word(int bunch);
    logic [15:0] word;
    logic [15:0] field;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      field = ff_field(bunch, k);
      word[2 * k +: 2] = field[15:14];
    end
    return word;
  endfunction

  function automatic void set_ff(int bunch, int kicker, longint value);
    ff_image[kicker][bunch / 4][16 * (bunch % 4) +: 14] = 14'(value);
  endfunction

  function automatic void set_control(int bunch, logic [15:0] word);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) ff_image[k][bunch / 4][16 * (bunch % 4) + 14 +: 2] = word[2 * k +: 2];
  endfunction

  function automatic longint cons_coef(int plane, int pattern, int row, int slot);
    int memory;
    int word;
    memory = 2 * plane + slot / 4;
    word = 4 * pattern + row;
    if (cons_written[memory][word] != 2'b11) note_unwritten($sformatf("constrained memory %0d word %0d", memory, word));
    return signed16(cons_image[memory][word][16 * (slot % 4) +: 16]);
  endfunction

  function automatic void set_cons_coef(int plane, int pattern, int row, int slot, longint value);
    cons_image[2 * plane + slot / 4][4 * pattern + row][16 * (slot % 4) +: 16] = 16'(value);
  endfunction

  function automatic longint reading(logic [255:0] beat, int i);
    return signed16(beat[16 * i +: 16]);
  endfunction

  function automatic logic [111:0] pack_kicks(longint kicks [8]);
    logic [111:0] packed_kicks;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) packed_kicks[14 * k +: 14] = 14'(kicks[k]);
    return packed_kicks;
  endfunction

  // state prediction a and kick prediction b of one plane
  function automatic void predict(int set, int plane, output longint a [6], output longint b [4]);
    longint rounded [6];
    longint operand;
    int position;
    /* verilator unroll_disable */
    for (int j = 0; j < 6; j++) a[j] = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < 2; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        position = 32 * h + i;
        if (position < 60) begin
          if (position % 10 < 6) operand = state[plane][position % 10];
          else operand = applied[4 * plane + position % 10 - 6];
          a[position / 10] += gain_coef(set, 10 + 2 * plane + h, i) * operand;
        end
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 6; t++) rounded[t] = sat16(round13(a[t]));
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      b[k] = 0;
      /* verilator unroll_disable */
      for (int t = 0; t < 6; t++) b[k] += gain_coef(set, 14 + plane, 6 * k + t) * rounded[t];
    end
  endfunction

  // kick sums ff + round(b + FK z) at full width, without allocation
  function automatic void raw_kicks(int bunch, logic [255:0] beat_x, logic [255:0] beat_y, output longint kicks [8]);
    int set;
    logic [15:0] word;
    longint a [6];
    longint b [4];
    longint sum;
    word = control_word(bunch);
    set = word[4:0];
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      predict(set, p, a, b);
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        sum = b[r];
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) sum += gain_coef(set, r, 16 * p + i) * reading(p == 0 ? beat_x : beat_y, i);
        kicks[4 * p + r] = ff_value(bunch + 1, 4 * p + r) + round13(sum);
      end
    end
  endfunction

  // bunch 0 kicks at the start marker
  function automatic logic [111:0] start_train();
    logic [15:0] word;
    word = control_word(0);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) for (int j = 0; j < 6; j++) state[p][j] = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) applied[k] = word[5 + k] ? ff_value(0, k) : 0;
    return pack_kicks(applied);
  endfunction

  // kicks for bunch n + 1 from accepted bunch n
  function automatic logic [111:0] accept_bunch(int bunch, logic [255:0] beat_x, logic [255:0] beat_y, logic [7:0] limit);
    int set;
    logic [15:0] word;
    logic [15:0] next_word;
    longint a [2][6];
    longint b [2][4];
    longint a_plane [6];
    longint b_plane [4];
    longint kick [8];
    longint clipped [8];
    longint result [8];
    longint next_state [2][6];
    longint sum;
    longint free_sum [4];
    longint operand;
    bit saturated [8];
    int pattern;
    int free_list [4];
    int sat_list [4];
    int free_count;
    int sat_count;
    int rows;
    int served;
    int j;

    word = control_word(bunch);
    next_word = control_word(bunch + 1);
    set = word[4:0];

    // prediction with the gain set of this bunch
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      predict(set, p, a_plane, b_plane);
      /* verilator unroll_disable */
      for (int t = 0; t < 6; t++) begin
        a[p][t] = a_plane[t];
        if (round13(a_plane[t]) > 32767) prediction_high[p]++;
        if (round13(a_plane[t]) < -32768) prediction_low[p]++;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) b[p][k] = b_plane[k];
    end

    // kicks and states
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        sum = b[p][r];
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) sum += gain_coef(set, r, 16 * p + i) * reading(p == 0 ? beat_x : beat_y, i);
        kick[4 * p + r] = ff_value(bunch + 1, 4 * p + r) + round13(sum);
      end
      /* verilator unroll_disable */
      for (int t = 0; t < 6; t++) begin
        sum = a[p][t];
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) sum += gain_coef(set, 4 + t, 16 * p + i) * reading(p == 0 ? beat_x : beat_y, i);
        next_state[p][t] = sat16(round13(sum));
        if (round13(sum) > 32767) state_high[p]++;
        if (round13(sum) < -32768) state_low[p]++;
      end
    end

    // saturation flags
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      saturated[k] = 0;
      if (kick[k] < -8192 || kick[k] > 8191) begin
        saturated[k] = 1;
        cause_seen[k][0]++;
      end
      if (limit[k]) begin
        saturated[k] = 1;
        cause_seen[k][1]++;
      end
      if (!next_word[5 + k]) begin
        saturated[k] = 1;
        cause_seen[k][2]++;
      end
      if (kick[k] == 8191) kick_edge_seen[0]++;
      if (kick[k] == 8192) kick_edge_seen[1]++;
      if (kick[k] == -8192) kick_edge_seen[2]++;
      if (kick[k] == -8193) kick_edge_seen[3]++;
      clipped[k] = next_word[5 + k] ? clip14(kick[k]) : 0;
      result[k] = clipped[k];
    end

    // free kicks from the constrained gain records
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      pattern = 0;
      free_count = 0;
      sat_count = 0;
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++) begin
        if (saturated[4 * p + q]) begin
          pattern |= 1 << q;
          sat_list[sat_count++] = q;
        end else begin
          free_list[free_count++] = q;
        end
      end
      pattern_seen[p][pattern]++;
      if (pattern != 0 && pattern != 15) begin
        rows = free_count == 1 ? 2 : free_count;
        /* verilator unroll_disable */
        for (int q = 0; q < 4; q++) free_sum[q] = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < rows; i++) begin
          served = free_count == 1 ? free_list[0] : free_list[i];
          /* verilator unroll_disable */
          for (int slot = 0; slot < 6; slot++) free_sum[served] += cons_coef(p, pattern, i, slot) * next_state[p][slot];
          /* verilator unroll_disable */
          for (int slot = 6; slot < 8; slot++) begin
            j = free_count == 1 ? 2 * i + slot - 6 : slot - 6;
            if (j < sat_count) begin
              operand = clipped[4 * p + sat_list[j]] - ff_value(bunch + 1, 4 * p + sat_list[j]);
              free_sum[served] += cons_coef(p, pattern, i, slot) * operand;
            end
          end
        end
        /* verilator unroll_disable */
        for (int f = 0; f < free_count; f++)
          result[4 * p + free_list[f]] = clip14(ff_value(bunch + 1, 4 * p + free_list[f]) + round13(free_sum[free_list[f]]));
      end
    end

    // commit
    state = next_state;
    applied = result;
    return pack_kicks(result);
  endfunction

  function automatic void clear_coverage();
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int q = 0; q < 16; q++) pattern_seen[p][q] = 0;
      state_high[p] = 0;
      state_low[p] = 0;
      prediction_high[p] = 0;
      prediction_low[p] = 0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) for (int c = 0; c < 3; c++) cause_seen[k][c] = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < 4; e++) kick_edge_seen[e] = 0;
    unwritten_reads = 0;
    unwritten_note = "";
  endfunction

endpackage
