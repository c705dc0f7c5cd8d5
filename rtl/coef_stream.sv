// The coefficient stream keeps the two coefficient memories as a ring of 256 entries, written by the
// inversion and read back in the same stream order, and a write is accepted only while fewer than 256
// bins are unread. A write takes the memories ahead of a read. Reads are issued on registered credit
// into the port register or the two-entry skid buffer behind it, so the late coef_ready only enables
// the port register and picks the skid state of the next cycle.
module coef_stream (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         coef_write,
  input  logic [7:0]   coef_write_bin,
  input  logic [127:0] coef_write_data,
  output logic         coef_write_ready,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [7:0]   coef_bin,
  output logic         coef_last,
  output logic [127:0] coef_data,

  output logic         last_accepted,
  output logic         pending
);

  // ring occupancy
  logic [8:0] stored;
  logic [7:0] read_bin;
  logic       write_taken;
  logic       fetch;

  // The reset term can cut a write between edges, so the macro and the queue in the bin unit may
  // disagree about the last word. The same reset empties the ring and the queue, so that word is never
  // read.
  assign coef_write_ready = ~stored[8] & ~reset;
  assign write_taken = coef_write & coef_write_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      read_bin <= 8'd128;
    end else begin
      if (write_taken & ~fetch) begin
        stored <= stored + 9'd1;
      end else if (fetch & ~write_taken) begin
        stored <= stored - 9'd1;
      end
      if (fetch) begin
        read_bin <= read_bin + 8'd1;
      end
    end
  end

  // memory port, write first
  assign mem_ce = write_taken | fetch;
  assign mem_we = write_taken;
  assign mem_addr = write_taken ? coef_write_bin : read_bin;
  assign mem_wdata = coef_write_data;

  // fetch credit
  // A read lands at the end of the next cycle. It is issued only while the port register, the skid
  // buffer and the read in flight hold at most two bins, so it always finds room even if coef_ready
  // stays low. Two bins in hand still allow a read every cycle at full rate.
  logic       fetch_valid;
  logic [7:0] fetch_bin;
  logic [1:0] skid_count;
  logic [1:0] held;

  assign held = 2'(coef_valid) + skid_count + 2'(fetch_valid);
  assign fetch = (stored != 9'd0) & ~write_taken & (held <= 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
    end
    fetch_bin <= read_bin;
  end

  // skid buffer
  // Every landing bin is written into the slot under the write pointer, and the pointer moves on
  // only if the port register does not take that bin. coef_ready arrives at mid-cycle, so the skid
  // state is registered for both outcomes, with the port register moving or held, and port_moved
  // selects one of them in the next cycle.
  logic         port_moved;
  logic [1:0]   count_if_moved;
  logic [1:0]   count_if_held;
  logic         write_slot_if_moved;
  logic         write_slot_if_held;
  logic         read_slot_if_moved;
  logic         read_slot_if_held;
  logic         skid_empty;
  logic         skid_full;
  logic         skid_write_slot;
  logic         skid_read_slot;
  logic [7:0]   skid_bin [2];
  logic [127:0] skid_data [2];
  logic [1:0]   skid_clk;
  logic [1:0]   skid_write;

  assign skid_count = port_moved ? count_if_moved : count_if_held;
  assign skid_write_slot = port_moved ? write_slot_if_moved : write_slot_if_held;
  assign skid_read_slot = port_moved ? read_slot_if_moved : read_slot_if_held;
  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      count_if_moved <= '0;
      count_if_held <= '0;
      write_slot_if_moved <= 1'b0;
      write_slot_if_held <= 1'b0;
      read_slot_if_moved <= 1'b0;
      read_slot_if_held <= 1'b0;
    end else begin
      count_if_moved <= skid_empty ? 2'd0 : skid_count + 2'(fetch_valid) - 2'd1;
      count_if_held <= skid_count + 2'(fetch_valid);
      write_slot_if_moved <= skid_write_slot ^ (fetch_valid & ~skid_empty);
      write_slot_if_held <= skid_write_slot ^ fetch_valid;
      read_slot_if_moved <= skid_read_slot ^ ~skid_empty;
      read_slot_if_held <= skid_read_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_skid
    logic [7:0]   bin;
    logic [127:0] data;

    assign skid_write[slot] = fetch_valid & (skid_write_slot == 1'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write[slot]),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (skid_clk[slot])
    );

    always_ff @(posedge skid_clk[slot]) begin
      bin <= fetch_bin;
      data <= mem_rdata;
    end

    assign skid_bin[slot] = bin;
    assign skid_data[slot] = data;
  end

  // port register
  logic         port_load;
  logic         next_valid;
  logic [7:0]   next_bin;
  logic [127:0] next_data;
  logic         head_clk;

  assign port_load = coef_ready | ~coef_valid;
  assign next_valid = ~skid_empty | fetch_valid;
  assign next_bin = skid_empty ? fetch_bin : skid_bin[skid_read_slot];
  assign next_data = skid_empty ? mem_rdata : skid_data[skid_read_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_moved <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      port_moved <= port_load;
      coef_valid <= ~port_load | next_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (port_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    coef_bin <= next_bin;
    coef_last <= next_bin == 8'd127;
    coef_data <= next_data;
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= coef_valid & coef_ready & coef_last;
    end
  end

  assign pending = (stored != 9'd0) | fetch_valid | ~skid_empty | coef_valid;

  // hazards
  always @(posedge clk) begin
    if (!reset && fetch_valid) begin
      assert (!skid_full)
        else $error("coef_stream: a read landed on a full skid buffer");
    end
  end

endmodule
