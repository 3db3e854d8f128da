// Register file on the core side of the APB handshake, with the block's counters.
// A rising edge of the synchronized cfg_req copies the request and decodes it one cycle later. Counter and constant
// registers answer then; ACM entries go through the table and answer when it is done. cfg_rdata and cfg_err are loaded before cfg_ack rises and
// have no reset, so a core reset after the acknowledge leaves the answer intact for the APB side.
module mcb_regs
  import mcb_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input logic clk,
  input logic rst,

  // handshake from the APB domain
  input logic cfg_req,
  input logic cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic cfg_err,
  output logic [31:0] cfg_rdata,

  // ACM table access
  output logic acm_acc_req,
  output logic acm_acc_write,
  output logic [7:0] acm_acc_addr,
  output logic [31:0] acm_acc_wdata,
  input logic acm_acc_done,
  input logic [31:0] acm_acc_rdata,

  // status and counter events
  input logic [CREDIT_W-1:0] credit [CARRIERS],
  input logic event_packet,
  input logic event_fragment,
  input logic [CARRIERS-1:0] event_frame,
  input logic [CARRIERS-1:0] event_req_dropped,
  input logic [CARRIERS-1:0] event_req_invalid
);

  localparam logic [31:0] ID_VALUE = 32'h4E4D_0100;
  localparam logic [31:0] CONFIG_VALUE = {24'b0, 4'(CARRIERS), 4'(ENGINES)};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    ACK
  } state_t;

  state_t state;

  // counters
  logic [31:0] packets;
  logic [31:0] fragments;
  logic [31:0] frames [CARRIERS];
  logic [31:0] dropped [CARRIERS];
  logic [31:0] invalid [CARRIERS];

  mcb_counter u_packets (
    .clk(clk),
    .rst(rst),
    .event_in(event_packet),
    .count(packets)
  );

  mcb_counter u_fragments (
    .clk(clk),
    .rst(rst),
    .event_in(event_fragment),
    .count(fragments)
  );

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    mcb_counter u_frames (
      .clk(clk),
      .rst(rst),
      .event_in(event_frame[c]),
      .count(frames[c])
    );

    mcb_counter u_dropped (
      .clk(clk),
      .rst(rst),
      .event_in(event_req_dropped[c]),
      .count(dropped[c])
    );

    mcb_counter u_invalid (
      .clk(clk),
      .rst(rst),
      .event_in(event_req_invalid[c]),
      .count(invalid[c])
    );
  end

  // request edge
  // The previous value resets to 1, so a request that is already up when the core leaves reset is not taken.
  logic req_sync;
  logic req_previous;
  logic take;

  mcb_sync u_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(req_sync)
  );

  assign take = (state == IDLE) & req_sync & !req_previous;

  // request copy
  // cfg_write, cfg_addr and cfg_wdata come from the APB domain and are stable from before the request edge
  // until cfg_ack, so they are copied once at the edge and decoded from the copy in the next cycle.
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // address decode
  logic aligned;
  logic table_access;
  logic [2:0] carrier;
  logic mapped;
  logic [31:0] read_value;

  assign aligned = access_addr[1:0] == 2'b00;
  assign table_access = aligned & (access_addr[11:10] == 2'b01);
  assign carrier = access_addr[6:4];

  always_comb begin
    mapped = 1'b0;
    read_value = '0;
    if (aligned && access_addr[11:5] == 7'h00) begin
      mapped = 1'b1;
      unique case (access_addr[4:2])
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = CONFIG_VALUE;
        3'd4: read_value = packets;
        3'd5: read_value = fragments;
        default: mapped = 1'b0;
      endcase
    end else if (aligned && access_addr[11:7] == 5'b00010) begin
      mapped = 1'b1;
      unique case (access_addr[3:2])
        2'd0: read_value = frames[carrier];
        2'd1: read_value = dropped[carrier];
        2'd2: read_value = invalid[carrier];
        2'd3: read_value = 32'(credit[carrier]);
      endcase
    end
  end

  assign acm_acc_write = access_write;
  assign acm_acc_addr = access_addr[9:2];
  assign acm_acc_wdata = access_wdata;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req_previous <= 1'b1;
      cfg_ack <= 1'b0;
      acm_acc_req <= 1'b0;
    end else begin
      req_previous <= req_sync;
      acm_acc_req <= (state == DECODE) & table_access;
      unique case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_access) begin
            state <= TABLE;
          end else begin
            cfg_ack <= 1'b1;
            state <= ACK;
          end
        end
        TABLE: begin
          if (acm_acc_done) begin
            cfg_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // answer, loaded at the edge where cfg_ack rises
  always_ff @(posedge clk) begin
    if (state == DECODE && !table_access) begin
      cfg_rdata <= read_value;
      cfg_err <= !mapped;
    end else if (state == TABLE && acm_acc_done) begin
      cfg_rdata <= acm_acc_rdata;
      cfg_err <= 1'b0;
    end
  end

endmodule
