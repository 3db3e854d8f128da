// Packing engine: fills one carrier frame at a time, 16 bytes a cycle.
//
// We fix the frame position of every header, payload byte and fill byte when the fragment is granted, so no
// shifting loop sits in front of the output. Payload lines are rotated on arrival into the lanes that they leave
// on and are written, with headers and idle fill, into an eight-beat assembly buffer that is also the prefetch
// buffer. A beat leaves once all sixteen of its lanes are written, at the earliest at the edge that writes the
// last of them. Positions count one byte stream that runs on from frame to frame, and its beat number modulo
// eight picks the buffer slot.
module mcb_pack_engine
  import mcb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  // frames
  input logic frame_valid,
  input frame_t frame,
  output logic frame_ready,

  // fragments
  input logic alloc_empty,
  output logic frag_req,
  output logic [LEN_W-1:0] frag_space,
  input logic frag_gnt,
  input logic frag_none,
  input frag_t frag,
  output logic frag_done,
  output logic [TAG_W-1:0] frag_done_tag,

  // two read ports
  output logic [1:0] rd_req,
  output logic [LINE_AW-1:0] rd_line [2],
  input logic [1:0] rd_gnt,
  input logic [1:0] rd_valid,
  input logic [127:0] rd_data [2],

  // packed beats
  output logic out_valid,
  output logic out_sof,
  output logic out_eof,
  output logic [2:0] out_carrier,
  output logic [127:0] out_data
);

  // Beat numbers are kept modulo 256. Nothing the engine holds lies more than about 110 beats ahead of the
  // output (three fragments plus the buffer), so differences of beat numbers never wrap.
  localparam int BEAT_W = 8;
  localparam int POS_W = BEAT_W + 4;
  localparam int SLOTS = 8;
  localparam int QUEUE = 3;
  localparam int FRAMES = 3;
  localparam int LINES_W = 6;

  typedef struct packed {
    logic [31:0] header;
    logic [POS_W-1:0] pos;
  } header_entry_t;

  typedef struct packed {
    logic [LINE_AW-1:0] line;
    logic [LINES_W-1:0] lines;
    logic [3:0] rotate;
    logic [BEAT_W-1:0] beat;
    logic [3:0] first_byte;
    logic [3:0] last_byte;
  } fetch_entry_t;

  typedef struct packed {
    logic [2:0] carrier;
    logic [BEATS_W-1:0] beats;
    logic [2:0] pad;
  } frame_entry_t;

  function automatic logic [1:0] next_index(logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // Queue and frame indexes run 0, 1, 2 and never reach 3, so a read takes 3 as 2.
  function automatic logic pick_flag(logic [2:0] flags, logic [1:0] index);
    return index[1] ? flags[2] : index[0] ? flags[1] : flags[0];
  endfunction

  function automatic logic [TAG_W-1:0] pick_tag(logic [TAG_W-1:0] first, logic [TAG_W-1:0] second,
                                                logic [TAG_W-1:0] third, logic [1:0] index);
    return index[1] ? third : index[0] ? second : first;
  endfunction

  function automatic header_entry_t pick_header(header_entry_t first, header_entry_t second, header_entry_t third,
                                                logic [1:0] index);
    return index[1] ? third : index[0] ? second : first;
  endfunction

  function automatic fetch_entry_t pick_fetch(fetch_entry_t first, fetch_entry_t second, fetch_entry_t third,
                                              logic [1:0] index);
    return index[1] ? third : index[0] ? second : first;
  endfunction

  function automatic frame_entry_t pick_frame(frame_entry_t first, frame_entry_t second, frame_entry_t third,
                                             logic [1:0] index);
    return index[1] ? third : index[0] ? second : first;
  endfunction

  function automatic logic [15:0] lanes_from(logic [3:0] lane);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = 4'(k) >= lane;
    end
    return mask;
  endfunction

  function automatic logic [15:0] lanes_upto(logic [3:0] lane);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = 4'(k) <= lane;
    end
    return mask;
  endfunction

  // lane k of the result is lane k - amount of the value
  function automatic logic [15:0] rotate_lanes(logic [15:0] value, logic [3:0] amount);
    logic [15:0] result;
    result = value;
    if (amount[0]) result = {result[14:0], result[15]};
    if (amount[1]) result = {result[13:0], result[15:14]};
    if (amount[2]) result = {result[11:0], result[15:12]};
    if (amount[3]) result = {result[7:0], result[15:8]};
    return result;
  endfunction

  function automatic logic [127:0] rotate_bytes(logic [127:0] value, logic [3:0] amount);
    logic [127:0] result;
    result = value;
    if (amount[0]) result = {result[119:0], result[127:120]};
    if (amount[1]) result = {result[111:0], result[127:112]};
    if (amount[2]) result = {result[95:0], result[127:96]};
    if (amount[3]) result = {result[63:0], result[127:64]};
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] slot_of(logic [2:0] index);
    logic [SLOTS-1:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // clock gate
  logic gated_clk;
  logic busy;

  mcb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | frame_valid | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // output side state
  logic [BEAT_W-1:0] out_beat;
  logic [SLOTS-1:0] out_slot;
  logic [15:0] lane_full [SLOTS];
  logic [127:0] slot_data [SLOTS];
  logic beat_ready;

  // frames in order, the oldest at the output
  frame_entry_t frame_list [FRAMES];
  frame_entry_t head_frame;
  logic [1:0] frame_head;
  logic [1:0] frame_tail;
  logic [1:0] frame_count;
  logic [BEATS_W-1:0] out_count;
  logic out_first;
  logic out_last;

  // planning position
  logic plan_active;
  logic restart_pending;
  logic [POS_W-1:0] plan_pos;
  logic [15:0] plan_room;
  logic [BEAT_W-1:0] plan_end;
  logic [1:0] plan_frame;

  // granted fragments and headers in order
  logic [QUEUE-1:0] entry_valid;
  logic [QUEUE-1:0] entry_data;
  logic [QUEUE-1:0] entry_written;
  logic [QUEUE-1:0] entry_loaded;
  logic [QUEUE-1:0] entry_fetched;
  logic [TAG_W-1:0] entry_tag [QUEUE];
  header_entry_t entry_header [QUEUE];
  fetch_entry_t entry_fetch [QUEUE];
  logic [TAG_W-1:0] head_tag;
  header_entry_t write_entry;
  fetch_entry_t load_entry;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_count;
  logic [1:0] write_index;
  logic [1:0] load_index;

  // fragment being fetched
  logic [LINE_AW-1:0] fetch_line;
  logic [LINES_W-1:0] fetch_left;
  logic [BEAT_W-1:0] fetch_beat;
  logic [3:0] fetch_rotate;
  logic fetch_first;
  logic [3:0] fetch_first_byte;
  logic [3:0] fetch_last_byte;
  logic [1:0] fetch_entry;

  // pending line requests
  logic [3:0] request_rotate [2];
  logic [3:0] request_low [2];
  logic [3:0] request_high [2];
  logic [2:0] request_slot [2];
  logic [1:0] request_entry [2];

  // header and fill writes
  logic control_valid;
  logic [15:0] control_low_lanes;
  logic [15:0] control_high_lanes;
  logic [SLOTS-1:0] control_slot;
  logic [15:0] control_lane;
  logic [31:0] control_header;

  // planning

  // granted fragment placed at plan_pos
  logic grant_data;
  logic [3:0] grant_first_byte;
  logic [9:0] grant_length;
  logic [POS_W-1:0] grant_base;
  logic [9:0] grant_end;
  logic [LINES_W-1:0] grant_lines;
  logic [BEAT_W-1:0] grant_beat;

  assign grant_data = frag_gnt & ~frag_none;
  assign grant_first_byte = frag.addr[3:0];
  assign grant_length = frag.len[9:0];
  assign grant_base = plan_pos + POS_W'(4) - POS_W'(grant_first_byte);
  assign grant_end = 10'(grant_first_byte) + grant_length - 10'd1;
  assign grant_lines = grant_end[9:4] + 6'd1;
  assign grant_beat = grant_base[POS_W-1:4] + 8'd1;

  // one step along the frame a cycle
  logic take_restart;
  logic take_idle;
  logic take_step;
  logic idle_near;
  logic [15:0] step;
  logic [15:0] room_after;
  logic plan_done;
  logic [BEAT_W-1:0] idle_gap;

  // Idle fill runs at most three beats ahead of the output, so that a fragment granted during fill finds its
  // header position close to the output.
  assign idle_gap = plan_pos[POS_W-1:4] - out_beat;
  assign idle_near = idle_gap <= 8'd3;
  assign take_restart = restart_pending & (queue_count != 2'd3);
  assign take_idle = plan_active & ~restart_pending & ~frag_req & alloc_empty & (queue_count == 2'd0) & idle_near;
  assign take_step = frag_gnt | take_restart | take_idle;

  always_comb begin
    if (frag_gnt) begin
      step = grant_data ? 16'(grant_length) + 16'd4 : 16'd4;
    end else if (take_restart) begin
      step = 16'd4;
    end else if (plan_room > 16'd16) begin
      step = 16'd16;
    end else begin
      step = plan_room;
    end
  end

  assign room_after = plan_room - step;
  assign plan_done = take_step & (room_after < 16'd5);

  // queue movement
  logic enqueue;
  logic retire;
  logic [1:0] queue_count_next;
  logic plan_active_next;
  logic restart_pending_next;
  logic [15:0] plan_room_next;

  logic [1:0] frame_count_next;
  logic frame_pop;

  assign enqueue = frag_gnt | take_restart;
  assign frame_pop = beat_ready & out_last;
  assign frame_count_next = frame_count + 2'(frame_valid) - 2'(frame_pop);
  assign queue_count_next = queue_count + 2'(enqueue) - 2'(retire);

  always_comb begin
    plan_active_next = plan_active;
    restart_pending_next = restart_pending;
    plan_room_next = plan_room;
    if (frame_valid) begin
      plan_active_next = 1'b1;
      restart_pending_next = frame.restart;
      plan_room_next = {frame.beats, 4'b0};
    end else if (take_step) begin
      plan_active_next = ~plan_done;
      restart_pending_next = restart_pending & ~take_restart;
      plan_room_next = room_after;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      plan_active <= 1'b0;
      restart_pending <= 1'b0;
      plan_pos <= '0;
      frag_req <= 1'b0;
      frame_ready <= 1'b1;
    end else begin
      plan_active <= plan_active_next;
      restart_pending <= restart_pending_next;
      if (take_step) begin
        plan_pos <= plan_done ? {plan_end, 4'b0} : plan_pos + POS_W'(step);
      end
      // After a grant that ends a packet alloc_empty cannot show yet whether another packet waits, so we ask
      // again only after one more cycle.
      frag_req <= (frag_req & ~frag_gnt)
        | (plan_active_next & ~restart_pending_next & ~alloc_empty & (queue_count_next != 2'd3)
          & ~(grant_data & frag.last));
      frame_ready <= ~plan_active_next & (frame_count_next != 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    plan_room <= plan_room_next;
    frag_space <= plan_room_next - 16'd4;
    if (frame_valid) begin
      plan_end <= plan_pos[POS_W-1:4] + frame.beats[BEAT_W-1:0];
      plan_frame <= frame_tail;
    end
  end

  // fragment queue

  logic header_go;
  logic [BEAT_W-1:0] header_gap;
  logic [1:0] load_next;
  logic load_pending;
  logic load_skip;
  logic load_take;
  logic bypass;
  logic [1:0] dispatched;
  logic fetch_ends;
  logic [1:0] pending_head;

  assign head_tag = pick_tag(entry_tag[0], entry_tag[1], entry_tag[2], queue_head);
  assign write_entry = pick_header(entry_header[0], entry_header[1], entry_header[2], write_index);
  assign load_entry = pick_fetch(entry_fetch[0], entry_fetch[1], entry_fetch[2], load_index);

  assign header_gap = write_entry.pos[POS_W-1:4] + 8'd1 - out_beat;
  assign header_go = pick_flag(entry_valid, write_index) & ~pick_flag(entry_written, write_index)
    & (header_gap <= 8'd7);

  // the oldest entry leaves once its header is written and its last line read is granted
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pending_head[p] = rd_req[p] & ~rd_gnt[p] & (request_entry[p] == queue_head);
    end
  end

  assign retire = pick_flag(entry_valid, queue_head) & pick_flag(entry_written, queue_head)
    & pick_flag(entry_fetched, queue_head) & (pending_head == 2'b00);

  assign load_next = next_index(load_index);
  assign load_pending = pick_flag(entry_valid, load_index) & ~pick_flag(entry_loaded, load_index);
  assign load_skip = load_pending & ~pick_flag(entry_data, load_index);
  assign load_take = load_pending & pick_flag(entry_data, load_index) & (fetch_left == LINES_W'(dispatched));
  assign bypass = grant_data & ~load_pending & (fetch_left == '0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      write_index <= '0;
      load_index <= '0;
      frag_done <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (retire) begin
        entry_valid[queue_head] <= 1'b0;
        queue_head <= next_index(queue_head);
      end
      if (enqueue) begin
        entry_valid[queue_tail] <= 1'b1;
        queue_tail <= next_index(queue_tail);
      end
      if (header_go) begin
        write_index <= next_index(write_index);
      end
      if (load_skip | load_take | bypass) begin
        load_index <= load_next;
      end
      frag_done <= retire & pick_flag(entry_data, queue_head);
    end
  end

  always_ff @(posedge gated_clk) begin
    frag_done_tag <= head_tag;
    if (header_go) begin
      entry_written[write_index] <= 1'b1;
    end
    if (load_skip | load_take) begin
      entry_loaded[load_index] <= 1'b1;
    end
    if (load_skip) begin
      entry_fetched[load_index] <= 1'b1;
    end
    if (fetch_ends) begin
      entry_fetched[fetch_entry] <= 1'b1;
    end
    if (enqueue) begin
      entry_data[queue_tail] <= grant_data;
      entry_written[queue_tail] <= 1'b0;
      entry_loaded[queue_tail] <= bypass;
      entry_fetched[queue_tail] <= bypass & (grant_lines == LINES_W'(dispatched));
      entry_header[queue_tail].header <= take_restart ? RESTART_HEADER : grant_data ? frag_header(frag) : 32'd0;
      entry_header[queue_tail].pos <= plan_pos;
      entry_tag[queue_tail] <= frag.tag;
      entry_fetch[queue_tail].line <= frag.addr[BYTE_AW-1:4];
      entry_fetch[queue_tail].lines <= grant_lines;
      entry_fetch[queue_tail].rotate <= grant_base[3:0];
      entry_fetch[queue_tail].beat <= grant_beat;
      entry_fetch[queue_tail].first_byte <= grant_first_byte;
      entry_fetch[queue_tail].last_byte <= grant_end[3:0];
    end
  end

  // line fetch

  // A new fragment that finds the fetch idle sends its first line at once. Its line lies at most one beat past
  // the header position, so a window test on plan_pos stands in for the exact one.
  logic [BEAT_W-1:0] fetch_gap;
  logic [BEAT_W-1:0] first_gap;
  logic first_near;
  logic [1:0] port_free;
  logic line_ok [2];
  logic [LINE_AW-1:0] line_addr [2];
  logic [3:0] line_rotate [2];
  logic [3:0] line_low [2];
  logic [3:0] line_high [2];
  logic [2:0] line_slot [2];
  logic [1:0] line_entry [2];
  logic [1:0] assign_port;

  assign fetch_gap = fetch_beat - out_beat;
  assign first_gap = plan_pos[POS_W-1:4] + 8'd2 - out_beat;
  assign first_near = first_gap <= 8'd7;
  assign port_free = ~rd_req | rd_gnt;

  always_comb begin
    if (bypass) begin
      line_ok[0] = first_near;
      line_addr[0] = frag.addr[BYTE_AW-1:4];
      line_rotate[0] = grant_base[3:0];
      line_low[0] = grant_first_byte;
      line_high[0] = grant_lines == 6'd1 ? grant_end[3:0] : 4'd15;
      line_slot[0] = grant_beat[2:0];
      line_entry[0] = queue_tail;
    end else begin
      line_ok[0] = (fetch_left != '0) & (fetch_gap <= 8'd7);
      line_addr[0] = fetch_line;
      line_rotate[0] = fetch_rotate;
      line_low[0] = fetch_first ? fetch_first_byte : 4'd0;
      line_high[0] = fetch_left == 6'd1 ? fetch_last_byte : 4'd15;
      line_slot[0] = fetch_beat[2:0];
      line_entry[0] = fetch_entry;
    end
    line_ok[1] = (fetch_left > 6'd1) & (fetch_gap <= 8'd6);
    line_addr[1] = fetch_line + 10'd1;
    line_rotate[1] = fetch_rotate;
    line_low[1] = 4'd0;
    line_high[1] = fetch_left == 6'd2 ? fetch_last_byte : 4'd15;
    line_slot[1] = fetch_beat[2:0] + 3'd1;
    line_entry[1] = fetch_entry;
  end

  // lines go out in order, the first to port 0 when both ports are free
  assign assign_port[0] = port_free[0] & line_ok[0];
  assign assign_port[1] = port_free[1] & (port_free[0] ? line_ok[0] & line_ok[1] : line_ok[0]);
  assign dispatched = 2'(assign_port[0]) + 2'(assign_port[1]);
  assign fetch_ends = (fetch_left != '0) & (fetch_left == LINES_W'(dispatched));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rd_req <= '0;
    end else begin
      rd_req[0] <= port_free[0] ? assign_port[0] : 1'b1;
      rd_req[1] <= port_free[1] ? assign_port[1] : 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (assign_port[0]) begin
      rd_line[0] <= line_addr[0];
      request_rotate[0] <= line_rotate[0];
      request_low[0] <= line_low[0];
      request_high[0] <= line_high[0];
      request_slot[0] <= line_slot[0];
      request_entry[0] <= line_entry[0];
    end
    if (assign_port[1]) begin
      rd_line[1] <= port_free[0] ? line_addr[1] : line_addr[0];
      request_rotate[1] <= port_free[0] ? line_rotate[1] : line_rotate[0];
      request_low[1] <= port_free[0] ? line_low[1] : line_low[0];
      request_high[1] <= port_free[0] ? line_high[1] : line_high[0];
      request_slot[1] <= port_free[0] ? line_slot[1] : line_slot[0];
      request_entry[1] <= port_free[0] ? line_entry[1] : line_entry[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_left <= '0;
    end else if (bypass) begin
      fetch_left <= grant_lines - LINES_W'(dispatched);
    end else if (load_take) begin
      fetch_left <= load_entry.lines;
    end else begin
      fetch_left <= fetch_left - LINES_W'(dispatched);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bypass) begin
      fetch_line <= frag.addr[BYTE_AW-1:4] + 10'(dispatched);
      fetch_beat <= grant_beat + 8'(dispatched);
      fetch_rotate <= grant_base[3:0];
      fetch_first <= dispatched == 2'd0;
      fetch_first_byte <= grant_first_byte;
      fetch_last_byte <= grant_end[3:0];
      fetch_entry <= queue_tail;
    end else if (load_take) begin
      fetch_line <= load_entry.line;
      fetch_beat <= load_entry.beat;
      fetch_rotate <= load_entry.rotate;
      fetch_first <= 1'b1;
      fetch_first_byte <= load_entry.first_byte;
      fetch_last_byte <= load_entry.last_byte;
      fetch_entry <= load_index;
    end else begin
      fetch_line <= fetch_line + 10'(dispatched);
      fetch_beat <= fetch_beat + 8'(dispatched);
      fetch_first <= fetch_first & (dispatched == 2'd0);
    end
  end

  // read return, the grant's fields three stages behind

  logic [3:0] granted_rotate [2];
  logic [3:0] granted_low [2];
  logic [3:0] granted_high [2];
  logic [2:0] granted_slot [2];
  logic [3:0] aligned_rotate [2];
  logic [15:0] aligned_low_lanes [2];
  logic [15:0] aligned_high_lanes [2];
  logic [SLOTS-1:0] aligned_slot [2];
  logic [3:0] arrived_rotate [2];
  logic [15:0] arrived_low_lanes [2];
  logic [15:0] arrived_high_lanes [2];
  logic [SLOTS-1:0] arrived_slot [2];
  logic [15:0] byte_lanes [2];
  logic [127:0] rotated [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      byte_lanes[p] = rotate_lanes(lanes_from(granted_low[p]) & lanes_upto(granted_high[p]), granted_rotate[p]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      granted_rotate[p] <= request_rotate[p];
      granted_low[p] <= request_low[p];
      granted_high[p] <= request_high[p];
      granted_slot[p] <= request_slot[p];
      aligned_rotate[p] <= granted_rotate[p];
      aligned_low_lanes[p] <= byte_lanes[p] & lanes_from(granted_rotate[p]);
      aligned_high_lanes[p] <= byte_lanes[p] & ~lanes_from(granted_rotate[p]);
      aligned_slot[p] <= slot_of(granted_slot[p] - 3'd1);
      arrived_rotate[p] <= aligned_rotate[p];
      arrived_low_lanes[p] <= aligned_low_lanes[p];
      arrived_high_lanes[p] <= aligned_high_lanes[p];
      arrived_slot[p] <= aligned_slot[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rotated[p] = rotate_bytes(rd_data[p], arrived_rotate[p]);
    end
  end

  // header and fill writes

  logic [3:0] header_lane;
  logic [3:0] idle_lane;
  logic [15:0] header_lanes;

  assign header_lane = write_entry.pos[3:0];
  assign idle_lane = plan_pos[3:0];
  assign header_lanes = rotate_lanes(16'h000f, header_lane);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= header_go | take_idle;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_go) begin
      control_low_lanes <= header_lanes & lanes_from(header_lane);
      control_high_lanes <= header_lanes & ~lanes_from(header_lane);
      control_slot <= slot_of(write_entry.pos[6:4]);
      control_lane <= rotate_lanes(16'h0001, header_lane);
      control_header <= write_entry.header;
    end else begin
      control_low_lanes <= lanes_from(idle_lane);
      control_high_lanes <= plan_room > 16'd16 ? ~lanes_from(idle_lane) : 16'd0;
      control_slot <= slot_of(plan_pos[6:4]);
      control_lane <= '0;
      control_header <= '0;
    end
  end

  // header byte i goes to lane control_lane + i, most significant byte first
  logic [7:0] control_byte [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      control_byte[k] = '0;
      for (int i = 0; i < 4; i++) begin
        control_byte[k] = control_byte[k] | ({8{control_lane[(k - i + 16) % 16]}} & control_header[31 - 8 * i -: 8]);
      end
    end
  end

  // assembly buffer

  logic [15:0] lane_write [SLOTS];
  logic [127:0] lane_value [SLOTS];

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      for (int k = 0; k < 16; k++) begin
        logic [2:0] write_by;
        for (int p = 0; p < 2; p++) begin
          write_by[p] = rd_valid[p] & ((arrived_low_lanes[p][k] & arrived_slot[p][e])
            | (arrived_high_lanes[p][k] & arrived_slot[p][(e + SLOTS - 1) % SLOTS]));
        end
        write_by[2] = control_valid & ((control_low_lanes[k] & control_slot[e])
          | (control_high_lanes[k] & control_slot[(e + SLOTS - 1) % SLOTS]));
        lane_write[e][k] = write_by != '0;
        lane_value[e][8*k +: 8] = ({8{write_by[0]}} & rotated[0][8*k +: 8])
          | ({8{write_by[1]}} & rotated[1][8*k +: 8])
          | ({8{write_by[2]}} & control_byte[k]);
      end
    end
  end

  logic [127:0] slot_next [SLOTS];

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      for (int k = 0; k < 16; k++) begin
        slot_next[e][8*k +: 8] = lane_write[e][k] ? lane_value[e][8*k +: 8] : slot_data[e][8*k +: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      slot_data[e] <= slot_next[e];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (rst) begin
        lane_full[e] <= '0;
      end else if (beat_ready & out_slot[e]) begin
        lane_full[e] <= '0;
      end else begin
        lane_full[e] <= lane_full[e] | lane_write[e];
      end
    end
  end

  // output

  // the last beat of a frame leaves its padding lanes unwritten
  logic [15:0] beat_lanes;
  logic [127:0] beat_data;
  logic [15:0] pad_lanes;
  logic [2:0] head_pad;

  assign head_frame = pick_frame(frame_list[0], frame_list[1], frame_list[2], frame_head);
  assign head_pad = head_frame.pad;

  always_comb begin
    pad_lanes = '0;
    for (int k = 12; k < 16; k++) begin
      pad_lanes[k] = out_last & (3'(16 - k) <= head_pad);
    end
  end

  // lanes written at this edge count, so a line can leave at the edge after it arrives
  always_comb begin
    beat_lanes = '0;
    beat_data = '0;
    for (int e = 0; e < SLOTS; e++) begin
      beat_lanes = beat_lanes | ({16{out_slot[e]}} & (lane_full[e] | lane_write[e]));
      beat_data = beat_data | ({128{out_slot[e]}} & slot_next[e]);
    end
    for (int k = 12; k < 16; k++) begin
      beat_data[8*k +: 8] = beat_data[8*k +: 8] & {8{~pad_lanes[k]}};
    end
  end

  assign beat_ready = &(beat_lanes | pad_lanes);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_beat <= '0;
      out_slot <= SLOTS'(1);
      out_first <= 1'b1;
      out_last <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= beat_ready;
      out_sof <= beat_ready & out_first;
      out_eof <= beat_ready & out_last;
      if (beat_ready) begin
        out_beat <= out_beat + 8'd1;
        out_slot <= {out_slot[SLOTS-2:0], out_slot[SLOTS-1]};
        out_first <= out_last;
        out_last <= ~out_last & (out_count + 12'd2 == head_frame.beats);
        out_count <= out_last ? '0 : out_count + 12'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    out_carrier <= head_frame.carrier;
    out_data <= beat_data;
  end

  // frame list
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame_head <= '0;
      frame_tail <= '0;
      frame_count <= '0;
    end else begin
      if (frame_valid) begin
        frame_tail <= next_index(frame_tail);
      end
      if (frame_pop) begin
        frame_head <= next_index(frame_head);
      end
      frame_count <= frame_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_valid) begin
      frame_list[frame_tail].carrier <= frame.carrier;
      frame_list[frame_tail].beats <= frame.beats;
      frame_list[frame_tail].pad <= '0;
    end
    if (plan_done) begin
      frame_list[plan_frame].pad <= room_after[2:0];
    end
  end

  assign busy = (frame_count != 2'd0) | out_valid;

endmodule
