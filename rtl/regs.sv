// The register port is an AXI4-Lite slave on clk_half with one write and one
// read in flight, and it holds the register file and the interrupt. Because the
// clocks are edge-aligned, this side and the core side (regs_core) read each
// other's flops directly. Commands to the core travel as toggles, and
// sequence-window accesses go through the bin unit's access request.
module regs #(
  parameter int NUM_CMUL = 2
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        reset_core,
  input  logic        reset_core_half,
  input  logic        reset_sequence,
  input  logic        reset_half,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  output logic        enable,
  output logic        continuous,
  output logic [4:0]  repeats,
  output logic [23:0] det_floor,
  output logic [5:0]  coef_shift,
  output logic        start_request,

  input  logic        armed,
  input  logic        pair_pending,
  input  logic        fft_busy,
  input  logic        bin_busy,
  input  logic        coef_pending,
  input  logic        drop_event,
  input  logic        frame_event,
  input  logic        last_accepted,
  input  logic        fit_done,
  input  logic        fit_valid,
  input  logic [31:0] fit_offset,
  input  logic [31:0] fit_slope,
  input  logic [31:0] fit_curve,
  input  logic [8:0]  flag_count,

  output logic        seq_access,
  output logic        seq_access_write,
  output logic [7:0]  seq_access_index,
  output logic [31:0] seq_access_wdata,
  input  logic        seq_access_done,
  input  logic [31:0] seq_access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] REPEATS = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] DROP_COUNT = 10'h005;
  localparam logic [9:0] FRAME_COUNT = 10'h006;
  localparam logic [9:0] DET_FLOOR = 10'h007;
  localparam logic [9:0] COEF_SHIFT = 10'h008;
  localparam logic [9:0] FIT_OFFSET = 10'h009;
  localparam logic [9:0] FIT_SLOPE = 10'h00A;
  localparam logic [9:0] FIT_CURVE = 10'h00B;
  localparam logic [9:0] EST_COUNT = 10'h00C;
  localparam logic [9:0] ID = 10'h00D;

  localparam logic [31:0] ID_VALUE = {24'h4D4301, 8'(NUM_CMUL)};

  // core side
  logic        start_toggle;
  logic        drop_clear_toggle;
  logic        frame_clear_toggle;
  logic        seq_request_toggle;
  logic        seq_done_toggle;
  logic        seq_refused;
  logic [31:0] seq_rdata;
  logic [3:0]  event_ack;
  logic [3:0]  event_held;
  logic        busy;
  logic [15:0] drop_count;
  logic [15:0] frame_count;
  logic [15:0] est_count;

  regs_core u_core (
    .clk                (clk_core),
    .reset              (reset_core),
    .reset_sequence     (reset_sequence),
    .reset_half         (reset_half),
    .start_toggle       (start_toggle),
    .drop_clear_toggle  (drop_clear_toggle),
    .frame_clear_toggle (frame_clear_toggle),
    .start_request      (start_request),
    .seq_request_toggle (seq_request_toggle),
    .seq_access         (seq_access),
    .seq_access_done    (seq_access_done),
    .seq_access_rdata   (seq_access_rdata),
    .seq_done_toggle    (seq_done_toggle),
    .seq_refused        (seq_refused),
    .seq_rdata          (seq_rdata),
    .drop_event         (drop_event),
    .frame_event        (frame_event),
    .fit_done           (fit_done),
    .last_accepted      (last_accepted),
    .event_ack          (event_ack),
    .event_held         (event_held),
    .pair_pending       (pair_pending),
    .fft_busy           (fft_busy),
    .bin_busy           (bin_busy),
    .coef_pending       (coef_pending),
    .busy               (busy),
    .drop_count         (drop_count),
    .frame_count        (frame_count),
    .est_count          (est_count)
  );

  // Port gating during either reset. This domain sees the core reset only through reset_core_half, two
  // clk_half flops behind reset_core, so the readies fall after a clk_half edge and the master counts the
  // same transfers as the port. The register-domain reset still closes the port at once, as AXI allows.
  logic port_open;

  assign port_open = ~reset_half & ~reset_core_half;

  // address and data channels
  logic        aw_held;
  logic [9:0]  aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_addr;

  assign axil_awready = port_open & ~aw_held & ~axil_bvalid;
  assign axil_wready = port_open & ~w_held & ~axil_bvalid;
  assign axil_arready = port_open & ~ar_held & ~axil_rvalid;

  always_ff @(posedge clk_half) begin
    if (axil_awvalid & axil_awready) begin
      aw_addr <= axil_awaddr[11:2];
    end
    if (axil_wvalid & axil_wready) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (axil_arvalid & axil_arready) begin
      ar_addr <= axil_araddr[11:2];
    end
  end

  // request decode
  logic write_both;
  logic write_to_seq;
  logic read_to_seq;
  logic reg_write;
  logic reg_read;
  logic seq_write_rejected;
  logic seq_busy;
  logic seq_owner_write;
  logic seq_write_wait;
  logic seq_read_wait;
  logic write_first;
  logic seq_idle;
  logic issue_read;
  logic issue_write;
  logic seq_done_copy;
  logic seq_done;

  assign write_both = aw_held & w_held;
  assign write_to_seq = aw_addr[9:8] == 2'b01;
  assign read_to_seq = ar_addr[9:8] == 2'b01;
  assign reg_write = write_both & ~write_to_seq;
  assign reg_read = ar_held & ~read_to_seq;
  assign seq_write_rejected = write_both & write_to_seq & (w_strb != 4'hF);
  assign seq_write_wait = write_both & write_to_seq & (w_strb == 4'hF) & ~(seq_busy & seq_owner_write);
  assign seq_read_wait = ar_held & read_to_seq & ~(seq_busy & ~seq_owner_write);

  // sequence arbitration
  // A new access waits until the core has finished any earlier one, which
  // matters only after a register-domain reset dropped an access in flight.
  assign seq_idle = ~seq_busy & ~seq_access & ~reset_core_half;
  assign issue_read = seq_idle & seq_read_wait & ~(seq_write_wait & write_first);
  assign issue_write = seq_idle & seq_write_wait & ~issue_read;
  assign seq_done = seq_busy & (seq_done_toggle != seq_done_copy);

  always_ff @(posedge clk_half) begin
    if (~seq_write_wait) begin
      write_first <= 1'b0;
    end else if (~seq_read_wait) begin
      write_first <= 1'b1;
    end
    if (~seq_busy | seq_done) begin
      seq_done_copy <= seq_done_toggle;
    end
    if (issue_read | issue_write) begin
      seq_access_write <= issue_write;
      seq_access_index <= issue_write ? aw_addr[7:0] : ar_addr[7:0];
      seq_access_wdata <= w_data;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      seq_busy <= 1'b0;
      seq_owner_write <= 1'b0;
      seq_request_toggle <= 1'b0;
    end else if (issue_read | issue_write) begin
      seq_busy <= 1'b1;
      seq_owner_write <= issue_write;
      seq_request_toggle <= ~seq_request_toggle;
    end else if (seq_done) begin
      seq_busy <= 1'b0;
    end
  end

  // write responses
  // During a core reset an access still held here is refused. One already passed to the core waits for
  // the core's answer, which says whether the memory took it.
  logic write_finish;
  logic write_error;
  logic seq_write_lost;

  assign seq_write_lost = reset_core_half & seq_write_wait;
  assign write_error = seq_write_rejected | seq_write_lost | (seq_done & seq_owner_write & seq_refused);
  assign write_finish = reg_write | write_error | (seq_done & seq_owner_write);

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      if (axil_awvalid & axil_awready) begin
        aw_held <= 1'b1;
      end
      if (axil_wvalid & axil_wready) begin
        w_held <= 1'b1;
      end
      if (write_finish) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        axil_bvalid <= 1'b1;
        axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // read responses
  logic        read_finish;
  logic        read_error;
  logic        seq_read_lost;
  logic [31:0] read_value;

  assign seq_read_lost = reset_core_half & seq_read_wait;
  assign read_error = seq_read_lost | (seq_done & ~seq_owner_write & seq_refused);
  assign read_finish = reg_read | seq_read_lost | (seq_done & ~seq_owner_write);

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      ar_held <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      if (axil_arvalid & axil_arready) begin
        ar_held <= 1'b1;
      end
      if (read_finish) begin
        ar_held <= 1'b0;
        axil_rvalid <= 1'b1;
        axil_rresp <= read_error ? SLVERR : OKAY;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_finish) begin
      if (read_error) begin
        axil_rdata <= '0;
      end else if (reg_read) begin
        axil_rdata <= read_value;
      end else begin
        axil_rdata <= seq_rdata;
      end
    end
  end

  // register file
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic        fit_seen;
  logic [31:0] write_value;
  logic [4:0]  repeats_value;

  assign write_value = w_data & {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign repeats_value = (write_value == 32'd0) ? 5'd1 : (write_value > 32'd16) ? 5'd16 : write_value[4:0];
  assign irq_set = {event_held[3] & (flag_count != 9'd0), event_held[2:0]};
  assign irq_clear = (reg_write & (aw_addr == IRQ_STATUS)) ? write_value[3:0] : 4'd0;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      enable <= 1'b0;
      continuous <= 1'b0;
      repeats <= 5'd1;
      irq_enable <= '0;
      det_floor <= 24'd1;
      coef_shift <= 6'd26;
      start_toggle <= 1'b0;
      drop_clear_toggle <= 1'b0;
      frame_clear_toggle <= 1'b0;
    end else if (reg_write) begin
      case (aw_addr)
        CTRL: begin
          if (w_strb[0]) begin
            enable <= w_data[0];
            continuous <= w_data[1];
            start_toggle <= start_toggle ^ w_data[2];
          end
        end
        REPEATS: begin
          if (w_strb[0]) begin
            repeats <= repeats_value;
          end
        end
        IRQ_ENABLE: begin
          if (w_strb[0]) begin
            irq_enable <= w_data[3:0];
          end
        end
        DROP_COUNT: begin
          if (w_strb != 4'd0) begin
            drop_clear_toggle <= ~drop_clear_toggle;
          end
        end
        FRAME_COUNT: begin
          if (w_strb != 4'd0) begin
            frame_clear_toggle <= ~frame_clear_toggle;
          end
        end
        DET_FLOOR: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              det_floor[8 * i +: 8] <= w_data[8 * i +: 8];
            end
          end
        end
        COEF_SHIFT: begin
          if (w_strb[0]) begin
            coef_shift <= w_data[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // events from the core, taken once and acknowledged
  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      event_ack <= '0;
      irq_status <= '0;
      fit_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      event_ack <= event_held;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      fit_seen <= fit_seen | event_held[3];
      irq <= |(irq_status & irq_enable);
    end
  end

  // read multiplexer
  // Fit results are shown only once a fit has completed since the last
  // register-domain reset, because that reset returns them to 0.
  logic [31:0] status_value;
  logic [8:0]  shown_flag_count;
  logic        shown_fit_valid;

  assign shown_flag_count = fit_seen ? flag_count : 9'd0;
  assign shown_fit_valid = fit_seen & fit_valid;
  assign status_value = {7'd0, shown_flag_count, 13'd0, shown_fit_valid, busy, armed};

  always_comb begin
    case (ar_addr)
      CTRL:        read_value = {30'd0, continuous, enable};
      REPEATS:     read_value = {27'd0, repeats};
      STATUS:      read_value = status_value;
      IRQ_STATUS:  read_value = {28'd0, irq_status};
      IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      DROP_COUNT:  read_value = {16'd0, drop_count};
      FRAME_COUNT: read_value = {16'd0, frame_count};
      DET_FLOOR:   read_value = {8'd0, det_floor};
      COEF_SHIFT:  read_value = {26'd0, coef_shift};
      FIT_OFFSET:  read_value = fit_seen ? fit_offset : 32'd0;
      FIT_SLOPE:   read_value = fit_seen ? fit_slope : 32'd0;
      FIT_CURVE:   read_value = fit_seen ? fit_curve : 32'd0;
      EST_COUNT:   read_value = {16'd0, est_count};
      ID:          read_value = ID_VALUE;
      default:     read_value = 32'd0;
    endcase
  end

endmodule
