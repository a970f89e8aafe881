// Command request toggle

module fc_toggle_request #(
  parameter int PAYLOAD_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clear_toggle,
  input  logic                      block,
  input  logic                      send,
  input  logic [PAYLOAD_WIDTH-1:0]  send_payload,
  output logic                      request_toggle,
  output logic [PAYLOAD_WIDTH-1:0]  request_payload,
  input  logic                      acknowledge_toggle,
  input  logic [RESPONSE_WIDTH-1:0] acknowledge_response,
  output logic                      complete,
  output logic [RESPONSE_WIDTH-1:0] response
);

  logic acknowledge_sync;
  logic waiting;

  // Bring the acknowledge toggle over
  fc_sync u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  // Flip the toggle per command
  // The toggle has no plain reset. clear_toggle comes late in a reset of this
  // domain, and block while the other domain is in reset, so that neither
  // reset can make the two toggles differ.
  always_ff @(posedge clk) begin
    if (clear_toggle || block) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  // Hold the payload until the next command
  always_ff @(posedge clk) begin
    if (send) begin
      request_payload <= send_payload;
    end
  end

  // Wait for the matching acknowledge
  assign complete = waiting && !block && (acknowledge_sync == request_toggle);

  always_ff @(posedge clk) begin
    if (reset || block) begin
      waiting <= 1'b0;
    end else if (send) begin
      waiting <= 1'b1;
    end else if (complete) begin
      waiting <= 1'b0;
    end
  end

  // Capture the held response
  always_ff @(posedge clk) begin
    if (complete) begin
      response <= acknowledge_response;
    end
  end

endmodule
