// Top-level testbench of minyar_ce
`timescale 1ns/1ps

module minyar_ce_tb;

  // Register map
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] REPEATS     = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] DROP_COUNT  = 12'h014;
  localparam logic [11:0] FRAME_COUNT = 12'h018;
  localparam logic [11:0] DET_FLOOR   = 12'h01C;
  localparam logic [11:0] COEF_SHIFT  = 12'h020;
  localparam logic [11:0] FIT_OFFSET  = 12'h024;
  localparam logic [11:0] FIT_SLOPE   = 12'h028;
  localparam logic [11:0] FIT_CURVE   = 12'h02C;
  localparam logic [11:0] EST_COUNT   = 12'h030;
  localparam logic [11:0] ID          = 12'h034;
  localparam logic [11:0] SEQUENCE    = 12'h400;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_CONTINUOUS = 32'h2;
  localparam logic [31:0] CTRL_START      = 32'h4;
  localparam logic [31:0] IRQ_DONE        = 32'h1;
  localparam logic [31:0] IRQ_DROP        = 32'h2;
  localparam logic [31:0] IRQ_FRAME       = 32'h4;
  localparam logic [31:0] IRQ_FLAG        = 32'h8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bench sizes and limits
  localparam int MAX_CASE_PAIRS     = 64;
  localparam int MAX_CASE_ESTIMATES = 16;
  localparam int MAX_OFFERED        = 16384;
  localparam int MAX_ESTIMATES      = 1024;
  localparam int LATENCY_LIMIT      = 6500;

  // A pair's drop must show in DROP_COUNT this many clk_core cycles after its last beat.
  localparam int ADMIT_WAIT = 40;

  // Pair outcomes
  localparam int PENDING   = 0;
  localparam int ADMITTED  = 1;
  localparam int DROPPED   = 2;
  localparam int ABANDONED = 3;
  localparam int UNKNOWN   = -1;

  // Run options
  real    period_ns = 1.0;
  string  test_name = "";
  int     seed = 1;
  longint watchdog_cycles = 400000;

  // Clocks, resets and ports
  logic         clk_core = 0;
  logic         clk_half = 0;
  logic         rst_core_n = 1;
  logic         rst_half_n = 1;
  logic         sample_valid = 0;
  logic         sample_start = 0;
  logic [255:0] sample_data = '0;
  logic         coef_valid;
  logic         coef_ready = 0;
  logic [7:0]   coef_bin;
  logic         coef_last;
  logic [127:0] coef_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic         scan_enable = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  longint cycle = 0;

  minyar_ce dut (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_data  (sample_data),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_bin     (coef_bin),
    .coef_last    (coef_last),
    .coef_data    (coef_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axil_master axil (
    .clk       (clk_half),
    .drive_clk (clk_core),
    .reset_n   (rst_half_n),
    .awvalid   (axil_awvalid),
    .awready   (axil_awready),
    .awaddr    (axil_awaddr),
    .wvalid    (axil_wvalid),
    .wready    (axil_wready),
    .wdata     (axil_wdata),
    .wstrb     (axil_wstrb),
    .bvalid    (axil_bvalid),
    .bready    (axil_bready),
    .bresp     (axil_bresp),
    .arvalid   (axil_arvalid),
    .arready   (axil_arready),
    .araddr    (axil_araddr),
    .rvalid    (axil_rvalid),
    .rready    (axil_rready),
    .rdata     (axil_rdata),
    .rresp     (axil_rresp)
  );

  // Protocol of the coefficient stream and the two response channels
  logic core_check_active = 0;
  logic half_check_active = 0;

  stream_check coef_stream_check (
    .clk     (clk_core),
    .active  (core_check_active),
    .valid   (coef_valid),
    .ready   (coef_ready),
    .payload ({23'd0, coef_bin, coef_last, coef_data}),
    .label   ("coef stream")
  );

  stream_check write_response_check (
    .clk     (clk_half),
    .active  (half_check_active),
    .valid   (axil_bvalid),
    .ready   (axil_bready),
    .payload ({158'd0, axil_bresp}),
    .label   ("axil B channel")
  );

  stream_check read_response_check (
    .clk     (clk_half),
    .active  (half_check_active),
    .valid   (axil_rvalid),
    .ready   (axil_rready),
    .payload ({126'd0, axil_rresp, axil_rdata}),
    .label   ("axil R channel")
  );

  // Clocks with aligned rising edges
  // Both reset pins fall before the first edge, because a pin that is low from time 0 has no falling
  // edge for the synchronizers to act on, and their flops would keep their start values.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 4.0);
    rst_core_n = 0;
    rst_half_n = 0;
    #(period_ns / 4.0);
    forever begin
      clk_core = 1;
      clk_half = !clk_half;
      #(period_ns / 2.0);
      clk_core = 0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d clk_core cycles", watchdog_cycles));

  function automatic void fail(input string message);
    $display("BENCH FAIL test %0s, clk_core cycle %0d (%0t): %0s", test_name, cycle, $time, message);
    $fatal(1, "testbench failure");
  endfunction

  function automatic void note(input string message);
    $display("[%0s %0d] %0s", test_name, cycle, message);
  endfunction

  // Random numbers of the bench's own, reproducible from +seed
  bit [31:0] random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  // Reset monitors
  // A pin's fall asserts its domain's reset at once, and the release takes the second edge of that clock
  // after the rise. Edges are counted from the fall (E1, E2, ...) and from the rise (R1, R2, ...).
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_fall_half_edges = 0;
  int  core_high_half_edges = 0;
  int  half_low_edges = 0;
  int  half_high_edges = 0;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real half_rise_time = 0.0;

  always @(negedge rst_core_n)
    core_fall_time = $realtime;

  // Pins rise at a clk_core falling edge
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n <= 1;
    core_rise_time = $realtime;
  endtask

  task automatic release_half();
    @(negedge clk_core);
    rst_half_n <= 1;
    half_rise_time = $realtime;
  endtask

  // coef_valid low at every clk_core edge after E1 up to and including R3
  always @(posedge clk_core) begin
    int index;
    if (!rst_core_n) begin
      index = (core_high_edges > 0) ? 1 : core_low_edges + 1;
      if (index >= 2 && coef_valid)
        fail($sformatf("coef_valid high at clk_core edge E%0d of a core reset", index));
      core_low_edges <= index;
      core_high_edges <= 0;
    end else begin
      index = core_high_edges + 1;
      if (core_low_edges > 0 && index <= 3 && coef_valid)
        fail($sformatf("coef_valid high at clk_core edge R%0d after a core reset", index));
      core_high_edges <= index;
    end
  end

  // Readies low from the fall of rst_half_n up to and including R2 after its rise, and from E3 of
  // rst_core_n up to and including its R3, in clk_half edges. Responses and irq low after E1 of
  // rst_half_n up to and including its R3.
  always @(posedge clk_half) begin
    int index;
    bit readies;
    readies = axil_awready || axil_wready || axil_arready;

    if (!rst_half_n) begin
      index = (half_high_edges > 0) ? 1 : half_low_edges + 1;
      if (readies)
        fail($sformatf("ready high at clk_half edge E%0d of a register-domain reset (awready %b wready %b arready %b)",
                       index, axil_awready, axil_wready, axil_arready));
      if (index >= 2 && (axil_bvalid || axil_rvalid || irq))
        fail($sformatf("bvalid %b rvalid %b irq %b at clk_half edge E%0d of a register-domain reset",
                       axil_bvalid, axil_rvalid, irq, index));
      half_low_edges <= index;
      half_high_edges <= 0;
    end else begin
      index = half_high_edges + 1;
      if (half_low_edges > 0 && index <= 2 && readies)
        fail($sformatf("ready high at clk_half edge R%0d after a register-domain reset (awready %b wready %b arready %b)",
                       index, axil_awready, axil_wready, axil_arready));
      if (half_low_edges > 0 && index <= 3 && (axil_bvalid || axil_rvalid || irq))
        fail($sformatf("bvalid %b rvalid %b irq %b at clk_half edge R%0d after a register-domain reset",
                       axil_bvalid, axil_rvalid, irq, index));
      half_high_edges <= index;
    end

    // clk_half edges of a core reset
    // The register domain samples the core reset in two clk_half flops, so the edge count from the fall
    // goes on after the rise. Every reset the bench makes is low across at least one clk_half edge.
    if (!rst_core_n) begin
      index = (core_high_half_edges > 0 || core_fall_half_edges == 0) ? 1 : core_fall_half_edges + 1;
      if (index >= 3 && readies)
        fail($sformatf("ready high at clk_half edge E%0d of a core reset (awready %b wready %b arready %b)",
                       index, axil_awready, axil_wready, axil_arready));
      core_fall_half_edges <= index;
      core_high_half_edges <= 0;
    end else if (core_fall_half_edges > 0) begin
      index = core_high_half_edges + 1;
      if (core_fall_half_edges >= 2 && index <= 3 && readies)
        fail($sformatf("ready high at clk_half edge R%0d (E%0d) after a core reset (awready %b wready %b arready %b)",
                       index, core_fall_half_edges + 1, axil_awready, axil_wready, axil_arready));
      core_fall_half_edges <= core_fall_half_edges + 1;
      core_high_half_edges <= index;
    end
  end

  // Readies change only in the time step of a clk_half edge, unless rst_half_n closes the port
  always @(axil_awready or axil_wready or axil_arready)
    if (rst_half_n && $realtime > period_ns && !on_half_edge($realtime))
      fail($sformatf("ready changed between clk_half edges (awready %b wready %b arready %b)",
                     axil_awready, axil_wready, axil_arready));

  always @(posedge clk_core)
    core_check_active <= rst_core_n && core_high_edges >= 3 && !core_reset_pending;

  always @(posedge clk_half)
    half_check_active <= rst_half_n && half_high_edges >= 3;

  // Time of the first clk_half edge after a moment
  function automatic real half_edge_after(input real moment);
    longint index;
    index = longint'($floor((moment - period_ns / 2.0) / (2.0 * period_ns) + 1.0e-6));
    return period_ns / 2.0 + 2.0 * period_ns * real'(index + 1);
  endfunction

  function automatic bit on_half_edge(input real moment);
    real edge_time;
    edge_time = half_edge_after(moment - period_ns);
    return edge_time > moment - 0.001 && edge_time < moment + 0.001;
  endfunction

  // Edge En of the last fall of rst_core_n, in clk_half edges
  function automatic real core_fall_edge(input int number);
    real edge_time;
    edge_time = core_fall_time;
    repeat (number)
      edge_time = half_edge_after(edge_time);
    return edge_time;
  endfunction

  // An access presented before E3 of a core reset can still be taken, so the first access after one is
  // presented once E2 has passed.
  task automatic wait_past_core_edge(input int number);
    while ($realtime <= core_fall_edge(number))
      @(negedge clk_core);
  endtask

  // R4 of the last rise of rst_core_n, the first clk_half edge at which the port takes an access again
  function automatic real core_open_edge();
    return half_edge_after(half_edge_after(core_rise_time) + 4.0 * period_ns);
  endfunction

  // A free channel takes an access presented before E2 of a core reset at the next edge, and one
  // presented later at R4 at the earliest.
  function automatic real core_reset_take_time(input real presented);
    real next_edge;
    next_edge = half_edge_after(presented);
    if (next_edge < core_fall_edge(2) + 0.001 || next_edge > core_open_edge())
      return next_edge;
    return core_open_edge();
  endfunction

  // An access presented now is taken at R3 of rst_half_n or R4 of rst_core_n, whichever is later, or at
  // the next edge
  function automatic real first_take_time();
    real half_open;
    real core_open;
    real presented;
    if ($realtime <= core_fall_edge(2))
      fail("bench: first access presented before E2 of a core reset has passed");
    half_open = half_edge_after(half_edge_after(half_rise_time) + 2.0 * period_ns);
    core_open = core_open_edge();
    presented = half_edge_after($realtime);
    return (half_open > core_open) ? ((half_open > presented) ? half_open : presented)
                                   : ((core_open > presented) ? core_open : presented);
  endfunction

  // Case data
  string       case_name = "";
  int          case_repeats = 0;
  int          case_floor = 0;
  int          case_shift = 0;
  int          case_pair_count = 0;
  int          case_estimates = 0;
  bit          case_pair_repeat = 0;
  logic [31:0]  case_config   [0:5];
  logic [31:0]  case_sequence [0:255];
  logic [255:0] case_pairs    [0:MAX_CASE_PAIRS*64-1];
  logic [135:0] case_coef     [0:MAX_CASE_ESTIMATES*256-1];
  logic [31:0]  case_fit      [0:MAX_CASE_ESTIMATES*5-1];

  // Missing or short files leave the fill pattern, which the checks below catch.
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_config[i])
      case_config[i] = '1;
    foreach (case_sequence[i])
      case_sequence[i] = '1;
    foreach (case_pairs[i])
      case_pairs[i] = '1;
    foreach (case_coef[i])
      case_coef[i] = '1;
    foreach (case_fit[i])
      case_fit[i] = '1;
    $readmemh({folder, "config.hex"}, case_config);
    case_repeats = int'(case_config[0]);
    case_floor = int'(case_config[1]);
    case_shift = int'(case_config[2]);
    case_pair_count = int'(case_config[3]);
    case_estimates = int'(case_config[4]);
    case_pair_repeat = case_config[5][0];
    if (case_repeats < 1 || case_repeats > 16 || case_config[1] > 32'hFF_FFFF || case_shift > 63
        || case_pair_count < 1 || case_pair_count > MAX_CASE_PAIRS || case_estimates < 1
        || case_estimates > MAX_CASE_ESTIMATES || case_config[5] > 1)
      fail($sformatf("case %0s: missing or unusable config.hex (%p)", name, case_config));
    if (!case_pair_repeat && case_pair_count < case_repeats * case_estimates)
      fail($sformatf("case %0s: %0d pairs for %0d estimates of %0d", name, case_pair_count, case_estimates, case_repeats));
    $readmemh({folder, "seq.hex"}, case_sequence);
    $readmemh({folder, "pairs.hex"}, case_pairs);
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "fit.hex"}, case_fit);
    if (case_sequence[255] === '1 || case_pairs[case_pair_count*64-1] === '1)
      fail($sformatf("case %0s: seq.hex or pairs.hex missing or short", name));
    for (int e = 0; e < case_estimates; e++) begin
      if (case_coef[e*256][135:128] != 8'd128 || case_coef[e*256+255][135:128] != 8'd127)
        fail($sformatf("case %0s: coef.hex missing or short at estimate %0d", name, e));
      if (case_fit[e*5+3] > 1 || case_fit[e*5+4] > 256)
        fail($sformatf("case %0s: fit.hex missing or short at estimate %0d", name, e));
    end
    case_name = name;
    note($sformatf("case %0s: R %0d, DET_FLOOR %0d, COEF_SHIFT %0d, %0d pairs, %0d estimates%0s",
                   name, case_repeats, case_floor, case_shift, case_pair_count, case_estimates,
                   case_pair_repeat ? ", pair 0 repeated" : ""));
  endtask

  // Register access
  int num_cmul = 0;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit ok;
    axil.write(address, data, strobe, response, ok);
    if (!ok)
      fail($sformatf("write of 0x%08h to 0x%03h ended by a register-domain reset", data, address));
    if (response != expected)
      fail($sformatf("write of 0x%08h (strobe %b) to 0x%03h: response %b, expected %b", data, strobe, address,
                     response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit priority_read = 0);
    logic [1:0] response;
    bit ok;
    axil.read(address, data, response, ok, priority_read);
    if (!ok)
      fail($sformatf("read of 0x%03h ended by a register-domain reset", address));
    if (response != OKAY)
      fail($sformatf("read of 0x%03h: response %b, expected OKAY", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%0s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  logic [31:0] sequence_loaded [0:255];
  bit          sequence_known = 0;

  task automatic write_sequence();
    bit same;
    same = sequence_known;
    for (int k = 0; k < 256; k++)
      if (sequence_loaded[k] !== case_sequence[k])
        same = 0;
    if (same)
      return;
    for (int k = 0; k < 256; k++) begin
      write_register(SEQUENCE + 12'(4 * k), case_sequence[k]);
      sequence_loaded[k] = case_sequence[k];
    end
    sequence_known = 1;
  endtask

  // Sequence window service at the port
  // A sequence access taken while no other one is owed must be answered within one pass 1 read of the
  // memory while pass 1 reads it at most every second clk_core cycle (NUM_CMUL 1 to 3): bvalid by the
  // fifth clk_half edge after the write is taken and rvalid by the sixth after the read. A write can
  // therefore never still wait for the memory when a later read arrives (see the held read sweep).
  localparam int SEQ_WRITE_LIMIT = 5;
  localparam int SEQ_READ_LIMIT  = 6;

  // Pass 1 of a pair offered to an idle block runs from about this many clk_core cycles after its last beat.
  localparam int PASS_ONE_OFFSET = 1150;

  longint      half_edge = 0;
  bit          write_address_held = 0;
  bit          write_data_held = 0;
  logic [11:0] write_address_seen = '0;
  longint      seq_write_at = -1;
  longint      seq_read_at = -1;
  bit          seq_write_lone = 0;
  bit          seq_read_lone = 0;
  int          seq_lone_count = 0;
  int          seq_held_count = 0;
  int          seq_longest = 0;

  function automatic void seq_service(input string kind, input longint taken, input bit lone, input int limit);
    int latency;
    latency = int'(half_edge - taken);
    if (!lone)
      return;
    seq_lone_count++;
    if (latency == limit)
      seq_held_count++;
    if (latency > seq_longest)
      seq_longest = latency;
    if (num_cmul >= 1 && num_cmul <= 3 && latency > limit)
      fail($sformatf("sequence %0s taken with no other sequence access owed was answered %0d clk_half edges later, limit %0d",
                     kind, latency, limit));
  endfunction

  always @(posedge clk_half) begin
    bit address_done;
    bit data_done;
    bit read_now;
    logic [11:0] address;
    half_edge <= half_edge + 1;
    if (!rst_half_n) begin
      write_address_held <= 0;
      write_data_held <= 0;
      seq_write_at <= -1;
      seq_read_at <= -1;
    end else begin
      if (seq_write_at >= 0 && axil_bvalid) begin
        seq_service("write", seq_write_at, seq_write_lone, SEQ_WRITE_LIMIT);
        seq_write_at <= -1;
      end
      if (seq_read_at >= 0 && axil_rvalid) begin
        seq_service("read", seq_read_at, seq_read_lone, SEQ_READ_LIMIT);
        seq_read_at <= -1;
      end

      // A write is taken once both its address and its data are, and a read taken with it goes first.
      read_now = axil_arvalid && axil_arready && axil_araddr[11:10] == 2'b01;
      address_done = write_address_held || (axil_awvalid && axil_awready);
      data_done = write_data_held || (axil_wvalid && axil_wready);
      address = (axil_awvalid && axil_awready) ? axil_awaddr : write_address_seen;
      if (address_done && data_done) begin
        if (address[11:10] == 2'b01) begin
          seq_write_at <= half_edge;
          seq_write_lone <= (seq_read_at < 0 || axil_rvalid) && !read_now;
        end
        write_address_held <= 0;
        write_data_held <= 0;
      end else begin
        write_address_held <= address_done;
        write_data_held <= data_done;
        if (axil_awvalid && axil_awready)
          write_address_seen <= axil_awaddr;
      end

      if (read_now) begin
        seq_read_at <= half_edge;
        seq_read_lone <= seq_write_at < 0 || axil_bvalid;
      end
    end
  end

  // Pair bookkeeping: every offered pair gets an outcome from DROP_COUNT
  bit     tracker_enable = 0;
  int     offered_count = 0;
  int     tracked_count = 0;
  int     offered_pair   [MAX_OFFERED];
  longint offered_last   [MAX_OFFERED];
  int     offered_result [MAX_OFFERED];
  int     offered_expect [MAX_OFFERED];
  int     offered_epoch  [MAX_OFFERED];
  bit     offered_abandon[MAX_OFFERED];
  int     epoch = 0;
  int     drop_seen = 0;
  int     admitted_total = 0;
  int     dropped_total = 0;
  longint admitted_last [MAX_OFFERED];
  int     fragments_sent = 0;
  int     case_dropped = 0;
  int     case_admitted = 0;
  int     case_offered = 0;
  int     case_abandoned = 0;

  // Estimate bookkeeping
  int     open_repeats = 1;
  int     open_count = 0;
  int     open_pairs [16];
  int     est_formed = 0;
  int     est_case        [MAX_ESTIMATES];
  longint est_final       [MAX_ESTIMATES];
  longint est_last_accept [MAX_ESTIMATES];
  longint est_done        [MAX_ESTIMATES];
  bit     est_done_wanted [MAX_ESTIMATES];
  bit     est_data_known  [MAX_ESTIMATES];
  int     out_est = 0;
  int     out_beat = 0;
  int     done_seen = 0;
  bit     done_enable = 0;
  int     est_count_base = 0;
  longint hold_start = -1;
  longint hold_end = -1;
  int     latency_max = 0;
  bit     core_reset_pending = 0;

  function automatic int register_offer(input int pair);
    int n;
    if (offered_count >= MAX_OFFERED)
      fail("bench: too many pairs offered");
    n = offered_count;
    offered_pair[n] = pair;
    offered_last[n] = cycle;
    offered_result[n] = PENDING;
    offered_expect[n] = UNKNOWN;
    offered_epoch[n] = epoch;
    offered_abandon[n] = 0;
    offered_count = n + 1;
    return n;
  endfunction

  function automatic void form_estimate(input longint final_cycle);
    int estimate;
    if (case_pair_repeat)
      estimate = 0;
    else begin
      estimate = open_pairs[0] / open_repeats;
      for (int i = 0; i < open_repeats; i++)
        if (open_pairs[i] != estimate * open_repeats + i)
          fail($sformatf("bench: admitted pairs %p do not form one estimate of case %0s", open_pairs, case_name));
      if (estimate >= case_estimates)
        fail("bench: estimate beyond the case");
    end
    if (est_formed >= MAX_ESTIMATES)
      fail("bench: too many estimates");
    est_case[est_formed] = estimate;
    est_final[est_formed] = final_cycle;
    est_last_accept[est_formed] = -1;
    est_done[est_formed] = -1;
    est_done_wanted[est_formed] = 1;
    est_data_known[est_formed] = 1;
    est_formed++;
    open_count = 0;
  endfunction

  function automatic void note_admitted(input int n);
    admitted_last[admitted_total] = offered_last[n];
    admitted_total++;
    case_admitted++;
    open_pairs[open_count] = offered_pair[n];
    open_count++;
    if (open_count == open_repeats)
      form_estimate(offered_last[n]);
  endfunction

  initial begin : admission_tracker
    int n;
    int pair_epoch;
    logic [31:0] value;
    logic [1:0] response;
    bit ok;
    int delta;
    forever begin
      wait (tracker_enable && tracked_count < offered_count);
      n = tracked_count;
      pair_epoch = offered_epoch[n];
      wait_until_cycle(offered_last[n] + ADMIT_WAIT);
      axil.read(DROP_COUNT, value, response, ok, 1);
      if (pair_epoch != epoch)
        continue;
      if (!ok || response != OKAY)
        fail($sformatf("bench: DROP_COUNT read for pair %0d failed (ok %0d, response %b)", n, ok, response));
      if (n + 1 < offered_count && offered_last[n+1] + 2 <= cycle)
        fail($sformatf("bench: DROP_COUNT read for pair %0d came after the next pair ended", n));
      delta = int'(value[15:0]) - drop_seen;
      drop_seen = int'(value[15:0]);
      if (value[31:16] != 0)
        fail($sformatf("DROP_COUNT unused bits read 0x%08h", value));
      if (offered_abandon[n]) begin
        if (delta != 0)
          fail($sformatf("pair %0d abandoned by clearing CTRL.ENABLE was counted as a drop", n));
        offered_result[n] = ABANDONED;
        case_abandoned++;
      end else if (delta == 0) begin
        offered_result[n] = ADMITTED;
        note_admitted(n);
      end else if (delta == 1) begin
        offered_result[n] = DROPPED;
        dropped_total++;
        case_dropped++;
      end else
        fail($sformatf("DROP_COUNT rose by %0d for pair %0d (last beat at cycle %0d); one pair ends in one outcome",
                       delta, n, offered_last[n]));
      if (offered_expect[n] != UNKNOWN && offered_expect[n] != offered_result[n])
        fail($sformatf("pair %0d (last beat at cycle %0d) was %0s, expected %0s by the admission rule", n,
                       offered_last[n], offered_result[n] == ADMITTED ? "admitted" : "dropped",
                       offered_expect[n] == ADMITTED ? "admitted" : "dropped"));
      case_offered++;
      if (tracked_count == n)
        tracked_count = n + 1;
    end
  end

  task automatic wait_tracked();
    longint deadline;
    deadline = cycle + 2000;
    while (tracked_count < offered_count) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail("bench: admission tracking stalled");
    end
  endtask

  // Sample stream
  bit sample_abort = 0;

  task automatic drive_beat(input bit valid, input bit start, input logic [255:0] data);
    @(negedge clk_core);
    sample_valid <= valid;
    sample_start <= start;
    sample_data <= data;
  endtask

  // sample_start and the data toggle while sample_valid is low, where they must be ignored
  task automatic drive_gap();
    drive_beat(0, random_below(4) == 0, random_beat());
  endtask

  task automatic sample_idle();
    drive_beat(0, 0, '0);
  endtask

  task automatic send_pair(input int pair, input int gap_percent, output int index);
    index = -1;
    for (int b = 0; b < 64; b++) begin
      if (b > 0)
        while (gap_percent > 0 && random_below(100) < gap_percent)
          drive_gap();
      if (sample_abort)
        return;
      drive_beat(1, b == 0, case_pairs[pair*64 + b]);
    end
    if (tracker_enable)
      index = register_offer(pair);
  endtask

  task automatic send_fragment(input int length);
    for (int b = 0; b < length; b++)
      drive_beat(1, b == 0, random_beat());
    fragments_sent++;
  endtask

  task automatic send_junk(input int length);
    for (int b = 0; b < length; b++)
      drive_beat(1, 0, random_beat());
  endtask

  task automatic wait_outcome(input int n, output int result);
    longint deadline;
    deadline = cycle + 4000;
    while (offered_result[n] == PENDING) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail($sformatf("bench: no outcome for pair %0d", n));
    end
    result = offered_result[n];
  endtask

  // Offers one case pair until it is admitted
  task automatic offer_until_admitted(input int pair, input int gap_percent);
    int n;
    int result;
    for (int attempt = 0; attempt < 400; attempt++) begin
      send_pair(pair, gap_percent, n);
      sample_idle();
      wait_outcome(n, result);
      if (result == ADMITTED)
        return;
    end
    fail($sformatf("pair %0d of case %0s never admitted in 400 offers", pair, case_name));
  endtask

  // Coefficient stream
  int ready_low_percent = 0;
  bit ready_hold = 0;

  initial begin : coef_ready_driver
    forever begin
      @(negedge clk_core);
      if (ready_hold)
        coef_ready <= 0;
      else if (ready_low_percent > 0)
        coef_ready <= random_below(100) >= ready_low_percent;
      else
        coef_ready <= 1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && !core_reset_pending && coef_valid && coef_ready) begin
      int index;
      if (out_est >= est_formed)
        fail($sformatf("coefficient beat (bin %0d) with no estimate due: %0d estimates formed, %0d sent",
                       coef_bin, est_formed, out_est));
      index = est_case[out_est] * 256 + out_beat;
      if (!est_data_known[out_est] && coef_bin !== 8'(out_beat + 128))
        fail($sformatf("estimate %0d beat %0d: bin %0d, expected %0d", out_est, out_beat, coef_bin, (out_beat + 128) % 256));
      if (est_data_known[out_est] && (coef_bin !== case_coef[index][135:128] || coef_data !== case_coef[index][127:0]))
        fail($sformatf("estimate %0d (case %0s estimate %0d) beat %0d: bin %0d data %032h, expected bin %0d data %032h",
                       out_est, case_name, est_case[out_est], out_beat, coef_bin, coef_data,
                       case_coef[index][135:128], case_coef[index][127:0]));
      if (coef_last !== (out_beat == 255))
        fail($sformatf("estimate %0d beat %0d (bin %0d): coef_last %b", out_est, out_beat, coef_bin, coef_last));
      if (out_beat == 255) begin
        est_last_accept[out_est] = cycle;
        out_est = out_est + 1;
        out_beat = 0;
      end else
        out_beat = out_beat + 1;
    end
  end

  // Done interrupt: fit, counters and latency of each estimate
  function automatic bit fit_matches(input int estimate, input logic [31:0] offset, input logic [31:0] slope,
                                     input logic [31:0] curve, input logic [31:0] status);
    return offset == case_fit[estimate*5] && slope == case_fit[estimate*5+1] && curve == case_fit[estimate*5+2]
        && status[2] == case_fit[estimate*5+3][0] && status[24:16] == case_fit[estimate*5+4][8:0];
  endfunction

  function automatic bit estimate_held(input int e);
    return hold_start >= 0 && hold_start <= est_done[e] && (hold_end < 0 || hold_end >= est_final[e]);
  endfunction

  task automatic handle_done();
    int e;
    int my_epoch;
    int next_case;
    bit flagged;
    bit next_flagged;
    logic [31:0] status;
    logic [31:0] offset;
    logic [31:0] slope;
    logic [31:0] curve;
    logic [31:0] count;
    logic [1:0] response;
    bit ok;
    bit matched;
    longint finish;
    longint latency;

    e = done_seen;
    my_epoch = epoch;
    if (e >= est_formed)
      fail($sformatf("DONE interrupt with no estimate due (%0d formed, %0d done)", est_formed, e));
    if (e >= out_est)
      fail($sformatf("DONE interrupt for estimate %0d before its last coefficient was accepted", e));
    est_done[e] = cycle;

    axil.read(IRQ_STATUS, status, response, ok);
    if (!ok || my_epoch != epoch)
      return;
    if (!status[0])
      fail($sformatf("irq high with only DONE enabled, but IRQ_STATUS reads 0x%08h", status));
    flagged = case_fit[est_case[e]*5+4] != 0;
    next_case = (e + 1 < est_formed) ? est_case[e+1] : -1;
    next_flagged = next_case >= 0 && case_fit[next_case*5+4] != 0;
    if (flagged && !status[3])
      fail($sformatf("estimate %0d has %0d flagged bins but IRQ_STATUS.FLAG is clear", e, case_fit[est_case[e]*5+4]));
    if (!flagged && !next_flagged && status[3])
      fail($sformatf("IRQ_STATUS.FLAG set after estimate %0d, which has no flagged bin", e));
    axil.write(IRQ_STATUS, status & (IRQ_DONE | IRQ_FLAG), 4'hF, response, ok);
    if (!ok || my_epoch != epoch)
      return;

    axil.read(EST_COUNT, count, response, ok);
    if (!ok || my_epoch != epoch)
      return;
    if (count != 32'((est_count_base + e + 1) % 65536))
      fail($sformatf("EST_COUNT reads %0d after DONE of estimate %0d, expected %0d", count, e,
                     (est_count_base + e + 1) % 65536));

    // A later fit can complete before these reads only when its final pair was already admitted.
    matched = 0;
    for (int attempt = 0; attempt < 2 && !matched; attempt++) begin
      axil.read(FIT_OFFSET, offset, response, ok);
      if (ok)
        axil.read(FIT_SLOPE, slope, response, ok);
      if (ok)
        axil.read(FIT_CURVE, curve, response, ok);
      if (ok)
        axil.read(STATUS, status, response, ok);
      if (!ok || my_epoch != epoch)
        return;
      matched = fit_matches(est_case[e], offset, slope, curve, status)
             || (next_case >= 0 && fit_matches(next_case, offset, slope, curve, status));
      if (next_case < 0)
        break;
    end
    if (!matched)
      fail($sformatf("fit of estimate %0d (case %0s estimate %0d): offset %0d slope %0d curve %0d FIT_VALID %0d FLAG_COUNT %0d, expected %0d %0d %0d %0d %0d",
                     e, case_name, est_case[e], $signed(offset), $signed(slope), $signed(curve), status[2], status[24:16],
                     $signed(case_fit[est_case[e]*5]), $signed(case_fit[est_case[e]*5+1]),
                     $signed(case_fit[est_case[e]*5+2]), case_fit[est_case[e]*5+3], case_fit[est_case[e]*5+4]));

    finish = (est_last_accept[e] > est_done[e]) ? est_last_accept[e] : est_done[e];
    latency = finish - est_final[e];
    if (estimate_held(e))
      note($sformatf("estimate %0d: %0d cycles from the final repeat to DONE, with coef_ready held low", e, latency));
    else begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("estimate %0d: latency %0d cycles, above %0d", e, latency, LATENCY_LIMIT));
    end
    done_seen = e + 1;

    // irq falls one clk_half cycle after the clear
    repeat (2)
      @(posedge clk_half);
  endtask

  initial begin : done_handler
    forever begin
      @(posedge clk_core);
      if (done_enable && irq && rst_core_n && rst_half_n && !core_reset_pending) begin
        while (done_seen < est_formed && !est_done_wanted[done_seen])
          done_seen++;
        handle_done();
      end
    end
  end

  task automatic wait_estimates(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (out_est < count || (done_enable && done_seen < count)) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail($sformatf("timeout waiting for estimate %0d: %0d formed, %0d sent, %0d done", count - 1, est_formed,
                       out_est, done_seen));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 12000;
    forever begin
      read_register(STATUS, status);
      if (!status[1])
        break;
      if (cycle > deadline)
        fail($sformatf("STATUS.BUSY still set, STATUS 0x%08h", status));
      wait_cycles(16);
    end
  endtask

  // Case start: registers, sequence, counters and bookkeeping
  task automatic setup_case(input string name);
    logic [31:0] value;
    wait_tracked();
    load_case(name);
    write_register(CTRL, 0);
    write_register(REPEATS, case_repeats);
    write_register(DET_FLOOR, case_floor);
    write_register(COEF_SHIFT, case_shift);
    write_sequence();
    write_register(IRQ_STATUS, 32'hF);
    write_register(DROP_COUNT, 0);
    write_register(FRAME_COUNT, 0);
    read_register(EST_COUNT, value);
    est_count_base = int'(value);
    drop_seen = 0;
    fragments_sent = 0;
    case_dropped = 0;
    case_admitted = 0;
    case_offered = 0;
    case_abandoned = 0;
    est_formed = 0;
    out_est = 0;
    out_beat = 0;
    done_seen = 0;
    open_count = 0;
    hold_start = -1;
    hold_end = -1;
    write_register(IRQ_ENABLE, IRQ_DONE);
    done_enable = 1;
    tracker_enable = 1;
  endtask

  task automatic arm_continuous();
    open_repeats = case_repeats;
    open_count = 0;
    write_register(CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
  endtask

  // Case end: the block is idle and the counters agree with the bookkeeping
  task automatic finish_case();
    logic [31:0] value;
    wait_tracked();
    wait_idle();
    if (out_est != est_formed || out_beat != 0)
      fail($sformatf("%0d estimates formed but %0d sent (%0d beats of the next)", est_formed, out_est, out_beat));
    check_register(DROP_COUNT, 32'(case_dropped), "pairs dropped");
    check_register(FRAME_COUNT, 32'(fragments_sent), "framing errors");
    if (case_admitted + case_dropped + case_abandoned != case_offered)
      fail("admitted, dropped and abandoned pairs do not add up to the offered pairs");
    if (done_enable)
      check_register(EST_COUNT, 32'((est_count_base + est_formed) % 65536), "estimates done");
    note($sformatf("case %0s: %0d pairs offered, %0d admitted, %0d dropped, %0d estimates checked", case_name,
                   case_offered, case_admitted, case_dropped, est_formed));
  endtask

  // One case in continuous mode, every pair offered until admitted
  task automatic run_case(input string name, input int gap_percent, input int ready_percent);
    int total;
    setup_case(name);
    ready_low_percent = ready_percent;
    arm_continuous();
    total = case_repeats * case_estimates;
    for (int p = 0; p < total; p++)
      offer_until_admitted(case_pair_repeat ? 0 : p, gap_percent);
    wait_estimates(case_estimates, 40000);
    ready_low_percent = 0;
    finish_case();
  endtask

  // Workload: pair 0 back to back, two estimates at R = 16
  task automatic test_workload();
    int n;
    int first;
    int target;
    longint span;
    setup_case("workload");
    arm_continuous();
    first = admitted_total;
    target = 2 * case_repeats;
    while (admitted_total - first < target)
      send_pair(0, 0, n);
    sample_idle();
    wait_tracked();
    wait_estimates(2, 40000);
    span = admitted_last[first + target - 1] - admitted_last[first];
    $display("FIGURE pair_cycles %0d", (span + (target - 1) / 2) / (target - 1));
    note($sformatf("%0d pairs admitted over %0d cycles, %0d dropped", target, span, case_dropped));
    finish_case();
  endtask

  task automatic test_channels();
    run_case("channels_r1", 0, 0);
    run_case("channels_r3", 0, 0);
    run_case("channels_r16", 0, 0);
    run_case("distinct_bins", 0, 0);
    run_case("scale_r1", 0, 0);
    run_case("scale_r3", 0, 0);
    run_case("scale_r16", 0, 0);
  endtask

  // Hard cases with gaps in sample_valid and a tap loader that sometimes stalls
  task automatic test_hard_cases();
    run_case("overflow", 10, 10);
    run_case("weak_bin", 10, 10);
    run_case("high_shift", 10, 10);
    run_case("near_floor_r1", 10, 10);
    run_case("near_floor_r16", 10, 10);
  endtask

  // Admission: back to back, then a pair every 1,700 cycles with framing errors and gaps
  task automatic test_admission();
    int n;
    int first_index;
    int fragments;
    logic [31:0] value;
    longint start;
    longint gap;
    int k;
    int first;

    setup_case("workload");
    arm_continuous();

    // From an idle block, pair 0 is admitted, pair 1 too unless NUM_CMUL is 1, and every pair that ends
    // within the load and FFTs of pair 0 (1,112 cycles) meets a waiting pair or a busy engine.
    first_index = -1;
    for (k = 0; k < 24; k++) begin
      send_pair(0, 0, n);
      if (k == 0) begin
        first_index = n;
        offered_expect[n] = ADMITTED;
      end else if (k == 1)
        offered_expect[n] = (num_cmul >= 2) ? ADMITTED : DROPPED;
      else if (offered_last[n] - offered_last[first_index] < 1100)
        offered_expect[n] = DROPPED;
    end
    sample_idle();
    wait_tracked();
    note($sformatf("back to back: %0d of 24 pairs admitted", case_admitted));

    // Clearing ENABLE abandons the estimate being collected, whose admitted pairs still run
    write_register(CTRL, 0);
    open_count = 0;
    read_register(STATUS, value);
    if (value[0])
      fail("STATUS.ARMED still set after CTRL.ENABLE was cleared");
    wait_idle();

    // A pair every 1,700 cycles with gaps, some after a framing error or stray beats
    arm_continuous();
    first = case_admitted;
    start = cycle + 8;
    k = 0;
    while (case_admitted - first < case_repeats) begin
      wait_until_cycle(start + 1700 * k);
      if (k % 3 == 1) begin
        send_junk(1 + random_below(8));
        repeat (random_below(4))
          drive_gap();
      end
      if (k % 3 == 2)
        send_fragment(k % 2 == 0 ? 1 : 1 + random_below(62));
      send_pair(0, 20, n);
      if (k == 0)
        offered_expect[n] = ADMITTED;
      else if (k == 1)
        offered_expect[n] = (num_cmul >= 2) ? ADMITTED : DROPPED;
      else if (k == 2 && num_cmul >= 2)
        offered_expect[n] = ADMITTED;
      sample_idle();
      wait_tracked();
      k++;
      if (k > 200)
        fail("admission at 1,700 cycles: estimate never completed");
    end
    note($sformatf("every 1,700 cycles: %0d offered for %0d admitted", k, case_repeats));
    wait_estimates(1, 40000);

    read_register(IRQ_STATUS, value);
    if (!value[2])
      fail($sformatf("IRQ_STATUS.FRAME clear after %0d framing errors (IRQ_STATUS 0x%08h)", fragments_sent, value));
    write_register(IRQ_STATUS, IRQ_FRAME);
    read_register(IRQ_STATUS, value);
    if (value[2])
      fail("IRQ_STATUS.FRAME still set after writing 1 to it");
    finish_case();
  endtask

  // Backpressure: R = 1 back to back, coef_ready low for 10,000 cycles from a random bin
  task automatic test_backpressure();
    int hold_bin;
    int formed_at_release;
    bit stop_offers;
    setup_case("channels_r1");
    if (case_repeats != 1 || case_pair_repeat)
      fail("backpressure needs a case with R = 1 and distinct pairs");
    arm_continuous();
    hold_bin = random_below(256);
    stop_offers = 0;
    formed_at_release = 0;
    fork
      begin
        int n;
        int p;
        p = 0;
        while (!stop_offers) begin
          send_pair(p % case_pair_count, 0, n);
          p++;
        end
        sample_idle();
      end
      begin
        wait (out_est == 1 && out_beat == hold_bin);
        @(negedge clk_core);
        ready_hold = 1;
        hold_start = cycle;
        note($sformatf("coef_ready held low from beat %0d of estimate 1", hold_bin));
        wait_cycles(10000);
        @(negedge clk_core);
        ready_hold = 0;
        hold_end = cycle;
        formed_at_release = est_formed;
        wait (est_formed >= formed_at_release + 3);
        stop_offers = 1;
      end
    join
    wait_tracked();
    wait_estimates(est_formed, 40000);
    finish_case();
  endtask

  // W1C and counter clears against a drop event, swept over clk_half cycles
  task automatic sweep_clear_against_drop();
    int n;
    bit irq_seen;
    bit bit_set;
    logic [31:0] value;
    logic [31:0] count;
    int last_set;
    int first_clear;
    int outcome [24];

    // One-shot mode without a start drops every complete pair
    write_register(CTRL, CTRL_ENABLE);
    write_register(IRQ_ENABLE, IRQ_DROP);
    last_set = -1;
    first_clear = -1;
    for (int offset = 0; offset < 24; offset++) begin
      longint start;
      write_register(IRQ_STATUS, 32'hF);
      wait_cycles(4);
      if (irq)
        fail("irq high with IRQ_STATUS cleared");
      irq_seen = 0;
      start = cycle;
      fork
        send_pair(0, 0, n);
        begin
          wait_until_cycle(start + 56 + 2 * offset);
          write_register(IRQ_STATUS, IRQ_DROP);
        end
        begin
          repeat (64 + 60) begin
            @(posedge clk_half);
            if (irq)
              irq_seen = 1;
          end
        end
      join
      sample_idle();
      read_register(IRQ_STATUS, value);
      bit_set = value[1];
      if (!bit_set && !irq_seen)
        fail($sformatf("offset %0d: a drop event and a W1C of IRQ_STATUS.DROP met and the bit was lost", offset));
      if (bit_set)
        last_set = offset;
      else if (first_clear < 0)
        first_clear = offset;
    end
    if (first_clear < 0 || last_set < 0)
      note("W1C sweep did not span the drop event");
    else
      note($sformatf("W1C sweep: DROP left set up to offset %0d, cleared from offset %0d", last_set, first_clear));
    if (last_set > first_clear && first_clear >= 0)
      fail($sformatf("W1C sweep: DROP cleared at offset %0d but left set at the later offset %0d", first_clear, last_set));

    // A count and a clear in one cycle leave 0, so the result is 1 before the event and 0 from it on.
    write_register(IRQ_ENABLE, 0);
    for (int offset = 0; offset < 24; offset++) begin
      longint start;
      read_register(DROP_COUNT, count);
      if (count == 0) begin
        send_pair(0, 0, n);
        sample_idle();
        wait_cycles(ADMIT_WAIT);
      end
      start = cycle;
      fork
        send_pair(0, 0, n);
        begin
          wait_until_cycle(start + 56 + 2 * offset);
          write_register(DROP_COUNT, 32'h0);
        end
      join
      sample_idle();
      wait_cycles(ADMIT_WAIT);
      read_register(DROP_COUNT, count);
      if (count > 1)
        fail($sformatf("offset %0d: DROP_COUNT reads %0d after a clear met a drop", offset, count));
      outcome[offset] = int'(count);
      if (offset > 0 && outcome[offset] > outcome[offset-1])
        fail($sformatf("counter sweep: clear took effect at offset %0d but not at %0d", offset - 1, offset));
    end
    if (outcome[0] != 1 || outcome[23] != 0)
      note("counter clear sweep did not span the drop event");
    write_register(CTRL, 0);
  endtask

  // Framing errors one clk_half cycle apart until FRAME_COUNT saturates
  task automatic saturate_frame_count();
    logic [31:0] value;
    write_register(CTRL, CTRL_ENABLE);
    write_register(FRAME_COUNT, 0);
    for (int i = 0; i < 65540; i++) begin
      drive_beat(1, 1, random_beat());
      drive_beat(1, 0, random_beat());
    end
    sample_idle();
    wait_cycles(ADMIT_WAIT);
    check_register(FRAME_COUNT, 32'd65535, "FRAME_COUNT after 65,539 framing errors");
    write_register(FRAME_COUNT, 32'hFFFF_FFFF);
    check_register(FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    write_register(CTRL, 0);
  endtask

  // Read and write of one address presented together
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] new_value, input string what);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_ok;
    bit read_ok;
    longint write_taken;
    bit provoked;
    provoked = 0;
    for (int attempt = 0; attempt < 4 && !provoked; attempt++) begin
      read_register(address, old_value);
      fork
        axil.write(address, new_value ^ 32'(attempt), 4'hF, write_response, write_ok);
        axil.read(address, value, read_response, read_ok);
      join
      if (!write_ok || !read_ok || write_response != OKAY || read_response != OKAY)
        fail($sformatf("%0s: write and read together failed", what));
      write_taken = (axil.write_address_taken_at > axil.write_data_taken_at) ? axil.write_address_taken_at
                                                                              : axil.write_data_taken_at;
      if (axil.read_address_taken_at <= write_taken && value !== old_value)
        fail($sformatf("%0s: read taken with or before the write returned 0x%08h, expected the old 0x%08h", what,
                       value, old_value));
      if (axil.read_address_taken_at == write_taken)
        provoked = 1;
    end
    if (!provoked)
      note($sformatf("%0s: the read and the write were never taken in one cycle", what));
    else
      note($sformatf("%0s: read and write taken in one cycle, old value returned", what));
  endtask

  // Registers: reset values, access types, sequence window, collisions, interrupt and counters
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] floor;
    logic [31:0] words [0:255];
    logic [3:0] strobe;
    logic [11:0] unmapped [6];
    int n;

    // Reset values
    check_register(CTRL, 32'h0, "CTRL reset value");
    check_register(REPEATS, 32'h1, "REPEATS reset value");
    check_register(STATUS, 32'h0, "STATUS reset value");
    check_register(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    check_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_register(DROP_COUNT, 32'h0, "DROP_COUNT reset value");
    check_register(FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
    check_register(DET_FLOOR, 32'h1, "DET_FLOOR reset value");
    check_register(COEF_SHIFT, 32'd26, "COEF_SHIFT reset value");
    check_register(FIT_OFFSET, 32'h0, "FIT_OFFSET reset value");
    check_register(FIT_SLOPE, 32'h0, "FIT_SLOPE reset value");
    check_register(FIT_CURVE, 32'h0, "FIT_CURVE reset value");
    check_register(EST_COUNT, 32'h0, "EST_COUNT reset value");
    if (irq)
      fail("irq high after reset");

    // Read-write registers, unused bits read 0
    axil.set_ready_delay(3, seed);
    for (int i = 0; i < 12; i++) begin
      value = random_word();
      write_register(IRQ_ENABLE, value);
      check_register(IRQ_ENABLE, value & 32'hF, "IRQ_ENABLE");
      value = random_word();
      write_register(DET_FLOOR, value);
      check_register(DET_FLOOR, value & 32'hFF_FFFF, "DET_FLOOR");
      value = random_word();
      write_register(COEF_SHIFT, value);
      check_register(COEF_SHIFT, value & 32'h3F, "COEF_SHIFT");
      value = random_word() & ~CTRL_START;
      write_register(CTRL, value);
      check_register(CTRL, value & 32'h3, "CTRL");
    end
    write_register(CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
    check_register(STATUS, 32'h1, "STATUS in continuous mode, enabled and idle");
    write_register(CTRL, CTRL_START);
    check_register(CTRL, 32'h0, "CTRL.START reads 0");
    check_register(STATUS, 32'h0, "STATUS with CTRL.ENABLE clear");

    // REPEATS stores 1 to 16
    for (int r = 0; r < 32; r++) begin
      write_register(REPEATS, r);
      check_register(REPEATS, r == 0 ? 1 : (r > 16 ? 16 : r), $sformatf("REPEATS after writing %0d", r));
    end

    // Byte strobes
    floor = 32'h0012_3456;
    write_register(DET_FLOOR, floor);
    for (int i = 0; i < 16; i++) begin
      strobe = 4'(i);
      value = random_word();
      write_register(DET_FLOOR, value, strobe);
      for (int b = 0; b < 3; b++)
        if (strobe[b])
          floor[8*b +: 8] = value[8*b +: 8];
      check_register(DET_FLOOR, floor, $sformatf("DET_FLOOR after a write with strobe %b", strobe));
    end
    write_register(IRQ_ENABLE, 32'h5);
    write_register(IRQ_ENABLE, 32'hA, 4'b1110);
    check_register(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after a write without byte 0");
    write_register(COEF_SHIFT, 32'd20);
    write_register(COEF_SHIFT, 32'd33, 4'b0000);
    check_register(COEF_SHIFT, 32'd20, "COEF_SHIFT after a write without strobes");

    // Read-only registers ignore writes
    write_register(STATUS, 32'hFFFF_FFFF);
    check_register(STATUS, 32'h0, "STATUS after a write");
    write_register(FIT_OFFSET, 32'h1234_5678);
    write_register(FIT_SLOPE, 32'h1234_5678);
    write_register(FIT_CURVE, 32'h1234_5678);
    write_register(EST_COUNT, 32'h1234_5678);
    check_register(FIT_OFFSET, 32'h0, "FIT_OFFSET after a write");
    check_register(FIT_SLOPE, 32'h0, "FIT_SLOPE after a write");
    check_register(FIT_CURVE, 32'h0, "FIT_CURVE after a write");
    check_register(EST_COUNT, 32'h0, "EST_COUNT after a write");
    read_register(ID, value);
    write_register(ID, ~value);
    check_register(ID, value, "ID after a write");

    // Address bits 1:0 are ignored
    write_register(DET_FLOOR + 12'h3, 32'h00AB_CDEF);
    check_register(DET_FLOOR + 12'h1, 32'h00AB_CDEF, "DET_FLOOR through address bits 1:0");
    check_register(ID + 12'h2, value, "ID through address bits 1:0");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h038, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, $sformatf("unmapped address 0x%03h", unmapped[i]));
    end
    check_register(CTRL, 32'h0, "CTRL after writes to unmapped addresses");
    check_register(REPEATS, 32'd16, "REPEATS after writes to unmapped addresses");
    check_register(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after writes to unmapped addresses");
    check_register(DET_FLOOR, 32'h00AB_CDEF, "DET_FLOOR after writes to unmapped addresses");
    check_register(COEF_SHIFT, 32'd20, "COEF_SHIFT after writes to unmapped addresses");
    check_register(SEQUENCE - 12'h4, 32'h0, "address below the sequence window");

    // Sequence window: all 256 words, partial strobes refused
    for (int k = 0; k < 256; k++) begin
      words[k] = random_word();
      write_register(SEQUENCE + 12'(4 * k), words[k]);
    end
    for (int k = 0; k < 256; k++)
      check_register(SEQUENCE + 12'(4 * k), words[k], $sformatf("SEQUENCE word %0d", k));
    for (int i = 0; i < 15; i++) begin
      n = random_below(256);
      write_register(SEQUENCE + 12'(4 * n), ~words[n], 4'(i), SLVERR);
      check_register(SEQUENCE + 12'(4 * n), words[n], $sformatf("SEQUENCE word %0d after a write with strobe %b", n, 4'(i)));
    end
    write_register(SEQUENCE + 12'h3FE, 32'hCAFE_F00D);
    check_register(SEQUENCE + 12'h3FC, 32'hCAFE_F00D, "SEQUENCE word 255 through address bits 1:0");
    sequence_known = 0;

    // A read and a write of one address taken together return the old value
    axil.set_ready_delay(0, seed);
    same_cycle_access(DET_FLOOR, 32'h0055_AA55, "DET_FLOOR");
    same_cycle_access(SEQUENCE + 12'h080, 32'h1357_9BDF, "SEQUENCE word 32");
    axil.set_ready_delay(3, seed);

    // Interrupt from DROP and FRAME under every enable pattern
    load_case("workload");
    write_register(CTRL, CTRL_ENABLE);
    write_register(IRQ_ENABLE, 0);
    write_register(IRQ_STATUS, 32'hF);
    write_register(DROP_COUNT, 0);
    write_register(FRAME_COUNT, 0);
    send_fragment(5);
    send_pair(0, 0, n);
    sample_idle();
    wait_cycles(ADMIT_WAIT);
    check_register(IRQ_STATUS, IRQ_DROP | IRQ_FRAME, "IRQ_STATUS after a framing error and a drop");
    check_register(DROP_COUNT, 32'd1, "DROP_COUNT after a pair while not armed");
    check_register(FRAME_COUNT, 32'd1, "FRAME_COUNT after a framing error");
    check_register(STATUS, 32'h0, "STATUS in one-shot mode before a start");
    for (int enable = 0; enable < 16; enable++) begin
      write_register(IRQ_ENABLE, enable);
      repeat (3)
        @(posedge clk_half);
      if (irq !== ((enable & 32'h6) != 0))
        fail($sformatf("irq %b with IRQ_STATUS 0x6 and IRQ_ENABLE 0x%0h", irq, enable));
    end
    write_register(IRQ_ENABLE, 32'hF);
    write_register(IRQ_STATUS, 32'h0);
    check_register(IRQ_STATUS, 32'h6, "IRQ_STATUS after writing 0");
    write_register(IRQ_STATUS, 32'hFFFF_FFF0);
    check_register(IRQ_STATUS, 32'h6, "IRQ_STATUS after writing 1 to unused bits");
    write_register(IRQ_STATUS, IRQ_DROP);
    check_register(IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing DROP");
    repeat (3)
      @(posedge clk_half);
    if (!irq)
      fail("irq low with IRQ_STATUS.FRAME and its enable set");
    write_register(IRQ_STATUS, IRQ_FRAME, 4'b0000);
    check_register(IRQ_STATUS, 32'h4, "IRQ_STATUS after a write without strobes");
    write_register(IRQ_STATUS, IRQ_FRAME);
    check_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing FRAME");
    repeat (3)
      @(posedge clk_half);
    if (irq)
      fail("irq high with IRQ_STATUS clear");

    // Counters count, keep their value on reads and clear on any write
    for (int i = 0; i < 3; i++) begin
      send_pair(0, 0, n);
      sample_idle();
    end
    wait_cycles(ADMIT_WAIT);
    check_register(DROP_COUNT, 32'd4, "DROP_COUNT after four drops");
    check_register(DROP_COUNT, 32'd4, "DROP_COUNT read twice");
    write_register(DROP_COUNT, 32'h5A5A_0000);
    check_register(DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    send_fragment(20);
    send_fragment(62);
    send_pair(0, 0, n);
    sample_idle();
    wait_cycles(ADMIT_WAIT);
    check_register(FRAME_COUNT, 32'd3, "FRAME_COUNT after three framing errors");
    check_register(DROP_COUNT, 32'd1, "DROP_COUNT after framing errors and one drop");
    write_register(FRAME_COUNT, 32'd7);
    check_register(FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    write_register(IRQ_STATUS, 32'hF);
    write_register(CTRL, 0);

    sweep_clear_against_drop();
    saturate_frame_count();
    write_register(IRQ_ENABLE, 0);
    write_register(IRQ_STATUS, 32'hF);
  endtask

  // Reset pulses at their minimum lengths from a clk_core falling edge: rst_core_n low across two clk_core
  // edges, rst_half_n across two clk_half edges
  task automatic pulse_resets(input bit core, input bit half);
    @(negedge clk_core);
    if (core) begin
      begin_core_reset();
      rst_core_n <= 0;
    end
    if (half)
      rst_half_n <= 0;
    fork
      if (core) begin
        repeat (2)
          @(posedge clk_core);
        release_core();
      end
      if (half) begin
        repeat (2)
          @(posedge clk_half);
        release_half();
      end
    join
  endtask

  // From the falling edge of a core reset, nothing in flight in the core is expected any more
  bit done_enable_saved = 0;

  function automatic void begin_core_reset();
    core_reset_pending = 1;
    epoch++;
    tracked_count = offered_count;
    done_enable_saved = done_enable;
    done_enable = 0;
  endfunction

  function automatic void forget_counts();
    drop_seen = 0;
    fragments_sent = 0;
    case_dropped = 0;
    case_admitted = 0;
    case_offered = 0;
    case_abandoned = 0;
  endfunction

  // The engine, stream, capture unit and counters start empty after a core reset
  task automatic end_core_reset();
    est_formed = 0;
    out_est = 0;
    out_beat = 0;
    done_seen = 0;
    open_count = 0;
    est_count_base = 0;
    forget_counts();
    core_reset_pending = 0;
    write_register(IRQ_STATUS, 32'hF);
    done_enable = done_enable_saved;
  endtask

  // After a register-domain reset: the estimates admitted before it have run out, their DONE is not required
  task automatic end_half_reset();
    logic [31:0] value;
    wait_estimates(est_formed, 40000);
    wait_idle();
    wait_cycles(600);
    read_register(EST_COUNT, value);
    est_count_base = int'(value) - est_formed;
    done_seen = est_formed;
    open_count = 0;
    forget_counts();
  endtask

  // An access presented as a reset ends is taken at the first clk_half edge that the port allows
  function automatic void check_take_time(input real expected, input real taken, input string what);
    if (taken < expected - 0.01 || taken > expected + 0.01)
      fail($sformatf("%0s: first access after the reset taken at %0.3f ns, expected at %0.3f ns", what, taken, expected));
  endfunction

  task automatic first_read(input logic [11:0] address, output logic [31:0] value, input string what);
    logic [1:0] response;
    bit ok;
    real expected;
    expected = first_take_time();
    axil.read(address, value, response, ok, 0, 1);
    axil.release_reservation();
    if (!ok || response != OKAY)
      fail($sformatf("%0s: read of 0x%03h in the first cycle after the reset failed (response %b)", what, address, response));
    check_take_time(expected, axil.read_taken_time, what);
  endtask

  task automatic first_access_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    first_read(address, value, what);
    if (value !== expected)
      fail($sformatf("%0s: first read after the reset returned 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic first_access_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    bit ok;
    real expected;
    expected = first_take_time();
    axil.write(address, data, 4'hF, response, ok, 1);
    axil.release_reservation();
    if (!ok || response != OKAY)
      fail($sformatf("%0s: write to 0x%03h in the first cycle after the reset failed (response %b)", what, address,
                     response));
    check_take_time(expected, axil.write_taken_time, what);
  endtask

  // Random pairs of the case with gaps, framing errors and stray beats
  task automatic random_traffic(input int duration);
    longint stop;
    int n;
    int p;
    stop = cycle + duration;
    while (cycle < stop) begin
      p = random_below(case_pair_count);
      case (random_below(6))
        0: send_fragment(1 + random_below(62));
        1: send_junk(1 + random_below(4));
        default: ;
      endcase
      send_pair(p, random_below(3) * 10, n);
      repeat (random_below(3) == 0 ? random_below(400) : 0)
        drive_gap();
    end
    sample_idle();
  endtask

  // The beats of a pair that a reset cuts, so it is never registered as offered
  task automatic send_beats(input int pair, input int count);
    for (int b = 0; b < count; b++)
      drive_beat(1, b == 0, case_pairs[pair*64 + b]);
    sample_idle();
  endtask

  task automatic recover_estimates(input int count);
    for (int p = 0; p < count; p++)
      offer_until_admitted(p % case_pair_count, 0);
    wait_estimates(est_formed, 40000);
  endtask

  task automatic program_after_half_reset();
    write_register(REPEATS, case_repeats);
    write_register(DET_FLOOR, case_floor);
    write_register(COEF_SHIFT, case_shift);
    write_register(IRQ_STATUS, 32'hF);
    write_register(IRQ_ENABLE, IRQ_DONE);
    open_repeats = case_repeats;
    open_count = 0;
    write_register(CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
  endtask

  // Core reset falling in each clk_core cycle around a sequence access. The access is presented LEAD
  // clk_half cycles into each step, so the first offsets put the fall before it and the access either
  // meets E1 or E2, or waits for R4.
  task automatic sweep_core_reset_on_sequence(input bit write_access);
    localparam int LEAD = 3;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] response;
    bit ok;
    int word;
    int slverr_count;
    int okay_count;
    int before_count;
    int early_count [1:2];
    int late_count;
    int duration;
    longint start;

    word = 17;
    old_value = case_sequence[word];
    new_value = ~old_value;
    start = cycle;
    if (write_access)
      write_register(SEQUENCE + 12'(4 * word), old_value);
    else
      read_register(SEQUENCE + 12'(4 * word), value);
    duration = int'(cycle - start) + 4;
    slverr_count = 0;
    okay_count = 0;
    before_count = 0;
    early_count = '{0, 0};
    late_count = 0;

    for (int offset = 0; offset < duration + 2 * LEAD; offset++) begin
      string timing;
      real presented;
      real taken;
      real expected;
      start = cycle;
      ok = 0;
      fork
        begin
          repeat (LEAD)
            @(posedge clk_half);
          if (write_access)
            axil.write(SEQUENCE + 12'(4 * word), new_value, 4'hF, response, ok);
          else
            axil.read(SEQUENCE + 12'(4 * word), value, response, ok);
        end
        begin
          wait_until_cycle(start + offset);
          axil.reserve(!write_access, write_access);
          pulse_resets(1, 0);
          wait_past_core_edge(2);
          if (write_access)
            first_access_read(REPEATS, 32'(case_repeats), "core reset during a sequence write");
          else
            first_access_write(IRQ_ENABLE, IRQ_DONE, "core reset during a sequence read");
        end
      join
      if (!ok)
        fail("sequence access cut by a core reset ended without a response");
      presented = write_access ? axil.write_presented_time : axil.read_presented_time;
      taken = write_access ? axil.write_taken_time : axil.read_taken_time;
      timing = $sformatf("(%0s presented at %0.3f ns and taken at %0.3f ns, rst_core_n low from %0.3f ns to %0.3f ns, response at %0.3f ns)",
                         write_access ? "write" : "read", presented, taken, core_fall_time, core_rise_time,
                         write_access ? axil.write_response_time : axil.read_response_time);

      // The channel is free when the access is presented, so its take time follows from the reset alone.
      expected = core_reset_take_time(presented);
      if (taken < expected - 0.01 || taken > expected + 0.01)
        fail($sformatf("sequence %0s at offset %0d taken at %0.3f ns, expected at %0.3f ns %0s",
                       write_access ? "write" : "read", offset, taken, expected, timing));
      if (taken < core_fall_time)
        before_count++;
      else if (taken < core_fall_edge(1) + 0.01)
        early_count[1]++;
      else if (taken < core_fall_edge(2) + 0.01)
        early_count[2]++;
      else if (half_edge_after(presented) < core_open_edge() - 0.01)
        late_count++;

      if (response == SLVERR)
        slverr_count++;
      else if (response == OKAY)
        okay_count++;
      else
        fail($sformatf("sequence access cut by a core reset at offset %0d: response %b", offset, response));
      if (write_access) begin
        read_register(SEQUENCE + 12'(4 * word), value);
        if (response == OKAY && value !== new_value)
          fail($sformatf("sequence write completed with OKAY at offset %0d but the word reads 0x%08h %0s", offset, value, timing));
        if (response == SLVERR && value !== old_value)
          fail($sformatf("sequence write ended with SLVERR at offset %0d but the word changed to 0x%08h %0s", offset, value, timing));
        write_register(SEQUENCE + 12'(4 * word), old_value);
      end else if (response == OKAY && value !== old_value)
        fail($sformatf("sequence read completed with OKAY at offset %0d but returned 0x%08h %0s", offset, value, timing));
      end_core_reset();
    end
    note($sformatf("core reset across a sequence %0s of %0d cycles: %0d OKAY, %0d SLVERR; taken before the fall %0d, at E1 %0d, at E2 %0d, held for R4 %0d",
                   write_access ? "write" : "read", duration - 4, okay_count, slverr_count, before_count,
                   early_count[1], early_count[2], late_count));
    if (early_count[1] == 0 || early_count[2] == 0 || late_count == 0 || okay_count == 0 || slverr_count == 0)
      fail("bench: the core reset sweep missed a take at E1, E2 or R4, or an OKAY or SLVERR response");
  endtask

  // Register-domain reset during a sequence write: the owed response is not given, the next access works
  task automatic sweep_half_reset_on_sequence();
    logic [1:0] response;
    logic [31:0] value;
    bit ok;
    int word;
    longint start;
    word = 33;
    done_enable = 0;
    for (int offset = 0; offset < 12; offset++) begin
      start = cycle;
      fork
        axil.write(SEQUENCE + 12'(4 * word), ~case_sequence[word], 4'hF, response, ok);
        begin
          wait_until_cycle(start + offset);
          pulse_resets(0, 1);
          axil.reserve(1, 0);
          first_access_write(REPEATS, 32'(case_repeats), "register reset during a sequence write");
        end
      join
      read_register(SEQUENCE + 12'(4 * word), value);
      if (value !== case_sequence[word] && value !== ~case_sequence[word])
        fail($sformatf("sequence word %0d reads 0x%08h after a register reset cut its write", word, value));
      write_register(SEQUENCE + 12'(4 * word), case_sequence[word]);
    end
    end_half_reset();
    program_after_half_reset();
    done_enable = 1;
  endtask

  // Sequence writes during pass 1, each followed in the next clk_half cycle by a read of the same word,
  // which must return the new word. A write whose cycle meets a pass 1 read of the memory is held there
  // for a clk_core cycle, and the two pairs start a clk_core cycle apart, so pass 1 reads fall on both
  // phases of clk_half.
  task automatic sweep_write_read_in_pass_one();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_ok;
    bit read_ok;
    int word;
    int held;
    int n;
    longint start;
    longint write_taken;
    longint latency;

    word = 81;
    old_value = case_sequence[word];
    held = 0;
    for (int phase = 0; phase < 2; phase++) begin
      wait_idle();
      @(posedge clk_half);
      repeat (phase)
        @(posedge clk_core);
      send_pair(phase % case_pair_count, 0, n);
      sample_idle();
      wait_tracked();
      if (offered_result[n] != ADMITTED)
        fail("writes during pass 1: a pair offered to an idle block was dropped");

      // The estimate in the engine uses some of the words written here.
      done_enable = 0;
      for (int e = done_seen; e < est_formed; e++)
        est_done_wanted[e] = 0;
      for (int e = out_est; e < est_formed; e++)
        est_data_known[e] = 0;

      wait_until_cycle(offered_last[n] + PASS_ONE_OFFSET);
      for (int k = 0; k < 8; k++) begin
        new_value = random_word();
        @(negedge clk_core);
        start = axil.half_cycle;
        fork
          axil.write(SEQUENCE + 12'(4 * word), new_value, 4'hF, write_response, write_ok, 1);
          begin
            wait (axil.write_address_taken_at >= start && axil.write_data_taken_at >= start);
            @(negedge clk_core);
            axil.read(SEQUENCE + 12'(4 * word), value, read_response, read_ok, 0, 1);
          end
        join
        if (!write_ok || !read_ok || write_response != OKAY || read_response != OKAY)
          fail($sformatf("write and read of sequence word %0d during pass 1: write (ok %0d, response %b), read (ok %0d, response %b)",
                         word, write_ok, write_response, read_ok, read_response));
        write_taken = (axil.write_address_taken_at > axil.write_data_taken_at) ? axil.write_address_taken_at
                                                                                : axil.write_data_taken_at;
        if (axil.read_address_taken_at != write_taken + 1)
          fail($sformatf("bench: the read was taken %0d clk_half cycles after the write, not in the next cycle",
                         axil.read_address_taken_at - write_taken));
        if (value !== new_value)
          fail($sformatf("sequence word %0d: read taken in the cycle after its write returned 0x%08h, expected the written 0x%08h",
                         word, value, new_value));
        latency = axil.write_response_at - write_taken;
        if (latency >= SEQ_WRITE_LIMIT)
          held++;
        wait_cycles(4 + random_below(16));
      end

      write_register(SEQUENCE + 12'(4 * word), old_value);
      wait_estimates(est_formed, 40000);
      wait_idle();
      wait_cycles(600);
      write_register(IRQ_STATUS, 32'hF);
      done_seen = est_formed;
      done_enable = 1;
    end
    if (held == 0)
      fail("writes during pass 1: no write was held by a pass 1 read of the memory");
    note($sformatf("writes during pass 1: %0d of 16 held by a pass 1 read, every read after them returned the new word",
                   held));
  endtask

  // A register-domain reset cuts a sequence read that pass 1 holds in the core, and a write and then a
  // read of one word queue behind it, so the read must return the new word. Pass 1 holds the read past
  // the reset only at NUM_CMUL = 4, where it reads the memory in every cycle. With fewer multipliers the
  // core ends the cut read within seven clk_core cycles, before the first write after the reset can be
  // taken (R3 of rst_half_n, at least nine clk_core cycles after the core took the read).
  task automatic sweep_half_reset_on_held_read();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] cut_value;
    logic [31:0] value;
    logic [1:0] cut_response;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit cut_ok;
    bit write_ok;
    bit read_ok;
    int word;
    int held;
    int attempts;
    int n;
    longint start;
    longint write_taken;
    longint write_wait;

    word = 65;
    old_value = case_sequence[word];
    new_value = ~old_value;
    held = 0;
    attempts = 0;
    for (int offset = 1100; offset <= 1400; offset += 50) begin
      wait_idle();
      send_pair(attempts % case_pair_count, 0, n);
      sample_idle();
      wait_tracked();
      if (offered_result[n] != ADMITTED)
        fail("held sequence read: a pair offered to an idle block was dropped");

      // The estimate in the engine is inverted with the reset values of DET_FLOOR and COEF_SHIFT.
      done_enable = 0;
      for (int e = done_seen; e < est_formed; e++)
        est_done_wanted[e] = 0;
      for (int e = out_est; e < est_formed; e++)
        est_data_known[e] = 0;

      wait_until_cycle(offered_last[n] + offset);
      fork
        axil.read(SEQUENCE + 12'(4 * (word + 1)), cut_value, cut_response, cut_ok);
        begin
          wait_cycles(8);
          axil.reserve(1, 0);
          pulse_resets(0, 1);
          axil.reserve(0, 1);
          start = axil.half_cycle;
          fork
            axil.write(SEQUENCE + 12'(4 * word), new_value, 4'hF, write_response, write_ok, 1);
            begin
              wait (axil.write_address_taken_at >= start && axil.write_data_taken_at >= start);
              @(negedge clk_core);
              axil.read(SEQUENCE + 12'(4 * word), value, read_response, read_ok, 0, 1);
            end
          join
          axil.release_reservation();
        end
      join

      if (!write_ok || !read_ok || write_response != OKAY || read_response != OKAY)
        fail($sformatf("held sequence read at offset %0d: write (ok %0d, response %b) or read (ok %0d, response %b) after the register reset failed",
                       offset, write_ok, write_response, read_ok, read_response));
      write_taken = (axil.write_address_taken_at > axil.write_data_taken_at) ? axil.write_address_taken_at
                                                                              : axil.write_data_taken_at;
      write_wait = axil.write_response_at - write_taken;
      if (axil.read_address_taken_at <= write_taken)
        fail("bench: the read was taken with or before the write");
      if (value !== new_value)
        fail($sformatf("sequence word %0d: read taken %0d clk_half cycles after its write returned 0x%08h, expected the written 0x%08h (write waited %0d cycles)",
                       word, axil.read_address_taken_at - write_taken, value, new_value, write_wait));
      if (write_wait > 16 && axil.read_address_taken_at < axil.write_response_at)
        held++;
      attempts++;

      write_register(SEQUENCE + 12'(4 * word), old_value);
      end_half_reset();
      program_after_half_reset();
      done_enable = 1;
    end
    if (num_cmul == 4 && held == 0)
      fail("held sequence read: no write waited behind a read held by pass 1");
    note($sformatf("register reset on a sequence read during pass 1: %0d of %0d writes waited behind the held read",
                   held, attempts));
  endtask

  task automatic check_registers_kept();
    check_register(CTRL, CTRL_ENABLE | CTRL_CONTINUOUS, "CTRL kept over a core reset");
    check_register(REPEATS, 32'(case_repeats), "REPEATS kept over a core reset");
    check_register(DET_FLOOR, 32'(case_floor), "DET_FLOOR kept over a core reset");
    check_register(COEF_SHIFT, 32'(case_shift), "COEF_SHIFT kept over a core reset");
    check_register(IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE kept over a core reset");
  endtask

  task automatic check_core_cleared();
    check_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after a core reset");
    check_register(EST_COUNT, 32'h0, "EST_COUNT after a core reset");
    check_register(FIT_OFFSET, 32'h0, "FIT_OFFSET after a core reset");
    check_register(FIT_SLOPE, 32'h0, "FIT_SLOPE after a core reset");
    check_register(FIT_CURVE, 32'h0, "FIT_CURVE after a core reset");
  endtask

  task automatic check_half_cleared();
    check_register(CTRL, 32'h0, "CTRL after a register reset");
    check_register(REPEATS, 32'(case_repeats), "REPEATS written in the first cycle after a register reset");
    check_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register reset");
    check_register(DET_FLOOR, 32'h1, "DET_FLOOR after a register reset");
    check_register(COEF_SHIFT, 32'd26, "COEF_SHIFT after a register reset");
    check_register(DROP_COUNT, 32'h0, "DROP_COUNT after a register reset");
    check_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after a register reset");
  endtask

  // The core takes no beat up to and including R2 of rst_core_n and runs from R3, so a pair whose start
  // beat meets R2 leaves only stray beats, and the same pair one cycle later is taken.
  task automatic pair_at_core_release();
    logic [31:0] value;
    int n;
    int pair;

    pair = random_below(case_pair_count);
    for (int start = 2; start <= 3; start++) begin
      wait_idle();
      n = -1;
      fork
        begin
          axil.reserve(0, 1);
          pulse_resets(1, 0);
          fork
            begin
              repeat (start - 1)
                @(posedge clk_core);
              if (start == 2)
                send_beats(pair, 64);
              else begin
                send_pair(pair, 0, n);
                sample_idle();
              end
            end
            begin
              wait_past_core_edge(2);
              first_access_read(DROP_COUNT, 32'h0, $sformatf("core reset before a pair starting at R%0d", start));
            end
          join
        end
      join
      end_core_reset();
      wait_cycles(ADMIT_WAIT);
      read_register(STATUS, value);
      if (start == 2 && value != 32'h1)
        fail($sformatf("a pair whose start beat met R2 of a core reset was taken (STATUS 0x%08h)", value));
      check_register(DROP_COUNT, 32'h0, $sformatf("DROP_COUNT after a pair starting at R%0d of a core reset", start));
      check_register(FRAME_COUNT, 32'h0, $sformatf("FRAME_COUNT after a pair starting at R%0d of a core reset", start));
    end
    wait_tracked();
    if (offered_result[n] != ADMITTED)
      fail("a pair starting at R3 of a core reset was not admitted");
    wait_estimates(est_formed, 40000);
    note("pairs at the end of a core reset: the start beat at R2 is not taken, at R3 it is");
  endtask

  // Register accesses taken at E1 and E2 of a core reset are served: a DET_FLOOR write and a REPEATS
  // read together, the write read back as the first access after the reset
  task automatic register_access_in_core_reset();
    logic [31:0] floor;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_ok;
    bit read_ok;
    real edge_time;

    for (int target = 1; target <= 2; target++) begin
      floor = 32'(random_below(1 << 24));
      if (floor == 32'(case_floor))
        floor = floor ^ 32'h1;
      axil.reserve(1, 1);
      fork
        pulse_resets(1, 0);
        begin
          @(negedge clk_core);
          if (target == 2) begin
            @(posedge clk_half);
            @(negedge clk_core);
          end
          fork
            axil.write(DET_FLOOR, floor, 4'hF, write_response, write_ok, 1);
            axil.read(REPEATS, value, read_response, read_ok, 0, 1);
          join
        end
      join
      edge_time = core_fall_edge(target);
      if (axil.write_taken_time < edge_time - 0.01 || axil.write_taken_time > edge_time + 0.01
          || axil.read_taken_time < edge_time - 0.01 || axil.read_taken_time > edge_time + 0.01)
        fail($sformatf("register write and read presented for E%0d of a core reset (%0.3f ns) taken at %0.3f ns and %0.3f ns",
                       target, edge_time, axil.write_taken_time, axil.read_taken_time));
      if (!write_ok || write_response != OKAY)
        fail($sformatf("DET_FLOOR write taken at E%0d of a core reset: ok %0d, response %b", target, write_ok,
                       write_response));
      if (!read_ok || read_response != OKAY || value !== 32'(case_repeats))
        fail($sformatf("REPEATS read taken at E%0d of a core reset: ok %0d, response %b, value 0x%08h, expected 0x%08h",
                       target, read_ok, read_response, value, case_repeats));
      wait_past_core_edge(2);
      first_access_read(DET_FLOOR, floor, $sformatf("DET_FLOOR written at E%0d of a core reset", target));
      end_core_reset();
      write_register(DET_FLOOR, case_floor);
    end
    note("register write and read taken at E1 and at E2 of a core reset: both served");
  endtask

  // Resets: each at its minimum length, in random traffic, and across sequence accesses
  task automatic test_resets();
    int pair;

    setup_case("channels_r1");
    arm_continuous();
    recover_estimates(1);

    // Core reset alone, cutting a pair in progress
    random_traffic(2000 + random_below(6000));
    pair = random_below(case_pair_count);
    fork
      send_beats(pair, 64);
      begin
        wait_cycles(2 + random_below(36));
        axil.reserve(0, 1);
        pulse_resets(1, 0);
        wait_past_core_edge(2);
        first_access_read(DROP_COUNT, 32'h0, "core reset in traffic");
      end
    join
    end_core_reset();
    check_register(STATUS, 32'h1, "STATUS after a core reset in continuous mode");
    check_core_cleared();
    check_registers_kept();
    recover_estimates(2);
    note("core reset in traffic: estimates match afterwards");

    pair_at_core_release();
    register_access_in_core_reset();

    sweep_core_reset_on_sequence(1);
    sweep_core_reset_on_sequence(0);
    recover_estimates(1);

    // Register-domain reset alone: the pair in progress is abandoned, admitted pairs still run
    random_traffic(2000 + random_below(6000));
    wait_tracked();
    // The estimates in the engine are inverted with whatever DET_FLOOR and COEF_SHIFT hold after the reset.
    done_enable = 0;
    for (int e = done_seen; e < est_formed; e++)
      est_done_wanted[e] = 0;
    for (int e = out_est; e < est_formed; e++)
      est_data_known[e] = 0;
    epoch++;
    pair = random_below(case_pair_count);
    fork
      send_beats(pair, 64);
      begin
        wait_cycles(2 + random_below(36));
        axil.reserve(1, 0);
        pulse_resets(0, 1);
        first_access_write(REPEATS, 32'(case_repeats), "register reset in traffic");
      end
    join
    check_half_cleared();
    end_half_reset();
    program_after_half_reset();
    done_enable = 1;
    recover_estimates(2);
    check_register(DROP_COUNT, 32'(drop_seen), "DROP_COUNT after the recovery");
    note("register reset in traffic: estimates match afterwards");

    sweep_half_reset_on_sequence();
    sweep_write_read_in_pass_one();
    sweep_half_reset_on_held_read();

    // Both resets together
    random_traffic(2000 + random_below(6000));
    pair = random_below(case_pair_count);
    fork
      send_beats(pair, 64);
      begin
        wait_cycles(2 + random_below(36));
        axil.reserve(1, 0);
        pulse_resets(1, 1);
        first_access_write(REPEATS, 32'(case_repeats), "both resets in traffic");
      end
    join
    end_core_reset();
    check_half_cleared();
    check_core_cleared();
    program_after_half_reset();
    recover_estimates(3);
    note("both resets in traffic: estimates match afterwards");
    finish_case();
  endtask

  // One-shot mode: arming by START, at most R pairs, START while armed, ENABLE cleared mid-estimate
  task automatic test_oneshot();
    logic [31:0] value;
    int n;

    setup_case("channels_r3");
    open_repeats = case_repeats;
    write_register(CTRL, CTRL_ENABLE);
    check_register(STATUS, 32'h0, "STATUS enabled in one-shot mode before a start");

    // Pairs before a start are dropped
    for (int p = 0; p < 2; p++) begin
      send_pair(p, 0, n);
      offered_expect[n] = DROPPED;
      sample_idle();
    end
    wait_tracked();
    read_register(IRQ_STATUS, value);
    if (!value[1])
      fail("IRQ_STATUS.DROP clear after pairs dropped while not armed");
    write_register(IRQ_STATUS, IRQ_DROP);

    // A pair whose first beat came before the start is not admitted
    fork
      begin
        send_pair(0, 0, n);
        offered_expect[n] = DROPPED;
        sample_idle();
      end
      begin
        wait_cycles(16);
        write_register(CTRL, CTRL_ENABLE | CTRL_START);
      end
    join
    wait_tracked();
    check_register(STATUS, 32'h1, "STATUS armed by CTRL.START");
    check_register(CTRL, CTRL_ENABLE, "CTRL after a start");

    // REPEATS written and START while armed are not taken by the armed estimate
    offer_until_admitted(0, 0);
    write_register(REPEATS, 5);
    write_register(CTRL, CTRL_ENABLE | CTRL_START);
    offer_until_admitted(1, 0);
    offer_until_admitted(2, 0);
    if (est_formed != 1)
      fail("bench: the armed estimate did not form");
    check_register(STATUS, 32'h2, "STATUS after R pairs, the estimate not yet sent");
    send_pair(0, 0, n);
    offered_expect[n] = DROPPED;
    sample_idle();
    wait_tracked();
    wait_estimates(1, 40000);
    wait_idle();
    value = {7'd0, case_fit[est_case[0]*5+4][8:0], 13'd0, case_fit[est_case[0]*5+3][0], 2'b00};
    check_register(STATUS, value, "STATUS after the estimate");

    // Clearing ENABLE abandons the estimate and the pair in progress
    write_register(REPEATS, case_repeats);
    write_register(CTRL, CTRL_ENABLE | CTRL_START);
    offer_until_admitted(0, 0);
    fork
      begin
        send_pair(1, 0, n);
        offered_abandon[n] = 1;
        sample_idle();
      end
      begin
        wait_cycles(20);
        write_register(CTRL, 0);
      end
    join
    wait_tracked();
    open_count = 0;
    read_register(STATUS, value);
    if (value[0])
      fail("STATUS.ARMED set after CTRL.ENABLE was cleared");
    wait_idle();

    // The next estimate overwrites the partial sum
    write_register(CTRL, CTRL_ENABLE | CTRL_START);
    for (int p = 0; p < case_repeats; p++)
      offer_until_admitted(p, 0);
    wait_estimates(2, 40000);
    finish_case();
  endtask

  // Edge cases: reciprocal next to a step with one good bin, and shifts past the output window
  task automatic test_edge_cases();
    run_case("reciprocal_edge", 0, 0);
    run_case("deep_shift", 0, 0);
  endtask

  // Stalls: coef_ready held low from the last beats of an estimate, so that the next inversion
  // fills the queue and stalls at its end
  task automatic test_stalls();
    bit stop_offers;
    setup_case("channels_r1");
    if (case_repeats != 1 || case_pair_repeat)
      fail("stalls needs a case with R = 1 and distinct pairs");
    arm_continuous();
    stop_offers = 0;
    fork
      begin
        int n;
        int p;
        p = 0;
        while (!stop_offers) begin
          send_pair(p % case_pair_count, 0, n);
          p++;
        end
        sample_idle();
      end
      begin
        for (int i = 0; i < 12; i++) begin
          int hold_beat;
          int target;
          hold_beat = 244 + i;
          target = out_est + 1;
          wait (out_est == target && out_beat == hold_beat);
          @(negedge clk_core);
          ready_hold = 1;
          if (hold_start < 0)
            hold_start = cycle;
          wait_cycles(3000 + random_below(1000));
          @(negedge clk_core);
          ready_hold = 0;
          hold_end = cycle;
        end
        wait (est_formed >= out_est + 2);
        stop_offers = 1;
      end
    join
    wait_tracked();
    wait_estimates(est_formed, 40000);
    note($sformatf("12 holds from beats 244 to 255: %0d estimates checked", est_formed));
    finish_case();
  endtask

  // Byte strobes of CTRL, REPEATS and the counters: a write without byte 0, or without any strobe,
  // leaves the register alone
  task automatic test_strobes();
    int n;

    setup_case("channels_r1");
    arm_continuous();
    recover_estimates(1);

    write_register(CTRL, CTRL_ENABLE);
    send_fragment(7);
    send_pair(0, 0, n);
    sample_idle();
    wait_tracked();
    write_register(CTRL, 0, 4'b1110);
    check_register(CTRL, CTRL_ENABLE, "CTRL after a write without byte 0");
    write_register(REPEATS, 32'd9, 4'b1110);
    check_register(REPEATS, 32'(case_repeats), "REPEATS after a write without byte 0");
    write_register(DROP_COUNT, 32'h0, 4'b0000);
    check_register(DROP_COUNT, 32'(case_dropped), "DROP_COUNT after a write without strobes");
    write_register(FRAME_COUNT, 32'h0, 4'b0000);
    check_register(FRAME_COUNT, 32'(fragments_sent), "FRAME_COUNT after a write without strobes");
    write_register(CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
    finish_case();
  endtask

  // Run selection
  initial begin : main
    logic [31:0] value;
    string start_reset;
    int core_start_edges;
    int half_start_edges;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    axil.set_ready_delay(0, seed);

    // Start resets, from the pins' fall before the first clock edge. "core" and "half" hold the other
    // reset until this one has ended, so each minimum length clears its domain's start values alone.
    if (!$value$plusargs("start_reset=%s", start_reset))
      start_reset = "both";
    case (start_reset)
      "both": begin
        core_start_edges = 2;
        half_start_edges = 2;
      end
      "core": begin
        core_start_edges = 2;
        half_start_edges = 8;
      end
      "half": begin
        core_start_edges = 16;
        half_start_edges = 2;
      end
      default:
        fail($sformatf("unknown start_reset %0s", start_reset));
    endcase
    fork
      begin
        repeat (core_start_edges)
          @(posedge clk_core);
        release_core();
      end
      begin
        repeat (half_start_edges)
          @(posedge clk_half);
        release_half();
      end
    join
    first_read(ID, value, "start reset");
    if (value[31:8] != 24'h4D_4301 || value[7:0] < 1 || value[7:0] > 4)
      fail($sformatf("ID reads 0x%08h, expected 0x4D4301nn with nn = NUM_CMUL from 1 to 4", value));
    num_cmul = int'(value[7:0]);
    note($sformatf("NUM_CMUL %0d, clk_core period %0.3f ns", num_cmul, period_ns));

    case (test_name)
      "workload": begin
        watchdog_cycles = 150000;
        test_workload();
      end
      "channels": begin
        watchdog_cycles = 250000;
        test_channels();
      end
      "hard_cases": begin
        watchdog_cycles = 250000;
        test_hard_cases();
      end
      "admission": begin
        watchdog_cycles = 150000;
        test_admission();
      end
      "backpressure": begin
        watchdog_cycles = 100000;
        test_backpressure();
      end
      "registers": begin
        watchdog_cycles = 250000;
        test_registers();
      end
      "resets": begin
        watchdog_cycles = 200000;
        test_resets();
      end
      "oneshot": begin
        watchdog_cycles = 100000;
        test_oneshot();
      end
      "edge_cases": begin
        watchdog_cycles = 150000;
        test_edge_cases();
      end
      "stalls": begin
        watchdog_cycles = 200000;
        test_stalls();
      end
      "strobes": begin
        watchdog_cycles = 100000;
        test_strobes();
      end
      default:
        fail($sformatf("unknown test %0s", test_name));
    endcase

    wait_cycles(8);
    if (latency_max > 0)
      note($sformatf("largest latency %0d cycles", latency_max));
    if (seq_lone_count > 0)
      note($sformatf("%0d sequence accesses taken alone, %0d of them held by a pass 1 read, longest %0d clk_half edges",
                     seq_lone_count, seq_held_count, seq_longest));
    $display("BENCH PASS");
    $finish;
  end

endmodule
