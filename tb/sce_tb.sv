`timescale 1ns/1ps

module sce_tb;

  localparam int SAMPLES = 4096;
  localparam int WORDS = 1536;
  localparam int BLOCKS = 32;
  localparam int BLOCK_PIXELS = 128;
  localparam int MAX_STRIPS = 8;
  localparam int MAX_ERRORS = 10;
  localparam int STRIP_CYCLES_LIMIT = 4400;
  localparam int STALL_RUN_LIMIT = 50000;
  localparam int STRIP_PERIOD = 4321;
  localparam int PERIOD_SLACK = 3;
  localparam int PROMPT_CYCLES = 64;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 3.7;

  localparam logic [7:0] NODE = 8'h5C;
  localparam logic [6:0] ID = 7'd0;
  localparam logic [6:0] CTRL = 7'd1;
  localparam logic [6:0] STATUS = 7'd2;
  localparam logic [6:0] STRIPS = 7'd3;
  localparam logic [6:0] LAST_DISP = 7'd4;
  localparam logic [15:0] ID_VALUE = 16'h5CE1;
  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] SF_LAST = 16'h0001;
  localparam logic [15:0] LD_LAST = 16'h0002;
  localparam logic [15:0] SUM_RANGE = 16'h0004;
  localparam logic [15:0] COUNT_RANGE = 16'h0008;
  localparam logic [15:0] CRST = 16'h8000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  sf_data = '0;
  logic        sf_valid = 1'b0;
  logic        sf_last = 1'b0;
  logic        sf_ready;
  logic [63:0] ld_data = '0;
  logic        ld_valid = 1'b0;
  logic        ld_last = 1'b0;
  logic        ld_ready;
  logic [63:0] st_data;
  logic        st_valid;
  logic        st_last;
  logic        st_ready = 1'b0;
  logic [7:0]  sc_data;
  logic        sc_valid;
  logic        sc_last;
  logic        sc_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_out;

  sce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sf_data       (sf_data),
    .sf_valid      (sf_valid),
    .sf_last       (sf_last),
    .sf_ready      (sf_ready),
    .ld_data       (ld_data),
    .ld_valid      (ld_valid),
    .ld_last       (ld_last),
    .ld_ready      (ld_ready),
    .st_data       (st_data),
    .st_valid      (st_valid),
    .st_last       (st_last),
    .st_ready      (st_ready),
    .sc_data       (sc_data),
    .sc_valid      (sc_valid),
    .sc_last       (sc_last),
    .sc_ready      (sc_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // case data
  logic [7:0]  sf_mem [MAX_STRIPS * SAMPLES];
  logic [63:0] ld_mem [MAX_STRIPS * WORDS];
  logic [7:0]  sc_mem [MAX_STRIPS * SAMPLES];
  logic [63:0] st_mem [MAX_STRIPS * WORDS];
  logic [15:0] disp_mem [MAX_STRIPS * BLOCKS];
  logic [15:0] flags_mem [MAX_STRIPS];
  logic [31:0] count_mem [1];
  int          case_strips = 0;

  // run state
  string       test_name = "";
  string       step = "start";
  string       first_error = "";
  int          errors = 0;
  logic        finished = 1'b0;
  real         clk_period = 8.333;
  int unsigned cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned watchdog_cycles = 20000;
  int unsigned random_state = 32'h2545_F491;
  logic        judging = 1'b0;
  logic        quiet = 1'b1;
  logic        outputs_cut = 1'b0;
  logic        hold_ready = 1'b0;
  logic        idle_junk = 1'b0;
  logic        prompt = 1'b0;
  real         clk_edge_time = 0.0;
  real         ring_edge_time = 0.0;

  // sample source state
  int          sf_next = 0;
  int          sf_end = 0;
  int          sf_restart_at = -1;
  int          sf_gap_percent = 0;
  int          sf_early_last = -1;
  int          sf_missing_last = -1;
  int          sf_block_from = -1;
  logic        sf_last_pause = 1'b0;

  // load source state
  int          ld_next = 0;
  int          ld_end = 0;
  int          ld_restart_at = -1;
  int          ld_gap_percent = 0;
  int          ld_early_last = -1;
  int          ld_missing_last = -1;
  int          ld_block_from = -1;
  logic        ld_last_pause = 1'b0;

  // scan converter sink state
  int          sc_first = 0;
  int          sc_strip = 0;
  int          sc_pixel = 0;
  int          sc_end = 0;
  int          sc_done = 0;
  int          sc_done_strip [MAX_STRIPS * 2];
  int unsigned sc_done_cycle [MAX_STRIPS * 2];
  int          sc_mode = READY_ALWAYS;
  logic        sc_burst_low = 1'b0;
  int          sc_burst_left = 0;
  int          sc_dropped = -1;
  int          sc_low_percent = 0;
  int unsigned sc_low_cycles = 0;
  int unsigned sc_judged_cycles = 0;
  int unsigned sc_ready_edges = 0;
  int unsigned sc_done_ready [MAX_STRIPS * 2];
  logic        strip_ended [MAX_STRIPS] = '{default: 1'b0};
  int unsigned strip_end_cycle [MAX_STRIPS];

  // store sink state
  int          st_first = 0;
  int          st_strip = 0;
  int          st_word = 0;
  int          st_end = 0;
  int          st_done = 0;
  int unsigned st_done_cycle [MAX_STRIPS * 2];
  int          st_ready_percent = 100;
  logic        drain_ended [MAX_STRIPS] = '{default: 1'b0};
  int unsigned drain_end_cycle [MAX_STRIPS];

  // ring master and monitor state
  logic        ring_busy = 1'b0;
  logic        ring_judging = 1'b0;
  int          ring_low_edges = 0;
  int          ring_settle = 0;
  logic        ring_prior_valid = 1'b0;
  logic [7:0]  ring_prior_data = '0;
  logic        ring_prior_exempt = 1'b0;
  int          ring_in_length = 0;
  logic [7:0]  ring_in_first = '0;
  logic        ring_in_read = 1'b0;
  int          ring_out_length = 0;
  logic [31:0] ring_out_word = '0;
  int          ring_runs = 0;
  logic [31:0] ring_run_word [16];
  int          ring_run_length [16];

  // register polling
  logic        polling = 1'b0;
  int          polled = 0;

  // errors and verdict
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s, first: %s", errors, test_name, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = $sformatf("%s (at %0.3f ns, %s)", message, $realtime, step);
    $display("ERROR at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, step, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4)
      judging <= 1'b1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: pixels of strip %0d at %0d of %0d strips, drain of strip %0d at word %0d of %0d strips, sample %0d, load word %0d",
                     cycle, sc_strip, sc_pixel, sc_end, st_strip, st_word, st_end, sf_next, ld_next));
      finish_run();
    end
  end

  // case files
  function automatic int data_lines(string path);
    int file;
    int lines;
    string line;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first < line.len() && line[first] != "\n" && line[first] != "\r"
          && !(line[first] == "/" && first + 1 < line.len() && line[first + 1] == "/"))
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic logic case_file(string path, int expected);
    int lines;
    lines = data_lines(path);
    if (lines < 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    if (lines != expected) begin
      fail($sformatf("case file %s holds %0d lines, %0d expected", path, lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!case_file({folder, "count.hex"}, 1)) begin
      finish_run();
      return;
    end
    $readmemh({folder, "count.hex"}, count_mem);
    case_strips = int'(count_mem[0]);
    if (case_strips < 1 || case_strips > MAX_STRIPS) begin
      fail($sformatf("case %s has %0d strips", name, case_strips));
      finish_run();
      return;
    end
    if (!case_file({folder, "sf.hex"}, case_strips * SAMPLES) || !case_file({folder, "ld.hex"}, case_strips * WORDS)
        || !case_file({folder, "sc.hex"}, case_strips * SAMPLES) || !case_file({folder, "st.hex"}, case_strips * WORDS)
        || !case_file({folder, "disp.hex"}, case_strips * BLOCKS) || !case_file({folder, "flags.hex"}, case_strips)) begin
      finish_run();
      return;
    end
    $readmemh({folder, "sf.hex"}, sf_mem);
    $readmemh({folder, "ld.hex"}, ld_mem);
    $readmemh({folder, "sc.hex"}, sc_mem);
    $readmemh({folder, "st.hex"}, st_mem);
    $readmemh({folder, "disp.hex"}, disp_mem);
    $readmemh({folder, "flags.hex"}, flags_mem);
    $display("case %s: %0d strips", name, case_strips);
  endtask

  // sample source
  function automatic logic bank_released(int strip);
    return sc_strip > strip || sc_strip == strip && sc_pixel >= SAMPLES - BLOCK_PIXELS;
  endfunction

  function automatic logic sample_last(int index);
    if (index == sf_early_last)
      return 1'b1;
    if (index == sf_missing_last)
      return 1'b0;
    return index % SAMPLES == SAMPLES - 1;
  endfunction

  always @(posedge clk) begin
    logic restart;
    logic [31:0] junk;
    if (judging && sf_valid && sf_ready) begin
      if (sf_block_from >= 0 && sf_next >= sf_block_from)
        fail($sformatf("sample %0d (strip %0d) taken, but no new strip may start", sf_next % SAMPLES, sf_next / SAMPLES));
      if (sf_next / SAMPLES - sc_first >= 2 && !bank_released(sf_next / SAMPLES - 2))
        fail($sformatf("sample %0d of strip %0d taken while strip %0d holds its bank (output at strip %0d pixel %0d)",
                       sf_next % SAMPLES, sf_next / SAMPLES, sf_next / SAMPLES - 2, sc_strip, sc_pixel));
      sf_next = sf_next + 1;
    end else if (prompt && sf_valid && sf_next % SAMPLES == 0 && sf_next / SAMPLES - sc_first >= 2
                 && strip_ended[sf_next / SAMPLES - 2] && cycle > strip_end_cycle[sf_next / SAMPLES - 2] + PROMPT_CYCLES)
      fail($sformatf("staging of strip %0d not begun %0d cycles after strip %0d ended", sf_next / SAMPLES, PROMPT_CYCLES,
                     sf_next / SAMPLES - 2));
    restart = sf_restart_at >= 0;
    if (restart) begin
      sf_next = sf_restart_at;
      sf_restart_at = -1;
    end
    junk = random_word();
    // the last sample of a strip offered every second cycle, from the cycle after the sample before it is taken
    if (sf_last_pause && judging && !restart && sf_next < sf_end && sf_next % SAMPLES == SAMPLES - 1) begin
      sf_valid <= !sf_valid;
      sf_data <= sf_mem[sf_next];
      sf_last <= sample_last(sf_next);
    end else if (sf_valid && !sf_ready && !restart) begin
    end else if (judging && sf_next < sf_end && random_below(100) >= sf_gap_percent) begin
      sf_valid <= 1'b1;
      sf_data <= sf_mem[sf_next];
      sf_last <= sample_last(sf_next);
    end else begin
      sf_valid <= 1'b0;
      sf_data <= idle_junk ? junk[7:0] : 8'h00;
      sf_last <= idle_junk ? junk[8] : 1'b0;
    end
  end

  // load source
  function automatic logic word_last(int index);
    if (index == ld_early_last)
      return 1'b1;
    if (index == ld_missing_last)
      return 1'b0;
    return index % WORDS == WORDS - 1;
  endfunction

  always @(posedge clk) begin
    logic restart;
    logic [63:0] junk;
    if (judging && ld_valid && ld_ready) begin
      if (ld_block_from >= 0 && ld_next >= ld_block_from)
        fail($sformatf("load word %0d (strip %0d) taken, but no new strip may start", ld_next % WORDS, ld_next / WORDS));
      if (ld_next / WORDS - st_first >= 2 && st_strip <= ld_next / WORDS - 2)
        fail($sformatf("load word %0d of strip %0d taken before the drain of strip %0d finished (drain at strip %0d word %0d)",
                       ld_next % WORDS, ld_next / WORDS, ld_next / WORDS - 2, st_strip, st_word));
      ld_next = ld_next + 1;
    end else if (prompt && ld_valid && ld_next % WORDS == 0 && ld_next / WORDS - st_first >= 2
                 && drain_ended[ld_next / WORDS - 2] && cycle > drain_end_cycle[ld_next / WORDS - 2] + PROMPT_CYCLES)
      fail($sformatf("load of strip %0d not begun %0d cycles after the drain of strip %0d", ld_next / WORDS, PROMPT_CYCLES,
                     ld_next / WORDS - 2));
    restart = ld_restart_at >= 0;
    if (restart) begin
      ld_next = ld_restart_at;
      ld_restart_at = -1;
    end
    junk = {random_word(), random_word()};
    // the last word of a fill offered every second cycle, from the cycle after the word before it is taken
    if (ld_last_pause && judging && !restart && ld_next < ld_end && ld_next % WORDS == WORDS - 1) begin
      ld_valid <= !ld_valid;
      ld_data <= ld_mem[ld_next];
      ld_last <= word_last(ld_next);
    end else if (ld_valid && !ld_ready && !restart) begin
    end else if (judging && ld_next < ld_end && random_below(100) >= ld_gap_percent) begin
      ld_valid <= 1'b1;
      ld_data <= ld_mem[ld_next];
      ld_last <= word_last(ld_next);
    end else begin
      ld_valid <= 1'b0;
      ld_data <= idle_junk ? junk : 64'h0;
      ld_last <= idle_junk ? junk[63] : 1'b0;
    end
  end

  // port controls change only at their clock's edges
  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // scan mode takes the resets straight from the pins, so it is left out
  always @(sf_ready or ld_ready or st_valid or st_last or sc_valid or sc_last or st_data or sc_data) begin
    if (judging && !scan_mode && $realtime != clk_edge_time)
      fail("a clk port output changed between clk edges");
  end

  always @(ring_out_valid or ring_out_data) begin
    if (judging && !scan_mode && $realtime != ring_edge_time)
      fail("a ring output changed between ring_clk edges");
  end

  // closed ports
  always @(posedge clk) begin
    if (judging && quiet && (sf_ready || ld_ready || st_valid || st_last || sc_valid || sc_last))
      fail($sformatf("ports must be closed: sf_ready %b ld_ready %b st_valid %b st_last %b sc_valid %b sc_last %b",
                     sf_ready, ld_ready, st_valid, st_last, sc_valid, sc_last));
  end

  // scan converter sink
  function automatic string pixel_name(int strip, int pixel);
    int block;
    block = pixel / BLOCK_PIXELS;
    return $sformatf("strip %0d pixel %0d (block %0d beam %0d depth %0d)", strip, pixel, block,
                     (pixel % BLOCK_PIXELS) / 16, 16 * block + pixel % 16);
  endfunction

  always @(posedge clk) begin
    logic boundary;
    logic low;
    if (quiet) begin
      sc_strip = sc_first;
      sc_pixel = 0;
    end
    if (judging && !quiet && !outputs_cut && sc_valid) begin
      if (sc_strip >= sc_end)
        fail($sformatf("sc_valid high with no pixel expected (data %02h last %b)", sc_data, sc_last));
      else if (sf_next < (sc_strip + 1) * SAMPLES || ld_next < (sc_strip + 1) * WORDS)
        fail($sformatf("output of strip %0d before it was staged and loaded (sample %0d, load word %0d)", sc_strip, sf_next, ld_next));
      else if (sc_data !== sc_mem[sc_strip * SAMPLES + sc_pixel] || sc_last !== (sc_pixel == SAMPLES - 1))
        fail($sformatf("%s: sc_data %02h sc_last %b, expected %02h %b", pixel_name(sc_strip, sc_pixel), sc_data, sc_last,
                       sc_mem[sc_strip * SAMPLES + sc_pixel], sc_pixel == SAMPLES - 1));
      else if (sc_ready) begin
        sc_pixel++;
        if (sc_pixel == SAMPLES) begin
          sc_done_strip[sc_done] = sc_strip;
          sc_done_cycle[sc_done] = cycle;
          sc_done_ready[sc_done] = sc_ready_edges;
          strip_ended[sc_strip] = 1'b1;
          strip_end_cycle[sc_strip] = cycle;
          sc_done++;
          sc_strip++;
          sc_pixel = 0;
        end
      end
    end

    // the ready pattern looks only at pixels already taken, never at sc_valid
    if (sc_mode == READY_STALL) begin
      if (sc_burst_left == 0) begin
        sc_burst_low = !sc_burst_low;
        sc_burst_left = sc_burst_low ? 1 + random_below(400) : 1 + random_below(935);
      end
      sc_burst_left--;
      boundary = (sc_pixel % BLOCK_PIXELS == 0 || sc_pixel % BLOCK_PIXELS == BLOCK_PIXELS - 1)
                 && sc_strip * SAMPLES + sc_pixel != sc_dropped;
      if (boundary)
        sc_dropped = sc_strip * SAMPLES + sc_pixel;
      sc_ready <= !sc_burst_low && !boundary;
      if (judging && (sc_burst_low || boundary))
        sc_low_cycles++;
    end else if (sc_mode == READY_RANDOM) begin
      low = random_below(100) < sc_low_percent;
      sc_ready <= !low;
      if (judging && low)
        sc_low_cycles++;
    end else begin
      sc_ready <= 1'b1;
    end
    if (hold_ready)
      sc_ready <= 1'b0;
    if (judging)
      sc_judged_cycles++;
    if (sc_ready)
      sc_ready_edges++;
  end

  // store sink
  function automatic string word_name(int strip, int word);
    string bank;
    int address;
    address = word % 512;
    bank = word < 512 ? "R" : word < 1024 ? "C0" : "C1";
    return $sformatf("strip %0d word %0d (%s beam %0d word %0d)", strip, word, bank, address / 64, address % 64);
  endfunction

  always @(posedge clk) begin
    if (quiet) begin
      st_strip = st_first;
      st_word = 0;
    end
    if (judging && !quiet && !outputs_cut && st_valid) begin
      if (st_strip >= st_end)
        fail($sformatf("st_valid high with no drain expected (data %016h last %b)", st_data, st_last));
      else if (st_strip > sc_strip || st_strip == sc_strip && sc_pixel < SAMPLES - BLOCK_PIXELS)
        fail($sformatf("drain of strip %0d offered while its output is at strip %0d pixel %0d", st_strip, sc_strip, sc_pixel));
      else if (st_data !== st_mem[st_strip * WORDS + st_word] || st_last !== (st_word == WORDS - 1))
        fail($sformatf("%s: st_data %016h st_last %b, expected %016h %b", word_name(st_strip, st_word), st_data, st_last,
                       st_mem[st_strip * WORDS + st_word], st_word == WORDS - 1));
      else if (st_ready) begin
        st_word++;
        if (st_word == WORDS) begin
          st_done_cycle[st_done] = cycle;
          drain_ended[st_strip] = 1'b1;
          drain_end_cycle[st_strip] = cycle;
          st_done++;
          st_strip++;
          st_word = 0;
        end
      end
    end
    if (prompt && !st_valid && st_word == 0 && st_strip < st_end && strip_ended[st_strip]
        && cycle > strip_end_cycle[st_strip] + PROMPT_CYCLES)
      fail($sformatf("drain of strip %0d not offered %0d cycles after its last pixel", st_strip, PROMPT_CYCLES));
    st_ready <= random_below(100) < st_ready_percent && !hold_ready;
  end

  // ring monitor
  always @(posedge ring_clk) begin
    logic position_exempt;
    if (!ring_rst_n) begin
      if (ring_low_edges >= (scan_mode ? 1 : 3) && ring_out_valid)
        fail($sformatf("ring_out_valid high %0d ring_clk edges into ring reset%s", ring_low_edges,
                       scan_mode ? " in scan mode" : ""));
      ring_low_edges++;
      ring_settle = 0;
      ring_judging = 1'b0;
    end else begin
      ring_low_edges = 0;
      if (ring_judging) begin
        if (ring_out_valid !== ring_prior_valid)
          fail($sformatf("ring_out_valid %b, but ring_in_valid was %b one ring_clk cycle before", ring_out_valid, ring_prior_valid));
        else if (ring_prior_valid && !ring_prior_exempt && ring_out_data !== ring_prior_data)
          fail($sformatf("ring_out_data %02h, but ring_in_data was %02h one ring_clk cycle before", ring_out_data, ring_prior_data));
      end
      if (ring_settle < 4)
        ring_settle++;
      else if (!ring_judging && !ring_in_valid)
        ring_judging = 1'b1;
    end

    // runs that come back
    if (ring_out_valid) begin
      if (ring_out_length < 4)
        ring_out_word[8 * (3 - ring_out_length) +: 8] = ring_out_data;
      ring_out_length++;
    end else if (ring_out_length != 0) begin
      ring_run_word[ring_runs % 16] = ring_out_word;
      ring_run_length[ring_runs % 16] = ring_out_length;
      ring_runs++;
      ring_out_length = 0;
      ring_out_word = '0;
    end

    // bytes that a read addressed to the node may replace
    position_exempt = 1'b0;
    if (ring_in_valid) begin
      if (ring_in_length == 0)
        ring_in_first = ring_in_data;
      if (ring_in_length == 1)
        ring_in_read = ring_in_first == NODE && !ring_in_data[7];
      position_exempt = ring_in_read && (ring_in_length == 2 || ring_in_length == 3);
      ring_in_length++;
    end else begin
      ring_in_length = 0;
      ring_in_read = 1'b0;
    end
    ring_prior_valid = ring_in_valid;
    ring_prior_data = ring_in_data;
    ring_prior_exempt = position_exempt;
  end

  // ring master
  task automatic ring_lock();
    @(posedge ring_clk);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // inputs change a little after the edge, so the design samples them cleanly
  task automatic ring_byte(input logic [7:0] value);
    #(1.0);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(posedge ring_clk);
  endtask

  task automatic ring_idle(input int count);
    #(1.0);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic ring_packet(input logic [31:0] packet);
    for (int i = 3; i >= 0; i--)
      ring_byte(packet[8 * i +: 8]);
    ring_idle(1);
  endtask

  // a packet that does not come back is sent again
  task automatic ring_access(input logic [7:0] node, input logic write, input logic [6:0] register,
                             input logic [15:0] data, output logic [15:0] value);
    int runs;
    logic [31:0] packet;
    logic [31:0] back;
    logic done;
    packet = {node, write, register, data};
    done = 1'b0;
    value = '0;
    ring_lock();
    for (int attempt = 0; attempt < 6 && !done; attempt++) begin
      runs = ring_runs;
      ring_packet(packet);
      for (int wait_edges = 0; wait_edges < 10 && ring_runs == runs; wait_edges++)
        @(posedge ring_clk);
      if (ring_runs != runs) begin
        back = ring_run_word[runs % 16];
        if (ring_run_length[runs % 16] != 4 || back[31:16] != packet[31:16])
          fail($sformatf("ring packet %08h came back as %0d bytes %08h", packet, ring_run_length[runs % 16], back));
        value = back[15:0];
        done = 1'b1;
      end
    end
    if (!done)
      fail($sformatf("ring packet %08h did not come back after six tries", packet));
    ring_unlock();
  endtask

  task automatic ring_read(input logic [6:0] register, output logic [15:0] value);
    ring_access(NODE, 1'b0, register, 16'h0000, value);
  endtask

  task automatic ring_write(input logic [6:0] register, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(NODE, 1'b1, register, data, ignored);
  endtask

  task automatic expect_register(input logic [6:0] register, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(register, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %04h, expected %04h", what, register, value, expected));
  endtask

  // displacement and strip count
  function automatic int output_block();
    return sc_strip * BLOCKS + sc_pixel / BLOCK_PIXELS;
  endfunction

  function automatic logic displacement_seen(logic [15:0] value, int from, int to, logic reset_value);
    if (reset_value && value == 16'h0000)
      return 1'b1;
    for (int block = from - 2; block <= to + 2; block++)
      if (block >= 0 && block < BLOCKS * case_strips && disp_mem[block] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [15:0] case_flags(input int first, input int strips);
    logic [15:0] flags;
    flags = '0;
    for (int strip = first; strip < first + strips && strip < case_strips; strip++)
      flags |= flags_mem[strip] & (SUM_RANGE | COUNT_RANGE);
    return flags;
  endfunction

  // after each strip LAST_DISP is read first, in the gap before the next strip's first block can finish
  task automatic watch_registers();
    logic [15:0] value;
    logic [15:0] required;
    logic [15:0] allowed;
    int from;
    int strip;
    while (polling) begin
      if (sc_done > polled) begin
        strip = sc_done_strip[polled];
        while (cycle < sc_done_cycle[polled] + 150)
          @(posedge clk);
        ring_read(LAST_DISP, value);
        if (value !== disp_mem[strip * BLOCKS + BLOCKS - 1])
          fail($sformatf("LAST_DISP after strip %0d reads %04h, expected %04h (block 31)", strip, value,
                         disp_mem[strip * BLOCKS + BLOCKS - 1]));
        ring_read(STRIPS, value);
        if (value !== 16'(polled + 1))
          fail($sformatf("STRIPS after strip %0d reads %0d, expected %0d", strip, value, polled + 1));
        required = case_flags(sc_first, strip - sc_first + 1);
        allowed = required | (strip + 1 < sc_end ? case_flags(strip + 1, 1) : 16'h0000);
        ring_read(STATUS, value);
        if ((value & required) != required || (value & ~allowed) != 16'h0000)
          fail($sformatf("STATUS after strip %0d reads %04h, expected %04h (with at most %04h)", strip, value, required, allowed));
        polled++;
      end else begin
        from = output_block();
        ring_read(LAST_DISP, value);
        if (!displacement_seen(value, from, output_block(), from < 3))
          fail($sformatf("LAST_DISP reads %04h while the output is in blocks %0d to %0d, which are not near any such displacement",
                         value, from, output_block()));
        repeat (2)
          @(posedge ring_clk);
      end
    end
  endtask

  // stream setup
  task automatic plan_stream(input int first, input int strips);
    sf_restart_at = first * SAMPLES;
    ld_restart_at = first * WORDS;
    sf_end = (first + strips) * SAMPLES;
    ld_end = (first + strips) * WORDS;
    sc_first = first;
    st_first = first;
    sc_end = first + strips;
    st_end = first + strips;
  endtask

  task automatic wait_clk(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic wait_outputs();
    wait (sc_strip >= sc_end && st_strip >= st_end);
  endtask

  task automatic power_up();
    #(400.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    wait_ring(8);
  endtask

  // ENABLE goes first, so the strips are held by CRST alone until it is cleared
  task automatic open_engine();
    step = "enable";
    ring_write(CTRL, ENABLE);
    expect_register(STATUS, CRST, "STATUS before CRST is cleared");
    wait_clk(60);
    step = "clear CRST";
    clear_crst();
  endtask

  task automatic clear_crst();
    quiet = 1'b0;
    ring_write(STATUS, CRST);
  endtask

  task automatic final_registers(input logic [15:0] ctrl, input logic [15:0] status, input int strips, input int last_block);
    step = "final registers";
    expect_register(ID, ID_VALUE, "ID");
    expect_register(CTRL, ctrl, "CTRL at the end");
    expect_register(STATUS, status, "STATUS at the end");
    expect_register(STRIPS, 16'(strips), "STRIPS at the end");
    expect_register(LAST_DISP, last_block < 0 ? 16'h0000 : disp_mem[last_block], "LAST_DISP at the end");
  endtask

  // nothing more comes out once the expected strips are done
  task automatic settle(input int count);
    step = "settle";
    wait_clk(count);
  endtask

  task automatic run_stream(input int strips);
    plan_stream(0, strips);
    power_up();
    open_engine();
    step = "stream";
    polling = 1'b1;
    fork
      watch_registers();
    join_none
    wait_outputs();
    wait (polled >= strips);
    polling = 1'b0;
    settle(200);
    final_registers(ENABLE, case_flags(0, strips), strips, strips * BLOCKS - 1);
  endtask

  // engine cycles between the last pixels of two strips, counted as edges with sc_ready high
  function automatic int engine_cycles(input int strip);
    return int'(sc_done_ready[strip] - sc_done_ready[strip - 1]);
  endfunction

  // tests
  task automatic test_workload();
    int interval;
    int longest;
    load_case("stream");
    prompt = 1'b1;
    watchdog_cycles = 45000;
    run_stream(case_strips);
    longest = 0;
    for (int strip = 1; strip < sc_done; strip++) begin
      interval = int'(sc_done_cycle[strip] - sc_done_cycle[strip - 1]);
      $display("strip %0d ended %0d cycles after strip %0d", strip, interval, strip - 1);
      if (strip >= 2 && interval > longest)
        longest = interval;
      if (strip >= 2 && interval != STRIP_PERIOD)
        fail($sformatf("strip %0d ended %0d cycles after strip %0d, the strip period is %0d", strip, interval, strip - 1,
                       STRIP_PERIOD));
    end
    $display("FIGURE strip_cycles %0d", longest);
    if (longest >= STRIP_CYCLES_LIMIT)
      fail($sformatf("steady-state strip period %0d cycles, limit %0d", longest, STRIP_CYCLES_LIMIT));
  endtask

  task automatic test_stall();
    int unsigned last;
    int engine;
    load_case("stream");
    sc_mode = READY_STALL;
    prompt = 1'b1;
    watchdog_cycles = 60000;
    run_stream(case_strips);
    for (int strip = 1; strip < sc_done; strip++) begin
      engine = engine_cycles(strip);
      $display("strip %0d ended %0d cycles after strip %0d, %0d of them with sc_ready high", strip,
               sc_done_cycle[strip] - sc_done_cycle[strip - 1], strip - 1, engine);
      if (strip >= 2 && (engine < STRIP_PERIOD - PERIOD_SLACK || engine > STRIP_PERIOD + PERIOD_SLACK))
        fail($sformatf("strip %0d took %0d engine cycles after strip %0d, %0d expected", strip, engine, strip - 1, STRIP_PERIOD));
    end
    last = sc_done_cycle[sc_done - 1] > st_done_cycle[st_done - 1] ? sc_done_cycle[sc_done - 1] : st_done_cycle[st_done - 1];
    $display("sc_ready was low in %0d of %0d cycles", sc_low_cycles, sc_judged_cycles);
    $display("FIGURE stall_run_cycles %0d", last - release_cycle);
    if (last - release_cycle >= STALL_RUN_LIMIT)
      fail($sformatf("stall run took %0d cycles, limit %0d", last - release_cycle, STALL_RUN_LIMIT));
  endtask

  task automatic test_edges();
    load_case("edges");
    prompt = 1'b1;
    watchdog_cycles = 32000;
    run_stream(case_strips);
  endtask

  task automatic test_history();
    logic [15:0] flags;
    load_case("history");
    prompt = 1'b1;
    watchdog_cycles = 20000;
    run_stream(case_strips);
    flags = case_flags(0, case_strips);
    step = "clear range flags";
    if (flags != (SUM_RANGE | COUNT_RANGE))
      fail($sformatf("history case raises flags %04h, both range flags expected", flags));
    ring_write(STATUS, SUM_RANGE);
    expect_register(STATUS, COUNT_RANGE, "STATUS after SUM_RANGE is cleared");
    ring_write(STATUS, COUNT_RANGE);
    expect_register(STATUS, 16'h0000, "STATUS after COUNT_RANGE is cleared");
  endtask

  task automatic test_backpressure();
    load_case("stream");
    sf_gap_percent = 25;
    ld_gap_percent = 25;
    sf_last_pause = 1'b1;
    ld_last_pause = 1'b1;
    st_ready_percent = 70;
    sc_mode = READY_RANDOM;
    sc_low_percent = 25;
    idle_junk = 1'b1;
    watchdog_cycles = 45000;
    run_stream(4);
  endtask

  // drains slower than the strips hold each load back until its bank is drained, and ENABLE ends the stream
  task automatic test_drains();
    load_case("stream");
    st_ready_percent = 40;
    watchdog_cycles = 40000;
    plan_stream(0, 3);
    sf_end = 5 * SAMPLES;
    ld_end = 5 * WORDS;
    power_up();
    open_engine();
    step = "stream";
    wait (sf_next >= 2 * SAMPLES + 64);
    step = "ENABLE cleared in strip 2";
    sf_block_from = 3 * SAMPLES;
    ld_block_from = 3 * WORDS;
    ring_write(CTRL, 16'h0000);
    wait_outputs();
    if (st_done != 3)
      fail($sformatf("%0d drains for 3 strips", st_done));
    settle(3000);
    final_registers(16'h0000, 16'h0000, 3, 3 * BLOCKS - 1);
  endtask

  task automatic check_error_flag(input logic [15:0] flag, input string what);
    step = what;
    wait_ring(12);
    expect_register(STATUS, flag, {"STATUS after ", what});
    ring_write(STATUS, flag);
    expect_register(STATUS, 16'h0000, {"STATUS after clearing ", what});
  endtask

  task automatic test_last_errors();
    load_case("stream");
    sf_early_last = 1000;
    sf_missing_last = SAMPLES + SAMPLES - 1;
    ld_early_last = 2 * WORDS + 700;
    ld_missing_last = 3 * WORDS + WORDS - 1;
    watchdog_cycles = 36000;
    plan_stream(0, 4);
    power_up();
    open_engine();
    wait (sf_next > sf_early_last);
    check_error_flag(SF_LAST, "sf_last on sample 1000");
    wait (sf_next > sf_missing_last);
    check_error_flag(SF_LAST, "no sf_last on sample 4095");
    wait (ld_next > ld_early_last);
    check_error_flag(LD_LAST, "ld_last on word 700");
    wait (ld_next > ld_missing_last);
    check_error_flag(LD_LAST, "no ld_last on word 1535");
    step = "stream";
    wait_outputs();
    settle(200);
    final_registers(ENABLE, 16'h0000, 4, 4 * BLOCKS - 1);
  endtask

  // compute reset at an offset from the clk edge, with the sources pointed at a strip's first sample and word
  task automatic compute_reset(input int restart, input int strips, input real low_ns);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    $display("compute reset at cycle %0d: sample %0d, load word %0d, output strip %0d pixel %0d, drain strip %0d word %0d",
             cycle, sf_next, ld_next, sc_strip, sc_pixel, st_strip, st_word);
    repeat (3)
      @(posedge clk);
    #(clk_period * 0.25);
    quiet = 1'b1;
    plan_stream(restart, strips);
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // compute reset in scan mode, where the pin clears the port registers at the next edge. sc_ready and st_ready
  // are held low first so that sc_valid and st_valid stay high until the reset closes them
  task automatic scan_compute_reset(input int restart, input int strips);
    scan_mode = 1'b1;
    hold_ready = 1'b1;
    wait_clk(4);
    #(clk_period * 0.37);
    if (!sc_valid || !st_valid)
      fail($sformatf("sc_valid %b st_valid %b with sc_ready and st_ready low, both must be high before the reset",
                     sc_valid, st_valid));
    outputs_cut = 1'b1;
    rst_n = 1'b0;
    $display("compute reset in scan mode at cycle %0d: output strip %0d pixel %0d, drain strip %0d word %0d",
             cycle, sc_strip, sc_pixel, st_strip, st_word);
    @(posedge clk);
    #(clk_period * 0.25);
    if (sf_ready || ld_ready || st_valid || st_last || sc_valid || sc_last)
      fail($sformatf("one edge into compute reset in scan mode: sf_ready %b ld_ready %b st_valid %b st_last %b sc_valid %b sc_last %b",
                     sf_ready, ld_ready, st_valid, st_last, sc_valid, sc_last));
    quiet = 1'b1;
    outputs_cut = 1'b0;
    hold_ready = 1'b0;
    plan_stream(restart, strips);
    #(4.0 * RING_PERIOD);
    rst_n = 1'b1;
    wait_clk(4);
    scan_mode = 1'b0;
  endtask

  task automatic restart_after_reset(input int strips_done, input string where);
    wait_clk(300);
    expect_register(STATUS, CRST, {"STATUS after compute reset ", where});
    expect_register(CTRL, ENABLE, {"CTRL after compute reset ", where});
    expect_register(STRIPS, 16'(strips_done), {"STRIPS after compute reset ", where});
    step = {"restart after compute reset ", where};
    clear_crst();
  endtask

  task automatic test_reset_compute();
    logic [15:0] value;
    load_case("stream");
    watchdog_cycles = 65000;
    plan_stream(0, 2);
    power_up();
    open_engine();

    // in the first fill, with strip 1 loading and strip 0 staging
    wait (ld_next >= WORDS + 200);
    step = "reset in the first fill";
    compute_reset(0, 1, 4.0 * RING_PERIOD);
    restart_after_reset(0, "in the first fill");

    // in mid-strip
    wait (sc_strip == 0 && sc_pixel >= 1800);
    step = "reset in mid-strip";
    compute_reset(1, 2, 4.0 * RING_PERIOD);
    restart_after_reset(0, "in mid-strip");

    // in mid-drain, with the shortest reset
    wait (st_strip == 1 && st_word >= 300);
    step = "reset in mid-drain";
    compute_reset(3, 1, 3.1 * RING_PERIOD);
    ring_read(LAST_DISP, value);
    if (!displacement_seen(value, 2 * BLOCKS - 1, 2 * BLOCKS, 1'b0))
      fail($sformatf("LAST_DISP after compute reset in mid-drain reads %04h", value));
    restart_after_reset(1, "in mid-drain");
    wait_outputs();
    settle(200);
    final_registers(ENABLE, 16'h0000, 2, 4 * BLOCKS - 1);

    // in scan mode, in the drain of strip 4 with strip 5 in output
    step = "strips 4 and 5";
    plan_stream(4, 2);
    wait (st_strip == 4 && st_word >= 600 && sc_strip == 5);
    step = "reset in scan mode";
    scan_compute_reset(5, 1);
    restart_after_reset(3, "in scan mode");
    wait_outputs();
    settle(200);
    final_registers(ENABLE, 16'h0000, 4, 6 * BLOCKS - 1);
  endtask

  // ring reset that starts between two bytes of a write of ENABLE
  task automatic ring_reset_in_packet();
    ring_lock();
    ring_byte(NODE);
    ring_byte({1'b1, CTRL});
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    $display("ring reset in a packet at cycle %0d: output strip %0d pixel %0d", cycle, sc_strip, sc_pixel);
    ring_byte(8'h00);
    ring_byte(8'h01);
    ring_idle(4);
    #(RING_PERIOD * 0.55);
    ring_rst_n = 1'b1;
    ring_packet({NODE, 1'b1, CTRL, ENABLE});
    wait_ring(8);
    ring_unlock();
  endtask

  // ring reset with the ring idle, then a read of ID in the first cycle after it
  task automatic ring_reset_idle();
    int runs;
    logic [31:0] back;
    ring_lock();
    #(RING_PERIOD * 0.45);
    ring_rst_n = 1'b0;
    $display("ring reset at cycle %0d: output strip %0d pixel %0d", cycle, sc_strip, sc_pixel);
    wait_ring(5);
    #(RING_PERIOD * 0.2);
    ring_rst_n = 1'b1;
    runs = ring_runs;
    ring_packet({NODE, 1'b0, ID, 16'h0000});
    wait_ring(8);
    if (ring_runs != runs && ring_run_length[runs % 16] == 4) begin
      back = ring_run_word[runs % 16];
      if (back != {NODE, 1'b0, ID, 16'h0000})
        fail($sformatf("read in the first cycle after ring reset came back modified as %08h", back));
    end
    ring_unlock();
  endtask

  // the run is busy from inside the reset, so a node must not take the packet at its end
  task automatic ring_reset_in_run(input int offset);
    ring_lock();
    ring_byte(8'h00);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    ring_byte(8'h00);
    for (int i = 0; i < 4; i++)
      ring_byte(8'h00);
    #(RING_PERIOD * 0.6);
    ring_rst_n = 1'b1;
    for (int i = 0; i < offset; i++)
      ring_byte(8'h00);
    ring_packet({NODE, 1'b1, CTRL, ENABLE});
    wait_ring(8);
    ring_unlock();
    expect_register(CTRL, 16'h0000, $sformatf("CTRL after a write that ends a run %0d cycles after ring reset", offset));
  endtask

  // ring reset with the ring idle, then a packet whose first byte is taken at the ring_clk edge offset + 2 after the
  // release: the node may ignore it, but then the packet must not come back, so that the master sends it again, and the
  // bytes that the node passes must be those it was given
  task automatic ring_reset_then_packet(input int offset, input logic [7:0] node);
    logic [15:0] value;
    ring_lock();
    #(RING_PERIOD * 0.45);
    ring_rst_n = 1'b0;
    wait_ring(5);
    #(RING_PERIOD * 0.2);
    ring_rst_n = 1'b1;
    wait_ring(offset);
    ring_unlock();
    ring_access(node, 1'b1, CTRL, ENABLE, value);
    if (node == NODE)
      expect_register(CTRL, ENABLE, $sformatf("CTRL after a write taken from the ring_clk edge %0d after ring reset",
                                              offset + 2));
    else if (value !== ENABLE)
      fail($sformatf("write for node %02h sent after ring reset came back with data %04h", node, value));
    ring_write(CTRL, 16'h0000);
  endtask

  task automatic test_reset_ring();
    load_case("stream");
    sf_early_last = 500;
    watchdog_cycles = 40000;
    plan_stream(0, 2);
    sf_end = 5 * SAMPLES;
    ld_end = 5 * WORDS;
    power_up();
    open_engine();

    // in mid-packet and mid-strip, with an error bit set
    wait (sc_strip == 0 && sc_pixel >= 1500);
    expect_register(STATUS, SF_LAST, "STATUS before ring reset");
    step = "ring reset in mid-packet";
    sf_block_from = 2 * SAMPLES;
    ld_block_from = 2 * WORDS;
    ring_reset_in_packet();
    expect_register(CTRL, 16'h0000, "CTRL after ring reset");
    expect_register(STATUS, CRST, "STATUS after ring reset");
    expect_register(ID, ID_VALUE, "ID after ring reset");
    expect_register(STRIPS, 16'd0, "STRIPS after ring reset");
    step = "strips started before ring reset";
    wait_outputs();
    wait_clk(1000);
    expect_register(STRIPS, 16'd2, "STRIPS after the strips started before ring reset");
    expect_register(LAST_DISP, disp_mem[2 * BLOCKS - 1], "LAST_DISP after the strips started before ring reset");

    // runs that span the reset, the first of which clears STRIPS and LAST_DISP
    for (int offset = 0; offset <= 5; offset++) begin
      step = $sformatf("ring reset in a run, packet at %0d", offset);
      ring_reset_in_run(offset);
      if (offset == 0) begin
        expect_register(STATUS, CRST, "STATUS after ring reset with the engine idle");
        expect_register(STRIPS, 16'd0, "STRIPS after ring reset with the engine idle");
        expect_register(LAST_DISP, 16'h0000, "LAST_DISP after ring reset with the engine idle");
      end
    end

    // in a run, in scan mode
    step = "ring reset in a run in scan mode";
    scan_mode = 1'b1;
    ring_reset_in_run(0);
    scan_mode = 1'b0;

    // packets in the first cycles after a ring reset, for this node and for another
    for (int offset = 0; offset <= 5; offset++) begin
      step = $sformatf("write to CTRL from the ring_clk edge %0d after ring reset", offset + 2);
      ring_reset_then_packet(offset, NODE);
      step = $sformatf("write for node 33 from the ring_clk edge %0d after ring reset", offset + 2);
      ring_reset_then_packet(offset, 8'h33);
    end

    step = "CRST cleared, ENABLE low";
    ring_write(STATUS, CRST);
    wait_clk(400);
    expect_register(STATUS, 16'h0000, "STATUS after CRST is cleared");

    // in mid-strip
    step = "ENABLE set again";
    sf_block_from = 4 * SAMPLES;
    ld_block_from = 4 * WORDS;
    sc_end = 4;
    st_end = 4;
    ring_write(CTRL, ENABLE);
    wait (sc_strip == 2 && sc_pixel >= 2000);
    step = "ring reset in mid-strip";
    ring_reset_idle();
    expect_register(CTRL, 16'h0000, "CTRL after ring reset in mid-strip");
    expect_register(STATUS, CRST, "STATUS after ring reset in mid-strip");
    wait_outputs();
    wait_clk(1000);
    final_registers(16'h0000, CRST, 2, 4 * BLOCKS - 1);
  endtask

  task automatic odd_run(input int length);
    logic [7:0] bytes [6];
    bytes = '{NODE, {1'b1, CTRL}, 8'h00, 8'h01, 8'h00, 8'h01};
    ring_lock();
    for (int i = 0; i < length; i++)
      ring_byte(bytes[i]);
    ring_idle(1);
    wait_ring(6);
    ring_unlock();
    expect_register(CTRL, 16'h0000, $sformatf("CTRL after a write in a run of %0d bytes", length));
  endtask

  task automatic back_to_back();
    logic [31:0] packets [8];
    logic [31:0] expected [8];
    int runs;
    packets = '{{NODE, 1'b0, ID, 16'h0000}, {NODE, 1'b1, CTRL, ENABLE}, {NODE, 1'b0, CTRL, 16'h0000},
                {NODE, 1'b1, CTRL, 16'h0000}, {NODE, 1'b0, CTRL, 16'h0000}, {NODE, 1'b0, STATUS, 16'hFFFF},
                {8'h5D, 1'b0, ID, 16'h1234}, {NODE, 1'b0, 7'd9, 16'h4321}};
    expected = '{{NODE, 1'b0, ID, ID_VALUE}, {NODE, 1'b1, CTRL, ENABLE}, {NODE, 1'b0, CTRL, ENABLE},
                 {NODE, 1'b1, CTRL, 16'h0000}, {NODE, 1'b0, CTRL, 16'h0000}, {NODE, 1'b0, STATUS, CRST},
                 {8'h5D, 1'b0, ID, 16'h1234}, {NODE, 1'b0, 7'd9, 16'h0000}};
    ring_lock();
    runs = ring_runs;
    for (int i = 0; i < 8; i++)
      ring_packet(packets[i]);
    wait_ring(6);
    if (ring_runs - runs != 8)
      fail($sformatf("%0d of 8 packets sent back to back came back", ring_runs - runs));
    else
      for (int i = 0; i < 8; i++)
        if (ring_run_length[(runs + i) % 16] != 4 || ring_run_word[(runs + i) % 16] !== expected[i])
          fail($sformatf("packet %0d of a back-to-back series came back as %08h, expected %08h", i,
                         ring_run_word[(runs + i) % 16], expected[i]));
    ring_unlock();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [6:0] unknown [10];
    logic [7:0] others [10];
    load_case("stream");
    watchdog_cycles = 20000;
    sf_end = SAMPLES;
    ld_end = WORDS;
    sf_block_from = 0;
    ld_block_from = 0;
    power_up();

    step = "reset values";
    expect_register(ID, ID_VALUE, "ID");
    expect_register(CTRL, 16'h0000, "CTRL after reset");
    expect_register(STATUS, CRST, "STATUS after reset");
    expect_register(STRIPS, 16'h0000, "STRIPS after reset");
    expect_register(LAST_DISP, 16'h0000, "LAST_DISP after reset");

    step = "unknown registers";
    unknown = '{7'd5, 7'd6, 7'd7, 7'd8, 7'd12, 7'd16, 7'd32, 7'd64, 7'd65, 7'd127};
    foreach (unknown[i]) begin
      expect_register(unknown[i], 16'h0000, "unknown register");
      ring_write(unknown[i], 16'hFFFF);
      expect_register(unknown[i], 16'h0000, "unknown register after a write");
    end

    step = "read-only registers";
    ring_write(ID, 16'h1234);
    ring_write(STRIPS, 16'hFFFF);
    ring_write(LAST_DISP, 16'h00F3);
    expect_register(ID, ID_VALUE, "ID after a write");
    expect_register(STRIPS, 16'h0000, "STRIPS after a write");
    expect_register(LAST_DISP, 16'h0000, "LAST_DISP after a write");
    expect_register(CTRL, 16'h0000, "CTRL after writes to other registers");
    expect_register(STATUS, CRST, "STATUS after writes to other registers");

    step = "CTRL";
    ring_write(CTRL, ENABLE);
    expect_register(CTRL, ENABLE, "CTRL after writing 1");
    ring_write(CTRL, 16'hFFFE);
    expect_register(CTRL, 16'h0000, "CTRL after writing FFFE");
    ring_write(CTRL, 16'hFFFF);
    expect_register(CTRL, ENABLE, "CTRL after writing FFFF");
    ring_write(CTRL, 16'h0000);
    expect_register(CTRL, 16'h0000, "CTRL after writing 0");

    step = "back to back";
    back_to_back();
    expect_register(CTRL, 16'h0000, "CTRL after the back-to-back series");

    step = "STATUS";
    ring_write(STATUS, 16'h7FFF);
    expect_register(STATUS, CRST, "STATUS after writing 7FFF");
    ring_write(STATUS, 16'h0000);
    expect_register(STATUS, CRST, "STATUS after writing 0");
    ring_write(STATUS, CRST);
    expect_register(STATUS, 16'h0000, "STATUS after writing 8000");
    ring_write(STATUS, 16'hFFFF);
    expect_register(STATUS, 16'h0000, "STATUS after writing FFFF");

    // with CRST clear and ENABLE low the offered strip must stay out
    step = "other nodes";
    others = '{8'h5D, 8'h5E, 8'h58, 8'h54, 8'h4C, 8'h7C, 8'h1C, 8'hDC, 8'h00, 8'hFF};
    foreach (others[i]) begin
      ring_access(others[i], 1'b0, ID, 16'hA55A, value);
      if (value !== 16'hA55A)
        fail($sformatf("read for node %02h came back with data %04h instead of A55A", others[i], value));
      ring_access(others[i], 1'b1, CTRL, ENABLE, value);
      if (value !== ENABLE)
        fail($sformatf("write for node %02h came back with data %04h", others[i], value));
    end
    expect_register(CTRL, 16'h0000, "CTRL after writes to other nodes");

    step = "runs other than four bytes";
    for (int length = 1; length <= 6; length++)
      if (length != 4)
        odd_run(length);

    step = "no strip without ENABLE";
    wait_clk(300);
    if (sf_next != 0 || ld_next != 0)
      fail("a strip started with ENABLE low");
    final_registers(16'h0000, 16'h0000, 0, -1);
  endtask

  // sequence
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "stall": test_stall();
      "reset_compute": test_reset_compute();
      "reset_ring": test_reset_ring();
      "drains": test_drains();
      "edges": test_edges();
      "history": test_history();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "last_errors": test_last_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
