  // HEAD MODEL
  // The arithmetic of the Ustka-ATTN specification (Arithmetic), bit-exact, for heads that the bench
  // builds itself. It is checked against the rows of the vector sets before it is used.
  // Loop bounds are variables, so that Verilator keeps these loops as loops.
  int keys   = 64;
  int group  = 8;
  int dims   = 16;
  int points = POINTS;
  int exp2_table [17];

  function automatic int element(input logic [127:0] row, input int d);
    return int'($signed(row[8 * d +: 8]));
  endfunction

  function automatic longint floor_shift(input longint value, input int bits);
    return value >>> bits;
  endfunction

  // Round to nearest, ties to even, of acc / total, saturated to INT8.
  function automatic int normalized(input longint acc, input longint total);
    longint quotient;
    longint remainder;
    quotient  = acc / total;
    remainder = acc % total;
    if (remainder < 0) begin
      quotient  = quotient - 1;
      remainder = remainder + total;
    end
    if (2 * remainder > total || (2 * remainder == total && quotient[0]))
      quotient = quotient + 1;
    if (quotient > 127)
      return 127;
    if (quotient < -128)
      return -128;
    return int'(quotient);
  endfunction

  // Computes the drained rows and own errors of a head from its beats, with the default checks on.
  // The head must send its whole table.
  task automatic model_head(input int slot);
    logic [127:0] q_rows [POINTS];
    logic [127:0] k_rows [POINTS];
    logic [127:0] v_rows [POINTS];
    logic [31:0]  table_words [POINTS];
    bit           table_sent [64];
    bit           written [POINTS];
    int           point [POINTS];
    int           scale;
    bit           window_order;
    bit           order_error;
    bit           table_error;

    for (int i = 0; i < 17; i++)
      exp2_table[i] = int'($floor(4096.0 * (2.0 ** (i / 16.0)) + 0.5));
    for (int r = 0; r < keys; r++)
      table_sent[r] = 1'b0;
    for (int b = 0; b < head_beats[slot]; b++) begin
      logic [139:0] beat;
      beat = head_beat[slot][b];
      case (beat_target(beat))
        3'd0: q_rows[beat[135:128]] = beat[127:0];
        3'd1: k_rows[beat[135:128]] = beat[127:0];
        3'd2: v_rows[beat[135:128]] = beat[127:0];
        3'd3: if (beat[135:128] < 8'd64) begin
          table_sent[beat[133:128]] = 1'b1;
          for (int j = 0; j < 4; j++)
            table_words[4 * beat[133:128] + j] = beat[32 * j +: 32];
        end
        3'd4: begin
          scale        = int'(beat[11:0]);
          window_order = beat[16];
        end
        default: ;
      endcase
    end
    for (int r = 0; r < keys; r++)
      if (!table_sent[r]) begin
        fail($sformatf("bench: head %s sends no table beat %0d, the model needs the whole table", head_name[slot], r));
        finish_run();
      end

    order_error = 1'b0;
    for (int s = 0; s < points; s++) begin
      point[s]   = window_order ? int'(table_words[s][7:0]) : int'(table_words[s][15:8]);
      written[s] = 1'b0;
      if (!window_order && s % keys != 0 && table_words[s][31:16] < table_words[s - 1][31:16])
        order_error = 1'b1;
    end

    for (int s = 0; s < points; s++) begin
      int     base;
      longint t [64];
      longint running;
      longint acc [16];
      longint total;
      logic [127:0] row;

      base = s - s % keys;
      for (int k = 0; k < keys; k++) begin
        longint score;
        score = 0;
        for (int d = 0; d < dims; d++)
          score += element(q_rows[point[s]], d) * element(k_rows[point[base + k]], d);
        t[k] = floor_shift(score * scale, 12);
      end

      running = 0;
      total   = 0;
      for (int d = 0; d < dims; d++)
        acc[d] = 0;
      for (int g = 0; g < keys / group; g++) begin
        longint group_max;
        int     delta;
        group_max = floor_shift(t[group * g], 8);
        for (int k = group * g + 1; k < group * (g + 1); k++)
          if (floor_shift(t[k], 8) > group_max)
            group_max = floor_shift(t[k], 8);
        delta = 0;
        if (g == 0) begin
          running = group_max;
        end else if (group_max > running) begin
          delta   = group_max - running > 31 ? 31 : int'(group_max - running);
          running = group_max;
        end
        total = total >>> delta;
        for (int d = 0; d < dims; d++)
          acc[d] = acc[d] >>> delta;
        for (int k = group * g; k < group * (g + 1); k++) begin
          longint e;
          int     shift;
          int     fraction;
          int     v;
          int     p;
          e        = t[k] - (running << 8);
          shift    = -floor_shift(e, 8) > 31 ? 31 : int'(-floor_shift(e, 8));
          fraction = int'(e & 255);
          v = exp2_table[fraction >> 4] +
              (((exp2_table[(fraction >> 4) + 1] - exp2_table[fraction >> 4]) * (fraction & 15)) >> 4);
          p = v >> shift;
          total += p;
          for (int d = 0; d < dims; d++)
            acc[d] += longint'(p) * element(v_rows[point[base + k]], d);
        end
      end

      for (int d = 0; d < dims; d++)
        row[8 * d +: 8] = 8'(normalized(acc[d], total));
      head_row[slot][point[s]] = row;
      written[point[s]] = 1'b1;
    end

    table_error = 1'b0;
    for (int p = 0; p < points; p++)
      if (!written[p]) begin
        head_row[slot][p] = '0;
        table_error = 1'b1;
      end
    head_own_errors[slot] = {table_error, order_error};
  endtask

  // Compares the model with the rows and own errors that a vector set gives for one of its heads.
  task automatic check_model(input int slot);
    logic [127:0] rows [POINTS];
    logic [1:0]   errors;
    int           wrong;
    for (int p = 0; p < points; p++)
      rows[p] = head_row[slot][p];
    errors = head_own_errors[slot];
    model_head(slot);
    wrong = 0;
    for (int p = 0; p < points; p++)
      if (head_row[slot][p] !== rows[p]) begin
        if (wrong == 0)
          fail($sformatf("bench: the model gives %h for head %s point %0d, the vectors %h", head_row[slot][p],
                         head_name[slot], p, rows[p]));
        wrong++;
      end
    if (head_own_errors[slot] !== errors)
      fail($sformatf("bench: the model gives errors %b for head %s, the vectors %b", head_own_errors[slot],
                     head_name[slot], errors));
    if (wrong > 0)
      fail($sformatf("bench: the model differs from the vectors in %0d rows of head %s", wrong, head_name[slot]));
  endtask

  function automatic logic [127:0] row_near(input int center);
    logic [127:0] row;
    int value;
    for (int d = 0; d < dims; d++) begin
      value = center + random_between(-2, 2);
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      row[8 * d +: 8] = 8'(value);
    end
    return row;
  endfunction

  // Builds a head whose scores straddle a power of two in every patch. The elements of a query row are
  // near 125 in passes 0 and 2 and near -125 in passes 1 and 3, and those of a key row in patch P near
  // 2^(P+3) + w with w from -2 to 2 for each key. The scores of a query then lie within a few percent on
  // both sides of +-2^(P+14), close enough for all keys to count. Slot s names point s in both orders,
  // with rising code tags, and the beats are interleaved as the workload host sends them.
  task automatic make_wide_head(input int buffer, input logic [11:0] scale, output int slot);
    int n;
    logic [127:0] words;
    slot = heads_loaded;
    heads_loaded++;
    if (heads_loaded > MAX_HEADS) begin
      fail("head store full");
      finish_run();
    end
    n = 0;
    for (int r = 0; r < keys; r++) begin
      for (int j = 0; j < 4; j++)
        words[32 * j +: 32] = {16'(4 * r + j), 8'(4 * r + j), 8'(4 * r + j)};
      head_beat[slot][n++] = {3'd3, 1'(buffer), 8'(r), words};
      for (int p = 4 * r; p < 4 * r + 4; p++) begin
        head_beat[slot][n++] = {3'd0, 1'(buffer), 8'(p), row_near((p / 16) % 2 == 0 ? 125 : -125)};
        head_beat[slot][n++] = {3'd1, 1'(buffer), 8'(p), row_near((8 << (p / keys)) + random_between(-2, 2))};
        head_beat[slot][n++] = {3'd2, 1'(buffer), 8'(p), random_row()};
      end
    end
    head_beat[slot][n++] = {3'd4, 1'(buffer), 8'd0, 128'(scale)};
    head_beats[slot] = n;
    head_name[slot]  = $sformatf("wide/%0d with scale %h", slot, scale);
    model_head(slot);
    head_errors[slot] = head_own_errors[slot];
  endtask

  // Builds a head whose scores are all equal, so that every key of a pass gets the same p and every
  // output is the exact mean of 64 V elements. Query and key elements share their signs. The V columns
  // of patches 0 and 2 sum to odd values and those of patches 1 and 3 to 64m + 32, an exact tie, which
  // rounds down to even for m even and up for m odd. Patch 1 gets the ties that round down and patch 3
  // the others, or the other way round with raised_first. With an odd p every accumulator ends patches
  // 0 and 2 odd, so a clear at the next pass's first key that keeps any bit moves the ties that round
  // down off their result.
  task automatic make_tie_head(input int buffer, input int query_magnitude, input int key_magnitude,
                               input logic [11:0] scale, input bit raised_first, output int slot);
    int n;
    int column;
    int last;
    int residue;
    bit raised;
    logic [15:0] signs;
    logic [127:0] query;
    logic [127:0] key;
    logic [127:0] words;
    logic [127:0] values [POINTS];

    slot = heads_loaded;
    heads_loaded++;
    if (heads_loaded > MAX_HEADS) begin
      fail("head store full");
      finish_run();
    end

    signs = 16'(next_random());
    for (int d = 0; d < dims; d++) begin
      query[8 * d +: 8] = 8'(signs[d] ? -query_magnitude : query_magnitude);
      key[8 * d +: 8]   = 8'(signs[d] ? -key_magnitude : key_magnitude);
    end

    // V columns
    for (int p = 0; p < points; p++)
      for (int d = 0; d < dims; d++)
        values[p][8 * d +: 8] = 8'(random_between(-100, 100));
    for (int patch = 0; patch < points / keys; patch++) begin
      raised = (patch == 1) == raised_first;
      for (int d = 0; d < dims; d++) begin
        column = 0;
        for (int k = 0; k < keys - 1; k++)
          column += element(values[keys * patch + k], d);
        if (patch % 2 == 0) begin
          last = random_between(-100, 100);
          if ((column + last) % 2 == 0)
            last = last + 1;
        end else begin
          residue = ((raised ? 96 : 32) - column) % 128;
          if (residue < 0)
            residue += 128;
          last = chance(50) ? residue : residue - 128;
        end
        values[keys * patch + keys - 1][8 * d +: 8] = 8'(last);
      end
    end

    n = 0;
    for (int r = 0; r < keys; r++) begin
      for (int j = 0; j < 4; j++)
        words[32 * j +: 32] = {16'(4 * r + j), 8'(4 * r + j), 8'(4 * r + j)};
      head_beat[slot][n++] = {3'd3, 1'(buffer), 8'(r), words};
      for (int p = 4 * r; p < 4 * r + 4; p++) begin
        head_beat[slot][n++] = {3'd0, 1'(buffer), 8'(p), query};
        head_beat[slot][n++] = {3'd1, 1'(buffer), 8'(p), key};
        head_beat[slot][n++] = {3'd2, 1'(buffer), 8'(p), values[p]};
      end
    end
    head_beat[slot][n++] = {3'd4, 1'(buffer), 8'd0, 128'(scale)};
    head_beats[slot] = n;
    head_name[slot]  = $sformatf("tie/%0d with scale %h", slot, scale);
    model_head(slot);
    head_errors[slot] = head_own_errors[slot];

    // The model has filled its table, so the common p can be checked for the odd value that the
    // head needs.
    begin
      longint t;
      int fraction;
      int p;
      t        = floor_shift(longint'(dims * query_magnitude * key_magnitude) * scale, 12);
      fraction = int'(t & 255);
      p = exp2_table[fraction >> 4] +
          (((exp2_table[(fraction >> 4) + 1] - exp2_table[fraction >> 4]) * (fraction & 15)) >> 4);
      if (p % 2 == 0) begin
        fail($sformatf("bench: head %s has the even p %0d", head_name[slot], p));
        finish_run();
      end
    end
  endtask
