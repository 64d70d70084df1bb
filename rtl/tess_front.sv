// Front end: patch input, count, slots, scan, dispatch and the factor and offset RAMs
module tess_front
  import tess_pkg::*;
  import tess_front_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_early,
  input  logic         scan_en,

  // patch input pins
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,

  // jobs to the pipes
  output logic [1:0]   job_valid,
  input  logic [1:0]   job_ready,
  output job_t         job0,
  output job_t         job1,
  input  logic [1:0]   tag_half_busy,

  // counter events
  output logic         patch_accepted,
  output logic         patch_culled,
  output logic         descriptor_error
);

  // Input and count

  logic         descriptor_valid;
  logic [191:0] factors;
  logic         domain;
  logic         winding;
  logic         draw_start;
  logic         counted_valid;
  factor_word_t counted_word;
  logic [13:0]  counted_triangles;
  logic         released;

  tess_patch_in u_patch_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .patch_valid     (patch_valid),
    .patch_ready     (patch_ready),
    .patch_data      (patch_data),
    .descriptor_valid(descriptor_valid),
    .factors         (factors),
    .domain          (domain),
    .winding         (winding),
    .draw_start      (draw_start),
    .descriptor_error(descriptor_error)
  );

  tess_slot_ctrl u_slot_ctrl (
    .clk        (clk),
    .rst        (rst),
    .reset_early(reset_early),
    .patch_valid(patch_valid),
    .accepted   (descriptor_valid),
    .released   (released),
    .patch_ready(patch_ready)
  );

  tess_count u_count (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .descriptor_valid (descriptor_valid),
    .factors          (factors),
    .domain           (domain),
    .winding          (winding),
    .draw_start       (draw_start),
    .counted_valid    (counted_valid),
    .counted_word     (counted_word),
    .counted_triangles(counted_triangles),
    .patch_culled     (patch_culled)
  );

  assign patch_accepted = descriptor_valid;

  // Scan window and dispatch

  logic [9:0]   dispatch_slot;
  logic         dispatch_fetch;
  logic         window_fetch;
  logic         pipe_free;
  logic [9:0]   head_slot;
  logic         head_scanned;
  logic         evict;
  factor_word_t head_word;
  logic [31:0]  head_vertex_offset;
  logic [31:0]  head_primitive_offset;
  job_t         job;

  tess_scan u_scan (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .counted_valid        (counted_valid),
    .counted_word         (counted_word),
    .counted_triangles    (counted_triangles),
    .dispatch_slot        (dispatch_slot),
    .dispatch_fetch       (dispatch_fetch),
    .window_fetch         (window_fetch),
    .pipe_free            (pipe_free),
    .head_slot            (head_slot),
    .head_scanned         (head_scanned),
    .evict                (evict),
    .head_word            (head_word),
    .head_vertex_offset   (head_vertex_offset),
    .head_primitive_offset(head_primitive_offset)
  );

  logic [3:0]       factor_enable;
  logic [3:0]       factor_write;
  logic [3:0][6:0]  factor_addr;
  logic [63:0]      factor_wdata;
  logic [3:0][63:0] factor_rdata;
  logic [1:0]       offset_enable;
  logic [1:0]       offset_write;
  logic [1:0][7:0]  offset_addr;
  logic [63:0]      offset_wdata;
  logic [1:0][63:0] offset_rdata;

  tess_dispatch u_dispatch (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .head_slot            (head_slot),
    .head_scanned         (head_scanned),
    .evict                (evict),
    .head_word            (head_word),
    .head_vertex_offset   (head_vertex_offset),
    .head_primitive_offset(head_primitive_offset),
    .dispatch_slot        (dispatch_slot),
    .dispatch_fetch       (dispatch_fetch),
    .window_fetch         (window_fetch),
    .pipe_free            (pipe_free),
    .factor_enable        (factor_enable),
    .factor_write         (factor_write),
    .factor_addr          (factor_addr),
    .factor_wdata         (factor_wdata),
    .factor_rdata         (factor_rdata),
    .offset_enable        (offset_enable),
    .offset_write         (offset_write),
    .offset_addr          (offset_addr),
    .offset_wdata         (offset_wdata),
    .offset_rdata         (offset_rdata),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job                  (job),
    .tag_half_busy        (tag_half_busy),
    .released             (released)
  );

  // both pipes watch the one job register, and job_valid says whose it is
  assign job0 = job;
  assign job1 = job;

  // Factor RAM, bank slot[1:0]

  tess_sram_1rw_128x64 u_factor_ram0 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (factor_enable[0]),
    .write      (factor_write[0]),
    .addr       (factor_addr[0]),
    .wdata      (factor_wdata),
    .rdata      (factor_rdata[0])
  );

  tess_sram_1rw_128x64 u_factor_ram1 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (factor_enable[1]),
    .write      (factor_write[1]),
    .addr       (factor_addr[1]),
    .wdata      (factor_wdata),
    .rdata      (factor_rdata[1])
  );

  tess_sram_1rw_128x64 u_factor_ram2 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (factor_enable[2]),
    .write      (factor_write[2]),
    .addr       (factor_addr[2]),
    .wdata      (factor_wdata),
    .rdata      (factor_rdata[2])
  );

  tess_sram_1rw_128x64 u_factor_ram3 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (factor_enable[3]),
    .write      (factor_write[3]),
    .addr       (factor_addr[3]),
    .wdata      (factor_wdata),
    .rdata      (factor_rdata[3])
  );

  // Offset RAM, bank slot[0]

  tess_sram_1rw_256x64 u_offset_ram0 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (offset_enable[0]),
    .write      (offset_write[0]),
    .addr       (offset_addr[0]),
    .wdata      (offset_wdata),
    .rdata      (offset_rdata[0])
  );

  tess_sram_1rw_256x64 u_offset_ram1 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (offset_enable[1]),
    .write      (offset_write[1]),
    .addr       (offset_addr[1]),
    .wdata      (offset_wdata),
    .rdata      (offset_rdata[1])
  );

endmodule
