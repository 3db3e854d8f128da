// Packing engine against allocator, buffer and scheduler models, with a far-end frame parser
module mcb_pack_engine_tb;
  import mcb_pkg::*;

  localparam int STREAM_MAX = 1 << 22;
  localparam int PACKET_MAX = 1 << 16;
  localparam int FRAG_MAX = 1 << 17;
  localparam int FRAME_MAX = 1 << 14;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic frame_valid;
  frame_t frame;
  logic frame_ready;
  logic alloc_empty;
  logic frag_req;
  logic [LEN_W-1:0] frag_space;
  logic frag_gnt;
  logic frag_none;
  frag_t frag;
  logic frag_done;
  logic [TAG_W-1:0] frag_done_tag;
  logic [1:0] rd_req;
  logic [LINE_AW-1:0] rd_line [2];
  logic [1:0] rd_gnt;
  logic [1:0] rd_valid;
  logic [127:0] rd_data [2];
  logic out_valid;
  logic out_sof;
  logic out_eof;
  logic [2:0] out_carrier;
  logic [127:0] out_data;

  mcb_pack_engine dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .frame_valid(frame_valid),
    .frame(frame),
    .frame_ready(frame_ready),
    .alloc_empty(alloc_empty),
    .frag_req(frag_req),
    .frag_space(frag_space),
    .frag_gnt(frag_gnt),
    .frag_none(frag_none),
    .frag(frag),
    .frag_done(frag_done),
    .frag_done_tag(frag_done_tag),
    .rd_req(rd_req),
    .rd_line(rd_line),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_carrier(out_carrier),
    .out_data(out_data)
  );

  // knobs of the running phase, in percent unless named otherwise
  int arrive_pct;
  int bank_busy_pct;
  int grant_wait_pct;
  int none_pct;
  int short_pct;
  int packet_min;
  int packet_max;
  int frame_min;
  int frame_max;
  int frame_wait_pct;
  bit generate_packets;
  bit probe_packets;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // byte buffer and the stream written into it
  byte unsigned memory [16384];
  byte unsigned stream [STREAM_MAX];
  int stream_length;

  int packet_start [PACKET_MAX];
  int packet_length [PACKET_MAX];
  int packet_line [PACKET_MAX];
  int packet_written [PACKET_MAX];
  int packet_count;
  int next_line;
  int release_line;

  // granted fragments in sequence order
  int frag_stream [FRAG_MAX];
  int frag_length [FRAG_MAX];
  bit frag_first [FRAG_MAX];
  bit frag_last [FRAG_MAX];
  int frag_line [FRAG_MAX];
  int frag_lines [FRAG_MAX];
  longint frag_read [FRAG_MAX];
  bit frag_finished [FRAG_MAX];
  int frag_grant_cycle [FRAG_MAX];
  int frag_request_cycle [FRAG_MAX];
  int frag_arrive_cycle [FRAG_MAX];
  bit frag_probe [FRAG_MAX];
  int frag_count;
  int frag_oldest;
  int tag_frag [16];

  int alloc_packet;
  int alloc_offset;

  // frames in assignment order
  int frame_beats_of [FRAME_MAX];
  int frame_carrier_of [FRAME_MAX];
  bit frame_restart_of [FRAME_MAX];
  int frame_first_cycle [FRAME_MAX];
  int frame_last_cycle [FRAME_MAX];
  int frame_useful [FRAME_MAX];
  int frames_assigned;
  int frames_parsed;
  bit carrier_restarted [8];

  // far end
  byte unsigned frame_bytes [MAX_FRAME_BEATS * 16];
  int beat_cycle [MAX_FRAME_BEATS];
  int beats_seen;
  int parse_frag;

  // read return line
  logic [1:0] return_valid [3];
  logic [127:0] return_data [3][2];
  logic [7:0] bank_free;

  int latency_worst;
  int latency_count;

  // handshake history
  logic frag_gnt_seen;
  logic assigned_before;
  int first_request_cycle [2];
  logic [1:0] request_before;
  logic [1:0] granted_before;
  logic [LINE_AW-1:0] line_before [2];


  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic clear_state();
    stream_length = 0;
    packet_count = 0;
    next_line = 0;
    release_line = 0;
    frag_count = 0;
    frag_oldest = 0;
    for (int t = 0; t < 16; t++) tag_frag[t] = -1;
    alloc_packet = 0;
    alloc_offset = 0;
    frames_assigned = 0;
    frames_parsed = 0;
    for (int c = 0; c < 8; c++) carrier_restarted[c] = 1'b0;
    beats_seen = 0;
    parse_frag = 0;
    for (int s = 0; s < 3; s++) return_valid[s] = '0;
    for (int a = 0; a < 16384; a++) memory[a] = 8'($urandom);
    frame_valid = 1'b0;
    frame = '0;
    frag_gnt = 1'b0;
    frag_none = 1'b0;
    frag = '0;
    alloc_empty = 1'b1;
    grant_next = 1'b0;
    none_next = 1'b0;
    frag_next = '0;
    empty_next = 1'b1;
    rd_valid = '0;
    rd_data[0] = '0;
    rd_data[1] = '0;
    bank_free = '1;
    rd_gnt = '0;
  endtask

  // ingress: packets start on a line and are written at most 64 bytes a cycle into free lines
  task automatic ingress_step();
    int budget;
    if (!chance(arrive_pct)) return;
    budget = 64;
    while (budget > 0) begin
      int p;
      int line;
      if (packet_count == 0 || packet_written[packet_count - 1] == packet_length[packet_count - 1]) begin
        int length;
        if (!generate_packets || packet_count == PACKET_MAX) return;
        length = random_range(packet_min, packet_max);
        if (stream_length + length > STREAM_MAX) return;
        packet_start[packet_count] = stream_length;
        packet_length[packet_count] = length;
        packet_line[packet_count] = next_line;
        packet_written[packet_count] = 0;
        for (int i = 0; i < length; i++) stream[stream_length + i] = 8'($urandom);
        stream_length += length;
        next_line += (length + 15) / 16;
        packet_count++;
      end
      p = packet_count - 1;
      line = packet_line[p] + packet_written[p] / 16;
      if (line >= release_line + 1024) return;
      memory[(line % 1024) * 16 + packet_written[p] % 16] = stream[packet_start[p] + packet_written[p]];
      packet_written[p]++;
      budget--;
    end
  endtask

  // probe packets arrive whole, one at a time, while the engine idles
  task automatic probe_step();
    int length;
    if (alloc_packet != packet_count || frag_oldest != frag_count || !chance(2) || frames_assigned == 0) return;
    if (frag_count > 0 && cycle - frag_grant_cycle[frag_count - 1] < 20) return;
    length = random_range(1, 120);
    packet_start[packet_count] = stream_length;
    packet_length[packet_count] = length;
    packet_line[packet_count] = next_line;
    packet_written[packet_count] = length;
    for (int i = 0; i < length; i++) begin
      stream[stream_length + i] = 8'($urandom);
      memory[((next_line + i / 16) % 1024) * 16 + i % 16] = stream[stream_length + i];
    end
    stream_length += length;
    next_line += (length + 15) / 16;
    packet_count++;
  endtask

  // allocator model, its outputs registered: decided now, driven for the next cycle
  logic grant_next;
  logic none_next;
  frag_t frag_next;
  logic empty_next;

  task automatic alloc_apply();
    if (frag_req && frag_gnt && !frag_none && frag.last) fail("request in the cycle after a grant that ends a packet");
    frag_gnt = grant_next;
    frag_none = none_next;
    frag = frag_next;
    alloc_empty = empty_next;
  endtask

  task automatic alloc_step();
    int available;
    frag_t cut;
    logic grant;
    logic none;
    grant = 1'b0;
    none = 1'b0;
    cut = frag_next;
    if (frag_req && frag_space == '0) fail("request with no space");
    if (frag_req && !frag_gnt_seen && !chance(grant_wait_pct)) begin
      available = alloc_packet < packet_count ? packet_written[alloc_packet] - alloc_offset : 0;
      grant = 1'b1;
      cut = '0;
      if (available == 0 || chance(none_pct)) begin
        none = 1'b1;
        cut.len = LEN_W'($urandom);
      end else begin
        int length;
        int tag;
        int f;
        length = available;
        if (length > int'(frag_space)) length = int'(frag_space);
        if (length > MAX_FRAG_PAYLOAD) length = MAX_FRAG_PAYLOAD;
        if (chance(short_pct)) begin
          int cap;
          cap = random_range(1, 20);
          if (length > cap) length = cap;
        end
        tag = -1;
        for (int t = 15; t >= 0; t--) if (tag_frag[t] < 0) tag = t;
        if (tag < 0) begin
          fail("no free tag");
          tag = 0;
        end
        f = frag_count;
        frag_count++;
        tag_frag[tag] = f;
        frag_stream[f] = packet_start[alloc_packet] + alloc_offset;
        frag_length[f] = length;
        frag_first[f] = alloc_offset == 0;
        frag_last[f] = alloc_offset + length == packet_length[alloc_packet];
        frag_line[f] = packet_line[alloc_packet] + alloc_offset / 16;
        frag_lines[f] = (alloc_offset % 16 + length + 15) / 16;
        frag_read[f] = 0;
        frag_finished[f] = 1'b0;
        frag_grant_cycle[f] = cycle + 1;
        frag_request_cycle[f] = -1;
        frag_arrive_cycle[f] = -1;
        frag_probe[f] = probe_packets && alloc_offset == 0;
        cut.seq = SEQ_W'(f);
        cut.first = frag_first[f];
        cut.last = frag_last[f];
        cut.len = LEN_W'(length);
        cut.addr = BYTE_AW'((frag_line[f] % 1024) * 16 + alloc_offset % 16);
        cut.tag = TAG_W'(tag);
        alloc_offset += length;
        if (alloc_offset == packet_length[alloc_packet]) begin
          alloc_packet++;
          alloc_offset = 0;
        end
      end
    end
    grant_next = grant;
    none_next = none;
    frag_next = cut;
    empty_next = !(alloc_packet < packet_count && packet_written[alloc_packet] > alloc_offset);
  endtask

  // lines before the oldest unread fragment are free and get overwritten
  task automatic release_step();
    int line;
    while (frag_oldest < frag_count && frag_finished[frag_oldest]) frag_oldest++;
    if (frag_oldest < frag_count) begin
      line = frag_line[frag_oldest];
    end else if (alloc_packet < packet_count) begin
      line = packet_line[alloc_packet] + alloc_offset / 16;
    end else begin
      line = next_line;
    end
    if (line < release_line) fail("release point moved back");
    while (release_line < line) begin
      for (int i = 0; i < 16; i++) memory[(release_line % 1024) * 16 + i] = 8'($urandom);
      release_line++;
    end
  endtask

  task automatic done_step();
    int f;
    if (!frag_done) return;
    f = tag_frag[frag_done_tag];
    if (f < 0) begin
      fail($sformatf("frag_done for idle tag %0d", frag_done_tag));
      return;
    end
    if (frag_read[f] != (longint'(1) << frag_lines[f]) - 1) fail($sformatf("frag_done before all lines of fragment %0d were read", f));
    frag_finished[f] = 1'b1;
    tag_frag[frag_done_tag] = -1;
  endtask

  // read path: grant seen now, data three cycles later
  task automatic read_step();
    for (int p = 0; p < 2; p++) begin
      if (rd_req[p] && !rd_gnt[p]) continue;
      if (rd_req[p]) begin
        bit owned;
        owned = 1'b0;
        for (int f = frag_oldest; f < frag_count; f++) begin
          int j;
          if (frag_finished[f]) continue;
          j = (int'(rd_line[p]) - frag_line[f] % 1024 + 1024) % 1024;
          if (j < frag_lines[f]) begin
            if (j == 0 && frag_request_cycle[f] < 0) begin
              frag_request_cycle[f] = first_request_cycle[p];
              frag_arrive_cycle[f] = cycle + 3;
            end
            frag_read[f] |= longint'(1) << j;
            owned = 1'b1;
          end
        end
        if (!owned) fail($sformatf("read of line %0d outside any live fragment", rd_line[p]));
      end
    end
    rd_valid = return_valid[2];
    rd_data[0] = return_data[2][0];
    rd_data[1] = return_data[2][1];
    return_valid[2] = return_valid[1];
    return_data[2] = return_data[1];
    return_valid[1] = return_valid[0];
    return_data[1] = return_data[0];
    return_valid[0] = rd_gnt;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) return_data[0][p][8*i +: 8] = memory[int'(rd_line[p]) * 16 + i];
    end
  endtask

  // cycle in which each port's pending request was first raised
  task automatic request_track();
    for (int p = 0; p < 2; p++) begin
      if (rd_req[p] && !(request_before[p] && line_before[p] == rd_line[p] && !granted_before[p])) begin
        first_request_cycle[p] = cycle;
      end
      request_before[p] = rd_req[p];
      line_before[p] = rd_line[p];
      granted_before[p] = rd_gnt[p];
    end
  endtask

  // scheduler model
  task automatic frame_step(bit more);
    frame_valid = 1'b0;
    if (frame_ready && !assigned_before && more && !chance(frame_wait_pct) && frames_assigned < FRAME_MAX) begin
      int f;
      f = frames_assigned;
      frame_beats_of[f] = random_range(frame_min, frame_max);
      frame_carrier_of[f] = random_range(0, 7);
      frame_restart_of[f] = !carrier_restarted[frame_carrier_of[f]];
      carrier_restarted[frame_carrier_of[f]] = 1'b1;
      frame_valid = 1'b1;
      frame.carrier = 3'(frame_carrier_of[f]);
      frame.beats = BEATS_W'(frame_beats_of[f]);
      frame.restart = frame_restart_of[f];
      frames_assigned++;
    end
    assigned_before = frame_valid;
  endtask

  // far end: parse a whole frame as the receiver would
  task automatic parse_frame(int f);
    int position;
    int total;
    int useful;
    total = frame_beats_of[f] * 16;
    position = 0;
    useful = 0;
    if (frame_restart_of[f]) begin
      if ({frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3]} != RESTART_HEADER) fail("restart mark missing");
      position = 4;
    end
    while (position < total) begin
      logic [31:0] header;
      int length;
      if (total - position < 4) begin
        for (int i = position; i < total; i++) if (frame_bytes[i] != 0) fail("padding not zero");
        break;
      end
      header = {frame_bytes[position], frame_bytes[position + 1], frame_bytes[position + 2], frame_bytes[position + 3]};
      if (header == '0) begin
        position += 4;
        continue;
      end
      length = int'(header[15:0]);
      if (parse_frag >= frag_count) begin
        fail($sformatf("frame %0d byte %0d: header %h with no fragment granted", f, position, header));
        return;
      end
      if (header != {SEQ_W'(parse_frag), frag_first[parse_frag], frag_last[parse_frag], LEN_W'(frag_length[parse_frag])}) begin
        fail($sformatf("frame %0d byte %0d: header %h, expected fragment %0d length %0d", f, position, header, parse_frag,
          frag_length[parse_frag]));
        return;
      end
      if (position + 4 + length > total) fail("fragment crosses the frame end");
      for (int i = 0; i < length && position + 4 + i < total; i++) begin
        if (frame_bytes[position + 4 + i] != stream[frag_stream[parse_frag] + i]) begin
          fail($sformatf("fragment %0d payload byte %0d wrong", parse_frag, i));
          break;
        end
      end
      if (frag_probe[parse_frag]) begin
        int beat_out;
        beat_out = beat_cycle[(position + 4) / 16];
        if (frag_request_cycle[parse_frag] != frag_grant_cycle[parse_frag] + 1) begin
          fail($sformatf("fragment %0d: first line requested %0d cycles after the grant", parse_frag,
            frag_request_cycle[parse_frag] - frag_grant_cycle[parse_frag]));
        end
        if (beat_out - frag_arrive_cycle[parse_frag] > 2) begin
          fail($sformatf("fragment %0d: first byte out %0d cycles after its line", parse_frag,
            beat_out - frag_arrive_cycle[parse_frag]));
        end
        if (beat_out - frag_arrive_cycle[parse_frag] > latency_worst) latency_worst = beat_out - frag_arrive_cycle[parse_frag];
        latency_count++;
      end
      useful += 4 + length;
      parse_frag++;
      position += 4 + length;
    end
    frame_useful[f] = useful;
  endtask

  task automatic output_step();
    if (!out_valid) return;
    if (beats_seen == 0) begin
      if (frames_parsed >= frames_assigned) begin
        fail("beat outside any frame");
        return;
      end
      if (!out_sof) fail("first beat without sof");
      frame_first_cycle[frames_parsed] = cycle;
    end else if (out_sof) begin
      fail("sof inside a frame");
    end
    if (int'(out_carrier) != frame_carrier_of[frames_parsed]) fail("wrong carrier");
    for (int i = 0; i < 16; i++) frame_bytes[beats_seen * 16 + i] = out_data[8*i +: 8];
    beat_cycle[beats_seen] = cycle;
    beats_seen++;
    if (out_eof != (beats_seen == frame_beats_of[frames_parsed])) fail($sformatf("eof wrong at beat %0d", beats_seen));
    if (beats_seen == frame_beats_of[frames_parsed]) begin
      frame_last_cycle[frames_parsed] = cycle;
      parse_frame(frames_parsed);
      frames_parsed++;
      beats_seen = 0;
    end
  endtask

  // one phase: reset, traffic for a while, then drain and check that every fragment came out
  task automatic run_phase(string name, int cycles, real minimum);
    int start;
    int limit;
    longint useful;
    int first;
    int last;
    rst = 1'b1;
    clear_state();
    assigned_before = 1'b0;
    request_before = '0;
    granted_before = '0;
    frag_gnt_seen = 1'b0;
    latency_worst = 0;
    latency_count = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    start = cycle;
    limit = cycles * 4 + 200000;
    while (cycle - start < limit) begin
      bit more;
      @(negedge clk);
      generate_packets = cycle - start < cycles;
      // read grants are combinational on the registered requests, so they are set here for the whole cycle
      for (int b = 0; b < 8; b++) bank_free[b] = !chance(bank_busy_pct);
      rd_gnt[0] = rd_req[0] & bank_free[rd_line[0][2:0]];
      rd_gnt[1] = rd_req[1] & bank_free[rd_line[1][2:0]] & ~(rd_req[0] & rd_line[0][2:0] == rd_line[1][2:0]);
      output_step();
      done_step();
      request_track();
      read_step();
      alloc_apply();
      frag_gnt_seen = frag_gnt;
      alloc_step();
      release_step();
      if (probe_packets) begin
        if (generate_packets) probe_step();
      end else begin
        ingress_step();
      end
      more = generate_packets || alloc_packet < packet_count;
      frame_step(more);
      if (!more && frames_parsed == frames_assigned && !frag_req && frag_oldest == frag_count) break;
    end
    if (cycle - start >= limit) begin
      fail("phase did not drain");
      $display("  plan active %0d pos %h room %0d req %0d queue %0d head %0d tail %0d valid %b written %b loaded %b fetched %b",
        dut.plan_active, dut.plan_pos, dut.plan_room, frag_req, dut.queue_count, dut.queue_head, dut.queue_tail,
        dut.entry_valid, dut.entry_written, dut.entry_loaded, dut.entry_fetched);
      $display("  write %0d load %0d fetch left %0d beat %0d entry %0d rd_req %b out beat %0d lanes %h %h %h %h frames %0d",
        dut.write_index, dut.load_index, dut.fetch_left, dut.fetch_beat, dut.fetch_entry, rd_req, dut.out_beat,
        dut.lane_full[0], dut.lane_full[1], dut.lane_full[2], dut.lane_full[3], dut.frame_count);
    end
    repeat (3) @(negedge clk);
    if (dut.busy || !frame_ready) fail("engine not idle with its clock gate closed after the drain");
    if (parse_frag != frag_count) fail($sformatf("%0d fragments granted, %0d parsed", frag_count, parse_frag));
    $display("%s: %0d cycles, %0d frames, %0d fragments, %0d packets, %0d bytes, errors %0d", name, cycle - start,
      frames_parsed, frag_count, packet_count, stream_length, errors);
    if (probe_packets) $display("  %0d probe fragments, first byte at most %0d cycles after its line", latency_count,
      latency_worst);
    if (minimum > 0.0) begin
      real rate;
      useful = 0;
      first = 5;
      last = frames_parsed - 5;
      for (int f = first; f < last; f++) useful += longint'(frame_useful[f]);
      rate = real'(useful) / real'(frame_last_cycle[last - 1] - frame_first_cycle[first] + 1);
      $display("  %0.3f useful bytes a cycle over frames %0d to %0d", rate, first, last - 1);
      if (rate < minimum) fail($sformatf("%0.3f bytes a cycle, below %0.2f", rate, minimum));
    end
  endtask

  initial begin
    // random traffic, trickling arrival, 1-byte fragments, frag_none, bank and grant waits
    arrive_pct = 30;
    bank_busy_pct = 20;
    grant_wait_pct = 30;
    none_pct = 10;
    short_pct = 20;
    packet_min = 1;
    packet_max = 300;
    frame_min = 64;
    frame_max = 100;
    frame_wait_pct = 50;
    probe_packets = 1'b0;
    run_phase("random", 30000, 0.0);

    // full backlog with frequent short fragments and waits
    arrive_pct = 100;
    short_pct = 10;
    none_pct = 3;
    frame_wait_pct = 20;
    run_phase("backlog", 30000, 0.0);

    // isolated packets during idle fill, latency checked
    arrive_pct = 100;
    bank_busy_pct = 0;
    grant_wait_pct = 0;
    none_pct = 0;
    short_pct = 0;
    frame_min = 64;
    frame_max = 512;
    frame_wait_pct = 0;
    probe_packets = 1'b1;
    run_phase("latency", 20000, 0.0);
    probe_packets = 1'b0;

    // throughput: long packets, large frames
    packet_min = 9216;
    packet_max = 9216;
    frame_min = 2048;
    frame_max = 2048;
    run_phase("long, no bank waits", 40000, 15.99);
    bank_busy_pct = 20;
    run_phase("long, 20% bank busy", 40000, 15.8);

    // throughput: 64 to 1518 byte packets in 64 to 512 beat frames
    bank_busy_pct = 0;
    packet_min = 64;
    packet_max = 1518;
    frame_min = 64;
    frame_max = 512;
    run_phase("mixed, no bank waits", 60000, 15.8);
    bank_busy_pct = 20;
    run_phase("mixed, 20% bank busy", 60000, 15.8);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
