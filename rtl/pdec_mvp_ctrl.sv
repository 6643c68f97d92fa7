// Slot sequencer and control of the vector path.
// Each macroblock runs as a fixed list of slot operations, 8 cycles for each
// quadrant of the 8x8 group and 2 for each 4x4 computation of the 4x4 group. An
// operation issues when its slot is free, with its block word from the link or
// from a two-word queue that takes words up to three edges ahead, and passes
// decode, P1 and P2 on the next three edges, and its beat reaches the port on the
// fourth. The co-located engine maps and scales the next macroblock's quadrants
// while the current one is still in its slots.
module pdec_mvp_ctrl
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  bank_t bank0,
  input  bank_t bank1,

  // syntax side
  output logic block_take_ok,
  output logic early_take_ok,
  output logic early_waiting,
  input  logic block_taken,
  input  logic [63:0] block_data,
  output logic fast_ready,
  input  logic fast_issue,
  input  mb_record_t record_decoded,
  input  logic [127:0] link_word,
  input  mb_record_t record_next,
  input  logic record_next_valid,
  input  logic abandon_current,
  input  logic header_taken,
  input  logic close_valid,
  input  logic close_empty,
  input  logic [1:0] close_serial,
  output logic mb_start,
  input  slice_state_t slice_current,
  input  picture_state_t picture_current,
  input  slice_state_t slice_ahead,
  input  logic ahead_bank,
  input  logic ahead_restart,
  output logic engine_ready,
  input  logic col_entry_valid,
  input  col_entry_t col_entry,
  input  logic col_entry_pop,

  // context
  output logic issue_valid,
  output op_t issue_op,
  output logic issue_use_corner,
  output logic [15:0] decode_nonzero,
  output logic decode_nxn,
  input  neighbour_t fixed_left,
  input  neighbour_t fixed_top,
  input  neighbour_t fixed_right,
  input  neighbour_t fixed_corner,
  output logic [15:0] write_mask,
  output motion_t write_motion,
  output logic [15:0] mode_mask,
  output logic event_load,
  output event_info_t event_info,
  output motion_t event_vector,
  input  logic slot_valid,
  input  logic slot_mb_last,
  input  logic [1:0] slot_serial,

  // lanes
  output logic decode_valid,
  output logic [2:0] decode_kind,
  output logic [2:0] decode_pred_mode,
  output logic [1:0] decode_use,
  output logic [1:0][4:0] decode_ref,
  output logic decode_avail_left,
  output logic decode_avail_top,
  output logic decode_avail_corner,
  output logic decode_substitute,
  output logic [1:0][1:0][15:0] decode_difference,
  output logic [1:0] decode_quadrant,
  output logic decode_temporal,
  output logic [1:0] decode_direct_zero,
  output logic decode_first,
  output logic mb_avail_left,
  output logic mb_avail_top,
  output logic mb_avail_right,
  output logic mb_avail_corner,
  output logic [1:0][4:0] direct_ref,
  output logic [1:0] direct_ref_valid,
  output logic [1:0] first_zero,
  output logic scale_valid,
  output logic [1:0] scale_quadrant,
  output logic [10:0] scale_factor,
  output logic [1:0][15:0] scale_vector,
  input  logic [1:0][1:0][15:0] lane_vector,

  // intra lane
  output logic intra_valid,
  output logic intra_avail_left,
  output logic intra_avail_top,
  output logic [3:0] intra_field,
  output logic intra_constrained,
  output logic [2:0] end_intra_kind,
  output logic [1:0] end_chroma,
  output logic [1:0] end_i16_mode,

  // top line
  output logic read_start,
  output logic [8:0] read_x,
  output logic read_top,
  output logic read_right,
  input  logic read_done,
  output logic forward_top,
  output logic forward_right,
  output logic mb_end,
  output logic end_abandoned,
  output logic [8:0] end_x,
  output logic [1:0] end_shape,

  // motion beats
  output logic mv_in_valid,
  output logic [MV_DATA_BITS-1:0] mv_in_data,
  input  logic mv_in_ready,

  output logic pic_close,
  output logic col_pic_close,
  output logic flag_col_map
);

  // ------------------------------------------------------------------
  // Slot sequencer

  mb_record_t record;
  logic record_active;
  logic [1:0] visit;
  logic [1:0] sub;
  logic [2:0] slot_timer;

  // an operation, the index of its quadrant's last sub-step, and the slot
  // timer's load (slot cycles less one)
  typedef struct packed {
    op_t op;
    logic [1:0] last;
    logic [2:0] timer;
  } op_plan_t;

  function automatic op_plan_t plan_op(input mb_record_t mb, input logic [1:0] v, input logic [1:0] k);
    op_plan_t plan;
    logic [1:0] q;
    logic [3:0] quad;
    logic intra;
    q = mb.shape == SHAPE_8X16 ? {v[0], v[1]} : v;
    quad = mb.quad[q];
    intra = mb.intra_kind != INTRA_NONE;
    plan = '0;
    plan.last = 2'd0;
    plan.timer = 3'd7;
    plan.op.quadrant = q;
    plan.op.x4 = {q[0], 1'b0};
    plan.op.y4 = {q[1], 1'b0};
    plan.op.w4 = 3'd2;
    plan.op.h4 = 3'd2;
    plan.op.bs = 1'b1;
    plan.op.bs_wide = 1'b1;
    plan.op.bs_tall = 1'b1;
    plan.op.beat_width = 2'd1;
    plan.op.beat_height = 2'd1;
    plan.op.pred_mode = PRED_MEDIAN;
    case (quad)
      QUAD_PART: begin
        case (mb.shape)
          SHAPE_16X16: begin
            plan.op.has_word = q == 2'd0;
            plan.op.w4 = 3'd4;
            plan.op.h4 = 3'd4;
            plan.op.beat_width = 2'd2;
            plan.op.beat_height = 2'd2;
            plan.op.word_last = v == 2'd0;
          end
          SHAPE_16X8: begin
            plan.op.has_word = !q[0];
            plan.op.w4 = 3'd4;
            plan.op.pred_mode = q[1] ? PRED_LEFT : PRED_TOP;
            plan.op.beat_width = 2'd2;
            plan.op.word_last = v == 2'd2;
          end
          default: begin
            plan.op.has_word = !q[1];
            plan.op.h4 = 3'd4;
            plan.op.pred_mode = q[0] ? PRED_RIGHT : PRED_LEFT;
            plan.op.beat_height = 2'd2;
            plan.op.word_last = v == 2'd2;
          end
        endcase
        plan.op.kind = plan.op.has_word ? OP_VECTOR : OP_NONE;
      end
      QUAD_PSKIP: begin
        plan.op.has_word = 1'b1;
        plan.op.kind = q == 2'd0 ? OP_VECTOR : OP_HOLD;
        plan.op.pred_mode = PRED_SKIP;
        plan.op.w4 = 3'd4;
        plan.op.h4 = 3'd4;
      end
      QUAD_DIRECT: begin
        plan.op.has_word = 1'b1;
        plan.op.kind = OP_DIRECT;
      end
      QUAD_SUB8X4: begin
        plan.last = 2'd1;
        plan.timer = 3'd3;
        plan.op.has_word = 1'b1;
        plan.op.kind = OP_VECTOR;
        plan.op.y4 = {q[1], k[0]};
        plan.op.h4 = 3'd1;
        plan.op.bs_tall = 1'b0;
        plan.op.beat_height = 2'd0;
      end
      QUAD_SUB4X8: begin
        plan.last = 2'd1;
        plan.timer = 3'd3;
        plan.op.has_word = 1'b1;
        plan.op.kind = OP_VECTOR;
        plan.op.x4 = {q[0], k[0]};
        plan.op.w4 = 3'd1;
        plan.op.bs_wide = 1'b0;
        plan.op.beat_width = 2'd0;
      end
      QUAD_SUB4X4: begin
        plan.last = 2'd3;
        plan.timer = 3'd1;
        plan.op.has_word = 1'b1;
        plan.op.kind = OP_VECTOR;
        plan.op.x4 = {q[0], k[0]};
        plan.op.y4 = {q[1], k[1]};
        plan.op.w4 = 3'd1;
        plan.op.h4 = 3'd1;
        plan.op.bs_wide = 1'b0;
        plan.op.bs_tall = 1'b0;
        plan.op.beat_width = 2'd0;
        plan.op.beat_height = 2'd0;
      end
      QUAD_INTRA4: begin
        // the quadrant's strength event rides on its first 4x4 computation
        plan.last = 2'd3;
        plan.timer = 3'd1;
        plan.op.kind = OP_INTRA4;
        plan.op.x4 = {q[0], k[0]};
        plan.op.y4 = {q[1], k[1]};
        plan.op.w4 = 3'd1;
        plan.op.h4 = 3'd1;
        plan.op.bs = k == 2'd0;
      end
      QUAD_INTRA8: begin
        plan.op.kind = OP_INTRA8;
      end
      QUAD_INTRA16: begin
        plan.op.kind = OP_NONE;
      end
      default: begin
        plan.op.has_word = 1'b1;
        plan.op.kind = OP_VECTOR;
      end
    endcase
    if (quad != QUAD_PART) begin
      plan.op.word_last = plan.op.has_word && v == 2'd3 && k == plan.last;
    end
    plan.op.intra_motion = intra && v == 2'd0 && k == 2'd0;
    plan.op.mb_first = v == 2'd0 && k == 2'd0;
    plan.op.mb_end = v == 2'd3 && k == plan.last;
    plan.op.mb_last_bs = v == 2'd3 && (quad == QUAD_INTRA4 ? k == 2'd0 : k == plan.last);
    return plan;
  endfunction

  // The first operation of an inter header, straight from the header word. A
  // fast start needs no more, so it does not wait for the record's decode.
  // Unknown types never start and are not told apart here.
  function automatic op_plan_t first_plan(input logic [127:0] word, input logic slice_b);
    op_plan_t plan;
    logic [5:0] mb_type;
    logic [3:0] first_sub;
    logic skip;
    logic direct;
    logic whole;
    logic wide;
    logic tall;
    logic split;
    logic [1:0] sub_shape;
    mb_type = word[123:118];
    skip = word[124];
    first_sub = word[105:102];
    if (slice_b) begin
      direct = skip || mb_type == 6'd0 || (mb_type == 6'd22 && first_sub == 4'd0);
      whole = !skip && mb_type >= 6'd1 && mb_type <= 6'd3;
      wide = !skip && mb_type >= 6'd4 && mb_type <= 6'd21 && !mb_type[0];
      tall = !skip && mb_type >= 6'd4 && mb_type <= 6'd21 && mb_type[0];
      split = !skip && mb_type == 6'd22 && first_sub != 4'd0;
      sub_shape = first_sub >= 4'd10 ? 2'd3 : (first_sub >= 4'd4 ? {first_sub[0], !first_sub[0]} : 2'd0);
    end
    else begin
      direct = 1'b0;
      whole = !skip && mb_type == 6'd0;
      wide = !skip && mb_type == 6'd1;
      tall = !skip && mb_type == 6'd2;
      split = !skip && mb_type >= 6'd3;
      sub_shape = first_sub[1:0];
    end
    plan = '0;
    plan.timer = 3'd7;
    plan.op.w4 = 3'd2;
    plan.op.h4 = 3'd2;
    plan.op.kind = direct ? OP_DIRECT : OP_VECTOR;
    plan.op.pred_mode = PRED_MEDIAN;
    plan.op.has_word = 1'b1;
    plan.op.bs = 1'b1;
    plan.op.bs_wide = 1'b1;
    plan.op.bs_tall = 1'b1;
    plan.op.beat_width = 2'd1;
    plan.op.beat_height = 2'd1;
    plan.op.mb_first = 1'b1;
    if (skip && !slice_b) begin
      plan.op.pred_mode = PRED_SKIP;
      plan.op.w4 = 3'd4;
      plan.op.h4 = 3'd4;
    end
    else if (whole) begin
      plan.op.w4 = 3'd4;
      plan.op.h4 = 3'd4;
      plan.op.beat_width = 2'd2;
      plan.op.beat_height = 2'd2;
      plan.op.word_last = 1'b1;
    end
    else if (wide) begin
      plan.op.w4 = 3'd4;
      plan.op.pred_mode = PRED_TOP;
      plan.op.beat_width = 2'd2;
    end
    else if (tall) begin
      plan.op.h4 = 3'd4;
      plan.op.pred_mode = PRED_LEFT;
      plan.op.beat_height = 2'd2;
    end
    else if (split && sub_shape != 2'd0) begin
      plan.last = sub_shape == 2'd3 ? 2'd3 : 2'd1;
      plan.timer = sub_shape == 2'd3 ? 3'd1 : 3'd3;
      plan.op.w4 = sub_shape[1] ? 3'd1 : 3'd2;
      plan.op.h4 = sub_shape[0] ? 3'd1 : 3'd2;
      plan.op.bs_wide = !sub_shape[1];
      plan.op.bs_tall = !sub_shape[0];
      plan.op.beat_width = sub_shape[1] ? 2'd0 : 2'd1;
      plan.op.beat_height = sub_shape[0] ? 2'd0 : 2'd1;
    end
    return plan;
  endfunction

  op_plan_t plan_held;
  op_plan_t plan_current;
  op_plan_t plan_next;
  op_plan_t plan;
  logic from_next;
  logic op_exists;
  logic slot_free;
  logic word_room;
  logic window_ready;
  logic window_settled;
  logic [8:0] held_x;
  logic [8:0] held_y;
  logic held_valid;
  logic [1:0] settle;
  logic target_differs;
  logic issue_possible;
  logic issue;

  // An abandoned macroblock runs its remaining slots without words or beats.
  function automatic op_plan_t strip_words(input op_plan_t plan_in);
    op_plan_t stripped;
    stripped = plan_in;
    stripped.op.has_word = 1'b0;
    stripped.op.word_last = 1'b0;
    if (plan_in.op.kind == OP_VECTOR || plan_in.op.kind == OP_DIRECT || plan_in.op.kind == OP_HOLD) begin
      stripped.op.kind = OP_NONE;
    end
    return stripped;
  endfunction

  logic record_abandoned;

  // The current macroblock's plan is registered from the pointer. Slots last at
  // least two cycles, so the register has caught up whenever the slot is free.
  // Taking words ahead needs the pointer's plan in the cycle after an issue too,
  // so that reads it unregistered.
  op_plan_t plan_pointer;
  assign plan_pointer = plan_op(record, visit, sub);

  always_ff @(posedge clk) begin
    plan_held <= rst_n ? plan_pointer : '0;
  end

  assign plan_current = (record_abandoned || record.abandoned) ? strip_words(plan_held) : plan_held;
  assign plan_next = record_next.abandoned ? strip_words(plan_op(record_next, 2'd0, 2'd0))
                                           : plan_op(record_next, 2'd0, 2'd0);

  // The fast plan is chosen whenever no macroblock is waiting, which is the only
  // time a fast start can happen, so neither the take nor the choice waits for it.
  // An intra macroblock's first operation needs no word, so it comes from the decode.
  op_plan_t plan_normal;
  op_plan_t plan_fast;
  assign from_next = !record_active;
  assign plan_normal = from_next ? plan_next : plan_current;
  assign plan_fast = record_decoded.intra_kind != INTRA_NONE ? plan_op(record_decoded, 2'd0, 2'd0)
                                                             : first_plan(link_word, record_decoded.slice_b);
  assign plan = op_exists ? plan_normal : plan_fast;
  assign op_exists = record_active || record_next_valid;
  assign slot_free = slot_timer == 3'd0;

  // Words taken ahead of their slots, oldest first. Their beats already hold a
  // place in the motion queue, so their slots never wait for room.
  logic [1:0][63:0] early_word;
  logic [1:0] early_count;
  logic early_push;
  logic early_pop;
  logic current_takes;

  assign issue_possible = slot_free && op_exists && (!from_next || window_ready)
                          && (!plan_normal.op.has_word || early_count != 2'd0 || word_room);
  assign block_take_ok = issue_possible && plan_normal.op.has_word && early_count == 2'd0;
  assign issue = fast_issue
                 || (issue_possible && (!plan_normal.op.has_word || early_count != 2'd0 || block_taken));
  assign mb_start = issue && from_next;

  // A word of the macroblock in its slots may come up to three edges before its
  // slot: the next operation's word while the slot timer is at most 3, the one
  // after it while a 2-cycle slot has at most one cycle left.
  assign current_takes = record_active && !record_next_valid && !record_abandoned && !record.abandoned
                         && word_room;
  assign early_take_ok = current_takes
                         && ((early_count == 2'd0 && plan_pointer.op.has_word
                              && slot_timer != 3'd0 && slot_timer <= 3'd3)
                             || (early_count == 2'd1 && plan_pointer.timer == 3'd1
                                 && !plan_pointer.op.mb_end && slot_timer <= 3'd1));
  assign early_waiting = early_count != 2'd0;

  assign early_pop = issue && !fast_issue && plan_normal.op.has_word && early_count != 2'd0;
  assign early_push = block_taken && !fast_issue
                      && !(issue && plan_normal.op.has_word && early_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_count <= '0;
      early_word <= '0;
    end
    else begin
      early_count <= early_count + 2'(early_push) - 2'(early_pop);
      if (early_pop) begin
        early_word[0] <= early_word[1];
      end
      if (early_push) begin
        if (early_count == 2'd0 || (early_count == 2'd1 && early_pop)) begin
          early_word[0] <= block_data;
        end
        else begin
          early_word[1] <= block_data;
        end
      end
    end
  end

  // a header leaving the link can start its macroblock on the same edge, with its
  // first block word or its intra word
  // An intra macroblock gives no motion beat, so a full motion queue holds back
  // only inter starts.
  assign fast_ready = !record_active && !record_next_valid && slot_free
                      && (word_room || record_decoded.intra_kind != INTRA_NONE)
                      && window_settled && record_decoded.x == held_x && record_decoded.y == held_y;

  logic clk_record;
  pdec_clock_gate u_gate_record (
    .clk(clk),
    .enable(mb_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_record)
  );

  always_ff @(posedge clk_record) begin
    record <= rst_n ? (record_next_valid ? record_next : record_decoded) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_abandoned <= 1'b0;
    end
    else if (mb_start) begin
      record_abandoned <= 1'b0;
    end
    else if (abandon_current) begin
      record_abandoned <= 1'b1;
    end
  end

  // where the pointer goes after an operation of each source
  function automatic logic [4:0] advance(input op_plan_t issued, input logic [1:0] v, input logic [1:0] k);
    // active, visit, sub
    if (issued.op.mb_end) return 5'b0_00_00;
    else if (issued.last == k) return {1'b1, v + 2'd1, 2'd0};
    else return {1'b1, v, k + 2'd1};
  endfunction

  logic [4:0] after_current;
  logic [4:0] after_next;
  logic [4:0] after_fast;
  logic [4:0] after;
  assign after_current = advance(plan_current, visit, sub);
  assign after_next = advance(plan_next, 2'd0, 2'd0);
  assign after_fast = advance(plan_fast, 2'd0, 2'd0);
  assign after = op_exists ? (from_next ? after_next : after_current) : after_fast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      visit <= '0;
      sub <= '0;
      slot_timer <= '0;
    end
    else begin
      if (!slot_free) begin
        slot_timer <= slot_timer - 3'd1;
      end
      if (issue) begin
        slot_timer <= plan.timer;
        record_active <= after[4];
        visit <= after[3:2];
        sub <= after[1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Syntax-register stage: the issued operation waits one edge for its word

  logic clk_issue;
  pdec_clock_gate u_gate_issue (
    .clk(clk),
    .enable(issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_issue)
  );

  // the block word of the issued operation, for the decode stage
  logic [63:0] issue_difference;

  always_ff @(posedge clk_issue) begin
    issue_op <= rst_n ? plan.op : '0;
    issue_difference <= !rst_n ? '0 : (early_count != 2'd0 && !fast_issue) ? early_word[0] : block_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= issue;
    end
  end

  // ------------------------------------------------------------------
  // Decode: availability, neighbour choice and picture IDs

  logic [1:0] x4;
  logic [1:0] y4;
  logic [2:0] right;
  logic avail_left;
  logic avail_top;
  logic avail_right;
  logic avail_corner_d;
  logic avail_corner;
  logic substitute;
  logic intra_mb;

  assign x4 = issue_op.x4;
  assign y4 = issue_op.y4;
  assign right = {1'b0, x4} + issue_op.w4;
  assign intra_mb = record.intra_kind != INTRA_NONE;

  always_comb begin
    avail_left = x4 != 2'd0 || record.avail_a;
    avail_top = y4 != 2'd0 || record.avail_b;
    if (y4 == 2'd0) begin
      avail_right = right < 3'd4 ? record.avail_b : record.avail_c;
    end
    else begin
      // inside the macroblock: decoded only if earlier in decoding order
      avail_right = right < 3'd4 && block_index(right[1:0], y4 - 2'd1) < block_index(x4, y4);
    end
    if (x4 == 2'd0 && y4 == 2'd0) avail_corner_d = record.avail_d;
    else if (x4 == 2'd0) avail_corner_d = record.avail_a;
    else if (y4 == 2'd0) avail_corner_d = record.avail_b;
    else avail_corner_d = 1'b1;
    avail_corner = avail_right || avail_corner_d;
    substitute = !avail_top && !avail_corner && avail_left;
  end

  assign issue_use_corner = !avail_right;

  // the slice's table entries; their picture IDs are looked up in P1
  logic [1:0][4:0] entry;
  logic [1:0] use_lists;
  logic [1:0][4:0] refs;

  always_comb begin
    logic skip;
    skip = issue_op.pred_mode == PRED_SKIP;
    for (int list = 0; list < 2; list++) begin
      use_lists[list] = skip ? list == 0 : record.pred[issue_op.quadrant][list];
      refs[list] = skip ? 5'd0 : record.ref_idx[issue_op.quadrant][list];
      entry[list] = slice_current.order[list][refs[list][3:0]];
    end
  end

  function automatic logic [15:0] block_mask(input logic [1:0] x, input logic [1:0] y,
                                             input logic [2:0] w, input logic [2:0] h);
    logic [15:0] mask;
    mask = '0;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (column >= int'(x) && column < int'(x) + int'(w) && row >= int'(y) && row < int'(y) + int'(h)) begin
          mask[block_index(2'(column), 2'(row))] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // spatial direct choices for quadrants after the first
  logic [3:0] col_zero;
  logic [3:0][4:0] temporal_ref;
  logic [3:0][4:0] temporal_pic;
  logic [3:0][4:0] first_pic_l0;
  logic [3:0][4:0] first_pic_l1;
  logic [3:0] temporal_missing;
  logic direct_zero_all;
  logic [1:0][4:0] direct_pic;

  function automatic logic [1:0] zero_of(input logic [1:0] valid, input logic [1:0][4:0] ref_idx,
                                         input logic all_zero, input logic colocated_zero);
    logic [1:0] zero;
    for (int list = 0; list < 2; list++) begin
      zero[list] = !valid[list] || all_zero || (ref_idx[list] == 5'd0 && colocated_zero);
    end
    return zero;
  endfunction

  // decode register
  logic d_has_word;
  logic d_bs;
  logic d_mb_end;
  logic d_word_last;
  logic d_intra_motion;
  logic [1:0][4:0] d_entry;
  logic [15:0] d_write_mask;
  logic [15:0] d_mode_mask;
  event_info_t d_event;
  logic [1:0] d_beat_width;
  logic [1:0] d_beat_height;
  logic [1:0] d_x4;
  logic [1:0] d_y4;
  logic [MB_ADDR_BITS-1:0] d_addr;
  logic [8:0] d_x;
  logic [1:0] d_shape;
  logic [2:0] d_intra_kind;
  logic [1:0] d_chroma;
  logic [1:0] d_i16_mode;
  logic [1:0] d_serial;
  logic clk_decode;

  pdec_clock_gate u_gate_decode (
    .clk(clk),
    .enable(issue_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_decode)
  );

  always_ff @(posedge clk_decode) begin
    if (!rst_n) begin
      decode_kind <= '0;
      decode_pred_mode <= '0;
      decode_use <= '0;
      decode_ref <= '0;
      decode_avail_left <= 1'b0;
      decode_avail_top <= 1'b0;
      decode_avail_corner <= 1'b0;
      decode_substitute <= 1'b0;
      decode_difference <= '0;
      decode_quadrant <= '0;
      decode_temporal <= 1'b0;
      decode_direct_zero <= '0;
      decode_first <= 1'b0;
      intra_avail_left <= 1'b0;
      intra_avail_top <= 1'b0;
      intra_field <= '0;
      intra_constrained <= 1'b0;
      d_has_word <= 1'b0;
      d_bs <= 1'b0;
      d_mb_end <= 1'b0;
      d_word_last <= 1'b0;
      d_intra_motion <= 1'b0;
      d_entry <= '0;
      d_write_mask <= '0;
      d_mode_mask <= '0;
      d_event <= '0;
      d_beat_width <= '0;
      d_beat_height <= '0;
      d_x4 <= '0;
      d_y4 <= '0;
      d_addr <= '0;
      d_x <= '0;
      d_shape <= '0;
      d_intra_kind <= '0;
      d_chroma <= '0;
      d_i16_mode <= '0;
      d_serial <= '0;
    end
    else begin
      decode_kind <= issue_op.kind;
      decode_pred_mode <= issue_op.pred_mode;
      decode_use <= use_lists;
      decode_ref <= refs;
      decode_avail_left <= avail_left;
      decode_avail_top <= avail_top;
      decode_avail_corner <= avail_corner;
      decode_substitute <= substitute;
      if (issue_op.kind == OP_VECTOR && issue_op.pred_mode != PRED_SKIP) begin
        decode_difference[0][0] <= use_lists[0] ? issue_difference[63:48] : '0;
        decode_difference[0][1] <= use_lists[0] ? issue_difference[47:32] : '0;
        decode_difference[1][0] <= use_lists[1] ? issue_difference[31:16] : '0;
        decode_difference[1][1] <= use_lists[1] ? issue_difference[15:0] : '0;
      end
      else begin
        decode_difference <= '0;
      end
      decode_quadrant <= issue_op.quadrant;
      decode_temporal <= !record.direct_spatial;
      decode_direct_zero <= zero_of(direct_ref_valid, direct_ref, direct_zero_all, col_zero[issue_op.quadrant]);
      decode_first <= issue_op.mb_first;
      intra_avail_left <= avail_left;
      intra_avail_top <= avail_top;
      intra_field <= issue_op.kind == OP_INTRA8 ? record.intra_field[issue_op.quadrant]
                                                : record.intra_field[block_index(x4, y4)];
      intra_constrained <= record.constrained_intra;
      d_has_word <= issue_op.has_word;
      d_bs <= issue_op.bs;
      d_mb_end <= issue_op.mb_end;
      d_word_last <= issue_op.word_last;
      d_intra_motion <= issue_op.intra_motion;
      d_entry <= entry;
      if (issue_op.intra_motion) begin
        d_write_mask <= 16'hffff;
      end
      else if (issue_op.kind == OP_VECTOR || issue_op.kind == OP_DIRECT) begin
        d_write_mask <= block_mask(x4, y4, issue_op.w4, issue_op.h4);
      end
      else begin
        d_write_mask <= '0;
      end
      d_mode_mask <= (issue_op.kind == OP_INTRA4 || issue_op.kind == OP_INTRA8)
                     ? block_mask(x4, y4, issue_op.w4, issue_op.h4) : '0;
      d_event.mb_addr <= record.addr;
      d_event.serial <= record.serial;
      d_event.mb_first <= issue_op.mb_first;
      d_event.mb_last <= issue_op.mb_last_bs;
      d_event.x4 <= x4;
      d_event.y4 <= y4;
      d_event.wide <= issue_op.bs_wide;
      d_event.tall <= issue_op.bs_tall;
      d_event.left_in_picture <= x4 != 2'd0 || record.x != '0;
      d_event.top_in_picture <= y4 != 2'd0 || record.y != '0;
      d_event.transform_8x8 <= record.transform_8x8;
      d_event.nonzero <= record.nonzero;
      d_event.intra <= intra_mb;
      d_event.abandoned <= record_abandoned || record.abandoned || abandon_current;
      d_beat_width <= issue_op.beat_width;
      d_beat_height <= issue_op.beat_height;
      d_x4 <= x4;
      d_y4 <= y4;
      d_addr <= record.addr;
      d_x <= record.x;
      d_shape <= record.shape;
      d_intra_kind <= record.intra_kind;
      d_chroma <= record.chroma;
      d_i16_mode <= record.i16_mode;
      d_serial <= record.serial;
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

  assign intra_valid = decode_valid && (decode_kind == OP_INTRA4 || decode_kind == OP_INTRA8);
  assign decode_nonzero = record.nonzero;
  assign decode_nxn = record.intra_kind == INTRA_4X4 || record.intra_kind == INTRA_8X8;
  assign mb_avail_left = record.avail_a;
  assign mb_avail_top = record.avail_b;
  assign mb_avail_right = record.avail_c;
  assign mb_avail_corner = record.avail_d;

  // ------------------------------------------------------------------
  // Spatial direct reference indices, MinPositive over A, B and C (or D)

  function automatic logic [5:0] min_positive(input logic [5:0] a, input logic [5:0] b);
    // bit 5 marks a valid index
    if (a[5] && b[5]) return a[4:0] <= b[4:0] ? a : b;
    else if (a[5]) return a;
    else return b;
  endfunction

  logic direct_load;
  assign direct_load = decode_valid && decode_first;

  logic [1:0][5:0] pick_ref;
  logic [1:0][4:0] pick_pic;

  always_comb begin
    neighbour_t corner;
    logic corner_avail;
    logic [2:0][5:0] candidate;
    logic [2:0][4:0] candidate_pic;
    logic [5:0] best;
    corner = record.avail_c ? fixed_right : fixed_corner;
    corner_avail = record.avail_c || record.avail_d;
    for (int list = 0; list < 2; list++) begin
      candidate[0] = {record.avail_a && !fixed_left.motion.intra && fixed_left.motion.pred[list],
                      fixed_left.motion.ref_idx[list]};
      candidate[1] = {record.avail_b && !fixed_top.motion.intra && fixed_top.motion.pred[list],
                      fixed_top.motion.ref_idx[list]};
      candidate[2] = {corner_avail && !corner.motion.intra && corner.motion.pred[list],
                      corner.motion.ref_idx[list]};
      candidate_pic[0] = fixed_left.motion.pic_id[list];
      candidate_pic[1] = fixed_top.motion.pic_id[list];
      candidate_pic[2] = corner.motion.pic_id[list];
      best = min_positive(candidate[0], min_positive(candidate[1], candidate[2]));
      pick_ref[list] = best;
      pick_pic[list] = '0;
      for (int n = 2; n >= 0; n--) begin
        if (candidate[n][5] && candidate[n][4:0] == best[4:0]) pick_pic[list] = candidate_pic[n];
      end
    end
  end

  logic clk_direct;
  pdec_clock_gate u_gate_direct (
    .clk(clk),
    .enable(direct_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_direct)
  );

  always_ff @(posedge clk_direct) begin
    if (!rst_n) begin
      direct_ref <= '0;
      direct_ref_valid <= '0;
      direct_pic <= '0;
      direct_zero_all <= 1'b0;
    end
    else begin
      for (int list = 0; list < 2; list++) begin
        direct_ref[list] <= pick_ref[list][5] ? pick_ref[list][4:0] : 5'd0;
        direct_ref_valid[list] <= pick_ref[list][5];
        direct_pic[list] <= pick_ref[list][5] ? pick_pic[list] : 5'd0;
      end
      direct_zero_all <= !pick_ref[0][5] && !pick_ref[1][5];
    end
  end

  assign first_zero = zero_of(direct_ref_valid, direct_ref, direct_zero_all, col_zero[0]);

  // ------------------------------------------------------------------
  // P1 register

  logic p1_valid;
  logic [2:0] p1_kind;
  logic p1_has_word;
  logic p1_bs;
  logic p1_mb_end;
  logic p1_word_last;
  logic p1_intra_motion;
  logic p1_temporal;
  logic [1:0] p1_quadrant;
  logic [1:0] p1_use;
  logic [1:0][4:0] p1_ref;
  logic [1:0][4:0] p1_pic;
  logic [15:0] p1_write_mask;
  logic [15:0] p1_mode_mask;
  event_info_t p1_event;
  logic [1:0] p1_beat_width;
  logic [1:0] p1_beat_height;
  logic [1:0] p1_x4;
  logic [1:0] p1_y4;
  logic [MB_ADDR_BITS-1:0] p1_addr;
  logic [8:0] p1_x;
  logic [1:0] p1_shape;
  logic [2:0] p1_intra_kind;
  logic [1:0] p1_chroma;
  logic [1:0] p1_i16_mode;
  logic [1:0] p1_serial;
  logic [4:0] p1_temporal_ref;
  logic [4:0] p1_temporal_pic;
  logic [4:0] p1_first_pic_l0;
  logic [4:0] p1_first_pic_l1;
  logic p1_temporal_missing;
  logic clk_p1;

  // A new picture's bank takes over at its first issue, so it is the same in
  // decode and P1 of every operation.
  logic current_bank;
  logic [1:0][4:0] pic;
  assign current_bank = picture_current.bank;
  assign pic[0] = current_bank ? bank1.l0[d_entry[0]].pic_id : bank0.l0[d_entry[0]].pic_id;
  assign pic[1] = current_bank ? bank1.l1[d_entry[1]].pic_id : bank0.l1[d_entry[1]].pic_id;

  pdec_clock_gate u_gate_p1 (
    .clk(clk),
    .enable(decode_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_p1)
  );

  always_ff @(posedge clk_p1) begin
    if (!rst_n) begin
      p1_kind <= '0;
      p1_has_word <= 1'b0;
      p1_bs <= 1'b0;
      p1_mb_end <= 1'b0;
      p1_word_last <= 1'b0;
      p1_intra_motion <= 1'b0;
      p1_temporal <= 1'b0;
      p1_quadrant <= '0;
      p1_use <= '0;
      p1_ref <= '0;
      p1_pic <= '0;
      p1_write_mask <= '0;
      p1_mode_mask <= '0;
      p1_event <= '0;
      p1_beat_width <= '0;
      p1_beat_height <= '0;
      p1_x4 <= '0;
      p1_y4 <= '0;
      p1_addr <= '0;
      p1_x <= '0;
      p1_shape <= '0;
      p1_intra_kind <= '0;
      p1_chroma <= '0;
      p1_i16_mode <= '0;
      p1_serial <= '0;
      p1_temporal_ref <= '0;
      p1_temporal_pic <= '0;
      p1_first_pic_l0 <= '0;
      p1_first_pic_l1 <= '0;
      p1_temporal_missing <= 1'b0;
    end
    else begin
      p1_kind <= decode_kind;
      p1_has_word <= d_has_word;
      p1_bs <= d_bs;
      p1_mb_end <= d_mb_end;
      p1_word_last <= d_word_last;
      p1_intra_motion <= d_intra_motion;
      p1_temporal <= decode_temporal;
      p1_quadrant <= decode_quadrant;
      p1_use <= decode_use;
      p1_ref <= decode_ref;
      p1_pic <= pic;
      p1_write_mask <= d_write_mask;
      p1_mode_mask <= d_mode_mask;
      p1_event <= d_event;
      p1_beat_width <= d_beat_width;
      p1_beat_height <= d_beat_height;
      p1_x4 <= d_x4;
      p1_y4 <= d_y4;
      p1_addr <= d_addr;
      p1_x <= d_x;
      p1_shape <= d_shape;
      p1_intra_kind <= d_intra_kind;
      p1_chroma <= d_chroma;
      p1_i16_mode <= d_i16_mode;
      p1_serial <= d_serial;
      p1_temporal_ref <= temporal_ref[decode_quadrant];
      p1_temporal_pic <= temporal_pic[decode_quadrant];
      p1_first_pic_l0 <= first_pic_l0[decode_quadrant];
      p1_first_pic_l1 <= first_pic_l1[decode_quadrant];
      p1_temporal_missing <= temporal_missing[decode_quadrant];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end
    else begin
      p1_valid <= decode_valid;
    end
  end

  // ------------------------------------------------------------------
  // P2: the block's motion, into the context and the beat

  motion_t motion;

  always_comb begin
    // An intra macroblock's record predicts from neither list, so its lanes give
    // a zero vector and the vector needs no choice on this path of the loop.
    motion = '0;
    motion.mv = lane_vector;
    if (p1_intra_motion) begin
      motion.intra = 1'b1;
    end
    else if (p1_kind == OP_DIRECT && p1_temporal) begin
      motion.pred = 2'b11;
      motion.ref_idx[0] = p1_temporal_ref;
      motion.pic_id[0] = p1_temporal_pic;
      motion.pic_id[1] = p1_first_pic_l1;
    end
    else if (p1_kind == OP_DIRECT) begin
      for (int list = 0; list < 2; list++) begin
        motion.pred[list] = direct_ref_valid[list] || direct_zero_all;
        motion.ref_idx[list] = direct_ref[list];
        motion.pic_id[list] = direct_ref_valid[list] ? direct_pic[list] : '0;
      end
      if (direct_zero_all) begin
        motion.pic_id[0] = p1_first_pic_l0;
        motion.pic_id[1] = p1_first_pic_l1;
      end
    end
    else begin
      motion.pred = p1_use;
      for (int list = 0; list < 2; list++) begin
        motion.ref_idx[list] = p1_use[list] ? p1_ref[list] : '0;
        motion.pic_id[list] = p1_use[list] ? p1_pic[list] : '0;
      end
    end
  end

  assign write_mask = p1_valid ? p1_write_mask : '0;
  assign write_motion = motion;
  assign mode_mask = p1_valid ? p1_mode_mask : '0;
  assign event_load = p1_valid && p1_bs;
  assign event_info = p1_event;

  // P2 register
  logic p2_word;
  logic [1:0] p2_beat_width;
  logic [1:0] p2_beat_height;
  logic [1:0] p2_x4;
  logic [1:0] p2_y4;
  logic [MB_ADDR_BITS-1:0] p2_addr;
  logic p2_word_last;
  motion_t p2_motion;
  logic clk_p2;
  logic clk_p2_motion;
  logic p2_vector;

  assign p2_vector = p1_valid && (p1_kind == OP_VECTOR || p1_kind == OP_DIRECT);

  pdec_clock_gate u_gate_p2 (
    .clk(clk),
    .enable(p1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_p2)
  );

  always_ff @(posedge clk_p2) begin
    if (!rst_n) begin
      p2_beat_width <= '0;
      p2_beat_height <= '0;
      p2_x4 <= '0;
      p2_y4 <= '0;
      p2_addr <= '0;
      p2_word_last <= 1'b0;
      end_x <= '0;
      end_shape <= '0;
      end_intra_kind <= '0;
      end_chroma <= '0;
      end_i16_mode <= '0;
    end
    else begin
      p2_beat_width <= p1_beat_width;
      p2_beat_height <= p1_beat_height;
      p2_x4 <= p1_x4;
      p2_y4 <= p1_y4;
      p2_addr <= p1_addr;
      p2_word_last <= p1_word_last;
      end_x <= p1_x;
      end_shape <= p1_shape;
      end_intra_kind <= p1_intra_kind;
      end_chroma <= p1_chroma;
      end_i16_mode <= p1_i16_mode;
    end
  end

  pdec_clock_gate u_gate_p2_motion (
    .clk(clk),
    .enable(p2_vector || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_p2_motion)
  );

  always_ff @(posedge clk_p2_motion) begin
    p2_motion <= rst_n ? motion : '0;
  end

  logic [1:0] p2_end_serial;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_word <= 1'b0;
      mb_end <= 1'b0;
      end_abandoned <= 1'b0;
      p2_end_serial <= '0;
      flag_col_map <= 1'b0;
    end
    else begin
      p2_word <= p1_valid && p1_has_word;
      mb_end <= p1_valid && p1_mb_end;
      end_abandoned <= p1_valid && p1_mb_end && p1_event.abandoned;
      if (p1_valid && p1_mb_end) begin
        p2_end_serial <= p1_serial;
      end
      flag_col_map <= p1_valid && p1_kind == OP_DIRECT && p1_temporal && p1_temporal_missing;
    end
  end

  assign event_vector = p2_motion;

  // ------------------------------------------------------------------
  // Motion beats. P2 hands its beat straight to the port's register when that
  // takes it, and to a five-entry queue otherwise. A place is claimed when the
  // block word is taken, so a word ahead of its slot holds one too.

  logic [MV_DATA_BITS-1:0] beat;
  always_comb begin
    beat = '0;
    beat[15:0] = p2_motion.mv[0][0];
    beat[31:16] = p2_motion.mv[0][1];
    beat[47:32] = p2_motion.mv[1][0];
    beat[63:48] = p2_motion.mv[1][1];
    beat[68:64] = p2_motion.ref_idx[0];
    beat[73:69] = p2_motion.ref_idx[1];
    beat[74] = p2_motion.pred[0];
    beat[75] = p2_motion.pred[1];
    beat[80:76] = p2_motion.pic_id[0];
    beat[85:81] = p2_motion.pic_id[1];
    beat[87:86] = p2_x4;
    beat[89:88] = p2_y4;
    beat[91:90] = p2_beat_width;
    beat[93:92] = p2_beat_height;
    beat[111:94] = p2_addr;
    beat[112] = p2_word_last;
  end

  localparam int QUEUE_ENTRIES = 5;

  logic [QUEUE_ENTRIES-1:0][MV_DATA_BITS-1:0] queue;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic [2:0] queue_count_next;
  logic [2:0] in_flight;
  logic queue_empty;

  assign queue_empty = queue_count == 3'd0;
  assign queue_push = p2_word && !(queue_empty && mv_in_ready);
  assign queue_pop = !queue_empty && mv_in_ready;
  assign mv_in_valid = !queue_empty || p2_word;
  // The head is picked by a compare per entry, not by indexing, so that the
  // unused pointer values read entry 0 rather than past the array.
  logic [MV_DATA_BITS-1:0] queue_head;
  always_comb begin
    queue_head = queue[0];
    for (int i = 1; i < QUEUE_ENTRIES; i++) begin
      if (queue_read == 3'(i)) begin
        queue_head = queue[i];
      end
    end
  end
  assign mv_in_data = queue_empty ? beat : queue_head;
  assign queue_count_next = queue_count + {2'b0, queue_push} - {2'b0, queue_pop};

  // words from their take to the queue, counted against its room
  assign in_flight = {1'b0, early_count} + {2'b0, issue_valid && issue_op.has_word}
                     + {2'b0, decode_valid && d_has_word} + {2'b0, p1_valid && p1_has_word} + {2'b0, p2_word};
  assign word_room = {1'b0, queue_count} + {1'b0, in_flight} < 4'(QUEUE_ENTRIES);

  function automatic logic [2:0] queue_next(input logic [2:0] pointer);
    return pointer == 3'(QUEUE_ENTRIES - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic clk_entry;
    logic [MV_DATA_BITS-1:0] entry_beat;
    pdec_clock_gate u_gate_entry (
      .clk(clk),
      .enable((queue_push && queue_write == 3'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_beat <= rst_n ? beat : '0;
    end

    assign queue[i] = entry_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        queue_write <= queue_next(queue_write);
      end
      if (queue_pop) begin
        queue_read <= queue_next(queue_read);
      end
      queue_count <= queue_count_next;
    end
  end

  // ------------------------------------------------------------------
  // Picture ends arrive in order from the syntax side. One closes once its
  // macroblock has sent its last event and ended (an empty picture at once);
  // pic_close follows when every beat queued at that moment has gone.

  logic [3:0] event_done;
  logic [3:0] ended;
  logic [3:0][2:0] close_token;
  logic [1:0] token_read;
  logic [1:0] token_write;
  logic [2:0] token_count;
  logic token_fire;
  logic [2:0] token_head;
  logic [1:0] close_busy;
  logic [1:0][2:0] close_count;
  logic close_order;

  assign token_head = close_token[token_read];
  assign token_fire = token_count != 3'd0
                      && (token_head[2] || (event_done[token_head[1:0]] && ended[token_head[1:0]]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_done <= '0;
      ended <= '0;
      close_token <= '0;
      token_read <= '0;
      token_write <= '0;
      token_count <= '0;
    end
    else begin
      if (header_taken) begin
        event_done[record_next.serial] <= 1'b0;
        ended[record_next.serial] <= 1'b0;
      end
      if (slot_valid && slot_mb_last) begin
        event_done[slot_serial] <= 1'b1;
      end
      if (mb_end) begin
        ended[p2_end_serial] <= 1'b1;
      end
      if (close_valid) begin
        close_token[token_write] <= {close_empty, close_serial};
        token_write <= token_write + 2'd1;
      end
      if (token_fire) begin
        token_read <= token_read + 2'd1;
      end
      token_count <= token_count + {2'd0, close_valid} - {2'd0, token_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_busy <= '0;
      close_count <= '0;
      close_order <= 1'b0;
      col_pic_close <= 1'b0;
      pic_close <= 1'b0;
    end
    else begin
      col_pic_close <= token_fire;
      pic_close <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (close_busy[c] && close_count[c] != 3'd0 && queue_pop) begin
          close_count[c] <= close_count[c] - 3'd1;
        end
      end
      if (close_busy[close_order] && (close_count[close_order] == 3'd0
          || (close_count[close_order] == 3'd1 && queue_pop))) begin
        pic_close <= 1'b1;
        close_busy[close_order] <= 1'b0;
        close_order <= !close_order;
      end
      if (token_fire) begin
        if (!close_busy[close_order]) begin
          close_busy[close_order] <= 1'b1;
          close_count[close_order] <= queue_count_next;
        end
        else begin
          close_busy[!close_order] <= 1'b1;
          close_count[!close_order] <= queue_count_next;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Top-line window for the macroblock after the current one

  logic [8:0] target_x;
  logic [8:0] target_y;
  logic target_new_picture;

  always_comb begin
    if (record_next_valid) begin
      target_x = record_next.x;
      target_y = record_next.y;
      target_new_picture = 1'b0;
    end
    else if (record.pic_last) begin
      target_x = '0;
      target_y = '0;
      target_new_picture = 1'b1;
    end
    else if (record.right_edge) begin
      target_x = '0;
      target_y = record.y + 9'd1;
      target_new_picture = 1'b0;
    end
    else begin
      target_x = record.x + 9'd1;
      target_y = record.y;
      target_new_picture = 1'b0;
    end
  end

  assign target_differs = !held_valid || target_x != held_x || target_y != held_y;

  // Wait three edges after a macroblock starts: the window loads on the next two
  // and the previous macroblock's write-back lands by then. A start always finds
  // the window settled on its target, so a start and a new read never meet, and
  // the read does not wait for the start decision.
  logic window_load;
  assign window_load = settle == 2'd0 && target_differs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      held_x <= '0;
      held_y <= '0;
      held_valid <= 1'b0;
      read_start <= 1'b0;
      read_x <= '0;
      read_top <= 1'b0;
      read_right <= 1'b0;
      forward_top <= 1'b0;
      forward_right <= 1'b0;
    end
    else begin
      read_start <= 1'b0;
      if (mb_start) begin
        settle <= 2'd3;
      end
      else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (mb_start) begin
        held_valid <= 1'b0;
      end
      else if (window_load) begin
        held_valid <= 1'b1;
      end
      if (window_load) begin
        held_x <= target_x;
        held_y <= target_y;
        read_start <= 1'b1;
        read_x <= target_x;
        forward_top <= !target_new_picture && target_y == record.y + 9'd1 && target_x == record.x;
        forward_right <= !target_new_picture && target_y == record.y + 9'd1 && target_x + 9'd1 == record.x;
        read_top <= target_y != '0
                    && !(!target_new_picture && target_y == record.y + 9'd1 && target_x == record.x);
        read_right <= target_y != '0 && {1'b0, target_x} + 10'd1 <= {1'b0, picture_current.width_minus1}
                      && !(!target_new_picture && target_y == record.y + 9'd1 && target_x + 9'd1 == record.x);
      end
    end
  end

  assign window_settled = held_valid && read_done && settle == 2'd0;
  assign window_ready = window_settled && !target_differs;

  // ------------------------------------------------------------------
  // Co-located engine: maps and scales the quadrants of the next header's entry

  // The engine's bank loads with the next header's picture start. Every lookup
  // below selects the bank last, so that the bank bit drives a few multiplexers
  // only.
  logic table_bank;

  always_ff @(posedge clk) begin
    table_bank <= rst_n && ahead_bank;
  end

  logic engine_running;
  logic engine_done;
  logic [1:0] engine_quadrant;
  logic [3:0] consumed;
  logic [3:0] allowed;
  logic engine_fire;
  logic engine_restart;
  logic [1:0] fire_quadrant;

  // A quadrant's results stay until the macroblock that uses them is past P2 there.
  // An abandoned macroblock frees them all at once, because its stripped direct
  // quadrants never reach P1, and one issued before the cut has read its results
  // before the engine can write again.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (record_next_valid) allowed[q] = !record_next.direct[q];
      else allowed[q] = !record.direct[q] || consumed[q] || !record.slice_b
                        || record_abandoned || record.abandoned;
    end
  end

  // A new slice restarts the engine on the edge its part 0 leaves the link, with
  // quadrant 0 matched on that same edge: the match reads only the entry and the
  // bank, and the slice's list 0 order is in place for the next stage. A
  // temporal direct macroblock right behind the slice start needs exactly this.
  assign engine_restart = ahead_restart && !col_entry_pop;
  assign fire_quadrant = engine_restart ? 2'd0 : engine_quadrant;
  assign engine_fire = (engine_restart || engine_running) && col_entry_valid && allowed[fire_quadrant];

  // A direct header may go once quadrant 3 starts on the same edge: quadrant 0 then
  // had three edges before the header's first slot, and all four start before
  // the header's pop restarts the engine for the next entry.
  assign engine_ready = !col_entry_pop
                        && (engine_done || (engine_fire && !engine_restart && engine_quadrant == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_running <= 1'b0;
      engine_done <= 1'b0;
      engine_quadrant <= '0;
      consumed <= '0;
    end
    else begin
      if (col_entry_pop) begin
        engine_running <= 1'b1;
        engine_done <= 1'b0;
        engine_quadrant <= '0;
      end
      else if (engine_restart) begin
        engine_running <= 1'b1;
        engine_done <= 1'b0;
        engine_quadrant <= engine_fire ? 2'd1 : 2'd0;
      end
      else if (!engine_running && !engine_done) begin
        engine_running <= 1'b1;
        engine_quadrant <= '0;
      end
      else if (engine_fire) begin
        engine_quadrant <= engine_quadrant + 2'd1;
        if (engine_quadrant == 2'd3) begin
          engine_running <= 1'b0;
          engine_done <= 1'b1;
        end
      end
      if (mb_start) begin
        consumed <= '0;
      end
      else if (p1_valid && p1_kind == OP_DIRECT && p1_serial == record.serial) begin
        consumed[p1_quadrant] <= 1'b1;
      end
    end
  end

  // E1: which table entries hold the co-located picture
  col_quadrant_t colocated;
  logic [31:0] matching_entry;

  assign colocated = col_entry[fire_quadrant];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      matching_entry[e] = table_bank ? bank1.l0[e].pic_id == colocated.pic_id
                                     : bank0.l0[e].pic_id == colocated.pic_id;
    end
  end

  logic match_valid;
  logic [1:0] match_quadrant;
  logic [31:0] match_entry;
  col_quadrant_t match_colocated;
  logic clk_match;

  pdec_clock_gate u_gate_match (
    .clk(clk),
    .enable(engine_fire || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_match)
  );

  always_ff @(posedge clk_match) begin
    if (!rst_n) begin
      match_quadrant <= '0;
      match_entry <= '0;
      match_colocated <= '0;
    end
    else begin
      match_quadrant <= fire_quadrant;
      match_entry <= matching_entry;
      match_colocated <= colocated;
      match_colocated.unused <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end
    else begin
      match_valid <= engine_fire;
    end
  end

  // E1b: the lowest list 0 index whose entry matched, one-hot. An intra record or
  // a picture not in the list takes index 0. The lower hits are gathered by a
  // prefix OR in four steps.
  logic [15:0] hit;
  logic found;
  logic [15:0] below;
  logic [15:0] position;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hit[i] = match_entry[slice_ahead.order[0][i]] && 4'(i) <= slice_ahead.num_l0_minus1;
    end
    found = |hit;
    below = hit << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    position = match_colocated.intra ? '0 : hit & ~below;
    position[0] = match_colocated.intra || hit[0] || !found;
  end

  logic e1_valid;
  logic [1:0] e1_quadrant;
  logic e1_found;
  logic [15:0] e1_position;
  col_quadrant_t e1_colocated;
  logic clk_e1;

  pdec_clock_gate u_gate_e1 (
    .clk(clk),
    .enable(match_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    if (!rst_n) begin
      e1_quadrant <= '0;
      e1_found <= 1'b0;
      e1_position <= '0;
      e1_colocated <= '0;
    end
    else begin
      e1_quadrant <= match_quadrant;
      e1_found <= found;
      e1_position <= position;
      e1_colocated <= match_colocated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end
    else begin
      e1_valid <= match_valid;
    end
  end

  // E2: the table entry at that index with its DistScaleFactor, and colZeroFlag
  // (both components within [-1, 1])
  logic [3:0] position_index;
  logic [4:0] position_entry;
  logic colocated_small;
  l0_entry_t e2_l0;

  always_comb begin
    position_index = '0;
    position_entry = '0;
    for (int i = 0; i < 16; i++) begin
      position_index = position_index | (e1_position[i] ? 4'(i) : 4'd0);
      position_entry = position_entry | (e1_position[i] ? slice_ahead.order[0][i] : 5'd0);
    end
    e2_l0 = table_bank ? bank1.l0[position_entry] : bank0.l0[position_entry];
  end

  assign colocated_small = $signed(e1_colocated.mv[0]) >= -16'sd1 && $signed(e1_colocated.mv[0]) <= 16'sd1
                           && $signed(e1_colocated.mv[1]) >= -16'sd1 && $signed(e1_colocated.mv[1]) <= 16'sd1;

  // The slice's first entries are looked up on every edge. Slice and bank are in
  // place at the edge a restarted engine matches, one edge before they are used.
  l1_entry_t first_l1;
  logic [4:0] first_l0_pic;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_l1 <= '0;
      first_l0_pic <= '0;
    end
    else begin
      first_l1 <= table_bank ? bank1.l1[slice_ahead.order[1][0]] : bank0.l1[slice_ahead.order[1][0]];
      first_l0_pic <= table_bank ? bank1.l0[slice_ahead.order[0][0]].pic_id
                                 : bank0.l0[slice_ahead.order[0][0]].pic_id;
    end
  end

  logic clk_e3;
  pdec_clock_gate u_gate_e3 (
    .clk(clk),
    .enable(e1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    if (!rst_n) begin
      scale_quadrant <= '0;
      scale_factor <= '0;
      scale_vector <= '0;
    end
    else begin
      scale_quadrant <= e1_quadrant;
      scale_factor <= e2_l0.long_term ? 11'sd256 : e2_l0.dist_scale_factor;
      scale_vector <= e1_colocated.intra ? '0 : e1_colocated.mv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end
    else begin
      scale_valid <= e1_valid;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_engine
    logic clk_result;
    logic zero;
    logic [4:0] ref_index;
    logic [4:0] ref_pic;
    logic [4:0] l0_pic;
    logic [4:0] l1_pic;
    logic missing;

    pdec_clock_gate u_gate_result (
      .clk(clk),
      .enable((e1_valid && e1_quadrant == 2'(q)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(clk_result)
    );

    always_ff @(posedge clk_result) begin
      if (!rst_n) begin
        zero <= 1'b0;
        ref_index <= '0;
        ref_pic <= '0;
        l0_pic <= '0;
        l1_pic <= '0;
        missing <= 1'b0;
      end
      else begin
        zero <= !e1_colocated.intra && e1_colocated.ref_zero && colocated_small && !first_l1.long_term;
        ref_index <= 5'(position_index);
        ref_pic <= e2_l0.pic_id;
        l0_pic <= first_l0_pic;
        l1_pic <= first_l1.pic_id;
        missing <= !e1_colocated.intra && !e1_found;
      end
    end

    assign col_zero[q] = zero;
    assign temporal_ref[q] = ref_index;
    assign temporal_pic[q] = ref_pic;
    assign first_pic_l0[q] = l0_pic;
    assign first_pic_l1[q] = l1_pic;
    assign temporal_missing[q] = missing;
  end

endmodule
