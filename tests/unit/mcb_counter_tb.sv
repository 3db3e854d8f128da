// Event counter: both halves, the carry between them, the wrap at 2^32 and the clear
module mcb_counter_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic event_in = 1'b0;
  logic [31:0] count;

  always #5 clk = ~clk;

  mcb_counter dut (
    .clk(clk),
    .rst(rst),
    .event_in(event_in),
    .count(count)
  );

  logic [31:0] expected = '0;
  longint events = 0;
  int errors = 0;
  int carries = 0;

  // One cycle: the value after the last edge is checked, then the inputs of the next edge are driven.
  task automatic step(input bit clear, input bit event_bit);
    @(negedge clk);
    if (count !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: after %0d events: count 0x%08x, expected 0x%08x", events, count, expected);
      end
      expected = count;
    end
    rst = clear;
    event_in = event_bit;
    if (clear) begin
      expected = '0;
    end else if (event_bit) begin
      carries += (expected[15:0] == 16'hFFFF);
      expected++;
      events++;
    end
  endtask

  task automatic count_events(input longint total, input int percent);
    longint done;
    done = 0;
    while (done < total) begin
      bit event_bit;
      event_bit = ($urandom_range(99) < percent);
      step(1'b0, event_bit);
      done += event_bit;
    end
  endtask

  // The RTL has no load port, so a start value is forced onto the register for one edge, with no event. The carry
  // flag then follows the forced value, as it would have after counting there.
  logic [31:0] start_value;

  task automatic preset(input logic [31:0] value);
    @(negedge clk);
    rst = 1'b0;
    event_in = 1'b0;
    start_value = value;
    force dut.count = start_value;
    @(negedge clk);
    release dut.count;
    expected = value;
  endtask

  initial begin
    // clear
    repeat (3) step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);

    // from reset through the first two carries, events at random
    count_events(2 * 65536 + 100, 70);
    if (count[31:16] != 16'd2) begin
      errors++;
      $display("ERROR: upper half %0d after %0d events", count[31:16], events);
    end

    // back to back across the carry, and a carry that waits at 0xFFFF for its event
    preset(32'h0002_FFF0);
    count_events(40, 100);
    preset(32'h0003_FFFE);
    step(1'b0, 1'b1);
    repeat (5) step(1'b0, 1'b0);
    step(1'b0, 1'b1);
    step(1'b0, 1'b1);

    // every bit of the upper increment: upper halves 2^k - 1 carry into bit k
    for (int k = 0; k < 16; k++) begin
      preset({16'((32'd1 << k) - 1), 16'hFFF8});
      count_events(16, 80);
    end
    repeat (20) begin
      preset({16'($urandom), 16'hFFF0 + 16'($urandom_range(15))});
      count_events(40, 60);
    end

    // the wrap at 2^32
    preset(32'hFFFF_FFF0);
    count_events(40, 100);

    // The clear wins over an event, also with the carry flag set.
    preset(32'h1234_FFFF);
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);
    count_events(200, 90);
    preset(32'h0000_8000);
    count_events(20, 50);
    step(1'b1, 1'b0);
    count_events(20, 50);
    step(1'b0, 1'b0);

    $display("%0d events, %0d carries into the upper half", events, carries);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
