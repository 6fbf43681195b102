  // HEAD STORE
  // Every head that a test sends is loaded from tests/cases/ into a slot, with its beats, the rows that
  // the drain must return and the sticky errors that the set shows once the head has drained.
  logic [139:0] head_beat [MAX_HEADS][MAX_BEATS];
  int           head_beats [MAX_HEADS];
  logic [127:0] head_row [MAX_HEADS][POINTS];
  logic [1:0]   head_errors [MAX_HEADS];     // sticky errors of the set after this head
  logic [1:0]   head_own_errors [MAX_HEADS]; // errors that this head raises itself
  string        head_name [MAX_HEADS];
  int           heads_loaded = 0;

  logic [31:0]  file_counts [0:16];
  logic [139:0] file_beats [0:MAX_BEATS-1];
  logic [127:0] file_rows [0:POINTS-1];
  logic [7:0]   file_errors [0:0];

  // Counts the data lines of a vector file, so that a missing or short file fails the run.
  function automatic int data_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 1 && line.substr(0, 1) != "//")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic logic [2:0] beat_target(input logic [139:0] beat);
    return beat[139:137];
  endfunction

  // Loads every head of a set and returns the slot of its first head.
  task automatic load_set(input string set, output int first, output int count);
    string folder;
    string path;
    logic [1:0] earlier;
    folder = {"tests/cases/", set, "/"};
    first  = heads_loaded;
    count  = 0;

    path = {folder, "heads.hex"};
    if (data_lines(path) < 2) begin
      fail($sformatf("vector file %s missing or empty", path));
      finish_run();
    end
    $readmemh(path, file_counts, 0, data_lines(path) - 1);
    count = int'(file_counts[0]);
    if (count < 1 || count > 16 || first + count > MAX_HEADS || data_lines(path) != count + 1) begin
      fail($sformatf("%s: %0d heads, expected 1 to 16 with one count each", path, count));
      finish_run();
    end

    earlier = 2'b00;
    for (int h = 0; h < count; h++) begin
      int slot;
      int beats;
      slot  = first + h;
      beats = int'(file_counts[1 + h]);

      path = $sformatf("%shead_%0d_in.hex", folder, h);
      if (beats < 2 || beats > MAX_BEATS || data_lines(path) != beats) begin
        fail($sformatf("%s: %0d lines, heads.hex gives %0d beats", path, data_lines(path), beats));
        finish_run();
      end
      $readmemh(path, file_beats, 0, beats - 1);
      for (int b = 0; b < beats; b++)
        head_beat[slot][b] = file_beats[b];
      head_beats[slot] = beats;
      if (beat_target(file_beats[beats - 1]) != 3'd4) begin
        fail($sformatf("%s: the last beat is not a descriptor", path));
        finish_run();
      end

      path = $sformatf("%shead_%0d_out.hex", folder, h);
      if (data_lines(path) != POINTS) begin
        fail($sformatf("%s: %0d rows, expected %0d", path, data_lines(path), POINTS));
        finish_run();
      end
      $readmemh(path, file_rows);
      for (int p = 0; p < POINTS; p++)
        head_row[slot][p] = file_rows[p];

      path = $sformatf("%shead_%0d_err.hex", folder, h);
      if (data_lines(path) != 1) begin
        fail($sformatf("%s: expected one word", path));
        finish_run();
      end
      $readmemh(path, file_errors);
      head_errors[slot]     = file_errors[0][1:0];
      head_own_errors[slot] = file_errors[0][1:0] & ~earlier;
      earlier                = file_errors[0][1:0];
      head_name[slot]       = $sformatf("%s/%0d", set, h);
    end
    heads_loaded = first + count;
    if (verbose)
      note($sformatf("loaded %0d heads of %s, %0d beats in the first", count, set, head_beats[first]));
  endtask

  // Copies a head into a new slot with its beats moved to the other buffer.
  task automatic copy_head_to_other_buffer(input int slot, output int copy);
    copy = heads_loaded;
    heads_loaded++;
    if (heads_loaded > MAX_HEADS) begin
      fail("head store full");
      finish_run();
    end
    for (int b = 0; b < head_beats[slot]; b++)
      head_beat[copy][b] = head_beat[slot][b] ^ (140'd1 << 136);
    head_beats[copy] = head_beats[slot];
    for (int p = 0; p < POINTS; p++)
      head_row[copy][p] = head_row[slot][p];
    head_errors[copy]     = head_errors[slot];
    head_own_errors[copy] = head_own_errors[slot];
    head_name[copy]       = {head_name[slot], " on the other buffer"};
  endtask

  function automatic int head_buffer(input int slot);
    return int'(head_beat[slot][head_beats[slot] - 1][136]);
  endfunction
