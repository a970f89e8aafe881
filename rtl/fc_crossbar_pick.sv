// Two-of-eight rotating pick

module fc_crossbar_pick (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] request,
  input  logic [1:0] lane_open,
  output logic [7:0] lane0_grant,
  output logic [7:0] lane1_grant
);

  logic [7:0] priority_mask;
  logic [7:0] upper;
  logic [7:0] lower;
  logic [7:0] upper_first;
  logic [7:0] lower_first;
  logic [7:0] upper_reversed;
  logic [7:0] lower_reversed;
  logic [7:0] upper_last;
  logic [7:0] lower_last;
  logic [7:0] first;
  logic [7:0] last;
  logic       pair;
  logic [7:0] granted;
  logic [7:0] next_mask;

  // Split the requests at the rotating pointer
  // priority_mask marks the ports at and after the pointer. The first pick is
  // the lowest request in rotated order and the second the highest, found in
  // parallel from both ends.
  assign upper = request & priority_mask;
  assign lower = request & ~priority_mask;

  assign upper_first = upper & (~upper + 8'd1);
  assign lower_first = lower & (~lower + 8'd1);
  assign first = (upper != 8'd0) ? upper_first : lower_first;

  assign upper_reversed = {<<{upper}};
  assign lower_reversed = {<<{lower}};
  assign upper_last = {<<{upper_reversed & (~upper_reversed + 8'd1)}};
  assign lower_last = {<<{lower_reversed & (~lower_reversed + 8'd1)}};
  assign last = (lower != 8'd0) ? lower_last : upper_last;

  // Flag two or more requests, in parallel with the picks
  assign pair = (request & (request - 8'd1)) != 8'd0;

  // Give the picks to the lanes that have credit
  always_comb begin
    lane0_grant = 8'd0;
    lane1_grant = 8'd0;
    if (lane_open[0]) begin
      lane0_grant = first;
      if (lane_open[1] && pair) begin
        lane1_grant = last;
      end
    end else if (lane_open[1]) begin
      lane1_grant = first;
    end
  end

  // Move the pointer past the first pick
  assign granted = lane0_grant | lane1_grant;

  always_comb begin
    next_mask = 8'd0;
    for (int i = 1; i < 8; i++) begin
      next_mask[i] = (first & ((8'd1 << i) - 8'd1)) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 8'hFF;
    end else if (granted != 8'd0) begin
      priority_mask <= next_mask;
    end
  end

endmodule
