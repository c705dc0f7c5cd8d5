// The core side of the register port turns toggles from clk_half into single
// core pulses and holds core events until the register domain acknowledges them.
// It keeps the drop, frame and estimate counters, pairs each fit with its last
// coefficient to make DONE, and runs the core half of a sequence access. While
// either domain is in reset the toggle copies follow the toggles, so a reset is
// never read as a command.
module regs_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_sequence,
  input  logic        reset_half,

  input  logic        start_toggle,
  input  logic        drop_clear_toggle,
  input  logic        frame_clear_toggle,
  output logic        start_request,

  input  logic        seq_request_toggle,
  output logic        seq_access,
  input  logic        seq_access_done,
  input  logic [31:0] seq_access_rdata,
  output logic        seq_done_toggle,
  output logic        seq_refused,
  output logic [31:0] seq_rdata,

  input  logic        drop_event,
  input  logic        frame_event,
  input  logic        fit_done,
  input  logic        last_accepted,
  input  logic [3:0]  event_ack,
  output logic [3:0]  event_held,

  input  logic        pair_pending,
  input  logic        fft_busy,
  input  logic        bin_busy,
  input  logic        coef_pending,
  output logic        busy,

  output logic [15:0] drop_count,
  output logic [15:0] frame_count,
  output logic [15:0] est_count
);

  logic link_reset;

  assign link_reset = reset | reset_half;

  // register-domain commands
  logic start_copy;
  logic drop_clear_copy;
  logic frame_clear_copy;
  logic drop_clear;
  logic frame_clear;

  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
    drop_clear_copy <= drop_clear_toggle;
    frame_clear_copy <= frame_clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start_toggle ^ start_copy;
    end
  end

  assign drop_clear = drop_clear_toggle ^ drop_clear_copy;
  assign frame_clear = frame_clear_toggle ^ frame_clear_copy;

  // drop and frame counters, saturating, clear wins
  always_ff @(posedge clk) begin
    if (link_reset | drop_clear) begin
      drop_count <= '0;
    end else if (drop_event & ~&drop_count) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset | frame_clear) begin
      frame_count <= '0;
    end else if (frame_event & ~&frame_count) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // done pairing
  // The fit result flops settle with fit_done, so the event is taken one
  // cycle later. The balance counts fits ahead of last coefficients.
  logic              fit_taken;
  logic signed [2:0] balance;
  logic              done_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_taken <= 1'b0;
    end else begin
      fit_taken <= fit_done;
    end
  end

  assign done_event = (fit_taken & last_accepted) | (fit_taken & balance < 0) | (last_accepted & balance > 0);

  always_ff @(posedge clk) begin
    if (reset) begin
      balance <= '0;
    end else begin
      balance <= balance + 3'(fit_taken) - 3'(last_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      est_count <= '0;
    end else if (done_event) begin
      est_count <= est_count + 16'd1;
    end
  end

  // events held for the register domain
  logic [3:0] event_set;

  assign event_set = {fit_taken, frame_event, drop_event, done_event};

  always_ff @(posedge clk) begin
    if (link_reset) begin
      event_held <= '0;
    end else begin
      event_held <= event_set | (event_held & ~event_ack);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= pair_pending | fft_busy | bin_busy | coef_pending | (balance != 3'sd0);
    end
  end

  // sequence access
  // This path takes the core reset as reset_sequence, two flops behind reset, and answers every request
  // exactly once: done, or refused when the reset drops it. A write reports done in the cycle that the
  // memory takes it, so done wins over the reset. The done toggle survives a core reset alone, because
  // the register domain keeps counting on it.
  logic seq_request_copy;
  logic seq_request_new;
  logic seq_finish;

  assign seq_request_new = seq_request_toggle != seq_request_copy;
  assign seq_finish = seq_access & seq_access_done;

  always_ff @(posedge clk) begin
    if (reset_sequence) begin
      seq_access <= 1'b0;
      seq_request_copy <= seq_request_toggle;
    end else begin
      if (reset_half) begin
        seq_request_copy <= seq_request_toggle;
      end else if (~seq_access & seq_request_new) begin
        seq_access <= 1'b1;
        seq_request_copy <= seq_request_toggle;
      end
      if (seq_finish) begin
        seq_access <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_sequence & reset_half) begin
      seq_done_toggle <= 1'b0;
      seq_refused <= 1'b0;
    end else if (seq_finish) begin
      seq_done_toggle <= ~seq_done_toggle;
      seq_refused <= 1'b0;
    end else if (reset_sequence & ~reset_half & (seq_access | seq_request_new)) begin
      seq_done_toggle <= ~seq_done_toggle;
      seq_refused <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_access & seq_access_done) begin
      seq_rdata <= seq_access_rdata;
    end
  end

endmodule
