// Command acknowledge toggle

module fc_toggle_acknowledge #(
  parameter int PAYLOAD_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clear_toggle,
  input  logic                      peer_reset,
  input  logic                      request_toggle,
  input  logic [PAYLOAD_WIDTH-1:0]  request_payload,
  output logic                      command_valid,
  input  logic                      take,
  output logic [PAYLOAD_WIDTH-1:0]  command,
  input  logic                      finish,
  input  logic [RESPONSE_WIDTH-1:0] finish_response,
  output logic                      acknowledge_toggle,
  output logic [RESPONSE_WIDTH-1:0] acknowledge_response
);

  logic request_sync;
  logic active;
  logic current;
  logic taken_toggle;
  logic peer_in_reset;

  // Bring the request toggle and the requester's reset over
  fc_sync u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  fc_sync u_peer_reset_sync (
    .clk(clk),
    .data_in(peer_reset),
    .data_out(peer_in_reset)
  );

  // Offer a new command while the requester is out of reset
  assign command_valid = !peer_in_reset && !active && (request_sync != acknowledge_toggle);

  // Offer the held payload, stable while command_valid is high
  assign command = request_payload;

  // Track the command in progress
  // A requester reset during the command makes it stale. It still runs to its
  // end, but its acknowledge is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      current <= 1'b0;
      taken_toggle <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      current <= 1'b1;
      taken_toggle <= request_sync;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (peer_in_reset) begin
        current <= 1'b0;
      end
    end
  end

  // Acknowledge a current command
  // The toggle has no plain reset. clear_toggle comes late in a reset of this
  // domain, after the requester has blocked the handshake, and a requester
  // reset clears it while the requester ignores it.
  always_ff @(posedge clk) begin
    if (clear_toggle || peer_in_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish && current) begin
      acknowledge_toggle <= taken_toggle;
    end
  end

  // Hold the response with the toggle
  always_ff @(posedge clk) begin
    if (finish && current && !peer_in_reset) begin
      acknowledge_response <= finish_response;
    end
  end

endmodule
