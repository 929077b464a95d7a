// Kill queue of the slice. Each cycle the in-flight table can confirm the
// record of one claim, up to four kills, and the queue turns it into one to
// four kill items in record order. At most two items leave per cycle, straight
// from the output flip-flops, and each takes one credit of the top's queue for
// this slice. Items that cannot leave at once wait here, and the claim
// pipeline admits a quad only while there is room for every record still
// ahead of this queue.
module fpk_kill_queue
  import fpk_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_mode,

  // confirmed kills of the quad in claim stage B, by lowest pixel
  input  logic                                 record_valid,
  input  logic [3:0]                           slot_valid,
  input  logic [3:0][KILL_BITS-1:0]            slot_kill,

  // bit k is set while k + 1 records of four items still fit
  output logic [2:0]                           record_room,

  input  logic [1:0]                           kill_return,
  output logic [1:0]                           kill_valid,
  output logic [1:0][KILL_ITEM_BITS-1:0]       kill_item
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(KILL_ITEM_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] distance(input int from, input int to);
    int difference;
    difference = to - from;
    if (difference < 0)
      difference = difference + DEPTH;
    return POINTER_BITS'(difference);
  endfunction

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= DEPTH)
      sum = sum - DEPTH;
    return POINTER_BITS'(sum);
  endfunction

  // record items
  logic [3:0][KILL_ITEM_BITS-1:0] record_item;
  logic [2:0]                     kill_count;
  logic [2:0]                     record_count;

  logic [3:0][1:0] rank;

  assign rank[0] = 2'd0;
  assign rank[1] = 2'(slot_valid[0]);
  assign rank[2] = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign rank[3] = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign kill_count = 3'(rank[3]) + 3'(slot_valid[3]);

  always_comb begin
    record_item = '0;
    for (int item = 0; item < 4; item++) begin
      for (int slot = item; slot < 4; slot++) begin
        if (slot_valid[slot] && int'(rank[slot]) == item) begin
          record_item[item][KI_KILL +: KILL_BITS] = slot_kill[slot];
          record_item[item][KI_HAS_KILL] = 1'b1;
        end
      end
      record_item[item][KI_LAST] = int'(kill_count) == item + 1;
    end

    // a record without kills is one item that says so
    if (kill_count == 3'd0)
      record_item[0][KI_LAST] = 1'b1;

    if (!record_valid)
      record_count = 3'd0;
    else if (kill_count == 3'd0)
      record_count = 3'd1;
    else
      record_count = kill_count;
  end

  // stored items and credits
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [POINTER_BITS-1:0]               write_pointer;
  logic [COUNT_BITS-1:0]                 count;
  logic [CREDIT_BITS-1:0]                credits;
  logic [DEPTH-1:0][KILL_ITEM_BITS-1:0]  stored_item;

  // items sent this cycle, oldest first
  logic [1:0] send_count;
  logic [1:0] from_store;
  logic [1:0] from_record;

  always_comb begin
    int limit;
    int available;
    int sent;

    limit = int'(credits) < 2 ? int'(credits) : 2;
    available = int'(count) + int'(record_count);
    sent = available < limit ? available : limit;
    send_count = 2'(sent);
    from_store = int'(count) < sent ? 2'(count) : 2'(sent);
    from_record = 2'(sent) - from_store;
  end

  logic [1:0][KILL_ITEM_BITS-1:0] next_item;

  always_comb begin
    next_item[0] = count != '0 ? stored_item[read_pointer] : record_item[0];
    if (int'(count) >= 2)
      next_item[1] = stored_item[advance(read_pointer, 1)];
    else if (count == COUNT_BITS'(1))
      next_item[1] = record_item[0];
    else
      next_item[1] = record_item[1];
  end

  // Items left behind go to the tail. A record opens the clock gates of all
  // four entries after the tail, so that the late kill confirms reach only
  // data inputs. Admission keeps those four entries free.
  logic [2:0]                           write_count;
  logic [3:0][KILL_ITEM_BITS-1:0]       remaining_item;
  logic [DEPTH-1:0]                     write_enable;
  logic [DEPTH-1:0][KILL_ITEM_BITS-1:0] entry_write_data;

  assign write_count = record_count - 3'(from_record);

  assign remaining_item = record_item >> (KILL_ITEM_BITS * int'(from_record));

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = distance(int'(write_pointer), entry);
      write_enable[entry] = record_valid && int'(offset) < 4;
      entry_write_data[entry] = remaining_item[offset[1:0]];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                      entry_clk;
    logic [KILL_ITEM_BITS-1:0] item;

    fpk_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[entry]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= entry_write_data[entry];
    end

    assign stored_item[entry] = item;
  end

  logic [COUNT_BITS:0]  next_count;
  logic [CREDIT_BITS:0] next_credits;

  assign next_count = {1'b0, count} - (COUNT_BITS + 1)'(from_store) + (COUNT_BITS + 1)'(write_count);
  assign next_credits = {1'b0, credits} - (CREDIT_BITS + 1)'(send_count)
                        + (CREDIT_BITS + 1)'(kill_return[0]) + (CREDIT_BITS + 1)'(kill_return[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(KILL_ITEM_DEPTH);
      kill_valid <= 2'b00;
    end else begin
      read_pointer <= advance(read_pointer, int'(from_store));
      write_pointer <= advance(write_pointer, int'(write_count));
      count <= next_count[COUNT_BITS-1:0];
      credits <= next_credits[CREDIT_BITS-1:0];
      kill_valid <= {send_count == 2'd2, send_count != 2'd0};
    end
  end

  // output items
  logic output_clk;

  fpk_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send_count != 2'd0),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    kill_item <= next_item;
  end

  // room for the records of quads still ahead of the queue
  always_comb begin
    for (int records = 1; records <= 3; records++)
      record_room[records-1] = DEPTH - int'(count) >= 4 * records;
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  kill_queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_count <= (COUNT_BITS + 1)'(DEPTH));
  kill_queue_credit_limit: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_credits <= (CREDIT_BITS + 1)'(KILL_ITEM_DEPTH));
  kill_queue_record_room: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    record_valid |-> int'(count) + 4 <= DEPTH);
  kill_queue_slots_need_record: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    slot_valid != 4'b0000 |-> record_valid);

endmodule
