// Fragment allocator: cuts one fragment a cycle from the head packet for the
// requesting engines in rotating order, numbers the fragments and pops the
// packet in the cycle that its last byte is cut. Each fragment holds a tag
// until its engine has read its last line, and rel_ptr follows the first
// line of the oldest tagged fragment, so a line that two fragments share is
// freed only after both.
module mcb_frag_alloc
  import mcb_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input logic clk,
  input logic rst,

  // oldest packet
  input logic head_valid,
  input logic [LINE_AW:0] head_start_ptr,
  input logic [PKT_LEN_W-1:0] head_bytes,
  input logic head_complete,
  output logic head_pop,

  // line release
  output logic [LINE_AW:0] rel_ptr,

  // fragment requests from the engines
  input logic [ENGINES-1:0] frag_req,
  input logic [LEN_W-1:0] frag_space [ENGINES],
  output logic [ENGINES-1:0] frag_gnt,
  output logic frag_none,
  output frag_t frag,
  output logic alloc_empty,

  // fragments whose lines an engine has read
  input logic [ENGINES-1:0] frag_done,
  input logic [TAG_W-1:0] frag_done_tag [ENGINES],

  output logic event_fragment
);

  localparam int TAGS = 1 << TAG_W;
  localparam int SIZE_W = $clog2(MAX_FRAG_PAYLOAD) + 1;

  logic [PKT_LEN_W-1:0] offset;
  logic [SEQ_W-1:0] seq;

  // bytes left in the head packet
  logic [PKT_LEN_W-1:0] avail;
  logic allocatable;

  assign avail = head_bytes - offset;
  assign allocatable = head_valid && head_bytes != offset;

  // rotating priority, engines above the last winner first
  logic [ENGINES-1:0] request;
  logic [ENGINES-1:0] upper;
  logic [ENGINES-1:0] upper_gnt;
  logic [ENGINES-1:0] lower_gnt;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] upper_next;
  logic any_request;

  assign request = frag_req & ~frag_gnt;
  assign any_request = request != '0;

  always_comb begin
    upper_gnt = '0;
    lower_gnt = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (request[e] && upper[e]) begin
        upper_gnt = '0;
        upper_gnt[e] = 1'b1;
      end
      if (request[e]) begin
        lower_gnt = '0;
        lower_gnt[e] = 1'b1;
      end
    end
  end

  assign grant = (request & upper) != '0 ? upper_gnt : lower_gnt;

  always_comb begin
    upper_next = '0;
    for (int e = 1; e < ENGINES; e++) begin
      upper_next[e] = upper_next[e-1] | grant[e-1];
    end
  end

  // length and new offset for every engine, selected by the grant
  logic [SIZE_W-1:0] size [ENGINES];
  logic [ENGINES-1:0] takes_all;
  logic [SIZE_W-1:0] length_of [ENGINES];
  logic [PKT_LEN_W-1:0] offset_of [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (frag_space[e] >= LEN_W'(MAX_FRAG_PAYLOAD)) begin
        size[e] = SIZE_W'(MAX_FRAG_PAYLOAD);
      end else begin
        size[e] = frag_space[e][SIZE_W-1:0];
      end
      takes_all[e] = PKT_LEN_W'(size[e]) >= avail;
      length_of[e] = takes_all[e] ? avail[SIZE_W-1:0] : size[e];
      offset_of[e] = takes_all[e] ? head_bytes : offset + PKT_LEN_W'(size[e]);
    end
  end

  logic [SIZE_W-1:0] length;
  logic [PKT_LEN_W-1:0] offset_cut;
  logic takes_rest;
  logic cut;

  always_comb begin
    length = '0;
    offset_cut = '0;
    takes_rest = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      length = length | ({SIZE_W{grant[e]}} & length_of[e]);
      offset_cut = offset_cut | ({PKT_LEN_W{grant[e]}} & offset_of[e]);
      takes_rest = takes_rest | (grant[e] & takes_all[e]);
    end
  end

  assign cut = any_request && allocatable;
  assign head_pop = cut && head_complete && takes_rest;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      seq <= '0;
      upper <= '0;
      alloc_empty <= 1'b1;
    end else begin
      if (head_pop) begin
        offset <= '0;
      end else if (cut) begin
        offset <= offset_cut;
      end
      if (cut) begin
        seq <= seq + 1'b1;
      end
      if (any_request) begin
        upper <= upper_next;
      end
      // The descriptor after the head is not visible here, so after a cut that pops the head we keep alloc_empty
      // low. A request that then finds the queue empty ends with frag_none.
      alloc_empty <= !allocatable || (cut && takes_rest && !head_complete);
    end
  end

  // line of the next byte to cut
  logic [LINE_AW:0] free_line;
  logic [LINE_AW:0] next_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_line <= '0;
    end else if (head_pop) begin
      free_line <= head_start_ptr + (LINE_AW + 1)'(head_bytes[PKT_LEN_W-1:4]) + (LINE_AW + 1)'(head_bytes[3:0] != '0);
    end
  end

  assign next_line = head_valid ? head_start_ptr + (LINE_AW + 1)'(offset >> 4) : free_line;

  // tags of fragments not yet read
  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] new_tag;
  logic [TAG_W-1:0] new_index;
  logic [TAGS-1:0] done_mask;
  logic [LINE_AW:0] tag_line [TAGS];
  logic [TAGS-1:0] elder [TAGS];

  always_comb begin
    new_tag = '0;
    new_index = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!busy[t]) begin
        new_tag = '0;
        new_tag[t] = 1'b1;
        new_index = TAG_W'(t);
      end
    end
  end

  always_comb begin
    done_mask = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (frag_done[e]) begin
        done_mask[frag_done_tag[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~done_mask) | ({TAGS{cut}} & new_tag);
    end
  end

  // elder[t] marks the tags cut before tag t
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (cut && new_tag[t]) begin
        tag_line[t] <= next_line;
        elder[t] <= ~new_tag;
      end else if (cut) begin
        elder[t] <= elder[t] & ~new_tag;
      end
    end
  end

  // release point
  logic [TAGS-1:0] oldest;
  logic [LINE_AW:0] oldest_line;

  always_comb begin
    oldest_line = '0;
    for (int t = 0; t < TAGS; t++) begin
      oldest[t] = busy[t] && (elder[t] & busy) == '0;
      oldest_line = oldest_line | ({(LINE_AW + 1){oldest[t]}} & tag_line[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_ptr <= '0;
    end else begin
      rel_ptr <= busy != '0 ? oldest_line : next_line;
    end
  end

  // grant and fragment
  always_ff @(posedge clk) begin
    if (rst) begin
      frag_gnt <= '0;
      event_fragment <= 1'b0;
    end else begin
      frag_gnt <= grant;
      event_fragment <= cut;
    end
  end

  always_ff @(posedge clk) begin
    frag_none <= !allocatable;
    frag.seq <= seq;
    frag.first <= offset == '0;
    frag.last <= head_complete && takes_rest;
    frag.len <= LEN_W'(length);
    frag.addr <= {head_start_ptr[LINE_AW-1:0], 4'b0} + BYTE_AW'(offset);
    frag.tag <= new_index;
  end

endmodule
