// Update crossbar

module fc_crossbar
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0][3:0]       head_request,
  input  logic [7:0][43:0]      head_word,
  output logic [7:0]            pop,
  input  logic [3:0][1:0]       credit_return,
  output logic [3:0][1:0]       lane_valid,
  output logic [3:0][1:0][43:0] lane_data
);

  localparam logic [3:0] CREDIT_FULL = 4'(LANE_FIFO_DEPTH);

  logic [3:0][7:0]      request;
  logic [3:0][1:0]      lane_open;
  logic [3:0][1:0][7:0] grant;
  logic [3:0][1:0][3:0] credit;
  logic [3:0][1:0][43:0] selected;

  // Pick up to two updates for each partition
  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar i = 0; i < 8; i++) begin : g_port
      assign request[p][i] = head_request[i][p];
    end

    // Open a lane while a credit is left after the send still being counted
    for (genvar l = 0; l < 2; l++) begin : g_open
      assign lane_open[p][l] = credit[p][l] != 4'd0 && !(credit[p][l] == 4'd1 && lane_valid[p][l]);
    end

    fc_crossbar_pick u_pick (
      .clk(clk),
      .reset(reset),
      .request(request[p]),
      .lane_open(lane_open[p]),
      .lane0_grant(grant[p][0]),
      .lane1_grant(grant[p][1])
    );
  end

  // Pop every granted head
  always_comb begin
    pop = 8'd0;
    for (int p = 0; p < 4; p++) begin
      pop = pop | grant[p][0] | grant[p][1];
    end
  end

  // Select the granted words
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 2; l++) begin
        selected[p][l] = 44'd0;
        for (int i = 0; i < 8; i++) begin
          selected[p][l] = selected[p][l] | ({44{grant[p][l][i]}} & head_word[i]);
        end
      end
    end
  end

  // Register the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < 2; l++) begin
          lane_valid[p][l] <= grant[p][l] != 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 2; l++) begin
        if (grant[p][l] != 8'd0) begin
          lane_data[p][l] <= selected[p][l];
        end
      end
    end
  end

  // Count the credits of each lane
  // A send is subtracted a cycle late, from the lane register, so that the
  // count does not wait for the pick.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < 2; l++) begin
          credit[p][l] <= CREDIT_FULL;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < 2; l++) begin
          credit[p][l] <= credit[p][l] + 4'(credit_return[p][l]) - 4'(lane_valid[p][l]);
        end
      end
    end
  end

endmodule
