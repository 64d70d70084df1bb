// A walker takes one patch at a time and issues its points, up to two a cycle, with
// the tags from which the packer builds triangles and batches. The patch is walked
// as a sequence of units (transition strips, then quad tiles or triangle ring
// strips), and the rows of the next unit load from the plan registers in the cycle
// the current unit ends, so units follow without a gap. A strip takes two steps a
// cycle with both decisions formed in parallel, and a batch ends when its fill
// reaches the batch size or its unit ends.
module tess_walker
  import tess_pkg::*;
  import tess_pipe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // patch from dispatch
  input  logic       job_valid,
  output logic       job_ready,
  input  job_t       job,
  input  logic [5:0] batch_size,

  // batch slots held by the packer
  input  logic       spare_valid,
  input  logic [1:0] spare_port,
  output logic       batch_start,
  output logic       need_spare,
  input  logic       patch_loaded,
  output job_t       patch,

  // points to the lanes
  input  logic             two_lanes,
  output logic [1:0]       point_valid,
  output point_t [1:0]     point,
  output point_tag_t [1:0] point_tag,

  output logic [1:0] tag_half_busy
);

  typedef enum logic [2:0] {
    UNIT_OUTER     = 3'd0,
    UNIT_RING      = 3'd1,
    UNIT_INNERMOST = 3'd2,
    UNIT_TILE      = 3'd3,
    UNIT_NONE      = 3'd4
  } unit_kind_t;

  // row set-up as the rows load it
  typedef struct packed {
    point_t      start;
    point_t      corner;
    logic        has_corner;
    logic [2:0]  x_delta;
    logic [1:0]  y_delta;
    logic [12:0] index_delta;
    logic [6:0]  length;
  } row_setup_t;

  logic accept;

  assign accept = job_valid && job_ready;

  // patch and its constants
  logic             job_active;
  logic             patch_first_pending;
  logic             triangle;
  logic [3:0][6:0]  edge_factor;
  logic [1:0][6:0]  inside_factor;
  logic [3:0][7:0]  edge_base;
  logic [8:0]       edge_sum;
  logic [5:0]       width;
  logic [5:0]       height;
  logic [7:0]       thrice;
  logic [12:0]      last_index;
  logic [5:0]       size;
  logic [5:0]       size_less_two;
  logic [5:0]       size_less_three;
  logic [5:0]       size_less_four;
  logic             patch_clk;

  tess_clock_gate u_gate_patch (
    .clk         (clk),
    .enable      (accept),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  // Factors are at most 64, so three edges sum to eight bits and four to nine.
  always_ff @(posedge patch_clk) begin
    patch         <= job;
    edge_base[2]  <= 8'(job.edge0) + 8'(job.edge1);
    edge_base[3]  <= 8'(job.edge0) + 8'(job.edge1) + 8'(job.edge2);
    edge_sum      <= 9'(job.edge0) + 9'(job.edge1) + 9'(job.edge2)
                     + (job.domain ? 9'd0 : 9'(job.edge3));
    width         <= 6'(job.inside0 - 7'd1);
    height        <= 6'(job.inside1 - 7'd1);
    thrice        <= 8'(job.inside0) + 8'({job.inside0, 1'b0});
    last_index    <= job.points - 13'd1;
    size          <= batch_size;
    size_less_two   <= batch_size - 6'd2;
    size_less_three <= batch_size - 6'd3;
    size_less_four  <= batch_size - 6'd4;
  end

  assign triangle         = patch.domain;
  assign edge_factor[0]   = patch.edge0;
  assign edge_factor[1]   = patch.edge1;
  assign edge_factor[2]   = patch.edge2;
  assign edge_factor[3]   = patch.edge3;
  assign inside_factor[0] = patch.inside0;
  assign inside_factor[1] = patch.inside1;
  assign edge_base[0]     = 8'd0;
  assign edge_base[1]     = 8'(patch.edge0);

  // tile size, worked out during the transition strips
  logic        shape_start;
  logic        shape_ready;
  logic [3:0]  tile_columns;
  logic [4:0]  tile_rows;
  logic [12:0] tile_row_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      shape_start <= 1'b0;
    end else begin
      shape_start <= accept;
    end
  end

  tess_tile_shape u_tile_shape (
    .clk       (clk),
    .rst       (rst),
    .start     (shape_start),
    .width     (width),
    .height    (height),
    .batch_size(size),
    .ready     (shape_ready),
    .columns   (tile_columns),
    .rows      (tile_rows),
    .row_step  (tile_row_step)
  );

  // plan: the next unit
  unit_kind_t  plan_kind;
  logic [1:0]  plan_side;
  logic [5:0]  plan_ring;
  logic [6:0]  plan_ring_side;
  logic [12:0] plan_ring_base;
  logic [12:0] plan_inner_base;
  logic [5:0]  plan_tile_x;
  logic [5:0]  plan_tile_y;
  logic [12:0] plan_tile_base;

  logic load_unit;

  unit_kind_t  next_kind;
  logic [1:0]  next_side;
  logic [5:0]  next_ring;
  logic [6:0]  next_ring_side;
  logic [12:0] next_ring_base;
  logic [12:0] next_inner_base;
  logic [5:0]  next_tile_x;
  logic [5:0]  next_tile_y;
  logic [12:0] next_tile_base;

  logic [6:0] tile_x_end;
  logic [6:0] tile_y_end;
  logic       tile_row_more;
  logic       tile_column_more;

  assign tile_x_end       = 7'(plan_tile_x) + 7'(tile_columns) - 7'd1;
  assign tile_y_end       = 7'(plan_tile_y) + 7'(tile_rows) - 7'd1;
  assign tile_column_more = tile_x_end < 7'(width);
  assign tile_row_more    = tile_y_end < 7'(height);

  always_comb begin
    next_kind       = plan_kind;
    next_side       = plan_side;
    next_ring       = plan_ring;
    next_ring_side  = plan_ring_side;
    next_ring_base  = plan_ring_base;
    next_inner_base = plan_inner_base;
    next_tile_x     = plan_tile_x;
    next_tile_y     = plan_tile_y;
    next_tile_base  = plan_tile_base;
    case (plan_kind)
      UNIT_OUTER: begin
        if (plan_side != (triangle ? 2'd2 : 2'd3)) begin
          next_side = plan_side + 2'd1;
        end else if (!triangle) begin
          if (width >= 6'd2 && height >= 6'd2) begin
            next_kind = UNIT_TILE;
          end else begin
            next_kind = UNIT_NONE;
          end
          next_tile_x    = 6'd1;
          next_tile_y    = 6'd1;
          next_tile_base = 13'(edge_sum);
        end else begin
          next_side       = 2'd0;
          next_inner_base = plan_ring_base + 13'(plan_ring_side) + 13'({plan_ring_side, 1'b0});
          if (plan_ring_side >= 7'd2) begin
            next_kind = UNIT_RING;
          end else if (plan_ring_side == 7'd1) begin
            next_kind = UNIT_INNERMOST;
          end else begin
            next_kind = UNIT_NONE;
          end
        end
      end
      UNIT_RING: begin
        if (plan_side != 2'd2) begin
          next_side = plan_side + 2'd1;
        end else begin
          next_side       = 2'd0;
          next_ring       = plan_ring + 6'd1;
          next_ring_side  = plan_ring_side - 7'd2;
          next_ring_base  = plan_inner_base;
          next_inner_base = plan_inner_base + 13'(plan_ring_side) + 13'({plan_ring_side, 1'b0}) - 13'd6;
          if (plan_ring_side >= 7'd4) begin
            next_kind = UNIT_RING;
          end else if (plan_ring_side == 7'd3) begin
            next_kind = UNIT_INNERMOST;
          end else begin
            next_kind = UNIT_NONE;
          end
        end
      end
      UNIT_TILE: begin
        if (tile_column_more) begin
          next_tile_x = tile_x_end[5:0];
        end else if (tile_row_more) begin
          next_tile_x    = 6'd1;
          next_tile_y    = tile_y_end[5:0];
          next_tile_base = plan_tile_base + tile_row_step;
        end else begin
          next_kind = UNIT_NONE;
        end
      end
      default: begin
        next_kind = UNIT_NONE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_kind <= UNIT_NONE;
    end else if (accept) begin
      plan_kind <= UNIT_OUTER;
    end else if (load_unit) begin
      plan_kind <= next_kind;
    end
  end

  logic plan_clk;

  tess_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (accept || load_unit),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (accept) begin
      plan_side      <= 2'd0;
      plan_ring      <= 6'd1;
      plan_ring_side <= 7'(job.inside0 - 7'd2);
      plan_ring_base <= 13'(job.edge0) + 13'(job.edge1) + 13'(job.edge2);
    end else begin
      plan_side       <= next_side;
      plan_ring       <= next_ring;
      plan_ring_side  <= next_ring_side;
      plan_ring_base  <= next_ring_base;
      plan_inner_base <= next_inner_base;
      plan_tile_x     <= next_tile_x;
      plan_tile_y     <= next_tile_y;
      plan_tile_base  <= next_tile_base;
    end
  end

  // rows of the planned unit
  function automatic point_t outer_start(input logic [1:0] side);
    point_t     p;
    logic [7:0] factor;
    factor      = 8'(edge_factor[side]);
    p           = '0;
    p.triangle  = triangle;
    p.x_steps   = factor;
    p.y_steps   = factor;
    p.index     = 13'(edge_base[side]);
    p.edge_code = 3'(side) + 3'd1;
    if (triangle) begin
      p.rotation = side;
    end else begin
      p.x_step = (side == 2'd1 || side == 2'd2) ? factor : 8'd0;
      p.y_step = (side == 2'd2 || side == 2'd3) ? factor : 8'd0;
    end
    return p;
  endfunction

  function automatic row_setup_t outer_row(input logic [1:0] side);
    row_setup_t row;
    logic [1:0] following;
    following       = (side == (triangle ? 2'd2 : 2'd3)) ? 2'd0 : side + 2'd1;
    row             = '0;
    row.start       = outer_start(side);
    row.corner      = outer_start(following);
    row.has_corner  = 1'b1;
    row.index_delta = 13'd1;
    row.length      = edge_factor[side];
    if (triangle) begin
      row.x_delta = 3'd1;
    end else begin
      case (side)
        2'd0: row.x_delta = 3'd1;
        2'd1: row.y_delta = 2'd1;
        2'd2: row.x_delta = 3'b111;
        default: row.y_delta = 2'b11;
      endcase
    end
    return row;
  endfunction

  function automatic row_setup_t inner_row(input logic [1:0] side);
    row_setup_t row;
    row               = '0;
    row.start.x_steps = 8'(inside_factor[0]);
    row.start.y_steps = 8'(inside_factor[1]);
    case (side)
      2'd0: begin
        row.start.x_step = 8'd1;
        row.start.y_step = 8'd1;
        row.start.index  = 13'(edge_sum);
        row.x_delta      = 3'd1;
        row.index_delta  = 13'd1;
        row.length       = 7'(width - 6'd1);
      end
      2'd1: begin
        row.start.x_step = 8'(width);
        row.start.y_step = 8'd1;
        row.start.index  = 13'(edge_sum) + 13'(width) - 13'd1;
        row.y_delta      = 2'd1;
        row.index_delta  = 13'(width);
        row.length       = 7'(height - 6'd1);
      end
      2'd2: begin
        row.start.x_step = 8'(width);
        row.start.y_step = 8'(height);
        row.start.index  = last_index;
        row.x_delta      = 3'b111;
        row.index_delta  = 13'h1fff;
        row.length       = 7'(width - 6'd1);
      end
      default: begin
        row.start.x_step = 8'd1;
        row.start.y_step = 8'(height);
        row.start.index  = last_index - 13'(width) + 13'd1;
        row.y_delta      = 2'b11;
        row.index_delta  = -13'(width);
        row.length       = 7'(height - 6'd1);
      end
    endcase
    return row;
  endfunction

  // Ring k side s of a triangle from its first corner. A ring of side 0 is the
  // centre alone, and a short row is the first corner alone.
  function automatic row_setup_t ring_row(input logic [5:0] ring, input logic [1:0] side,
                                          input  logic [6:0] ring_side, input logic [12:0] base,
                                          input  logic short_row);
    row_setup_t  row;
    logic [1:0]  following;
    logic [12:0] offset;
    logic [12:0] following_offset;
    following        = (side == 2'd2) ? 2'd0 : side + 2'd1;
    offset           = (side == 2'd0) ? 13'd0 : (side == 2'd1) ? 13'(ring_side) : 13'({ring_side, 1'b0});
    following_offset = (following == 2'd0) ? 13'd0 : (following == 2'd1) ? 13'(ring_side) : 13'({ring_side, 1'b0});
    row                    = '0;
    row.start.triangle     = 1'b1;
    row.start.rotation     = (ring_side == 7'd0) ? 2'd0 : side;
    row.start.x_step       = {1'b0, ring, 1'b0};
    row.start.x_steps      = thrice;
    row.start.y_step       = {1'b0, ring, 1'b0};
    row.start.y_steps      = thrice;
    row.start.index        = base + offset;
    row.corner             = row.start;
    row.corner.rotation    = following;
    row.corner.index       = base + following_offset;
    row.has_corner         = !short_row && ring_side != 7'd0;
    row.x_delta            = 3'd3;
    row.index_delta        = 13'd1;
    row.length             = short_row ? 7'd0 : ring_side;
    return row;
  endfunction

  row_setup_t [1:0] plan_row;
  logic             plan_final;
  logic             plan_ready;
  logic [3:0]       plan_columns;
  logic [4:0]       plan_rows;

  // ring rows of the planned unit
  logic [5:0]  ring_a;
  logic [1:0]  ring_a_side;
  logic [6:0]  ring_a_length;
  logic [5:0]  ring_b;
  logic [1:0]  ring_b_side;
  logic [6:0]  ring_b_length;
  logic [12:0] ring_b_base;
  logic        ring_b_short;
  row_setup_t  ring_row_a;
  row_setup_t  ring_row_b;

  always_comb begin
    ring_a        = plan_ring;
    ring_a_side   = plan_side;
    ring_a_length = plan_ring_side;
    ring_b        = plan_ring + 6'd1;
    ring_b_side   = plan_side;
    ring_b_length = plan_ring_side - 7'd2;
    ring_b_base   = plan_inner_base;
    ring_b_short  = 1'b0;
    case (plan_kind)
      UNIT_OUTER: begin
        ring_b        = 6'd1;
        ring_b_length = plan_ring_side;
        ring_b_base   = plan_ring_base;
      end
      UNIT_INNERMOST: begin
        ring_a_side   = 2'd0;
        ring_a_length = 7'd1;
        ring_b        = plan_ring;
        ring_b_side   = 2'd2;
        ring_b_length = 7'd1;
        ring_b_base   = plan_ring_base;
        ring_b_short  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign ring_row_a = ring_row(ring_a, ring_a_side, ring_a_length, plan_ring_base, 1'b0);
  assign ring_row_b = ring_row(ring_b, ring_b_side, ring_b_length, ring_b_base, ring_b_short);

  always_comb begin
    plan_row[0]  = '0;
    plan_row[1]  = '0;
    plan_final   = 1'b0;
    plan_columns = tile_columns;
    plan_rows    = tile_rows;
    if (7'(width) - 7'(plan_tile_x) + 7'd1 < 7'(tile_columns)) begin
      plan_columns = 4'(width - plan_tile_x + 6'd1);
    end
    if (7'(height) - 7'(plan_tile_y) + 7'd1 < 7'(tile_rows)) begin
      plan_rows = 5'(height - plan_tile_y + 6'd1);
    end
    case (plan_kind)
      UNIT_OUTER: begin
        plan_row[0] = outer_row(plan_side);
        if (triangle) begin
          plan_row[1] = ring_row_b;
          plan_final  = plan_side == 2'd2 && plan_ring_side == 7'd0;
        end else begin
          plan_row[1] = inner_row(plan_side);
          plan_final  = plan_side == 2'd3 && !(width >= 6'd2 && height >= 6'd2);
        end
      end
      UNIT_RING: begin
        plan_row[0] = ring_row_a;
        plan_row[1] = ring_row_b;
        plan_final  = plan_side == 2'd2 && plan_ring_side == 7'd2;
      end
      UNIT_INNERMOST: begin
        plan_row[0] = ring_row_a;
        plan_row[1] = ring_row_b;
        plan_final  = 1'b1;
      end
      default: begin
        plan_row[0].start.x_step  = 8'(plan_tile_x);
        plan_row[0].start.x_steps = 8'(inside_factor[0]);
        plan_row[0].start.y_step  = 8'(plan_tile_y);
        plan_row[0].start.y_steps = 8'(inside_factor[1]);
        plan_row[0].start.index   = plan_tile_base + 13'(plan_tile_x) - 13'd1;
        plan_final                = !tile_column_more && !tile_row_more;
      end
    endcase
  end

  assign plan_ready = job_active && plan_kind != UNIT_NONE && (plan_kind != UNIT_TILE || shape_ready);

  // current unit
  logic unit_loaded;
  logic unit_tile;
  logic unit_final;
  logic unit_end;
  logic go;

  assign load_unit = plan_ready && (!unit_loaded || (go && unit_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_loaded <= 1'b0;
    end else if (accept) begin
      unit_loaded <= 1'b0;
    end else if (load_unit) begin
      unit_loaded <= 1'b1;
    end else if (go && unit_end) begin
      unit_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_unit) begin
      unit_tile  <= plan_kind == UNIT_TILE;
      unit_final <= plan_final;
    end
  end

  // strip rows
  point_t [1:0][2:0] row_point;
  logic [1:0][6:0]   row_left;
  logic [1:0][2:0]   row_left_is;
  logic [1:0][1:0]   row_advance;

  // Point bits each row can set. Steps are at most 64. Row 1 never sets an edge
  // code, and its only corners are ring corners, whose steps are even.
  function automatic point_t point_bits(input int r);
    point_t bits;
    bits           = '1;
    bits.x_step[7] = 1'b0;
    bits.y_step[7] = 1'b0;
    if (r == 1) begin
      bits.x_step[0] = 1'b0;
      bits.y_step[0] = 1'b0;
      bits.edge_code = 3'd0;
    end
    return bits;
  endfunction

  // Row 0 steps its index by 0 or 1 only.
  for (genvar r = 0; r < 2; r++) begin : g_row
    tess_walk_row #(
      .INDEX_DELTA_BITS((r == 0) ? 1 : 13),
      .POINT_BITS      (point_bits(r))
    ) u_row (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst             (rst),
      .load            (load_unit),
      .load_start      (plan_row[r].start),
      .load_corner     (plan_row[r].corner),
      .load_has_corner (plan_row[r].has_corner),
      .load_x_delta    (plan_row[r].x_delta),
      .load_y_delta    (plan_row[r].y_delta),
      .load_index_delta(plan_row[r].index_delta),
      .load_length     (plan_row[r].length),
      .advance         (row_advance[r]),
      .point           (row_point[r]),
      .left            (row_left[r]),
      .left_is         (row_left_is[r])
    );
  end

  // Strip decision. We keep D, D - 2(b-1) and D + 2(a-1) in registers, so both
  // step decisions come straight from sign bits, and all three move by the same
  // step in one adder each. Every step is even, so bit 0 never carries and no
  // register keeps it, and each step constant keeps only the bits it can set.
  logic [9:1] decision;
  logic [9:1] decision_after_a;
  logic [9:1] decision_after_b;
  logic [9:1] minus_two_b;
  logic [7:1] plus_two_a;
  logic [9:1] balance;
  logic [9:1] decision_step;

  logic a_some;
  logic a_two;
  logic b_some;
  logic b_two;
  logic b_one;
  logic steps_two;
  logic steps_three;
  logic steps_exactly_two;

  assign a_some        = !row_left_is[0][0];
  assign a_two         = !row_left_is[0][0] && !row_left_is[0][1];
  assign b_some        = !row_left_is[1][0];
  assign b_two         = !row_left_is[1][0] && !row_left_is[1][1];
  assign b_one         = row_left_is[1][1];

  assign steps_two         = a_two || b_two || (a_some && b_some);
  assign steps_three       = (a_two && !row_left_is[0][2]) || (b_two && !row_left_is[1][2])
                             || (a_two && b_some) || (a_some && b_two);
  assign steps_exactly_two = steps_two && !steps_three;

  logic first_a;
  logic second_a;

  assign first_a  = a_some && (!b_some || !decision[9]);
  assign second_a = first_a ? (a_two && (!b_some || !decision_after_a[9]))
                            : (a_some && (b_one || !decision_after_b[9]));

  // Batch cut: the flags for a fill of the size less one and less two are set a
  // cycle ahead from compares with constants taken at accept, so the loop holds
  // only a flag select and one small adder.
  logic [5:0] fill;
  logic       start_b_pending;
  logic [4:0] local_a;
  logic [4:0] local_b;
  logic [1:0] batch_port;
  logic       more_batches;
  logic       patch_fresh;

  logic             starting;
  logic             room_one;
  logic             room_two;
  logic [1:0]       slot_valid;
  point_t [1:0]     slot_point;
  point_tag_t [1:0] slot_tag;
  logic [1:0]       issued;
  logic             batch_end;
  logic [1:0]       a_steps;
  logic [1:0]       b_steps;
  logic [1:0]       step_count;
  logic [4:0]       next_local_a;
  logic [4:0]       next_local_b;

  assign go = unit_loaded && (!starting || spare_valid);

  assign batch_start = go && starting;

  // tile walk
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;
  logic [12:0] tile_index;
  logic [6:0]  tile_x_origin;
  logic [3:0]  tile_column;
  logic [4:0]  tile_row;
  logic [3:0]  tile_last_column;
  logic [4:0]  tile_last_row;
  logic [6:0]  tile_jump;
  logic [3:0]  tile_width;

  logic         column_last;
  logic         column_next_last;
  logic         row_last;
  logic         tile_first_last;
  logic         tile_second_last;
  point_t [2:0] tile_point;
  logic [4:0]   below;

  assign column_last      = tile_column == tile_last_column;
  assign column_next_last = tile_column == tile_last_column - 4'd1;
  assign row_last         = tile_row == tile_last_row;
  assign tile_first_last  = column_last && row_last;
  assign tile_second_last = column_next_last && row_last;
  assign tile_width       = tile_last_column + 4'd1;
  assign below            = fill[4:0] - 5'(tile_width);

  always_comb begin
    tile_point[0]           = row_point[0][0];
    tile_point[0].x_step    = tile_x;
    tile_point[0].y_step    = tile_y;
    tile_point[0].index     = tile_index;
    tile_point[1]           = tile_point[0];
    tile_point[2]           = tile_point[0];
    if (column_last) begin
      tile_point[1].x_step = 8'(tile_x_origin);
      tile_point[1].y_step = tile_y + 8'd1;
      tile_point[1].index  = tile_index + 13'(tile_jump);
      tile_point[2].x_step = 8'(tile_x_origin) + 8'd1;
      tile_point[2].y_step = tile_y + 8'd1;
      tile_point[2].index  = tile_index + 13'(tile_jump) + 13'd1;
    end else begin
      tile_point[1].x_step = tile_x + 8'd1;
      tile_point[1].index  = tile_index + 13'd1;
      if (column_next_last) begin
        tile_point[2].x_step = 8'(tile_x_origin);
        tile_point[2].y_step = tile_y + 8'd1;
        tile_point[2].index  = tile_index + 13'(tile_jump) + 13'd1;
      end else begin
        tile_point[2].x_step = tile_x + 8'd2;
        tile_point[2].index  = tile_index + 13'd2;
      end
    end
  end

  // Slot 1 never ends a batch after an odd fill. That vertex would be even and
  // follow one the packer holds unpaired, so the packer would owe two vertex words
  // in one cycle. It only happens with three lanes.
  always_comb begin
    slot_valid[0] = go;
    slot_valid[1] = 1'b0;
    slot_point[0] = row_point[0][0];
    slot_point[1] = row_point[1][0];
    slot_tag[0]             = '0;
    slot_tag[0].port        = starting ? spare_port : batch_port;
    slot_tag[0].swap        = patch.winding;
    slot_tag[0].local_index = fill[4:0];
    slot_tag[0].patch_first = patch_fresh;
    slot_tag[1]             = slot_tag[0];
    slot_tag[1].local_index = fill[4:0] + 5'd1;
    slot_tag[1].patch_first = 1'b0;
    a_steps      = 2'd0;
    b_steps      = 2'd0;
    step_count   = 2'd0;
    next_local_a = local_a;
    next_local_b = local_b;
    unit_end     = 1'b0;

    if (unit_tile) begin
      slot_point[0]               = tile_point[0];
      slot_point[1]               = tile_point[1];
      slot_valid[1]               = go && two_lanes && !tile_first_last && !(fill[0] && tile_second_last);
      slot_tag[0].first_operand   = below - 5'd1;
      slot_tag[0].second_operand  = below;
      slot_tag[1].first_operand   = below;
      slot_tag[1].second_operand  = below + 5'd1;
      unit_end                    = slot_valid[1] ? tile_second_last : tile_first_last;
      if (tile_column != 4'd0 && tile_row != 5'd0) begin
        slot_tag[0].kind = TRIANGLE_CELL;
      end
      if (!column_last && tile_row != 5'd0) begin
        slot_tag[1].kind = TRIANGLE_CELL;
      end
    end else if (starting) begin
      slot_point[0] = row_point[0][0];
      slot_point[1] = row_point[1][0];
      slot_valid[1] = go && two_lanes;
      next_local_a  = 5'd0;
      next_local_b  = 5'd1;
    end else if (start_b_pending) begin
      slot_point[0]               = row_point[1][0];
      slot_point[1]               = first_a ? row_point[0][1] : row_point[1][1];
      slot_valid[1]               = go && two_lanes && steps_two;
      slot_tag[1].kind            = TRIANGLE_STRIP;
      slot_tag[1].first_operand   = local_a;
      slot_tag[1].second_operand  = fill[4:0];
      next_local_b                = fill[4:0];
      step_count                  = {1'b0, slot_valid[1]};
      if (slot_valid[1]) begin
        a_steps = first_a ? 2'd1 : 2'd0;
        b_steps = first_a ? 2'd0 : 2'd1;
        if (first_a) begin
          next_local_a = fill[4:0] + 5'd1;
        end else begin
          next_local_b = fill[4:0] + 5'd1;
        end
      end
    end else begin
      slot_point[0]               = first_a ? row_point[0][1] : row_point[1][1];
      slot_tag[0].kind            = TRIANGLE_STRIP;
      slot_tag[0].first_operand   = local_a;
      slot_tag[0].second_operand  = local_b;
      slot_valid[1]               = go && two_lanes && steps_two && !room_one
                                    && !(fill[0] && (room_two || steps_exactly_two));
      case ({first_a, second_a})
        2'b11: slot_point[1] = row_point[0][2];
        2'b10: slot_point[1] = row_point[1][1];
        2'b01: slot_point[1] = row_point[0][1];
        default: slot_point[1] = row_point[1][2];
      endcase
      slot_tag[1].kind            = TRIANGLE_STRIP;
      slot_tag[1].first_operand   = first_a ? fill[4:0] : local_a;
      slot_tag[1].second_operand  = first_a ? local_b : fill[4:0];
      step_count = slot_valid[1] ? 2'd2 : 2'd1;
      a_steps    = first_a ? 2'd1 : 2'd0;
      b_steps    = first_a ? 2'd0 : 2'd1;
      if (first_a) begin
        next_local_a = fill[4:0];
      end else begin
        next_local_b = fill[4:0];
      end
      if (slot_valid[1]) begin
        if (second_a) begin
          a_steps      = a_steps + 2'd1;
          next_local_a = fill[4:0] + 5'd1;
        end else begin
          b_steps      = b_steps + 2'd1;
          next_local_b = fill[4:0] + 5'd1;
        end
      end
    end

    // The strip ends when the steps taken use up both rows, whichever they are,
    // which keeps the step decisions out of the unit load.
    if (!unit_tile) begin
      unit_end = (step_count == 2'd1 && !steps_two) || (step_count == 2'd2 && steps_exactly_two);
    end
  end

  assign issued    = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign batch_end = go && (unit_end || (issued == 2'd1 && room_one) || (issued == 2'd2 && room_two));

  // the batch and patch end on the last point issued
  point_tag_t [1:0] issue_tag;

  always_comb begin
    issue_tag[0]            = slot_tag[0];
    issue_tag[0].batch_last = batch_end && !slot_valid[1];
    issue_tag[0].patch_last = batch_end && unit_end && unit_final && !slot_valid[1];
    issue_tag[1]            = slot_tag[1];
    issue_tag[1].batch_last = batch_end;
    issue_tag[1].patch_last = batch_end && unit_end && unit_final;
  end

  for (genvar r = 0; r < 2; r++) begin : g_advance
    assign row_advance[r] = (go && !unit_tile) ? ((r == 0) ? a_steps : b_steps) : 2'd0;
  end

  // D and the strip constants
  always_comb begin
    case ({a_steps, b_steps})
      4'b01_00: decision_step = minus_two_b;
      4'b00_01: decision_step = 9'(plus_two_a);
      4'b10_00: decision_step = {minus_two_b[8:1], 1'b0};
      4'b01_01: decision_step = balance;
      4'b00_10: decision_step = {1'b0, plus_two_a, 1'b0};
      default: decision_step = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_unit) begin
      decision         <= 9'((10'(plan_row[0].length) - 10'(plan_row[1].length)) >> 1);
      decision_after_a <= 9'((10'(plan_row[0].length) - 10'({plan_row[1].length, 1'b0}) - 10'(plan_row[1].length)) >> 1);
      decision_after_b <= 9'((10'({plan_row[0].length, 1'b0}) + 10'(plan_row[0].length) - 10'(plan_row[1].length)) >> 1);
      minus_two_b      <= -9'(plan_row[1].length);
      plus_two_a       <= plan_row[0].length;
      balance          <= 9'(plan_row[0].length) - 9'(plan_row[1].length);
    end else if (go && !unit_tile) begin
      decision         <= decision + decision_step;
      decision_after_a <= decision_after_a + decision_step;
      decision_after_b <= decision_after_b + decision_step;
    end
  end

  // tile registers
  logic tile_clk;

  tess_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (load_unit || (go && unit_tile)),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (load_unit) begin
      tile_x           <= plan_row[0].start.x_step;
      tile_y           <= plan_row[0].start.y_step;
      tile_index       <= plan_row[0].start.index;
      tile_x_origin    <= plan_row[0].start.x_step[6:0];
      tile_column      <= 4'd0;
      tile_row         <= 5'd0;
      tile_last_column <= plan_columns - 4'd1;
      tile_last_row    <= plan_rows - 5'd1;
      tile_jump        <= 7'(inside_factor[0]) - 7'(plan_columns);
    end else begin
      if (slot_valid[1]) begin
        tile_x     <= tile_point[2].x_step;
        tile_y     <= tile_point[2].y_step;
        tile_index <= tile_point[2].index;
        if (column_last) begin
          tile_column <= 4'd1;
          tile_row    <= tile_row + 5'd1;
        end else if (column_next_last) begin
          tile_column <= 4'd0;
          tile_row    <= tile_row + 5'd1;
        end else begin
          tile_column <= tile_column + 4'd2;
        end
      end else begin
        tile_x     <= tile_point[1].x_step;
        tile_y     <= tile_point[1].y_step;
        tile_index <= tile_point[1].index;
        if (column_last) begin
          tile_column <= 4'd0;
          tile_row    <= tile_row + 5'd1;
        end else begin
          tile_column <= tile_column + 4'd1;
        end
      end
    end
  end

  // batch state
  logic fill_three;
  logic fill_four;

  assign fill_three = fill == size_less_three;
  assign fill_four  = fill == size_less_four;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      fill            <= 6'd0;
      starting        <= 1'b1;
      room_one        <= 1'b0;
      room_two        <= 1'b0;
      start_b_pending <= 1'b0;
    end else if (go) begin
      fill            <= batch_end ? 6'd0 : fill + 6'(issued);
      starting        <= batch_end;
      room_one        <= !batch_end && (slot_valid[1] ? fill_three : room_two);
      room_two        <= !batch_end && (slot_valid[1] ? fill_four : fill_three);
      start_b_pending <= !unit_tile && starting && !slot_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      local_a <= next_local_a;
      local_b <= next_local_b;
      if (starting) begin
        batch_port <= spare_port;
      end
    end
  end

  // A batch is the patch's last when it is in the final unit and holds the rest
  // of it. Once it starts, no further port slot is asked for this patch.
  logic [7:0] steps_left;
  logic       last_batch;

  assign steps_left = 8'(row_left[0]) + 8'(row_left[1]);
  assign last_batch = unit_final && (unit_tile || steps_left <= 8'(size_less_two));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active          <= 1'b0;
      more_batches        <= 1'b0;
      patch_fresh         <= 1'b0;
      patch_first_pending <= 1'b0;
    end else begin
      if (accept) begin
        job_active   <= 1'b1;
        more_batches <= 1'b1;
        patch_fresh  <= 1'b1;
      end else begin
        if (go && unit_end && unit_final && batch_end) begin
          job_active <= 1'b0;
        end
        if (batch_start && last_batch) begin
          more_batches <= 1'b0;
        end
        if (go) begin
          patch_fresh <= 1'b0;
        end
      end
      if (go && patch_fresh) begin
        patch_first_pending <= 1'b1;
      end else if (patch_loaded) begin
        patch_first_pending <= 1'b0;
      end
    end
  end

  assign job_ready  = !job_active && !patch_first_pending;
  assign need_spare = (job_active && more_batches) || job_valid;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign tag_half_busy[h] = (job_active || patch_first_pending) && patch.draw_tag[4] == 1'(h);
  end

  // point registers
  logic out_clk;

  tess_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (go),
    .reset_active(rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid[0] <= 1'b0;
      point_valid[1] <= 1'b0;
    end else begin
      point_valid[0] <= slot_valid[0];
      point_valid[1] <= slot_valid[1];
    end
  end

  always_ff @(posedge out_clk) begin
    point[0]     <= slot_point[0];
    point[1]     <= slot_point[1];
    point_tag[0] <= issue_tag[0];
    point_tag[1] <= issue_tag[1];
  end

endmodule
