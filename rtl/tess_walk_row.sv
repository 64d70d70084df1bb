// One row of a strip: its current point and the next two, the last one maybe a corner
module tess_walk_row
  import tess_pipe_pkg::*;
#(
  // index delta bits and point bits that the row's units can set
  parameter int     INDEX_DELTA_BITS = 13,
  parameter point_t POINT_BITS       = '1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  input  logic        load,
  input  point_t      load_start,
  input  point_t      load_corner,
  input  logic        load_has_corner,
  input  logic [2:0]  load_x_delta,
  input  logic [1:0]  load_y_delta,
  input  logic [12:0] load_index_delta,
  input  logic [6:0]  load_length,

  input  logic [1:0] advance,

  output point_t [2:0] point,
  output logic [6:0]   left,
  output logic [2:0]   left_is
);

  point_t      shape;
  logic [7:0]  x_step;
  logic [7:0]  y_step;
  logic [12:0] index;
  point_t      current;
  point_t      corner;
  logic        has_corner;
  logic [2:0]  x_delta;
  logic [1:0]  y_delta;
  logic [INDEX_DELTA_BITS-1:0] index_delta;
  logic [12:0] index_step;

  always_comb begin
    current        = shape;
    current.x_step = x_step;
    current.y_step = y_step;
    current.index  = index;
  end

  // regular points one and two ahead
  point_t [2:0] ahead;
  logic [7:0]   x_delta_wide;
  logic [7:0]   y_delta_wide;

  assign x_delta_wide = {{5{x_delta[2]}}, x_delta};
  assign y_delta_wide = {{6{y_delta[1]}}, y_delta};
  assign index_step   = 13'(index_delta);

  always_comb begin
    ahead[0]        = current;
    ahead[1]        = current;
    ahead[1].x_step = current.x_step + x_delta_wide;
    ahead[1].y_step = current.y_step + y_delta_wide;
    ahead[1].index  = current.index + index_step;
    ahead[2]        = current;
    ahead[2].x_step = current.x_step + {x_delta_wide[6:0], 1'b0};
    ahead[2].y_step = current.y_step + {y_delta_wide[6:0], 1'b0};
    ahead[2].index  = current.index + {index_step[11:0], 1'b0};
  end

  always_comb begin
    point[0] = (has_corner && left_is[0]) ? corner : ahead[0];
    point[1] = (has_corner && left_is[1]) ? corner : ahead[1];
    point[2] = (has_corner && left_is[2]) ? corner : ahead[2];
  end

  // row registers
  logic row_clk;

  tess_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    has_corner  <= load_has_corner;
    x_delta     <= load_x_delta;
    y_delta     <= load_y_delta;
    index_delta <= INDEX_DELTA_BITS'(load_index_delta);
  end

  // A point bit that no unit of the row sets is tied to zero rather than stored,
  // so that every RTL register keeps a flop in the netlist.
  for (genvar b = 0; b < $bits(point_t); b++) begin : g_point_bit
    if (POINT_BITS[b]) begin : g_stored
      logic shape_bit;
      logic corner_bit;

      always_ff @(posedge row_clk) begin
        shape_bit  <= load_start[b];
        corner_bit <= load_corner[b];
      end

      assign shape[b]  = shape_bit;
      assign corner[b] = corner_bit;
    end else begin : g_tied
      assign shape[b]  = 1'b0;
      assign corner[b] = 1'b0;
    end
  end

  // Flags for 0, 1 and 2 points left are set a cycle ahead, from compares of the
  // count with small constants, because the strip decisions wait on them.
  logic [4:0] left_equals;
  logic [2:0] load_is;

  for (genvar k = 0; k < 5; k++) begin : g_equals
    assign left_equals[k] = left == 7'(k);
  end

  for (genvar k = 0; k < 3; k++) begin : g_load_is
    assign load_is[k] = load_length == 7'(k);
  end

  logic step_clk;

  tess_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (load || advance != 2'd0),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      x_step  <= load_start.x_step;
      y_step  <= load_start.y_step;
      index   <= load_start.index;
      left    <= load_length;
      left_is <= load_is;
    end else begin
      x_step  <= ahead[advance].x_step;
      y_step  <= ahead[advance].y_step;
      index   <= ahead[advance].index;
      left    <= left - 7'(advance);
      left_is <= left_equals[2'(advance) +: 3];
    end
  end

endmodule
