// Packet descriptor queue: 64 entries of start line, bytes written and a
// complete flag, filled by the ingress one beat at a time and popped by the
// allocator. The head registers are loaded from the entry state after the
// edge's update, so a beat into the head packet shows one edge later.
module mcb_desc_queue
  import mcb_pkg::*;
(
  input logic clk,
  input logic rst,

  input logic beat_valid,
  input logic beat_first,
  input logic beat_last,
  input logic [LINE_AW:0] beat_start_ptr,
  input logic [6:0] beat_bytes,
  output logic desc_full,

  output logic head_valid,
  output logic [LINE_AW:0] head_start_ptr,
  output logic [PKT_LEN_W-1:0] head_bytes,
  output logic head_complete,
  input logic head_pop
);

  logic [LINE_AW:0] entry_start [DESCS];
  logic [PKT_LEN_W-1:0] entry_bytes [DESCS];
  logic [DESCS-1:0] entry_complete;

  logic [DESC_AW:0] head;
  logic [DESC_AW:0] tail;
  logic [PKT_LEN_W-1:0] open_bytes;

  // entry written by this beat
  logic [DESC_AW-1:0] write_index;
  logic [PKT_LEN_W-1:0] write_bytes;

  assign write_index = beat_first ? tail[DESC_AW-1:0] : tail[DESC_AW-1:0] - 1'b1;
  assign write_bytes = (beat_first ? '0 : open_bytes) + PKT_LEN_W'(beat_bytes);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry_bytes[write_index] <= write_bytes;
      entry_complete[write_index] <= beat_last;
      open_bytes <= write_bytes;
    end
    if (beat_valid && beat_first) begin
      entry_start[write_index] <= beat_start_ptr;
    end
  end

  // pointers
  logic [DESC_AW:0] head_next;
  logic [DESC_AW:0] tail_next;
  logic [DESC_AW:0] count_next;

  assign head_next = head + (DESC_AW + 1)'(head_pop);
  assign tail_next = tail + (DESC_AW + 1)'(beat_valid & beat_first);
  assign count_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      desc_full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      desc_full <= count_next > (DESC_AW + 1)'(DESCS - 4);
      head_valid <= count_next != '0;
    end
  end

  // head and the entry after it, selected late by head_pop
  logic [DESC_AW-1:0] second;
  logic [LINE_AW:0] start_at [2];
  logic [PKT_LEN_W-1:0] bytes_at [2];
  logic [1:0] complete_at;
  logic [1:0] written_at;

  assign second = head[DESC_AW-1:0] + 1'b1;

  assign start_at[0] = entry_start[head[DESC_AW-1:0]];
  assign bytes_at[0] = entry_bytes[head[DESC_AW-1:0]];
  assign complete_at[0] = entry_complete[head[DESC_AW-1:0]];
  assign written_at[0] = beat_valid && write_index == head[DESC_AW-1:0];

  assign start_at[1] = entry_start[second];
  assign bytes_at[1] = entry_bytes[second];
  assign complete_at[1] = entry_complete[second];
  assign written_at[1] = beat_valid && write_index == second;

  always_ff @(posedge clk) begin
    if (written_at[head_pop]) begin
      head_bytes <= write_bytes;
      head_complete <= beat_last;
    end else begin
      head_bytes <= bytes_at[head_pop];
      head_complete <= complete_at[head_pop];
    end
    if (written_at[head_pop] && beat_first) begin
      head_start_ptr <= beat_start_ptr;
    end else begin
      head_start_ptr <= start_at[head_pop];
    end
  end

endmodule
