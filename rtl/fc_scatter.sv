// Bank scatter

module fc_scatter
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  lane0_valid,
  input  logic [2:0]            lane0_bank,
  input  logic                  lane1_valid,
  input  logic [2:0]            lane1_bank,
  input  logic [BANKS-1:0]      bank_room_two,
  output logic                  lane0_pop,
  output logic                  lane1_pop,
  output logic [BANKS-1:0]      push_lane0,
  output logic [BANKS-1:0]      push_lane1
);

  logic       same_bank;
  logic       room_two;
  logic       conflict;
  logic       lane1_first;

  // compare the target banks
  assign same_bank = lane0_valid & lane1_valid & (lane0_bank == lane1_bank);
  assign room_two = bank_room_two[lane0_bank];

  // resolve two heads for one bank
  // A bank queue always takes one entry, because its head issues every cycle. Both heads go in when it has room
  // for two, otherwise the lane without priority waits and gets priority at the next conflict.
  assign conflict = same_bank & ~room_two;
  assign lane0_pop = lane0_valid & ~(conflict & lane1_first);
  assign lane1_pop = lane1_valid & ~(conflict & ~lane1_first);

  // rotate the priority on a conflict
  always_ff @(posedge clk) begin
    if (reset) begin
      lane1_first <= 1'b0;
    end else if (conflict) begin
      lane1_first <= ~lane1_first;
    end
  end

  // steer the heads into the bank queues
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_lane0[b] = lane0_pop & (lane0_bank == 3'(b));
      push_lane1[b] = lane1_pop & (lane1_bank == 3'(b));
    end
  end

endmodule
