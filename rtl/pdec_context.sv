// Neighbour context of the vector core and its selection network.
// The current macroblock's sixteen blocks, the left macroblock's right column and
// a three-entry window on the top line sit in flops. Three one-hot multiplexers
// pick a block's left, top and top-right (or top-left) neighbours in its P1 cycle,
// and in the cycle after, the left and top ones pick the second row and column for
// the strength slot event. Left column and window move on at a macroblock's first
// decode edge and load again one edge later, to pick up a vector that the previous
// macroblock wrote on that first edge.
module pdec_context
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // operation in the syntax-register stage, decoded on the next edge
  input  logic issue_valid,
  input  op_t issue_op,
  input  logic issue_use_corner,

  // macroblock-level state of the operation in decode
  input  logic [15:0] decode_nonzero,
  input  logic decode_nxn,

  // top line
  input  topline_entry_t read_entry,
  input  topline_corner_t read_corner,
  input  logic forward_top,
  input  logic forward_right,
  output topline_entry_t write_back_entry,

  // writes of the P2 stage
  input  logic [15:0] write_mask,
  input  motion_t write_motion,
  input  logic [15:0] mode_mask,
  input  logic [3:0] mode_value,

  // selected neighbours
  output neighbour_t left_out,
  output neighbour_t top_out,
  output neighbour_t corner_out,
  output neighbour_t fixed_left,
  output neighbour_t fixed_top,
  output neighbour_t fixed_right,
  output neighbour_t fixed_corner,

  // slot events
  input  logic event_load,
  input  event_info_t event_info_in,
  input  motion_t event_vector,
  output logic slot_valid,
  output slot_event_t slot,
  output logic [1:0] slot_serial,

  // macroblock end
  input  logic mb_end,
  input  logic [1:0] mb_shape,
  output logic col_mb_valid,
  output col_mb_t col_mb,
  output logic [15:0][3:0] block_modes
);

  localparam int LEFT_SOURCES = 16;
  localparam int TOP_SOURCES = 16;
  localparam int CORNER_SOURCES = 21;
  localparam int NB_BITS = $bits(neighbour_t);

  // context flops
  motion_t [3:0][3:0] current_motion;
  logic [3:0][3:0][3:0] current_mode;
  logic [15:0] mb_nonzero;
  logic mb_nxn;
  motion_t [3:0] left_motion;
  logic [3:0][3:0] left_mode;
  logic [3:0] left_nonzero;
  logic left_nxn;
  topline_entry_t window_top;
  topline_corner_t window_right;
  topline_corner_t window_corner;

  // selection state
  logic decode_valid;
  logic decode_first;
  logic decode_bs;
  logic [LEFT_SOURCES-1:0] select_left_first;
  logic [LEFT_SOURCES-1:0] select_left_second;
  logic [TOP_SOURCES-1:0] select_top_first;
  logic [TOP_SOURCES-1:0] select_top_second;
  logic [CORNER_SOURCES-1:0] select_corner;

  // the edge a macroblock's first operation enters decode, and the one after
  logic switch_load;
  logic switch_reload;
  assign switch_load = issue_valid && issue_op.mb_first;
  assign switch_reload = decode_valid && decode_first;

  // selection codes
  logic [LEFT_SOURCES-1:0] left_code_first;
  logic [LEFT_SOURCES-1:0] left_code_second;
  logic [TOP_SOURCES-1:0] top_code_first;
  logic [TOP_SOURCES-1:0] top_code_second;
  logic [CORNER_SOURCES-1:0] corner_code;

  always_comb begin
    logic [1:0] x4;
    logic [1:0] y4;
    logic [2:0] right;
    x4 = issue_op.x4;
    y4 = issue_op.y4;
    right = {1'b0, x4} + issue_op.w4;

    left_code_first = '0;
    left_code_second = '0;
    top_code_first = '0;
    top_code_second = '0;
    corner_code = '0;

    // indexes as wide as their codes
    if (x4 == 2'd0) begin
      left_code_first[4'd12 + 4'(y4)] = 1'b1;
      if (y4 != 2'd3) left_code_second[4'd13 + 4'(y4)] = 1'b1;
    end
    else begin
      left_code_first[4'(x4) - 4'd1 + 4'd3 * 4'(y4)] = 1'b1;
      if (y4 != 2'd3) left_code_second[4'(x4) - 4'd1 + 4'd3 * (4'(y4) + 4'd1)] = 1'b1;
    end

    if (y4 == 2'd0) begin
      top_code_first[4'd12 + 4'(x4)] = 1'b1;
      if (x4 != 2'd3) top_code_second[4'd13 + 4'(x4)] = 1'b1;
    end
    else begin
      top_code_first[4'(x4) + 4'd4 * (4'(y4) - 4'd1)] = 1'b1;
      if (x4 != 2'd3) top_code_second[4'(x4) + 4'd1 + 4'd4 * (4'(y4) - 4'd1)] = 1'b1;
    end

    if (!issue_use_corner) begin
      if (y4 == 2'd0) begin
        if (right < 3'd4) corner_code[5'd12 + 5'(right)] = 1'b1;
        else corner_code[16] = 1'b1;
      end
      else if (right < 3'd4) begin
        corner_code[5'(right) + 5'd4 * (5'(y4) - 5'd1)] = 1'b1;
      end
    end
    else begin
      if (x4 == 2'd0 && y4 == 2'd0) corner_code[17] = 1'b1;
      else if (x4 == 2'd0) corner_code[5'd17 + 5'(y4)] = 1'b1;
      else if (y4 == 2'd0) corner_code[5'd11 + 5'(x4)] = 1'b1;
      else corner_code[5'(x4) - 5'd1 + 5'd4 * (5'(y4) - 5'd1)] = 1'b1;
    end
  end

  logic clk_select;
  pdec_clock_gate u_gate_select (
    .clk(clk),
    .enable(issue_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_select)
  );

  always_ff @(posedge clk_select) begin
    if (!rst_n) begin
      select_left_first <= '0;
      select_left_second <= '0;
      select_top_first <= '0;
      select_top_second <= '0;
      select_corner <= '0;
      decode_first <= 1'b0;
      decode_bs <= 1'b0;
    end
    else begin
      select_left_first <= left_code_first;
      select_left_second <= left_code_second;
      select_top_first <= top_code_first;
      select_top_second <= top_code_second;
      select_corner <= corner_code;
      decode_first <= issue_op.mb_first;
      decode_bs <= issue_op.bs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end
    else begin
      decode_valid <= issue_valid;
    end
  end

  // source blocks
  neighbour_t [3:0][3:0] current_block;
  neighbour_t [3:0] left_block;
  neighbour_t [3:0] window_block;
  neighbour_t right_block;
  neighbour_t corner_block;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        current_block[row][column].motion = current_motion[row][column];
        current_block[row][column].nonzero = mb_nonzero[block_index(2'(column), 2'(row))];
        current_block[row][column].mode = current_mode[row][column];
        current_block[row][column].nxn = mb_nxn;
      end
      left_block[row].motion = left_motion[row];
      left_block[row].nonzero = left_nonzero[row];
      left_block[row].mode = left_mode[row];
      left_block[row].nxn = left_nxn;
      window_block[row] = topline_block(window_top, 2'(row));
    end
    right_block = topline_corner_block(window_right);
    corner_block = topline_corner_block(window_corner);
  end

  // one-hot multiplexers
  logic [LEFT_SOURCES-1:0][NB_BITS-1:0] left_source;
  logic [TOP_SOURCES-1:0][NB_BITS-1:0] top_source;
  logic [CORNER_SOURCES-1:0][NB_BITS-1:0] corner_source;
  logic [LEFT_SOURCES-1:0] left_select;
  logic [TOP_SOURCES-1:0] top_select;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 3; column++) begin
        left_source[column + 3 * row] = current_block[row][column];
      end
      left_source[12 + row] = left_block[row];
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        top_source[column + 4 * row] = current_block[row][column];
        corner_source[column + 4 * row] = current_block[row][column];
      end
    end
    for (int column = 0; column < 4; column++) begin
      top_source[12 + column] = window_block[column];
      corner_source[12 + column] = window_block[column];
    end
    corner_source[16] = right_block;
    corner_source[17] = corner_block;
    for (int row = 0; row < 3; row++) begin
      corner_source[18 + row] = left_block[row];
    end
  end

  assign left_select = decode_valid ? select_left_first : select_left_second;
  assign top_select = decode_valid ? select_top_first : select_top_second;

  always_comb begin
    logic [NB_BITS-1:0] left_sum;
    logic [NB_BITS-1:0] top_sum;
    logic [NB_BITS-1:0] corner_sum;
    left_sum = '0;
    top_sum = '0;
    corner_sum = '0;
    for (int i = 0; i < LEFT_SOURCES; i++) begin
      left_sum = left_sum | (left_source[i] & {NB_BITS{left_select[i]}});
    end
    for (int i = 0; i < TOP_SOURCES; i++) begin
      top_sum = top_sum | (top_source[i] & {NB_BITS{top_select[i]}});
    end
    for (int i = 0; i < CORNER_SOURCES; i++) begin
      corner_sum = corner_sum | (corner_source[i] & {NB_BITS{select_corner[i]}});
    end
    left_out = left_sum;
    top_out = top_sum;
    corner_out = corner_sum;
  end

  // the macroblock-level neighbours of spatial direct, at fixed places
  assign fixed_left = left_block[0];
  assign fixed_top = window_block[0];
  assign fixed_right = right_block;
  assign fixed_corner = corner_block;

  // current macroblock
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int INDEX = 8 * (row / 2) + 4 * (column / 2) + 2 * (row % 2) + (column % 2);
      logic clk_motion;
      logic clk_mode;
      motion_t motion;
      logic [3:0] mode;

      pdec_clock_gate u_gate_motion (
        .clk(clk),
        .enable(write_mask[INDEX] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(clk_motion)
      );

      always_ff @(posedge clk_motion) begin
        motion <= rst_n ? write_motion : '0;
      end

      assign current_motion[row][column] = motion;

      pdec_clock_gate u_gate_mode (
        .clk(clk),
        .enable(mode_mask[INDEX] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(clk_mode)
      );

      always_ff @(posedge clk_mode) begin
        mode <= rst_n ? mode_value : '0;
      end

      assign current_mode[row][column] = mode;
    end
  end

  // Macroblock-level flags change one edge after the first decode edge, because
  // the previous macroblock's end and the second left load still read them there.
  logic clk_mb;
  pdec_clock_gate u_gate_mb (
    .clk(clk),
    .enable(switch_reload || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_mb)
  );

  always_ff @(posedge clk_mb) begin
    mb_nonzero <= rst_n ? decode_nonzero : '0;
    mb_nxn <= rst_n && decode_nxn;
  end

  // left column
  logic clk_left;
  pdec_clock_gate u_gate_left (
    .clk(clk),
    .enable(switch_load || switch_reload || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_left)
  );

  always_ff @(posedge clk_left) begin
    for (int row = 0; row < 4; row++) begin
      left_motion[row] <= rst_n ? current_motion[row][3] : '0;
      left_mode[row] <= rst_n ? current_mode[row][3] : '0;
      left_nonzero[row] <= rst_n && mb_nonzero[block_index(2'd3, 2'(row))];
    end
    left_nxn <= rst_n && mb_nxn;
  end

  // bottom row of the current macroblock, as the top line stores it
  topline_entry_t bottom_entry;

  always_comb begin
    bottom_entry = '0;
    for (int column = 0; column < 4; column++) begin
      if (current_motion[3][column].intra) begin
        bottom_entry.mv[column] = {60'd0, current_mode[3][column]};
      end
      else begin
        bottom_entry.mv[column] = current_motion[3][column].mv;
      end
      bottom_entry.nonzero[column] = mb_nonzero[block_index(2'(column), 2'd3)];
    end
    for (int half = 0; half < 2; half++) begin
      bottom_entry.half[half].pred = current_motion[3][2 * half].pred;
      bottom_entry.half[half].ref_idx = current_motion[3][2 * half].ref_idx;
      bottom_entry.half[half].pic_id = current_motion[3][2 * half].pic_id;
    end
    bottom_entry.intra = current_motion[3][0].intra;
    bottom_entry.nxn = mb_nxn;
  end

  // The write-back reaches the macros one edge after the macroblock ends, when the
  // macroblock-level flags may already be the next macroblock's; keep its own.
  logic end_nxn;
  logic [3:0] end_nonzero;
  logic clk_end;

  pdec_clock_gate u_gate_end (
    .clk(clk),
    .enable(mb_end || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_end)
  );

  always_ff @(posedge clk_end) begin
    end_nxn <= rst_n && bottom_entry.nxn;
    end_nonzero <= rst_n ? bottom_entry.nonzero : '0;
  end

  always_comb begin
    write_back_entry = bottom_entry;
    write_back_entry.nxn = end_nxn;
    write_back_entry.nonzero = end_nonzero;
  end

  function automatic topline_corner_t corner_of(input topline_entry_t entry, input logic [1:0] column);
    topline_corner_t corner;
    corner.nxn = entry.nxn;
    corner.intra = entry.intra;
    corner.nonzero = entry.nonzero[column];
    corner.half = entry.half[column[1]];
    corner.mv = entry.mv[column];
    return corner;
  endfunction

  // window on the top line
  logic clk_window_top;
  logic clk_window_right;
  logic clk_window_corner;

  pdec_clock_gate u_gate_window_top (
    .clk(clk),
    .enable(switch_load || (switch_reload && forward_top) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_window_top)
  );

  always_ff @(posedge clk_window_top) begin
    if (!rst_n) begin
      window_top <= '0;
    end
    else if (forward_top || switch_reload) begin
      window_top <= bottom_entry;
    end
    else begin
      window_top <= read_entry;
      window_top.spare <= '0;
    end
  end

  pdec_clock_gate u_gate_window_right (
    .clk(clk),
    .enable(switch_load || (switch_reload && forward_right) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_window_right)
  );

  always_ff @(posedge clk_window_right) begin
    if (!rst_n) begin
      window_right <= '0;
    end
    else if (forward_right || switch_reload) begin
      window_right <= corner_of(bottom_entry, 2'd0);
    end
    else begin
      window_right <= read_corner;
    end
  end

  pdec_clock_gate u_gate_window_corner (
    .clk(clk),
    .enable(switch_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_window_corner)
  );

  always_ff @(posedge clk_window_corner) begin
    window_corner <= rst_n ? corner_of(window_top, 2'd3) : '0;
  end

  // slot events
  edge_side_t event_left_first;
  edge_side_t event_top_first;
  edge_side_t event_left_second;
  edge_side_t event_top_second;
  event_info_t event_info;
  logic event_pending;
  logic clk_event_first;
  logic clk_event_second;

  pdec_clock_gate u_gate_event_first (
    .clk(clk),
    .enable((decode_valid && decode_bs) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_event_first)
  );

  always_ff @(posedge clk_event_first) begin
    if (!rst_n) begin
      event_left_first <= '0;
      event_top_first <= '0;
    end
    else begin
      event_left_first.motion <= left_out.motion;
      event_left_first.nonzero <= left_out.nonzero;
      event_top_first.motion <= top_out.motion;
      event_top_first.nonzero <= top_out.nonzero;
    end
  end

  pdec_clock_gate u_gate_event_second (
    .clk(clk),
    .enable(event_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_event_second)
  );

  always_ff @(posedge clk_event_second) begin
    if (!rst_n) begin
      event_left_second <= '0;
      event_top_second <= '0;
      event_info <= '0;
    end
    else begin
      event_left_second.motion <= left_out.motion;
      event_left_second.nonzero <= left_out.nonzero;
      event_top_second.motion <= top_out.motion;
      event_top_second.nonzero <= top_out.nonzero;
      event_info <= event_info_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
    end
    else begin
      event_pending <= event_load;
    end
  end

  always_comb begin
    slot = '0;
    slot.mb_addr = event_info.mb_addr;
    slot.mb_first = event_info.mb_first;
    slot.mb_last = event_info.mb_last;
    slot.x4 = event_info.x4;
    slot.y4 = event_info.y4;
    slot.wide = event_info.wide;
    slot.tall = event_info.tall;
    slot.left_in_picture = event_info.left_in_picture;
    slot.top_in_picture = event_info.top_in_picture;
    slot.transform_8x8 = event_info.transform_8x8;
    slot.nonzero = event_info.nonzero;
    slot.abandoned = event_info.abandoned;
    if (event_info.intra) begin
      slot.motion.intra = 1'b1;
    end
    else begin
      slot.motion = event_vector;
    end
    slot.left[0] = event_left_first;
    slot.left[1] = event_left_second;
    slot.top[0] = event_top_first;
    slot.top[1] = event_top_second;
  end

  assign slot_valid = event_pending;
  assign slot_serial = event_info.serial;

  // co-located record: the outer corner block of each quadrant
  always_comb begin
    motion_t corner;
    logic list;
    col_mb.shape = mb_shape;
    for (int q = 0; q < 4; q++) begin
      corner = current_motion[3 * (q / 2)][3 * (q % 2)];
      list = !corner.pred[0];
      col_mb.quadrant[q] = '0;
      col_mb.quadrant[q].intra = corner.intra;
      if (!corner.intra) begin
        col_mb.quadrant[q].ref_idx = corner.ref_idx[list];
        col_mb.quadrant[q].pic_id = corner.pic_id[list];
        col_mb.quadrant[q].mv = corner.mv[list];
      end
    end
  end

  assign col_mb_valid = mb_end;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_modes[i] = current_mode[2 * (i / 8) + (i / 2) % 2][2 * ((i / 4) % 2) + i % 2];
    end
  end

endmodule
