// Kill merge. Each slice sends its claim records as kill items into a queue
// of its own here, and the order FIFO says from which slice the next record
// comes. Every cycle we walk the four oldest records, taking items while at
// most two of them are kills and kill credits allow, into the kill-out
// register. A slice queue shows only its two oldest items, so two records of
// one slice can retire in one cycle when the first is a single item.
module fpk_kill_merge
  import fpk_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       reset,
  input  logic                                       test_mode,

  // order FIFO writes from the distributor
  input  logic [1:0]                                 order_valid,
  input  logic [1:0][2:0]                            order_slice,
  output logic [$clog2(ORDER_DEPTH+1)-1:0]           order_count,

  // slices
  input  logic [SLICES-1:0][1:0]                     item_valid,
  input  logic [SLICES-1:0][1:0][KILL_ITEM_BITS-1:0] item,
  output logic [SLICES-1:0][1:0]                     kill_return,

  // kill-out port
  output logic [1:0]                                 kill_valid,
  output logic [KILL_BITS-1:0]                       kill_data0,
  output logic [KILL_BITS-1:0]                       kill_data1,
  input  logic [1:0]                                 kill_credit,

  // credits held now, and kills sent at the previous edge
  output logic [$clog2(KILL_CREDITS+1)-1:0]          credits,
  output logic [1:0]                                 sent
);

  localparam int CREDIT_BITS = $clog2(KILL_CREDITS + 1);

  // order FIFO
  logic [3:0]                   retire;
  logic [3:0]                   record_valid;
  logic [3:0][SLICES-1:0]       record_slice;

  fpk_order_fifo u_order_fifo (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .write_valid(order_valid),
    .write_slice(order_slice),
    .retire     (retire),
    .head_valid (record_valid),
    .head_slice (record_slice),
    .count      (order_count)
  );

  // slice queues
  logic [SLICES-1:0][1:0]                     item_pop;
  logic [SLICES-1:0][1:0]                     head_valid;
  logic [SLICES-1:0][1:0][KILL_ITEM_BITS-1:0] head_item;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    fpk_item_queue u_queue (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .in_valid   (item_valid[slice]),
      .in_item    (item[slice]),
      .pop        (item_pop[slice]),
      .head_valid (head_valid[slice]),
      .head_item  (head_item[slice]),
      .kill_return(kill_return[slice])
    );
  end

  // merge walk
  // A record that follows an earlier record of its slice starts at that
  // slice's second item and can take only that one this cycle, and a third
  // record of one slice waits. When the earlier record took both items they
  // were both kills, so the budget is spent and the item is not taken twice.
  logic [1:0]                kill_budget;
  logic [1:0]                kill_total;
  logic [1:0][KILL_BITS-1:0] kill_out;

  assign kill_budget = credits >= CREDIT_BITS'(2) ? 2'd2 : credits[1:0];

  always_comb begin
    logic going;

    going = 1'b1;
    kill_total = 2'd0;
    kill_out = '0;
    retire = 4'b0000;
    item_pop = '0;

    for (int record = 0; record < 4; record++) begin
      logic [SLICES-1:0]              slice;
      logic                           earlier_one;
      logic                           earlier_two;
      logic [1:0]                     window_valid;
      logic [1:0][KILL_ITEM_BITS-1:0] window;
      logic                           first_valid;
      logic                           second_valid;
      logic [KILL_ITEM_BITS-1:0]      first;
      logic [KILL_ITEM_BITS-1:0]      second;
      logic                           take_first;
      logic                           take_second;

      slice = record_slice[record];
      earlier_one = 1'b0;
      earlier_two = 1'b0;
      for (int older = 0; older < record; older++) begin
        if ((record_slice[older] & slice) != '0) begin
          earlier_two = earlier_two | earlier_one;
          earlier_one = 1'b1;
        end
      end

      window_valid = 2'b00;
      window = '0;
      for (int index = 0; index < SLICES; index++) begin
        window_valid = window_valid | ({2{slice[index]}} & head_valid[index]);
        window = window | ({2 * KILL_ITEM_BITS{slice[index]}} & head_item[index]);
      end

      if (earlier_one) begin
        first = window[1];
        first_valid = window_valid[1] & ~earlier_two;
        second = window[1];
        second_valid = 1'b0;
      end else begin
        first = window[0];
        first_valid = window_valid[0];
        second = window[1];
        second_valid = window_valid[1];
      end
      first_valid = first_valid & record_valid[record] & going;

      take_first = first_valid & (~first[KI_HAS_KILL] | (kill_total < kill_budget));
      if (take_first & first[KI_HAS_KILL]) begin
        kill_out[kill_total[0]] = first[KI_KILL +: KILL_BITS];
        kill_total = kill_total + 2'd1;
      end

      take_second = take_first & ~first[KI_LAST] & second_valid
                    & (~second[KI_HAS_KILL] | (kill_total < kill_budget));
      if (take_second & second[KI_HAS_KILL]) begin
        kill_out[kill_total[0]] = second[KI_KILL +: KILL_BITS];
        kill_total = kill_total + 2'd1;
      end

      for (int index = 0; index < SLICES; index++) begin
        if (slice[index] & take_first)
          item_pop[index][earlier_one] = 1'b1;
        if (slice[index] & take_second)
          item_pop[index][1] = 1'b1;
      end

      going = take_second ? second[KI_LAST] : take_first & first[KI_LAST];
      retire[record] = going;
    end
  end

  // kill-out register
  // The pin clears kill_valid at the first edge of a reset, ahead of the
  // reset pipeline.
  logic kill_clk;

  always_ff @(posedge clk) begin
    if (reset | ~rst_n)
      kill_valid <= 2'b00;
    else
      kill_valid <= {kill_total == 2'd2, kill_total != 2'd0};
  end

  fpk_clock_gate u_kill_gate (
    .clk        (clk),
    .enable     (|head_valid),
    .test_enable(test_mode),
    .gated_clk  (kill_clk)
  );

  always_ff @(posedge kill_clk) begin
    kill_data0 <= kill_out[0];
    kill_data1 <= kill_out[1];
  end

  // kill-out credits
  // Credits that arrive during reset are dropped, because the front end's kill
  // buffer is reset with the block. The pin clears them at once, since the
  // reset pipeline reaches this counter two edges later.
  logic [1:0]           credit_return;
  logic [CREDIT_BITS:0] next_credits;

  assign next_credits = {1'b0, credits} - (CREDIT_BITS + 1)'(kill_total)
                        + (CREDIT_BITS + 1)'(credit_return[0]) + (CREDIT_BITS + 1)'(credit_return[1]);

  always_ff @(posedge clk) begin
    if (~rst_n)
      credit_return <= 2'b00;
    else
      credit_return <= kill_credit;
  end

  always_ff @(posedge clk) begin
    if (reset | ~rst_n)
      credits <= CREDIT_BITS'(KILL_CREDITS);
    else
      credits <= next_credits[CREDIT_BITS-1:0];
  end

  // kills sent, for the counter
  always_ff @(posedge clk) begin
    if (reset)
      sent <= 2'b00;
    else
      sent <= kill_valid;
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  kill_credit_limit: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_credits <= (CREDIT_BITS + 1)'(KILL_CREDITS));
  kill_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    kill_valid[1] |-> kill_valid[0]);

endmodule
