module delay_tb #(
  parameter int STAGES = 27,
  parameter int BITS = 87
);

  localparam int DATA_BITS = BITS > 0 ? BITS : 1;
  localparam int WORDS = (DATA_BITS + 31) / 32;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic [DATA_BITS-1:0] in_data = '0;
  logic out_valid;
  logic [DATA_BITS-1:0] out_data;

  skd_delay #(
    .STAGES(STAGES),
    .BITS(BITS)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  always #5 clk = !clk;

  // reference
  // An entry that is not known makes no claim on the outputs. Nothing is
  // claimed before the first reset, nor from an edge with scan_en high up to
  // the next reset, including items that enter after scan_en falls.
  typedef struct packed {
    logic known;
    logic valid;
    logic [DATA_BITS-1:0] data;
  } entry_t;

  entry_t line [STAGES];
  logic claimed = 1'b0;
  string section = "start-up";
  string sections [$];
  int section_items [string];
  int section_cycles [string];
  int section_unclaimed [string];
  int section_errors [string];
  longint cycle_count = 0;
  longint cycles_compared = 0;
  longint items_compared = 0;
  longint unclaimed = 0;
  int errors = 0;

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [WORDS*32-1:0] wide;
    for (int word = 0; word < WORDS; word++)
      wide[word*32 +: 32] = $urandom();
    return wide[DATA_BITS-1:0];
  endfunction

  function automatic void begin_section(string name);
    section = name;
    sections.push_back(name);
    section_items[name] = 0;
    section_cycles[name] = 0;
    section_unclaimed[name] = 0;
    section_errors[name] = 0;
  endfunction

  function automatic void advance(logic valid, logic [DATA_BITS-1:0] data, logic hold_reset, logic scan);
    for (int stage = STAGES - 1; stage > 0; stage--)
      line[stage] = line[stage-1];
    line[0] = '{known: claimed, valid: valid, data: data};
    if (scan) begin
      claimed = 1'b0;
      for (int stage = 0; stage < STAGES; stage++)
        line[stage].known = 1'b0;
    end else if (hold_reset) begin
      claimed = 1'b1;
      for (int stage = 0; stage < STAGES; stage++)
        line[stage] = '{known: 1'b1, valid: 1'b0, data: '0};
    end
  endfunction

  function automatic void report(string message);
    errors++;
    section_errors[section]++;
    if (errors <= MAX_REPORTS)
      $display("delay: error: cycle %0d (%s): %s", cycle_count, section, message);
  endfunction

  function automatic void compare();
    entry_t expected;
    expected = line[STAGES-1];
    if (!expected.known) begin
      unclaimed++;
      section_unclaimed[section]++;
      return;
    end
    cycles_compared++;
    section_cycles[section]++;
    if (out_valid !== expected.valid) begin
      report($sformatf("out_valid %b, expected %b", out_valid, expected.valid));
      return;
    end
    if (expected.valid) begin
      items_compared++;
      section_items[section]++;
      if (BITS > 0 && out_data !== expected.data)
        report($sformatf("out_data %h, expected %h", out_data, expected.data));
    end
  endfunction

  // one clock cycle: drive after the falling edge, check after the next one
  task automatic cycle(logic valid, logic hold_reset = 1'b0, logic scan = 1'b0);
    logic [DATA_BITS-1:0] data;
    data = random_data();
    in_valid = valid;
    in_data = data;
    reset = hold_reset;
    scan_en = scan;
    @(posedge clk);
    advance(valid, data, hold_reset, scan);
    cycle_count++;
    @(negedge clk);
    compare();
  endtask

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic full_load(int cycles);
    repeat (cycles) cycle(1'b1);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle(1'b0);
  endtask

  task automatic random_load(int cycles, int percent);
    repeat (cycles) cycle(chance(percent));
  endtask

  // traffic, then a reset of the given length with data in flight, then a
  // valid item in the first cycle after the reset
  task automatic reset_in_frame(int lead, int length, int percent, logic valid_in_reset);
    random_load(lead, percent);
    repeat (length) cycle(valid_in_reset ? chance(50) : 1'b0, 1'b1);
    full_load(STAGES + 1);
    random_load(2 * STAGES + 3, 50);
  endtask

  // scan_en held for the given cycles, optional unclaimed traffic, then a
  // reset and checked traffic
  task automatic scan_shift(int length, int after, int reset_length);
    full_load(STAGES + 3);
    repeat (length) cycle(chance(50), 1'b0, 1'b1);
    random_load(after, 50);
    repeat (reset_length) cycle(chance(50), 1'b1);
    full_load(2 * STAGES + 1);
    random_load(3 * STAGES, 40);
  endtask

  initial begin
    int seed = 1;
    int gaps [$];
    int bursts [$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int stage = 0; stage < STAGES; stage++)
      line[stage] = '0;
    @(negedge clk);

    begin_section("start-up");
    repeat (3) cycle(1'b0, 1'b1);
    idle(STAGES + 2);

    // many times STAGES back to back, so that any pointer wraps many times
    begin_section("wrap");
    full_load(20 * STAGES + 7);
    random_load(STAGES, 90);
    full_load(13 * STAGES + 1);

    // bursts of several lengths, then gaps at and beyond STAGES
    begin_section("stall");
    bursts = '{1, 2, STAGES - 1, STAGES, STAGES + 1, 3 * STAGES + 2};
    gaps = '{STAGES - 1, STAGES, STAGES + 1, 2 * STAGES + 3, 5 * STAGES};
    foreach (bursts[b])
      foreach (gaps[g]) begin
        full_load(bursts[b]);
        idle(gaps[g]);
      end
    full_load(4 * STAGES);
    idle(7 * STAGES + 11);
    random_load(3 * STAGES, 50);

    begin_section("bubble");
    random_load(12 * STAGES + 50, 25);
    random_load(12 * STAGES + 50, 50);
    random_load(12 * STAGES + 50, 75);
    for (int period = 2; period <= STAGES + 2; period++) begin
      // single-cycle gaps, then single-cycle valid items
      for (int index = 0; index < 3 * STAGES + 2 * period; index++)
        cycle(index % period != period - 1);
      for (int index = 0; index < 3 * STAGES + 2 * period; index++)
        cycle(index % period == period - 1);
    end
    repeat (4 * STAGES) cycle(cycle_count % 2 == 0);
    repeat (60) begin
      full_load($urandom_range(1, 2 * STAGES));
      idle($urandom_range(1, 2 * STAGES));
    end
    full_load(6 * STAGES);
    idle($urandom_range(1, 3));
    full_load(6 * STAGES);

    begin_section("reset in frame");
    for (int length = 1; length <= 3; length++) begin
      reset_in_frame(STAGES / 2 + 1, length, 100, 1'b0);
      reset_in_frame(STAGES + 3, length, 100, 1'b0);
      reset_in_frame(3 * STAGES, length, 50, 1'b0);
      reset_in_frame(1, length, 100, 1'b0);
    end
    reset_in_frame(2 * STAGES, STAGES, 100, 1'b0);
    reset_in_frame(2 * STAGES, STAGES + 3, 75, 1'b0);
    repeat (40)
      reset_in_frame($urandom_range(1, 3 * STAGES), $urandom_range(1, STAGES + 2), $urandom_range(10, 100), 1'b0);

    // an item offered at an edge with reset high is cleared with the rest
    begin_section("valid in reset");
    repeat (20)
      reset_in_frame($urandom_range(1, 3 * STAGES), $urandom_range(1, STAGES + 2), $urandom_range(10, 100), 1'b1);

    begin_section("scan shift");
    scan_shift(STAGES + 1, 0, 1);
    scan_shift(2 * STAGES + 3, STAGES, 1);
    scan_shift(3 * STAGES, 2, 3);
    scan_shift(1, 0, 1);
    scan_shift(2 * STAGES, STAGES + 4, STAGES + 1);

    begin_section("drain");
    random_load(3 * STAGES, 50);
    idle(STAGES + 2);

    foreach (sections[index])
      $display("delay: %s: %0d cycles, %0d items compared, %0d errors", sections[index],
               section_cycles[sections[index]], section_items[sections[index]], section_errors[sections[index]]);
    $display("delay: STAGES %0d BITS %0d seed %0d: %0d cycles, %0d compared, %0d unclaimed after scan or before reset",
             STAGES, BITS, seed, cycle_count, cycles_compared, unclaimed);
    $display("delay: %0d items compared, %0d failed", items_compared, errors);
    if (section_unclaimed["scan shift"] == 0)
      $fatal(1, "delay: the scan section left no cycle unclaimed");
    foreach (sections[index])
      if (section_items[sections[index]] == 0 && sections[index] != "start-up")
        $fatal(1, "delay: no item compared in section %s", sections[index]);
    if (items_compared == 0)
      $fatal(1, "delay: no item compared");
    if (errors != 0)
      $fatal(1, "delay: %0d mismatches", errors);
    $finish;
  end

endmodule
