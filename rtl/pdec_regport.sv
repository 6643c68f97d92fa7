// Register port, rp_clk side
//
// The front end answers the four-phase requester. A write is acknowledged as
// soon as it is in the four-entry queue. A read waits until the queue is empty
// and no crossing is open, then goes over itself. The crossing is its own
// four-phase handshake with pdec_regs, with reg_write, reg_addr and reg_wdata
// held while reg_req is high and reg_rdata taken while the acknowledge is high.
// core_rst_n is the core reset synchronized into rp_clk, so it reaches this
// side two or three edges after the core has cleared its read data.
// core_seen_rst_n falls with the core reset pin and rises before core_rst_n.
module pdec_regport (
  input  logic rp_clk,
  input  logic rp_rst_n,
  input  logic core_rst_n,
  input  logic core_seen_rst_n,
  input  logic scan_en,

  input  logic rp_req,
  output logic rp_ack_core,
  input  logic rp_write,
  input  logic [7:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  output logic reg_req,
  output logic reg_write,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int QUEUE_ENTRIES = 4;

  // A register-port reset drops the access at the front end only. Writes in
  // the queue were acknowledged already, so they go on unless the core resets.
  // A core reset empties the queue and the crossing but leaves the front end,
  // so an access acknowledged before the port closes keeps its acknowledge
  // and a read still waiting is sent again once the core is back.
  logic accept;
  logic read_wait_q;
  logic ack_q;
  logic ack_shown_q;
  logic read_live_q;
  logic read_capture;
  logic read_done;
  logic enqueue;
  logic queue_full;
  logic start_read;

  assign accept = rp_rst_n && core_rst_n && rp_req && !ack_q;
  assign enqueue = accept && rp_write && !queue_full;

  // front end
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      read_wait_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (ack_q) begin
        ack_q <= rp_req && (core_rst_n || ack_shown_q);
      end else if (enqueue || read_done) begin
        ack_q <= 1'b1;
      end
      if (read_done) begin
        read_wait_q <= 1'b0;
      end else if (accept && !rp_write) begin
        read_wait_q <= 1'b1;
      end
    end
  end

  // the read now in the crossing belongs to the front end
  always_ff @(posedge rp_clk) begin
    if (!(rp_rst_n && core_rst_n)) begin
      read_live_q <= 1'b0;
    end else if (read_done) begin
      read_live_q <= 1'b0;
    end else if (start_read) begin
      read_live_q <= 1'b1;
    end
  end

  // An acknowledge set on the edge that closes the port was never shown, so
  // we drop it while the port is closed and take the access again once it
  // opens. One shown before the port closed stays until rp_req falls.
  always_ff @(posedge rp_clk) begin
    if (core_rst_n) begin
      ack_shown_q <= ack_q;
    end
  end

  assign rp_ack_core = ack_q && core_rst_n;

  // read data
  logic rdata_clk;
  logic [31:0] rdata_q;

  pdec_clock_gate u_rdata_gate (
    .clk(rp_clk),
    .enable(read_capture || !rp_rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rp_rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= reg_rdata;
    end
  end

  assign rp_rdata = rdata_q;

  // write queue
  logic [QUEUE_ENTRIES-1:0][39:0] queue;
  logic [1:0] queue_write_pointer_q;
  logic [1:0] queue_read_pointer_q;
  logic [2:0] queue_count_q;
  logic dequeue;

  assign queue_full = queue_count_q == 3'(QUEUE_ENTRIES);

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic entry_clk;
    logic [39:0] entry_q;

    pdec_clock_gate u_entry_gate (
      .clk(rp_clk),
      .enable((enqueue && (queue_write_pointer_q == 2'(entry))) || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {rp_addr, rp_wdata};
      end
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge rp_clk) begin
    if (!core_rst_n) begin
      queue_write_pointer_q <= 2'd0;
      queue_read_pointer_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (enqueue) begin
        queue_write_pointer_q <= queue_write_pointer_q + 2'd1;
      end
      if (dequeue) begin
        queue_read_pointer_q <= queue_read_pointer_q + 2'd1;
      end
      queue_count_q <= queue_count_q + (enqueue ? 3'd1 : 3'd0) - (dequeue ? 3'd1 : 3'd0);
    end
  end

  // crossing to the core domain
  logic acknowledged;
  logic request_q;
  logic crossing_idle;
  logic load;
  logic request_clk;
  logic write_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;

  pdec_sync u_ack_sync (
    .clk(rp_clk),
    .data_in(reg_ack),
    .data_out(acknowledged)
  );

  // Nothing new crosses from the first edge after the core reset pin until
  // the port has closed and opened again, because a short rst_n releases the
  // core before the port closes, and the core would take a write from the
  // queue that the close is about to empty. A request already high at the pin
  // is held off by the core's settle.
  assign crossing_idle = core_rst_n && core_seen_rst_n && !request_q && !acknowledged;
  assign dequeue = crossing_idle && (queue_count_q != 3'd0);
  assign start_read = crossing_idle && (queue_count_q == 3'd0) && read_wait_q && !read_live_q;
  assign load = dequeue || start_read;
  assign read_capture = core_rst_n && request_q && acknowledged && !write_q && read_live_q;

  // A core reset clears the read data while our copy of the acknowledge is
  // still high, and core_rst_n shows it here up to three edges later. We hold
  // the captured data that long before acknowledging it, and a reset in
  // between drops the capture so that the read is sent again.
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  logic confirm_q;
  logic [1:0] confirm_count_q;

  always_ff @(posedge rp_clk) begin
    if (!(rp_rst_n && core_rst_n)) begin
      confirm_q <= 1'b0;
      confirm_count_q <= 2'd0;
    end else if (read_capture) begin
      confirm_q <= 1'b1;
      confirm_count_q <= 2'd0;
    end else if (read_done) begin
      confirm_q <= 1'b0;
    end else if (confirm_q) begin
      confirm_count_q <= confirm_count_q + 2'd1;
    end
  end

  assign read_done = confirm_q && (confirm_count_q == CONFIRM_LAST) && core_rst_n;

  always_ff @(posedge rp_clk) begin
    if (!core_rst_n) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= 1'b1;
    end else if (acknowledged) begin
      request_q <= 1'b0;
    end
  end

  pdec_clock_gate u_request_gate (
    .clk(rp_clk),
    .enable(load || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      write_q <= 1'b0;
      addr_q <= 8'd0;
      wdata_q <= 32'd0;
    end else begin
      write_q <= dequeue;
      addr_q <= dequeue ? queue[queue_read_pointer_q][39:32] : rp_addr;
      wdata_q <= queue[queue_read_pointer_q][31:0];
    end
  end

  assign reg_req = request_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

endmodule
