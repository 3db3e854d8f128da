// Line buffer: eight banks, each two half-line register files, with one
// round-robin read arbiter per bank. A granted row goes to the macros at the
// next edge and the read data lands in the bank's read register one edge
// later, tagged with the winning port.
module mcb_buffer
  import mcb_pkg::*;
#(
  parameter int PORTS = 8
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // line writes from the ingress
  input logic [BANKS-1:0] wr_en,
  input logic [ROW_AW-1:0] wr_row [BANKS],
  input logic [127:0] wr_data [BANKS],

  // line reads, granted in the request's cycle
  input logic [PORTS-1:0] rd_req,
  input logic [LINE_AW-1:0] rd_line [PORTS],
  output logic [PORTS-1:0] rd_gnt,

  // registered bank reads, tagged with the winning port
  output logic [BANKS-1:0] bank_valid,
  output logic [PORTS-1:0] bank_port [BANKS],
  output logic [127:0] bank_data [BANKS]
);

  logic [PORTS-1:0] bank_gnt [BANKS];

  always_comb begin
    rd_gnt = '0;
    for (int b = 0; b < BANKS; b++) begin
      rd_gnt = rd_gnt | bank_gnt[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] upper_gnt;
    logic [PORTS-1:0] lower_gnt;
    logic [PORTS-1:0] grant;
    logic [PORTS-1:0] upper_next;
    logic read;
    logic [ROW_AW-1:0] row;
    logic read_valid;
    logic [PORTS-1:0] read_port;
    logic [127:0] read_data;
    logic [127:0] data;
    logic data_clk;

    // requests for this bank
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[p] = rd_req[p] && rd_line[p][2:0] == 3'(b);
      end
    end

    // round robin, ports above the last winner first
    always_comb begin
      upper_gnt = '0;
      lower_gnt = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (request[p] && upper[p]) begin
          upper_gnt = '0;
          upper_gnt[p] = 1'b1;
        end
        if (request[p]) begin
          lower_gnt = '0;
          lower_gnt[p] = 1'b1;
        end
      end
    end

    assign grant = (request & upper) != '0 ? upper_gnt : lower_gnt;
    assign read = request != '0;
    assign bank_gnt[b] = grant;

    always_comb begin
      upper_next = '0;
      for (int p = 1; p < PORTS; p++) begin
        upper_next[p] = upper_next[p-1] | grant[p-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        upper <= '0;
      end else if (read) begin
        upper <= upper_next;
      end
    end

    // granted row
    always_comb begin
      row = '0;
      for (int p = 0; p < PORTS; p++) begin
        row = row | ({ROW_AW{grant[p]}} & rd_line[p][LINE_AW-1:3]);
      end
    end

    mcb_buffer_ram u_ram_low (
      .clk(clk),
      .wr_en(wr_en[b]),
      .wr_row(wr_row[b]),
      .wr_data(wr_data[b][63:0]),
      .rd_en(read),
      .rd_row(row),
      .rd_data(read_data[63:0])
    );

    mcb_buffer_ram u_ram_high (
      .clk(clk),
      .wr_en(wr_en[b]),
      .wr_row(wr_row[b]),
      .wr_data(wr_data[b][127:64]),
      .rd_en(read),
      .rd_row(row),
      .rd_data(read_data[127:64])
    );

    // macro read in flight
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= read;
      end
    end

    always_ff @(posedge clk) begin
      read_port <= grant;
    end

    // bank read register
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      bank_port[b] <= read_port;
    end

    mcb_clock_gate u_data_gate (
      .clk(clk),
      .enable(read_valid | rst),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= read_data;
    end

    assign bank_data[b] = data;
  end

endmodule
