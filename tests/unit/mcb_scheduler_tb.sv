// Unit testbench: scheduler, ACM table and output crossbar with stand-in engines
module mcb_scheduler_tb;
  import mcb_pkg::*;

  localparam int ENGINES = 4;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  // stimulus
  logic [CARRIERS-1:0] car_req;
  logic [PROFILE_W-1:0] car_profile [CARRIERS];
  logic [CARRIERS-1:0] car_credit;
  logic acc_req;
  logic acc_write;
  logic [7:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [ENGINES-1:0] engine_hold;
  int send_percent;

  // unit connections
  logic acm_rd_en;
  logic [7:0] acm_rd_addr;
  logic acm_rd_entry_valid;
  logic [15:0] acm_rd_beats;
  logic acc_done;
  logic [31:0] acc_rdata;
  logic [CREDIT_W-1:0] credit [CARRIERS];
  logic [CARRIERS-1:0] credit_take;
  logic [BEATS_W-1:0] credit_take_beats;
  logic [CARRIERS-1:0] frame_end;
  logic [ENGINES-1:0] frame_ready;
  logic [ENGINES-1:0] frame_valid;
  frame_t frame;
  logic [CARRIERS-1:0] event_frame;
  logic [CARRIERS-1:0] event_req_dropped;
  logic [CARRIERS-1:0] event_req_invalid;
  logic [ENGINES-1:0] out_valid;
  logic [ENGINES-1:0] out_sof;
  logic [ENGINES-1:0] out_eof;
  logic [2:0] out_carrier [ENGINES];
  logic [127:0] out_data [ENGINES];
  logic [127:0] car_data [CARRIERS];
  logic [CARRIERS-1:0] car_valid;
  logic [CARRIERS-1:0] car_sof;
  logic [CARRIERS-1:0] car_eof;
  logic [CARRIERS-1:0] car_ready;

  mcb_scheduler #(.ENGINES(ENGINES)) u_scheduler (
    .clk(clk), .rst(rst), .car_req(car_req), .car_profile(car_profile),
    .acm_rd_en(acm_rd_en), .acm_rd_addr(acm_rd_addr), .acm_rd_entry_valid(acm_rd_entry_valid),
    .acm_rd_beats(acm_rd_beats), .credit(credit), .credit_take(credit_take),
    .credit_take_beats(credit_take_beats), .frame_end(frame_end), .frame_ready(frame_ready),
    .frame_valid(frame_valid), .frame(frame), .event_frame(event_frame),
    .event_req_dropped(event_req_dropped), .event_req_invalid(event_req_invalid)
  );

  mcb_acm_table u_acm_table (
    .clk(clk), .rst(rst), .rd_en(acm_rd_en), .rd_addr(acm_rd_addr),
    .rd_entry_valid(acm_rd_entry_valid), .rd_beats(acm_rd_beats), .acc_req(acc_req),
    .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  mcb_out_xbar #(.ENGINES(ENGINES)) u_out_xbar (
    .clk(clk), .rst(rst), .scan_en(scan_en), .out_valid(out_valid), .out_sof(out_sof),
    .out_eof(out_eof), .out_carrier(out_carrier), .out_data(out_data), .car_data(car_data),
    .car_valid(car_valid), .car_sof(car_sof), .car_eof(car_eof), .car_ready(car_ready),
    .car_credit(car_credit), .credit(credit), .credit_take(credit_take),
    .credit_take_beats(credit_take_beats), .frame_end(frame_end)
  );

  // checking state
  int errors = 0;
  int frames_assigned [CARRIERS];
  int frames_seen [CARRIERS];
  int requests_made [CARRIERS];
  int dropped_count [CARRIERS];
  int invalid_count [CARRIERS];
  int credit_ref [CARRIERS];
  bit restart_expected [CARRIERS];
  int acm_now [256];
  int acm_before [256];
  int profile_asked [CARRIERS][$];
  bit credit_known = 0;
  int order [$];
  int event_frames = 0;

  typedef struct {
    int beats;
    int serial;
  } expected_t;

  expected_t expected [CARRIERS][$];

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // stand-in engines: take a frame, send its beats with random gaps
  logic [ENGINES-1:0] engine_busy;
  int engine_left [ENGINES];
  int engine_index [ENGINES];
  int engine_serial [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      out_valid[e] <= 1'b0;
      out_sof[e] <= 1'b0;
      out_eof[e] <= 1'b0;
      if (rst) begin
        engine_busy[e] <= 1'b0;
        frame_ready[e] <= 1'b0;
      end else if (frame_valid[e]) begin
        engine_busy[e] <= 1'b1;
        frame_ready[e] <= 1'b0;
        out_carrier[e] <= frame.carrier;
        engine_left[e] <= int'(frame.beats);
        engine_index[e] <= 0;
        engine_serial[e] <= frames_assigned[frame.carrier] - 1;
      end else if (engine_busy[e]) begin
        if ($urandom_range(99) < send_percent) begin
          out_valid[e] <= 1'b1;
          out_sof[e] <= engine_index[e] == 0;
          out_eof[e] <= engine_left[e] == 1;
          out_data[e] <= {32'(out_carrier[e]), 32'(engine_serial[e]), 32'(engine_index[e]), 32'(e)};
          engine_index[e] <= engine_index[e] + 1;
          engine_left[e] <= engine_left[e] - 1;
          engine_busy[e] <= engine_left[e] != 1;
        end
      end else begin
        frame_ready[e] <= !engine_hold[e];
      end
    end
  end

  // monitors, sampled away from the clock edge
  int port_count [CARRIERS];
  bit port_open [CARRIERS];
  expected_t port_frame [CARRIERS];
  logic [CREDIT_W-1:0] credit_last [CARRIERS];
  logic [CARRIERS-1:0] credit_in_last;
  logic [CARRIERS-1:0] take_last;
  int beats_last;

  bit rst_before = 0;

  always @(negedge clk) begin
    rst_before <= rst;
    if (rst) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (rst_before && (car_valid[c] || car_ready[c])) fail($sformatf("carrier %0d valid or ready in reset", c));
        port_open[c] = 0;
        expected[c].delete();
        profile_asked[c].delete();
        credit_known = 0;
        restart_expected[c] = 1;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (frame_valid[e]) begin
          automatic int c = int'(frame.carrier);
          automatic int entry = c * 32 + profile_asked[c].pop_front();
          if (!credit_take[c] || int'(credit_take_beats) != int'(frame.beats) || !event_frame[c]) begin
            fail("credit_take or event_frame does not match frame_valid");
          end
          if (int'(frame.beats) != acm_now[entry] && int'(frame.beats) != acm_before[entry]) begin
            fail($sformatf("carrier %0d frame of %0d beats, entry holds %0d", c, frame.beats, acm_now[entry]));
          end
          if (int'(credit[c]) < int'(frame.beats)) fail($sformatf("carrier %0d credit short at assignment", c));
          if (frame.restart != restart_expected[c]) fail($sformatf("carrier %0d restart %0d", c, frame.restart));
          restart_expected[c] = 0;
          expected[c].push_back('{int'(frame.beats), frames_assigned[c]});
          frames_assigned[c]++;
          credit_ref[c] -= int'(frame.beats);
          order.push_back(c);
        end
      end
      if ($countones(frame_valid) > 1) fail("two engines assigned in one cycle");
      event_frames += $countones(event_frame);
      for (int c = 0; c < CARRIERS; c++) begin
        if (event_req_dropped[c]) dropped_count[c]++;
        if (event_req_invalid[c]) invalid_count[c]++;
        // credit arithmetic: saturating gain and reservation in one cycle
        if (credit_known) begin
          automatic int gained = int'(credit_last[c]) + int'(credit_in_last[c]);
          if (gained > 65535) gained = 65535;
          if (take_last[c]) gained -= beats_last;
          if (int'(credit[c]) != gained) fail($sformatf("carrier %0d credit %0d, expected %0d", c, credit[c], gained));
        end
        credit_last[c] = credit[c];
        // port beats in frame order
        if (car_valid[c]) begin
          if (!port_open[c]) begin
            if (!car_sof[c]) fail($sformatf("carrier %0d beat outside a frame", c));
            if (expected[c].size() == 0) begin
              fail($sformatf("carrier %0d frame not assigned", c));
            end else begin
              port_frame[c] = expected[c].pop_front();
            end
            port_open[c] = 1;
            port_count[c] = 0;
          end else if (car_sof[c]) begin
            fail($sformatf("carrier %0d frames overlap", c));
          end
          if (car_data[c] != {32'(c), 32'(port_frame[c].serial), 32'(port_count[c]), car_data[c][31:0]}) begin
            fail($sformatf("carrier %0d wrong beat %0d", c, port_count[c]));
          end
          if (car_eof[c] != (port_count[c] == port_frame[c].beats - 1)) fail($sformatf("carrier %0d eof", c));
          if (car_eof[c]) begin
            port_open[c] = 0;
            frames_seen[c]++;
          end
          port_count[c]++;
        end
        if (frame_end[c] != (car_valid[c] && car_eof[c])) fail("frame_end does not match the port");
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (u_scheduler.accept[c]) profile_asked[c].push_back(int'(u_scheduler.profile_in[c]));
      end
      credit_known = 1;
      credit_in_last = u_out_xbar.credit_in;
      take_last = credit_take;
      beats_last = int'(credit_take_beats);
    end
  end

  // stimulus tasks, driven on the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_block();
    rst = 1'b1;
    cycles(4);
    for (int i = 0; i < 256; i++) begin
      acm_before[i] = -1;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      credit_ref[c] = 0;
    end
    rst = 1'b0;
  endtask

  task automatic table_access(bit write, int addr, int value, output logic [31:0] rdata);
    acc_req = 1'b1;
    acc_write = write;
    acc_addr = 8'(addr);
    acc_wdata = 32'(value);
    cycles(1);
    acc_req = 1'b0;
    acc_write = 1'bx;
    acc_addr = 'x;
    acc_wdata = 'x;
    while (!acc_done) cycles(1);
    rdata = acc_rdata;
    cycles(1);
  endtask

  task automatic write_entry(int carrier, int profile, int beats);
    logic [31:0] unused;
    int entry = carrier * 32 + profile;
    acm_before[entry] = acm_now[entry];
    acm_now[entry] = beats;
    table_access(1'b1, entry, beats, unused);
  endtask

  task automatic request(int carrier, int profile);
    car_req[carrier] = 1'b1;
    car_profile[carrier] = 5'(profile);
    requests_made[carrier]++;
  endtask

  // drive one cycle of requests and credits, then clear them
  task automatic drive_cycle();
    for (int c = 0; c < CARRIERS; c++) begin
      if (car_credit[c] && car_ready[c]) credit_ref[c]++;
    end
    cycles(1);
    car_req = '0;
    car_credit = '0;
  endtask

  task automatic wait_quiet(int limit);
    int quiet = 0;
    for (int count = 0; quiet < 40; count++) begin
      if (count > limit) begin
        fail("traffic did not drain");
        return;
      end
      quiet = (engine_busy != 0 || car_valid != 0 || frame_valid != 0) ? 0 : quiet + 1;
      cycles(1);
    end
  endtask

  task automatic check_credit(string phase);
    for (int c = 0; c < CARRIERS; c++) begin
      if (int'(credit[c]) != credit_ref[c]) begin
        fail($sformatf("%s: carrier %0d credit %0d, expected %0d", phase, c, credit[c], credit_ref[c]));
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;
    int expect_order [$];

    car_req = '0;
    car_credit = '0;
    acc_req = 1'b0;
    engine_hold = '0;
    send_percent = 100;
    for (int c = 0; c < CARRIERS; c++) begin
      car_profile[c] = '0;
      frames_assigned[c] = 0;
      frames_seen[c] = 0;
      requests_made[c] = 0;
      dropped_count[c] = 0;
      invalid_count[c] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      acm_now[i] = -1;
    end
    reset_block();

    // requests and credits in the cycle where car_ready is still low are ignored
    if (car_ready != 0) fail("car_ready high in the first cycle after reset");
    car_credit = '1;
    request(1, 0);
    requests_made[1]--;
    drive_cycle();
    cycles(4);
    if (u_scheduler.pending != 0) fail("request taken while car_ready was low");
    check_credit("first cycle");

    // table: sizes written, valid flags read back
    for (int c = 0; c < CARRIERS; c++) begin
      write_entry(c, 0, 64 + 8 * c);
      write_entry(c, 1, 100);
      write_entry(c, 2, 2048);
    end
    write_entry(4, 4, 63);
    write_entry(4, 5, 2049);
    table_access(1'b0, 2 * 32 + 0, 0, rdata);
    if (rdata != 32'h8000_0050) fail($sformatf("entry read back %h", rdata));
    table_access(1'b0, 2 * 32 + 9, 0, rdata);
    if (rdata[31]) fail("unwritten entry reads valid");

    // oldest first, carrier order within a cycle, invalid and short requests skipped
    engine_hold = '1;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = 0; i < 300; i++) begin
        car_credit[c] = c != 3;
        drive_cycle();
      end
    end
    request(5, 1);
    request(2, 1);
    drive_cycle();
    cycles(1);
    request(0, 1);
    drive_cycle();
    request(7, 3);
    drive_cycle();
    request(3, 1);
    drive_cycle();
    request(6, 1);
    drive_cycle();
    request(4, 4);
    drive_cycle();
    cycles(30);
    engine_hold = 4'b1110;
    cycles(500);
    expect_order = '{2, 5, 0, 6};
    if (order != expect_order) fail($sformatf("service order %p", order));
    for (int i = 0; i < 100; i++) begin
      car_credit[3] = 1'b1;
      drive_cycle();
    end
    cycles(200);
    write_entry(7, 3, 70);
    cycles(200);
    expect_order = '{2, 5, 0, 6, 3, 7};
    if (order != expect_order) fail($sformatf("service order %p", order));
    if (invalid_count[7] != 1 || invalid_count[4] != 1) fail("invalid requests not counted once");
    // a request while one is pending is dropped; the out-of-range one stays pending
    request(4, 0);
    drive_cycle();
    cycles(10);
    if (dropped_count[4] != 1) fail("second request not dropped");
    write_entry(4, 4, 90);
    engine_hold = '0;
    wait_quiet(2000);
    check_credit("directed");

    // random traffic with table rewrites
    send_percent = 85;
    for (int c = 0; c < CARRIERS; c++) begin
      write_entry(c, 3, c < 6 ? 64 + c : 0);
    end
    for (int n = 0; n < 60000; n++) begin
      if (n == 40000) begin
        write_entry(6, 3, 80);
        write_entry(7, 3, 81);
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if ($urandom_range(99) < 3) request(c, $urandom_range(3));
        car_credit[c] = $urandom_range(99) < 45;
      end
      if (n % 97 == 0) begin
        acc_req = 1'b1;
        acc_write = 1'b1;
        acc_addr = 8'($urandom_range(7) * 32 + $urandom_range(2));
        acc_wdata = 32'(64 + $urandom_range(96));
        acm_before[acc_addr] = acm_now[acc_addr];
        acm_now[acc_addr] = int'(acc_wdata);
      end else begin
        acc_req = 1'b0;
      end
      drive_cycle();
    end
    wait_quiet(20000);
    check_credit("random");
    for (int c = 0; c < CARRIERS; c++) begin
      if (requests_made[c] != frames_assigned[c] + dropped_count[c] + int'(u_scheduler.pending[c])) begin
        fail($sformatf("carrier %0d: %0d requests, %0d frames, %0d dropped", c, requests_made[c],
                       frames_assigned[c], dropped_count[c]));
      end
      if (frames_seen[c] != frames_assigned[c]) fail($sformatf("carrier %0d frames lost", c));
      if (c < 4 && invalid_count[c] != 0) fail("invalid counted for a good entry");
    end
    if (event_frames != frames_total()) fail("event_frame count");

    // saturation
    for (int i = 0; i < 65600; i++) begin
      car_credit[1] = 1'b1;
      drive_cycle();
    end
    cycles(4);
    if (credit[1] != 16'hFFFF) fail($sformatf("credit did not saturate: %0d", credit[1]));
    credit_ref[1] = 65535;

    // a second reset: restart marks again, valid flags cleared, sizes kept
    reset_block();
    cycles(2);
    table_access(1'b0, 2 * 32 + 0, 0, rdata);
    if (rdata != 32'(acm_now[64])) fail($sformatf("entry after reset %h", rdata));
    for (int c = 0; c < CARRIERS; c++) begin
      write_entry(c, 0, 64);
      for (int i = 0; i < 70; i++) begin
        car_credit[c] = 1'b1;
        drive_cycle();
      end
      request(c, 0);
      drive_cycle();
    end
    wait_quiet(3000);
    check_credit("after reset");

    $display("%0d frames checked", frames_total());
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  function automatic int frames_total();
    int total = 0;
    for (int c = 0; c < CARRIERS; c++) total += frames_assigned[c];
    return total;
  endfunction

endmodule
