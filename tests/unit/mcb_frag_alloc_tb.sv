// Allocator with the descriptor queue: random beats in, four engine models cutting and releasing fragments
module mcb_frag_alloc_tb;
  import mcb_pkg::*;

  localparam int ENGINES = 4;
  localparam int PACKETS = 4000;
  localparam int HELD = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic [LINE_AW:0] beat_start_ptr;
  logic [6:0] beat_bytes;
  logic desc_full;
  logic head_valid;
  logic [LINE_AW:0] head_start_ptr;
  logic [PKT_LEN_W-1:0] head_bytes;
  logic head_complete;
  logic head_pop;
  logic [LINE_AW:0] rel_ptr;
  logic [ENGINES-1:0] frag_req;
  logic [LEN_W-1:0] frag_space [ENGINES];
  logic [ENGINES-1:0] frag_gnt;
  logic frag_none;
  frag_t frag;
  logic alloc_empty;
  logic [ENGINES-1:0] frag_done;
  logic [TAG_W-1:0] frag_done_tag [ENGINES];
  logic event_fragment;

  mcb_desc_queue u_desc_queue (.*);
  mcb_frag_alloc #(.ENGINES(ENGINES)) u_frag_alloc (.*);

  int cycle;
  int errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int ring(int value);
    return value & 2047;
  endfunction

  // ingress model, packets start on a line
  int packet_start [PACKETS];
  int packet_bytes [PACKETS];
  int send_packet;
  int send_offset;
  int wr_line;
  int send_percent;
  int small_packets;

  function automatic int pick_length();
    if (small_packets != 0 || $urandom_range(0, 1) == 0) return $urandom_range(1, 90);
    return $urandom_range(91, 3000);
  endfunction

  initial begin
    for (int k = 0; k < PACKETS; k++) begin
      packet_bytes[k] = 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      send_packet <= 0;
      send_offset <= 0;
      wr_line <= 0;
    end else begin
      beat_valid <= 1'b0;
      if (send_packet < PACKETS && $urandom_range(0, 99) < send_percent) begin
        int length;
        int bytes;
        length = send_offset == 0 ? pick_length() : packet_bytes[send_packet];
        bytes = length - send_offset > 64 ? 64 : length - send_offset;
        if (ring(wr_line + 4 - int'(rel_ptr)) <= LINES && !(send_offset == 0 && desc_full)) begin
          if (send_offset == 0) begin
            packet_start[send_packet] <= wr_line;
            packet_bytes[send_packet] <= length;
          end
          beat_valid <= 1'b1;
          beat_first <= send_offset == 0;
          beat_last <= send_offset + bytes == length;
          beat_start_ptr <= (LINE_AW + 1)'(wr_line);
          beat_bytes <= 7'(bytes);
          wr_line <= wr_line + (bytes + 15) / 16;
          if (send_offset + bytes == length) begin
            send_packet <= send_packet + 1;
            send_offset <= 0;
          end else begin
            send_offset <= send_offset + 64;
          end
        end
      end
    end
  end

  // allocator view one cycle back
  logic last_head_valid;
  logic [PKT_LEN_W-1:0] last_head_bytes;
  logic last_head_complete;
  logic [LEN_W-1:0] last_space [ENGINES];
  logic [ENGINES-1:0] last_req;
  logic [ENGINES-1:0] last_gnt;

  always_ff @(posedge clk) begin
    last_head_valid <= head_valid;
    last_head_bytes <= head_bytes;
    last_head_complete <= head_complete;
    last_space <= frag_space;
    last_req <= frag_req;
    last_gnt <= frag_gnt;
  end

  // expected cut position
  int cut_packet;
  int cut_offset;
  int cut_seq;
  int fragments;
  int none_answers;
  int first_beat_cycle;
  int first_grant_cycle;

  // engine models
  int held_tag [ENGINES][$];
  int held_line [ENGINES][$];
  int held_due [ENGINES][$];
  logic [15:0] tag_busy;
  int request_percent;
  int done_percent;
  int wait_cycles [ENGINES];

  always_ff @(posedge clk) begin
    if (rst) begin
      frag_req <= '0;
      frag_done <= '0;
      cut_packet <= 0;
      cut_offset <= 0;
      cut_seq <= 0;
      fragments <= 0;
      none_answers <= 0;
      tag_busy <= '0;
      first_grant_cycle <= -1;
    end else begin
      int packet;
      int offset;
      logic [15:0] busy;
      bit allocatable;
      bit took_rest;
      packet = cut_packet;
      offset = cut_offset;
      busy = tag_busy;
      allocatable = last_head_valid && int'(last_head_bytes) > offset && packet < PACKETS;
      took_rest = 0;

      if ($countones(frag_gnt) > 1) fail("two grants");
      if ((last_req & ~last_gnt) != '0 && last_head_valid && int'(last_head_bytes) > offset && packet < PACKETS) begin
        if (frag_gnt == '0 || frag_none) fail("no fragment cut while bytes and a request wait");
      end
      if ((frag_gnt & ~last_req) != '0) fail("grant without request");
      if ((frag_gnt & last_gnt) != '0) fail("grant in the cycle after a grant");

      // check a grant against the allocator's view
      for (int e = 0; e < ENGINES; e++) begin
        if (frag_gnt[e]) begin
          int avail;
          int space;
          int length;
          if (first_grant_cycle < 0) first_grant_cycle <= cycle;
          avail = (last_head_valid && packet < PACKETS) ? int'(last_head_bytes) - offset : 0;
          space = last_space[e] > 512 ? 512 : int'(last_space[e]);
          length = avail < space ? avail : space;
          if (frag_none) begin
            none_answers <= none_answers + 1;
            if (avail != 0) fail($sformatf("frag_none with %0d bytes", avail));
          end else begin
            if (avail == 0) fail("fragment with nothing allocatable");
            if (int'(frag.len) != length) fail($sformatf("length %0d, expected %0d", frag.len, length));
            if (int'(frag.seq) != cut_seq % 16384) fail("sequence");
            if (frag.first != (offset == 0)) fail("first flag");
            if (frag.last != (last_head_complete && offset + length == int'(last_head_bytes))) fail("last flag");
            if (int'(frag.addr) != (packet_start[packet] * 16 + offset) % 16384) fail("address");
            if (busy[frag.tag]) fail("tag in use");
            busy[frag.tag] = 1'b1;
            held_tag[e].push_back(int'(frag.tag));
            held_line[e].push_back(packet_start[packet] + offset / 16);
            held_due[e].push_back(cycle + $urandom_range(1, 60));
            if (held_tag[e].size() > HELD) fail("engine holds too many");
            took_rest = offset + length == int'(last_head_bytes);
            offset = offset + length;
            if (frag.last) begin
              packet++;
              offset = 0;
            end
            cut_seq <= cut_seq + 1;
            fragments <= fragments + 1;
          end
        end
      end
      if (event_fragment != (frag_gnt != '0 && !frag_none)) fail("event_fragment");

      // alloc_empty follows the head a cycle back and stays low for a cycle after a pop
      if (alloc_empty != (!allocatable || (took_rest && !last_head_complete))) fail("alloc_empty");

      // requests, space fixed while asking
      for (int e = 0; e < ENGINES; e++) begin
        if (frag_req[e] && !frag_gnt[e]) begin
          wait_cycles[e] <= wait_cycles[e] + 1;
          if (wait_cycles[e] > 2 * ENGINES) fail("request starved");
        end else begin
          wait_cycles[e] <= 0;
          if (held_tag[e].size() < HELD && $urandom_range(0, 99) < request_percent && (!alloc_empty || held_tag[e].size() > 0)) begin
            frag_req[e] <= 1'b1;
            frag_space[e] <= $urandom_range(0, 3) == 0 ? LEN_W'($urandom_range(1, 8)) : LEN_W'($urandom_range(1, 1500));
          end else begin
            frag_req[e] <= 1'b0;
          end
        end
      end

      // done pulses, oldest first within an engine
      for (int e = 0; e < ENGINES; e++) begin
        frag_done[e] <= 1'b0;
        if (held_tag[e].size() > 0 && held_due[e][0] <= cycle && $urandom_range(0, 99) < done_percent) begin
          frag_done[e] <= 1'b1;
          frag_done_tag[e] <= TAG_W'(held_tag[e][0]);
          busy[held_tag[e][0]] = 1'b0;
          void'(held_tag[e].pop_front());
          void'(held_line[e].pop_front());
          void'(held_due[e].pop_front());
        end
      end

      tag_busy <= busy;
      cut_packet <= packet;
      cut_offset <= offset;
    end
  end

  // release point: never back, never past a held fragment or the next byte to cut
  logic [LINE_AW:0] last_rel_ptr;

  always_ff @(posedge clk) begin
    last_rel_ptr <= rel_ptr;
    if (!rst) begin
      int next_line;
      if (ring(int'(rel_ptr) - int'(last_rel_ptr)) >= 1024) fail("rel_ptr moved back");
      next_line = cut_packet < PACKETS ? packet_start[cut_packet] + cut_offset / 16 : wr_line;
      if (cut_packet < send_packet || (cut_packet == send_packet && send_offset > 0)) begin
        if (ring(next_line - int'(rel_ptr)) >= 1024) fail("rel_ptr past the next byte to cut");
      end
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < held_line[e].size(); k++) begin
          if (ring(held_line[e][k] - int'(rel_ptr)) >= 1024) fail($sformatf("rel_ptr %0d past held line %0d", rel_ptr, ring(held_line[e][k])));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat_cycle < 0 && beat_valid) first_beat_cycle <= cycle;
  end

  initial begin
    errors = 0;
    cycle = 0;
    first_beat_cycle = -1;
    small_packets = 0;
    send_percent = 0;
    request_percent = 100;
    done_percent = 100;
    for (int e = 0; e < ENGINES; e++) begin
      wait_cycles[e] = 0;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    if (!alloc_empty) fail("alloc_empty low with nothing written");
    send_percent = 100;
    repeat (20) @(posedge clk);
    if (first_grant_cycle - first_beat_cycle != 4) fail($sformatf("first grant %0d cycles after the beat update", first_grant_cycle - first_beat_cycle));
    while (cut_packet < PACKETS && cycle < 300000) begin
      small_packets = (cycle / 5000) % 2;
      case ((cycle / 1500) % 4)
        0: begin send_percent = 100; request_percent = 100; done_percent = 100; end
        1: begin send_percent = 100; request_percent = 30; done_percent = 5; end
        2: begin send_percent = 20; request_percent = 100; done_percent = 50; end
        default: begin send_percent = 100; request_percent = 100; done_percent = 0; end
      endcase
      @(posedge clk);
    end
    done_percent = 100;
    request_percent = 0;
    repeat (200) @(posedge clk);
    if (cut_packet != PACKETS) fail($sformatf("only %0d packets cut", cut_packet));
    if (int'(rel_ptr) != ring(wr_line)) fail($sformatf("rel_ptr %0d at the end, expected %0d", rel_ptr, ring(wr_line)));
    if (!alloc_empty) fail("alloc_empty low at the end");
    $display("packets %0d fragments %0d none %0d cycles %0d", cut_packet, fragments, none_answers, cycle);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
