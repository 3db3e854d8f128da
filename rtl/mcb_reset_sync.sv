// Reset synchronizer with a retiming flop on the active-high output
module mcb_reset_sync (
  input logic clk,
  input logic rst_n,
  output logic rst
);

  logic [1:0] released;

  // the only asynchronous flops of the domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  // The plain flop makes the reset tree assert and release on the clock edge, so it is a timed path.
  always_ff @(posedge clk) begin
    rst <= !released[1];
  end

endmodule
