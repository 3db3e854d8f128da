// Ingress, descriptor queue, buffer and read crossbar together: random packets in, lines read back on random ports
module mcb_ingress_tb;
  import mcb_pkg::*;

  localparam int PORTS = 8;
  localparam int PACKETS = 3000;
  localparam int REF_LINES = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [BANKS-1:0] wr_en;
  logic [ROW_AW-1:0] wr_row [BANKS];
  logic [127:0] wr_data [BANKS];
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic [LINE_AW:0] beat_start_ptr;
  logic [6:0] beat_bytes;
  logic desc_full;
  logic [LINE_AW:0] rel_ptr;
  logic event_packet;
  logic head_valid;
  logic [LINE_AW:0] head_start_ptr;
  logic [PKT_LEN_W-1:0] head_bytes;
  logic head_complete;
  logic head_pop;
  logic [PORTS-1:0] rd_req;
  logic [LINE_AW-1:0] rd_line [PORTS];
  logic [PORTS-1:0] rd_gnt;
  logic [BANKS-1:0] bank_valid;
  logic [PORTS-1:0] bank_port [BANKS];
  logic [127:0] bank_data [BANKS];
  logic [PORTS-1:0] rd_valid;
  logic [127:0] rd_data [PORTS];

  mcb_ingress u_ingress (.scan_en(1'b0), .*);
  mcb_desc_queue u_desc_queue (.*);
  mcb_buffer #(.PORTS(PORTS)) u_buffer (.scan_en(1'b0), .*);
  mcb_read_xbar #(.PORTS(PORTS)) u_read_xbar (.scan_en(1'b0), .*);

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

  // reference lines by unwrapped line number
  logic [127:0] ref_line [REF_LINES];
  int packet_start [PACKETS];
  int packet_bytes [PACKETS];

  // sender
  int sent;
  int send_offset;
  int send_line;
  int send_length;
  int send_valid_percent;

  int small_packets;

  function automatic int pick_length();
    int r;
    r = $urandom_range(0, 99);
    if (small_packets != 0) return $urandom_range(1, 70);
    if (r < 50) return $urandom_range(1, 80);
    if (r < 85) return $urandom_range(81, 600);
    if (r < 98) return $urandom_range(601, 1600);
    return $urandom_range(1601, 9216);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tvalid <= 1'b0;
      sent <= 0;
      send_offset <= 0;
      send_line <= 0;
      send_length <= pick_length();
    end else if ((!s_axis_tvalid || s_axis_tready) && sent < PACKETS) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tlast) begin
          sent <= sent + 1;
          send_offset <= 0;
          send_length <= pick_length();
          send_line <= send_line + (send_length + 15) / 16;
        end else begin
          send_offset <= send_offset + 64;
        end
      end
      if ($urandom_range(0, 99) < send_valid_percent) begin
        int offset;
        int remaining;
        logic [511:0] data;
        offset = (s_axis_tvalid && s_axis_tready) ? (s_axis_tlast ? 0 : send_offset + 64) : send_offset;
        if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
          remaining = pick_length();
          send_length <= remaining;
          packet_start[sent + 1] <= send_line + (send_length + 15) / 16;
          packet_bytes[sent + 1] <= remaining;
        end else begin
          remaining = send_length - offset;
          if (offset == 0) begin
            packet_start[sent] <= send_line;
            packet_bytes[sent] <= send_length;
          end
        end
        for (int w = 0; w < 16; w++) begin
          data[32*w +: 32] = $urandom;
        end
        s_axis_tvalid <= (s_axis_tvalid && s_axis_tready && s_axis_tlast) ? sent + 1 < PACKETS : 1'b1;
        s_axis_tdata <= data;
        s_axis_tlast <= remaining <= 64;
        s_axis_tkeep <= remaining >= 64 ? '1 : (64'd1 << remaining) - 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // reference written as beats are taken
  int ref_packet;
  int ref_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_packet <= 0;
      ref_offset <= 0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      for (int k = 0; k < 4; k++) begin
        if (ref_offset + 16 * k < packet_bytes[ref_packet]) begin
          ref_line[(packet_start[ref_packet] + ref_offset / 16 + k) % REF_LINES] <= s_axis_tdata[128*k +: 128];
        end
      end
      if (s_axis_tlast) begin
        ref_packet <= ref_packet + 1;
        ref_offset <= 0;
        if (ref_offset + 64 < packet_bytes[ref_packet]) fail("tlast early");
      end else begin
        ref_offset <= ref_offset + 64;
      end
    end
  end

  // beat update two edges after the take
  logic [1:0] took;

  always_ff @(posedge clk) begin
    took <= {took[0], s_axis_tvalid & s_axis_tready & !rst};
    if (!rst && beat_valid != took[1]) fail("beat update not two edges after the take");
  end

  // reader: takes complete head packets, queues their lines
  int read_queue [$];
  int popped;
  int queued_end;
  int read_percent;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pop <= 1'b0;
      popped <= 0;
      queued_end <= 0;
    end else begin
      head_pop <= 1'b0;
      if (head_valid && !head_pop) begin
        if (head_start_ptr != (LINE_AW + 1)'(packet_start[popped])) fail($sformatf("head start %0d, packet %0d at %0d", head_start_ptr, popped, packet_start[popped]));
        if (int'(head_bytes) > packet_bytes[popped]) fail("head bytes beyond packet");
        if (head_complete && int'(head_bytes) != packet_bytes[popped]) fail($sformatf("head bytes %0d, packet %0d", head_bytes, packet_bytes[popped]));
        if (head_complete && read_queue.size() < 64) begin
          for (int l = 0; l < (packet_bytes[popped] + 15) / 16; l++) begin
            read_queue.push_back(packet_start[popped] + l);
          end
          queued_end <= packet_start[popped] + (packet_bytes[popped] + 15) / 16;
          popped <= popped + 1;
          head_pop <= 1'b1;
        end
      end
    end
  end

  // ports: one line at a time, request held until granted
  int port_line [PORTS];
  int port_wait [PORTS];
  int expect_line [PORTS][$];
  int expect_cycle [PORTS][$];
  int lines_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= '0;
      lines_read <= 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (rd_gnt[p] && !rd_req[p]) fail("grant without request");
        if (rd_req[p] && rd_gnt[p]) begin
          expect_line[p].push_back(port_line[p]);
          expect_cycle[p].push_back(cycle + READ_LATENCY);
          port_wait[p] <= 0;
        end else if (rd_req[p]) begin
          port_wait[p] <= port_wait[p] + 1;
          if (port_wait[p] >= PORTS) fail("read starved");
        end
        if (!rd_req[p] || rd_gnt[p]) begin
          if (read_queue.size() > 0 && $urandom_range(0, 99) < read_percent) begin
            port_line[p] <= read_queue.pop_front();
            rd_req[p] <= 1'b1;
          end else begin
            rd_req[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rd_line[p] = LINE_AW'(port_line[p]);
    end
  end

  // one grant per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      int grants;
      grants = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (rd_gnt[p] && rd_line[p][2:0] == 3'(b)) grants++;
      end
      if (grants > 1) fail("two grants in one bank");
    end
  end

  // read data and latency
  always_ff @(posedge clk) begin
    lines_read <= lines_read + $countones(rd_valid);
    for (int p = 0; p < PORTS; p++) begin
      if (rd_valid[p]) begin
        if (expect_line[p].size() == 0) begin
          fail("read data without grant");
        end else begin
          int line;
          int due;
          line = expect_line[p].pop_front();
          due = expect_cycle[p].pop_front();
          if (due != cycle) fail($sformatf("port %0d line %0d latency off by %0d", p, line, cycle - due));
          if (rd_data[p] !== ref_line[line % REF_LINES]) fail($sformatf("port %0d line %0d data", p, line));
        end
      end
    end
  end

  // lines are released behind the oldest unread line
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_ptr <= '0;
    end else begin
      int oldest;
      oldest = read_queue.size() > 0 ? read_queue[0] : queued_end;
      for (int p = 0; p < PORTS; p++) begin
        if (rd_req[p] && !rd_gnt[p] && port_line[p] < oldest) oldest = port_line[p];
      end
      rel_ptr <= (LINE_AW + 1)'(oldest);
    end
  end

  // traffic phases
  int packets_seen;
  int full_cycles;
  int desc_full_cycles;

  always_ff @(posedge clk) begin
    if (event_packet) packets_seen <= packets_seen + 1;
    if (!s_axis_tready && !rst) full_cycles <= full_cycles + 1;
    if (desc_full) desc_full_cycles <= desc_full_cycles + 1;
  end

  initial begin
    errors = 0;
    cycle = 0;
    packets_seen = 0;
    full_cycles = 0;
    desc_full_cycles = 0;
    small_packets = 0;
    send_valid_percent = 90;
    read_percent = 90;
    repeat (20) @(posedge clk);
    if (s_axis_tready) fail("tready high in reset");
    @(negedge clk);
    rst = 1'b0;
    repeat (8) @(posedge clk);
    if (!s_axis_tready) fail("tready low after reset");
    while (popped < PACKETS && cycle < 400000) begin
      small_packets = (cycle / 12000) % 2;
      case ((cycle / 3000) % 4)
        0: begin send_valid_percent = 100; read_percent = 100; end
        1: begin send_valid_percent = 100; read_percent = 2; end
        2: begin send_valid_percent = 60; read_percent = 40; end
        default: begin send_valid_percent = 100; read_percent = 0; end
      endcase
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (popped != PACKETS) fail($sformatf("only %0d packets read", popped));
    if (packets_seen != PACKETS) fail($sformatf("event_packet counted %0d", packets_seen));
    $display("packets %0d lines %0d cycles %0d tready low %0d desc_full %0d", popped, lines_read, cycle, full_cycles, desc_full_cycles);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
