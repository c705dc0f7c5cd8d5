// Register port of minyar_ce against a core reset, seen by a master through port delays
`timescale 1ns/1ps

module port_reset_tb #(
  parameter int NUM_CMUL = 4,
  parameter int BUDGET_PS = 1100,
  parameter int DELAY_0_PS = 0,
  parameter int DELAY_1_PS = 500,
  parameter int DELAY_2_PS = 1000,
  parameter int PORT_FIRST_PS = 100,
  parameter int PORT_LAST_PS = 1900,
  parameter int PORT_STEP_PS = 100,
  parameter int SEQUENCE_FIRST_PS = -4975,
  parameter int SEQUENCE_LAST_PS = 9975,
  parameter int SEQUENCE_STEP_PS = 50,
  parameter int HOLD_CYCLES = 4,
  parameter int TIMEOUT_CYCLES = 200,
  parameter int QUIET_CYCLES = 20
);

  localparam logic [11:0] DET_FLOOR = 12'h01C;
  localparam logic [11:0] ID        = 12'h034;
  localparam logic [11:0] SEQUENCE  = 12'h400;
  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [1:0]  SLVERR    = 2'b10;

  // The block first sees a trial's access this many clk_half edges after the trial starts, which is as
  // far ahead of that edge as a fall can be placed.
  localparam int LEAD_EDGES = 4;

  // clocks, rising edges aligned
  reg clk_core = 1'b0;
  reg clk_half = 1'b0;
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.5;
    forever begin
      clk_half = 1'b1;
      #1;
      clk_half = 1'b0;
      #1;
    end
  end

  reg rst_core_n = 1'b0;
  reg rst_half_n = 1'b0;

  // block ports
  reg         axil_awvalid = 1'b0;
  reg  [11:0] axil_awaddr = '0;
  reg         axil_wvalid = 1'b0;
  reg  [31:0] axil_wdata = '0;
  reg  [3:0]  axil_wstrb = '0;
  reg         axil_arvalid = 1'b0;
  reg  [11:0] axil_araddr = '0;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire [1:0]  axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        coef_valid;
  wire        coef_last;
  wire [7:0]  coef_bin;
  wire [127:0] coef_data;
  wire        irq;
  wire [15:0] scan_out;

  minyar_ce dut (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .sample_valid(1'b0),
    .sample_start(1'b0),
    .sample_data(256'd0),
    .coef_valid(coef_valid),
    .coef_last(coef_last),
    .coef_bin(coef_bin),
    .coef_data(coef_data),
    .coef_ready(1'b1),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .irq(irq),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Master side of the wires. Every signal crosses with the same delay in both directions, as a
  // transport delay, so a ready that drops between edges reaches the master that much later.
  realtime delay = 0.0;

  reg         master_awvalid = 1'b0;
  reg  [11:0] master_awaddr = '0;
  reg         master_wvalid = 1'b0;
  reg  [31:0] master_wdata = '0;
  reg  [3:0]  master_wstrb = '0;
  reg         master_arvalid = 1'b0;
  reg  [11:0] master_araddr = '0;
  reg         seen_awready;
  reg         seen_wready;
  reg         seen_arready;
  reg         seen_bvalid;
  reg  [1:0]  seen_bresp;
  reg         seen_rvalid;
  reg  [31:0] seen_rdata;
  reg  [1:0]  seen_rresp;

  always @(master_awvalid) axil_awvalid <= #(delay) master_awvalid;
  always @(master_awaddr) axil_awaddr <= #(delay) master_awaddr;
  always @(master_wvalid) axil_wvalid <= #(delay) master_wvalid;
  always @(master_wdata) axil_wdata <= #(delay) master_wdata;
  always @(master_wstrb) axil_wstrb <= #(delay) master_wstrb;
  always @(master_arvalid) axil_arvalid <= #(delay) master_arvalid;
  always @(master_araddr) axil_araddr <= #(delay) master_araddr;
  always @(axil_awready) seen_awready <= #(delay) axil_awready;
  always @(axil_wready) seen_wready <= #(delay) axil_wready;
  always @(axil_arready) seen_arready <= #(delay) axil_arready;
  always @(axil_bvalid) seen_bvalid <= #(delay) axil_bvalid;
  always @(axil_bresp) seen_bresp <= #(delay) axil_bresp;
  always @(axil_rvalid) seen_rvalid <= #(delay) axil_rvalid;
  always @(axil_rdata) seen_rdata <= #(delay) axil_rdata;
  always @(axil_rresp) seen_rresp <= #(delay) axil_rresp;

  // core reset pulse of a trial
  realtime fall_time = 0.0;
  bit reset_busy = 1'b0;
  event start_pulse;

  always @(start_pulse) begin
    reset_busy = 1'b1;
    #(fall_time - $realtime);
    rst_core_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_busy = 1'b0;
  end

  // result of the last access
  bit        counted;
  int        counted_edge;
  int        responses;
  logic [1:0] response;
  logic [31:0] read_data;
  string     problem;

  // One access as the master sees it. A handshake counts when VALID and the delayed READY are high at a
  // clk_half edge, and the master drops VALID after it. Every response of either kind in the window is
  // counted, so a stray one from an earlier access fails this one. With a fall time, the access is
  // presented so that the block first sees it at the edge the fall is placed against.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit with_reset, input int fall_ps);
    bit address_owed;
    bit data_owed;
    int edge_count;
    int last_edge;
    int first_response;
    realtime start;

    counted = 1'b0;
    counted_edge = 0;
    responses = 0;
    response = 2'bxx;
    read_data = 'x;
    problem = "";
    first_response = 0;
    last_edge = 0;

    @(posedge clk_half);
    if (with_reset) begin
      start = $realtime;
      fall_time = start + 2.0 * LEAD_EDGES + fall_ps / 1000.0;
      -> start_pulse;
      repeat (LEAD_EDGES - 1) @(posedge clk_half);
    end

    // present
    address_owed = 1'b1;
    data_owed = write;
    if (write) begin
      master_awaddr <= address;
      master_awvalid <= 1'b1;
      master_wdata <= data;
      master_wstrb <= 4'b1111;
      master_wvalid <= 1'b1;
    end else begin
      master_araddr <= address;
      master_arvalid <= 1'b1;
    end

    for (edge_count = 1; ; edge_count++) begin
      @(posedge clk_half);

      // outputs known
      if (^{seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid} === 1'bx) begin
        problem = $sformatf("unknown port output at edge %0d (awready %b wready %b arready %b bvalid %b rvalid %b)",
                            edge_count, seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid);
        break;
      end

      // responses, owed only by an access counted at an earlier edge
      if (seen_bvalid || seen_rvalid) begin
        if (!counted || seen_bvalid != write || seen_rvalid == write) begin
          problem = $sformatf("%s response at edge %0d owed to no access", seen_bvalid ? "B" : "R", edge_count);
          break;
        end
        responses++;
        if (responses == 1) begin
          first_response = edge_count;
          response = write ? seen_bresp : seen_rresp;
          read_data = seen_rdata;
        end else begin
          problem = $sformatf("second %s response at edge %0d (first at edge %0d, %s, then %s)",
                              write ? "B" : "R", edge_count, first_response, code(response),
                              code(write ? seen_bresp : seen_rresp));
          break;
        end
      end

      // handshakes
      if (write) begin
        if (address_owed && seen_awready) begin
          address_owed = 1'b0;
          master_awvalid <= 1'b0;
        end
        if (data_owed && seen_wready) begin
          data_owed = 1'b0;
          master_wvalid <= 1'b0;
        end
      end else if (address_owed && seen_arready) begin
        address_owed = 1'b0;
        master_arvalid <= 1'b0;
      end
      if (!counted && !address_owed && !data_owed) begin
        counted = 1'b1;
        counted_edge = edge_count;
      end

      // end of the window
      if (!reset_busy && last_edge == 0)
        last_edge = edge_count;
      if (!counted && edge_count >= TIMEOUT_CYCLES) begin
        problem = $sformatf("not taken within %0d edges (address %s, data %s)", TIMEOUT_CYCLES,
                            address_owed ? "owed" : "taken", data_owed ? "owed" : "taken");
        break;
      end
      if (counted && responses == 0 && edge_count - counted_edge >= TIMEOUT_CYCLES) begin
        problem = $sformatf("counted at edge %0d, no %s response within %0d edges", counted_edge,
                            write ? "B" : "R", TIMEOUT_CYCLES);
        break;
      end
      if (responses == 1 && last_edge != 0 && edge_count >= first_response + QUIET_CYCLES
          && edge_count >= last_edge + QUIET_CYCLES)
        break;
    end

    master_awvalid <= 1'b0;
    master_wvalid <= 1'b0;
    master_arvalid <= 1'b0;
    if (problem == "" && ^response === 1'bx)
      problem = "response code unknown";
    if (problem == "" && !write && response == OKAY && ^read_data === 1'bx)
      problem = "read data unknown";
    wait (!reset_busy);
  endtask

  function automatic string code(input logic [1:0] value);
    case (value)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("resp %b", value);
    endcase
  endfunction

  // Both resets at their minimum lengths after a failed trial, then the readies back, because the master
  // may have dropped a VALID that the block never took.
  task automatic restart;
    master_awvalid <= 1'b0;
    master_wvalid <= 1'b0;
    master_arvalid <= 1'b0;
    wait (!reset_busy);
    @(negedge clk_half);
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_half);
        @(negedge clk_half);
        rst_half_n = 1'b1;
      end
    join
    wait_ready;
  endtask

  task automatic wait_ready;
    int edge_count;
    for (edge_count = 0; edge_count < TIMEOUT_CYCLES; edge_count++) begin
      @(posedge clk_half);
      if (seen_awready === 1'b1 && seen_wready === 1'b1 && seen_arready === 1'b1)
        return;
    end
    $display("fatal: readies not high within %0d edges after a reset", TIMEOUT_CYCLES);
    $display("PORT RESET FAIL");
    $finish;
  endtask

  // plain access, no reset, which must succeed
  bit plain_ok;

  task automatic plain(input bit write, input logic [11:0] address, input logic [31:0] data);
    access(write, address, data, 1'b0, 0);
    plain_ok = problem == "" && response == OKAY;
    if (problem == "" && response != OKAY)
      problem = $sformatf("plain %s of 0x%03h answered %s", write ? "write" : "read", address, code(response));
  endtask

  // per-case tally
  bit trace = 1'b0;
  int trials;
  int failures;
  int first_edge;
  int okay;
  int error;
  string tally;
  int failed_cases = 0;

  task automatic fail_point(input int case_number, input string where, input string what);
    failures++;
    $display("fail case %0d: %s: %s", case_number, where, what);
    restart;
  endtask

  task automatic case_line(input int case_number, input string name);
    if (failures == 0)
      $display("case %0d %s: PASS (%0d falls, %s)", case_number, name, trials, tally);
    else begin
      $display("case %0d %s: FAIL (%0d of %0d falls, %s)", case_number, name, failures, trials, tally);
      failed_cases++;
    end
  endtask

  function automatic realtime delay_of(input int index);
    case (index)
      0: return DELAY_0_PS / 1000.0;
      1: return DELAY_1_PS / 1000.0;
      default: return DELAY_2_PS / 1000.0;
    endcase
  endfunction

  // cases 1 and 2: register access against a fall before the edge that sees it
  task automatic register_case(input bit write);
    int choice;
    int early;
    string where;
    logic [31:0] value;

    trials = 0;
    failures = 0;
    first_edge = 0;
    for (choice = 0; choice < 3; choice++) begin
      delay = delay_of(choice);
      for (early = PORT_FIRST_PS; early <= PORT_LAST_PS; early += PORT_STEP_PS) begin
        trials++;
        value = {8'h00, 24'h5A0000 ^ (trials * 24'h010307)};
        where = $sformatf("delay %0d ps, fall %0d ps before the edge", $rtoi(delay * 1000.0 + 0.5), early);

        if (!write) begin
          plain(1'b1, DET_FLOOR, value);
          if (!plain_ok) begin
            fail_point(2, where, {"setup: ", problem});
            continue;
          end
        end

        access(write, DET_FLOOR, value, 1'b1, -early);
        if (problem != "") begin
          fail_point(write ? 1 : 2, where, problem);
          continue;
        end
        if (counted_edge == 1)
          first_edge++;
        if (trace)
          $display("trace case %0d: %s: counted at edge %0d, %s", write ? 1 : 2, where, counted_edge, code(response));
        if (response != OKAY) begin
          fail_point(write ? 1 : 2, where, $sformatf("answered %s at edge %0d", code(response), counted_edge));
          continue;
        end
        if (!write && read_data !== value) begin
          fail_point(2, where, $sformatf("read 0x%08h, DET_FLOOR holds 0x%08h", read_data, value));
          continue;
        end

        if (write) begin
          plain(1'b0, DET_FLOOR, 0);
          if (!plain_ok) begin
            fail_point(1, where, {"read back: ", problem});
            continue;
          end
          if (read_data !== value)
            fail_point(1, where, $sformatf("answered OKAY, DET_FLOOR reads 0x%08h, written 0x%08h", read_data, value));
        end
      end
    end
    tally = $sformatf("%0d counted at the first edge", first_edge);
  endtask

  // case 3: sequence write against a fall across the edge that sees it and the cycles after
  task automatic sequence_case;
    int choice;
    int offset;
    logic [7:0] index;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [1:0] answer;
    int taken_edge;
    string side;
    string where;

    trials = 0;
    failures = 0;
    okay = 0;
    error = 0;
    for (choice = 0; choice < 3; choice++) begin
      delay = delay_of(choice);
      for (offset = SEQUENCE_FIRST_PS; offset <= SEQUENCE_LAST_PS; offset += SEQUENCE_STEP_PS) begin
        trials++;
        index = trials * 37 + 5;
        address = SEQUENCE + {index, 2'b00};
        old_word = {8'hA0, index, 16'h0000} ^ trials;
        new_word = ~old_word;
        side = offset < 0 ? "before" : "after";
        where = $sformatf("delay %0d ps, fall %0d ps %s the edge, index %0d", $rtoi(delay * 1000.0 + 0.5),
                          offset < 0 ? -offset : offset, side, index);

        plain(1'b1, address, old_word);
        if (!plain_ok) begin
          fail_point(3, where, {"old word: ", problem});
          continue;
        end

        access(1'b1, address, new_word, 1'b1, offset);
        if (problem != "") begin
          fail_point(3, where, problem);
          continue;
        end
        if (response != OKAY && response != SLVERR) begin
          fail_point(3, where, $sformatf("answered %s", code(response)));
          continue;
        end
        answer = response;
        taken_edge = counted_edge;
        if (trace)
          $display("trace case 3: %s: counted at edge %0d, %s", where, taken_edge, code(answer));
        if (answer == OKAY)
          okay++;
        else
          error++;

        plain(1'b0, address, 0);
        if (!plain_ok) begin
          fail_point(3, where, {"read back: ", problem});
          continue;
        end
        if (read_data !== (answer == OKAY ? new_word : old_word))
          fail_point(3, where, $sformatf("counted at edge %0d, answered %s, word reads 0x%08h (old 0x%08h, new 0x%08h)",
                                         taken_edge, code(answer), read_data, old_word, new_word));
      end
    end
    tally = $sformatf("%0d OKAY, %0d SLVERR", okay, error);
  endtask

  // main
  initial begin
    if (DELAY_0_PS > BUDGET_PS || DELAY_1_PS > BUDGET_PS || DELAY_2_PS > BUDGET_PS
        || DELAY_0_PS < 0 || DELAY_1_PS < 0 || DELAY_2_PS < 0) begin
      $display("fatal: a master delay lies outside 0 to %0d ps", BUDGET_PS);
      $display("PORT RESET FAIL");
      $finish;
    end

    // Both pins are low from time 0 and rise after two edges of their own clock, the minimum lengths.
    fork
      begin
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_half);
        @(negedge clk_half);
        rst_half_n = 1'b1;
      end
    join
    wait_ready;

    // build check
    plain(1'b0, ID, 0);
    if (!plain_ok || read_data !== (32'h4D43_0100 | NUM_CMUL)) begin
      if (problem == "")
        problem = code(response);
      $display("fatal: ID read %s, 0x%08h, expected 0x%08h for NUM_CMUL %0d", problem, read_data,
               32'h4D43_0100 | NUM_CMUL, NUM_CMUL);
      $display("PORT RESET FAIL");
      $finish;
    end

    trace = $test$plusargs("trace");
    register_case(1'b1);
    case_line(1, "register write");
    register_case(1'b0);
    case_line(2, "register read");
    sequence_case;
    case_line(3, "sequence write");

    // nothing owed after the last access
    repeat (QUIET_CYCLES) begin
      @(posedge clk_half);
      if (seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0) begin
        $display("fail: response owed to no access after the last one (bvalid %b, rvalid %b)",
                 seen_bvalid, seen_rvalid);
        failed_cases++;
        break;
      end
    end

    $display("PORT RESET %s", failed_cases == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
