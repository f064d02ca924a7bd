module line_buffer_tb;
  import skd_pkg::*;

  localparam int MAX_HEIGHT = 16;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic step_valid = 1'b0;
  logic [PIXEL_BITS-1:0] step_pixel = '0;
  logic [WORD_PIXELS-1:0] step_position = WORD_PIXELS'(1);
  logic [20:0] step_row_select = '0;
  logic step_read = 1'b0;
  logic step_cascade = 1'b0;
  logic step_slot_end = 1'b0;
  logic step_collect = 1'b0;
  logic step_pack = 1'b0;
  logic step_pack_write = 1'b0;
  logic [8:0] step_word = '0;
  logic [8:0] step_next_word = '0;
  logic [7*PIXEL_BITS-1:0] column;

  skd_line_buffer dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step_pixel(step_pixel),
    .step_position(step_position),
    .step_row_select(step_row_select),
    .step_read(step_read),
    .step_cascade(step_cascade),
    .step_slot_end(step_slot_end),
    .step_collect(step_collect),
    .step_pack(step_pack),
    .step_pack_write(step_pack_write),
    .step_word(step_word),
    .step_next_word(step_next_word),
    .column(column)
  );

  always #5 clk = !clk;

  // reference
  // The pixels of the frame's rows, as the steps brought them. Row r of a
  // column holds row y - 6 + clamp(r, top, bottom) of column x, and row 6 is
  // the step's own pixel.
  logic [PIXEL_BITS-1:0] image [MAX_HEIGHT][MAX_WIDTH];

  typedef enum int {
    RANDOM,
    ZEROS,
    ONES,
    STRIPES,
    CHECKER,
    RAMP,
    MIXED
  } pattern_t;

  // stalls before a step: at random, and at one offset within every slot,
  // which moves by one slot step from row to row
  int stall_percent = 0;
  int stall_longest = 1;
  int sweep_length = 0;
  int border_length = 0;

  string section = "start-up";
  string sections [$];
  int section_frames [string];
  int section_steps [string];
  int section_errors [string];
  longint cycle_count = 0;
  longint steps_compared = 0;
  longint stalls_in_slot = 0;
  longint stalls_after_last_write = 0;
  longint frames_run = 0;
  int errors = 0;

  function automatic void begin_section(string name);
    section = name;
    sections.push_back(name);
    section_frames[name] = 0;
    section_steps[name] = 0;
    section_errors[name] = 0;
  endfunction

  function automatic void report(string message);
    errors++;
    section_errors[section]++;
    if (errors <= MAX_REPORTS)
      $display("line_buffer: error: cycle %0d (%s): %s", cycle_count, section, message);
  endfunction

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] pattern_pixel(pattern_t pattern, int x, int y);
    case (pattern)
      ZEROS: return '0;
      ONES: return '1;
      STRIPES: return x % 2 == 0 ? '0 : '1;
      CHECKER: return (x + y) % 2 == 0 ? '1 : '0;
      RAMP: return PIXEL_BITS'(x * 41 + y * 97);
      default: return PIXEL_BITS'($urandom());
    endcase
  endfunction

  function automatic void fill_row(pattern_t pattern, int width, int y);
    pattern_t row_pattern;
    row_pattern = pattern;
    if (pattern == MIXED)
      row_pattern = pattern_t'($urandom_range(RAMP, RANDOM));
    for (int x = 0; x < width; x++)
      image[y][x] = pattern_pixel(row_pattern, x, y);
  endfunction

  function automatic void compare(int width, int height, int y, int s, int x, logic [20:0] select);
    int source;
    logic [PIXEL_BITS-1:0] expected;
    logic [PIXEL_BITS-1:0] actual;
    steps_compared++;
    section_steps[section]++;
    for (int r = 0; r < 7; r++) begin
      source = int'(select[r*3 +: 3]);
      expected = source == 6 ? step_pixel : image[y - 6 + source][x];
      actual = column[r*PIXEL_BITS +: PIXEL_BITS];
      if ($isunknown(actual))
        report($sformatf("frame %0d (%0dx%0d) row %0d step %0d: column row %0d unknown, expected %h",
                         frames_run, width, height, y, s, r, expected));
      else if (actual !== expected)
        report($sformatf("frame %0d (%0dx%0d) row %0d step %0d: column row %0d %h, expected %h (row %0d, column %0d)",
                         frames_run, width, height, y, s, r, actual, expected, y - 6 + source, x));
    end
  endfunction

  // one cycle without a step; the step register keeps the last step
  task automatic idle(int cycles, logic hold_reset = 1'b0);
    repeat (cycles) begin
      step_valid = 1'b0;
      reset = hold_reset;
      @(negedge clk);
      cycle_count++;
    end
  endtask

  // a frame of steps as the step generator takes them, up to stop_after
  // steps (all of them if negative)
  task automatic frame(int width, int height, pattern_t pattern, int stop_after = -1);
    int last_word;
    int top;
    int bottom;
    int slot_step;
    int taken;
    logic [20:0] select;
    logic [PIXEL_BITS-1:0] pixel;
    last_word = (width - 1) / WORD_PIXELS;
    taken = 0;
    pixel = step_pixel;
    for (int y = 0; y < height + 3; y++) begin
      if (y < height)
        fill_row(pattern, width, y);
      top = y < 6 ? 6 - y : 0;
      bottom = y < height ? 6 : 5 - (y - height);
      for (int r = 0; r < 7; r++)
        select[r*3 +: 3] = 3'(r < top ? top : r > bottom ? bottom : r);
      slot_step = 0;
      for (int s = 0; s < width + 6; s++) begin
        int x;
        int word;
        int stall;
        logic real_column;
        logic first;
        x = s < 3 ? 0 : s > width + 2 ? width - 1 : s - 3;
        real_column = s >= 3 && s <= width + 2;
        word = x / WORD_PIXELS;
        first = s == 0 || (real_column && x % WORD_PIXELS == 0 && x > 0);
        slot_step = first ? 0 : slot_step + 1;
        if (y < height && s <= width + 2)
          pixel = image[y][x];

        // stalls ahead of the step
        stall = 0;
        if (sweep_length > 0 && slot_step == y % 13)
          stall += sweep_length;
        if (border_length > 0 && (s == width + 4 || s == width + 5) && chance(50))
          stall += $urandom_range(1, border_length);
        if (chance(stall_percent))
          stall += $urandom_range(1, stall_longest);
        if (stall > 0) begin
          if (slot_step > 0)
            stalls_in_slot++;
          if (s == width + 4 || s == width + 5)
            stalls_after_last_write++;
          idle(stall);
        end

        if (stop_after >= 0 && taken == stop_after)
          return;

        // the step register
        step_valid = 1'b1;
        reset = 1'b0;
        step_pixel = pixel;
        step_position = WORD_PIXELS'(1) << (x % WORD_PIXELS);
        step_row_select = select;
        step_read = slot_step == 0;
        step_cascade = slot_step == 3;
        step_slot_end = (real_column && x % WORD_PIXELS == WORD_PIXELS - 1 && x != width - 1) || s == width + 5;
        step_collect = real_column;
        step_pack = real_column && (x % WORD_PIXELS == WORD_PIXELS - 1 || x == width - 1);
        step_pack_write = (real_column && x % WORD_PIXELS == WORD_PIXELS - 1 && x != width - 1) || s == width + 3;
        step_word = 9'(word);
        step_next_word = word == last_word ? 9'd0 : 9'(word + 1);
        #1;
        compare(width, height, y, s, x, select);
        @(negedge clk);
        cycle_count++;
        taken++;
      end
    end
    frames_run++;
    section_frames[section]++;
  endtask

  // the frame-start cycle and any blanking before the next frame
  task automatic frames(int count, int min_width, int max_width, int min_height, int max_height,
                        pattern_t pattern, int longest_gap = 1);
    repeat (count) begin
      idle($urandom_range(1, longest_gap));
      frame($urandom_range(min_width, max_width), $urandom_range(min_height, max_height), pattern);
    end
  endtask

  task automatic no_stalls();
    stall_percent = 0;
    stall_longest = 1;
    sweep_length = 0;
    border_length = 0;
  endtask

  initial begin
    int seed = 1;
    int widths [$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    @(negedge clk);
    idle(4, 1'b1);
    idle(3);

    // every last-slot length, steps in every cycle
    begin_section("widths");
    no_stalls();
    widths = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 29, 30, 31, 33, 40, 41, 99, 100, 101};
    foreach (widths[w])
      frame(widths[w], 8, MIXED);

    begin_section("patterns");
    for (int pattern = RANDOM; pattern <= MIXED; pattern++) begin
      idle(1);
      frame(16, 8, pattern_t'(pattern));
      idle(1);
      frame(37, 9, pattern_t'(pattern));
      idle(2);
      frame(120, 12, pattern_t'(pattern));
    end

    // a stall at each step of a slot in turn, the first step's read
    // included, so that every access of a slot meets a stall
    begin_section("slot sweep");
    foreach (widths[w])
      for (int length = 1; length <= 9; length += 4) begin
        no_stalls();
        sweep_length = length;
        idle(1);
        frame(widths[w], 13, MIXED);
      end

    // stalls between the last word's write and the end of the row
    begin_section("right border");
    no_stalls();
    border_length = 6;
    frames(12, 16, 45, 8, 10, MIXED);
    frames(4, 16, 45, 8, 10, ZEROS);
    frames(4, 16, 45, 8, 10, ONES);

    begin_section("random stalls");
    for (int percent = 10; percent <= 90; percent += 40) begin
      no_stalls();
      stall_percent = percent;
      stall_longest = 4;
      frames(8, 16, 200, 8, 12, MIXED, 5);
    end
    no_stalls();
    stall_percent = 3;
    stall_longest = 40;
    frames(6, 16, 200, 8, 12, MIXED, 40);

    // the second macro of each line holds words 256 to 409
    begin_section("macro halves");
    no_stalls();
    widths = '{2560, 2561, 2570, 2571, 4096};
    foreach (widths[w]) begin
      stall_percent = w % 2 == 0 ? 0 : 4;
      stall_longest = 3;
      sweep_length = w % 2 == 0 ? 2 : 0;
      idle(1);
      frame(widths[w], 8, MIXED);
    end
    no_stalls();
    idle(1);
    frame(4096, 9, ONES);
    idle(1);
    frame(4096, 8, ZEROS);
    idle(1);
    frame(2600, 8, STRIPES);

    // frames of changing width back to back at the minimum blanking
    begin_section("width changes");
    no_stalls();
    stall_percent = 5;
    stall_longest = 3;
    widths = '{4096, 16, 2571, 21, 2560, 33, 17};
    foreach (widths[w]) begin
      idle(1);
      frame(widths[w], 8, MIXED);
    end

    // a frame cut at a random step by a reset of one to four cycles, then
    // whole frames
    begin_section("reset in frame");
    for (int index = 0; index < 16; index++) begin
      int width;
      no_stalls();
      stall_percent = 10;
      stall_longest = 3;
      width = $urandom_range(16, 60);
      idle(1);
      frame(width, 8, MIXED, $urandom_range(1, (width + 6) * 11 - 1));
      idle($urandom_range(1, 4), 1'b1);
      idle($urandom_range(1, 3));
      frame($urandom_range(16, 60), 8, MIXED);
    end
    idle(2);

    foreach (sections[index])
      $display("line_buffer: %s: %0d frames, %0d steps compared, %0d errors", sections[index],
               section_frames[sections[index]], section_steps[sections[index]], section_errors[sections[index]]);
    $display("line_buffer: seed %0d: %0d cycles, %0d stalls within a slot, %0d after the last word's write",
             seed, cycle_count, stalls_in_slot, stalls_after_last_write);
    $display("line_buffer: %0d steps compared, %0d failed", steps_compared, errors);
    foreach (sections[index])
      if (section_steps[sections[index]] == 0)
        $fatal(1, "line_buffer: no step compared in section %s", sections[index]);
    if (stalls_in_slot == 0 || stalls_after_last_write == 0)
      $fatal(1, "line_buffer: no stall within a slot or after the last word's write");
    if (errors != 0)
      $fatal(1, "line_buffer: %0d mismatches", errors);
    $finish;
  end

endmodule
