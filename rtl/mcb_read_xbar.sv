// Read crossbar: each port registers the bank read that carries its bit
module mcb_read_xbar
  import mcb_pkg::*;
#(
  parameter int PORTS = 8
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [BANKS-1:0] bank_valid,
  input logic [PORTS-1:0] bank_port [BANKS],
  input logic [127:0] bank_data [BANKS],

  output logic [PORTS-1:0] rd_valid,
  output logic [127:0] rd_data [PORTS]
);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS-1:0] hit;
    logic [127:0] data_next;
    logic [127:0] data;
    logic data_clk;

    // at most one bank carries this port in a cycle
    always_comb begin
      data_next = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[b] = bank_valid[b] & bank_port[b][p];
        data_next = data_next | ({128{hit[b]}} & bank_data[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_valid[p] <= 1'b0;
      end else begin
        rd_valid[p] <= hit != '0;
      end
    end

    mcb_clock_gate u_data_gate (
      .clk(clk),
      .enable((hit != '0) | rst),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= data_next;
    end

    assign rd_data[p] = data;
  end

endmodule
