// Four-state start: no control output unknown after both resets at their minimum lengths
`timescale 1ns/1ps

module xprop_tb #(
  parameter int ENGINES = 5
);

  localparam int CARRIERS = 8;
  localparam int FRAME_BEATS = 64;
  localparam int CREDIT_BEATS = 2 * FRAME_BEATS;
  localparam int REG_ID = 12'h000;
  localparam int REG_RX_PACKETS = 12'h010;
  localparam int REG_TX_FRAGMENTS = 12'h014;
  localparam int REG_ACM_BASE = 12'h400;
  localparam realtime CLK_HALF = 0.355556;
  localparam realtime PCLK_HALF = 5.0;

  // Minimum low times: rst_n 16 clk and 4 pclk cycles (40 ns), presetn 4 pclk cycles
  localparam realtime RESET_NS = 40.0;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [511:0] s_axis_tdata = 'x;
  logic [63:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [127:0] car_data [CARRIERS];
  wire [CARRIERS-1:0] car_valid;
  wire [CARRIERS-1:0] car_sof;
  wire [CARRIERS-1:0] car_eof;
  wire [CARRIERS-1:0] car_ready;
  logic [CARRIERS-1:0] car_req = '0;
  logic [4:0] car_profile [CARRIERS];
  logic [CARRIERS-1:0] car_credit = '0;

  logic [11:0] paddr = 'x;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'bx;
  logic [31:0] pwdata = 'x;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  initial begin
    for (int c = 0; c < CARRIERS; c++) begin
      car_profile[c] = 'x;
    end
  end

`ifdef XPROP_NETLIST
  nardoo_mcb dut (
`else
  nardoo_mcb #(
    .ENGINES(ENGINES)
  ) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .car0_data(car_data[0]),
    .car0_valid(car_valid[0]),
    .car0_sof(car_sof[0]),
    .car0_eof(car_eof[0]),
    .car0_ready(car_ready[0]),
    .car0_req(car_req[0]),
    .car0_profile(car_profile[0]),
    .car0_credit(car_credit[0]),
    .car1_data(car_data[1]),
    .car1_valid(car_valid[1]),
    .car1_sof(car_sof[1]),
    .car1_eof(car_eof[1]),
    .car1_ready(car_ready[1]),
    .car1_req(car_req[1]),
    .car1_profile(car_profile[1]),
    .car1_credit(car_credit[1]),
    .car2_data(car_data[2]),
    .car2_valid(car_valid[2]),
    .car2_sof(car_sof[2]),
    .car2_eof(car_eof[2]),
    .car2_ready(car_ready[2]),
    .car2_req(car_req[2]),
    .car2_profile(car_profile[2]),
    .car2_credit(car_credit[2]),
    .car3_data(car_data[3]),
    .car3_valid(car_valid[3]),
    .car3_sof(car_sof[3]),
    .car3_eof(car_eof[3]),
    .car3_ready(car_ready[3]),
    .car3_req(car_req[3]),
    .car3_profile(car_profile[3]),
    .car3_credit(car_credit[3]),
    .car4_data(car_data[4]),
    .car4_valid(car_valid[4]),
    .car4_sof(car_sof[4]),
    .car4_eof(car_eof[4]),
    .car4_ready(car_ready[4]),
    .car4_req(car_req[4]),
    .car4_profile(car_profile[4]),
    .car4_credit(car_credit[4]),
    .car5_data(car_data[5]),
    .car5_valid(car_valid[5]),
    .car5_sof(car_sof[5]),
    .car5_eof(car_eof[5]),
    .car5_ready(car_ready[5]),
    .car5_req(car_req[5]),
    .car5_profile(car_profile[5]),
    .car5_credit(car_credit[5]),
    .car6_data(car_data[6]),
    .car6_valid(car_valid[6]),
    .car6_sof(car_sof[6]),
    .car6_eof(car_eof[6]),
    .car6_ready(car_ready[6]),
    .car6_req(car_req[6]),
    .car6_profile(car_profile[6]),
    .car6_credit(car_credit[6]),
    .car7_data(car_data[7]),
    .car7_valid(car_valid[7]),
    .car7_sof(car_sof[7]),
    .car7_eof(car_eof[7]),
    .car7_ready(car_ready[7]),
    .car7_req(car_req[7]),
    .car7_profile(car_profile[7]),
    .car7_credit(car_credit[7]),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // report
  int unknowns = 0;
  int errors = 0;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%t: %s is unknown", $realtime, what);
    end
  endfunction

  function automatic void error(string message);
    errors++;
    $display("%t: ERROR %s", $realtime, message);
  endfunction

  // Unknown control outputs, sampled at each falling edge once the reset inputs have risen
  bit core_checked = 0;
  bit apb_checked = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready");
      for (int c = 0; c < CARRIERS; c++) begin
        if ($isunknown(car_valid[c])) unknown($sformatf("car%0d_valid", c));
        if ($isunknown(car_sof[c])) unknown($sformatf("car%0d_sof", c));
        if ($isunknown(car_eof[c])) unknown($sformatf("car%0d_eof", c));
        if ($isunknown(car_ready[c])) unknown($sformatf("car%0d_ready", c));
        if (car_valid[c] === 1'b1) begin
          for (int b = 0; b < 16; b++) begin
            if ($isunknown(car_data[c][8*b+:8])) unknown($sformatf("car%0d_data byte %0d in a valid beat", c, b));
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(pready)) unknown("pready");
      if ($isunknown(pslverr)) unknown("pslverr");
    end
  end

  // frames seen at each carrier
  int frames [CARRIERS];
  int beats [CARRIERS];
  bit in_frame [CARRIERS];

  initial begin
    for (int c = 0; c < CARRIERS; c++) begin
      frames[c] = 0;
      beats[c] = 0;
      in_frame[c] = 0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (car_valid[c] === 1'b1) begin
        if (car_sof[c] === 1'b1) begin
          in_frame[c] = 1;
          beats[c] = 0;
        end
        beats[c]++;
        if (car_eof[c] === 1'b1 && in_frame[c]) begin
          in_frame[c] = 0;
          if (beats[c] != FRAME_BEATS) begin
            error($sformatf("carrier %0d sent a frame of %0d beats, expected %0d", c, beats[c], FRAME_BEATS));
          end
          frames[c]++;
        end
      end
    end
  end

  // APB requester, driven and sampled at the falling edge of pclk
  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    paddr = addr[11:0];
    pwrite = write;
    pwdata = write ? wdata : 'x;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      if (++waits > 200) begin
        error($sformatf("APB access to 0x%03x never completes", addr));
        break;
      end
    end while (pready !== 1'b1);
    rdata = prdata;
    if (pready === 1'b1 && pslverr !== 1'b0) begin
      error($sformatf("APB access to 0x%03x ended with pslverr", addr));
    end
    if (!write && $isunknown(prdata)) unknown($sformatf("prdata of the read of 0x%03x", addr));
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 1'bx;
    pwdata = 'x;
  endtask

  // One packet of the given length on the ingress stream; payload is unknown outside a beat.
  task automatic send_packet(input int bytes, input int seed);
    int sent;
    sent = 0;
    while (sent < bytes) begin
      int count;
      count = (bytes - sent > 64) ? 64 : bytes - sent;
      @(negedge clk);
      for (int b = 0; b < 64; b++) begin
        s_axis_tdata[8*b+:8] = (b < count) ? 8'(seed + sent + b) : 8'h00;
        s_axis_tkeep[b] = (b < count);
      end
      s_axis_tlast = (sent + count == bytes);
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      sent += count;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
  endtask

  // stimulus
  logic [31:0] value;
  int cycles;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both resets low from time 0 for their minimum lengths
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_checked = 1;
    apb_checked = 1;
    $display("%t: resets released after %0.1f ns", $realtime, RESET_NS);

    // The core's ports show when it leaves reset; the APB side follows a few pclk cycles later.
    cycles = 0;
    while (car_ready !== '1 || s_axis_tready !== 1'b1) begin
      @(posedge clk);
      if (++cycles > 200) begin
        error("the core does not leave reset");
        break;
      end
    end
    repeat (4) @(negedge pclk);

    apb_access(0, REG_ID, '0, value);
    $display("%t: ID reads 0x%08x", $realtime, value);
    for (int c = 0; c < CARRIERS; c++) begin
      apb_access(1, REG_ACM_BASE + 4 * (32 * c), FRAME_BEATS, value);
    end

    // credit for two frames on every carrier
    @(negedge clk);
    car_credit = '1;
    repeat (CREDIT_BEATS) @(negedge clk);
    car_credit = '0;

    // a frame request on every carrier, so that every engine gets a frame
    for (int c = 0; c < CARRIERS; c++) begin
      car_profile[c] = 5'd0;
    end
    car_req = '1;
    @(negedge clk);
    car_req = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      car_profile[c] = 'x;
    end

    // a few packets, one cut in mid-line
    send_packet(100, 8'h10);
    send_packet(64, 8'h40);
    send_packet(1, 8'h80);
    send_packet(300, 8'hA0);

    // every carrier finishes its frame
    cycles = 0;
    while (1) begin
      bit all_done;
      all_done = 1;
      for (int c = 0; c < CARRIERS; c++) begin
        if (frames[c] == 0) all_done = 0;
      end
      if (all_done) break;
      @(posedge clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        error("not every carrier sent a frame");
        break;
      end
    end
    repeat (16) @(posedge clk);

    // the packets went in and out as fragments
    apb_access(0, REG_RX_PACKETS, '0, value);
    if (value !== 32'd4) error($sformatf("RX_PACKETS reads %0d, expected 4", value));
    apb_access(0, REG_TX_FRAGMENTS, '0, value);
    if (value === 32'd0 || $isunknown(value)) error($sformatf("TX_FRAGMENTS reads %0d", value));
    $display("%t: TX_FRAGMENTS reads %0d", $realtime, value);

    for (int c = 0; c < CARRIERS; c++) begin
      $display("carrier %0d: %0d frames", c, frames[c]);
    end
    if (unknowns == 0 && errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown outputs, %0d errors", unknowns, errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
