// Asynchronous FIFO of eight words for one co-located stream
//
// Each half keeps a binary and a Gray pointer, and the Gray pointers cross
// through pdec_sync. FABRIC_READS is 1 for the write stream, which the fabric
// takes from an output register, and 0 for the read stream, which the fabric
// pushes. Resets run a four-phase handshake in which the core half requests
// and the fabric half follows, so that no pointer is cleared while the other
// half runs. After a fabric reset the core half first lets the fabric pointer
// settle, so that the encoder learns how far the port got and the decoder can
// drain what the port took before it pops a cut marker. The fabric half sees
// a core reset only through fab_core_rst_n, which is synchronous to fab_clk.
// The read port opens only once the fabric half sees the core half running
// (core_open through pdec_sync), so that no beat is taken before a handshake
// that the core half still has to run.
module pdec_afifo #(
  parameter int WIDTH = 65,
  parameter bit FABRIC_READS = 1'b1
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_fab_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_core_rst_n,
  input  logic scan_en,

  input  logic core_push_valid,
  output logic core_push_ready,
  input  logic [WIDTH-1:0] core_push_word,
  output logic core_pop_valid,
  input  logic core_pop_ready,
  output logic [WIDTH-1:0] core_pop_word,
  output logic core_pop_cut,
  output logic [3:0] core_pointer,
  output logic [3:0] core_fab_pointer,
  output logic core_cut,

  output logic fab_out_valid,
  input  logic fab_out_ready,
  output logic [WIDTH-1:0] fab_out_word,
  input  logic fab_in_valid,
  output logic fab_in_ready,
  input  logic [WIDTH-1:0] fab_in_word
);

  localparam int DEPTH = 8;

  // aborted trailer, marked last, with a count of 0
  localparam logic [WIDTH-1:0] ABORTED_TRAILER = {2'b11, {(WIDTH - 2){1'b0}}};

  typedef enum logic [2:0] {
    CORE_SETTLE,
    CORE_DRAIN,
    CORE_WAIT,
    CORE_REQUEST,
    CORE_HELD,
    CORE_DROP,
    CORE_RUN
  } core_state_t;

  // Fabric half states cross as two bits, so they are Gray coded.
  localparam logic [1:0] FAB_RUN = 2'b00;
  localparam logic [1:0] FAB_CLOSE = 2'b01;
  localparam logic [1:0] FAB_HELD = 2'b11;
  localparam logic [1:0] FAB_DROP = 2'b10;

  // The fabric pointer stops at the reset pin, and four core cycles after the
  // release cover the last fabric edge and both synchronizer stages.
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // core half
  core_state_t core_state;
  core_state_t core_state_next;
  logic [1:0] settle_count;
  logic reset_pending;
  logic core_reset_seen;
  logic request;
  logic [3:0] core_bin;
  logic [3:0] core_gray;
  logic [3:0] fab_gray_seen;
  logic [3:0] fab_bin_seen;
  logic [1:0] fab_state_seen;
  logic core_both_reset;
  logic core_clear;
  logic core_move;
  logic [3:0] core_bin_next;

  // fabric half
  logic [1:0] fab_state;
  logic [1:0] fab_state_next;
  logic [3:0] fab_bin;
  logic [3:0] fab_gray;
  logic [3:0] core_gray_seen;
  logic [3:0] core_bin_seen;
  logic request_seen;
  logic fab_both_reset;
  logic fab_clear;
  logic fab_move;
  logic fab_closed;
  logic [3:0] fab_bin_next;

  logic [WIDTH-1:0] storage [DEPTH];

  // crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    pdec_sync u_core_to_fab (
      .clk(fab_clk),
      .data_in(core_gray[bit_index]),
      .data_out(core_gray_seen[bit_index])
    );

    pdec_sync u_fab_to_core (
      .clk(core_clk),
      .data_in(fab_gray[bit_index]),
      .data_out(fab_gray_seen[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_state_sync
    pdec_sync u_state_to_core (
      .clk(core_clk),
      .data_in(fab_state[bit_index]),
      .data_out(fab_state_seen[bit_index])
    );
  end

  pdec_sync u_request_to_fab (
    .clk(fab_clk),
    .data_in(request),
    .data_out(request_seen)
  );

  assign fab_bin_seen = from_gray(fab_gray_seen);
  assign core_bin_seen = from_gray(core_gray_seen);

  // core handshake
  // The synchronized rst_n asserts asynchronously, so it passes one more flop
  // before it steers the state machine.
  always_ff @(posedge core_clk) begin
    core_reset_seen <= !core_rst_n;
  end

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_SETTLE: begin
        if (settle_count == SETTLE_LAST) begin
          core_state_next = (FABRIC_READS || reset_pending || core_reset_seen) ? CORE_WAIT : CORE_DRAIN;
        end
      end
      CORE_DRAIN: begin
        if (core_reset_seen || (core_pop_cut && core_pop_ready)) begin
          core_state_next = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (!fab_state_seen[1]) begin
          core_state_next = CORE_REQUEST;
        end
      end
      CORE_REQUEST: begin
        if (fab_state_seen == FAB_HELD) begin
          core_state_next = CORE_HELD;
        end
      end
      CORE_HELD: begin
        if (!core_reset_seen) begin
          core_state_next = CORE_DROP;
        end
      end
      // The fabric half may already have left RUN again for a core reset.
      CORE_DROP: begin
        if (!fab_state_seen[1]) begin
          core_state_next = (reset_pending || core_reset_seen) ? CORE_REQUEST : CORE_RUN;
        end
      end
      CORE_RUN: begin
        if (core_reset_seen) begin
          core_state_next = CORE_REQUEST;
        end
      end
      default: begin
        core_state_next = CORE_SETTLE;
      end
    endcase
  end

  // A fabric reset that cuts the handshake can leave one pointer cleared and
  // the other not, and a core reset during a fabric reset or its settle finds
  // only stale words, so in these cases the core half skips the drain and
  // runs the handshake again.
  always_ff @(posedge core_clk) begin
    if (!core_fab_rst_n) begin
      core_state <= CORE_SETTLE;
      settle_count <= '0;
      reset_pending <= reset_pending || request || core_reset_seen;
      request <= 1'b0;
    end else begin
      core_state <= core_state_next;
      if (core_state == CORE_SETTLE) begin
        settle_count <= settle_count + 2'd1;
      end
      if (core_state_next == CORE_REQUEST) begin
        reset_pending <= 1'b0;
      end else if ((core_state == CORE_DROP || core_state == CORE_SETTLE) && core_reset_seen) begin
        reset_pending <= 1'b1;
      end
      request <= (core_state_next == CORE_REQUEST) || (core_state_next == CORE_HELD);
    end
  end

  // high from a fabric reset until the fabric pointer has settled
  assign core_cut = core_state == CORE_SETTLE;

  // core pointer
  // Pointers are cleared in the handshake, or when both resets are asserted
  // together as at power-up. Neither reset alone clears them.
  assign core_both_reset = !core_rst_n && !core_fab_rst_n;
  assign core_clear = core_both_reset || (core_state == CORE_REQUEST && fab_state_seen == FAB_HELD);
  assign core_bin_next = core_bin + {3'b000, core_move};

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      core_bin <= '0;
      core_gray <= '0;
    end else begin
      core_bin <= core_bin_next;
      core_gray <= to_gray(core_bin_next);
    end
  end

  assign core_pointer = core_bin;
  assign core_fab_pointer = fab_bin_seen;

  // fabric handshake
  always_comb begin
    fab_state_next = fab_state;
    case (fab_state)
      // A short rst_n pulse can release before its request arrives, so the
      // synchronized rst_n stops the fabric half by itself.
      FAB_RUN: begin
        if (request_seen || !fab_core_rst_n) begin
          fab_state_next = FAB_CLOSE;
        end
      end
      FAB_CLOSE: begin
        if (request_seen && fab_closed) begin
          fab_state_next = FAB_HELD;
        end
      end
      // The core half can finish its handshake before fab_core_rst_n has
      // released, and a fabric half back in RUN would then close again for
      // the same reset with no request to answer it.
      FAB_HELD: begin
        if (!request_seen && fab_core_rst_n) begin
          fab_state_next = FAB_DROP;
        end
      end
      default: begin
        fab_state_next = FAB_RUN;
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= FAB_CLOSE;
    end else begin
      fab_state <= fab_state_next;
    end
  end

  // fabric pointer
  assign fab_both_reset = !fab_rst_n && !fab_core_rst_n;
  assign fab_clear = fab_both_reset || (fab_state == FAB_CLOSE && request_seen && fab_closed);
  assign fab_bin_next = fab_bin + {3'b000, fab_move};

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      fab_bin <= '0;
      fab_gray <= '0;
    end else begin
      fab_bin <= fab_bin_next;
      fab_gray <= to_gray(fab_bin_next);
    end
  end

  if (FABRIC_READS) begin : g_write_stream
    logic push_ready;
    logic [3:0] used_next;
    logic out_valid;
    logic out_from_fifo;
    logic stream_open;
    logic open_after;
    logic [WIDTH-1:0] out_word;
    logic [3:0] fetch_bin;
    logic fetch_ready;
    logic out_taken;
    logic load_fifo;
    logic load_trailer;
    logic out_clk;
    logic unused_read_side;

    // core pushes
    assign core_move = core_push_valid && push_ready;
    assign used_next = core_bin_next - fab_bin_seen;

    always_ff @(posedge core_clk) begin
      if (!core_fab_rst_n) begin
        push_ready <= 1'b0;
      end else begin
        push_ready <= (core_state_next == CORE_RUN) && !core_clear && (used_next != 4'(DEPTH));
      end
    end

    assign core_push_ready = push_ready;
    assign core_pop_valid = 1'b0;
    assign core_pop_word = '0;
    assign core_pop_cut = 1'b0;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
      logic entry_clk;
      logic [WIDTH-1:0] entry_word;

      pdec_clock_gate u_entry_gate (
        .clk(core_clk),
        .enable((core_move && core_bin[2:0] == 3'(entry)) || core_both_reset),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (core_both_reset) begin
          entry_word <= '0;
        end else begin
          entry_word <= core_push_word;
        end
      end

      assign storage[entry] = entry_word;
    end

    // fabric output register
    // A word counts as taken once it leaves the port, so the core sees the
    // FIFO drained only when the port has taken every word.
    assign out_taken = out_valid && fab_out_ready && fab_rst_n;
    assign fab_move = out_taken && out_from_fifo;
    assign fetch_bin = fab_bin + {3'b000, out_valid && out_from_fifo};
    assign fetch_ready = fetch_bin != core_bin_seen;
    assign open_after = out_taken ? !out_word[WIDTH-1] : stream_open;
    // No beat is fetched once the core reset has reached this half, so the
    // beat on offer then is the last one of the cut stream before its aborted
    // trailer.
    assign load_fifo = (fab_state == FAB_RUN) && fab_core_rst_n && (!out_valid || out_taken) && fetch_ready;
    assign load_trailer = (fab_state == FAB_CLOSE) && (!out_valid || out_taken) && open_after;
    assign fab_closed = !out_valid && !stream_open;

    always_ff @(posedge fab_clk) begin
      if (!fab_rst_n) begin
        out_valid <= 1'b0;
        out_from_fifo <= 1'b0;
        stream_open <= 1'b0;
      end else begin
        stream_open <= open_after;
        if (load_fifo || load_trailer) begin
          out_valid <= 1'b1;
          out_from_fifo <= load_fifo;
        end else if (out_taken) begin
          out_valid <= 1'b0;
        end
      end
    end

    pdec_clock_gate u_out_gate (
      .clk(fab_clk),
      .enable(load_fifo || load_trailer || !fab_rst_n),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!fab_rst_n) begin
        out_word <= '0;
      end else if (load_fifo) begin
        out_word <= storage[fetch_bin[2:0]];
      end else begin
        out_word <= ABORTED_TRAILER;
      end
    end

    assign fab_out_valid = out_valid;
    assign fab_out_word = out_word;
    assign fab_in_ready = 1'b0;
    assign unused_read_side = core_pop_ready ^ fab_in_valid ^ (^fab_in_word);
  end else begin : g_read_stream
    logic core_open;
    logic open_seen;
    logic in_ready;
    logic stream_open;
    logic in_taken;
    logic [3:0] used;
    logic full_after_push;
    logic full_after_hold;
    logic marker;
    logic core_popping;
    logic unused_write_side;

    // The port opens only once the core half runs. A core reset that reaches
    // the core half after the request has fallen runs the handshake again,
    // and a fabric half back in RUN before that second request would take
    // beats that the second clear drops. The core half runs only when no
    // handshake is left to run, so a beat the port takes is never cleared
    // unless a later reset cuts its stream.
    always_ff @(posedge core_clk) begin
      if (!core_fab_rst_n) begin
        core_open <= 1'b0;
      end else begin
        core_open <= core_state_next == CORE_RUN;
      end
    end

    pdec_sync u_open_to_fab (
      .clk(fab_clk),
      .data_in(core_open),
      .data_out(open_seen)
    );

    // fabric pushes, or discards to the end of an open stream while closing
    assign in_taken = fab_in_valid && in_ready && fab_rst_n && fab_core_rst_n;
    assign fab_move = in_taken && (fab_state == FAB_RUN);

    // Occupancy comes from the registered pointers alone, and a beat taken
    // at this edge only selects between the two outcomes. The port then
    // reaches in_ready through a multiplexer, not through the subtractor,
    // whose full-adder arcs the timing model would otherwise have to carry.
    assign used = fab_bin - core_bin_seen;
    assign full_after_push = used == 4'(DEPTH - 1);
    assign full_after_hold = used == 4'(DEPTH);
    assign fab_closed = !stream_open;

    always_ff @(posedge fab_clk) begin
      if (!fab_rst_n) begin
        in_ready <= 1'b0;
        stream_open <= 1'b0;
      end else begin
        if (in_taken) begin
          stream_open <= !fab_in_word[WIDTH-1];
        end
        if (fab_state_next == FAB_RUN) begin
          in_ready <= open_seen && !fab_clear && !(fab_move ? full_after_push : full_after_hold);
        end else if (fab_state_next == FAB_CLOSE) begin
          in_ready <= in_taken ? !fab_in_word[WIDTH-1] : stream_open;
        end else begin
          in_ready <= 1'b0;
        end
      end
    end

    // fab_rd_ready is gated here by both synchronized resets as well as by the
    // fabric pin at the top, because the pin releases two edges earlier and a
    // beat taken then would not be counted.
    assign fab_in_ready = in_ready && fab_rst_n && fab_core_rst_n;
    assign fab_out_valid = 1'b0;
    assign fab_out_word = '0;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
      logic entry_clk;
      logic [WIDTH-1:0] entry_word;

      pdec_clock_gate u_entry_gate (
        .clk(fab_clk),
        .enable((fab_move && fab_bin[2:0] == 3'(entry)) || fab_both_reset),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (fab_both_reset) begin
          entry_word <= '0;
        end else begin
          entry_word <= fab_in_word;
        end
      end

      assign storage[entry] = entry_word;
    end

    // core pops, and after a fabric reset the drain ends with a cut marker
    assign core_popping = (core_state == CORE_RUN) || (core_state == CORE_DRAIN);
    assign marker = (core_state == CORE_DRAIN) && (core_bin == fab_bin_seen);
    assign core_pop_valid = core_popping && ((core_bin != fab_bin_seen) || marker);
    assign core_pop_word = storage[core_bin[2:0]];
    assign core_pop_cut = marker;
    assign core_move = core_pop_valid && core_pop_ready && !marker;
    assign core_push_ready = 1'b0;
    assign unused_write_side = core_push_valid ^ (^core_push_word) ^ fab_out_ready;
  end

endmodule
