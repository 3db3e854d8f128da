// Unit testbench: APB completer, register file and ACM table on two asynchronous clocks
`timescale 1ps / 1ps
module mcb_regs_tb;
  import mcb_pkg::*;

  localparam int CORE_HALF = 355;
  localparam int APB_HALF = 5000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_HALF) clk = !clk;

  initial begin
    #1234;
    forever #(APB_HALF) pclk = !pclk;
  end

  // resets
  logic core_rst;
  logic apb_rst;

  mcb_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(core_rst));
  mcb_reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .rst(apb_rst));

  // APB
  logic [11:0] paddr;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic acm_acc_req;
  logic acm_acc_write;
  logic [7:0] acm_acc_addr;
  logic [31:0] acm_acc_wdata;
  logic acm_acc_done;
  logic [31:0] acm_acc_rdata;
  logic acm_rd_entry_valid;
  logic [15:0] acm_rd_beats;

  // events and status
  logic [CREDIT_W-1:0] credit [CARRIERS];
  logic event_packet = 1'b0;
  logic event_fragment = 1'b0;
  logic [CARRIERS-1:0] event_frame = '0;
  logic [CARRIERS-1:0] event_req_dropped = '0;
  logic [CARRIERS-1:0] event_req_invalid = '0;
  logic acm_rd_en = 1'b0;
  logic [7:0] acm_rd_addr = '0;

  mcb_apb u_apb (
    .pclk(pclk), .rst(apb_rst), .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr), .cfg_req(cfg_req),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_err(cfg_err), .cfg_rdata(cfg_rdata), .core_rst(core_rst)
  );

  mcb_regs #(.ENGINES(4)) u_regs (
    .clk(clk), .rst(core_rst), .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_err(cfg_err), .cfg_rdata(cfg_rdata),
    .acm_acc_req(acm_acc_req), .acm_acc_write(acm_acc_write), .acm_acc_addr(acm_acc_addr),
    .acm_acc_wdata(acm_acc_wdata), .acm_acc_done(acm_acc_done), .acm_acc_rdata(acm_acc_rdata),
    .credit(credit), .event_packet(event_packet), .event_fragment(event_fragment),
    .event_frame(event_frame), .event_req_dropped(event_req_dropped), .event_req_invalid(event_req_invalid)
  );

  mcb_acm_table u_acm_table (
    .clk(clk), .rst(core_rst), .rd_en(acm_rd_en), .rd_addr(acm_rd_addr),
    .rd_entry_valid(acm_rd_entry_valid), .rd_beats(acm_rd_beats), .acc_req(acm_acc_req),
    .acc_write(acm_acc_write), .acc_addr(acm_acc_addr), .acc_wdata(acm_acc_wdata),
    .acc_done(acm_acc_done), .acc_rdata(acm_acc_rdata)
  );

  // A lookup every third core cycle keeps the table busy, so register accesses must wait for a free cycle.
  always @(posedge clk) begin
    acm_rd_en <= ($urandom_range(2) == 0);
    acm_rd_addr <= 8'($urandom_range(255));
  end

  int errors = 0;
  int okay_count = 0;
  int error_count = 0;

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // APB requester
  task automatic apb(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int wait_cycles = 0;
    @(posedge pclk);
    #100;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = 12'(addr);
    pwdata = wdata;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready) break;
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("access to %h never completed", addr));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    #100;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwdata = 'x;
    pwrite = 1'bx;
  endtask

  task automatic expect_read(int addr, logic [31:0] value, bit error_expected);
    logic [31:0] rdata;
    logic error;
    apb(1'b0, addr, 'x, rdata, error);
    if (error != error_expected) fail($sformatf("read %h: pslverr %b", addr, error));
    if (!error && rdata !== value) fail($sformatf("read %h: %h, expected %h", addr, rdata, value));
  endtask

  task automatic expect_write(int addr, logic [31:0] value, bit error_expected);
    logic [31:0] rdata;
    logic error;
    apb(1'b1, addr, value, rdata, error);
    if (error != error_expected) fail($sformatf("write %h: pslverr %b", addr, error));
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (!core_rst);
    repeat (10) @(posedge pclk);
  endtask

  // core reset at core cycle `offset` of an access
  task automatic reset_during(bit write, int offset, int addr, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] rdata;
    logic error;
    logic access_error;
    fork
      apb(write, addr, new_value, rdata, access_error);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #($urandom_range(700));
        core_reset(45000);
      end
    join
    wait_core_ready();
    if (access_error) begin
      error_count++;
    end else begin
      okay_count++;
      if (!write && rdata !== old_value) fail($sformatf("offset %0d: read %h with OKAY, expected %h", offset, rdata,
                                                       old_value));
    end
    // afterwards the size is the old or, for a write, the new one, and never valid
    apb(1'b0, addr, 'x, rdata, error);
    if (error || rdata[31] || (rdata[15:0] != old_value[15:0] && !(write && rdata[15:0] == new_value[15:0]))) begin
      fail($sformatf("offset %0d: entry reads %h after the reset", offset, rdata));
    end
    if (write && !access_error && rdata[15:0] != new_value[15:0]) fail("write ended OKAY but was not stored");
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;

    for (int c = 0; c < CARRIERS; c++) begin
      credit[c] = 16'(1000 * c + 7);
    end
    #30000;
    presetn = 1'b1;
    #20000;

    // an access while the core is in reset ends with pslverr
    expect_read(32'h000, 'x, 1'b1);
    rst_n = 1'b1;
    wait_core_ready();

    // register map
    expect_read(32'h000, 32'h4E4D_0100, 1'b0);
    expect_read(32'h004, 32'h0000_0084, 1'b0);
    expect_read(32'h008, 'x, 1'b1);
    expect_read(32'h018, 'x, 1'b1);
    expect_read(32'h180, 'x, 1'b1);
    expect_read(32'h800, 'x, 1'b1);
    expect_read(32'h402, 'x, 1'b1);
    expect_write(32'h0FC, 32'h1, 1'b1);
    expect_write(32'h000, 32'h1234_5678, 1'b0);
    expect_read(32'h000, 32'h4E4D_0100, 1'b0);
    expect_write(32'h010, 32'h1234_5678, 1'b0);
    expect_read(32'h010, 32'h0, 1'b0);
    for (int c = 0; c < CARRIERS; c++) begin
      expect_read(32'h10C + 16 * c, 32'(credit[c]), 1'b0);
    end

    // counters
    for (int i = 0; i < 37; i++) begin
      @(posedge clk);
      #10;
      event_packet = 1'b1;
      event_fragment = (i % 2) == 0;
      event_frame = 8'(i);
      event_req_dropped = 8'(1 << (i % 8));
      event_req_invalid = 8'(i % 3 == 0 ? 8'h81 : 8'h00);
      @(posedge clk);
      #10;
      event_packet = 1'b0;
      event_fragment = 1'b0;
      event_frame = '0;
      event_req_dropped = '0;
      event_req_invalid = '0;
    end
    expect_read(32'h010, 32'd37, 1'b0);
    expect_read(32'h014, 32'd19, 1'b0);
    for (int c = 0; c < CARRIERS; c++) begin
      automatic int frames = 0;
      for (int i = 0; i < 37; i++) frames += (i >> c) & 1;
      expect_read(32'h100 + 16 * c, 32'(frames), 1'b0);
      expect_read(32'h104 + 16 * c, 32'((37 - c + 7) / 8), 1'b0);
      expect_read(32'h108 + 16 * c, (c == 0 || c == 7) ? 32'd13 : 32'd0, 1'b0);
    end

    // ACM entries
    expect_read(32'h400 + 4 * 37, 32'h0, 1'b0);
    expect_write(32'h400 + 4 * 37, 32'hFFFF_0123, 1'b0);
    expect_read(32'h400 + 4 * 37, 32'h8000_0123, 1'b0);
    expect_write(32'h7FC, 32'h0000_0800, 1'b0);
    expect_read(32'h7FC, 32'h8000_0800, 1'b0);

    // a core reset clears counters and valid flags and keeps sizes
    core_reset(45000);
    wait_core_ready();
    expect_read(32'h010, 32'h0, 1'b0);
    expect_read(32'h7FC, 32'h0000_0800, 1'b0);

    // core reset at every core cycle of a read and of a write
    for (int offset = 0; offset < 110; offset++) begin
      expect_write(32'h400 + 4 * 100, 32'(200 + offset), 1'b0);
      reset_during(1'b0, offset, 32'h400 + 4 * 100, 32'h8000_0000 | 32'(200 + offset), 'x);
    end
    for (int offset = 0; offset < 110; offset++) begin
      expect_write(32'h400 + 4 * 101, 32'(300 + offset), 1'b0);
      reset_during(1'b1, offset, 32'h400 + 4 * 101, 32'h8000_0000 | 32'(300 + offset), 32'(1000 + offset));
    end
    $display("reset sweep: %0d accesses OKAY, %0d with pslverr", okay_count, error_count);
    if (okay_count < 20 || error_count < 20) fail("reset sweep did not reach both outcomes");

    // an APB reset in mid-access, then normal accesses
    for (int offset = 1; offset < 9; offset++) begin
      @(posedge pclk);
      #100;
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = 12'h000;
      @(posedge pclk);
      #100;
      penable = 1'b1;
      repeat (offset) begin
        @(posedge pclk);
        if (pready) break;
      end
      #100;
      psel = 1'b0;
      penable = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #300;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      expect_read(32'h004, 32'h0000_0084, 1'b0);
      expect_write(32'h400, 32'(offset), 1'b0);
      expect_read(32'h400, 32'h8000_0000 | 32'(offset), 1'b0);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
