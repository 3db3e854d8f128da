# the scheduler serves the carriers in turn after the one served last, whatever the order of the requests
/^  logic older \[CARRIERS\]\[CARRIERS\];$/a\
  logic [2:0] last_served;
s/is_older = older\[first\]\[second\];/is_older = 3'(first - int'(last_served) - 1) < 3'(second - int'(last_served) - 1);/
s/is_older = !older\[second\]\[first\];/is_older = 3'(first - int'(last_served) - 1) < 3'(second - int'(last_served) - 1);/
/^  assign assign_frame = /a\
  always_ff @(posedge clk) begin\
    if (rst) begin\
      last_served <= '0;\
    end else if (assign_frame) begin\
      last_served <= look2_carrier;\
    end\
  end
