`include "pdec_defaults.svh"

// pdec top: the units, the reset synchronizers and the reset-gated handshakes
module pdec
  import pdec_pkg::*;
#(
  parameter int BS_LANES = `PDEC_BS_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic rp_clk,
  input  logic rp_rst_n,

  input  logic syn_valid,
  output logic syn_ready,
  input  logic [127:0] syn_data,

  output logic mv_valid,
  input  logic mv_ready,
  output logic [MV_DATA_BITS-1:0] mv_data,

  output logic ipm_valid,
  input  logic ipm_ready,
  output logic [IPM_DATA_BITS-1:0] ipm_data,

  output logic bs_valid,
  input  logic bs_ready,
  output logic [63:0] bs_data,

  output logic fab_wr_valid,
  input  logic fab_wr_ready,
  output logic [63:0] fab_wr_data,
  output logic fab_wr_last,

  input  logic fab_rd_valid,
  output logic fab_rd_ready,
  input  logic [63:0] fab_rd_data,
  input  logic fab_rd_last,

  input  logic rp_req,
  output logic rp_ack,
  input  logic rp_write,
  input  logic [7:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  // reset synchronizers, one per domain and one per crossing reset
  logic core_rst_n;
  logic fab_domain_rst_n;
  logic rp_domain_rst_n;
  logic fab_seen_in_core_rst_n;
  logic core_seen_in_fab_rst_n;
  logic core_seen_in_rp_rst_n;

  pdec_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  pdec_reset_sync u_fab_reset (
    .clk(fab_clk),
    .reset_in_n(fab_rst_n),
    .reset_out_n(fab_domain_rst_n)
  );

  pdec_reset_sync u_rp_reset (
    .clk(rp_clk),
    .reset_in_n(rp_rst_n),
    .reset_out_n(rp_domain_rst_n)
  );

  pdec_reset_sync u_fab_reset_in_core (
    .clk(clk),
    .reset_in_n(fab_rst_n),
    .reset_out_n(fab_seen_in_core_rst_n)
  );

  pdec_reset_sync u_core_reset_in_fab (
    .clk(fab_clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_seen_in_fab_rst_n)
  );

  pdec_reset_sync u_core_reset_in_rp (
    .clk(rp_clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_seen_in_rp_rst_n)
  );

  // The partner synchronizers above assert with the pin, at any phase of
  // their clock. The fabric and register ports take the core reset only after
  // one more synchronizer, so that their handshakes and the logic behind them
  // change at their own clock edge.
  logic fab_port_core_rst_n;
  logic rp_port_core_rst_n;

  pdec_sync u_core_reset_sync_fab (
    .clk(fab_clk),
    .data_in(core_seen_in_fab_rst_n),
    .data_out(fab_port_core_rst_n)
  );

  pdec_sync u_core_reset_sync_rp (
    .clk(rp_clk),
    .data_in(core_seen_in_rp_rst_n),
    .data_out(rp_port_core_rst_n)
  );

  // boundary nets between units
  logic syn_ready_core;
  logic mv_in_valid;
  logic [MV_DATA_BITS-1:0] mv_in_data;
  logic mv_in_ready;
  logic ipm_in_valid;
  logic [IPM_DATA_BITS-1:0] ipm_in_data;
  logic ipm_room;
  logic ipm_claim;
  logic pic_close;
  logic slot_valid;
  slot_event_t slot;
  logic bs_room;
  logic bs_claim;
  bank_t bank0;
  bank_t bank1;
  logic [1:0] commit;
  logic pic_open;
  logic pic_open_bank;
  logic flag_width;
  logic flag_col_list;
  logic flag_syntax;
  logic flag_col_map;
  logic flag_stream;
  logic out_pic_done;
  logic bs_pic_done;
  logic col_pic_done;
  logic col_entry_valid;
  col_entry_t col_entry;
  logic col_entry_pop;
  logic col_pic_valid;
  logic col_pic_present;
  logic [18:0] col_pic_mb_count;
  logic col_pic_ready;
  logic col_enc_pic_valid;
  logic col_enc_pic_reference;
  logic col_mb_valid;
  col_mb_t col_mb;
  logic col_room;
  logic col_claim;
  logic col_pic_close;

  // vector core nets
  logic core_block_take_ok;
  logic core_early_take_ok;
  logic core_early_waiting;
  logic core_block_taken;
  logic core_fast_ready;
  logic core_fast_issue;
  mb_record_t core_record_decoded;
  logic [127:0] core_link_word;
  mb_record_t core_record_next;
  logic core_record_next_valid;
  logic core_abandon_current;
  logic core_mb_start;
  slice_state_t core_slice_current;
  picture_state_t core_picture_current;
  slice_state_t core_slice_ahead;
  logic core_ahead_bank;
  logic core_ahead_restart;
  logic core_engine_ready;
  logic core_close_valid;
  logic core_close_empty;
  logic [1:0] core_close_serial;
  logic core_issue_valid;
  op_t core_issue_op;
  logic core_issue_use_corner;
  logic [15:0] core_decode_nonzero;
  logic core_decode_nxn;
  neighbour_t core_left;
  neighbour_t core_top;
  neighbour_t core_corner;
  neighbour_t core_fixed_left;
  neighbour_t core_fixed_top;
  neighbour_t core_fixed_right;
  neighbour_t core_fixed_corner;
  logic [15:0] core_write_mask;
  motion_t core_write_motion;
  logic [15:0] core_mode_mask;
  logic [3:0] core_mode_value;
  logic core_event_load;
  event_info_t core_event_info;
  motion_t core_event_vector;
  logic [1:0] core_slot_serial;
  logic core_mb_end;
  logic core_end_abandoned;
  logic [1:0] core_end_shape;
  logic [8:0] core_end_x;
  logic [15:0][3:0] core_block_modes;
  logic core_decode_valid;
  logic [2:0] core_decode_kind;
  logic [2:0] core_decode_pred_mode;
  logic [1:0] core_decode_use;
  logic [1:0][4:0] core_decode_ref;
  logic core_decode_avail_left;
  logic core_decode_avail_top;
  logic core_decode_avail_corner;
  logic core_decode_substitute;
  logic [1:0][1:0][15:0] core_decode_difference;
  logic [1:0] core_decode_quadrant;
  logic core_decode_temporal;
  logic [1:0] core_decode_direct_zero;
  logic core_decode_first;
  logic core_mb_avail_left;
  logic core_mb_avail_top;
  logic core_mb_avail_right;
  logic core_mb_avail_corner;
  logic [1:0][4:0] core_direct_ref;
  logic [1:0] core_direct_ref_valid;
  logic [1:0] core_first_zero;
  logic core_scale_valid;
  logic [1:0] core_scale_quadrant;
  logic [10:0] core_scale_factor;
  logic [1:0][15:0] core_scale_vector;
  logic [1:0][1:0][15:0] core_lane_vector;
  logic core_scaled_valid;
  logic [1:0] core_scaled_quadrant;
  logic [1:0][15:0] core_scaled;
  logic [1:0][15:0] core_scaled_col;
  logic core_intra_valid;
  logic core_intra_avail_left;
  logic core_intra_avail_top;
  logic [3:0] core_intra_field;
  logic core_intra_constrained;
  logic [2:0] core_end_intra_kind;
  logic [1:0] core_end_chroma;
  logic [1:0] core_end_i16_mode;
  logic core_read_start;
  logic [8:0] core_read_x;
  logic core_read_top;
  logic core_read_right;
  logic core_read_done;
  logic core_forward_top;
  logic core_forward_right;
  topline_entry_t core_read_entry;
  topline_corner_t core_read_corner;
  topline_entry_t core_write_back_entry;

  pdec_syntax_in u_syntax_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .syn_valid(syn_valid),
    .syn_data(syn_data),
    .syn_ready_core(syn_ready_core),
    .bank0(bank0),
    .bank1(bank1),
    .commit(commit),
    .pic_open(pic_open),
    .pic_open_bank(pic_open_bank),
    .bs_room(bs_room),
    .ipm_room(ipm_room),
    .col_room(col_room),
    .bs_claim(bs_claim),
    .ipm_claim(ipm_claim),
    .col_claim(col_claim),
    .col_entry_valid(col_entry_valid),
    .col_entry_pop(col_entry_pop),
    .col_pic_valid(col_pic_valid),
    .col_pic_present(col_pic_present),
    .col_pic_mb_count(col_pic_mb_count),
    .col_pic_ready(col_pic_ready),
    .col_enc_pic_valid(col_enc_pic_valid),
    .col_enc_pic_reference(col_enc_pic_reference),
    .flag_width(flag_width),
    .flag_syntax(flag_syntax),
    .flag_col_list(flag_col_list),
    .block_take_ok(core_block_take_ok),
    .early_take_ok(core_early_take_ok),
    .early_waiting(core_early_waiting),
    .fast_ready(core_fast_ready),
    .block_taken(core_block_taken),
    .fast_issue(core_fast_issue),
    .record_decoded(core_record_decoded),
    .link_word(core_link_word),
    .record_next(core_record_next),
    .record_next_valid(core_record_next_valid),
    .abandon_current(core_abandon_current),
    .mb_start(core_mb_start),
    .slice_current(core_slice_current),
    .picture_current(core_picture_current),
    .slice_ahead(core_slice_ahead),
    .ahead_bank(core_ahead_bank),
    .ahead_restart(core_ahead_restart),
    .engine_ready(core_engine_ready),
    .close_valid(core_close_valid),
    .close_empty(core_close_empty),
    .close_serial(core_close_serial)
  );

  pdec_mvp_ctrl u_mvp_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank0(bank0),
    .bank1(bank1),
    .block_take_ok(core_block_take_ok),
    .early_take_ok(core_early_take_ok),
    .early_waiting(core_early_waiting),
    .block_taken(core_block_taken),
    .block_data(syn_data[63:0]),
    .fast_ready(core_fast_ready),
    .fast_issue(core_fast_issue),
    .record_decoded(core_record_decoded),
    .link_word(core_link_word),
    .record_next(core_record_next),
    .record_next_valid(core_record_next_valid),
    .abandon_current(core_abandon_current),
    .header_taken(bs_claim),
    .close_valid(core_close_valid),
    .close_empty(core_close_empty),
    .close_serial(core_close_serial),
    .mb_start(core_mb_start),
    .slice_current(core_slice_current),
    .picture_current(core_picture_current),
    .slice_ahead(core_slice_ahead),
    .ahead_bank(core_ahead_bank),
    .ahead_restart(core_ahead_restart),
    .engine_ready(core_engine_ready),
    .col_entry_valid(col_entry_valid),
    .col_entry(col_entry),
    .col_entry_pop(col_entry_pop),
    .issue_valid(core_issue_valid),
    .issue_op(core_issue_op),
    .issue_use_corner(core_issue_use_corner),
    .decode_nonzero(core_decode_nonzero),
    .decode_nxn(core_decode_nxn),
    .fixed_left(core_fixed_left),
    .fixed_top(core_fixed_top),
    .fixed_right(core_fixed_right),
    .fixed_corner(core_fixed_corner),
    .write_mask(core_write_mask),
    .write_motion(core_write_motion),
    .mode_mask(core_mode_mask),
    .event_load(core_event_load),
    .event_info(core_event_info),
    .event_vector(core_event_vector),
    .slot_valid(slot_valid),
    .slot_mb_last(slot.mb_last),
    .slot_serial(core_slot_serial),
    .decode_valid(core_decode_valid),
    .decode_kind(core_decode_kind),
    .decode_pred_mode(core_decode_pred_mode),
    .decode_use(core_decode_use),
    .decode_ref(core_decode_ref),
    .decode_avail_left(core_decode_avail_left),
    .decode_avail_top(core_decode_avail_top),
    .decode_avail_corner(core_decode_avail_corner),
    .decode_substitute(core_decode_substitute),
    .decode_difference(core_decode_difference),
    .decode_quadrant(core_decode_quadrant),
    .decode_temporal(core_decode_temporal),
    .decode_direct_zero(core_decode_direct_zero),
    .decode_first(core_decode_first),
    .mb_avail_left(core_mb_avail_left),
    .mb_avail_top(core_mb_avail_top),
    .mb_avail_right(core_mb_avail_right),
    .mb_avail_corner(core_mb_avail_corner),
    .direct_ref(core_direct_ref),
    .direct_ref_valid(core_direct_ref_valid),
    .first_zero(core_first_zero),
    .scale_valid(core_scale_valid),
    .scale_quadrant(core_scale_quadrant),
    .scale_factor(core_scale_factor),
    .scale_vector(core_scale_vector),
    .lane_vector(core_lane_vector),
    .intra_valid(core_intra_valid),
    .intra_avail_left(core_intra_avail_left),
    .intra_avail_top(core_intra_avail_top),
    .intra_field(core_intra_field),
    .intra_constrained(core_intra_constrained),
    .end_intra_kind(core_end_intra_kind),
    .end_chroma(core_end_chroma),
    .end_i16_mode(core_end_i16_mode),
    .read_start(core_read_start),
    .read_x(core_read_x),
    .read_top(core_read_top),
    .read_right(core_read_right),
    .read_done(core_read_done),
    .forward_top(core_forward_top),
    .forward_right(core_forward_right),
    .mb_end(core_mb_end),
    .end_abandoned(core_end_abandoned),
    .end_x(core_end_x),
    .end_shape(core_end_shape),
    .mv_in_valid(mv_in_valid),
    .mv_in_data(mv_in_data),
    .mv_in_ready(mv_in_ready),
    .pic_close(pic_close),
    .col_pic_close(col_pic_close),
    .flag_col_map(flag_col_map)
  );

  pdec_mvp_lane #(
    .LIST(0)
  ) u_mvp_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .decode_valid(core_decode_valid),
    .decode_kind(core_decode_kind),
    .decode_pred_mode(core_decode_pred_mode),
    .decode_use(core_decode_use[0]),
    .decode_ref(core_decode_ref[0]),
    .decode_avail_left(core_decode_avail_left),
    .decode_avail_top(core_decode_avail_top),
    .decode_avail_corner(core_decode_avail_corner),
    .decode_substitute(core_decode_substitute),
    .decode_difference(core_decode_difference[0]),
    .decode_quadrant(core_decode_quadrant),
    .decode_temporal(core_decode_temporal),
    .decode_direct_zero(core_decode_direct_zero[0]),
    .decode_first(core_decode_first),
    .neighbour_left(core_left.motion),
    .neighbour_top(core_top.motion),
    .neighbour_corner(core_corner.motion),
    .fixed_left(core_fixed_left.motion),
    .fixed_top(core_fixed_top.motion),
    .fixed_right(core_fixed_right.motion),
    .fixed_corner(core_fixed_corner.motion),
    .mb_avail_left(core_mb_avail_left),
    .mb_avail_top(core_mb_avail_top),
    .mb_avail_right(core_mb_avail_right),
    .mb_avail_corner(core_mb_avail_corner),
    .direct_ref(core_direct_ref[0]),
    .direct_ref_valid(core_direct_ref_valid[0]),
    .first_zero(core_first_zero[0]),
    .scale_valid(core_scale_valid),
    .scale_quadrant(core_scale_quadrant),
    .scale_factor(core_scale_factor),
    .scale_vector(core_scale_vector),
    .scaled_valid_in(1'b0),
    .scaled_quadrant_in(2'd0),
    .scaled_in(32'd0),
    .scaled_col_in(32'd0),
    .scaled_valid_out(core_scaled_valid),
    .scaled_quadrant_out(core_scaled_quadrant),
    .scaled_out(core_scaled),
    .scaled_col_out(core_scaled_col),
    .vector(core_lane_vector[0])
  );

  pdec_mvp_lane #(
    .LIST(1)
  ) u_mvp_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .decode_valid(core_decode_valid),
    .decode_kind(core_decode_kind),
    .decode_pred_mode(core_decode_pred_mode),
    .decode_use(core_decode_use[1]),
    .decode_ref(core_decode_ref[1]),
    .decode_avail_left(core_decode_avail_left),
    .decode_avail_top(core_decode_avail_top),
    .decode_avail_corner(core_decode_avail_corner),
    .decode_substitute(core_decode_substitute),
    .decode_difference(core_decode_difference[1]),
    .decode_quadrant(core_decode_quadrant),
    .decode_temporal(core_decode_temporal),
    .decode_direct_zero(core_decode_direct_zero[1]),
    .decode_first(core_decode_first),
    .neighbour_left(core_left.motion),
    .neighbour_top(core_top.motion),
    .neighbour_corner(core_corner.motion),
    .fixed_left(core_fixed_left.motion),
    .fixed_top(core_fixed_top.motion),
    .fixed_right(core_fixed_right.motion),
    .fixed_corner(core_fixed_corner.motion),
    .mb_avail_left(core_mb_avail_left),
    .mb_avail_top(core_mb_avail_top),
    .mb_avail_right(core_mb_avail_right),
    .mb_avail_corner(core_mb_avail_corner),
    .direct_ref(core_direct_ref[1]),
    .direct_ref_valid(core_direct_ref_valid[1]),
    .first_zero(core_first_zero[1]),
    .scale_valid(core_scale_valid),
    .scale_quadrant(core_scale_quadrant),
    .scale_factor(core_scale_factor),
    .scale_vector(core_scale_vector),
    .scaled_valid_in(core_scaled_valid),
    .scaled_quadrant_in(core_scaled_quadrant),
    .scaled_in(core_scaled),
    .scaled_col_in(core_scaled_col),
    .scaled_valid_out(),
    .scaled_quadrant_out(),
    .scaled_out(),
    .scaled_col_out(),
    .vector(core_lane_vector[1])
  );

  pdec_context u_context (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(core_issue_valid),
    .issue_op(core_issue_op),
    .issue_use_corner(core_issue_use_corner),
    .decode_nonzero(core_decode_nonzero),
    .decode_nxn(core_decode_nxn),
    .read_entry(core_read_entry),
    .read_corner(core_read_corner),
    .forward_top(core_forward_top),
    .forward_right(core_forward_right),
    .write_back_entry(core_write_back_entry),
    .write_mask(core_write_mask),
    .write_motion(core_write_motion),
    .mode_mask(core_mode_mask),
    .mode_value(core_mode_value),
    .left_out(core_left),
    .top_out(core_top),
    .corner_out(core_corner),
    .fixed_left(core_fixed_left),
    .fixed_top(core_fixed_top),
    .fixed_right(core_fixed_right),
    .fixed_corner(core_fixed_corner),
    .event_load(core_event_load),
    .event_info_in(core_event_info),
    .event_vector(core_event_vector),
    .slot_valid(slot_valid),
    .slot(slot),
    .slot_serial(core_slot_serial),
    .mb_end(core_mb_end),
    .mb_shape(core_end_shape),
    .col_mb_valid(col_mb_valid),
    .col_mb(col_mb),
    .block_modes(core_block_modes)
  );

  pdec_topline u_topline (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_start(core_read_start),
    .read_x(core_read_x),
    .read_top(core_read_top),
    .read_right(core_read_right),
    .read_done(core_read_done),
    .write_valid(core_mb_end),
    .write_x(core_end_x),
    .write_entry(core_write_back_entry),
    .read_entry(core_read_entry),
    .read_corner(core_read_corner)
  );

  pdec_ipm u_ipm (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .intra_valid(core_intra_valid),
    .intra_avail_left(core_intra_avail_left),
    .intra_avail_top(core_intra_avail_top),
    .intra_field(core_intra_field),
    .intra_constrained(core_intra_constrained),
    .neighbour_left(core_left),
    .neighbour_top(core_top),
    .mode_value(core_mode_value),
    .mb_end(core_mb_end),
    .end_intra_kind(core_end_intra_kind),
    .end_chroma(core_end_chroma),
    .end_i16_mode(core_end_i16_mode),
    .block_modes(core_block_modes),
    .ipm_in_valid(ipm_in_valid),
    .ipm_in_data(ipm_in_data)
  );


  // output stage
  pdec_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mv_in_valid(mv_in_valid),
    .mv_in_data(mv_in_data),
    .mv_in_ready(mv_in_ready),
    .ipm_in_valid(ipm_in_valid && !core_end_abandoned),
    .ipm_in_data(ipm_in_data),
    .ipm_room(ipm_room),
    .ipm_claim(ipm_claim),
    .ipm_cancel(core_end_abandoned),
    .pic_close(pic_close),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .ipm_valid(ipm_valid),
    .ipm_ready(ipm_ready),
    .ipm_data(ipm_data),
    .out_pic_done(out_pic_done)
  );

  // boundary strengths
  pdec_bs_ctrl #(
    .BS_LANES(BS_LANES)
  ) u_bs_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot(slot),
    .bs_room(bs_room),
    .bs_claim(bs_claim),
    .pic_close(pic_close),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_pic_done(bs_pic_done)
  );

  // register port and tables
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rp_ack_core;

  pdec_regport u_regport (
    .rp_clk(rp_clk),
    .rp_rst_n(rp_domain_rst_n),
    .core_rst_n(rp_port_core_rst_n),
    .core_seen_rst_n(core_seen_in_rp_rst_n),
    .scan_en(scan_en),
    .rp_req(rp_req),
    .rp_ack_core(rp_ack_core),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_rdata(rp_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  pdec_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bank0(bank0),
    .bank1(bank1),
    .commit(commit),
    .pic_open(pic_open),
    .pic_open_bank(pic_open_bank),
    .out_pic_done(out_pic_done),
    .bs_pic_done(bs_pic_done),
    .col_pic_done(col_pic_done),
    .flag_width(flag_width),
    .flag_col_list(flag_col_list),
    .flag_syntax(flag_syntax),
    .flag_col_map(flag_col_map),
    .flag_stream(flag_stream)
  );

  // co-located write stream
  logic write_push_valid;
  logic write_push_ready;
  logic [64:0] write_push_word;
  logic [3:0] write_pointer;
  logic [3:0] write_taken_pointer;
  logic write_cut;
  logic write_out_valid;
  logic [64:0] write_out_word;

  pdec_col_enc u_col_enc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .col_enc_pic_valid(col_enc_pic_valid),
    .col_enc_pic_reference(col_enc_pic_reference),
    .col_mb_valid(col_mb_valid && !core_end_abandoned),
    .col_mb(col_mb),
    .col_room(col_room),
    .col_claim(col_claim),
    .col_cancel(core_end_abandoned),
    .col_pic_close(col_pic_close),
    .col_pic_done(col_pic_done),
    .fifo_push_valid(write_push_valid),
    .fifo_push_ready(write_push_ready),
    .fifo_push_word(write_push_word),
    .fifo_write_pointer(write_pointer),
    .fifo_taken_pointer(write_taken_pointer),
    .fifo_cut(write_cut)
  );

  pdec_afifo #(
    .WIDTH(65),
    .FABRIC_READS(1'b1)
  ) u_write_fifo (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .core_fab_rst_n(fab_seen_in_core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_domain_rst_n),
    .fab_core_rst_n(fab_port_core_rst_n),
    .scan_en(scan_en),
    .core_push_valid(write_push_valid),
    .core_push_ready(write_push_ready),
    .core_push_word(write_push_word),
    .core_pop_valid(),
    .core_pop_ready(1'b0),
    .core_pop_word(),
    .core_pop_cut(),
    .core_pointer(write_pointer),
    .core_fab_pointer(write_taken_pointer),
    .core_cut(write_cut),
    .fab_out_valid(write_out_valid),
    .fab_out_ready(fab_wr_ready),
    .fab_out_word(write_out_word),
    .fab_in_valid(1'b0),
    .fab_in_ready(),
    .fab_in_word(65'd0)
  );

  // co-located read stream
  logic read_pop_valid;
  logic read_pop_ready;
  logic [64:0] read_pop_word;
  logic read_pop_cut;
  logic read_in_ready;
  logic stage_in_valid;
  logic stage_in_ready;
  col_entry_t stage_in_entry;

  pdec_afifo #(
    .WIDTH(65),
    .FABRIC_READS(1'b0)
  ) u_read_fifo (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .core_fab_rst_n(fab_seen_in_core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_domain_rst_n),
    .fab_core_rst_n(fab_port_core_rst_n),
    .scan_en(scan_en),
    .core_push_valid(1'b0),
    .core_push_ready(),
    .core_push_word(65'd0),
    .core_pop_valid(read_pop_valid),
    .core_pop_ready(read_pop_ready),
    .core_pop_word(read_pop_word),
    .core_pop_cut(read_pop_cut),
    .core_pointer(),
    .core_fab_pointer(),
    .core_cut(),
    .fab_out_valid(),
    .fab_out_ready(1'b0),
    .fab_out_word(),
    .fab_in_valid(fab_rd_valid),
    .fab_in_ready(read_in_ready),
    .fab_in_word({fab_rd_last, fab_rd_data})
  );

  pdec_col_dec u_col_dec (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .col_pic_valid(col_pic_valid),
    .col_pic_ready(col_pic_ready),
    .col_pic_present(col_pic_present),
    .col_pic_mb_count(col_pic_mb_count),
    .fifo_pop_valid(read_pop_valid),
    .fifo_pop_ready(read_pop_ready),
    .fifo_pop_word(read_pop_word),
    .fifo_pop_cut(read_pop_cut),
    .entry_valid(stage_in_valid),
    .entry_ready(stage_in_ready),
    .entry(stage_in_entry),
    .flag_stream(flag_stream)
  );

  pdec_col_stage u_col_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .entry_in_valid(stage_in_valid),
    .entry_in_ready(stage_in_ready),
    .entry_in(stage_in_entry),
    .col_entry_valid(col_entry_valid),
    .col_entry(col_entry),
    .col_entry_pop(col_entry_pop)
  );

  // Handshake outputs fall with the raw reset pin of their own domain, whose
  // partner is in reset too. A partner reset closes a port only from a
  // register of the port's clock.
  assign syn_ready = syn_ready_core & rst_n;
  assign fab_wr_valid = write_out_valid & fab_rst_n;
  assign fab_wr_data = write_out_word[63:0];
  assign fab_wr_last = write_out_word[64];
  assign fab_rd_ready = read_in_ready & fab_rst_n;
  assign rp_ack = rp_ack_core & rp_rst_n;

  // scan chains are stitched in the layout
  assign scan_out = 10'd0;

endmodule
