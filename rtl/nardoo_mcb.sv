// Nardoo-MCB: multi-carrier bonding distributor
module nardoo_mcb
  import mcb_pkg::*;
#(
  parameter int ENGINES = 5
) (
  // clocks and resets
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,

  // ingress stream
  input logic [511:0] s_axis_tdata,
  input logic [63:0] s_axis_tkeep,
  input logic s_axis_tlast,
  input logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [127:0] car0_data,
  output logic car0_valid,
  output logic car0_sof,
  output logic car0_eof,
  output logic car0_ready,
  input logic car0_req,
  input logic [4:0] car0_profile,
  input logic car0_credit,

  output logic [127:0] car1_data,
  output logic car1_valid,
  output logic car1_sof,
  output logic car1_eof,
  output logic car1_ready,
  input logic car1_req,
  input logic [4:0] car1_profile,
  input logic car1_credit,

  output logic [127:0] car2_data,
  output logic car2_valid,
  output logic car2_sof,
  output logic car2_eof,
  output logic car2_ready,
  input logic car2_req,
  input logic [4:0] car2_profile,
  input logic car2_credit,

  output logic [127:0] car3_data,
  output logic car3_valid,
  output logic car3_sof,
  output logic car3_eof,
  output logic car3_ready,
  input logic car3_req,
  input logic [4:0] car3_profile,
  input logic car3_credit,

  output logic [127:0] car4_data,
  output logic car4_valid,
  output logic car4_sof,
  output logic car4_eof,
  output logic car4_ready,
  input logic car4_req,
  input logic [4:0] car4_profile,
  input logic car4_credit,

  output logic [127:0] car5_data,
  output logic car5_valid,
  output logic car5_sof,
  output logic car5_eof,
  output logic car5_ready,
  input logic car5_req,
  input logic [4:0] car5_profile,
  input logic car5_credit,

  output logic [127:0] car6_data,
  output logic car6_valid,
  output logic car6_sof,
  output logic car6_eof,
  output logic car6_ready,
  input logic car6_req,
  input logic [4:0] car6_profile,
  input logic car6_credit,

  output logic [127:0] car7_data,
  output logic car7_valid,
  output logic car7_sof,
  output logic car7_eof,
  output logic car7_ready,
  input logic car7_req,
  input logic [4:0] car7_profile,
  input logic car7_credit,

  // APB
  input logic [11:0] paddr,
  input logic psel,
  input logic penable,
  input logic pwrite,
  input logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // scan
  input logic scan_en,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 2 * ENGINES;

  // carrier ports as arrays
  logic [127:0] car_data [CARRIERS];
  logic [CARRIERS-1:0] car_valid;
  logic [CARRIERS-1:0] car_sof;
  logic [CARRIERS-1:0] car_eof;
  logic [CARRIERS-1:0] car_ready;
  logic [CARRIERS-1:0] car_req;
  logic [PROFILE_W-1:0] car_profile [CARRIERS];
  logic [CARRIERS-1:0] car_credit;

  assign car0_data = car_data[0];
  assign car0_valid = car_valid[0];
  assign car0_sof = car_sof[0];
  assign car0_eof = car_eof[0];
  assign car0_ready = car_ready[0];
  assign car_req[0] = car0_req;
  assign car_profile[0] = car0_profile;
  assign car_credit[0] = car0_credit;

  assign car1_data = car_data[1];
  assign car1_valid = car_valid[1];
  assign car1_sof = car_sof[1];
  assign car1_eof = car_eof[1];
  assign car1_ready = car_ready[1];
  assign car_req[1] = car1_req;
  assign car_profile[1] = car1_profile;
  assign car_credit[1] = car1_credit;

  assign car2_data = car_data[2];
  assign car2_valid = car_valid[2];
  assign car2_sof = car_sof[2];
  assign car2_eof = car_eof[2];
  assign car2_ready = car_ready[2];
  assign car_req[2] = car2_req;
  assign car_profile[2] = car2_profile;
  assign car_credit[2] = car2_credit;

  assign car3_data = car_data[3];
  assign car3_valid = car_valid[3];
  assign car3_sof = car_sof[3];
  assign car3_eof = car_eof[3];
  assign car3_ready = car_ready[3];
  assign car_req[3] = car3_req;
  assign car_profile[3] = car3_profile;
  assign car_credit[3] = car3_credit;

  assign car4_data = car_data[4];
  assign car4_valid = car_valid[4];
  assign car4_sof = car_sof[4];
  assign car4_eof = car_eof[4];
  assign car4_ready = car_ready[4];
  assign car_req[4] = car4_req;
  assign car_profile[4] = car4_profile;
  assign car_credit[4] = car4_credit;

  assign car5_data = car_data[5];
  assign car5_valid = car_valid[5];
  assign car5_sof = car_sof[5];
  assign car5_eof = car_eof[5];
  assign car5_ready = car_ready[5];
  assign car_req[5] = car5_req;
  assign car_profile[5] = car5_profile;
  assign car_credit[5] = car5_credit;

  assign car6_data = car_data[6];
  assign car6_valid = car_valid[6];
  assign car6_sof = car_sof[6];
  assign car6_eof = car_eof[6];
  assign car6_ready = car_ready[6];
  assign car_req[6] = car6_req;
  assign car_profile[6] = car6_profile;
  assign car_credit[6] = car6_credit;

  assign car7_data = car_data[7];
  assign car7_valid = car_valid[7];
  assign car7_sof = car_sof[7];
  assign car7_eof = car_eof[7];
  assign car7_ready = car_ready[7];
  assign car_req[7] = car7_req;
  assign car_profile[7] = car7_profile;
  assign car_credit[7] = car7_credit;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic apb_rst;

  mcb_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  mcb_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .rst(apb_rst)
  );

  // ingress to buffer and descriptors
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

  mcb_ingress u_ingress (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .wr_en(wr_en),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_start_ptr(beat_start_ptr),
    .beat_bytes(beat_bytes),
    .desc_full(desc_full),
    .rel_ptr(rel_ptr),
    .event_packet(event_packet)
  );

  // packet descriptors
  logic head_valid;
  logic [LINE_AW:0] head_start_ptr;
  logic [PKT_LEN_W-1:0] head_bytes;
  logic head_complete;
  logic head_pop;

  mcb_desc_queue u_desc_queue (
    .clk(clk),
    .rst(core_rst),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_start_ptr(beat_start_ptr),
    .beat_bytes(beat_bytes),
    .desc_full(desc_full),
    .head_valid(head_valid),
    .head_start_ptr(head_start_ptr),
    .head_bytes(head_bytes),
    .head_complete(head_complete),
    .head_pop(head_pop)
  );

  // fragment allocation
  logic [ENGINES-1:0] frag_req;
  logic [LEN_W-1:0] frag_space [ENGINES];
  logic [ENGINES-1:0] frag_gnt;
  logic frag_none;
  frag_t frag;
  logic alloc_empty;
  logic [ENGINES-1:0] frag_done;
  logic [TAG_W-1:0] frag_done_tag [ENGINES];
  logic event_fragment;

  mcb_frag_alloc #(
    .ENGINES(ENGINES)
  ) u_frag_alloc (
    .clk(clk),
    .rst(core_rst),
    .head_valid(head_valid),
    .head_start_ptr(head_start_ptr),
    .head_bytes(head_bytes),
    .head_complete(head_complete),
    .head_pop(head_pop),
    .rel_ptr(rel_ptr),
    .frag_req(frag_req),
    .frag_space(frag_space),
    .frag_gnt(frag_gnt),
    .frag_none(frag_none),
    .frag(frag),
    .alloc_empty(alloc_empty),
    .frag_done(frag_done),
    .frag_done_tag(frag_done_tag),
    .event_fragment(event_fragment)
  );

  // byte buffer and read crossbar
  logic [PORTS-1:0] rd_req;
  logic [LINE_AW-1:0] rd_line [PORTS];
  logic [PORTS-1:0] rd_gnt;
  logic [BANKS-1:0] bank_valid;
  logic [PORTS-1:0] bank_port [BANKS];
  logic [127:0] bank_data [BANKS];
  logic [PORTS-1:0] rd_valid;
  logic [127:0] rd_data [PORTS];

  mcb_buffer #(
    .PORTS(PORTS)
  ) u_buffer (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_en(wr_en),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .rd_req(rd_req),
    .rd_line(rd_line),
    .rd_gnt(rd_gnt),
    .bank_valid(bank_valid),
    .bank_port(bank_port),
    .bank_data(bank_data)
  );

  mcb_read_xbar #(
    .PORTS(PORTS)
  ) u_read_xbar (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank_port(bank_port),
    .bank_data(bank_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // capacity scheduler and ACM table
  logic acm_rd_en;
  logic [7:0] acm_rd_addr;
  logic acm_rd_entry_valid;
  logic [15:0] acm_rd_beats;
  logic [CREDIT_W-1:0] credit [CARRIERS];
  logic [CARRIERS-1:0] credit_take;
  logic [BEATS_W-1:0] credit_take_beats;
  logic [CARRIERS-1:0] frame_end;
  logic [ENGINES-1:0] frame_ready;
  logic [ENGINES-1:0] frame_valid;
  frame_t frame;
  logic [CARRIERS-1:0] event_frame;
  logic [CARRIERS-1:0] event_req_dropped;
  logic [CARRIERS-1:0] event_req_invalid;

  mcb_scheduler #(
    .ENGINES(ENGINES)
  ) u_scheduler (
    .clk(clk),
    .rst(core_rst),
    .car_req(car_req),
    .car_profile(car_profile),
    .acm_rd_en(acm_rd_en),
    .acm_rd_addr(acm_rd_addr),
    .acm_rd_entry_valid(acm_rd_entry_valid),
    .acm_rd_beats(acm_rd_beats),
    .credit(credit),
    .credit_take(credit_take),
    .credit_take_beats(credit_take_beats),
    .frame_end(frame_end),
    .frame_ready(frame_ready),
    .frame_valid(frame_valid),
    .frame(frame),
    .event_frame(event_frame),
    .event_req_dropped(event_req_dropped),
    .event_req_invalid(event_req_invalid)
  );

  logic acm_acc_req;
  logic acm_acc_write;
  logic [7:0] acm_acc_addr;
  logic [31:0] acm_acc_wdata;
  logic acm_acc_done;
  logic [31:0] acm_acc_rdata;

  mcb_acm_table u_acm_table (
    .clk(clk),
    .rst(core_rst),
    .rd_en(acm_rd_en),
    .rd_addr(acm_rd_addr),
    .rd_entry_valid(acm_rd_entry_valid),
    .rd_beats(acm_rd_beats),
    .acc_req(acm_acc_req),
    .acc_write(acm_acc_write),
    .acc_addr(acm_acc_addr),
    .acc_wdata(acm_acc_wdata),
    .acc_done(acm_acc_done),
    .acc_rdata(acm_acc_rdata)
  );

  // packing engines
  logic [ENGINES-1:0] out_valid;
  logic [ENGINES-1:0] out_sof;
  logic [ENGINES-1:0] out_eof;
  logic [2:0] out_carrier [ENGINES];
  logic [127:0] out_data [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mcb_pack_engine u_engine (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .frame_valid(frame_valid[e]),
      .frame(frame),
      .frame_ready(frame_ready[e]),
      .alloc_empty(alloc_empty),
      .frag_req(frag_req[e]),
      .frag_space(frag_space[e]),
      .frag_gnt(frag_gnt[e]),
      .frag_none(frag_none),
      .frag(frag),
      .frag_done(frag_done[e]),
      .frag_done_tag(frag_done_tag[e]),
      .rd_req(rd_req[2*e+:2]),
      .rd_line(rd_line[2*e+:2]),
      .rd_gnt(rd_gnt[2*e+:2]),
      .rd_valid(rd_valid[2*e+:2]),
      .rd_data(rd_data[2*e+:2]),
      .out_valid(out_valid[e]),
      .out_sof(out_sof[e]),
      .out_eof(out_eof[e]),
      .out_carrier(out_carrier[e]),
      .out_data(out_data[e])
    );
  end

  // output crossbar, credits and carrier ports
  mcb_out_xbar #(
    .ENGINES(ENGINES)
  ) u_out_xbar (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_carrier(out_carrier),
    .out_data(out_data),
    .car_data(car_data),
    .car_valid(car_valid),
    .car_sof(car_sof),
    .car_eof(car_eof),
    .car_ready(car_ready),
    .car_credit(car_credit),
    .credit(credit),
    .credit_take(credit_take),
    .credit_take_beats(credit_take_beats),
    .frame_end(frame_end)
  );

  // configuration over APB
  logic cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  mcb_apb u_apb (
    .pclk(pclk),
    .rst(apb_rst),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .core_rst(core_rst)
  );

  mcb_regs #(
    .ENGINES(ENGINES)
  ) u_regs (
    .clk(clk),
    .rst(core_rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .acm_acc_req(acm_acc_req),
    .acm_acc_write(acm_acc_write),
    .acm_acc_addr(acm_acc_addr),
    .acm_acc_wdata(acm_acc_wdata),
    .acm_acc_done(acm_acc_done),
    .acm_acc_rdata(acm_acc_rdata),
    .credit(credit),
    .event_packet(event_packet),
    .event_fragment(event_fragment),
    .event_frame(event_frame),
    .event_req_dropped(event_req_dropped),
    .event_req_invalid(event_req_invalid)
  );

endmodule
