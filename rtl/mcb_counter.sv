// Event counter, 32 bits, wrapping. The upper half counts on a registered carry flag, so the increment
// never ripples across all 32 bits in one cycle and the value reads consistently in every cycle.
module mcb_counter (
  input logic clk,
  input logic rst,
  input logic event_in,
  output logic [31:0] count
);

  logic [15:0] low_next;
  logic low_full;

  assign low_next = count[15:0] + 16'(event_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      low_full <= 1'b0;
    end else begin
      count[15:0] <= low_next;
      low_full <= low_next == 16'hFFFF;
      if (event_in && low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
