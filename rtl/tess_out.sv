// Tessellator output stage: top level
module tess_out #(
  parameter int LANES = 3
) (
  // clock, resets, mode
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         axi_aclken,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // patch input stream
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,

  // batch output streams
  output logic         batch0_valid,
  input  logic         batch0_ready,
  output logic [127:0] batch0_data,
  output logic         batch0_last,
  output logic         batch1_valid,
  input  logic         batch1_ready,
  output logic [127:0] batch1_data,
  output logic         batch1_last,
  output logic         batch2_valid,
  input  logic         batch2_ready,
  output logic [127:0] batch2_data,
  output logic         batch2_last,
  output logic         batch3_valid,
  input  logic         batch3_ready,
  output logic [127:0] batch3_data,
  output logic         batch3_last,

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  import tess_pkg::*;

  // core reset
  logic rst;
  logic reset_early;

  tess_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .reset_early(reset_early)
  );

  // configuration and events
  logic [5:0] batch_size;
  logic [3:0] port_enable;
  logic       patch_accepted;
  logic       patch_culled;
  logic       descriptor_error;
  logic [3:0] batch_sent;

  // front end to pipes
  logic [1:0] job_valid;
  logic [1:0] job_ready;
  job_t       job0;
  job_t       job1;
  logic [1:0] tag_half_busy;
  logic [1:0] pipes_tag_half_busy;
  logic [1:0] port_tag_half_busy [4];

  assign tag_half_busy = pipes_tag_half_busy
                       | port_tag_half_busy[0]
                       | port_tag_half_busy[1]
                       | port_tag_half_busy[2]
                       | port_tag_half_busy[3];

  tess_front u_front (
    .clk             (clk),
    .rst             (rst),
    .reset_early     (reset_early),
    .scan_en         (scan_en),
    .patch_valid     (patch_valid),
    .patch_ready     (patch_ready),
    .patch_data      (patch_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job0            (job0),
    .job1            (job1),
    .tag_half_busy   (tag_half_busy),
    .patch_accepted  (patch_accepted),
    .patch_culled    (patch_culled),
    .descriptor_error(descriptor_error)
  );

  // pipes to ports
  logic [3:0]   port_free;
  logic [3:0]   request0;
  logic [3:0]   request1;
  logic [3:0]   grant0;
  logic [3:0]   grant1;
  logic [1:0]   stage_port_0;
  logic [1:0]   stage_port_1;
  logic         stage_vertex_write_0;
  logic [3:0]   stage_vertex_word_0;
  logic [127:0] stage_vertex_data_0;
  logic         stage_index_write_0;
  logic [3:0]   stage_index_word_0;
  logic [63:0]  stage_index_data_0;
  logic         stage_header_write_0;
  header_t      stage_header_0;
  logic         stage_vertex_write_1;
  logic [3:0]   stage_vertex_word_1;
  logic [127:0] stage_vertex_data_1;
  logic         stage_index_write_1;
  logic [3:0]   stage_index_word_1;
  logic [63:0]  stage_index_data_1;
  logic         stage_header_write_1;
  header_t      stage_header_1;

  tess_pipes #(
    .LANES(LANES)
  ) u_pipes (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job0                (job0),
    .job1                (job1),
    .batch_size          (batch_size),
    .port_enable         (port_enable),
    .port_free           (port_free),
    .request0            (request0),
    .request1            (request1),
    .grant0              (grant0),
    .grant1              (grant1),
    .stage_port_0        (stage_port_0),
    .stage_port_1        (stage_port_1),
    .stage_vertex_write_0(stage_vertex_write_0),
    .stage_vertex_word_0 (stage_vertex_word_0),
    .stage_vertex_data_0 (stage_vertex_data_0),
    .stage_index_write_0 (stage_index_write_0),
    .stage_index_word_0  (stage_index_word_0),
    .stage_index_data_0  (stage_index_data_0),
    .stage_header_write_0(stage_header_write_0),
    .stage_header_0      (stage_header_0),
    .stage_vertex_write_1(stage_vertex_write_1),
    .stage_vertex_word_1 (stage_vertex_word_1),
    .stage_vertex_data_1 (stage_vertex_data_1),
    .stage_index_write_1 (stage_index_write_1),
    .stage_index_word_1  (stage_index_word_1),
    .stage_index_data_1  (stage_index_data_1),
    .stage_header_write_1(stage_header_write_1),
    .stage_header_1      (stage_header_1),
    .tag_half_busy       (pipes_tag_half_busy)
  );

  // output ports
  logic [1:0] port_grant [4];

  for (genvar p = 0; p < 4; p++) begin : g_grant
    assign grant0[p] = port_grant[p][0];
    assign grant1[p] = port_grant[p][1];
  end

  tess_port #(
    .PORT(2'd0)
  ) u_port0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .enable              (port_enable[0]),
    .request             ({request1[0], request0[0]}),
    .grant               (port_grant[0]),
    .free                (port_free[0]),
    .stage_port_0        (stage_port_0),
    .stage_vertex_write_0(stage_vertex_write_0),
    .stage_vertex_word_0 (stage_vertex_word_0),
    .stage_vertex_data_0 (stage_vertex_data_0),
    .stage_index_write_0 (stage_index_write_0),
    .stage_index_word_0  (stage_index_word_0),
    .stage_index_data_0  (stage_index_data_0),
    .stage_header_write_0(stage_header_write_0),
    .stage_header_0      (stage_header_0),
    .stage_port_1        (stage_port_1),
    .stage_vertex_write_1(stage_vertex_write_1),
    .stage_vertex_word_1 (stage_vertex_word_1),
    .stage_vertex_data_1 (stage_vertex_data_1),
    .stage_index_write_1 (stage_index_write_1),
    .stage_index_word_1  (stage_index_word_1),
    .stage_index_data_1  (stage_index_data_1),
    .stage_header_write_1(stage_header_write_1),
    .stage_header_1      (stage_header_1),
    .tag_half_busy       (port_tag_half_busy[0]),
    .batch_valid         (batch0_valid),
    .batch_ready         (batch0_ready),
    .batch_data          (batch0_data),
    .batch_last          (batch0_last),
    .batch_sent          (batch_sent[0])
  );

  tess_port #(
    .PORT(2'd1)
  ) u_port1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .enable              (port_enable[1]),
    .request             ({request1[1], request0[1]}),
    .grant               (port_grant[1]),
    .free                (port_free[1]),
    .stage_port_0        (stage_port_0),
    .stage_vertex_write_0(stage_vertex_write_0),
    .stage_vertex_word_0 (stage_vertex_word_0),
    .stage_vertex_data_0 (stage_vertex_data_0),
    .stage_index_write_0 (stage_index_write_0),
    .stage_index_word_0  (stage_index_word_0),
    .stage_index_data_0  (stage_index_data_0),
    .stage_header_write_0(stage_header_write_0),
    .stage_header_0      (stage_header_0),
    .stage_port_1        (stage_port_1),
    .stage_vertex_write_1(stage_vertex_write_1),
    .stage_vertex_word_1 (stage_vertex_word_1),
    .stage_vertex_data_1 (stage_vertex_data_1),
    .stage_index_write_1 (stage_index_write_1),
    .stage_index_word_1  (stage_index_word_1),
    .stage_index_data_1  (stage_index_data_1),
    .stage_header_write_1(stage_header_write_1),
    .stage_header_1      (stage_header_1),
    .tag_half_busy       (port_tag_half_busy[1]),
    .batch_valid         (batch1_valid),
    .batch_ready         (batch1_ready),
    .batch_data          (batch1_data),
    .batch_last          (batch1_last),
    .batch_sent          (batch_sent[1])
  );

  tess_port #(
    .PORT(2'd2)
  ) u_port2 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .enable              (port_enable[2]),
    .request             ({request1[2], request0[2]}),
    .grant               (port_grant[2]),
    .free                (port_free[2]),
    .stage_port_0        (stage_port_0),
    .stage_vertex_write_0(stage_vertex_write_0),
    .stage_vertex_word_0 (stage_vertex_word_0),
    .stage_vertex_data_0 (stage_vertex_data_0),
    .stage_index_write_0 (stage_index_write_0),
    .stage_index_word_0  (stage_index_word_0),
    .stage_index_data_0  (stage_index_data_0),
    .stage_header_write_0(stage_header_write_0),
    .stage_header_0      (stage_header_0),
    .stage_port_1        (stage_port_1),
    .stage_vertex_write_1(stage_vertex_write_1),
    .stage_vertex_word_1 (stage_vertex_word_1),
    .stage_vertex_data_1 (stage_vertex_data_1),
    .stage_index_write_1 (stage_index_write_1),
    .stage_index_word_1  (stage_index_word_1),
    .stage_index_data_1  (stage_index_data_1),
    .stage_header_write_1(stage_header_write_1),
    .stage_header_1      (stage_header_1),
    .tag_half_busy       (port_tag_half_busy[2]),
    .batch_valid         (batch2_valid),
    .batch_ready         (batch2_ready),
    .batch_data          (batch2_data),
    .batch_last          (batch2_last),
    .batch_sent          (batch_sent[2])
  );

  tess_port #(
    .PORT(2'd3)
  ) u_port3 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .enable              (port_enable[3]),
    .request             ({request1[3], request0[3]}),
    .grant               (port_grant[3]),
    .free                (port_free[3]),
    .stage_port_0        (stage_port_0),
    .stage_vertex_write_0(stage_vertex_write_0),
    .stage_vertex_word_0 (stage_vertex_word_0),
    .stage_vertex_data_0 (stage_vertex_data_0),
    .stage_index_write_0 (stage_index_write_0),
    .stage_index_word_0  (stage_index_word_0),
    .stage_index_data_0  (stage_index_data_0),
    .stage_header_write_0(stage_header_write_0),
    .stage_header_0      (stage_header_0),
    .stage_port_1        (stage_port_1),
    .stage_vertex_write_1(stage_vertex_write_1),
    .stage_vertex_word_1 (stage_vertex_word_1),
    .stage_vertex_data_1 (stage_vertex_data_1),
    .stage_index_write_1 (stage_index_write_1),
    .stage_index_word_1  (stage_index_word_1),
    .stage_index_data_1  (stage_index_data_1),
    .stage_header_write_1(stage_header_write_1),
    .stage_header_1      (stage_header_1),
    .tag_half_busy       (port_tag_half_busy[3]),
    .batch_valid         (batch3_valid),
    .batch_ready         (batch3_ready),
    .batch_data          (batch3_data),
    .batch_last          (batch3_last),
    .batch_sent          (batch_sent[3])
  );

  // registers
  tess_axil_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .axi_aclken      (axi_aclken),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .batch_size      (batch_size),
    .port_enable     (port_enable),
    .patch_accepted  (patch_accepted),
    .patch_culled    (patch_culled),
    .descriptor_error(descriptor_error),
    .batch_sent      (batch_sent)
  );

  // scan chains are stitched in the layout; test_mode has no function ahead of that
  assign scan_out = 16'd0;

endmodule
