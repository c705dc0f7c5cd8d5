// AXI4-Lite master of the Minyar-CE testbench
`timescale 1ns/1ps

module axil_master (
  input  logic        clk,
  input  logic        drive_clk,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // A sequence access may wait 512 core cycles behind pass 1, so the limit is far above that.
  localparam int WAIT_LIMIT = 4000;

  longint half_cycle = 0;
  bit     write_busy = 0;
  bit     read_busy = 0;
  bit     write_reserved = 0;
  bit     read_reserved = 0;
  int     read_priority_waiting = 0;
  int     ready_delay_max = 0;
  bit [31:0] random_state = 32'h2545_F491;

  // Handshake times in clk_half cycles, for the tests that need them
  longint write_address_taken_at = 0;
  longint write_data_taken_at = 0;
  longint write_response_at = 0;
  longint read_address_taken_at = 0;
  longint read_response_at = 0;
  realtime write_presented_time = 0;
  realtime write_taken_time = 0;
  realtime write_response_time = 0;
  realtime read_presented_time = 0;
  realtime read_taken_time = 0;
  realtime read_response_time = 0;

  // Outstanding responses, kept from the handshakes alone
  bit address_seen = 0;
  bit data_seen = 0;
  bit write_owed = 0;
  bit read_owed = 0;
  bit started = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL axil_master, clk_half cycle %0d: %s", half_cycle, message);
    $fatal(1, "testbench failure");
  endfunction

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Keeps other callers off a channel until the reserving caller makes an immediate access
  task automatic reserve(input bit write_channel, input bit read_channel);
    if (write_channel)
      write_reserved = 1;
    if (read_channel)
      read_reserved = 1;
    while ((write_channel && write_busy) || (read_channel && read_busy))
      @(posedge clk);
  endtask

  function automatic void release_reservation();
    write_reserved = 0;
    read_reserved = 0;
  endfunction

  task automatic set_ready_delay(input int maximum, input int seed);
    ready_delay_max = maximum;
    random_state = 32'h2545_F491 ^ seed;
    if (random_state == 0)
      random_state = 1;
  endtask

  always @(posedge clk)
    half_cycle <= half_cycle + 1;

  // Responses only for accesses that were taken
  always @(posedge clk) begin
    if (!reset_n) begin
      address_seen <= 0;
      data_seen <= 0;
      write_owed <= 0;
      read_owed <= 0;
      started <= 1;
    end else if (started) begin
      if (bvalid && !write_owed)
        fail("bvalid with no write outstanding");
      if (rvalid && !read_owed)
        fail("rvalid with no read outstanding");
      if (bvalid && bready)
        write_owed <= 0;
      else if ((address_seen || (awvalid && awready)) && (data_seen || (wvalid && wready))) begin
        write_owed <= 1;
        address_seen <= 0;
        data_seen <= 0;
      end else begin
        address_seen <= address_seen || (awvalid && awready);
        data_seen <= data_seen || (wvalid && wready);
      end
      if (rvalid && rready)
        read_owed <= 0;
      else if (arvalid && arready)
        read_owed <= 1;
    end
  end

  // Inputs change half a clk_core period after the clk_half edge
  task automatic drive_point(input bit now);
    if (!now) begin
      @(posedge clk);
      @(negedge drive_clk);
    end
  endtask

  task automatic abandon_write();
    awvalid <= 0;
    wvalid <= 0;
    bready <= 0;
    write_busy = 0;
  endtask

  task automatic abandon_read();
    arvalid <= 0;
    rready <= 0;
    read_busy = 0;
  endtask

  // ok is 0 when a register-domain reset ended the access
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok, input bit now = 0);
    bit address_done;
    bit data_done;
    int waited;
    int delay;

    // An immediate access drives in the current time step, so its channel must already be free.
    if (now && write_busy)
      fail("bench: immediate write on a busy channel");
    while (!now && (write_busy || write_reserved))
      @(posedge clk);
    write_busy = 1;
    ok = 0;
    response = 2'b00;
    drive_point(now);
    write_presented_time = $realtime;
    awvalid <= 1;
    awaddr <= address;
    wvalid <= 1;
    wdata <= data;
    wstrb <= strobe;
    address_done = 0;
    data_done = 0;
    waited = 0;
    delay = (ready_delay_max > 0) ? random_below(ready_delay_max + 1) : 0;

    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (!reset_n) begin
        @(negedge drive_clk);
        abandon_write();
        return;
      end
      if (awvalid && awready) begin
        address_done = 1;
        write_address_taken_at = half_cycle;
      end
      if (wvalid && wready) begin
        data_done = 1;
        write_data_taken_at = half_cycle;
      end
      if (address_done && data_done)
        write_taken_time = $realtime;
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("write to 0x%03h not taken in %0d cycles", address, WAIT_LIMIT));
      @(negedge drive_clk);
      if (address_done)
        awvalid <= 0;
      if (data_done)
        wvalid <= 0;
    end

    bready <= (delay == 0);
    waited = 0;
    forever begin
      @(posedge clk);
      if (!reset_n) begin
        @(negedge drive_clk);
        abandon_write();
        return;
      end
      if (bvalid && bready) begin
        response = bresp;
        write_response_at = half_cycle;
        write_response_time = $realtime;
        break;
      end
      if (bvalid)
        delay--;
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no write response for 0x%03h in %0d cycles", address, WAIT_LIMIT));
      @(negedge drive_clk);
      if (delay <= 0)
        bready <= 1;
    end
    @(negedge drive_clk);
    bready <= 0;
    ok = 1;
    write_busy = 0;
  endtask

  // A priority read goes ahead of ordinary reads that are waiting
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok, input bit priority_read = 0, input bit now = 0);
    int waited;
    int delay;

    if (now && read_busy)
      fail("bench: immediate read on a busy channel");
    if (now) begin
    end else if (priority_read) begin
      read_priority_waiting++;
      while (read_busy || read_reserved)
        @(posedge clk);
      read_priority_waiting--;
    end else begin
      while (read_busy || read_priority_waiting > 0 || read_reserved)
        @(posedge clk);
    end
    read_busy = 1;
    ok = 0;
    data = '0;
    response = 2'b00;
    drive_point(now);
    read_presented_time = $realtime;
    arvalid <= 1;
    araddr <= address;
    waited = 0;
    delay = (ready_delay_max > 0) ? random_below(ready_delay_max + 1) : 0;

    forever begin
      @(posedge clk);
      if (!reset_n) begin
        @(negedge drive_clk);
        abandon_read();
        return;
      end
      if (arvalid && arready) begin
        read_address_taken_at = half_cycle;
        read_taken_time = $realtime;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("read of 0x%03h not taken in %0d cycles", address, WAIT_LIMIT));
    end
    @(negedge drive_clk);
    arvalid <= 0;
    rready <= (delay == 0);

    waited = 0;
    forever begin
      @(posedge clk);
      if (!reset_n) begin
        @(negedge drive_clk);
        abandon_read();
        return;
      end
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        read_response_at = half_cycle;
        read_response_time = $realtime;
        break;
      end
      if (rvalid)
        delay--;
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no read response for 0x%03h in %0d cycles", address, WAIT_LIMIT));
      @(negedge drive_clk);
      if (delay <= 0)
        rready <= 1;
    end
    @(negedge drive_clk);
    rready <= 0;
    ok = 1;
    read_busy = 0;
  endtask

endmodule
