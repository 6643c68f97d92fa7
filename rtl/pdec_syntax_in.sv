// Syntax link, picture and slice state, and macroblock headers.
// Every word lands in the link register. A block word enters when the sequencer
// can start its slot, or up to three edges ahead into the sequencer's word queue,
// and leaves on the next edge, and so does an intra word that starts its
// macroblock on the edge its header leaves. Other words wait there until their
// state can take them, or are dropped. Picture and slice state is
// double-buffered, so the next slice or picture is taken while the last
// macroblock of the previous one is still in its slots.
module pdec_syntax_in
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic syn_valid,
  input  logic [127:0] syn_data,
  output logic syn_ready_core,

  input  bank_t bank0,
  input  bank_t bank1,
  input  logic [1:0] commit,
  output logic pic_open,
  output logic pic_open_bank,

  input  logic bs_room,
  input  logic ipm_room,
  input  logic col_room,
  output logic bs_claim,
  output logic ipm_claim,
  output logic col_claim,

  input  logic col_entry_valid,
  output logic col_entry_pop,

  output logic col_pic_valid,
  output logic col_pic_present,
  output logic [18:0] col_pic_mb_count,
  input  logic col_pic_ready,
  output logic col_enc_pic_valid,
  output logic col_enc_pic_reference,

  output logic flag_width,
  output logic flag_syntax,
  output logic flag_col_list,

  // sequencer
  input  logic block_take_ok,
  input  logic early_take_ok,
  input  logic early_waiting,
  input  logic fast_ready,
  output logic block_taken,
  output logic fast_issue,
  output mb_record_t record_decoded,
  output logic [127:0] link_word,
  output mb_record_t record_next,
  output logic record_next_valid,
  output logic abandon_current,
  input  logic mb_start,
  output slice_state_t slice_current,
  output picture_state_t picture_current,

  // co-located engine: the slice and picture of the next header
  output slice_state_t slice_ahead,
  output logic ahead_bank,
  output logic ahead_restart,
  input  logic engine_ready,

  // picture ends, in order
  output logic close_valid,
  output logic close_empty,
  output logic [1:0] close_serial
);

  logic link_valid;
  logic link_op;
  logic [127:0] link_data;
  logic [2:0] link_kind;
  logic link_take;
  logic link_consume;
  logic block_mode;
  logic clk_link;

  assign link_kind = link_data[127:125];
  assign link_word = link_data;

  // picture state
  picture_state_t picture_next;
  logic picture_next_valid;
  logic picture_live;
  logic picture_empty;
  logic picture_cut;
  logic picture_ended;
  logic count_busy;
  logic [2:0][11:0] count_part;
  logic [9:0] count_add;
  logic [18:0] mb_count;
  logic [18:0] entries_left;
  logic [18:0] drain_add;
  logic [18:0] drain_left;
  logic drain_owe;
  logic header_pop;
  logic header_step;
  logic part0_step;
  logic part0_jump;

  // slice state: parts received for the spare copy, 2 once complete
  slice_state_t spare;
  logic [1:0] spare_parts;
  logic current_slice_valid;

  // position of the next macroblock
  logic [MB_ADDR_BITS-1:0] next_addr;
  logic [MB_COORD_BITS-1:0] next_x;
  logic [MB_COORD_BITS-1:0] next_y;
  logic [MB_ADDR_BITS-1:0] since_first;
  logic slice_outside;
  logic position_valid;
  logic divide_busy;
  logic [4:0] divide_step;
  logic [MB_ADDR_BITS-1:0] divide_quotient;
  logic [MB_COORD_BITS-1:0] divide_rest;
  logic [MB_ADDR_BITS-1:0] divide_dividend;
  logic [9:0] divide_width;

  // macroblock record
  mb_record_t record;
  mb_record_t record_header;
  logic [1:0] record_chroma;
  logic [15:0][3:0] record_field;
  logic record_valid;
  logic record_intra_wait;
  logic record_new_slice;
  logic record_new_picture;
  logic [4:0] words_left;
  logic [1:0] serial;
  logic [1:0] latest_serial;
  logic mb_open;

  assign mb_open = words_left != 5'd0 || (record_valid && record_intra_wait);


  // State the next header sees. Its picture is always the latest start, because
  // the current copy is only ever loaded from it. The co-located engine reads the
  // spare slice copy: that is the header's slice whenever a header can be taken,
  // and the engine runs again on the edge a slice's part 0 leaves the link.
  slice_state_t header_slice;
  picture_state_t header_picture;
  bank_t header_bank;
  logic slice_complete;

  assign slice_complete = spare_parts == 2'd2;
  assign header_slice = slice_complete ? spare : slice_current;
  assign header_picture = picture_next;
  assign header_bank = header_picture.bank ? bank1 : bank0;
  assign slice_ahead = spare;

  // A macroblock starts from the record while one is held there, else from the
  // header leaving the link.
  logic start_new_slice;
  logic start_new_picture;
  assign start_new_slice = record_valid ? record_new_slice : slice_complete;
  assign start_new_picture = record_valid ? record_new_picture : picture_next_valid;

  // ------------------------------------------------------------------
  // Header decode

  mb_record_t decoded;
  logic [4:0] decoded_words;
  logic [4:0] decoded_words_less;
  logic [4:0] whole_words;
  logic [3:0][2:0] quad_words;
  logic header_split;
  logic header_intra;
  logic header_known;
  logic [5:0] mb_type;
  logic [5:0] intra_type;
  logic header_skip;
  logic [1:0] header_slice_type;
  logic slice_p;
  logic slice_b;
  logic [3:0][3:0] sub_type;
  logic [3:0][4:0] ref_l0;
  logic [3:0][4:0] ref_l1;
  logic [MB_COORD_BITS-1:0] width_minus1;

  assign mb_type = link_data[123:118];
  assign header_skip = link_data[124];
  assign width_minus1 = header_picture.width_minus1;
  for (genvar q = 0; q < 4; q++) begin : g_fields
    assign sub_type[q] = link_data[102 + 4*q +: 4];
    assign ref_l0[q] = link_data[82 + 5*q +: 5];
    assign ref_l1[q] = link_data[62 + 5*q +: 5];
  end

  // list use of the two partitions of B types 4 to 21, bit 0 list 0 and bit 1 list 1
  function automatic logic [1:0] pair_first(input logic [3:0] pair);
    case (pair)
      4'd0, 4'd2, 4'd4: return 2'b01;
      4'd1, 4'd3, 4'd5: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic logic [1:0] pair_second(input logic [3:0] pair);
    case (pair)
      4'd0, 4'd3, 4'd6: return 2'b01;
      4'd1, 4'd2, 4'd7: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  // What decides the take is decoded on its own, flat on the slice type, so that
  // it does not wait for the record fields below.
  logic [3:0] sub_p_known;
  logic [3:0] sub_b_known;
  logic [3:0] sub_direct;
  logic header_direct;

  assign header_slice_type = slice_b ? SLICE_B : (slice_p ? SLICE_P : SLICE_I);
  for (genvar q = 0; q < 4; q++) begin : g_sub
    assign sub_p_known[q] = sub_type[q] <= 4'd3;
    assign sub_b_known[q] = sub_type[q] <= 4'd12;
    assign sub_direct[q] = sub_type[q] == 4'd0;
  end

  assign header_intra = slice_p ? !header_skip && mb_type >= 6'd5
                      : slice_b ? !header_skip && mb_type >= 6'd23
                      : 1'b1;
  assign header_known = slice_p ? header_skip || mb_type <= 6'd2
                                  || (mb_type <= 6'd4 ? &sub_p_known : mb_type <= 6'd30)
                      : slice_b ? header_skip || (mb_type == 6'd22 ? &sub_b_known : mb_type <= 6'd48)
                      : !header_skip && mb_type <= 6'd25;
  assign header_direct = slice_b && (header_skip || mb_type == 6'd0 || (mb_type == 6'd22 && |sub_direct));

  always_comb begin
    logic [5:0] two_part;
    logic [3:0] pair;
    logic [1:0] first_use;
    logic [1:0] second_use;

    decoded = '0;
    whole_words = '0;
    quad_words = '0;
    header_split = 1'b0;
    intra_type = '0;
    two_part = '0;
    pair = '0;
    first_use = '0;
    second_use = '0;

    decoded.addr = next_addr;
    decoded.x = next_x;
    decoded.y = next_y;
    decoded.serial = serial;
    decoded.right_edge = next_x == width_minus1;
    decoded.pic_last = next_x == width_minus1 && next_y == header_picture.height_minus1;
    // neighbour macroblocks in the same slice, counted from its first macroblock
    decoded.avail_a = next_x != '0 && since_first >= MB_ADDR_BITS'(1);
    decoded.avail_b = next_y != '0 && since_first >= MB_ADDR_BITS'(width_minus1) + 1'b1;
    decoded.avail_c = next_y != '0 && next_x != width_minus1
                      && since_first >= MB_ADDR_BITS'(width_minus1);
    decoded.avail_d = next_x != '0 && next_y != '0
                      && since_first >= MB_ADDR_BITS'(width_minus1) + MB_ADDR_BITS'(2);
    decoded.slice_b = header_slice_type == SLICE_B;
    decoded.direct_spatial = header_slice.direct_spatial;
    decoded.transform_8x8 = link_data[61];
    decoded.nonzero = link_data[60:45];
    decoded.constrained_intra = header_bank.constrained_intra;
    decoded.shape = SHAPE_OTHER;

    case (header_slice_type)
      SLICE_P: intra_type = mb_type - 6'd5;
      SLICE_B: intra_type = mb_type - 6'd23;
      default: intra_type = mb_type;
    endcase

    if (header_intra) begin
      if (intra_type == 6'd0) begin
        decoded.intra_kind = link_data[61] ? INTRA_8X8 : INTRA_4X4;
        decoded.quad = link_data[61] ? {4{QUAD_INTRA8}} : {4{QUAD_INTRA4}};
      end
      else if (intra_type <= 6'd24) begin
        decoded.intra_kind = INTRA_16X16;
        decoded.i16_mode = 2'(intra_type - 6'd1);
        decoded.quad = {4{QUAD_INTRA16}};
      end
      else begin
        decoded.intra_kind = INTRA_PCM;
        decoded.quad = {4{QUAD_INTRA16}};
      end
    end
    else if (header_slice_type == SLICE_P) begin
      decoded.pred = {4{2'b01}};
      if (header_skip) begin
        decoded.shape = SHAPE_16X16;
        decoded.quad = {4{QUAD_PSKIP}};
        whole_words = 5'd4;
      end
      else if (mb_type == 6'd0) begin
        decoded.shape = SHAPE_16X16;
        decoded.quad = {4{QUAD_PART}};
        for (int q = 0; q < 4; q++) decoded.ref_idx[q][0] = ref_l0[0];
        whole_words = 5'd1;
      end
      else if (mb_type == 6'd1) begin
        decoded.shape = SHAPE_16X8;
        decoded.quad = {4{QUAD_PART}};
        for (int q = 0; q < 4; q++) decoded.ref_idx[q][0] = q < 2 ? ref_l0[0] : ref_l0[2];
        whole_words = 5'd2;
      end
      else if (mb_type == 6'd2) begin
        decoded.shape = SHAPE_8X16;
        decoded.quad = {4{QUAD_PART}};
        for (int q = 0; q < 4; q++) decoded.ref_idx[q][0] = q[0] ? ref_l0[1] : ref_l0[0];
        whole_words = 5'd2;
      end
      else begin
        header_split = 1'b1;
        for (int q = 0; q < 4; q++) begin
          decoded.ref_idx[q][0] = mb_type == 6'd4 ? 5'd0 : ref_l0[q];
          case (sub_type[q][1:0])
            2'd0: begin
              decoded.quad[q] = QUAD_SUB8X8;
              quad_words[q] = 3'd1;
            end
            2'd1: begin
              decoded.quad[q] = QUAD_SUB8X4;
              quad_words[q] = 3'd2;
            end
            2'd2: begin
              decoded.quad[q] = QUAD_SUB4X8;
              quad_words[q] = 3'd2;
            end
            default: begin
              decoded.quad[q] = QUAD_SUB4X4;
              quad_words[q] = 3'd4;
            end
          endcase
        end
      end
    end
    else begin
      if (header_skip || mb_type == 6'd0) begin
        decoded.quad = {4{QUAD_DIRECT}};
        decoded.direct = 4'b1111;
        whole_words = 5'd4;
      end
      else if (mb_type <= 6'd3) begin
        decoded.shape = SHAPE_16X16;
        decoded.quad = {4{QUAD_PART}};
        first_use = mb_type == 6'd1 ? 2'b01 : (mb_type == 6'd2 ? 2'b10 : 2'b11);
        decoded.pred = {4{first_use}};
        for (int q = 0; q < 4; q++) begin
          decoded.ref_idx[q][0] = first_use[0] ? ref_l0[0] : 5'd0;
          decoded.ref_idx[q][1] = first_use[1] ? ref_l1[0] : 5'd0;
        end
        whole_words = 5'd1;
      end
      else if (mb_type <= 6'd21) begin
        two_part = mb_type - 6'd4;
        pair = two_part[4:1];
        first_use = pair_first(pair);
        second_use = pair_second(pair);
        decoded.shape = two_part[0] ? SHAPE_8X16 : SHAPE_16X8;
        decoded.quad = {4{QUAD_PART}};
        for (int q = 0; q < 4; q++) begin
          logic second;
          logic [1:0] use_lists;
          logic [1:0][4:0] source;
          second = two_part[0] ? q[0] : q[1];
          source[0] = !second ? ref_l0[0] : (two_part[0] ? ref_l0[1] : ref_l0[2]);
          source[1] = !second ? ref_l1[0] : (two_part[0] ? ref_l1[1] : ref_l1[2]);
          use_lists = second ? second_use : first_use;
          decoded.pred[q] = use_lists;
          decoded.ref_idx[q][0] = use_lists[0] ? source[0] : 5'd0;
          decoded.ref_idx[q][1] = use_lists[1] ? source[1] : 5'd0;
        end
        whole_words = 5'd2;
      end
      else begin
        header_split = 1'b1;
        for (int q = 0; q < 4; q++) begin
          logic [1:0] use_lists;
          use_lists = 2'b00;
          case (sub_type[q])
            4'd0: begin
              decoded.quad[q] = QUAD_DIRECT;
              decoded.direct[q] = 1'b1;
              quad_words[q] = 3'd1;
            end
            4'd1, 4'd2, 4'd3: begin
              decoded.quad[q] = QUAD_SUB8X8;
              use_lists = sub_type[q][1:0];
              quad_words[q] = 3'd1;
            end
            4'd4, 4'd6, 4'd8: begin
              decoded.quad[q] = QUAD_SUB8X4;
              use_lists = sub_type[q] == 4'd4 ? 2'b01 : (sub_type[q] == 4'd6 ? 2'b10 : 2'b11);
              quad_words[q] = 3'd2;
            end
            4'd5, 4'd7, 4'd9: begin
              decoded.quad[q] = QUAD_SUB4X8;
              use_lists = sub_type[q] == 4'd5 ? 2'b01 : (sub_type[q] == 4'd7 ? 2'b10 : 2'b11);
              quad_words[q] = 3'd2;
            end
            4'd10, 4'd11, 4'd12: begin
              decoded.quad[q] = QUAD_SUB4X4;
              use_lists = sub_type[q] == 4'd10 ? 2'b01 : (sub_type[q] == 4'd11 ? 2'b10 : 2'b11);
              quad_words[q] = 3'd4;
            end
            default: begin
              decoded.quad[q] = QUAD_SUB8X8;
              use_lists = 2'b01;
              quad_words[q] = 3'd1;
            end
          endcase
          decoded.pred[q] = use_lists;
          decoded.ref_idx[q][0] = use_lists[0] ? ref_l0[q] : 5'd0;
          decoded.ref_idx[q][1] = use_lists[1] ? ref_l1[q] : 5'd0;
        end
      end
    end
  end

  // Both counts are formed side by side, so that the fast start only picks one.
  logic [4:0] split_words;
  assign split_words = 5'(quad_words[0]) + 5'(quad_words[1]) + 5'(quad_words[2]) + 5'(quad_words[3]);
  assign decoded_words = header_split ? split_words : whole_words;
  assign decoded_words_less = header_split ? split_words - 5'd1 : whole_words - 5'd1;

  // ------------------------------------------------------------------
  // What each word needs before it is taken

  logic link_picture;
  logic link_slice;
  logic link_header;
  logic link_intra;
  logic [2:0] link_part;
  logic header_drop;
  logic header_take;
  logic slice_drop;
  logic slice_accept;
  logic picture_ready;
  logic picture_end;
  logic picture_take;
  logic intra_take;
  logic drop;
  logic spare_claimed;
  logic header_slice_ok;
  logic next_picture_started;

  assign link_picture = link_valid && link_kind == KIND_PICTURE;
  assign link_slice = link_valid && link_kind == KIND_SLICE;
  assign link_header = link_valid && link_kind == KIND_HEADER;
  assign link_intra = link_valid && !link_op && link_kind == KIND_INTRA;
  assign link_part = link_data[124:122];

  assign spare_claimed = record_valid && record_new_slice;
  assign next_picture_started = record_valid && record_new_picture;
  assign header_slice_ok = slice_complete
                           || (spare_parts == 2'd0 && current_slice_valid && !picture_next_valid);

  assign header_drop = link_header && (mb_open || !picture_live || !header_slice_ok || slice_outside
                                       || !header_known);

  // Only a macroblock with direct quadrants waits for its staging entry and the
  // engine. Any other takes its header at once and owes its pop, which the drain
  // pays once the entry arrives.
  logic entry_ready;
  assign entry_ready = col_entry_valid && drain_left == '0 && !col_entry_pop;
  assign header_take = link_header && !header_drop && !record_valid && bs_room && ipm_room && col_room
                       && position_valid && (!header_direct || (entry_ready && engine_ready));

  assign slice_drop = link_slice && (mb_open || !picture_live
                                     || (link_part == 3'd0 && link_data[121:120] == 2'd3)
                                     || (link_part == 3'd1 && spare_parts != 2'd1)
                                     || link_part > 3'd1);
  assign slice_accept = link_slice && !slice_drop
                        && !(link_part == 3'd0 && (spare_claimed || divide_busy || part0_step));

  // A picture start ends the picture before it and abandons an open macroblock
  // without waiting for its own bank's commit or for a held record to start,
  // because a record that opens a slice or picture starts only once abandoned.
  // A macroblock that it cuts off must first issue the words it has taken ahead
  // of their slots, so that every taken block word gives a beat.
  assign picture_ready = link_picture && !col_pic_valid && !count_busy && !divide_busy && !part0_step
                         && !(mb_open && early_waiting);
  assign picture_end = picture_ready && picture_live;
  assign picture_take = picture_ready && commit[link_data[124]] && !next_picture_started && !spare_claimed;

  assign intra_take = link_intra && record_valid && record_intra_wait;

  assign drop = header_drop || slice_drop || (link_intra && !intra_take)
                || (link_valid && !link_op && link_kind == KIND_BLOCK)
                || (link_valid && link_kind > KIND_INTRA);

  assign link_consume = link_op || drop || header_take || slice_accept || picture_take || intra_take;

  // In block mode only a block word gets an operation; any other word waits
  // here for its turn like in the other modes. While an inter header leaves the
  // register the next word is already its macroblock's: it is only let in when
  // the sequencer can start that macroblock on the same edge.
  logic inter_header_take;
  logic fast_word;
  assign block_mode = words_left != 5'd0;
  assign inter_header_take = header_take && !header_intra;
  assign syn_ready_core = rst_n && (!link_valid || link_consume)
                          && (block_mode ? block_take_ok || (early_take_ok && (!link_valid || link_op))
                                         : (!inter_header_take || fast_ready));
  assign link_take = syn_valid && syn_ready_core;
  assign block_taken = link_take && (block_mode || inter_header_take) && syn_data[127:125] == KIND_BLOCK;

  // an inter header that is taken leaves with its first block word exactly when this holds
  assign fast_word = !header_intra && fast_ready && syn_valid && syn_data[127:125] == KIND_BLOCK;

  // An intra header leaves with its intra word in the same way, and the macroblock
  // starts on that edge with the word's fields straight from the input. Behind a 4x4
  // quadrant with a picture start and a slice start in front, the link has no edge
  // to spare for the intra word between the header and the first slot.
  logic fast_intra_word;
  logic fast_intra_take;
  assign fast_intra_word = header_intra && fast_ready && syn_valid && syn_data[127:125] == KIND_INTRA;
  assign fast_intra_take = header_take && fast_intra_word;
  assign fast_issue = (inter_header_take && block_taken) || fast_intra_take;

  always_comb begin
    record_decoded = decoded;
    if (header_intra) begin
      record_decoded.chroma = syn_data[65:64];
      record_decoded.intra_field = syn_data[63:0];
    end
  end

  // link register
  pdec_clock_gate u_gate_link (
    .clk(clk),
    .enable(link_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_link)
  );

  always_ff @(posedge clk_link) begin
    link_data <= rst_n ? syn_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_op <= 1'b0;
    end
    else begin
      link_valid <= link_take || (link_valid && !link_consume);
      if (link_take) begin
        link_op <= block_taken || fast_intra_take;
      end
      else if (link_consume) begin
        link_op <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Picture start

  picture_state_t picture_word;
  bank_t picture_bank;
  logic clk_picture_next;
  logic clk_picture_current;

  always_comb begin
    picture_word.bank = link_data[124];
    picture_word.width_minus1 = link_data[122:114];
    picture_word.height_minus1 = link_data[113:105];
    picture_word.col_pic_id = link_data[104:100];
    picture_word.col_present = link_data[99];
  end

  assign picture_bank = picture_word.bank ? bank1 : bank0;

  pdec_clock_gate u_gate_picture_next (
    .clk(clk),
    .enable(picture_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_picture_next)
  );

  always_ff @(posedge clk_picture_next) begin
    picture_next <= rst_n ? picture_word : '0;
  end

  // the engine's table bank loads on the same edge as the picture
  assign ahead_bank = picture_take ? picture_word.bank : picture_next.bank;

  pdec_clock_gate u_gate_picture_current (
    .clk(clk),
    .enable((mb_start && start_new_picture) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_picture_current)
  );

  always_ff @(posedge clk_picture_current) begin
    picture_current <= rst_n ? picture_next : '0;
  end

  // A picture that ends early, or whose slices leave gaps, leaves staging
  // entries behind, which we pop before the next picture's first header to stay
  // in step with the ring. They join the drain two edges after the picture start
  // or the picture's last header, long before the next header can be taken.
  // Owed pops join one edge after their header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_next_valid <= 1'b0;
      picture_live <= 1'b0;
      picture_empty <= 1'b0;
      picture_cut <= 1'b0;
      picture_ended <= 1'b0;
      drain_add <= '0;
      drain_owe <= 1'b0;
      drain_left <= '0;
      pic_open <= 1'b0;
      pic_open_bank <= 1'b0;
      col_enc_pic_valid <= 1'b0;
      col_enc_pic_reference <= 1'b0;
      flag_width <= 1'b0;
    end
    else begin
      pic_open <= picture_take;
      col_enc_pic_valid <= picture_take;
      flag_width <= picture_take && link_data[123];
      picture_cut <= picture_end;
      picture_ended <= header_take && decoded.pic_last;
      drain_add <= picture_cut ? entries_left
                 : (picture_ended && entries_left != '0) ? entries_left - 19'd1 : '0;
      drain_owe <= header_take && !entry_ready;
      drain_left <= drain_left + drain_add + 19'(drain_owe) - 19'(col_entry_pop && !header_pop);
      if (picture_take) begin
        pic_open_bank <= picture_word.bank;
        col_enc_pic_reference <= picture_bank.reference;
      end
      if (picture_take || header_take) begin
        picture_empty <= picture_take;
      end
      if (picture_take || picture_end || (header_take && decoded.pic_last)) begin
        picture_live <= picture_take;
      end
      if (picture_take) begin
        picture_next_valid <= 1'b1;
      end
      else if (mb_start && start_new_picture) begin
        picture_next_valid <= 1'b0;
      end
    end
  end

  // Macroblock count for the co-located reader, (w + 1)(h + 1) as wh + w + h + 1:
  // three partial products of wh, by three bits of h, and the sum w + h + 1 as
  // the picture start is taken, and their total on the next edge.
  logic clk_count;
  assign mb_count = 19'(count_part[0]) + {4'd0, count_part[1], 3'd0} + {1'b0, count_part[2], 6'd0}
                    + 19'(count_add);

  pdec_clock_gate u_gate_count (
    .clk(clk),
    .enable(picture_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      count_part <= '0;
      count_add <= '0;
    end
    else begin
      for (int part = 0; part < 3; part++) begin
        count_part[part] <= 12'(picture_word.width_minus1) * 12'(picture_word.height_minus1[3 * part +: 3]);
      end
      count_add <= 10'(picture_word.width_minus1) + 10'(picture_word.height_minus1) + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_busy <= 1'b0;
      col_pic_valid <= 1'b0;
      col_pic_present <= 1'b0;
      col_pic_mb_count <= '0;
      entries_left <= '0;
    end
    else begin
      count_busy <= picture_take;
      if (picture_take) begin
        col_pic_present <= picture_word.col_present;
      end
      if (count_busy) begin
        col_pic_valid <= 1'b1;
        col_pic_mb_count <= mb_count;
        entries_left <= mb_count;
      end
      else if (header_step && entries_left != '0) begin
        entries_left <= entries_left - 19'd1;
      end
      if (col_pic_valid && col_pic_ready) begin
        col_pic_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Slice start parts

  logic [1:0] clk_spare;
  logic clk_slice;

  // Part 0 loads the slice fields, the list 0 order and list 1 position 0, and
  // part 1 the rest of list 1.
  logic [28:0] spare_start;
  logic [15:0][4:0] spare_l0;
  logic [4:0] spare_l1_first;
  logic [15:1][4:0] spare_l1_rest;

  for (genvar part = 0; part < 2; part++) begin : g_spare
    pdec_clock_gate u_gate_spare (
      .clk(clk),
      .enable((slice_accept && link_part == 3'(part)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(clk_spare[part])
    );
  end

  always_ff @(posedge clk_spare[0]) begin
    spare_start <= rst_n ? link_data[121:93] : '0;
    spare_l0 <= rst_n ? link_data[79:0] : '0;
    spare_l1_first <= rst_n ? link_data[84:80] : '0;
  end

  always_ff @(posedge clk_spare[1]) begin
    spare_l1_rest <= rst_n ? link_data[79:5] : '0;
  end

  assign spare = {spare_start, spare_l1_rest, spare_l1_first, spare_l0};
  assign ahead_restart = slice_accept && link_part == 3'd0;

  // The next header's slice type is held one-hot in registers, because the
  // whole header decode hangs on it. It takes the spare copy's type when part 1
  // completes it, and the current slice's while a slice start is being received
  // or after a picture start drops an unclaimed one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_p <= 1'b1;
      slice_b <= 1'b0;
    end
    else if (slice_accept && link_part == 3'd1) begin
      slice_p <= spare.slice_type == SLICE_P;
      slice_b <= spare.slice_type == SLICE_B;
    end
    else if (slice_accept || (picture_take && !spare_claimed)) begin
      slice_p <= slice_current.slice_type == SLICE_P;
      slice_b <= slice_current.slice_type == SLICE_B;
    end
  end

  pdec_clock_gate u_gate_slice (
    .clk(clk),
    .enable((mb_start && start_new_slice) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_slice)
  );

  always_ff @(posedge clk_slice) begin
    slice_current <= rst_n ? spare : '0;
  end

  // in a B slice, list 1 position 0 must be the co-located picture
  logic [4:0] list1_first_pic;
  assign list1_first_pic = header_bank.l1[link_data[84:80]].pic_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_parts <= '0;
      current_slice_valid <= 1'b0;
      flag_col_list <= 1'b0;
      part0_step <= 1'b0;
    end
    else begin
      flag_col_list <= slice_accept && link_part == 3'd0 && link_data[121:120] == SLICE_B
                       && list1_first_pic != header_picture.col_pic_id;
      part0_step <= slice_accept && link_part == 3'd0;
      if (slice_accept) begin
        spare_parts <= link_part[1:0] + 2'd1;
      end
      else if (mb_start && start_new_slice) begin
        spare_parts <= '0;
      end
      else if (picture_take && !spare_claimed) begin
        spare_parts <= '0;
      end
      if (mb_start && start_new_slice) begin
        current_slice_valid <= 1'b1;
      end
      else if (picture_take) begin
        current_slice_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Macroblock position. A slice that does not continue where the last one
  // stopped gets its row and column by a restoring division. The position
  // steps one edge after its header, and is set one edge after slice part 0
  // from the spare copy. No header or slice start can come in between.

  logic [MB_ADDR_BITS-1:0] part0_first;
  logic [MB_ADDR_BITS-1:0] expected_addr;
  logic [MB_ADDR_BITS-1:0] resume_addr;
  logic part0_back;
  logic [10:0] divide_trial;

  assign part0_first = spare.first_mb;
  assign expected_addr = picture_next_valid ? '0 : next_addr;

  // The rest stays below the width, so it needs no more bits than a column.
  assign divide_trial = {1'b0, divide_rest, divide_dividend[MB_ADDR_BITS-1]} - {1'b0, divide_width};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_addr <= '0;
      next_x <= '0;
      next_y <= '0;
      since_first <= '0;
      slice_outside <= 1'b0;
      position_valid <= 1'b1;
      divide_busy <= 1'b0;
      divide_step <= '0;
      divide_quotient <= '0;
      divide_rest <= '0;
      divide_dividend <= '0;
      divide_width <= '0;
      part0_jump <= 1'b0;
      part0_back <= 1'b0;
      resume_addr <= '0;
    end
    else begin
      // whether a slice part 0 in the link leaves the expected address, or goes
      // back to one that the picture has decoded
      part0_jump <= link_data[110:93] != expected_addr;
      part0_back <= link_data[110:93] < resume_addr;
      if (picture_take) begin
        resume_addr <= '0;
      end
      else if (header_step) begin
        resume_addr <= next_addr + 1'b1;
      end

      // A slice that goes back is not followed: its headers are dropped and the
      // position stays where the last decoded slice left it.
      if (part0_step && part0_back) begin
        slice_outside <= 1'b1;
      end
      else if (part0_step) begin
        since_first <= '0;
        next_addr <= part0_first;
        slice_outside <= 1'b0;
        if (part0_jump) begin
          position_valid <= 1'b0;
          divide_busy <= 1'b1;
          divide_step <= '0;
          divide_rest <= '0;
          divide_quotient <= '0;
          divide_dividend <= part0_first;
          divide_width <= {1'b0, width_minus1} + 10'd1;
        end
        else if (picture_next_valid) begin
          next_x <= '0;
          next_y <= '0;
        end
      end
      else if (divide_busy) begin
        divide_dividend <= divide_dividend << 1;
        if (!divide_trial[10]) begin
          divide_rest <= divide_trial[MB_COORD_BITS-1:0];
          divide_quotient <= {divide_quotient[MB_ADDR_BITS-2:0], 1'b1};
        end
        else begin
          divide_rest <= {divide_rest[MB_COORD_BITS-2:0], divide_dividend[MB_ADDR_BITS-1]};
          divide_quotient <= {divide_quotient[MB_ADDR_BITS-2:0], 1'b0};
        end
        divide_step <= divide_step + 5'd1;
        if (divide_step == 5'(MB_ADDR_BITS - 1)) begin
          divide_busy <= 1'b0;
        end
      end
      else if (!position_valid) begin
        // a slice that starts below the picture's last row is outside it
        position_valid <= 1'b1;
        next_x <= divide_rest;
        next_y <= divide_quotient[MB_COORD_BITS-1:0];
        slice_outside <= divide_quotient > MB_ADDR_BITS'(header_picture.height_minus1);
      end
      else if (header_step) begin
        next_addr <= next_addr + 1'b1;
        since_first <= since_first + 1'b1;
        if (next_x == width_minus1) begin
          next_x <= '0;
          next_y <= next_y + 1'b1;
        end
        else begin
          next_x <= next_x + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Record of the next macroblock

  logic clk_record;
  logic clk_intra;
  logic abandon;
  logic record_abandoned;

  // A picture start abandons a macroblock that still expects words; it runs its
  // remaining slots without them.
  assign abandon = picture_ready && mb_open;

  pdec_clock_gate u_gate_record (
    .clk(clk),
    .enable(header_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_record)
  );

  always_ff @(posedge clk_record) begin
    if (!rst_n) begin
      record_header.addr <= '0;
      record_header.x <= '0;
      record_header.y <= '0;
      record_header.serial <= '0;
      record_header.abandoned <= 1'b0;
      record_header.right_edge <= 1'b0;
      record_header.pic_last <= 1'b0;
      record_header.avail_a <= 1'b0;
      record_header.avail_b <= 1'b0;
      record_header.avail_c <= 1'b0;
      record_header.avail_d <= 1'b0;
      record_header.slice_b <= 1'b0;
      record_header.direct_spatial <= 1'b0;
      record_header.shape <= '0;
      record_header.intra_kind <= '0;
      record_header.i16_mode <= '0;
      record_header.quad <= '0;
      record_header.pred <= '0;
      record_header.ref_idx <= '0;
      record_header.direct <= '0;
      record_header.transform_8x8 <= 1'b0;
      record_header.nonzero <= '0;
      record_header.constrained_intra <= 1'b0;
      record_header.chroma <= '0;
      record_header.intra_field <= '0;
    end
    else begin
      record_header.addr <= decoded.addr;
      record_header.x <= decoded.x;
      record_header.y <= decoded.y;
      record_header.serial <= decoded.serial;
      record_header.right_edge <= decoded.right_edge;
      record_header.pic_last <= decoded.pic_last;
      record_header.avail_a <= decoded.avail_a;
      record_header.avail_b <= decoded.avail_b;
      record_header.avail_c <= decoded.avail_c;
      record_header.avail_d <= decoded.avail_d;
      record_header.slice_b <= decoded.slice_b;
      record_header.direct_spatial <= decoded.direct_spatial;
      record_header.shape <= decoded.shape;
      record_header.intra_kind <= decoded.intra_kind;
      record_header.i16_mode <= decoded.i16_mode;
      record_header.quad <= decoded.quad;
      record_header.pred <= decoded.pred;
      record_header.ref_idx <= decoded.ref_idx;
      record_header.direct <= decoded.direct;
      record_header.transform_8x8 <= decoded.transform_8x8;
      record_header.nonzero <= decoded.nonzero;
      record_header.constrained_intra <= decoded.constrained_intra;
    end
  end

  // a held record that a picture start cuts off
  always_ff @(posedge clk) begin
    if (!rst_n || header_take) begin
      record_abandoned <= 1'b0;
    end
    else if (abandon && record_valid) begin
      record_abandoned <= 1'b1;
    end
  end

  // the intra word fills the same record after its header
  pdec_clock_gate u_gate_intra (
    .clk(clk),
    .enable(intra_take || header_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_intra)
  );

  always_ff @(posedge clk_intra) begin
    if (!rst_n || header_take) begin
      record_chroma <= '0;
      record_field <= '0;
    end
    else begin
      record_chroma <= link_data[65:64];
      record_field <= link_data[63:0];
    end
  end

  // An intra macroblock may start on the edge its intra word leaves the link,
  // with the word's fields taken straight from the link register.
  always_comb begin
    record = record_header;
    record.abandoned = record_abandoned;
    record.chroma = intra_take ? link_data[65:64] : record_chroma;
    record.intra_field = intra_take ? link_data[63:0] : record_field;
  end

  assign record_next = record;
  assign record_next_valid = record_valid && (!record_intra_wait || intra_take);
  assign abandon_current = abandon && !record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_intra_wait <= 1'b0;
      record_new_slice <= 1'b0;
      record_new_picture <= 1'b0;
      words_left <= '0;
      serial <= '0;
      latest_serial <= '0;
      bs_claim <= 1'b0;
      ipm_claim <= 1'b0;
      col_claim <= 1'b0;
      header_pop <= 1'b0;
      header_step <= 1'b0;
    end
    else begin
      bs_claim <= header_take;
      ipm_claim <= header_take;
      col_claim <= header_take;
      header_pop <= header_take && entry_ready;
      header_step <= header_take;
      if (header_take) begin
        record_valid <= !fast_word && !fast_intra_word;
        record_intra_wait <= header_intra && !fast_intra_word;
        record_new_slice <= slice_complete;
        record_new_picture <= picture_next_valid;
        words_left <= header_intra ? 5'd0 : (fast_word ? decoded_words_less : decoded_words);
        latest_serial <= serial;
        serial <= serial + 2'd1;
      end
      else begin
        if (mb_start) begin
          record_valid <= 1'b0;
        end
        if (intra_take || abandon) begin
          record_intra_wait <= 1'b0;
        end
        if (abandon) begin
          words_left <= '0;
        end
        else if (link_take && block_taken) begin
          words_left <= words_left - 5'd1;
        end
      end
    end
  end

  // Staging entries: one pop per header whose entry is ready, and the drain of
  // owed pops and of early-ended pictures.
  logic drain_pop;
  assign drain_pop = drain_left != '0 && col_entry_valid && !col_entry_pop && !header_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_entry_pop <= 1'b0;
    end
    else begin
      col_entry_pop <= (header_take && entry_ready) || drain_pop;
    end
  end

  // Picture ends in order: the closing macroblock's serial number, or an
  // empty picture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_empty <= 1'b0;
      close_serial <= '0;
    end
    else begin
      close_valid <= (header_take && decoded.pic_last) || picture_end;
      close_empty <= picture_end && picture_empty;
      close_serial <= header_take ? serial : latest_serial;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_syntax <= 1'b0;
    end
    else begin
      flag_syntax <= drop;
    end
  end

endmodule
