// Testbench of tess_out. Each run (+test=NAME) plays case folders from tests/cases through
// the block and matches every batch that leaves a port against the model's batches, keyed
// by draw tag, sequence number and first triangle number. Alongside we check the stream
// rules, the registers and counters over AXI4-Lite from a real clk/2, the AXI sampling
// phase, what the pins do during each reset, and that they repeat after every reset.
module tess_out_tb;

  localparam int PORTS = 4;
  localparam int STORES = 3;
  localparam int PATCH_CAPACITY = 1024;
  localparam int BATCH_CAPACITY = 1 << 17;
  localparam int BEAT_CAPACITY = 1 << 20;
  localparam int MAX_BATCH_BEATS = 23;
  localparam int SLOTS = 512;
  localparam int PORT_BATCH_SLOTS = 8;

  // The pins may lag either reset by up to 4 cycles after it ends. Both resets pass
  // through registered trees, so we give the same time on entry, except to patch_ready,
  // which must be low from the cycle after the first edge that samples rst_n low.
  localparam int RESET_SETTLE = 4;

  // Acceptance to the first staging write is budgeted at 18 cycles. A factor-1 quad's
  // first batch has 3 vertices, so one more staging write, then hand-over and queueing
  // (2), a staging read (3) and the output register (1).
  localparam int FIRST_BEAT_BOUND = 24;

  // A patch accepted this long after a BATCH_SIZE write is started by a pipe after the
  // write took effect, since dispatch follows acceptance.
  localparam int SIZE_WRITE_MARGIN = 40;

  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;
  localparam int AXI_WAIT_LIMIT = 4000;

  // Replay after reset: the pins are traced from the release of the first reset and
  // must repeat cycle for cycle after each later one. Patches and counter reads start
  // once the AXI script, which moves the configuration, has finished. Port 2 stays off
  // until both pipes wait for it, so its first grant after the reset is contended.
  localparam int TRACE_CYCLES = 2600;
  localparam int AXI_TRACE_CYCLES = 240;
  localparam int AXI_SCRIPT_AT = 20;
  localparam int REPLAY_TRAFFIC_AT = 300;
  localparam int REPLAY_POLL_EVERY = 48;
  localparam int REPLAY_FIRST_PATCHES = 40;
  localparam int REPLAY_PORTS_OFF_AT = REPLAY_TRAFFIC_AT + 25 * REPLAY_POLL_EVERY;
  localparam int REPLAY_PORT_TWO_AT = REPLAY_PORTS_OFF_AT + 4 * REPLAY_POLL_EVERY;
  localparam int REPLAY_PORTS_ON_AT = REPLAY_PORT_TWO_AT + 4 * REPLAY_POLL_EVERY;
  localparam logic [31:0] REPLAY_SEED = 32'h2545_F491;

  // Window trials of the draws run: the patches behind the held draw start arrive from
  // WINDOW_FILL_AT cycles after the core reset, and the window is full about 13 cycles
  // later. The ports are released over a span around that, each trial a cycle later.
  localparam int WINDOW_FILL_AT = 44;
  localparam int WINDOW_RELEASE_FIRST = 20;
  localparam int WINDOW_RELEASE_LAST = 52;

  // A short core reset in mid-traffic comes once SHORT_TRAFFIC_PATCHES patches are taken.
  // The first SHORT_PATCHES patches of SHORT_CASE follow from SHORT_FEED_AT cycles after
  // its release, once the counters have been read.
  localparam int SHORT_TRAFFIC_PATCHES = 12;
  localparam int SHORT_PATCHES = 6;
  localparam int SHORT_FEED_AT = 120;
  localparam int SHORT_WAIT_LIMIT = 4000;
  localparam string SHORT_CASE = "resets_3";

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_BATCH_SIZE = 12'h008;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h00C;
  localparam logic [11:0] REG_PATCH_COUNT = 12'h020;
  localparam logic [11:0] REG_CULL_COUNT = 12'h024;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h028;
  localparam logic [11:0] REG_BATCH_COUNT0 = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5445_5353;

  // consumer ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Clocks and pins

  logic         clk;
  logic         aclk;
  logic         axi_aclken;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         patch_valid;
  logic         patch_ready;
  logic [255:0] patch_data;

  logic         batch0_valid;
  logic         batch0_ready;
  logic [127:0] batch0_data;
  logic         batch0_last;
  logic         batch1_valid;
  logic         batch1_ready;
  logic [127:0] batch1_data;
  logic         batch1_last;
  logic         batch2_valid;
  logic         batch2_ready;
  logic [127:0] batch2_data;
  logic         batch2_last;
  logic         batch3_valid;
  logic         batch3_ready;
  logic [127:0] batch3_data;
  logic         batch3_last;

  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  tess_out dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_aclken   (axi_aclken),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .patch_valid  (patch_valid),
    .patch_ready  (patch_ready),
    .patch_data   (patch_data),
    .batch0_valid (batch0_valid),
    .batch0_ready (batch0_ready),
    .batch0_data  (batch0_data),
    .batch0_last  (batch0_last),
    .batch1_valid (batch1_valid),
    .batch1_ready (batch1_ready),
    .batch1_data  (batch1_data),
    .batch1_last  (batch1_last),
    .batch2_valid (batch2_valid),
    .batch2_ready (batch2_ready),
    .batch2_data  (batch2_data),
    .batch2_last  (batch2_last),
    .batch3_valid (batch3_valid),
    .batch3_ready (batch3_ready),
    .batch3_data  (batch3_data),
    .batch3_last  (batch3_last),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready)
  );

  // Port views as arrays

  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0] port_last;
  logic [127:0]     port_data [PORTS];

  assign port_valid = {batch3_valid, batch2_valid, batch1_valid, batch0_valid};
  assign port_last = {batch3_last, batch2_last, batch1_last, batch0_last};
  assign port_data[0] = batch0_data;
  assign port_data[1] = batch1_data;
  assign port_data[2] = batch2_data;
  assign port_data[3] = batch3_data;
  assign batch0_ready = port_ready[0];
  assign batch1_ready = port_ready[1];
  assign batch2_ready = port_ready[2];
  assign batch3_ready = port_ready[3];

  // Core clock and the AXI clock at half its rate, rising together

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // high in each clk cycle that ends at a rising AXI edge
  always @(posedge clk) begin
    axi_aclken <= !axi_aclken;
  end

  // AXI master intent, launched at AXI edges

  logic [11:0] master_awaddr;
  logic [2:0]  master_awprot;
  logic        master_awvalid;
  logic [31:0] master_wdata;
  logic [3:0]  master_wstrb;
  logic        master_wvalid;
  logic        master_bready;
  logic [11:0] master_araddr;
  logic [2:0]  master_arprot;
  logic        master_arvalid;
  logic        master_rready;
  logic        master_aresetn;

  // In glitch runs every AXI input, the reset included, carries noise from each AXI edge
  // to the next clk edge. The block must not sample there, so the noise has no effect.
  logic        glitch_enable;
  logic        glitch_window = 1'b0;
  logic [71:0] glitch_bits;

  always @(aclk) begin
    if (aclk) begin
      glitch_window <= glitch_enable;
      glitch_bits <= {8'($urandom()), $urandom(), $urandom()};
    end else begin
      glitch_window <= 1'b0;
    end
  end

  assign s_axi_awaddr = glitch_window ? glitch_bits[11:0] : master_awaddr;
  assign s_axi_awprot = glitch_window ? glitch_bits[14:12] : master_awprot;
  assign s_axi_awvalid = glitch_window ? glitch_bits[15] : master_awvalid;
  assign s_axi_wdata = glitch_window ? glitch_bits[47:16] : master_wdata;
  assign s_axi_wstrb = glitch_window ? glitch_bits[51:48] : master_wstrb;
  assign s_axi_wvalid = glitch_window ? glitch_bits[52] : master_wvalid;
  assign s_axi_bready = glitch_window ? glitch_bits[53] : master_bready;
  assign s_axi_araddr = glitch_window ? glitch_bits[65:54] : master_araddr;
  assign s_axi_arprot = glitch_window ? glitch_bits[68:66] : master_arprot;
  assign s_axi_arvalid = glitch_window ? glitch_bits[69] : master_arvalid;
  assign s_axi_rready = glitch_window ? glitch_bits[70] : master_rready;
  assign s_axi_aresetn = glitch_window ? glitch_bits[71] : master_aresetn;

  // Run state

  string  test_name;
  longint cycle;
  longint watchdog_cycles;
  int     error_count;
  bit     checks_armed;
  bit     axi_random_delays;
  bit     rst_n_before;

  // Case store: up to three folders of one stream, one per batch size

  logic [255:0] patch_words [PATCH_CAPACITY];
  logic [255:0] load_words [PATCH_CAPACITY];
  logic [31:0]  load_counts [PATCH_CAPACITY];
  logic [31:0]  meta_words [8];
  logic [127:0] expected_beats [BEAT_CAPACITY];

  int    segment_patches;
  int    stores_loaded;
  string store_name [STORES];
  int    store_size [STORES];
  int    beats_loaded;
  int    batches_loaded;

  int batch_first_beat [BATCH_CAPACITY];
  int batch_beat_count [BATCH_CAPACITY];
  int batch_patch [BATCH_CAPACITY];
  int batch_ordinal [BATCH_CAPACITY];
  bit batch_seen [BATCH_CAPACITY];
  int batch_next_same_key [BATCH_CAPACITY];
  int key_head [longint];
  int key_tail [longint];

  int                patch_batch_count [STORES][PATCH_CAPACITY];
  int                patch_seen [STORES][PATCH_CAPACITY];
  int                patch_observed [PATCH_CAPACITY];
  logic [STORES-1:0] patch_candidates [PATCH_CAPACITY];
  int                patch_draw [PATCH_CAPACITY];
  bit                patch_live [PATCH_CAPACITY];
  bit                patch_done [PATCH_CAPACITY];
  int                patch_store_used [PATCH_CAPACITY];
  longint            patch_accept_cycle [PATCH_CAPACITY];
  longint            patch_leave_cycle [PATCH_CAPACITY];
  int                patch_oldest_write [PATCH_CAPACITY];
  int                patches_unfinished;
  int                tag_latest_draw [32];
  int                port_last_ordinal [PORTS][PATCH_CAPACITY];

  // BATCH_SIZE writes of the segment, in order
  int     size_write_count;
  int     size_write_store [8];
  longint size_write_done [8];

  // Patch feed

  bit feed_enabled;
  int feed_index;
  int feed_end;
  int feed_gap_percent;

  // With offer_through_reset the master keeps its offer through a core reset, and any
  // handshake is a patch taken. flush_descriptor is offered ahead of the case so that
  // the first edge of the reset takes it, and it must never leave.
  bit           offer_through_reset;
  bit           flush_offer;
  logic [255:0] flush_descriptor;

  int     accepted_since_reset;
  int     culled_since_reset;
  int     errors_since_reset;
  longint last_progress_cycle;
  longint patch_ready_low_since;

  // Batch consumers

  int           ready_mode [PORTS];
  int           ready_percent [PORTS];
  bit           port_in_batch [PORTS];
  bit           port_header_bad [PORTS];
  bit           port_bubble [PORTS];
  int           port_beat_total [PORTS];
  int           port_beats_expected [PORTS];
  logic [127:0] port_beats [PORTS][MAX_BATCH_BEATS];
  bit           port_prev_valid [PORTS];
  bit           port_prev_ready [PORTS];
  logic [127:0] port_prev_data [PORTS];
  bit           port_prev_last [PORTS];
  int           port_batches_since_reset [PORTS];
  int           reset_dropped_beats;
  int           segment_batches_seen;

  // PORT_ENABLE as last written, and batches a disabled port still sent
  bit port_enabled_view [PORTS];
  int port_disabled_batches [PORTS];
  int port_disabled_allowance [PORTS];

  // Latency probe: a lone factor-1 quad built here
  bit         probe_mode;
  longint     probe_first_beat_cycle;
  int         probe_triangles;
  logic [4:0] probe_points;
  logic [3:0] probe_first_triangles;

  // Patches built here rather than read from a case: the offsets each (tag, sequence)
  // must carry, and the first triangles seen of each
  bit          built_mode;
  logic [31:0] built_vertex_offset [int];
  logic [31:0] built_primitive_offset [int];
  int          built_factor [int];
  logic [63:0] built_triangles_seen [int];
  int          built_batches;

  // Replay stimulus: with replay_driving set, patch gaps, ready and idle patch data come
  // from an xorshift sequence restarted at each core reset release.
  bit          replay_driving;
  logic [31:0] replay_state;
  logic [31:0] replay_words [8];

  // Pin traces: off, record, or compare against the record
  localparam int TRACE_OFF = 0;
  localparam int TRACE_RECORD = 1;
  localparam int TRACE_COMPARE = 2;

  int           trace_core_mode;
  bit           trace_core_axi;
  longint       trace_core_from;
  longint       trace_core_limit;
  int           trace_axi_mode;
  longint       axi_released_cycle;
  logic [8:0]   trace_flags [TRACE_CYCLES];
  logic [127:0] trace_data [TRACE_CYCLES][PORTS];
  logic [40:0]  trace_axi_core [TRACE_CYCLES];
  logic [40:0]  trace_axi [AXI_TRACE_CYCLES];

  // Counter polls in mid-traffic, against what the bench counted a little earlier
  int          counter_history [16][7];
  logic [31:0] polled_before [7];
  longint      reset_released_cycle;

  // AXI protocol monitor
  int          axi_aw_count;
  int          axi_w_count;
  int          axi_b_count;
  int          axi_ar_count;
  int          axi_r_count;
  bit          axi_b_stalled;
  logic [1:0]  axi_b_held;
  bit          axi_r_stalled;
  logic [33:0] axi_r_held;
  logic [40:0] axi_outputs_before;
  bit          axi_edge_before;
  int          core_reset_edges;
  int          axi_reset_edges;
  longint      core_reset_first_edge;

  // Reporting

  function automatic void error(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Descriptor facts

  function automatic bit factor_culls(input logic [31:0] factor);
    // zero of either sign, negative, or NaN
    return factor[30:0] == 31'd0 || factor[31] || (factor[30:23] == 8'hFF && factor[22:0] != 23'd0);
  endfunction

  function automatic bit descriptor_culled(input logic [255:0] descriptor);
    int edges;
    edges = descriptor[192] ? 3 : 4;
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      if (factor_culls(descriptor[32 * edge_number +: 32])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit descriptor_faulty(input logic [255:0] descriptor);
    return descriptor[255:197] != 59'd0 || descriptor[196:195] != 2'd0;
  endfunction

  function automatic int vertex_beats(input int vertices);
    return (vertices + 1) / 2;
  endfunction

  function automatic int index_beats(input int triangles);
    return (triangles + 7) / 8;
  endfunction

  function automatic longint batch_key(input int store, input logic [127:0] header);
    return {11'd0, store[1:0], header[80:76], header[112:81], header[126:113]};
  endfunction

  function automatic string key_text(input logic [127:0] header);
    return $sformatf("tag %0d sequence %0d first triangle %0d (V %0d, T %0d)", header[80:76], header[112:81],
                     header[126:113], header[5:0], header[11:6]);
  endfunction

  // Case loading

  task automatic segment_begin();
    key_head.delete();
    key_tail.delete();
    stores_loaded = 0;
    beats_loaded = 0;
    batches_loaded = 0;
    segment_patches = 0;
    segment_batches_seen = 0;
    patches_unfinished = 0;
    size_write_count = 0;
    for (int patch = 0; patch < PATCH_CAPACITY; patch++) begin
      for (int store = 0; store < STORES; store++) begin
        patch_batch_count[store][patch] = 0;
        patch_seen[store][patch] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        port_last_ordinal[port][patch] = -1;
      end
      patch_observed[patch] = 0;
      patch_candidates[patch] = '1;
      patch_draw[patch] = 0;
      patch_live[patch] = 1'b0;
      patch_done[patch] = 1'b1;
      patch_store_used[patch] = -1;
      patch_accept_cycle[patch] = -1;
      patch_leave_cycle[patch] = -1;
      patch_oldest_write[patch] = 0;
    end
    for (int tag = 0; tag < 32; tag++) begin
      tag_latest_draw[tag] = -1;
    end
    feed_enabled = 1'b0;
    feed_index = 0;
    feed_end = 0;
    probe_mode = 1'b0;
    built_mode = 1'b0;
    last_progress_cycle = cycle;
  endtask

  // Only the first count patches of the case are fed.
  function automatic void segment_trim(input int count);
    for (int patch = count; patch < segment_patches; patch++) begin
      if (!patch_done[patch]) begin
        patch_done[patch] = 1'b1;
        patches_unfinished--;
      end
    end
    feed_end = count;
  endfunction

  task automatic segment_load(input string name);
    string folder;
    int store;
    int patches;
    int beats;
    int batches;
    int position;
    int draw;
    int sequence_number;
    int culled;
    int faulty;
    int first_batch;
    logic [127:0] header;

    folder = {"tests/cases/", name, "/"};
    store = stores_loaded;
    if (store >= STORES) begin
      fatal("more case folders than the bench keeps at once");
    end
    for (int word = 0; word < 8; word++) begin
      meta_words[word] = 32'd0;
    end
    $readmemh({folder, "meta.hex"}, meta_words);
    patches = int'(meta_words[0]);
    beats = int'(meta_words[1]);
    batches = int'(meta_words[2]);
    if (patches < 1 || patches > PATCH_CAPACITY) begin
      fatal($sformatf("case %s: meta.hex is missing or gives %0d patches", name, patches));
    end
    if (beats < 0 || beats_loaded + beats > BEAT_CAPACITY || batches < 0 || batches_loaded + batches > BATCH_CAPACITY) begin
      fatal($sformatf("case %s: %0d beats and %0d batches exceed the bench's store", name, beats, batches));
    end
    if (meta_words[3] < 32'd8 || meta_words[3] > 32'd32) begin
      fatal($sformatf("case %s: batch size %0d in meta.hex", name, meta_words[3]));
    end
    if (store > 0 && patches != segment_patches) begin
      fatal($sformatf("case %s: %0d patches, but %s has %0d", name, patches, store_name[0], segment_patches));
    end

    // sentinels show a file shorter than meta.hex says
    for (int patch = 0; patch < patches; patch++) begin
      load_words[patch] = '1;
      load_counts[patch] = '1;
    end
    for (int beat = beats_loaded; beat < beats_loaded + beats; beat++) begin
      expected_beats[beat] = '1;
    end
    $readmemh({folder, "patches.hex"}, load_words);
    $readmemh({folder, "patch_batches.hex"}, load_counts);
    $readmemh({folder, "expected.hex"}, expected_beats, beats_loaded);

    position = beats_loaded;
    first_batch = batches_loaded;
    draw = 0;
    sequence_number = 0;
    culled = 0;
    faulty = 0;
    for (int patch = 0; patch < patches; patch++) begin
      if (load_words[patch] === '1 || load_counts[patch] === '1) begin
        fatal($sformatf("case %s: patches.hex or patch_batches.hex ends before patch %0d", name, patch));
      end
      if (load_counts[patch] > 32'd20000) begin
        fatal($sformatf("case %s: patch %0d has %0d batches", name, patch, load_counts[patch]));
      end
      if (store == 0) begin
        patch_words[patch] = load_words[patch];
      end else if (load_words[patch] !== patch_words[patch]) begin
        fatal($sformatf("case %s: patch %0d differs from %s", name, patch, store_name[0]));
      end
      if (load_words[patch][194]) begin
        draw++;
        sequence_number = 0;
      end
      if (descriptor_culled(load_words[patch])) begin
        culled++;
        if (load_counts[patch] != 32'd0) begin
          error($sformatf("case %s: patch %0d has a culling edge factor but %0d batches", name, patch,
                          load_counts[patch]));
        end
      end else if (load_counts[patch] == 32'd0) begin
        error($sformatf("case %s: live patch %0d has no batch", name, patch));
      end
      if (descriptor_faulty(load_words[patch])) begin
        faulty++;
      end
      patch_batch_count[store][patch] = int'(load_counts[patch]);
      if (store == 0) begin
        patch_draw[patch] = draw;
        patch_live[patch] = load_counts[patch] != 32'd0;
        patch_done[patch] = load_counts[patch] == 32'd0;
        if (patch_live[patch]) begin
          patches_unfinished++;
        end
      end

      for (int ordinal = 0; ordinal < int'(load_counts[patch]); ordinal++) begin
        int batch;
        int vertices;
        int triangles;
        longint key;
        if (position >= beats_loaded + beats) begin
          fatal($sformatf("case %s: expected.hex ends inside patch %0d", name, patch));
        end
        header = expected_beats[position];
        vertices = int'(header[5:0]);
        triangles = int'(header[11:6]);
        if (vertices < 1 || vertices > 32 || triangles < 1 || triangles > 42) begin
          fatal($sformatf("case %s: batch %0d of patch %0d has the header %h", name, ordinal, patch, header));
        end
        if (header[80:76] != 5'(31 + draw) || header[112:81] != 32'(sequence_number)) begin
          error($sformatf("case %s: patch %0d has %s, its place in the stream gives tag %0d sequence %0d", name,
                          patch, key_text(header), 5'(31 + draw), sequence_number));
        end
        batch = batches_loaded;
        batches_loaded++;
        batch_first_beat[batch] = position;
        batch_beat_count[batch] = 1 + vertex_beats(vertices) + index_beats(triangles);
        batch_patch[batch] = patch;
        batch_ordinal[batch] = ordinal;
        batch_seen[batch] = 1'b0;
        batch_next_same_key[batch] = -1;
        key = batch_key(store, header);
        if (key_tail.exists(key)) begin
          batch_next_same_key[key_tail[key]] = batch;
        end else begin
          key_head[key] = batch;
        end
        key_tail[key] = batch;
        position += batch_beat_count[batch];
      end
      sequence_number++;
    end

    if (position != beats_loaded + beats || batches_loaded - first_batch != batches) begin
      error($sformatf("case %s: meta.hex gives %0d beats in %0d batches, the headers %0d in %0d", name, beats, batches,
                      position - beats_loaded, batches_loaded - first_batch));
    end
    if (culled != int'(meta_words[4]) || faulty != int'(meta_words[5])) begin
      error($sformatf("case %s: meta.hex gives %0d culled and %0d faulty, the descriptors %0d and %0d", name,
                      meta_words[4], meta_words[5], culled, faulty));
    end
    beats_loaded = position;
    store_name[store] = name;
    store_size[store] = int'(meta_words[3]);
    stores_loaded++;
    if (store == 0) begin
      segment_patches = patches;
    end
    note($sformatf("case %s: %0d patches, %0d batches, %0d beats, batch size %0d, %0d culled, %0d faulty", name,
                   patches, batches, beats, meta_words[3], culled, faulty));
  endtask

  // Batch checks

  function automatic bit batch_equals(input int batch, input int port);
    if (batch_beat_count[batch] != port_beat_total[port]) begin
      return 1'b0;
    end
    for (int beat = 0; beat < port_beat_total[port]; beat++) begin
      if (expected_beats[batch_first_beat[batch] + beat] !== port_beats[port][beat]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_batch_format(input int port);
    logic [127:0] header;
    logic [15:0] triangle;
    int vertices;
    int triangles;
    int first_index_beat;
    header = port_beats[port][0];
    vertices = int'(header[5:0]);
    triangles = int'(header[11:6]);
    first_index_beat = 1 + vertex_beats(vertices);
    if (vertices % 2 == 1 && port_beats[port][vertices / 2 + 1][127:64] != 64'd0) begin
      error($sformatf("port %0d: %s, absent vertex %0d is not zero", port, key_text(header), vertices));
    end
    for (int number = 0; number < 8 * index_beats(triangles); number++) begin
      triangle = port_beats[port][first_index_beat + number / 8][16 * (number % 8) +: 16];
      if (number >= triangles) begin
        if (triangle != 16'd0) begin
          error($sformatf("port %0d: %s, absent triangle %0d is not zero", port, key_text(header), number));
        end
      end else if (triangle[15] || int'(triangle[4:0]) >= vertices || int'(triangle[9:5]) >= vertices ||
                   int'(triangle[14:10]) >= vertices) begin
        error($sformatf("port %0d: %s, triangle %0d is %h", port, key_text(header), number, triangle));
      end
    end
  endfunction

  function automatic logic [STORES-1:0] sizes_allowed(input int patch);
    logic [STORES-1:0] allowed;
    allowed = '0;
    for (int write = patch_oldest_write[patch]; write < size_write_count; write++) begin
      allowed[size_write_store[write]] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic void report_mismatch(input int port, input bit key_known, input int reference);
    logic [127:0] header;
    header = port_beats[port][0];
    if (!key_known) begin
      error($sformatf("port %0d: unexpected batch, no expected batch has %s", port, key_text(header)));
      return;
    end
    if (reference < 0) begin
      error($sformatf("port %0d: batch with %s arrived again", port, key_text(header)));
      return;
    end
    for (int beat = 0; beat < MAX_BATCH_BEATS; beat++) begin
      if (beat >= port_beat_total[port] || beat >= batch_beat_count[reference] ||
          expected_beats[batch_first_beat[reference] + beat] !== port_beats[port][beat]) begin
        error($sformatf("port %0d: batch %0d of patch %0d (%s) differs at beat %0d of %0d: expected %h, seen %h",
                        port, batch_ordinal[reference], batch_patch[reference], key_text(header), beat,
                        batch_beat_count[reference],
                        beat < batch_beat_count[reference] ? expected_beats[batch_first_beat[reference] + beat] : 'x,
                        beat < port_beat_total[port] ? port_beats[port][beat] : 'x));
        return;
      end
    end
  endfunction

  function automatic void probe_collect(input int port);
    logic [127:0] header;
    logic [63:0] vertex;
    logic [63:0] wanted;
    int vertices;
    int triangles;
    int first;
    int index;
    header = port_beats[port][0];
    vertices = int'(header[5:0]);
    triangles = int'(header[11:6]);
    first = int'(header[126:113]);
    if (header[127:12] != {1'b0, header[126:113], 101'd0}) begin
      error($sformatf("probe: header %h should carry tag 0, sequence 0, offsets 0 and a quad", header));
    end
    for (int number = 0; number < triangles; number++) begin
      if (first + number > 3 || probe_first_triangles[first + number]) begin
        error($sformatf("probe: triangle %0d of the factor-1 quad appears twice or does not exist", first + number));
      end else begin
        probe_first_triangles[first + number] = 1'b1;
      end
    end
    probe_triangles += triangles;
    for (int local_index = 0; local_index < vertices; local_index++) begin
      vertex = port_beats[port][1 + local_index / 2][64 * (local_index % 2) +: 64];
      index = int'(vertex[60:48]);
      case (index)
        0: wanted = {3'd1, 13'd0, 16'd0, 16'd0, 16'd0};
        1: wanted = {3'd2, 13'd1, 16'd0, 16'd0, 16'd32768};
        2: wanted = {3'd3, 13'd2, 16'd0, 16'd32768, 16'd32768};
        3: wanted = {3'd4, 13'd3, 16'd0, 16'd32768, 16'd0};
        4: wanted = {3'd0, 13'd4, 16'd0, 16'd16384, 16'd16384};
        default: wanted = ~vertex;
      endcase
      if (vertex !== wanted) begin
        error($sformatf("probe: factor-1 quad vertex %h, expected %h", vertex, wanted));
      end else begin
        probe_points[index] = 1'b1;
      end
    end
  endfunction

  // Coordinate at step c of n from the nearer end, with R(n) rounded half up
  function automatic int coordinate(input int c, input int n);
    int reciprocal;
    reciprocal = (65536 + n) / (2 * n);
    if (2 * c < n) begin
      return c * reciprocal;
    end
    if (2 * c == n) begin
      return 16384;
    end
    return 32768 - (n - c) * reciprocal;
  endfunction

  // A quad whose four edge factors are f and whose insides are 1 has its outer ring and
  // the centre of the raised 2 x 2 inner grid.
  function automatic logic [63:0] ring_quad_vertex(input int factor, input int index);
    int side;
    int t;
    logic [15:0] u;
    logic [15:0] v;
    if (index == 4 * factor) begin
      return {3'd0, 13'(index), 16'd0, 16'd16384, 16'd16384};
    end
    side = index / factor;
    t = coordinate(index % factor, factor);
    case (side)
      0: begin
        u = 16'(t);
        v = 16'd0;
      end
      1: begin
        u = 16'd32768;
        v = 16'(t);
      end
      2: begin
        u = 16'(32768 - t);
        v = 16'd32768;
      end
      default: begin
        u = 16'd0;
        v = 16'(32768 - t);
      end
    endcase
    return {3'(side + 1), 13'(index), 16'd0, v, u};
  endfunction

  // IEEE single precision of a whole number from 1 to 64
  function automatic logic [31:0] whole_factor(input int value);
    int exponent;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return {1'b0, 8'(127 + exponent), 23'((value - (1 << exponent)) << (23 - exponent))};
  endfunction

  function automatic logic [255:0] ring_quad_descriptor(input int factor, input bit draw_start, input bit culled);
    logic [255:0] descriptor;
    descriptor = '0;
    for (int edge_number = 0; edge_number < 4; edge_number++) begin
      descriptor[32 * edge_number +: 32] = whole_factor(factor);
    end
    descriptor[159:128] = 32'h3F80_0000;
    descriptor[191:160] = 32'h3F80_0000;
    if (culled) begin
      descriptor[31:0] = 32'd0;
    end
    descriptor[194] = draw_start;
    return descriptor;
  endfunction

  function automatic void built_expect(input int tag, input int sequence_number, input int factor,
                                       input logic [31:0] vertex_offset, input logic [31:0] primitive_offset);
    int key;
    key = tag * 4096 + sequence_number;
    built_factor[key] = factor;
    built_vertex_offset[key] = vertex_offset;
    built_primitive_offset[key] = primitive_offset;
    built_triangles_seen[key] = 64'd0;
  endfunction

  function automatic void built_collect(input int port);
    logic [127:0] header;
    logic [63:0] vertex;
    int key;
    int factor;
    int first;
    int triangles;
    int index;
    header = port_beats[port][0];
    key = int'(header[80:76]) * 4096 + int'(header[112:81]);
    if (header[112:81] >= 32'd4096 || !built_factor.exists(key)) begin
      error($sformatf("port %0d: unexpected batch with %s", port, key_text(header)));
      return;
    end
    factor = built_factor[key];
    if (header[43:12] !== built_vertex_offset[key] || header[75:44] !== built_primitive_offset[key] || header[127]) begin
      error($sformatf("port %0d: %s carries offsets %0d and %0d, expected %0d and %0d", port, key_text(header),
                      header[43:12], header[75:44], built_vertex_offset[key], built_primitive_offset[key]));
    end
    first = int'(header[126:113]);
    triangles = int'(header[11:6]);
    for (int number = first; number < first + triangles; number++) begin
      if (number >= 4 * factor || built_triangles_seen[key][number]) begin
        error($sformatf("port %0d: %s, triangle %0d appears twice or does not exist", port, key_text(header), number));
      end else begin
        built_triangles_seen[key][number] = 1'b1;
      end
    end
    for (int local_index = 0; local_index < int'(header[5:0]); local_index++) begin
      vertex = port_beats[port][1 + local_index / 2][64 * (local_index % 2) +: 64];
      index = int'(vertex[60:48]);
      if (index > 4 * factor || vertex !== ring_quad_vertex(factor, index)) begin
        error($sformatf("port %0d: %s, vertex %h", port, key_text(header), vertex));
      end
    end
    built_batches++;
  endfunction

  function automatic void observe_batch(input int port);
    logic [127:0] header;
    logic [STORES-1:0] matched;
    logic [STORES-1:0] usable;
    int matched_batch [STORES];
    int reference;
    int patch;
    int draw;
    int tag;
    int ordinal;
    bit key_known;

    header = port_beats[port][0];
    check_batch_format(port);
    if (probe_mode) begin
      probe_collect(port);
      return;
    end
    if (built_mode) begin
      built_collect(port);
      return;
    end

    matched = '0;
    reference = -1;
    patch = -1;
    key_known = 1'b0;
    for (int store = 0; store < stores_loaded; store++) begin
      longint key;
      int oldest;
      int found;
      key = batch_key(store, header);
      matched_batch[store] = -1;
      if (!key_head.exists(key)) begin
        continue;
      end
      key_known = 1'b1;
      oldest = -1;
      found = -1;
      for (int batch = key_head[key]; batch >= 0; batch = batch_next_same_key[batch]) begin
        if (batch_seen[batch]) begin
          continue;
        end
        if (oldest < 0) begin
          oldest = batch;
        end
        if (batch_equals(batch, port)) begin
          found = batch;
          break;
        end
      end
      if (reference < 0) begin
        reference = oldest;
      end
      if (found >= 0) begin
        if (found != oldest) begin
          error($sformatf("port %0d: %s belongs to patch %0d while patch %0d's batch with the same key is still out",
                          port, key_text(header), batch_patch[found], batch_patch[oldest]));
        end
        matched[store] = 1'b1;
        matched_batch[store] = found;
        patch = batch_patch[found];
      end
    end
    if (matched == '0) begin
      report_mismatch(port, key_known, reference);
      return;
    end

    // sizes this patch may still be using
    usable = matched & patch_candidates[patch] & sizes_allowed(patch);
    if (usable == '0) begin
      error($sformatf("port %0d: patch %0d batch (%s) has a batch size that the patch may not use", port, patch,
                      key_text(header)));
      return;
    end
    patch_candidates[patch] = usable;
    ordinal = -1;
    for (int store = 0; store < stores_loaded; store++) begin
      if (usable[store]) begin
        batch_seen[matched_batch[store]] = 1'b1;
        patch_seen[store][patch]++;
        ordinal = batch_ordinal[matched_batch[store]];
      end
    end
    patch_observed[patch]++;
    segment_batches_seen++;

    // Draws that share a tag must never be in flight together, so an older draw's batch
    // cannot leave after a newer draw's batch with that tag.
    draw = patch_draw[patch];
    tag = int'(header[80:76]);
    if (tag_latest_draw[tag] > draw) begin
      error($sformatf("port %0d: patch %0d of draw %0d (tag %0d) left after draw %0d with the same tag", port, patch,
                      draw, tag, tag_latest_draw[tag]));
    end else begin
      tag_latest_draw[tag] = draw;
    end

    if (ordinal <= port_last_ordinal[port][patch]) begin
      error($sformatf("port %0d: batch %0d of patch %0d left after its batch %0d", port, ordinal, patch,
                      port_last_ordinal[port][patch]));
    end
    port_last_ordinal[port][patch] = ordinal;

    if (!patch_done[patch]) begin
      for (int store = 0; store < stores_loaded; store++) begin
        if (usable[store] && patch_seen[store][patch] == patch_batch_count[store][patch] &&
            patch_observed[patch] == patch_batch_count[store][patch]) begin
          patch_done[patch] = 1'b1;
          patch_store_used[patch] = store;
          patch_leave_cycle[patch] = cycle;
          patches_unfinished--;
          break;
        end
      end
    end
  endfunction

  // Consumers

  function automatic void take_beat(input int port, input logic [127:0] data, input logic last);
    last_progress_cycle = cycle;
    if (probe_mode && probe_first_beat_cycle < 0) begin
      probe_first_beat_cycle = cycle;
    end
    if (!port_in_batch[port]) begin
      int vertices;
      int triangles;
      vertices = int'(data[5:0]);
      triangles = int'(data[11:6]);
      port_in_batch[port] = 1'b1;
      port_beat_total[port] = 0;
      port_header_bad[port] = 1'b0;
      if (vertices < 1 || vertices > 32 || triangles < 1 || triangles > 42) begin
        error($sformatf("port %0d: header %h has V %0d and T %0d", port, data, vertices, triangles));
        port_header_bad[port] = 1'b1;
        port_beats_expected[port] = MAX_BATCH_BEATS;
      end else begin
        port_beats_expected[port] = 1 + vertex_beats(vertices) + index_beats(triangles);
      end
    end
    if (port_beat_total[port] < MAX_BATCH_BEATS) begin
      port_beats[port][port_beat_total[port]] = data;
    end

    // Header and index words are prefetched, so a ready consumer sees every beat of a
    // batch without a gap.
    if (port_bubble[port] && !port_header_bad[port]) begin
      error($sformatf("port %0d: beat %0d of %s came after a cycle without valid while ready was high", port,
                      port_beat_total[port], key_text(port_beats[port][0])));
    end
    port_bubble[port] = 1'b0;
    port_beat_total[port]++;

    if (last && port_beat_total[port] < port_beats_expected[port]) begin
      if (!port_header_bad[port]) begin
        error($sformatf("port %0d: last on beat %0d of a %0d-beat batch (%s)", port, port_beat_total[port],
                        port_beats_expected[port], key_text(port_beats[port][0])));
      end
      port_batches_since_reset[port]++;
      port_in_batch[port] = 1'b0;
    end else if (!last && port_beat_total[port] >= port_beats_expected[port]) begin
      error($sformatf("port %0d: no last on the final beat %0d (%s)", port, port_beat_total[port],
                      key_text(port_beats[port][0])));
      port_in_batch[port] = 1'b0;
    end else if (last) begin
      port_batches_since_reset[port]++;
      port_in_batch[port] = 1'b0;
      if (!port_enabled_view[port]) begin
        port_disabled_batches[port]++;
        if (port_disabled_batches[port] > port_disabled_allowance[port]) begin
          error($sformatf("port %0d: %0d batches sent while disabled, it can hold only %0d", port,
                          port_disabled_batches[port], port_disabled_allowance[port]));
        end
      end
      observe_batch(port);
    end
  endfunction

  // A core reset shorter than RESET_SETTLE cycles ends before its entry allowance does.
  // Until that runs out the port may still show the batch that the reset cut, and what
  // the consumer takes of it is dropped, as during a longer reset.
  function automatic void watch_port(input int port);
    logic valid;
    logic ready;
    longint since_reset;
    valid = port_valid[port];
    ready = port_ready[port];
    since_reset = cycle - core_reset_first_edge;
    if (rst_n && rst_n_before && since_reset > RESET_SETTLE && port_prev_valid[port] && !port_prev_ready[port]) begin
      if (valid !== 1'b1) begin
        error($sformatf("port %0d: valid fell before the beat was taken", port));
      end else if (port_data[port] !== port_prev_data[port] || port_last[port] !== port_prev_last[port]) begin
        error($sformatf("port %0d: beat changed before it was taken", port));
      end
    end
    if (!rst_n || since_reset < RESET_SETTLE) begin
      port_in_batch[port] = 1'b0;
      if (valid === 1'b1 && ready) begin
        reset_dropped_beats++;
      end
    end else if (valid === 1'b1 && ready) begin
      take_beat(port, port_data[port], port_last[port]);
    end else if (port_in_batch[port] && ready) begin
      port_bubble[port] = 1'b1;
    end
    port_prev_valid[port] = valid === 1'b1;
    port_prev_ready[port] = ready;
    port_prev_data[port] = port_data[port];
    port_prev_last[port] = port_last[port];
  endfunction

  task automatic drive_ready();
    for (int port = 0; port < PORTS; port++) begin
      case (ready_mode[port])
        READY_ALWAYS: port_ready[port] <= 1'b1;
        READY_LOW: port_ready[port] <= 1'b0;
        default: port_ready[port] <= roll(1 + port) < ready_percent[port];
      endcase
    end
  endtask

  // Patch input

  function automatic void watch_patch_input();
    int patch;
    if (patch_ready === 1'b1) begin
      patch_ready_low_since = -1;
    end else if (patch_ready_low_since < 0) begin
      patch_ready_low_since = cycle;
    end
    if (!((rst_n || offer_through_reset) && patch_valid && patch_ready === 1'b1)) begin
      return;
    end
    last_progress_cycle = cycle;

    // taken at the first edge of a core reset, so flushed
    if (!rst_n && rst_n_before) begin
      if (!flush_offer) begin
        fatal("a case patch was offered into the first edge of a core reset");
      end
      flush_offer = 1'b0;
      return;
    end
    if (flush_offer) begin
      error("the patch offered into the first edge of the core reset was taken at a later edge");
      flush_offer = 1'b0;
      return;
    end

    patch = feed_index;
    feed_index++;
    accepted_since_reset++;
    if (descriptor_culled(patch_words[patch])) begin
      culled_since_reset++;
    end
    if (descriptor_faulty(patch_words[patch])) begin
      errors_since_reset++;
    end
    patch_accept_cycle[patch] = cycle;
    patch_oldest_write[patch] = 0;
    for (int write = 0; write < size_write_count; write++) begin
      if (size_write_done[write] + SIZE_WRITE_MARGIN < cycle) begin
        patch_oldest_write[patch] = write;
      end
    end
  endfunction

  // Valid is held until the beat is taken, except when the core reset drops it.
  task automatic drive_patch();
    bit offer;
    if (!rst_n && !offer_through_reset) begin
      offer = 1'b0;
    end else if (patch_valid && patch_ready !== 1'b1) begin
      offer = 1'b1;
    end else begin
      offer = flush_offer || (feed_enabled && feed_index < feed_end && roll(0) >= feed_gap_percent);
    end
    patch_valid <= offer;
    if (offer) begin
      patch_data <= flush_offer ? flush_descriptor : patch_words[feed_index];
    end else if (replay_driving) begin
      patch_data <= {replay_words[7], replay_words[6], replay_words[5], replay_words[4], replay_words[3],
                     replay_words[2], replay_words[1], replay_words[0]};
    end else begin
      patch_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  // Reset and AXI pin rules

  function automatic void watch_resets();
    if (core_reset_edges >= 1 && patch_ready !== 1'b0) begin
      error($sformatf("patch_ready is not low in cycle %0d of the core reset", core_reset_edges));
    end
    if (core_reset_edges >= RESET_SETTLE) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_valid[port] !== 1'b0) begin
          error($sformatf("batch%0d_valid is not low during the core reset", port));
        end
      end
    end
    if (axi_reset_edges >= RESET_SETTLE) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
        error($sformatf("AXI ready or valid is high during the AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                        s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  endfunction

  function automatic void watch_axi_phase();
    logic [40:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
               s_axi_rvalid};
    if (outputs !== axi_outputs_before && !axi_edge_before) begin
      error($sformatf("AXI outputs changed at a clk edge where axi_aclken was low (%h to %h)", axi_outputs_before,
                      outputs));
    end
    if (axi_aclken !== aclk) begin
      error("axi_aclken is out of phase with the AXI clock");
    end
    axi_outputs_before = outputs;
    axi_edge_before = axi_aclken;
  endfunction

  // Runs at AXI edges, where the pins carry the master's values.
  function automatic void watch_axi_protocol();
    if (!s_axi_aresetn) begin
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
      axi_b_stalled = 1'b0;
      axi_r_stalled = 1'b0;
      return;
    end
    if (s_axi_bvalid) begin
      if ((axi_aw_count < axi_w_count ? axi_aw_count : axi_w_count) <= axi_b_count) begin
        error("AXI write response without a write");
      end
      if (s_axi_bresp !== 2'b00) begin
        error($sformatf("AXI write response %0d, not OKAY", s_axi_bresp));
      end
    end
    if (axi_b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_held)) begin
      error("AXI write response changed before it was taken");
    end
    if (s_axi_rvalid) begin
      if (axi_ar_count <= axi_r_count) begin
        error("AXI read data without a read");
      end
      if (s_axi_rresp !== 2'b00) begin
        error($sformatf("AXI read response %0d, not OKAY", s_axi_rresp));
      end
    end
    if (axi_r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_held)) begin
      error("AXI read data changed before it was taken");
    end
    if (s_axi_arvalid && s_axi_arready && axi_ar_count > axi_r_count) begin
      error("AXI read address accepted while a read response is pending");
    end
    if (s_axi_awvalid && s_axi_awready && axi_aw_count > axi_w_count) begin
      error("AXI write address accepted while an earlier address waits for its data");
    end
    if (s_axi_wvalid && s_axi_wready && axi_w_count > axi_aw_count) begin
      error("AXI write data accepted while earlier data waits for its address");
    end
    axi_aw_count += int'(s_axi_awvalid && s_axi_awready);
    axi_w_count += int'(s_axi_wvalid && s_axi_wready);
    axi_b_count += int'(s_axi_bvalid && s_axi_bready);
    axi_ar_count += int'(s_axi_arvalid && s_axi_arready);
    axi_r_count += int'(s_axi_rvalid && s_axi_rready);
    axi_b_stalled = s_axi_bvalid && !s_axi_bready;
    axi_b_held = s_axi_bresp;
    axi_r_stalled = s_axi_rvalid && !s_axi_rready;
    axi_r_held = {s_axi_rresp, s_axi_rdata};
  endfunction

  // Replay traces

  // Data, response and read data count only while their valid is high. The output
  // registers hold whatever they last took, so across a reset they may differ.
  function automatic logic [40:0] axi_view();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bvalid ? s_axi_bresp : 2'b00,
            s_axi_rvalid, s_axi_rvalid ? {s_axi_rresp, s_axi_rdata} : 34'd0};
  endfunction

  // scan_out is left out: once the chains are stitched it shows the last flop of each
  // chain, which may hold data from before a reset.
  function automatic logic [8:0] core_view();
    return {patch_ready, port_valid, port_last};
  endfunction

  function automatic logic [127:0] data_view(input int port);
    return port_valid[port] ? port_data[port] : 128'd0;
  endfunction

  function automatic void trace_core_step(input longint offset);
    if (trace_core_mode == TRACE_RECORD) begin
      trace_flags[offset] = core_view();
      trace_axi_core[offset] = axi_view();
      for (int port = 0; port < PORTS; port++) begin
        trace_data[offset][port] = data_view(port);
      end
      return;
    end
    if (core_view() !== trace_flags[offset]) begin
      error($sformatf("replay: %0d cycles after the core reset, {patch_ready, valid, last} is %b, first time %b", offset,
                      core_view(), trace_flags[offset]));
      trace_core_mode = TRACE_OFF;
      return;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (data_view(port) !== trace_data[offset][port]) begin
        error($sformatf("replay: %0d cycles after the core reset, batch%0d_data is %h, first time %h", offset, port,
                        data_view(port), trace_data[offset][port]));
        trace_core_mode = TRACE_OFF;
        return;
      end
    end
    if (trace_core_axi && offset >= REPLAY_TRAFFIC_AT && axi_view() !== trace_axi_core[offset]) begin
      error($sformatf("replay: %0d cycles after the core reset, the AXI outputs are %h, first time %h", offset,
                      axi_view(), trace_axi_core[offset]));
      trace_core_mode = TRACE_OFF;
    end
  endfunction

  function automatic void trace_axi_step(input longint offset);
    if (trace_axi_mode == TRACE_RECORD) begin
      trace_axi[offset] = axi_view();
    end else if (axi_view() !== trace_axi[offset]) begin
      error($sformatf("replay: %0d cycles after the AXI reset, the AXI outputs are %h, first time %h", offset,
                      axi_view(), trace_axi[offset]));
      trace_axi_mode = TRACE_OFF;
    end
  endfunction

  function automatic void trace_watch();
    if (trace_core_mode != TRACE_OFF && rst_n && cycle - reset_released_cycle >= trace_core_from &&
        cycle - reset_released_cycle < trace_core_limit) begin
      trace_core_step(cycle - reset_released_cycle);
    end
    if (trace_axi_mode != TRACE_OFF && cycle - axi_released_cycle < AXI_TRACE_CYCLES) begin
      trace_axi_step(cycle - axi_released_cycle);
    end
  endfunction

  function automatic void replay_advance();
    if (!rst_n) begin
      replay_state = REPLAY_SEED;
    end
    for (int word = 0; word < 8; word++) begin
      replay_state ^= replay_state << 13;
      replay_state ^= replay_state >> 17;
      replay_state ^= replay_state << 5;
      replay_words[word] = replay_state;
    end
  endfunction

  // A percentage roll, from the replay sequence when it drives
  function automatic int roll(input int which);
    return replay_driving ? int'(replay_words[which] % 32'd100) : int'($urandom_range(99));
  endfunction

  // PATCH_COUNT, CULL_COUNT, ERROR_COUNT and BATCH_COUNT0..3 as the bench sees them
  function automatic int bench_count(input int which);
    case (which)
      0: return accepted_since_reset;
      1: return culled_since_reset;
      2: return errors_since_reset;
      default: return port_batches_since_reset[which - 3];
    endcase
  endfunction

  function automatic logic [11:0] counter_address(input int which);
    return which < 3 ? REG_PATCH_COUNT + 12'(4 * which) : REG_BATCH_COUNT0 + 12'(4 * (which - 3));
  endfunction

  // Every core edge

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fatal($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
    end
    if (!rst_n && rst_n_before) begin
      core_reset_first_edge = cycle;
    end
    if (checks_armed) begin
      watch_resets();
      watch_axi_phase();
      if (axi_aclken) begin
        watch_axi_protocol();
      end
      watch_patch_input();
      for (int port = 0; port < PORTS; port++) begin
        watch_port(port);
      end
      trace_watch();
    end
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (axi_aclken) begin
      axi_reset_edges = s_axi_aresetn ? 0 : axi_reset_edges + 1;
    end
    for (int which = 0; which < 7; which++) begin
      counter_history[cycle % 16][which] = bench_count(which);
    end
    rst_n_before = rst_n;
    replay_advance();
    drive_patch();
    drive_ready();
  end

  // Waiting

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (cycle - last_progress_cycle < quiet_cycles) begin
      if (cycle - start > limit) begin
        fatal($sformatf("traffic did not stop within %0d cycles", limit));
      end
      @(negedge clk);
    end
  endtask

  function automatic void report_hang();
    int shown;
    shown = 0;
    error($sformatf("no progress for %0d cycles: %0d patches unfinished, %0d of %0d offered, patch_ready %b",
                    STALL_LIMIT, patches_unfinished, feed_index, feed_end, patch_ready));
    for (int patch = 0; patch < segment_patches && shown < 8; patch++) begin
      if (!patch_done[patch]) begin
        note($sformatf("patch %0d unfinished: %0d of %0d batches seen, accepted at cycle %0d", patch,
                       patch_observed[patch], patch_batch_count[0][patch], patch_accept_cycle[patch]));
        shown++;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      note($sformatf("port %0d: valid %b, ready mode %0d, in a batch %b, enabled %b", port, port_valid[port],
                     ready_mode[port], port_in_batch[port], port_enabled_view[port]));
    end
  endfunction

  // A counter read in mid-traffic lies between the bench's count 12 cycles before the
  // read and its count after it. CULL_COUNT and ERROR_COUNT have no stated point in the
  // pipeline where they count, so they get only the upper bound.
  task automatic poll_counter();
    int which;
    int lower;
    int upper;
    longint issued;
    logic [31:0] value;
    which = $urandom_range(6);
    issued = cycle;
    lower = 0;
    if ((which == 0 || which >= 3) && issued - 12 > reset_released_cycle) begin
      lower = counter_history[(issued - 12) % 16][which];
    end
    // a slow consumer of the read data, while the counter moves underneath
    axi_wait_read(axi_post_read(counter_address(which), 0, $urandom_range(4)), value);
    upper = bench_count(which);
    if (value < 32'(lower) || value > 32'(upper) || value < polled_before[which]) begin
      error($sformatf("counter 0x%03h reads %0d in mid-traffic, the bench counted %0d to %0d and read %0d before",
                      counter_address(which), value, lower, upper, polled_before[which]));
    end
    polled_before[which] = value;
  endtask

  task automatic segment_wait_done();
    last_progress_cycle = cycle;
    @(negedge clk);
    while (patches_unfinished > 0 || feed_index < feed_end) begin
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        report_hang();
        fatal("the block hangs");
      end
      poll_counter();
    end
  endtask

  // AXI4-Lite master

  // Tasks queue channel steps at a falling clk edge and the master below launches them
  // at AXI edges. Nonblocking writes from a task resumed at an edge reach that same
  // edge's flops in Verilator, so no task drives an AXI pin itself.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          delay;
  } axi_step_t;

  axi_step_t   aw_steps [$];
  axi_step_t   w_steps [$];
  axi_step_t   ar_steps [$];
  int          b_steps [$];
  int          r_steps [$];
  bit          aw_active;
  bit          w_active;
  bit          ar_active;
  bit          b_active;
  bit          r_active;
  int          aw_sent;
  int          b_asked;
  int          b_taken;
  int          r_asked;
  int          r_taken;
  logic [31:0] read_results [int];
  bit          axi_reset_request;

  function automatic bit next_step(inout axi_step_t steps [$], output axi_step_t step);
    if (steps.size() == 0) begin
      return 1'b0;
    end
    if (steps[0].delay > 0) begin
      steps[0].delay--;
      return 1'b0;
    end
    step = steps.pop_front();
    return 1'b1;
  endfunction

  function automatic bit next_wait(inout int steps [$]);
    if (steps.size() == 0) begin
      return 1'b0;
    end
    if (steps[0] > 0) begin
      steps[0]--;
      return 1'b0;
    end
    void'(steps.pop_front());
    return 1'b1;
  endfunction

  always @(posedge aclk) begin
    axi_step_t step;

    // handshakes at this edge
    if (master_awvalid && s_axi_awready) begin
      aw_active = 1'b0;
      aw_sent++;
    end
    if (master_wvalid && s_axi_wready) begin
      w_active = 1'b0;
    end
    if (master_arvalid && s_axi_arready) begin
      ar_active = 1'b0;
    end
    if (master_bready && s_axi_bvalid) begin
      b_active = 1'b0;
      b_taken++;
    end
    if (master_rready && s_axi_rvalid) begin
      r_active = 1'b0;
      read_results[r_taken] = s_axi_rdata;
      r_taken++;
    end

    // next steps
    if (axi_reset_request) begin
      aw_active = 1'b0;
      w_active = 1'b0;
      ar_active = 1'b0;
      b_active = 1'b0;
      r_active = 1'b0;
    end else begin
      if (!aw_active && next_step(aw_steps, step)) begin
        aw_active = 1'b1;
        master_awaddr <= step.address;
        master_awprot <= 3'($urandom());
      end
      if (!w_active && next_step(w_steps, step)) begin
        w_active = 1'b1;
        master_wdata <= step.data;
        master_wstrb <= step.strobes;
      end
      if (!ar_active && next_step(ar_steps, step)) begin
        ar_active = 1'b1;
        master_araddr <= step.address;
        master_arprot <= 3'($urandom());
      end
      if (!b_active && next_wait(b_steps)) begin
        b_active = 1'b1;
      end
      if (!r_active && next_wait(r_steps)) begin
        r_active = 1'b1;
      end
    end
    master_awvalid <= aw_active;
    master_wvalid <= w_active;
    master_arvalid <= ar_active;
    master_bready <= b_active;
    master_rready <= r_active;
    master_aresetn <= !axi_reset_request;
  end

  function automatic int axi_delay(input int given);
    if (given >= 0) begin
      return given;
    end
    return axi_random_delays ? $urandom_range(2) : 0;
  endfunction

  // Steps queued at a falling edge where axi_aclken is high launch at the next clk edge.
  function automatic void axi_post_address(input logic [11:0] address, input int delay);
    aw_steps.push_back('{address, 32'd0, 4'd0, delay});
  endfunction

  function automatic void axi_post_data(input logic [31:0] value, input logic [3:0] strobes, input int delay);
    w_steps.push_back('{12'd0, value, strobes, delay});
  endfunction

  function automatic int axi_post_response(input int delay);
    b_steps.push_back(delay);
    b_asked++;
    return b_asked;
  endfunction

  function automatic int axi_post_read(input logic [11:0] address, input int delay, input int ready_delay);
    ar_steps.push_back('{address, 32'd0, 4'd0, delay});
    r_steps.push_back(ready_delay);
    r_asked++;
    return r_asked - 1;
  endfunction

  task automatic axi_wait_responses(input int count);
    int waited;
    waited = 0;
    while (b_taken < count) begin
      @(negedge clk);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fatal($sformatf("AXI: write response %0d did not come within %0d cycles", count, AXI_WAIT_LIMIT));
      end
    end
  endtask

  task automatic axi_wait_read(input int ticket, output logic [31:0] value);
    int waited;
    waited = 0;
    while (r_taken <= ticket) begin
      @(negedge clk);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fatal($sformatf("AXI: read data %0d did not come within %0d cycles", ticket, AXI_WAIT_LIMIT));
      end
    end
    value = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes = 4'hF,
                           input int aw_wait = -1, input int w_wait = -1);
    axi_post_address(address, axi_delay(aw_wait));
    axi_post_data(value, strobes, axi_delay(w_wait));
    axi_wait_responses(axi_post_response(axi_delay(-1)));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, input int ar_wait = -1);
    logic [31:0] seen;
    axi_wait_read(axi_post_read(address, axi_delay(ar_wait), axi_delay(-1)), seen);
    value = seen;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic wait_axi_edge_next();
    while (!axi_aclken) begin
      @(negedge clk);
    end
  endtask

  // A read and a write launched at one AXI edge
  task automatic axi_read_during_write(input logic [11:0] address, input logic [31:0] value,
                                       output logic [31:0] read_value);
    int written;
    int ticket;
    wait_axi_edge_next();
    axi_post_address(address, 0);
    axi_post_data(value, 4'hF, 0);
    written = axi_post_response(0);
    ticket = axi_post_read(address, 0, 0);
    axi_wait_responses(written);
    axi_wait_read(ticket, read_value);
  endtask

  task automatic set_port_enable(input logic [3:0] mask);
    axi_write(REG_PORT_ENABLE, {28'd0, mask});
    note_port_enable(mask);
  endtask

  // The same write queued, with no wait for its response
  function automatic void post_port_enable(input logic [3:0] mask);
    axi_post_address(REG_PORT_ENABLE, 0);
    axi_post_data({28'd0, mask}, 4'hF, 0);
    void'(axi_post_response(0));
    note_port_enable(mask);
  endfunction

  function automatic void note_port_enable(input logic [3:0] mask);
    for (int port = 0; port < PORTS; port++) begin
      if (port_enabled_view[port] && !mask[port]) begin
        port_disabled_batches[port] = 0;
        // A port disabled before any patch arrived has nothing staged.
        port_disabled_allowance[port] = accepted_since_reset == 0 ? 0 : PORT_BATCH_SLOTS;
      end
      port_enabled_view[port] = mask[port];
    end
  endfunction

  task automatic set_batch_size(input int store);
    size_write_store[size_write_count] = store;
    size_write_done[size_write_count] = 64'h7FFF_FFFF_FFFF_0000;
    size_write_count++;
    axi_write(REG_BATCH_SIZE, 32'(store_size[store]));
    size_write_done[size_write_count - 1] = cycle;
  endtask

  task automatic check_counters(input string what);
    axi_expect(REG_PATCH_COUNT, 32'(accepted_since_reset), {what, ", PATCH_COUNT"});
    axi_expect(REG_CULL_COUNT, 32'(culled_since_reset), {what, ", CULL_COUNT"});
    axi_expect(REG_ERROR_COUNT, 32'(errors_since_reset), {what, ", ERROR_COUNT"});
    for (int port = 0; port < PORTS; port++) begin
      axi_expect(REG_BATCH_COUNT0 + 12'(4 * port), 32'(port_batches_since_reset[port]),
                 $sformatf("%s, BATCH_COUNT%0d", what, port));
    end
  endtask

  // Resets

  // The next edge is the first to sample the reset.
  function automatic void core_reset_begin();
    rst_n = 1'b0;
    feed_enabled = 1'b0;
    accepted_since_reset = 0;
    culled_since_reset = 0;
    errors_since_reset = 0;
    for (int which = 0; which < 7; which++) begin
      polled_before[which] = 32'd0;
    end
    for (int port = 0; port < PORTS; port++) begin
      port_batches_since_reset[port] = 0;
      if (!port_enabled_view[port]) begin
        port_disabled_batches[port] = 0;
        port_disabled_allowance[port] = 0;
      end
    end
  endfunction

  task automatic core_reset_assert();
    @(negedge clk);
    core_reset_begin();
  endtask

  // Returns at the falling edge before the AXI edge where the block first sees the reset
  // released, so an access queued now launches at that edge.
  task automatic core_reset_release();
    @(negedge clk);
    wait_axi_edge_next();
    rst_n = 1'b1;
    reset_released_cycle = cycle;
  endtask

  // The same, one core cycle away from the AXI edges
  task automatic core_reset_release_between_edges();
    @(negedge clk);
    while (axi_aclken) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    reset_released_cycle = cycle;
  endtask

  // Returns at the falling edge before the core edge that many cycles after the release.
  task automatic wait_core_offset(input longint offset);
    while (cycle - reset_released_cycle < offset) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_axi_offset(input longint offset);
    while (cycle - axi_released_cycle < offset) begin
      @(negedge clk);
    end
  endtask

  // Core reset with nothing else going on, then counters read from the first cycle after.
  task automatic core_reset_pulse(input string what);
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    check_counters({what, " after a core reset"});
  endtask

  // The master drops whatever it had queued or in flight.
  task automatic axi_reset_assert();
    axi_reset_request = 1'b1;
    aw_steps.delete();
    w_steps.delete();
    ar_steps.delete();
    b_steps.delete();
    r_steps.delete();
    b_asked = b_taken;
    r_asked = r_taken;
  endtask

  // Returns at the falling edge before the AXI edge that launches the release, so an
  // access queued now launches with it.
  task automatic axi_reset_release();
    wait_axi_edge_next();
    axi_reset_request = 1'b0;
    axi_released_cycle = cycle;
    for (int port = 0; port < PORTS; port++) begin
      port_enabled_view[port] = 1'b1;
    end
  endtask

  // An AXI reset of 8 AXI cycles, then a write and a read launched with its release
  task automatic axi_reset_with_access(input logic [11:0] write_address, input logic [31:0] write_value,
                                       input logic [11:0] read_address, output logic [31:0] read_value);
    int written;
    int ticket;
    axi_reset_assert();
    wait_cycles(16);
    axi_reset_release();
    axi_post_address(write_address, 0);
    axi_post_data(write_value, 4'hF, 0);
    written = axi_post_response(0);
    ticket = axi_post_read(read_address, 0, 0);
    axi_wait_responses(written);
    axi_wait_read(ticket, read_value);
  endtask

  // Segments

  task automatic feed_start(input int gap_percent);
    feed_gap_percent = gap_percent;
    feed_end = segment_patches;
    feed_enabled = 1'b1;
  endtask

  task automatic ready_all(input int mode, input int low_percent = 60, input int high_percent = 95);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = mode;
      ready_percent[port] = $urandom_range(high_percent, low_percent);
    end
  endtask

  // Nothing more may leave once every expected batch has, and the counters must agree.
  task automatic segment_close(input string what);
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++) begin
      if (port_valid[port] || port_in_batch[port]) begin
        error($sformatf("%s: port %0d still sends after every expected batch left", what, port));
      end
    end
    check_counters(what);
    note($sformatf("%s: %0d batches matched", what, segment_batches_seen));
  endtask

  // Nothing behind the pin register stalls, so with valid held high the input takes a
  // patch every cycle until all 512 slots are held.
  function automatic void check_back_to_back(input int count, input string what);
    for (int patch = 1; patch < count; patch++) begin
      if (patch_accept_cycle[patch] != patch_accept_cycle[patch - 1] + 1) begin
        error($sformatf("%s: patch %0d accepted %0d cycles after patch %0d, with free slots", what, patch,
                        patch_accept_cycle[patch] - patch_accept_cycle[patch - 1], patch - 1));
        return;
      end
    end
  endfunction

  task automatic play(input string name, input int gap_percent);
    segment_begin();
    segment_load(name);
    set_batch_size(0);
    feed_start(gap_percent);
    segment_wait_done();
    segment_close(name);
  endtask

  task automatic check_capability(output int lanes);
    logic [31:0] value;
    axi_read(REG_CAPABILITY, value);
    lanes = int'(value[3:0]);
    if (lanes < 3 || lanes > 4 || value[31:4] != {8'd0, 8'd32, 8'd8, 4'd4}) begin
      error($sformatf("CAPABILITY reads 0x%08h", value));
    end
  endtask

  // Runs

  task automatic run_mixed();
    ready_all(READY_RANDOM, 50, 95);
    play("mixed", 30);
    core_reset_pulse("mixed");
    ready_all(READY_RANDOM, 30, 90);
    play("mixed_s8", 10);
  endtask

  task automatic run_workload();
    int lanes;
    longint latency;
    logic [255:0] factor_one_quad;
    ready_all(READY_ALWAYS);
    axi_write(REG_BATCH_SIZE, 32'd32);

    // lone factor-1 quad into an empty pipeline
    factor_one_quad = '0;
    for (int factor = 0; factor < 6; factor++) begin
      factor_one_quad[32 * factor +: 32] = 32'h3F80_0000;
    end
    factor_one_quad[194] = 1'b1;
    segment_begin();
    patch_words[0] = factor_one_quad;
    segment_patches = 1;
    probe_mode = 1'b1;
    probe_first_beat_cycle = -1;
    probe_triangles = 0;
    probe_points = '0;
    probe_first_triangles = '0;
    wait_cycles(20);
    feed_start(0);
    wait_quiet(300, 5000);
    latency = probe_first_beat_cycle - patch_accept_cycle[0];
    if (probe_first_beat_cycle < 0) begin
      error("probe: the factor-1 quad left no beat");
    end else if (latency > FIRST_BEAT_BOUND) begin
      error($sformatf("probe: first beat %0d cycles after acceptance, the bound is %0d", latency, FIRST_BEAT_BOUND));
    end
    if (probe_triangles != 4 || probe_first_triangles != 4'hF || probe_points != 5'h1F) begin
      error($sformatf("probe: the factor-1 quad left %0d triangles and points %b, expected 4 and all five",
                      probe_triangles, probe_points));
    end
    if (probe_first_beat_cycle >= 0) begin
      $display("FIGURE first_beat_cycles %0d", latency);
    end
    core_reset_pulse("probe");

    // sustained factor-16 quads
    play("workload", 0);
    if (segment_patches < 25 || !patch_done[8] || !patch_done[24]) begin
      error("workload: the case needs 32 finished patches");
    end else begin
      $display("FIGURE quad16_cycles %0d", (patch_leave_cycle[24] - patch_leave_cycle[8] + 8) / 16);
    end
    check_back_to_back(segment_patches, "workload");

    // Each packer takes the ports round robin, so ports that are always ready share the
    // batches about evenly.
    for (int port = 0; port < PORTS; port++) begin
      if (port_batches_since_reset[port] * 100 < segment_batches_seen * 15) begin
        error($sformatf("workload: port %0d sent %0d of %0d batches", port, port_batches_since_reset[port],
                        segment_batches_seen));
      end
    end
    check_capability(lanes);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic run_culled();
    ready_all(READY_RANDOM, 60, 95);
    play("culled", 20);
  endtask

  task automatic run_edges();
    ready_all(READY_RANDOM, 70, 100);
    play("edges", 10);
  endtask

  function automatic int draws_finished();
    bit open_draw [int];
    int last_draw;
    last_draw = patch_draw[segment_patches - 1];
    for (int patch = 0; patch < segment_patches; patch++) begin
      if (!patch_done[patch]) begin
        open_draw[patch_draw[patch]] = 1'b1;
      end
    end
    return last_draw + 1 - open_draw.size();
  endfunction

  // One port stalls on batches of one tag half while the others run on. The tags wrap
  // back into that half, so dispatch must hold that draw start until the port is released.
  task automatic draws_stall(input int port, input int half);
    string what;
    int finished_before;
    int finished;
    what = $sformatf("draws, port %0d stalled in tag half %0d", port, half);
    core_reset_pulse(what);
    segment_begin();
    segment_load("draws");
    set_batch_size(0);
    ready_all(READY_ALWAYS);
    if (half == 0) begin
      ready_mode[port] = READY_LOW;
    end
    feed_start(0);
    if (half == 1) begin
      while (tag_latest_draw[16] < 0) begin
        if (cycle - last_progress_cycle > STALL_LIMIT) begin
          fatal($sformatf("%s: no draw reached tag 16", what));
        end
        @(negedge clk);
      end
      ready_mode[port] = READY_LOW;
    end
    finished_before = draws_finished();
    wait_quiet(2000, 200000);
    finished = draws_finished() - finished_before;
    note($sformatf("%s: %0d draws finished while it was stalled", what, finished));
    if (!port_valid[port]) begin
      error($sformatf("%s: the port holds no batch", what));
    end
    if (finished < 8) begin
      error($sformatf("%s: only %0d draws flowed past the stalled port", what, finished));
    end
    if (patches_unfinished == 0) begin
      error($sformatf("%s: every draw finished while the port was stalled", what));
    end
    ready_mode[port] = READY_ALWAYS;
    segment_wait_done();
    segment_close(what);
  endtask

  // A draw start that waits for its tag half holds dispatch while the patches behind it
  // fill the scan window, and the oldest of them, the next one to dispatch, leaves the
  // window for the RAMs. Each trial frees the ports at another cycle, so that dispatch
  // starts again on each cycle around that RAM write and reads the patch straight back.
  // The held patch's factor changes from trial to trial, and with it every offset after
  // it, so a read that returns the last trial's word shows.
  task automatic draws_window_trial(input int release_at, input int factor);
    core_reset_assert();
    wait_cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_LOW;
    end
    core_reset_release();
    segment_begin();
    built_mode = 1'b1;
    built_batches = 0;
    built_factor.delete();
    built_vertex_offset.delete();
    built_primitive_offset.delete();
    built_triangles_seen.delete();

    // slot 0 before any draw start (tag 31), then culled draw starts to tag 15
    patch_words[0] = ring_quad_descriptor(1, 1'b0, 1'b0);
    built_expect(31, 0, 1, 32'd0, 32'd0);
    for (int slot = 1; slot <= 16; slot++) begin
      patch_words[slot] = ring_quad_descriptor(1, 1'b1, 1'b1);
    end
    patch_words[17] = ring_quad_descriptor(1, 1'b0, 1'b1);

    // slot 18 moves the tag to 16 and waits for tag 31 to leave the ports
    patch_words[18] = ring_quad_descriptor(factor, 1'b1, 1'b0);
    built_expect(16, 0, factor, 32'd0, 32'd0);

    // Slots 19 to 26 fill the window behind it, and slot 19 goes to offset bank 1.
    for (int later = 0; later < 8; later++) begin
      patch_words[19 + later] = ring_quad_descriptor(1, 1'b0, 1'b0);
      built_expect(16, later + 1, 1, 32'(4 * factor + 1 + 5 * later), 32'(4 * factor + 4 * later));
    end
    segment_patches = 27;

    wait_core_offset(4);
    feed_start(0);
    feed_end = 19;
    wait_core_offset(WINDOW_FILL_AT);
    feed_end = segment_patches;
    wait_core_offset(release_at);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
    end
    wait_quiet(100, 4000);
    if (built_batches != 40) begin
      error($sformatf("draws, window trial at %0d: %0d batches, expected 40", release_at, built_batches));
    end
    foreach (built_triangles_seen[key]) begin
      if (built_triangles_seen[key] != (64'd1 << (4 * built_factor[key])) - 64'd1) begin
        error($sformatf("draws, window trial at %0d: tag %0d sequence %0d is missing triangles", release_at,
                        key / 4096, key % 4096));
      end
    end
  endtask

  task automatic run_draws();
    ready_all(READY_RANDOM, 50, 95);
    play("draws", 20);
    for (int half = 0; half < 2; half++) begin
      for (int port = 0; port < PORTS; port++) begin
        draws_stall(port, half);
      end
    end
    for (int release_at = WINDOW_RELEASE_FIRST; release_at <= WINDOW_RELEASE_LAST; release_at++) begin
      draws_window_trial(release_at, 1 + release_at % 7);
    end
    built_mode = 1'b0;
  endtask

  task automatic run_stall();
    segment_begin();
    segment_load("stall");
    set_batch_size(0);
    set_port_enable(4'h0);
    ready_all(READY_ALWAYS);
    feed_start(0);
    wait_cycles(20);
    while (feed_index < feed_end) begin
      if (patch_ready_low_since >= 0 && cycle - patch_ready_low_since > 2000) begin
        fatal($sformatf("stall: only %0d of %0d patches accepted with every port disabled", feed_index, feed_end));
      end
      @(negedge clk);
    end
    check_back_to_back(segment_patches, "stall");
    wait_cycles(500);
    axi_expect(REG_PATCH_COUNT, 32'(segment_patches), "stall, every port disabled");
    ready_all(READY_RANDOM, 50, 95);
    set_port_enable(4'hF);
    segment_wait_done();
    segment_close("stall");
  endtask

  task automatic run_ports();
    int missing;
    int waited;
    segment_begin();
    segment_load("ports");
    set_batch_size(0);
    ready_all(READY_RANDOM, 70, 95);
    ready_mode[3] = READY_LOW;
    feed_start(10);
    wait_cycles(800);

    // disable port 1 in the middle of a batch
    waited = 0;
    while (!port_in_batch[1] && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    set_port_enable(4'hD);
    wait_cycles(300);

    // Port 3 is full and stalled. Every port goes off and then port 0 alone comes on, so
    // the pipes must leave port 3 and finish all they hold through port 0.
    set_port_enable(4'h0);
    wait_cycles(300);
    feed_enabled = 1'b0;
    set_port_enable(4'h1);
    wait_quiet(1500, 60000);
    missing = 0;
    for (int patch = 0; patch < feed_index; patch++) begin
      if (patch_live[patch]) begin
        missing += patch_batch_count[0][patch] - patch_observed[patch];
      end
    end
    note($sformatf("ports: %0d batches wait behind the stalled port 3", missing));
    if (missing > PORT_BATCH_SLOTS) begin
      error($sformatf("ports: with only port 0 enabled the pipes stopped with %0d batches missing, port 3 holds at most %0d",
                      missing, PORT_BATCH_SLOTS));
    end

    // Quick enable changes under traffic, so that requests meet ports that close or
    // fill just before their grant.
    feed_enabled = 1'b1;
    ready_mode[3] = READY_RANDOM;
    for (int change = 0; change < 80; change++) begin
      wait_cycles($urandom_range(30, 2));
      set_port_enable(change % 9 == 8 ? 4'h0 : 4'($urandom_range(15, 1)));
    end

    // port 3 stays stalled for thousands of cycles while enables change under traffic
    ready_mode[3] = READY_LOW;
    set_port_enable(4'hF);
    for (int change = 0; change < 12; change++) begin
      wait_cycles($urandom_range(500, 200));
      set_port_enable(change % 5 == 4 ? 4'h0 : 4'($urandom_range(15, 1)));
    end
    set_port_enable(4'hF);
    ready_mode[3] = READY_RANDOM;
    segment_wait_done();
    segment_close("ports");
  endtask

  // The patch master is not in this block's core reset, so it may keep offering through
  // one. The reset samples low at edges X to X+edges-1 and high again at R. The first
  // two patches of a case follow, the first offered from edge X+offer_at on and the
  // second as soon as the first is taken. With flush, a patch offered in the cycle before
  // X is taken at X and flushed. Each case patch must leave exactly once, and the second
  // under the next sequence number.
  task automatic reset_offer_trial(input string name, input int edges, input int offer_at, input bit flush);
    string what;
    if (offer_at < edges) begin
      what = $sformatf("%s, %0d-cycle core reset, patch offered from edge X+%0d", name, edges, offer_at);
    end else if (offer_at == edges) begin
      what = $sformatf("%s, %0d-cycle core reset, patch offered from the release edge", name, edges);
    end else begin
      what = $sformatf("%s, %0d-cycle core reset, patch offered from edge R+%0d", name, edges, offer_at - edges);
    end
    if (flush) begin
      what = {what, ", another taken at X"};
    end

    segment_begin();
    segment_load(name);
    set_batch_size(0);

    segment_trim(2);
    ready_all(READY_ALWAYS);
    offer_through_reset = 1'b1;
    feed_gap_percent = 0;
    if (flush) begin
      flush_descriptor = ring_quad_descriptor(2, 1'b0, 1'b0);
      flush_offer = 1'b1;
    end

    // one edge a step, from X on
    core_reset_assert();
    for (int step = 0; step <= edges || step < offer_at; step++) begin
      if (step == offer_at - 1) begin
        feed_enabled = 1'b1;
      end
      if (step == edges) begin
        rst_n = 1'b1;
        reset_released_cycle = cycle;
      end
      @(negedge clk);
    end

    wait_quiet(300, 5000);
    offer_through_reset = 1'b0;
    if (flush_offer) begin
      error($sformatf("%s: the patch offered for edge X was never taken", what));
      flush_offer = 1'b0;
    end
    if (feed_index < feed_end) begin
      error($sformatf("%s: %0d of %0d patches taken", what, feed_index, feed_end));
    end
    for (int patch = 0; patch < feed_index; patch++) begin
      if (!patch_done[patch]) begin
        error($sformatf("%s: patch %0d, taken at X+%0d, left %0d of its %0d batches", what, patch,
                        patch_accept_cycle[patch] - core_reset_first_edge, patch_observed[patch], patch_batch_count[0][patch]));
      end
    end

    // patch_ready rises within RESET_SETTLE cycles of the release
    if (patch_accept_cycle[0] > reset_released_cycle + RESET_SETTLE + 1) begin
      error($sformatf("%s: patch 0 taken at X+%0d, R is X+%0d", what, patch_accept_cycle[0] - core_reset_first_edge, edges));
    end
    note($sformatf("%s: patch 0 taken at X+%0d", what, patch_accept_cycle[0] - core_reset_first_edge));
    segment_close(what);
  endtask

  // A core reset of a few cycles in mid-traffic. The reset samples low at edges X to
  // X+edges-1 and high again at R, an AXI edge, where a counter read launches. At X port
  // 2 is stalled with a beat shown, port 0 or 1 is too far from the end of its batch to
  // finish it within RESET_SETTLE, and port 3, always ready, would take its last beat at
  // X+last_at. SHORT_CASE follows with gaps and ready from the replay sequence, so the
  // pins must repeat those after the reference reset. A reset shorter than RESET_SETTLE
  // may show the cut batches until X+RESET_SETTLE, so the comparison starts there.
  task automatic short_reset_trial(input string traffic, input int edges, input int last_at, input bit record);
    string what;
    longint start;
    bit cut;
    int dropped;
    int ticket;
    logic [31:0] value;

    what = $sformatf("%0d-cycle core reset in mid-traffic, a last beat at X+%0d", edges, last_at);
    set_port_enable(4'hF);
    segment_begin();
    segment_load(traffic);
    set_batch_size(0);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 90;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 60;
    ready_mode[2] = READY_LOW;
    ready_mode[3] = READY_ALWAYS;
    feed_start(10);

    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > SHORT_WAIT_LIMIT) begin
        fatal($sformatf("%s: the traffic never reached the state to cut", what));
      end
      cut = 1'b0;
      for (int port = 0; port < 2; port++) begin
        cut |= port_in_batch[port] && port_beats_expected[port] - port_beat_total[port] > RESET_SETTLE;
      end
    end while (feed_index < SHORT_TRAFFIC_PATCHES || !cut || port_valid[2] !== 1'b1 || !port_in_batch[3] ||
               port_beats_expected[3] - port_beat_total[3] != last_at + 1 || axi_aclken != (edges % 2 == 0));

    core_reset_begin();
    replay_driving = 1'b1;
    dropped = reset_dropped_beats;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    reset_released_cycle = cycle;
    ticket = axi_post_read(REG_PATCH_COUNT, 0, 0);

    // fresh case, batch size kept
    segment_begin();
    segment_load(SHORT_CASE);
    if (store_size[0] != 32) begin
      fatal($sformatf("%s must use batch size 32, which the trial leaves", SHORT_CASE));
    end
    segment_trim(SHORT_PATCHES);
    size_write_store[0] = 0;
    size_write_done[0] = 0;
    size_write_count = 1;
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = 95 - 15 * port;
    end
    trace_core_axi = 1'b0;
    if (record) begin
      trace_core_mode = TRACE_RECORD;
      trace_core_from = 0;
      trace_core_limit = TRACE_CYCLES;
    end else begin
      trace_core_mode = TRACE_COMPARE;
      trace_core_from = edges < RESET_SETTLE ? RESET_SETTLE - edges : 0;
    end

    // counters from R
    wait_core_offset(RESET_SETTLE + 1);
    if (patch_ready !== 1'b1) begin
      error($sformatf("%s: patch_ready is low %0d cycles after the reset ended", what, RESET_SETTLE));
    end
    axi_wait_read(ticket, value);
    if (value !== 32'd0) begin
      error($sformatf("%s: PATCH_COUNT read from the first cycle after the reset gives %0d", what, value));
    end
    check_counters(what);
    if (cycle - reset_released_cycle >= SHORT_FEED_AT) begin
      fatal($sformatf("%s: the counter reads ran past the start of the traffic", what));
    end

    wait_core_offset(SHORT_FEED_AT);
    feed_gap_percent = 25;
    feed_enabled = 1'b1;
    segment_wait_done();
    segment_close(what);
    if (record) begin
      if (cycle - reset_released_cycle > TRACE_CYCLES) begin
        fatal($sformatf("%s: the reference outlasts its trace", what));
      end
      trace_core_limit = cycle - reset_released_cycle;
    end else begin
      wait_core_offset(trace_core_limit);
    end
    trace_core_mode = TRACE_OFF;
    replay_driving = 1'b0;
    note($sformatf("%s: %0d beats taken in the reset dropped", what, reset_dropped_beats - dropped));
  endtask

  // A one-cycle core reset whose first edge X comes lead cycles after an AXI edge A, at
  // which a counter read and a configuration write launch. The read is accepted at A+2,
  // its data taken at A+4 and held for ready until A+8. The write's address is accepted
  // at A+2, its data at A+6, and it takes effect at A+8. With the core idle the counter
  // is known. From a reset after A+4 the read gives that count, and from an earlier one
  // either that or zero. The AXI port is not in the core reset, so the write lands and
  // both configuration registers keep their values.
  task automatic reset_axi_trial(input int lead);
    string what;
    int which;
    int response;
    int ticket;
    longint launch;
    logic [11:0] address;
    logic [11:0] other_address;
    logic [31:0] written;
    logic [31:0] count;
    logic [31:0] other;
    logic [31:0] value;

    what = $sformatf("one-cycle core reset %0d cycles into an AXI access", lead);
    which = lead % 7;
    count = 32'(bench_count(which));
    if (lead % 2 == 0) begin
      address = REG_PORT_ENABLE;
      other_address = REG_BATCH_SIZE;
      written = 32'(lead + 3);
    end else begin
      address = REG_BATCH_SIZE;
      other_address = REG_PORT_ENABLE;
      written = 32'(8 + 3 * lead);
    end
    axi_read(other_address, other);

    wait_axi_edge_next();
    launch = cycle;
    ticket = axi_post_read(counter_address(which), 0, 3);
    axi_post_address(address, 0);
    axi_post_data(written, 4'hF, 2);
    response = axi_post_response(1);
    while (cycle < launch + lead) begin
      @(negedge clk);
    end
    core_reset_begin();
    @(negedge clk);
    rst_n = 1'b1;
    reset_released_cycle = cycle;

    axi_wait_read(ticket, value);
    if (value !== count && (lead > 4 || value !== 32'd0)) begin
      error($sformatf("%s: counter 0x%03h reads %0d, the count before the reset was %0d", what,
                      counter_address(which), value, count));
    end
    axi_wait_responses(response);
    if (address == REG_PORT_ENABLE) begin
      note_port_enable(written[3:0]);
    end
    check_counters(what);
    axi_expect(address, written, {what, ", register written"});
    axi_expect(other_address, other, {what, ", register kept"});
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] count_before;

    glitch_enable = 1'b1;
    axi_random_delays = 1'b1;

    // core reset alone in mid-traffic, configuration written while it is held
    segment_begin();
    segment_load("resets_0");
    set_batch_size(0);
    ready_all(READY_RANDOM, 60, 95);
    feed_start(20);
    while (feed_index < segment_patches / 2 || segment_batches_seen < 3) begin
      @(negedge clk);
    end
    set_port_enable(4'h6);
    core_reset_assert();
    axi_write(REG_BATCH_SIZE, 32'd20);
    wait_cycles(12);
    core_reset_release();
    check_counters("resets_0, core reset");
    axi_expect(REG_BATCH_SIZE, 32'd20, "BATCH_SIZE after a core reset");
    axi_expect(REG_PORT_ENABLE, 32'h6, "PORT_ENABLE after a core reset");

    // AXI reset alone in mid-traffic, dropping a write whose data never came
    segment_begin();
    segment_load("resets_1");
    if (store_size[0] != 32) begin
      fatal("resets_1 must use batch size 32, which the AXI reset restores");
    end
    set_batch_size(0);
    set_port_enable(4'h5);
    ready_all(READY_RANDOM, 60, 95);
    feed_start(20);
    while (feed_index < segment_patches / 2) begin
      @(negedge clk);
    end
    axi_read(REG_PATCH_COUNT, count_before);
    if (count_before > 32'(accepted_since_reset) || count_before == 32'd0) begin
      error($sformatf("PATCH_COUNT reads %0d in mid-traffic with %0d accepted", count_before, accepted_since_reset));
    end
    begin
      int sent;
      sent = aw_sent;
      axi_post_address(REG_BATCH_SIZE, 0);
      while (aw_sent == sent) begin
        @(negedge clk);
      end
    end
    axi_reset_with_access(REG_PORT_ENABLE, 32'hB, REG_BATCH_SIZE, value);
    port_enabled_view[2] = 1'b0;
    port_disabled_batches[2] = 0;
    port_disabled_allowance[2] = PORT_BATCH_SLOTS;
    if (value !== 32'd32) begin
      error($sformatf("BATCH_SIZE reads %0d right after an AXI reset, expected 32", value));
    end
    axi_expect(REG_PORT_ENABLE, 32'hB, "PORT_ENABLE written in the first cycle after an AXI reset");
    axi_expect(REG_BATCH_SIZE, 32'd32, "BATCH_SIZE after an AXI reset that dropped a write");
    axi_read(REG_PATCH_COUNT, value);
    if (value < count_before) begin
      error($sformatf("PATCH_COUNT went from %0d to %0d over an AXI reset", count_before, value));
    end
    segment_wait_done();
    set_port_enable(4'hF);
    segment_close("resets_1");

    // core reset while two ports hold staged batches
    core_reset_pulse("resets_1");
    segment_begin();
    segment_load("resets_2");
    set_batch_size(0);
    ready_all(READY_RANDOM, 60, 95);
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_LOW;
    feed_start(10);
    while (feed_index < segment_patches / 2 || segment_batches_seen < 3) begin
      @(negedge clk);
    end
    wait_cycles(100);
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    check_counters("resets_2, core reset");

    segment_begin();
    segment_load("resets_3");
    set_batch_size(0);
    ready_all(READY_RANDOM, 60, 95);
    feed_start(20);
    segment_wait_done();
    segment_close("resets_3");

    // a master that keeps offering through short and long core resets
    reset_offer_trial("resets_3", 1, 1, 1'b0);
    reset_offer_trial("resets_0", 1, 2, 1'b0);
    reset_offer_trial("resets_1", 2, 2, 1'b0);
    reset_offer_trial("resets_2", 1, 1, 1'b1);
    reset_offer_trial("resets_3", 12, 1, 1'b1);
    reset_offer_trial("resets_0", 10, 1, 1'b0);
    reset_offer_trial("resets_1", 16, 2, 1'b0);

    // Core resets of one to three cycles in mid-traffic against a reference of twelve,
    // and one-cycle resets across an AXI access
    short_reset_trial("resets_0", 12, 2, 1'b1);
    reset_axi_trial(5);
    reset_axi_trial(0);
    short_reset_trial("resets_1", 1, 2, 1'b0);
    reset_axi_trial(6);
    reset_axi_trial(1);
    short_reset_trial("resets_2", 2, 3, 1'b0);
    reset_axi_trial(7);
    reset_axi_trial(2);
    short_reset_trial("culled", 3, 1, 1'b0);
    reset_axi_trial(3);
    reset_axi_trial(4);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    int lanes;
    logic [11:0] unmapped [12];

    glitch_enable = 1'b1;
    axi_random_delays = 1'b1;

    // identity and reset values
    axi_expect(REG_ID, ID_VALUE, "ID");
    check_capability(lanes);
    axi_expect(REG_BATCH_SIZE, 32'd32, "BATCH_SIZE reset value");
    axi_expect(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE reset value");
    check_counters("after reset");

    // unmapped addresses read 0, and writes there change nothing
    unmapped = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h02C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h408, 12'h800,
                 12'hFFC};
    foreach (unmapped[entry]) begin
      axi_write(unmapped[entry], 32'hFFFF_FFFF);
      axi_expect(unmapped[entry], 32'd0, "unmapped address");
    end

    // read-only registers ignore writes
    axi_write(REG_ID, 32'd0);
    axi_write(REG_CAPABILITY, 32'd0);
    axi_write(REG_PATCH_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_CULL_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_ERROR_COUNT, 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++) begin
      axi_write(REG_BATCH_COUNT0 + 12'(4 * port), 32'hFFFF_FFFF);
    end
    axi_expect(REG_ID, ID_VALUE, "ID after a write");
    check_capability(lanes);
    check_counters("after writes to counters");
    axi_expect(REG_BATCH_SIZE, 32'd32, "BATCH_SIZE after writes elsewhere");
    axi_expect(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE after writes elsewhere");

    // BATCH_SIZE clamps to 8..32
    for (int size = 0; size < 64; size += (size < 40 ? 1 : 7)) begin
      axi_write(REG_BATCH_SIZE, 32'(size));
      axi_expect(REG_BATCH_SIZE, size < 8 ? 32'd8 : size > 32 ? 32'd32 : 32'(size), $sformatf("BATCH_SIZE written %0d", size));
    end

    // byte strobes
    axi_write(REG_BATCH_SIZE, 32'd20);
    axi_write(REG_BATCH_SIZE, 32'd12, 4'h0);
    axi_expect(REG_BATCH_SIZE, 32'd20, "BATCH_SIZE written with no strobe");
    axi_write(REG_BATCH_SIZE, 32'h0000_000C, 4'hE);
    axi_expect(REG_BATCH_SIZE, 32'd20, "BATCH_SIZE written with strobes 1110");
    axi_write(REG_BATCH_SIZE, 32'hFFFF_FF10, 4'h1);
    axi_expect(REG_BATCH_SIZE, 32'd16, "BATCH_SIZE written with strobe 0001");
    axi_write(REG_PORT_ENABLE, 32'd0, 4'hE);
    axi_expect(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE written with strobes 1110");
    axi_write(REG_PORT_ENABLE, 32'hFFFF_FFF5, 4'h1);
    axi_expect(REG_PORT_ENABLE, 32'h5, "PORT_ENABLE written with strobe 0001");

    // address and data apart, in both orders
    axi_write(REG_BATCH_SIZE, 32'd24, 4'hF, 0, 3);
    axi_expect(REG_BATCH_SIZE, 32'd24, "BATCH_SIZE with data after address");
    axi_write(REG_BATCH_SIZE, 32'd9, 4'hF, 3, 0);
    axi_expect(REG_BATCH_SIZE, 32'd9, "BATCH_SIZE with address after data");

    // A second address, data or read waits until its holding register is free.
    begin
      int written;
      int ticket;
      logic [31:0] first;
      logic [31:0] second;
      axi_post_address(REG_BATCH_SIZE, 0);
      axi_post_address(REG_PORT_ENABLE, 0);
      axi_post_data(32'd18, 4'hF, 6);
      axi_post_data(32'h9, 4'hF, 0);
      void'(axi_post_response(0));
      axi_wait_responses(axi_post_response(2));
      axi_expect(REG_BATCH_SIZE, 32'd18, "BATCH_SIZE written with two addresses ahead of the data");
      axi_expect(REG_PORT_ENABLE, 32'h9, "PORT_ENABLE written with two addresses ahead of the data");
      axi_post_data(32'd22, 4'hF, 0);
      axi_post_data(32'hC, 4'hF, 0);
      axi_post_address(REG_BATCH_SIZE, 6);
      axi_post_address(REG_PORT_ENABLE, 0);
      void'(axi_post_response(1));
      axi_wait_responses(axi_post_response(0));
      axi_expect(REG_BATCH_SIZE, 32'd22, "BATCH_SIZE written with two data beats ahead of the addresses");
      axi_expect(REG_PORT_ENABLE, 32'hC, "PORT_ENABLE written with two data beats ahead of the addresses");
      ticket = axi_post_read(REG_BATCH_SIZE, 0, 3);
      void'(axi_post_read(REG_PORT_ENABLE, 0, 2));
      axi_wait_read(ticket, first);
      axi_wait_read(ticket + 1, second);
      if (first !== 32'd22 || second !== 32'hC) begin
        error($sformatf("back-to-back reads of BATCH_SIZE and PORT_ENABLE return 0x%0h and 0x%0h", first, second));
      end
    end
    axi_write(REG_BATCH_SIZE, 32'd9);
    axi_write(REG_PORT_ENABLE, 32'h5);

    // read and write of one register in one AXI cycle
    axi_read_during_write(REG_BATCH_SIZE, 32'd28, value);
    if (value !== 32'd9) begin
      error($sformatf("BATCH_SIZE read during a write returns %0d, expected the old 9", value));
    end
    axi_expect(REG_BATCH_SIZE, 32'd28, "BATCH_SIZE after a read during a write");
    axi_read_during_write(REG_PORT_ENABLE, 32'h3, value);
    if (value !== 32'h5) begin
      error($sformatf("PORT_ENABLE read during a write returns 0x%0h, expected the old 0x5", value));
    end
    axi_expect(REG_PORT_ENABLE, 32'h3, "PORT_ENABLE after a read during a write");

    // AXI reset alone, then a write and a read from its first cycle
    axi_reset_with_access(REG_PORT_ENABLE, 32'hE, REG_BATCH_SIZE, value);
    if (value !== 32'd32) begin
      error($sformatf("BATCH_SIZE reads %0d right after an AXI reset, expected 32", value));
    end
    axi_expect(REG_PORT_ENABLE, 32'hE, "PORT_ENABLE written in the first cycle after an AXI reset");
    axi_reset_with_access(REG_BATCH_SIZE, 32'd20, REG_PORT_ENABLE, value);
    if (value !== 32'hF) begin
      error($sformatf("PORT_ENABLE reads 0x%0h right after an AXI reset, expected 0xF", value));
    end
    axi_expect(REG_BATCH_SIZE, 32'd20, "BATCH_SIZE written in the first cycle after an AXI reset");
    set_port_enable(4'hF);

    // traffic under the glitching master, with the counters read back
    ready_all(READY_RANDOM, 60, 95);
    play("culled", 20);
  endtask

  task automatic run_batch_size();
    int used [STORES];
    segment_begin();
    segment_load("batch_size_s32");
    segment_load("batch_size_s8");
    segment_load("batch_size_s17");
    if (store_size[0] != 32 || store_size[1] != 8 || store_size[2] != 17) begin
      fatal("batch_size: the folders must hold batch sizes 32, 8 and 17");
    end
    set_batch_size(0);
    ready_all(READY_RANDOM, 70, 95);
    feed_start(95);
    while (feed_index < segment_patches / 3) begin
      @(negedge clk);
    end
    set_batch_size(1);
    note("batch_size: BATCH_SIZE is now 8");
    while (feed_index < 2 * segment_patches / 3) begin
      @(negedge clk);
    end
    set_batch_size(2);
    note("batch_size: BATCH_SIZE is now 17");
    segment_wait_done();
    for (int store = 0; store < STORES; store++) begin
      used[store] = 0;
    end
    for (int patch = 0; patch < segment_patches; patch++) begin
      if (patch_live[patch]) begin
        used[patch_store_used[patch]]++;
      end
    end
    note($sformatf("batch_size: %0d patches at 32, %0d at 8, %0d at 17", used[0], used[1], used[2]));
    if (used[1] == 0 || used[2] == 0) begin
      error("batch_size: a written batch size was never used");
    end
    segment_close("batch_size");
  endtask

  task automatic run_inflight();
    int expected_accepted;
    int live_seen;
    segment_begin();
    segment_load("inflight");
    set_batch_size(0);
    set_port_enable(4'h0);
    ready_all(READY_ALWAYS);

    // Each slot holds a patch until a pipe takes it, and each pipe holds one. Culled
    // patches ahead of the third live one are retired and free their slots.
    expected_accepted = SLOTS + 2;
    live_seen = 0;
    for (int patch = 0; patch < segment_patches && live_seen < 3; patch++) begin
      if (patch_live[patch]) begin
        live_seen++;
      end else begin
        expected_accepted++;
      end
    end
    if (expected_accepted > segment_patches) begin
      fatal("inflight: the case has too few patches to fill the slots");
    end

    feed_start(0);
    wait_cycles(20);
    while (!(patch_ready_low_since >= 0 && cycle - patch_ready_low_since > 1000)) begin
      if (cycle > 20000) begin
        fatal($sformatf("inflight: patch_ready never stayed low, %0d patches accepted", feed_index));
      end
      @(negedge clk);
    end
    note($sformatf("inflight: %0d patches accepted with every port disabled", feed_index));
    if (feed_index != expected_accepted) begin
      error($sformatf("inflight: %0d patches accepted with every port disabled, expected %0d", feed_index,
                      expected_accepted));
    end
    check_back_to_back(feed_index < expected_accepted ? feed_index : expected_accepted, "inflight");
    axi_expect(REG_PATCH_COUNT, 32'(feed_index), "inflight, slots full");
    ready_all(READY_RANDOM, 70, 100);
    set_port_enable(4'hF);
    segment_wait_done();
    segment_close("inflight");
  endtask

  // Reset replay
  //
  // One fixed stimulus follows each reset. The AXI script starts at a fixed AXI cycle
  // after the AXI reset ends, and patches, ready and counter reads at fixed core cycles
  // after the core reset ends, with the ready and gap rolls drawn from the replay
  // sequence. Every later reset must give the pins of the first, cycle for cycle.

  // Reset values, strobes, clamping and an unmapped address, with the channels apart
  // and reads beside writes. It leaves BATCH_SIZE at 32 and ports 0, 1 and 3 enabled.
  task automatic replay_axi_script();
    wait_axi_offset(AXI_SCRIPT_AT);
    void'(axi_post_read(REG_ID, 0, 0));
    void'(axi_post_read(REG_CAPABILITY, 0, 1));
    void'(axi_post_read(REG_BATCH_SIZE, 0, 0));
    void'(axi_post_read(REG_PORT_ENABLE, 0, 2));
    void'(axi_post_read(12'h010, 1, 0));
    void'(axi_post_read(REG_BATCH_SIZE, 3, 0));
    void'(axi_post_read(REG_PORT_ENABLE, 2, 1));
    void'(axi_post_read(REG_BATCH_SIZE, 4, 0));
    axi_post_address(REG_BATCH_SIZE, 0);
    axi_post_data(32'd12, 4'hF, 0);
    axi_post_address(REG_PORT_ENABLE, 0);
    axi_post_data(32'hFFFF_FFF5, 4'h1, 2);
    axi_post_address(REG_BATCH_SIZE, 2);
    axi_post_data(32'd5, 4'hF, 0);
    axi_post_address(12'h010, 0);
    axi_post_data(32'hFFFF_FFFF, 4'hF, 0);
    axi_post_address(REG_PORT_ENABLE, 1);
    axi_post_data(32'hB, 4'hF, 0);
    axi_post_address(REG_BATCH_SIZE, 0);
    axi_post_data(32'd32, 4'hF, 1);
    void'(axi_post_response(0));
    void'(axi_post_response(1));
    void'(axi_post_response(0));
    void'(axi_post_response(2));
    void'(axi_post_response(0));
    void'(axi_post_response(0));
    while (b_taken < b_asked || r_taken < r_asked) begin
      if (cycle - axi_released_cycle > AXI_TRACE_CYCLES - 20) begin
        fatal("replay: the AXI script did not finish within its trace");
      end
      @(negedge clk);
    end
    read_results.delete();
    wait_axi_offset(AXI_TRACE_CYCLES);
    trace_axi_mode = TRACE_OFF;
  endtask

  // Patches of one case with gaps, each port at its own ready rate, and a counter read
  // every REPLAY_POLL_EVERY cycles. The last patches wait with every port off, then
  // port 2 alone comes on and then the rest. The case must finish within the trace.
  task automatic replay_traffic(input string name);
    segment_begin();
    segment_load(name);
    if (store_size[0] != 32) begin
      fatal($sformatf("replay: %s must use batch size 32, which the AXI script leaves", name));
    end
    size_write_store[0] = 0;
    size_write_done[0] = 0;
    size_write_count = 1;
    wait_core_offset(REPLAY_TRAFFIC_AT);
    if (b_taken < b_asked || r_taken < r_asked) begin
      error("replay: the AXI master is still busy where the traffic starts");
    end
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = 95 - 15 * port;
    end
    if (segment_patches <= REPLAY_FIRST_PATCHES) begin
      fatal($sformatf("replay: %s needs more than %0d patches", name, REPLAY_FIRST_PATCHES));
    end
    feed_gap_percent = 25;
    feed_end = REPLAY_FIRST_PATCHES;
    feed_enabled = 1'b1;
    for (int poll = 0; REPLAY_TRAFFIC_AT + poll * REPLAY_POLL_EVERY < TRACE_CYCLES - 40; poll++) begin
      longint offset;
      offset = REPLAY_TRAFFIC_AT + poll * REPLAY_POLL_EVERY;
      wait_core_offset(offset);
      if (offset == REPLAY_PORTS_OFF_AT) begin
        post_port_enable(4'h0);
        feed_end = segment_patches;
      end else if (offset == REPLAY_PORT_TWO_AT) begin
        post_port_enable(4'h4);
      end else if (offset == REPLAY_PORTS_ON_AT) begin
        post_port_enable(4'hF);
      end
      void'(axi_post_read(counter_address(poll % 7), 0, poll % 3));
    end
    wait_core_offset(TRACE_CYCLES);
    trace_core_mode = TRACE_OFF;
    if (patches_unfinished > 0 || feed_index < feed_end || r_taken < r_asked || b_taken < b_asked) begin
      error($sformatf("replay: %s is still running at the end of the trace", name));
    end
    read_results.delete();
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
    end
  endtask

  // Traffic of another case under other port enables, then a tail of lone patches on
  // ports 0 to 2, which go to pipe 0, and a core reset in the middle of the last one.
  // This leaves the lane turn, both packers' last ports and the owners of ports 0 to 2
  // away from their reset values. The configuration returns to that after the AXI
  // script while the core is held.
  task automatic replay_disturb(input string name, input logic [3:0] mask);
    replay_driving = 1'b0;
    core_reset_pulse({"replay, before ", name});
    segment_begin();
    segment_load(name);
    set_batch_size(0);
    set_port_enable(mask);
    ready_all(READY_RANDOM, 40, 90);
    feed_start(10);
    feed_end = segment_patches - 12;
    while (feed_index < feed_end) begin
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        fatal($sformatf("replay: %s made no progress", name));
      end
      @(negedge clk);
    end
    wait_quiet(60, 20000);
    set_port_enable(4'h7);
    for (int lone = 0; lone < 4; lone++) begin
      feed_end = feed_index + 1;
      while (feed_end < segment_patches && !patch_live[feed_end - 1]) begin
        feed_end++;
      end
      if (!patch_live[feed_end - 1]) begin
        fatal($sformatf("replay: %s has too few live patches at its end", name));
      end
      feed_enabled = 1'b1;
      if (lone < 3) begin
        wait_quiet(60, 20000);
      end
    end
    while (feed_index < feed_end) begin
      @(negedge clk);
    end
    wait_cycles($urandom_range(40, 10));
    core_reset_assert();
    set_port_enable(4'hB);
    axi_write(REG_BATCH_SIZE, 32'd32);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
    end
    replay_driving = 1'b1;
    wait_cycles(12);
  endtask

  task automatic run_replay();
    logic [31:0] value;
    int sent;

    // traced after the first reset
    replay_axi_script();
    replay_traffic("resets_3");
    segment_close("replay, first reset");

    // core reset in mid-traffic, released at an AXI edge, every pin compared
    replay_disturb("resets_2", 4'h3);
    core_reset_release();
    trace_core_mode = TRACE_COMPARE;
    trace_core_axi = 1'b1;
    trace_core_limit = TRACE_CYCLES;
    replay_traffic("resets_3");
    segment_close("replay, core reset at an AXI edge");

    // Core reset in mid-traffic, released between AXI edges. The AXI side then sees the
    // same accesses a cycle later, so only the core pins compare, up to the first write.
    replay_disturb("culled", 4'h6);
    core_reset_release_between_edges();
    trace_core_mode = TRACE_COMPARE;
    trace_core_axi = 1'b0;
    trace_core_limit = REPLAY_PORTS_OFF_AT;
    replay_traffic("resets_3");
    segment_close("replay, core reset between AXI edges");

    // AXI reset alone with a write address waiting for its data and a read response
    // waiting for ready
    sent = aw_sent;
    axi_post_address(REG_PORT_ENABLE, 0);
    void'(axi_post_read(REG_ID, 0, 30));
    while (aw_sent == sent || !s_axi_rvalid) begin
      @(negedge clk);
    end
    axi_reset_assert();
    wait_cycles(16);
    axi_reset_release();
    trace_axi_mode = TRACE_COMPARE;
    replay_axi_script();
    axi_read(REG_PORT_ENABLE, value);
    if (value !== 32'hB) begin
      error($sformatf("replay: PORT_ENABLE reads 0x%0h after the AXI script", value));
    end
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    watchdog_cycles = 3_000_000;
    cycle = 0;
    error_count = 0;
    checks_armed = 1'b0;
    glitch_enable = 1'b0;
    axi_random_delays = 1'b0;
    axi_aclken = 1'b1;
    rst_n = 1'b0;
    rst_n_before = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    patch_valid = 1'b0;
    patch_data = '0;
    port_ready = '0;
    master_awaddr = '0;
    master_awprot = '0;
    master_awvalid = 1'b0;
    master_wdata = '0;
    master_wstrb = '0;
    master_wvalid = 1'b0;
    master_bready = 1'b0;
    master_araddr = '0;
    master_arprot = '0;
    master_arvalid = 1'b0;
    master_rready = 1'b0;
    master_aresetn = 1'b0;
    axi_reset_request = 1'b1;
    aw_active = 1'b0;
    w_active = 1'b0;
    ar_active = 1'b0;
    b_active = 1'b0;
    r_active = 1'b0;
    aw_sent = 0;
    b_asked = 0;
    b_taken = 0;
    r_asked = 0;
    r_taken = 0;
    feed_enabled = 1'b0;
    feed_index = 0;
    feed_end = 0;
    feed_gap_percent = 0;
    offer_through_reset = 1'b0;
    flush_offer = 1'b0;
    flush_descriptor = '0;
    accepted_since_reset = 0;
    culled_since_reset = 0;
    errors_since_reset = 0;
    last_progress_cycle = 0;
    patch_ready_low_since = -1;
    probe_mode = 1'b0;
    probe_first_beat_cycle = -1;
    reset_released_cycle = 0;
    for (int which = 0; which < 7; which++) begin
      polled_before[which] = 32'd0;
    end
    segment_patches = 0;
    stores_loaded = 0;
    size_write_count = 0;
    segment_batches_seen = 0;
    patches_unfinished = 0;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    core_reset_first_edge = -(64'sd1 <<< 40);
    reset_dropped_beats = 0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    axi_b_stalled = 1'b0;
    axi_r_stalled = 1'b0;
    axi_b_held = '0;
    axi_r_held = '0;
    axi_outputs_before = '0;
    axi_edge_before = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
      ready_percent[port] = 100;
      port_in_batch[port] = 1'b0;
      port_header_bad[port] = 1'b0;
      port_bubble[port] = 1'b0;
      port_beat_total[port] = 0;
      port_beats_expected[port] = 0;
      port_prev_valid[port] = 1'b0;
      port_prev_ready[port] = 1'b0;
      port_prev_data[port] = '0;
      port_prev_last[port] = 1'b0;
      port_batches_since_reset[port] = 0;
      port_enabled_view[port] = 1'b1;
      port_disabled_batches[port] = 0;
      port_disabled_allowance[port] = 0;
    end

    replay_driving = 1'b0;
    trace_core_mode = TRACE_OFF;
    trace_core_axi = 1'b0;
    trace_core_from = 0;
    trace_core_limit = TRACE_CYCLES;
    trace_axi_mode = TRACE_OFF;
    axi_released_cycle = -(64'sd1 <<< 40);
    built_mode = 1'b0;
    built_batches = 0;

    // The replay run traces the pins from the release of this first reset, and the AXI
    // inputs glitch between edges all through it.
    if (test_name == "replay") begin
      replay_driving = 1'b1;
      glitch_enable = 1'b1;
      trace_core_mode = TRACE_RECORD;
      trace_axi_mode = TRACE_RECORD;
    end

    // both resets from the start, pins judged once they have settled
    wait_cycles(8);
    checks_armed = 1'b1;
    wait_cycles(8);
    axi_reset_release();
    core_reset_release();
    wait_cycles(8);

    case (test_name)
      "mixed": run_mixed();
      "workload": run_workload();
      "culled": run_culled();
      "edges": run_edges();
      "draws": run_draws();
      "stall": run_stall();
      "ports": run_ports();
      "resets": run_resets();
      "axi": run_axi();
      "batch_size": run_batch_size();
      "inflight": run_inflight();
      "replay": run_replay();
      default: fatal($sformatf("unknown run %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  end

endmodule
