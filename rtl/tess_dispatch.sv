// In-order dispatch of scanned patches to the two pipes.
// The next patch comes straight from the scan window while it is still there, otherwise
// from the factor and offset RAMs a cycle after the read. A stage register holds it while
// we add the sequence number and draw tag, then retires it if culled or hands it to the
// first free pipe. A draw start that moves the tag into the other half waits in the stage
// until no pipe, port or job register holds work of that half.
module tess_dispatch
  import tess_pkg::*;
  import tess_front_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // scan window
  input  logic [9:0]       head_slot,
  input  logic             head_scanned,
  input  logic             evict,
  input  factor_word_t     head_word,
  input  logic [31:0]      head_vertex_offset,
  input  logic [31:0]      head_primitive_offset,
  output logic [9:0]       dispatch_slot,
  output logic             dispatch_fetch,
  output logic             window_fetch,
  output logic             pipe_free,

  // factor and offset RAM banks
  output logic [3:0]       factor_enable,
  output logic [3:0]       factor_write,
  output logic [3:0][6:0]  factor_addr,
  output logic [63:0]      factor_wdata,
  input  logic [3:0][63:0] factor_rdata,
  output logic [1:0]       offset_enable,
  output logic [1:0]       offset_write,
  output logic [1:0][7:0]  offset_addr,
  output logic [63:0]      offset_wdata,
  input  logic [1:0][63:0] offset_rdata,

  // pipes
  output logic [1:0]       job_valid,
  input  logic [1:0]       job_ready,
  output job_t             job,
  input  logic [1:0]       tag_half_busy,

  // slot given up
  output logic             released
);

  // Eviction write register
  //
  // The oldest window entry leaves on eviction, and we write it to both RAMs a cycle
  // later from this register so that the macro pins come straight from flops. A read of
  // that slot cannot start before the write, since it needs the same offset bank.

  logic         write_valid;
  logic [8:0]   write_slot;
  factor_word_t write_factor;
  logic [63:0]  write_offset;
  logic         write_clk;

  tess_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (evict),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot   <= head_slot[8:0];
    write_factor <= head_word;
    write_offset <= {head_primitive_offset, head_vertex_offset};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= evict;
    end
  end

  // Fetch of the next patch
  //
  // dispatch_slot is the oldest patch not yet fetched. It is in the window when it equals
  // the head, and otherwise it was evicted to the RAMs.

  logic in_ram;
  logic bank_conflict;
  logic landing;
  logic [1:0] landing_bank;
  logic stage_valid;
  logic stage_move;
  logic fetch_open;
  logic read_issue;

  assign in_ram = dispatch_slot != head_slot;

  // A write covers the factor bank slot[1:0] and the offset bank slot[0], and a read in
  // the same offset bank waits a cycle.
  assign bank_conflict = write_valid & (write_slot[0] == dispatch_slot[0]);

  assign fetch_open     = (~stage_valid | stage_move) & ~landing;
  assign window_fetch   = fetch_open & ~in_ram & head_scanned;
  assign read_issue     = fetch_open & in_ram & ~bank_conflict;
  assign dispatch_fetch = window_fetch | read_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_slot <= '0;
      landing       <= 1'b0;
    end else begin
      dispatch_slot <= dispatch_slot + {9'd0, dispatch_fetch};
      landing       <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    landing_bank <= dispatch_slot[1:0];
  end

  // RAM ports

  for (genvar b = 0; b < 4; b++) begin : g_factor_port
    logic read;

    assign factor_write[b]  = write_valid & (write_slot[1:0] == 2'(b));
    assign read             = read_issue & (dispatch_slot[1:0] == 2'(b));
    assign factor_enable[b] = factor_write[b] | read;
    assign factor_addr[b]   = factor_write[b] ? write_slot[8:2] : dispatch_slot[8:2];
  end

  for (genvar b = 0; b < 2; b++) begin : g_offset_port
    logic read;

    assign offset_write[b]  = write_valid & (write_slot[0] == 1'(b));
    assign read             = read_issue & (dispatch_slot[0] == 1'(b));
    assign offset_enable[b] = offset_write[b] | read;
    assign offset_addr[b]   = offset_write[b] ? write_slot[8:1] : dispatch_slot[8:1];
  end

  assign factor_wdata = 64'(write_factor);
  assign offset_wdata = write_offset;

  // Stage register

  factor_word_t stage_word;
  logic [31:0]  stage_vertex_offset;
  logic [31:0]  stage_primitive_offset;
  logic         stage_load;
  logic         stage_clk;
  logic [52:0]  landed_factor;
  logic [63:0]  landed_offset;

  assign stage_load    = window_fetch | landing;
  assign landed_offset = offset_rdata[landing_bank[0]];

  always_comb begin
    case (landing_bank)
      2'd0:    landed_factor = factor_rdata[0][52:0];
      2'd1:    landed_factor = factor_rdata[1][52:0];
      2'd2:    landed_factor = factor_rdata[2][52:0];
      default: landed_factor = factor_rdata[3][52:0];
    endcase
  end

  tess_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (landing) begin
      stage_word             <= landed_factor;
      stage_vertex_offset    <= landed_offset[31:0];
      stage_primitive_offset <= landed_offset[63:32];
    end else begin
      stage_word             <= head_word;
      stage_vertex_offset    <= head_vertex_offset;
      stage_primitive_offset <= head_primitive_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~stage_move);
    end
  end

  // Draw tag hold
  //
  // Pipes and ports report a half from the cycle after they take the work, and we see
  // that a cycle later again, so the job register and the last hand-over count as well.

  logic [1:0] tag_half_busy_q;
  logic [1:0] handed_half;
  logic [1:0] pending_half;
  logic [1:0] half_busy;
  logic [4:0] draw_tag;
  logic       handshake;
  logic       tag_hold;

  assign handshake    = |(job_valid & job_ready);
  assign pending_half = (|job_valid) ? {job.draw_tag[4], ~job.draw_tag[4]} : 2'b00;
  assign half_busy    = tag_half_busy_q | handed_half | pending_half;
  assign tag_hold     = stage_word.draw_start & (draw_tag[3:0] == 4'hf) & half_busy[~draw_tag[4]];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_half_busy_q <= 2'b00;
      handed_half     <= 2'b00;
    end else begin
      tag_half_busy_q <= tag_half_busy;
      handed_half     <= handshake ? {job.draw_tag[4], ~job.draw_tag[4]} : 2'b00;
    end
  end

  // Pipe choice
  //
  // One job register serves both pipes. We load it only for a pipe that is free, so it
  // is taken in the next cycle and a new job can follow straight away.

  logic [1:0] free;
  logic       job_open;
  logic       job_load;

  assign free      = job_ready & ~job_valid;
  assign pipe_free = |free;
  assign job_open  = ~(|job_valid) | handshake;

  assign stage_move = stage_valid & ~tag_hold & (stage_word.culled | (job_open & pipe_free));
  assign job_load   = stage_move & ~stage_word.culled;
  assign released   = stage_move;

  // Job fields

  logic [31:0] next_sequence;
  logic [31:0] sequence_number;
  logic [4:0]  job_tag;
  logic [8:0]  edge_sum;
  job_t        job_next;

  assign sequence_number = stage_word.draw_start ? 32'd0 : next_sequence;
  assign job_tag         = stage_word.draw_start ? draw_tag + 5'd1 : draw_tag;

  assign edge_sum = {3'd0, stage_word.edge0} + {3'd0, stage_word.edge1} + {3'd0, stage_word.edge2}
                  + (stage_word.domain ? 9'd3 : {3'd0, stage_word.edge3} + 9'd4);

  always_comb begin
    job_next.domain           = stage_word.domain;
    job_next.winding          = stage_word.winding;
    job_next.edge0            = {1'b0, stage_word.edge0} + 7'd1;
    job_next.edge1            = {1'b0, stage_word.edge1} + 7'd1;
    job_next.edge2            = {1'b0, stage_word.edge2} + 7'd1;
    job_next.edge3            = {1'b0, stage_word.edge3} + 7'd1;
    job_next.inside0          = {1'b0, stage_word.inside0} + 7'd1;
    job_next.inside1          = {1'b0, stage_word.inside1} + 7'd1;
    job_next.points           = stage_word.points;
    job_next.triangles        = {stage_word.points, 1'b0} - {5'd0, edge_sum} - 14'd2;
    job_next.vertex_offset    = stage_vertex_offset;
    job_next.primitive_offset = stage_primitive_offset;
    job_next.sequence_number  = sequence_number;
    job_next.draw_tag         = job_tag;
  end

  logic job_clk;
  logic sequence_clk;

  tess_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= job_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 2'b00;
    end else if (job_load) begin
      job_valid <= {~free[0], free[0]};
    end else begin
      job_valid <= job_valid & ~job_ready;
    end
  end

  // one job at a time, held until taken
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (job_valid != 2'b11);
    end
  end

  // Sequence number and draw tag, also moved on by culled patches

  tess_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (stage_move),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      next_sequence <= '0;
    end else begin
      next_sequence <= sequence_number + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_tag <= 5'd31;
    end else if (stage_move) begin
      draw_tag <= job_tag;
    end
  end

endmodule
