// ===========================================================================
// ipe_tb_pkg.sv : testbench constants, case tables and shared state
// ===========================================================================

`timescale 1ns/1ps

package ipe_tb_pkg;

  // -------------------------------------------------------------------------
  // Interface constants
  // -------------------------------------------------------------------------

  localparam int          EVENT_WORDS     = 3072;
  localparam int          RECORD_LATENCY  = 4096;
  localparam int          EVENT_INTERVAL  = 4096;
  localparam logic [31:0] THRESH_DEFAULT  = 32'h0258_0078;

  localparam logic [7:0]  ADDR_THRESH      = 8'h00;
  localparam logic [7:0]  ADDR_EVENT_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_DROP_COUNT  = 8'h08;
  localparam logic [7:0]  ADDR_STRAY_COUNT = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS      = 8'h10;

  // Status copies and threshold captures lag by up to 20 hclk cycles
  localparam int          LAG_WINDOW      = 20;
  localparam int          MAX_ERRORS      = 40;
  localparam realtime     DRIVE_SKEW      = 0.2;

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  string   test_name = "";
  int      errors = 0;
  longint  core_cycle = 0;
  longint  fabric_cycle = 0;
  realtime clk_period = 9.433;
  realtime hclk_period = 20.0;
  bit      checks_on = 0;

  function automatic void fail(string unit, string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s %s at %0.3f ns, core cycle %0d, fabric cycle %0d: %s",
               test_name, unit, $realtime, core_cycle, fabric_cycle, text);
    if (errors == MAX_ERRORS)
      $display("ERROR %s: further errors are counted but not printed", test_name);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, text);
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus choices
  // -------------------------------------------------------------------------

  // Own xorshift streams, one for each clock domain, so that a run draws the
  // same choices whatever the simulator does with its own seed
  logic [31:0] choice_state[2] = '{32'h1234_5678, 32'h8765_4321};

  function automatic void choice_seed(int seed);
    for (int i = 0; i < 2; i++) begin
      choice_state[i] = (32'h1234_5678 + 32'(i)) ^ (32'(seed) * 32'h9E37_79B9);
      if (choice_state[i] == 0)
        choice_state[i] = 1;
    end
  endfunction

  function automatic int choice(int stream, int low, int high);
    logic [31:0] state;
    state = choice_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    choice_state[stream] = state;
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // -------------------------------------------------------------------------
  // Case tables
  // -------------------------------------------------------------------------

  localparam int CASE_WORDS = 1 << 19;

  typedef struct {
    int           offset;
    logic [31:0]  seed;
    int           amplitude;
    int           base;
    bit           dense;
    int           entries;
    logic [31:0]  thresh;
    logic [63:0]  checksum;
  } image_t;

  typedef struct {
    int           image;
    logic [31:0]  thresh;
    logic [255:0] words;
  } record_t;

  logic [63:0] case_words [0:CASE_WORDS-1];
  image_t      images[$];
  logic [31:0] thresholds[$];
  record_t     records[$];
  logic [63:0] image_words [0:EVENT_WORDS-1];
  int          image_built = -1;

  // File layout: a count word, the thresholds, the images and the records
  function automatic bit load_cases(string path);
    int position;
    int image_count;
    int thresh_count;
    int record_count;

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '1;
    $readmemh(path, case_words);
    if (case_words[0] === '1 || $isunknown(case_words[0])) begin
      fail("cases", $sformatf("cannot read %s", path));
      return 0;
    end
    image_count  = int'(case_words[0][15:0]);
    thresh_count = int'(case_words[0][31:16]);
    record_count = int'(case_words[0][47:32]);
    position = 1;

    for (int i = 0; i < thresh_count; i++) begin
      thresholds.push_back(case_words[position][31:0]);
      position++;
    end

    for (int i = 0; i < image_count; i++) begin
      image_t image;
      image.seed      = case_words[position][63:32];
      image.amplitude = int'(case_words[position][31:24]);
      image.entries   = int'(case_words[position][23:0]);
      image.thresh    = case_words[position + 1][31:0];
      image.base      = int'($signed(case_words[position + 1][43:32]));
      image.dense     = case_words[position + 1][48];
      image.checksum  = case_words[position + 2];
      image.offset    = position + 3;
      images.push_back(image);
      position += 3 + image.entries;
    end

    for (int i = 0; i < record_count; i++) begin
      record_t record;
      record.image  = int'(case_words[position][15:0]);
      record.thresh = case_words[position][63:32];
      record.words  = {case_words[position + 4], case_words[position + 3],
                       case_words[position + 2], case_words[position + 1]};
      records.push_back(record);
      position += 5;
    end

    if (case_words[position] !== 64'h454E_445F_4341_5345) begin
      fail("cases", $sformatf("%s does not end where its count word says", path));
      return 0;
    end
    $display("NOTE %s: %0d images, %0d thresholds, %0d records from %s",
             test_name, image_count, thresh_count, record_count, path);
    return 1;
  endfunction

  // Each sample is the base value plus noise from a 32-bit xorshift stream,
  // one draw a sample, pixel by pixel. Entries then set single samples, or
  // give all 3,072 words of a dense image.
  function automatic void build_image(int index);
    image_t       image;
    logic [31:0]  state;
    logic [191:0] vector;
    logic [63:0]  checksum;
    int           value;
    int           span;

    if (index < 0 || index >= images.size()) begin
      fail("cases", $sformatf("image %0d is not in the case file", index));
      return;
    end
    image = images[index];
    state = image.seed;
    span  = 2 * image.amplitude + 1;

    for (int pixel = 0; pixel < 1024 && !image.dense; pixel++) begin
      for (int sample = 0; sample < 16; sample++) begin
        value = image.base;
        if (image.amplitude > 0) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          value += int'(state % span) - image.amplitude;
        end
        vector[12 * sample +: 12] = 12'(value);
      end
      for (int k = 0; k < 3; k++)
        image_words[3 * pixel + k] = vector[64 * k +: 64];
    end

    if (image.dense)
      for (int k = 0; k < EVENT_WORDS; k++)
        image_words[k] = case_words[image.offset + k];

    for (int i = 0; i < image.entries && !image.dense; i++) begin
      logic [63:0] entry;
      int pixel;
      int sample;
      int word;
      int bit_index;
      entry     = case_words[image.offset + i];
      pixel     = int'(entry[25:16]);
      sample    = int'(entry[15:12]);
      bit_index = 12 * sample;
      word      = 3 * pixel + bit_index / 64;
      bit_index = bit_index % 64;
      // A sample may straddle two words of its pixel
      for (int b = 0; b < 12; b++) begin
        int position;
        position = bit_index + b;
        image_words[word + position / 64][position % 64] = entry[b];
      end
    end

    checksum = 0;
    for (int k = 0; k < EVENT_WORDS; k++)
      checksum = checksum + image_words[k] * 64'(k + 1);
    if (checksum !== image.checksum)
      fail("cases", $sformatf("image %0d checksum %h, case file has %h", index, checksum, image.checksum));
    image_built = index;
  endfunction

  function automatic int find_record(int image, logic [31:0] thresh);
    for (int i = 0; i < records.size(); i++)
      if (records[i].image == image && records[i].thresh == thresh)
        return i;
    return -1;
  endfunction

  // -------------------------------------------------------------------------
  // Threshold word that reaches the core
  // -------------------------------------------------------------------------

  typedef struct {
    realtime     time_ns;
    logic [31:0] value;
  } thresh_change_t;

  thresh_change_t thresh_history[$];
  logic [31:0]    thresh_allowed[$];

  function automatic void thresh_push(logic [31:0] value);
    thresh_change_t change;
    change.time_ns = $realtime;
    change.value   = value;
    thresh_history.push_back(change);
  endfunction

  // Words that an event with cycle 0 at time0 may use: the one in force a
  // capture window before it, and any that came later up to cycle 3.
  function automatic void thresh_window(realtime time0);
    realtime     start;
    realtime     stop;
    logic [31:0] previous;

    start  = time0 - LAG_WINDOW * hclk_period;
    stop   = time0 + 4 * clk_period;
    previous = THRESH_DEFAULT;
    thresh_allowed.delete();
    foreach (thresh_history[i])
      if (thresh_history[i].time_ns <= start)
        previous = thresh_history[i].value;
    thresh_allowed.push_back(previous);
    foreach (thresh_history[i])
      if (thresh_history[i].time_ns > start && thresh_history[i].time_ns <= stop)
        if (!(thresh_history[i].value inside {thresh_allowed}))
          thresh_allowed.push_back(thresh_history[i].value);
  endfunction

  // -------------------------------------------------------------------------
  // Core model state, kept by the framing model
  // -------------------------------------------------------------------------

  typedef struct {
    longint  cycle0;
    realtime time0;
    int      image;
    int      number;
  } expect_t;

  expect_t     expected[$];
  bit          model_accepted_any = 0;
  longint      model_last_cycle0 = 0;
  logic [31:0] model_events = 0;
  logic [15:0] model_early = 0;
  logic [15:0] model_framing = 0;
  logic [15:0] model_stray = 0;
  bit          model_core_reset = 1;
  bit          model_reset_seen = 1;
  realtime     core_release_time = 0;
  bit          fabric_in_reset = 1;
  realtime     fabric_release_time = 0;
  logic [31:0] fabric_thresh = THRESH_DEFAULT;

  // -------------------------------------------------------------------------
  // Clock gate windows
  // -------------------------------------------------------------------------

  // Enabled cycles after cycle 0. A gate passes the edge that ends each.
  typedef struct {
    string unit;
    int    first;
    int    last;
  } gate_window_t;

  gate_window_t gate_schedule[5] = '{
    '{"window_sum",      3, 1119},
    '{"neighbor_sum",    3, 1119},
    '{"cleaning",        3, 2759},
    '{"moments",      1119, 2759},
    '{"parameters",   2759, 4079}
  };

  // Windows judged, by unit
  int gate_windows[string];

  // -------------------------------------------------------------------------
  // Record fields
  // -------------------------------------------------------------------------

  function automatic string record_diff(logic [255:0] got, logic [255:0] want);
    string text;
    text = "";
    `define IPE_TB_FIELD(NAME, HIGH, LOW) \
      if (got[HIGH:LOW] !== want[HIGH:LOW]) \
        text = {text, $sformatf(" %s %0h (want %0h)", NAME, got[HIGH:LOW], want[HIGH:LOW])};
    `IPE_TB_FIELD("event_number",   15,   0)
    `IPE_TB_FIELD("npix",           26,  16)
    `IPE_TB_FIELD("saturated",      37,  27)
    `IPE_TB_FIELD("flags",          41,  38)
    `IPE_TB_FIELD("reserved0",      47,  42)
    `IPE_TB_FIELD("mean_time",      63,  48)
    `IPE_TB_FIELD("size",           89,  64)
    `IPE_TB_FIELD("reserved1",      95,  90)
    `IPE_TB_FIELD("cog_x",         111,  96)
    `IPE_TB_FIELD("cog_y",         127, 112)
    `IPE_TB_FIELD("length",        143, 128)
    `IPE_TB_FIELD("width",         159, 144)
    `IPE_TB_FIELD("theta",         175, 160)
    `IPE_TB_FIELD("gradient",      191, 176)
    `IPE_TB_FIELD("thresh",        223, 192)
    `IPE_TB_FIELD("seeds",         234, 224)
    `IPE_TB_FIELD("reserved3",     239, 235)
    `IPE_TB_FIELD("qmax",          255, 240)
    `undef IPE_TB_FIELD
    return text;
  endfunction

endpackage
