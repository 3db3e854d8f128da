// Self-test of the testbench's far-end model on hand-made frames
module mcb_ref_selftest;
  import mcb_ref_pkg::*;

  localparam int unsigned KEY = 32'h1234_5678;

  far_end far;
  byte unsigned frame_bytes[$];
  int failures = 0;
  longint cycle = 0;

  // frame builder

  function automatic void put_word(logic [31:0] word);
    for (int i = 3; i >= 0; i--) begin
      frame_bytes.push_back(word[8 * i +: 8]);
    end
  endfunction

  function automatic void put_idle(int count);
    for (int i = 0; i < count; i++) begin
      put_word(32'h0);
    end
  endfunction

  function automatic void put_fragment(int seq, bit first, bit last, int unsigned id, int offset, int length);
    put_word({seq[13:0], first, last, length[15:0]});
    for (int i = 0; i < length; i++) begin
      frame_bytes.push_back(packet_byte(KEY, id, offset + i));
    end
  endfunction

  // Pads the frame to its size and sends it as beats on carrier c, one beat a cycle.
  function automatic void send_frame(int c, int beats);
    logic [127:0] data;
    while (frame_bytes.size() < BEAT_BYTES * beats) begin
      frame_bytes.push_back(8'h00);
    end
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < BEAT_BYTES; i++) begin
        data[8 * i +: 8] = (BEAT_BYTES * b + i < frame_bytes.size()) ? frame_bytes[BEAT_BYTES * b + i] : 8'h00;
      end
      cycle++;
      far.now = cycle;
      far.beat(c, data, b == 0, b == beats - 1);
    end
    frame_bytes.delete();
  endfunction

  // fresh model with carriers out of reset, credit and ACM entries for 64 and 65 beats
  function automatic void start();
    far = new(KEY);
    far.max_prints = 2;
    for (int c = 0; c < CARRIERS; c++) begin
      far.carrier_ready(c);
      far.acm_write(c, 0, 64);
      far.acm_write(c, 1, 65);
      for (int i = 0; i < 4096; i++) begin
        far.credit(c);
      end
    end
    frame_bytes.delete();
  endfunction

  // restart frames on every carrier, all idle
  function automatic void restart_all();
    for (int c = 0; c < CARRIERS; c++) begin
      far.request(c, 0);
      put_word(RESTART_MARK);
      put_idle(3);
      send_frame(c, 64);
    end
  endfunction

  function automatic void expect_clean(string name);
    far.final_check();
    if (far.errors != 0) begin
      $display("SELFTEST FAIL %s: %0d errors on good input", name, far.errors);
      failures++;
    end else begin
      $display("selftest ok   %s", name);
    end
  endfunction

  function automatic void expect_caught(string name);
    far.final_check();
    if (far.errors == 0) begin
      $display("SELFTEST FAIL %s: bad input not caught", name);
      failures++;
    end else begin
      $display("selftest ok   %s (caught)", name);
    end
  endfunction

  initial begin
    // good: packets over two carriers out of order, idle fill and padding
    start();
    restart_all();
    far.packet_sent(1, 1000, 0, 1);
    far.packet_sent(2, 37, 0, 0);
    far.request(0, 0);
    far.request(1, 1);
    put_fragment(1, 0, 1, 1, 500, 500);
    put_fragment(2, 1, 1, 2, 0, 37);
    put_idle(5);
    send_frame(1, 65);
    put_idle(2);
    put_fragment(0, 1, 0, 1, 0, 500);
    put_idle(100);
    send_frame(0, 64);
    expect_clean("two carriers, fragments out of order");

    // good: padding of three bytes and a fragment that ends the frame exactly
    start();
    restart_all();
    far.packet_sent(3, 1017, 0, 0);
    far.request(2, 0);
    far.request(2, 0);
    put_fragment(0, 1, 0, 3, 0, 505);
    put_fragment(1, 0, 0, 3, 505, 508);
    send_frame(2, 64);
    put_fragment(2, 0, 1, 3, 1013, 4);
    send_frame(2, 64);
    expect_clean("padding and exact fill");

    // good: the modem's zero remainder after each frame
    start();
    for (int c = 0; c < CARRIERS; c++) begin
      far.tail_zeros[c] = 10;
    end
    restart_all();
    far.packet_sent(4, 1000, 0, 0);
    far.request(3, 0);
    put_fragment(0, 1, 0, 4, 0, 500);
    put_fragment(1, 0, 1, 4, 500, 500);
    send_frame(3, 64);
    expect_clean("zero remainder");

    // good: sequence numbers wrap
    start();
    restart_all();
    for (int i = 0; i < 8192; i++) begin
      far.credit(4);
    end
    for (int n = 0; n < SEQ_MOD + 40; n++) begin
      far.packet_sent(n, 1, 0, 0);
    end
    for (int n = 0; n < SEQ_MOD + 40; n += 200) begin
      far.request(4, 0);
      for (int k = n; k < n + 200 && k < SEQ_MOD + 40; k++) begin
        put_fragment(k % SEQ_MOD, 1, 1, k, 0, 1);
      end
      send_frame(4, 64);
    end
    expect_clean("sequence wrap");

    // bad: fragment across eof
    start();
    restart_all();
    far.packet_sent(5, 100, 0, 0);
    far.request(0, 0);
    put_idle(251);
    put_fragment(0, 1, 1, 5, 0, 100);
    frame_bytes = frame_bytes[0 : 1023];
    send_frame(0, 64);
    expect_caught("fragment across eof");

    // bad: nonzero padding
    start();
    restart_all();
    far.packet_sent(6, 1017, 0, 0);
    far.request(0, 0);
    put_fragment(0, 1, 0, 6, 0, 505);
    put_fragment(1, 0, 1, 6, 505, 508);
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'h01);
    send_frame(0, 64);
    expect_caught("nonzero padding");

    // bad: frame shorter than its ACM entry
    start();
    restart_all();
    far.request(0, 1);
    put_idle(10);
    send_frame(0, 64);
    expect_caught("frame length");

    // bad: no restart mark after reset
    start();
    far.request(0, 0);
    put_idle(4);
    send_frame(0, 64);
    expect_caught("missing restart mark");

    // bad: restart mark in a later frame
    start();
    restart_all();
    far.request(0, 0);
    put_word(RESTART_MARK);
    send_frame(0, 64);
    expect_caught("stray restart mark");

    // bad: payload byte changed
    start();
    restart_all();
    far.packet_sent(7, 200, 0, 0);
    far.request(1, 0);
    put_fragment(0, 1, 1, 7, 0, 200);
    frame_bytes[50] = frame_bytes[50] ^ 8'h10;
    send_frame(1, 64);
    expect_caught("payload byte");

    // bad: bytes of another packet
    start();
    restart_all();
    far.packet_sent(8, 200, 0, 0);
    far.request(1, 0);
    put_fragment(0, 1, 1, 9, 0, 200);
    send_frame(1, 64);
    expect_caught("wrong packet");

    // bad: sequence number twice
    start();
    restart_all();
    far.packet_sent(10, 20, 0, 0);
    far.packet_sent(11, 20, 0, 0);
    far.request(1, 0);
    put_fragment(0, 1, 1, 10, 0, 20);
    put_fragment(0, 1, 1, 11, 0, 20);
    send_frame(1, 64);
    expect_caught("sequence twice");

    // bad: a fragment never arrives
    start();
    restart_all();
    far.packet_sent(12, 20, 0, 0);
    far.packet_sent(13, 20, 0, 0);
    far.request(1, 0);
    put_fragment(1, 1, 1, 13, 0, 20);
    send_frame(1, 64);
    expect_caught("sequence gap");

    // bad: last flag early
    start();
    restart_all();
    far.packet_sent(14, 100, 0, 0);
    far.request(2, 0);
    put_fragment(0, 1, 1, 14, 0, 60);
    put_fragment(1, 0, 1, 14, 60, 40);
    send_frame(2, 64);
    expect_caught("last flag early");

    // bad: first flag missing
    start();
    restart_all();
    far.packet_sent(15, 100, 0, 0);
    far.request(2, 0);
    put_fragment(0, 0, 1, 15, 0, 100);
    send_frame(2, 64);
    expect_caught("first flag missing");

    // bad: more beats than credit
    start();
    far.carrier_ready(5);
    for (int i = 0; i < 100; i++) begin
      far.credit(5);
    end
    far.request(5, 1);
    put_word(RESTART_MARK);
    send_frame(5, 65);
    far.request(5, 0);
    send_frame(5, 64);
    expect_caught("credit overrun");

    // bad: frame without a request
    start();
    restart_all();
    send_frame(6, 64);
    expect_caught("frame without request");

    // bad: frame for an entry that was never written
    start();
    restart_all();
    far.request(6, 7);
    send_frame(6, 64);
    expect_caught("invalid entry");

    // bad: payload length over 512
    start();
    restart_all();
    far.packet_sent(16, 600, 0, 0);
    far.request(7, 0);
    put_fragment(0, 1, 1, 16, 0, 600);
    send_frame(7, 64);
    expect_caught("fragment over 512 bytes");

    // bad: zero-length header with a flag
    start();
    restart_all();
    far.request(7, 0);
    put_word(32'h0001_0000);
    send_frame(7, 64);
    expect_caught("zero-length header");

    // bad: packet that was sent never comes out
    start();
    restart_all();
    far.packet_sent(17, 64, 0, 0);
    expect_caught("lost packet");

    if (failures == 0) begin
      $display("SELFTEST PASS");
    end else begin
      $display("SELFTEST FAIL (%0d cases)", failures);
    end
    $finish;
  end

endmodule
