// Output crossbar, carrier port registers and credit counts.
// Each carrier port loads the beat of the engine whose out_carrier names it; a carrier has one frame in flight, so
// at most one engine matches. Each port's register stage has its own clock gate, open while a beat arrives, while
// the port still shows one (to clear car_valid) and during reset.
module mcb_out_xbar
  import mcb_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [ENGINES-1:0] out_valid,
  input logic [ENGINES-1:0] out_sof,
  input logic [ENGINES-1:0] out_eof,
  input logic [2:0] out_carrier [ENGINES],
  input logic [127:0] out_data [ENGINES],

  // carrier ports
  output logic [127:0] car_data [CARRIERS],
  output logic [CARRIERS-1:0] car_valid,
  output logic [CARRIERS-1:0] car_sof,
  output logic [CARRIERS-1:0] car_eof,
  output logic [CARRIERS-1:0] car_ready,
  input logic [CARRIERS-1:0] car_credit,

  // credit counts and reservations
  output logic [CREDIT_W-1:0] credit [CARRIERS],
  input logic [CARRIERS-1:0] credit_take,
  input logic [BEATS_W-1:0] credit_take_beats,
  output logic [CARRIERS-1:0] frame_end
);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_port
    // engine match
    logic [ENGINES-1:0] match;
    logic [127:0] data_mux;
    logic port_enable;
    logic port_clk;
    logic port_valid;
    logic port_sof;
    logic port_eof;
    logic [127:0] port_data;

    always_comb begin
      data_mux = '0;
      for (int e = 0; e < ENGINES; e++) begin
        match[e] = out_valid[e] & (out_carrier[e] == 3'(c));
        data_mux |= match[e] ? out_data[e] : '0;
      end
    end

    assign port_enable = rst | port_valid | (|match);

    mcb_clock_gate u_port_gate (
      .clk(clk),
      .enable(port_enable),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    // port register
    always_ff @(posedge port_clk) begin
      if (rst) begin
        port_valid <= 1'b0;
        port_sof <= 1'b0;
        port_eof <= 1'b0;
      end else begin
        port_valid <= |match;
        port_sof <= |(match & out_sof);
        port_eof <= |(match & out_eof);
      end
    end

    always_ff @(posedge port_clk) begin
      port_data <= data_mux;
    end

    assign car_valid[c] = port_valid;
    assign car_sof[c] = port_sof;
    assign car_eof[c] = port_eof;
    assign car_data[c] = port_data;
  end

  // car_eof is only set with car_valid
  assign frame_end = car_eof;

  // credit pulses at the pins, taken only while car_ready is high
  logic [CARRIERS-1:0] credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      car_ready <= '0;
      credit_in <= '0;
    end else begin
      car_ready <= '1;
      credit_in <= car_credit & car_ready;
    end
  end

  // saturating counts, less the beats reserved at assignment
  for (genvar c = 0; c < CARRIERS; c++) begin : g_credit
    logic gain;
    logic [BEATS_W-1:0] loss;

    assign gain = credit_in[c] & !(&credit[c]);
    assign loss = credit_take[c] ? credit_take_beats : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[c] <= '0;
      end else begin
        credit[c] <= credit[c] + CREDIT_W'(gain) - CREDIT_W'(loss);
      end
    end
  end

endmodule
