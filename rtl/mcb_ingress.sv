// Ingress: registers each 512-bit beat at the pins, then rotates its up to
// four 16-byte lines onto the banks that the write pointer names and sends
// the descriptor update in the same cycle. Every packet starts on a line.
// s_axis_tready is a register, so it falls while three more beats' worth of
// lines and four descriptors can still be taken.
module mcb_ingress
  import mcb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [511:0] s_axis_tdata,
  input logic [63:0] s_axis_tkeep,
  input logic s_axis_tlast,
  input logic s_axis_tvalid,
  output logic s_axis_tready,

  // line writes, one row per bank
  output logic [BANKS-1:0] wr_en,
  output logic [ROW_AW-1:0] wr_row [BANKS],
  output logic [127:0] wr_data [BANKS],

  // descriptor update, same edge as the line write
  output logic beat_valid,
  output logic beat_first,
  output logic beat_last,
  output logic [LINE_AW:0] beat_start_ptr,
  output logic [6:0] beat_bytes,
  input logic desc_full,

  // buffer occupancy
  input logic [LINE_AW:0] rel_ptr,

  output logic event_packet
);

  // lines held back for the beats that tready cannot stop
  localparam logic [LINE_AW:0] USED_MAX = (LINE_AW + 1)'(LINES - 12);

  // input register
  logic in_valid;
  logic [511:0] in_data;
  logic [63:0] in_keep;
  logic in_last;
  logic in_clk;
  logic take;

  assign take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  mcb_clock_gate u_in_gate (
    .clk(clk),
    .enable(take | rst),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
  end

  // beat size from the contiguous keep
  logic [5:0] in_top;
  logic [6:0] in_bytes;
  logic [2:0] in_lines;

  always_comb begin
    in_top = '0;
    for (int k = 1; k < 64; k++) begin
      for (int j = 0; j < 6; j++) begin
        if (k % (1 << j) == 0) begin
          in_top[j] = in_top[j] ^ in_keep[k];
        end
      end
    end
  end

  assign in_bytes = {1'b0, in_top} + 7'd1;

  always_comb begin
    if (in_keep[48]) begin
      in_lines = 3'd4;
    end else if (in_keep[32]) begin
      in_lines = 3'd3;
    end else if (in_keep[16]) begin
      in_lines = 3'd2;
    end else begin
      in_lines = 3'd1;
    end
  end

  // write pointer and open packet
  logic [LINE_AW:0] wr_ptr;
  logic in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      in_packet <= 1'b0;
    end else if (in_valid) begin
      wr_ptr <= wr_ptr + (LINE_AW + 1)'(in_lines);
      in_packet <= !in_last;
    end
  end

  // line k of the beat goes to bank wr_ptr + k
  logic [BANKS-1:0] bank_en;
  logic [1:0] bank_line [BANKS];
  logic [ROW_AW-1:0] row_next;

  assign row_next = wr_ptr[LINE_AW-1:3] + 1'b1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] k;
      k = 3'(b) - wr_ptr[2:0];
      bank_en[b] = in_valid && {1'b0, k} < {1'b0, in_lines};
      bank_line[b] = k[1:0];
    end
  end

  // line write and descriptor update
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
      beat_valid <= 1'b0;
      event_packet <= 1'b0;
    end else begin
      wr_en <= bank_en;
      beat_valid <= in_valid;
      event_packet <= in_valid & in_last;
    end
  end

  mcb_clock_gate u_out_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      wr_row[b] <= 3'(b) < wr_ptr[2:0] ? row_next : wr_ptr[LINE_AW-1:3];
      wr_data[b] <= in_data[128 * bank_line[b] +: 128];
    end
    beat_first <= !in_packet;
    beat_last <= in_last;
    beat_start_ptr <= wr_ptr;
    beat_bytes <= in_bytes;
  end

  // ready for three more beats and four more packets
  logic [LINE_AW:0] used;

  assign used = wr_ptr - rel_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !desc_full && used <= USED_MAX;
    end
  end

endmodule
