// Sequencer of the bin unit. It runs pass 1, the correlation, pass 2 and the inversion one after
// another, and within a pass issues every read, capture and multiply from a modulo schedule. The
// period counter moves one bin every STEPS cycles and the phase counter counts the cycles of a
// period. An event at offset tau from its bin's first multiply fires in phase tau mod STEPS of
// period bin + LEAD + floor(tau / STEPS), so every bin sees the same timing and the dependent steps
// of several bins overlap. All outputs are registered from the counters one cycle ahead. During
// the inversion the counters and outputs hold while advance is low.
module bin_control #(
  parameter int NUM_CMUL = 2,
  parameter int SCALE_LATENCY = 5,
  parameter int MAG_ISSUE = 0,
  parameter int Z_ISSUE = 0,
  parameter int W_LOAD = 0,
  parameter int DIVIDER_PHASE = 0,
  parameter int LINE_PHASE = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,

  input  logic                     spectra_valid,
  input  logic                     spectra_first,
  input  logic                     spectra_final,
  output logic                     spectra_read,
  output logic [7:0]               spectra_bin,
  output logic                     spectra_release,

  output logic                     seq_ce,
  output logic                     seq_we,
  output logic [7:0]               seq_addr,
  output logic [31:0]              seq_wdata,
  input  logic [31:0]              seq_rdata,
  input  logic                     seq_access,
  input  logic                     seq_access_write,
  input  logic [7:0]               seq_access_index,
  input  logic [31:0]              seq_access_wdata,
  output logic                     seq_access_done,
  output logic [31:0]              seq_access_rdata,

  output logic [NUM_CMUL-1:0]      issue_valid,
  output logic [NUM_CMUL-1:0][3:0] issue_kind,
  output logic [NUM_CMUL-1:0][1:0] issue_entry,
  output logic [NUM_CMUL-1:0][7:0] issue_bin,
  output logic                     seq_capture,
  output logic                     bin_capture,
  output logic                     capture_rotate,
  output logic                     average_read,
  output logic [7:0]               average_read_bin,
  output logic                     average_read_modify,
  output logic                     repeat_read,
  output logic [7:0]               repeat_read_bin,
  output logic                     divider_handoff,
  output logic                     line_shift,
  output logic                     w_load,
  output logic                     correlation_clear,
  output logic                     correlation_start,
  input  logic                     w_ready,
  output logic                     threshold_start,
  output logic [4:0]               repeats,
  output logic [5:0]               shift,
  input  logic [5:0]               coef_shift,
  input  logic                     pipeline_idle,
  output logic                     busy
);

  // operation kinds, as in bin_unit
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_FIRST = 4'd1;
  localparam logic [3:0] KIND_LATER = 4'd2;
  localparam logic [3:0] KIND_ROTATE = 4'd3;
  localparam logic [3:0] KIND_CORR = 4'd4;
  localparam logic [3:0] KIND_DET0 = 4'd5;
  localparam logic [3:0] KIND_DET1 = 4'd6;
  localparam logic [3:0] KIND_MAG = 4'd7;
  localparam logic [3:0] KIND_Z = 4'd8;
  localparam logic [3:0] KIND_W = 4'd9;

  localparam int STEPS_SHORT = (4 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int STEPS_LONG = (8 + NUM_CMUL - 1) / NUM_CMUL;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    LATER,
    CORRELATE,
    ROTATE,
    INVERT
  } state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUED,
    ACCESS_DATA,
    ACCESS_DONE
  } access_t;

  function automatic int slot(input int op);
    return op / NUM_CMUL;
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int ceil_div(input int value, input int divisor);
    return -floor_div(-value, divisor);
  endfunction

  function automatic int modulo(input int value, input int divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  function automatic int maximum(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // A correlation multiply waits until its M and Ahat are captured, a cycle after scaling.
  function automatic int corr_issue(input int entry);
    return ceil_div(SCALE_LATENCY + 1 + slot(entry) - slot(4 + entry), STEPS_LONG) * STEPS_LONG
         + slot(4 + entry);
  endfunction

  // event offsets from the first multiply of a bin
  localparam int SPECTRA_READ = -3;
  localparam int SEQ_CAPTURE = -2;
  localparam int SPECTRA_CAPTURE = -1;
  localparam int REPEAT_READ = -2;
  localparam int REPEAT_CAPTURE = -1;
  localparam int DET_READ = -1;
  localparam int AVERAGE_READ = SCALE_LATENCY - 1;
  localparam int MODIFY_READ = SCALE_LATENCY - 2;
  localparam int W_ISSUE = W_LOAD + 1;
  localparam int W_LAST = W_ISSUE + slot(7) - slot(4);
  localparam int CORR_LAST = maximum(maximum(corr_issue(0), corr_issue(1)),
                                     maximum(corr_issue(2), corr_issue(3)));

  // periods before the first bin, and the last period of each pass
  localparam int LEAD_FIRST = ceil_div(-SPECTRA_READ, STEPS_SHORT);
  localparam int LEAD_LATER = ceil_div(-SPECTRA_READ, STEPS_LONG);
  localparam int LEAD_ROTATE = ceil_div(-REPEAT_READ, STEPS_SHORT);
  localparam int LEAD_INVERT = ceil_div(-DET_READ, STEPS_LONG);
  localparam int LAST_FIRST = LEAD_FIRST + 255;
  localparam int LAST_LATER = LEAD_LATER + floor_div(maximum(CORR_LAST, AVERAGE_READ), STEPS_LONG) + 255;
  localparam int LAST_ROTATE = LEAD_ROTATE + floor_div(MODIFY_READ, STEPS_SHORT) + 255;
  localparam int LAST_INVERT = LEAD_INVERT + floor_div(W_LAST, STEPS_LONG) + 255;

  // period offsets of the multiplies
  localparam logic [9:0] CORR_OFFSET_0 = 10'(LEAD_LATER + floor_div(corr_issue(0), STEPS_LONG));
  localparam logic [9:0] CORR_OFFSET_1 = 10'(LEAD_LATER + floor_div(corr_issue(1), STEPS_LONG));
  localparam logic [9:0] CORR_OFFSET_2 = 10'(LEAD_LATER + floor_div(corr_issue(2), STEPS_LONG));
  localparam logic [9:0] CORR_OFFSET_3 = 10'(LEAD_LATER + floor_div(corr_issue(3), STEPS_LONG));
  localparam logic [9:0] MAG_OFFSET = 10'(LEAD_INVERT + floor_div(MAG_ISSUE, STEPS_LONG));
  localparam logic [9:0] Z_OFFSET = 10'(LEAD_INVERT + floor_div(Z_ISSUE, STEPS_LONG));
  localparam logic [9:0] W_OFFSET = 10'(LEAD_INVERT + floor_div(W_ISSUE, STEPS_LONG));

  state_t                    state;
  logic                      final_repeat;
  logic                      running;
  logic [2:0]                phase;
  logic [9:0]                period;
  logic [2:0]                last_phase;
  logic [9:0]                last_period;
  logic                      start_pass;
  logic                      finished;
  logic                      events_pending;

  access_t                   access_state;

  // an event at offset tau, whether it fires now, and with its bin
  function automatic logic fires(input logic [9:0] count, input logic [2:0] cycle, input int lead,
                                 input int tau, input int steps);
    logic [9:0] distance;
    distance = count - 10'(lead + floor_div(tau, steps));
    return cycle == 3'(modulo(tau, steps)) && distance < 10'd256;
  endfunction

  function automatic logic [8:0] at(input logic [9:0] count, input logic [2:0] cycle, input int lead,
                                    input int tau, input int steps);
    logic [9:0] distance;
    distance = count - 10'(lead + floor_div(tau, steps));
    return {cycle == 3'(modulo(tau, steps)) && distance[9:8] == 2'b00, distance[7:0]};
  endfunction

  // counters
  always_comb begin
    case (state)
      FIRST: begin
        last_phase = 3'(STEPS_SHORT - 1);
        last_period = 10'(LAST_FIRST);
      end
      ROTATE: begin
        last_phase = 3'(STEPS_SHORT - 1);
        last_period = 10'(LAST_ROTATE);
      end
      LATER: begin
        last_phase = 3'(STEPS_LONG - 1);
        last_period = 10'(LAST_LATER);
      end
      default: begin
        last_phase = 3'(STEPS_LONG - 1);
        last_period = 10'(LAST_INVERT);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      phase <= '0;
      period <= '0;
    end else if (advance) begin
      if (start_pass) begin
        running <= 1'b1;
        phase <= '0;
        period <= '0;
      end else if (running) begin
        if (phase == last_phase) begin
          phase <= '0;
          period <= period + 10'd1;
          if (period == last_period) begin
            running <= 1'b0;
          end
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // passes
  assign events_pending = (|issue_valid) || spectra_read || seq_capture || bin_capture || average_read
                        || repeat_read || w_load;
  assign finished = !running && !events_pending && pipeline_idle;

  always_comb begin
    start_pass = 1'b0;
    correlation_start = 1'b0;
    case (state)
      IDLE: start_pass = spectra_valid;
      FIRST: start_pass = finished && final_repeat;
      LATER: correlation_start = finished;
      CORRELATE: start_pass = w_ready;
      ROTATE: start_pass = finished && final_repeat;
      default: start_pass = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      final_repeat <= 1'b0;
      repeats <= 5'd0;
      correlation_clear <= 1'b0;
      threshold_start <= 1'b0;
    end else if (advance) begin
      correlation_clear <= 1'b0;
      threshold_start <= 1'b0;
      case (state)
        IDLE: begin
          if (spectra_valid) begin
            if (spectra_first) begin
              state <= FIRST;
            end else begin
              state <= LATER;
            end
            final_repeat <= spectra_final;
            repeats <= spectra_first ? 5'd1 : repeats + 5'(repeats != 5'd31);
            correlation_clear <= !spectra_first;
            threshold_start <= spectra_final;
          end
        end
        FIRST: begin
          if (finished && final_repeat) begin
            state <= INVERT;
          end else if (finished) begin
            state <= IDLE;
          end
        end
        LATER: begin
          if (finished) begin
            state <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (w_ready) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (finished && final_repeat) begin
            state <= INVERT;
          end else if (finished) begin
            state <= IDLE;
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance && state == IDLE && spectra_valid && spectra_final) begin
      shift <= coef_shift;
    end
  end

  assign busy = state != IDLE;

  // multiplies
  for (genvar unit = 0; unit < NUM_CMUL; unit++) begin : gen_issue
    logic [3:0] op;
    logic [3:0] kind;
    logic [9:0] offset;
    logic [9:0] distance;

    assign op = 4'(phase) * 4'(NUM_CMUL) + 4'(unit);

    always_comb begin
      kind = KIND_NONE;
      offset = '0;
      case (state)
        FIRST: begin
          if (op < 4'd4) begin
            kind = KIND_FIRST;
            offset = 10'(LEAD_FIRST);
          end
        end
        LATER: begin
          if (op < 4'd4) begin
            kind = KIND_LATER;
            offset = 10'(LEAD_LATER);
          end else if (op < 4'd8) begin
            kind = KIND_CORR;
            case (op[1:0])
              2'd0: offset = CORR_OFFSET_0;
              2'd1: offset = CORR_OFFSET_1;
              2'd2: offset = CORR_OFFSET_2;
              default: offset = CORR_OFFSET_3;
            endcase
          end
        end
        ROTATE: begin
          if (op < 4'd4) begin
            kind = KIND_ROTATE;
            offset = 10'(LEAD_ROTATE);
          end
        end
        INVERT: begin
          case (op)
            4'd0: begin
              kind = KIND_DET0;
              offset = 10'(LEAD_INVERT);
            end
            4'd1: begin
              kind = KIND_DET1;
              offset = 10'(LEAD_INVERT);
            end
            4'd2: begin
              kind = KIND_MAG;
              offset = MAG_OFFSET;
            end
            4'd3: begin
              kind = KIND_Z;
              offset = Z_OFFSET;
            end
            4'd4, 4'd5, 4'd6, 4'd7: begin
              kind = KIND_W;
              offset = W_OFFSET;
            end
            default: begin
              kind = KIND_NONE;
            end
          endcase
        end
        default: begin
          kind = KIND_NONE;
        end
      endcase
    end

    assign distance = period - offset;

    always_ff @(posedge clk) begin
      if (reset) begin
        issue_valid[unit] <= 1'b0;
      end else if (advance) begin
        issue_valid[unit] <= running && kind != KIND_NONE && distance[9:8] == 2'b00;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        issue_kind[unit] <= kind;
        issue_entry[unit] <= op[1:0];
        issue_bin[unit] <= state == INVERT ? {~distance[7], distance[6:0]} : distance[7:0];
      end
    end
  end

  // reads and captures
  logic [8:0] spectra_event;
  logic       seq_event;
  logic       spectra_capture_event;
  logic [8:0] release_event;
  logic [8:0] later_read_event;
  logic [8:0] repeat_event;
  logic       repeat_capture_event;
  logic [8:0] modify_event;
  logic [8:0] det_event;
  logic [8:0] w_event;
  logic       pass_one;
  logic       pass_seq_read;

  assign pass_one = running && (state == FIRST || state == LATER);

  always_comb begin
    if (state == FIRST) begin
      spectra_event = at(period, phase, LEAD_FIRST, SPECTRA_READ, STEPS_SHORT);
      seq_event = fires(period, phase, LEAD_FIRST, SEQ_CAPTURE, STEPS_SHORT);
      spectra_capture_event = fires(period, phase, LEAD_FIRST, SPECTRA_CAPTURE, STEPS_SHORT);
      release_event = at(period, phase, LEAD_FIRST, 0, STEPS_SHORT);
    end else begin
      spectra_event = at(period, phase, LEAD_LATER, SPECTRA_READ, STEPS_LONG);
      seq_event = fires(period, phase, LEAD_LATER, SEQ_CAPTURE, STEPS_LONG);
      spectra_capture_event = fires(period, phase, LEAD_LATER, SPECTRA_CAPTURE, STEPS_LONG);
      release_event = at(period, phase, LEAD_LATER, 0, STEPS_LONG);
    end
    later_read_event = at(period, phase, LEAD_LATER, AVERAGE_READ, STEPS_LONG);
    repeat_event = at(period, phase, LEAD_ROTATE, REPEAT_READ, STEPS_SHORT);
    repeat_capture_event = fires(period, phase, LEAD_ROTATE, REPEAT_CAPTURE, STEPS_SHORT);
    modify_event = at(period, phase, LEAD_ROTATE, MODIFY_READ, STEPS_SHORT);
    det_event = at(period, phase, LEAD_INVERT, DET_READ, STEPS_LONG);
    w_event = at(period, phase, LEAD_INVERT, W_LOAD, STEPS_LONG);
  end

  assign pass_seq_read = pass_one && spectra_event[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      spectra_read <= 1'b0;
      spectra_release <= 1'b0;
      seq_capture <= 1'b0;
      bin_capture <= 1'b0;
      average_read <= 1'b0;
      repeat_read <= 1'b0;
      divider_handoff <= 1'b0;
      line_shift <= 1'b0;
      w_load <= 1'b0;
    end else if (advance) begin
      spectra_read <= pass_seq_read;
      spectra_release <= pass_one && release_event[8] && release_event[7:0] == 8'd255;
      seq_capture <= pass_one && seq_event;
      bin_capture <= (pass_one && spectra_capture_event)
                  || (running && state == ROTATE && repeat_capture_event);
      average_read <= running && ((state == LATER && later_read_event[8])
                               || (state == ROTATE && modify_event[8])
                               || (state == INVERT && (det_event[8] || w_event[8])));
      repeat_read <= running && state == ROTATE && repeat_event[8];
      divider_handoff <= running && state == INVERT && phase == 3'(DIVIDER_PHASE);
      line_shift <= running && state == INVERT && phase == 3'(LINE_PHASE);
      w_load <= running && state == INVERT && w_event[8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spectra_bin <= spectra_event[7:0];
      capture_rotate <= state == ROTATE;
      repeat_read_bin <= repeat_event[7:0];
      average_read_modify <= state == ROTATE;
      case (state)
        LATER: average_read_bin <= later_read_event[7:0];
        ROTATE: average_read_bin <= modify_event[7:0];
        default: begin
          if (det_event[8]) begin
            average_read_bin <= {~det_event[7], det_event[6:0]};
          end else begin
            average_read_bin <= {~w_event[7], w_event[6:0]};
          end
        end
      endcase
    end
  end

  // sequence memory, where pass 1 reads first and a register access takes a free cycle
  // A register write is enabled, and reported done, by the one flop seq_write_issue, with no reset
  // gating in between. A core reset asserts between edges, so any other path could let the macro write
  // a word whose done report it cuts, or the reverse.
  logic seq_enable;
  logic seq_write_issue;
  logic seq_read_done;

  assign seq_ce = seq_enable | seq_write_issue;
  assign seq_we = seq_write_issue;
  assign seq_access_done = seq_read_done | seq_write_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      seq_enable <= 1'b0;
      seq_write_issue <= 1'b0;
      seq_read_done <= 1'b0;
    end else begin
      seq_enable <= 1'b0;
      seq_write_issue <= 1'b0;
      seq_read_done <= 1'b0;
      if (advance && pass_seq_read) begin
        seq_enable <= 1'b1;
      end else if (access_state == ACCESS_IDLE && seq_access) begin
        seq_enable <= ~seq_access_write;
        seq_write_issue <= seq_access_write;
        access_state <= seq_access_write ? ACCESS_DONE : ACCESS_ISSUED;
      end
      case (access_state)
        ACCESS_ISSUED: access_state <= ACCESS_DATA;
        ACCESS_DATA: begin
          access_state <= ACCESS_DONE;
          seq_read_done <= 1'b1;
        end
        ACCESS_DONE: access_state <= ACCESS_IDLE;
        default: ;
      endcase
    end
  end

  // The address and data take no reset, so they always move with seq_write_issue
  always_ff @(posedge clk) begin
    if (advance && pass_seq_read) begin
      seq_addr <= spectra_event[7:0];
    end else if (access_state == ACCESS_IDLE && seq_access) begin
      seq_addr <= seq_access_index;
      seq_wdata <= seq_access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DATA) begin
      seq_access_rdata <= seq_rdata;
    end
  end

endmodule
