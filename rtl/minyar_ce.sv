// Minyar-CE top: ports, reset synchronizers, units and SRAM wrappers
module minyar_ce #(
  parameter int NUM_CMUL = 2
) (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core_n,
  input  logic         rst_half_n,

  input  logic         sample_valid,
  input  logic         sample_start,
  input  logic [255:0] sample_data,

  output logic         coef_valid,
  output logic         coef_last,
  output logic [7:0]   coef_bin,
  output logic [127:0] coef_data,
  input  logic         coef_ready,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  input  logic         scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow, which also drives scan_out.
  assign scan_out = '0;

  // resets
  logic reset_core;
  logic reset_core_half;
  logic reset_sequence;
  logic reset_half;

  reset_sync u_core_reset_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset_core)
  );

  reset_sync u_half_reset_sync (
    .clk     (clk_half),
    .reset_n (rst_half_n),
    .reset   (reset_half)
  );

  // The register domain and the sequence access path sample the core reset in flops of their own
  // clock. Its assertion has no relation to the clocks, so a combinational use would let a port ready
  // or the sequence macro's write enable change between edges and disagree with flops that sample it.
  reset_sample u_core_half_reset_sample (
    .clk      (clk_half),
    .reset_in (reset_core),
    .reset    (reset_core_half)
  );

  reset_sample u_sequence_reset_sample (
    .clk      (clk_core),
    .reset_in (reset_core),
    .reset    (reset_sequence)
  );

  // register values and requests
  logic        enable;
  logic        continuous;
  logic [4:0]  repeats;
  logic [23:0] det_floor;
  logic [5:0]  coef_shift;
  logic        start_request;

  // capture and load
  logic [1:0]         capture_ce;
  logic [1:0]         capture_we;
  logic [1:0][5:0]    capture_addr;
  logic [255:0]       capture_wdata;
  logic [1:0][255:0]  capture_rdata;
  logic               pair_waiting;
  logic               pair_first;
  logic               pair_final;
  logic               load_start;
  logic               load_read;
  logic [5:0]         load_row;
  logic [255:0]       load_data;
  logic               load_done;
  logic               drop_event;
  logic               frame_event;
  logic               armed;
  logic               pair_pending;
  logic               fft_busy;
  logic               bin_busy;

  // FFT banks and spectra
  logic [7:0]         bank_read;
  logic [7:0][5:0]    bank_read_addr;
  logic [7:0][63:0]   bank_read_data;
  logic [7:0]         bank_write;
  logic [7:0][5:0]    bank_write_addr;
  logic [7:0][63:0]   bank_write_data;
  logic [7:0][63:0]   bank_write_mask;
  logic               spectra_valid;
  logic               spectra_first;
  logic               spectra_final;
  logic               spectra_read;
  logic [7:0]         spectra_bin;
  logic [127:0]       spectra_data;
  logic               spectra_release;

  // bin unit memories and requests
  logic               seq_ce;
  logic               seq_we;
  logic [7:0]         seq_addr;
  logic [31:0]        seq_wdata;
  logic [31:0]        seq_rdata;
  logic               seq_access;
  logic               seq_access_write;
  logic [7:0]         seq_access_index;
  logic [31:0]        seq_access_wdata;
  logic               seq_access_done;
  logic [31:0]        seq_access_rdata;
  logic               rep_ce;
  logic               rep_we;
  logic [7:0]         rep_addr;
  logic [127:0]       rep_wdata;
  logic [127:0]       rep_rdata;
  logic               avg_read;
  logic [6:0]         avg_read_addr;
  logic [319:0]       avg_read_data;
  logic               avg_write;
  logic [6:0]         avg_write_addr;
  logic [319:0]       avg_write_data;
  logic [319:0]       avg_write_mask;

  // CORDIC and fit
  logic               corr_valid;
  logic [17:0]        corr_re;
  logic [17:0]        corr_im;
  logic               corr_done;
  logic [15:0]        corr_w_re;
  logic [15:0]        corr_w_im;
  logic               det_valid;
  logic [17:0]        det_re;
  logic [17:0]        det_im;
  logic               det_flagged;
  logic               det_last;
  logic               fit_done;
  logic               fit_valid;
  logic [31:0]        fit_offset;
  logic [31:0]        fit_slope;
  logic [31:0]        fit_curve;
  logic [8:0]         flag_count;

  // coefficients
  logic               coef_write;
  logic [7:0]         coef_write_bin;
  logic [127:0]       coef_write_data;
  logic               coef_write_ready;
  logic               coef_mem_ce;
  logic               coef_mem_we;
  logic [7:0]         coef_mem_addr;
  logic [127:0]       coef_mem_wdata;
  logic [127:0]       coef_mem_rdata;
  logic               last_accepted;
  logic               coef_pending;

  // units
  capture #(
    .NUM_CMUL (NUM_CMUL)
  ) u_capture (
    .clk           (clk_core),
    .reset         (reset_core),
    .scan_enable   (scan_enable),
    .sample_valid  (sample_valid),
    .sample_start  (sample_start),
    .sample_data   (sample_data),
    .enable        (enable),
    .continuous    (continuous),
    .repeats       (repeats),
    .start_request (start_request),
    .fft_busy      (fft_busy),
    .bin_busy      (bin_busy),
    .mem_ce        (capture_ce),
    .mem_we        (capture_we),
    .mem_addr      (capture_addr),
    .mem_wdata     (capture_wdata),
    .mem_rdata     (capture_rdata),
    .pair_waiting  (pair_waiting),
    .pair_first    (pair_first),
    .pair_final    (pair_final),
    .load_start    (load_start),
    .load_read     (load_read),
    .load_row      (load_row),
    .load_data     (load_data),
    .load_done     (load_done),
    .drop_event    (drop_event),
    .frame_event   (frame_event),
    .armed         (armed),
    .pair_pending  (pair_pending)
  );

  fft u_fft (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_enable     (scan_enable),
    .pair_waiting    (pair_waiting),
    .pair_first      (pair_first),
    .pair_final      (pair_final),
    .load_start      (load_start),
    .load_read       (load_read),
    .load_row        (load_row),
    .load_data       (load_data),
    .load_done       (load_done),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .spectra_valid   (spectra_valid),
    .spectra_first   (spectra_first),
    .spectra_final   (spectra_final),
    .spectra_read    (spectra_read),
    .spectra_bin     (spectra_bin),
    .spectra_data    (spectra_data),
    .spectra_release (spectra_release),
    .busy            (fft_busy)
  );

  bin_unit #(
    .NUM_CMUL (NUM_CMUL)
  ) u_bin_unit (
    .clk              (clk_core),
    .reset            (reset_core),
    .scan_enable      (scan_enable),
    .spectra_valid    (spectra_valid),
    .spectra_first    (spectra_first),
    .spectra_final    (spectra_final),
    .spectra_read     (spectra_read),
    .spectra_bin      (spectra_bin),
    .spectra_data     (spectra_data),
    .spectra_release  (spectra_release),
    .seq_ce           (seq_ce),
    .seq_we           (seq_we),
    .seq_addr         (seq_addr),
    .seq_wdata        (seq_wdata),
    .seq_rdata        (seq_rdata),
    .seq_access       (seq_access),
    .seq_access_write (seq_access_write),
    .seq_access_index (seq_access_index),
    .seq_access_wdata (seq_access_wdata),
    .seq_access_done  (seq_access_done),
    .seq_access_rdata (seq_access_rdata),
    .rep_ce           (rep_ce),
    .rep_we           (rep_we),
    .rep_addr         (rep_addr),
    .rep_wdata        (rep_wdata),
    .rep_rdata        (rep_rdata),
    .avg_read         (avg_read),
    .avg_read_addr    (avg_read_addr),
    .avg_read_data    (avg_read_data),
    .avg_write        (avg_write),
    .avg_write_addr   (avg_write_addr),
    .avg_write_data   (avg_write_data),
    .avg_write_mask   (avg_write_mask),
    .corr_valid       (corr_valid),
    .corr_re          (corr_re),
    .corr_im          (corr_im),
    .corr_done        (corr_done),
    .corr_w_re        (corr_w_re),
    .corr_w_im        (corr_w_im),
    .det_valid        (det_valid),
    .det_re           (det_re),
    .det_im           (det_im),
    .det_flagged      (det_flagged),
    .det_last         (det_last),
    .coef_write       (coef_write),
    .coef_write_bin   (coef_write_bin),
    .coef_write_data  (coef_write_data),
    .coef_write_ready (coef_write_ready),
    .det_floor        (det_floor),
    .coef_shift       (coef_shift),
    .busy             (bin_busy)
  );

  cordic_fit u_cordic_fit (
    .clk         (clk_core),
    .reset       (reset_core),
    .scan_enable (scan_enable),
    .corr_valid  (corr_valid),
    .corr_re     (corr_re),
    .corr_im     (corr_im),
    .corr_done   (corr_done),
    .corr_w_re   (corr_w_re),
    .corr_w_im   (corr_w_im),
    .det_valid   (det_valid),
    .det_re      (det_re),
    .det_im      (det_im),
    .det_flagged (det_flagged),
    .det_last    (det_last),
    .fit_done    (fit_done),
    .fit_valid   (fit_valid),
    .fit_offset  (fit_offset),
    .fit_slope   (fit_slope),
    .fit_curve   (fit_curve),
    .flag_count  (flag_count)
  );

  coef_stream u_coef_stream (
    .clk              (clk_core),
    .reset            (reset_core),
    .scan_enable      (scan_enable),
    .coef_write       (coef_write),
    .coef_write_bin   (coef_write_bin),
    .coef_write_data  (coef_write_data),
    .coef_write_ready (coef_write_ready),
    .mem_ce           (coef_mem_ce),
    .mem_we           (coef_mem_we),
    .mem_addr         (coef_mem_addr),
    .mem_wdata        (coef_mem_wdata),
    .mem_rdata        (coef_mem_rdata),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_bin         (coef_bin),
    .coef_last        (coef_last),
    .coef_data        (coef_data),
    .last_accepted    (last_accepted),
    .pending          (coef_pending)
  );

  regs #(
    .NUM_CMUL (NUM_CMUL)
  ) u_regs (
    .clk_core         (clk_core),
    .clk_half         (clk_half),
    .reset_core       (reset_core),
    .reset_core_half  (reset_core_half),
    .reset_sequence   (reset_sequence),
    .reset_half       (reset_half),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .irq              (irq),
    .enable           (enable),
    .continuous       (continuous),
    .repeats          (repeats),
    .det_floor        (det_floor),
    .coef_shift       (coef_shift),
    .start_request    (start_request),
    .armed            (armed),
    .pair_pending     (pair_pending),
    .fft_busy         (fft_busy),
    .bin_busy         (bin_busy),
    .coef_pending     (coef_pending),
    .drop_event       (drop_event),
    .frame_event      (frame_event),
    .last_accepted    (last_accepted),
    .fit_done         (fit_done),
    .fit_valid        (fit_valid),
    .fit_offset       (fit_offset),
    .fit_slope        (fit_slope),
    .fit_curve        (fit_curve),
    .flag_count       (flag_count),
    .seq_access       (seq_access),
    .seq_access_write (seq_access_write),
    .seq_access_index (seq_access_index),
    .seq_access_wdata (seq_access_wdata),
    .seq_access_done  (seq_access_done),
    .seq_access_rdata (seq_access_rdata)
  );

  // capture buffers
  sram_capture u_capture_mem_0 (
    .clk   (clk_core),
    .ce    (capture_ce[0]),
    .we    (capture_we[0]),
    .addr  (capture_addr[0]),
    .wdata (capture_wdata),
    .rdata (capture_rdata[0])
  );

  sram_capture u_capture_mem_1 (
    .clk   (clk_core),
    .ce    (capture_ce[1]),
    .we    (capture_we[1]),
    .addr  (capture_addr[1]),
    .wdata (capture_wdata),
    .rdata (capture_rdata[1])
  );

  // FFT set A
  sram_fft_bank u_fft_bank_a_0 (
    .clk        (clk_core),
    .read       (bank_read[0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank_read_data[0]),
    .write      (bank_write[0]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0])
  );

  sram_fft_bank u_fft_bank_a_1 (
    .clk        (clk_core),
    .read       (bank_read[1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank_read_data[1]),
    .write      (bank_write[1]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1])
  );

  sram_fft_bank u_fft_bank_a_2 (
    .clk        (clk_core),
    .read       (bank_read[2]),
    .read_addr  (bank_read_addr[2]),
    .read_data  (bank_read_data[2]),
    .write      (bank_write[2]),
    .write_addr (bank_write_addr[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2])
  );

  sram_fft_bank u_fft_bank_a_3 (
    .clk        (clk_core),
    .read       (bank_read[3]),
    .read_addr  (bank_read_addr[3]),
    .read_data  (bank_read_data[3]),
    .write      (bank_write[3]),
    .write_addr (bank_write_addr[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3])
  );

  // FFT set B
  sram_fft_bank u_fft_bank_b_0 (
    .clk        (clk_core),
    .read       (bank_read[4]),
    .read_addr  (bank_read_addr[4]),
    .read_data  (bank_read_data[4]),
    .write      (bank_write[4]),
    .write_addr (bank_write_addr[4]),
    .write_data (bank_write_data[4]),
    .write_mask (bank_write_mask[4])
  );

  sram_fft_bank u_fft_bank_b_1 (
    .clk        (clk_core),
    .read       (bank_read[5]),
    .read_addr  (bank_read_addr[5]),
    .read_data  (bank_read_data[5]),
    .write      (bank_write[5]),
    .write_addr (bank_write_addr[5]),
    .write_data (bank_write_data[5]),
    .write_mask (bank_write_mask[5])
  );

  sram_fft_bank u_fft_bank_b_2 (
    .clk        (clk_core),
    .read       (bank_read[6]),
    .read_addr  (bank_read_addr[6]),
    .read_data  (bank_read_data[6]),
    .write      (bank_write[6]),
    .write_addr (bank_write_addr[6]),
    .write_data (bank_write_data[6]),
    .write_mask (bank_write_mask[6])
  );

  sram_fft_bank u_fft_bank_b_3 (
    .clk        (clk_core),
    .read       (bank_read[7]),
    .read_addr  (bank_read_addr[7]),
    .read_data  (bank_read_data[7]),
    .write      (bank_write[7]),
    .write_addr (bank_write_addr[7]),
    .write_data (bank_write_data[7]),
    .write_mask (bank_write_mask[7])
  );

  // per-repeat matrices
  sram_repeat u_repeat_mem (
    .clk   (clk_core),
    .ce    (rep_ce),
    .we    (rep_we),
    .addr  (rep_addr),
    .wdata (rep_wdata),
    .rdata (rep_rdata)
  );

  // running average, macro i holds row bits 64i+63:64i
  sram_average u_average_mem_0 (
    .clk        (clk_core),
    .read       (avg_read),
    .read_addr  (avg_read_addr),
    .read_data  (avg_read_data[63:0]),
    .write      (avg_write),
    .write_addr (avg_write_addr),
    .write_data (avg_write_data[63:0]),
    .write_mask (avg_write_mask[63:0])
  );

  sram_average u_average_mem_1 (
    .clk        (clk_core),
    .read       (avg_read),
    .read_addr  (avg_read_addr),
    .read_data  (avg_read_data[127:64]),
    .write      (avg_write),
    .write_addr (avg_write_addr),
    .write_data (avg_write_data[127:64]),
    .write_mask (avg_write_mask[127:64])
  );

  sram_average u_average_mem_2 (
    .clk        (clk_core),
    .read       (avg_read),
    .read_addr  (avg_read_addr),
    .read_data  (avg_read_data[191:128]),
    .write      (avg_write),
    .write_addr (avg_write_addr),
    .write_data (avg_write_data[191:128]),
    .write_mask (avg_write_mask[191:128])
  );

  sram_average u_average_mem_3 (
    .clk        (clk_core),
    .read       (avg_read),
    .read_addr  (avg_read_addr),
    .read_data  (avg_read_data[255:192]),
    .write      (avg_write),
    .write_addr (avg_write_addr),
    .write_data (avg_write_data[255:192]),
    .write_mask (avg_write_mask[255:192])
  );

  sram_average u_average_mem_4 (
    .clk        (clk_core),
    .read       (avg_read),
    .read_addr  (avg_read_addr),
    .read_data  (avg_read_data[319:256]),
    .write      (avg_write),
    .write_addr (avg_write_addr),
    .write_data (avg_write_data[319:256]),
    .write_mask (avg_write_mask[319:256])
  );

  // coefficients, memory 0 holds bits 63:0
  sram_coef u_coef_mem_0 (
    .clk   (clk_core),
    .ce    (coef_mem_ce),
    .we    (coef_mem_we),
    .addr  (coef_mem_addr),
    .wdata (coef_mem_wdata[63:0]),
    .rdata (coef_mem_rdata[63:0])
  );

  sram_coef u_coef_mem_1 (
    .clk   (clk_core),
    .ce    (coef_mem_ce),
    .we    (coef_mem_we),
    .addr  (coef_mem_addr),
    .wdata (coef_mem_wdata[127:64]),
    .rdata (coef_mem_rdata[127:64])
  );

  // sequence spectrum
  sram_seq u_seq_mem (
    .clk   (clk_core),
    .ce    (seq_ce),
    .we    (seq_we),
    .addr  (seq_addr),
    .wdata (seq_wdata),
    .rdata (seq_rdata)
  );

endmodule
