// Table banks, COMMIT, STATUS and ID, and the core side of the register port
//
// An access from pdec_regport is taken once per rising edge of the
// synchronized request and acknowledged until the request falls. Every table
// entry has its own clock gate, so a write clocks only its entry from a shared
// data bus. Open pictures are kept in order, and the oldest one releases its
// bank once its motion and intra, strength and co-located streams are done.
module pdec_regs
  import pdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output bank_t bank0,
  output bank_t bank1,
  output logic [1:0] commit,
  input  logic pic_open,
  input  logic pic_open_bank,
  input  logic out_pic_done,
  input  logic bs_pic_done,
  input  logic col_pic_done,

  input  logic flag_width,
  input  logic flag_col_list,
  input  logic flag_syntax,
  input  logic flag_col_map,
  input  logic flag_stream
);

  localparam logic [7:0] ADDR_B0_PICTURE = 8'h80;
  localparam logic [7:0] ADDR_B1_PICTURE = 8'h81;
  localparam logic [7:0] ADDR_COMMIT = 8'h88;
  localparam logic [7:0] ADDR_STATUS = 8'h89;
  localparam logic [7:0] ADDR_ID = 8'h8A;

  // ID register: block code "PD" and release 1.5
  localparam logic [15:0] ID_BLOCK = 16'h5044;
  localparam logic [7:0] ID_RELEASE = 8'h15;

  // request crossing
  logic request;
  logic settle_q;
  logic ack_q;
  logic access;

  pdec_sync u_request_sync (
    .clk(clk),
    .data_in(reg_req),
    .data_out(request)
  );

  // After a core reset the request may still be high from an access that the
  // reset dropped, so we wait for it to fall before taking the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      settle_q <= settle_q && request;
      ack_q <= request && (ack_q || !settle_q);
    end
  end

  assign access = request && !settle_q && !ack_q;
  assign reg_ack = ack_q;

  // address decode
  logic [1:0] commit_q;
  logic write;
  logic table_address;
  logic picture_address;
  logic bank_address;
  logic bank_committed;
  logic refused;
  logic table_write;
  logic picture_write;
  logic commit_write;
  logic status_write;

  always_comb begin
    write = access && reg_write;
    table_address = !reg_addr[7];
    picture_address = (reg_addr == ADDR_B0_PICTURE) || (reg_addr == ADDR_B1_PICTURE);
    bank_address = table_address ? reg_addr[6] : reg_addr[0];
    bank_committed = commit_q[bank_address];
    refused = write && (table_address || picture_address) && bank_committed;
    table_write = write && table_address && !bank_committed;
    picture_write = write && picture_address && !bank_committed;
    commit_write = write && (reg_addr == ADDR_COMMIT);
    status_write = write && (reg_addr == ADDR_STATUS);
  end

  // tables, cleared through the write bus during reset
  l0_entry_t l0_write_data;
  l1_entry_t l1_write_data;
  logic [1:0] picture_write_data;
  l0_entry_t [1:0][31:0] l0_table;
  l1_entry_t [1:0][31:0] l1_table;
  logic [1:0][1:0] picture;

  always_comb begin
    l0_write_data.dist_scale_factor = rst_n ? reg_wdata[26:16] : '0;
    l0_write_data.long_term = rst_n && reg_wdata[5];
    l0_write_data.pic_id = rst_n ? reg_wdata[4:0] : '0;
    l1_write_data.long_term = l0_write_data.long_term;
    l1_write_data.pic_id = l0_write_data.pic_id;
    picture_write_data = rst_n ? reg_wdata[1:0] : 2'b00;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar n = 0; n < 32; n++) begin : g_entry
      logic l0_clk;
      logic l1_clk;
      l0_entry_t l0_q;
      l1_entry_t l1_q;

      pdec_clock_gate u_l0_gate (
        .clk(clk),
        .enable((table_write && (reg_addr[6:0] == 7'(64 * bank + n))) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(l0_clk)
      );

      pdec_clock_gate u_l1_gate (
        .clk(clk),
        .enable((table_write && (reg_addr[6:0] == 7'(64 * bank + 32 + n))) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(l1_clk)
      );

      always_ff @(posedge l0_clk) begin
        l0_q <= l0_write_data;
      end

      always_ff @(posedge l1_clk) begin
        l1_q <= l1_write_data;
      end

      assign l0_table[bank][n] = l0_q;
      assign l1_table[bank][n] = l1_q;
    end

    logic picture_clk;
    logic [1:0] picture_q;

    pdec_clock_gate u_picture_gate (
      .clk(clk),
      .enable((picture_write && (reg_addr[0] == bank[0])) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(picture_clk)
    );

    always_ff @(posedge picture_clk) begin
      picture_q <= picture_write_data;
    end

    assign picture[bank] = picture_q;
  end

  always_comb begin
    bank0.l0 = l0_table[0];
    bank0.l1 = l1_table[0];
    bank0.reference = picture[0][0];
    bank0.constrained_intra = picture[0][1];
    bank1.l0 = l0_table[1];
    bank1.l1 = l1_table[1];
    bank1.reference = picture[1][0];
    bank1.constrained_intra = picture[1][1];
  end

  // open pictures, oldest first
  logic [1:0] open_valid_q;
  logic [1:0] open_bank_q;
  logic [1:0][2:0] open_done_q;
  logic [1:0] open_valid;
  logic [1:0] open_bank;
  logic [1:0][2:0] open_done;
  logic [2:0] done_pulse;
  logic release_oldest;

  assign done_pulse = {col_pic_done, bs_pic_done, out_pic_done};

  // Each unit finishes pictures in order, so its pulse belongs to the oldest
  // open picture that has not had it yet.
  always_comb begin
    open_valid = open_valid_q;
    open_bank = open_bank_q;
    open_done = open_done_q;
    if (pic_open) begin
      if (!open_valid[0]) begin
        open_valid[0] = 1'b1;
        open_bank[0] = pic_open_bank;
        open_done[0] = 3'b000;
      end else begin
        open_valid[1] = 1'b1;
        open_bank[1] = pic_open_bank;
        open_done[1] = 3'b000;
      end
    end
    for (int unit = 0; unit < 3; unit++) begin
      if (done_pulse[unit]) begin
        if (open_valid[0] && !open_done[0][unit]) begin
          open_done[0][unit] = 1'b1;
        end else if (open_valid[1]) begin
          open_done[1][unit] = 1'b1;
        end
      end
    end
    release_oldest = open_valid[0] && (open_done[0] == 3'b111);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q <= 2'b00;
      open_bank_q <= 2'b00;
      open_done_q <= '0;
    end else if (release_oldest) begin
      open_valid_q <= {1'b0, open_valid[1]};
      open_bank_q <= {1'b0, open_bank[1]};
      open_done_q <= {3'b000, open_done[1]};
    end else begin
      open_valid_q <= open_valid;
      open_bank_q <= open_bank;
      open_done_q <= open_done;
    end
  end

  // commit bits; a commit of a committed bank has no effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (release_oldest && (open_bank[0] == bank[0])) begin
          commit_q[bank] <= 1'b0;
        end else if (commit_write && reg_wdata[bank]) begin
          commit_q[bank] <= 1'b1;
        end
      end
    end
  end

  // A commit lets one picture start. The bank stays committed until that
  // picture is released, but the core sees the bit only until the picture
  // has started, so a later start on the same bank waits for a new commit.
  logic [1:0] started;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      started[bank] = (open_valid_q[0] && (open_bank_q[0] == bank[0]))
                      || (open_valid_q[1] && (open_bank_q[1] == bank[0]))
                      || (pic_open && (pic_open_bank == bank[0]));
    end
  end

  assign commit = commit_q & ~started;

  // status flags; a flag raised in the cycle of its clear stays set
  logic [5:0] flags_q;
  logic [5:0] flag_set;

  assign flag_set = {flag_stream, flag_col_map, flag_syntax, refused, flag_col_list, flag_width};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= 6'd0;
    end else begin
      flags_q <= flag_set | (flags_q & ~(status_write ? reg_wdata[5:0] : 6'd0));
    end
  end

  // Metal revision
  // Each bit comes from a tie cell of its own, which keeps its name through
  // synthesis and layout, so that a later revision can find the bit's net.
  logic [3:0] metal_revision;

  pdec_tie #(.VALUE(1'b0)) u_metal_revision_0 (
    .value(metal_revision[0])
  );

  pdec_tie #(.VALUE(1'b0)) u_metal_revision_1 (
    .value(metal_revision[1])
  );

  pdec_tie #(.VALUE(1'b0)) u_metal_revision_2 (
    .value(metal_revision[2])
  );

  pdec_tie #(.VALUE(1'b0)) u_metal_revision_3 (
    .value(metal_revision[3])
  );

  // register read
  logic [31:0] read_data;
  logic read_clk;
  logic [31:0] rdata_q;
  l0_entry_t read_l0;
  l1_entry_t read_l1;

  always_comb begin
    read_l0 = l0_table[reg_addr[6]][reg_addr[4:0]];
    read_l1 = l1_table[reg_addr[6]][reg_addr[4:0]];
    read_data = 32'd0;
    if (table_address && !reg_addr[5]) begin
      read_data[26:16] = read_l0.dist_scale_factor;
      read_data[5] = read_l0.long_term;
      read_data[4:0] = read_l0.pic_id;
    end else if (table_address) begin
      read_data[5] = read_l1.long_term;
      read_data[4:0] = read_l1.pic_id;
    end else if (picture_address) begin
      read_data[1:0] = picture[reg_addr[0]];
    end else if (reg_addr == ADDR_COMMIT) begin
      read_data[1:0] = commit_q;
    end else if (reg_addr == ADDR_STATUS) begin
      read_data[9:8] = ~commit_q;
      read_data[5:0] = flags_q;
    end else if (reg_addr == ADDR_ID) begin
      read_data = {ID_BLOCK, ID_RELEASE, 4'h0, metal_revision};
    end
    if (!rst_n) begin
      read_data = 32'd0;
    end
  end

  pdec_clock_gate u_read_gate (
    .clk(clk),
    .enable((access && !reg_write) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_data;
  end

  assign reg_rdata = rdata_q;

endmodule
