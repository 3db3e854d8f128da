// ACM table: frame sizes in the macro, one valid flag per entry in flops.
// Scheduler lookups own the macro. A register access waits in its own registers for a cycle without a lookup,
// then uses the same two-edge read path, so both answers come out of one output register.
module mcb_acm_table
  import mcb_pkg::*;
(
  input logic clk,
  input logic rst,

  // scheduler lookup, answered two cycles after rd_en
  input logic rd_en,
  input logic [7:0] rd_addr,
  output logic rd_entry_valid,
  output logic [15:0] rd_beats,

  // register access, one at a time
  input logic acc_req,
  input logic acc_write,
  input logic [7:0] acc_addr,
  input logic [31:0] acc_wdata,
  output logic acc_done,
  output logic [31:0] acc_rdata
);

  // held register access
  logic acc_pending;
  logic acc_write_held;
  logic [7:0] acc_addr_held;
  logic [31:0] acc_wdata_held;
  logic acc_fire;

  assign acc_fire = acc_pending & !rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_pending <= 1'b0;
    end else if (acc_req) begin
      acc_pending <= 1'b1;
    end else if (acc_fire) begin
      acc_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_req) begin
      acc_write_held <= acc_write;
      acc_addr_held <= acc_addr;
      acc_wdata_held <= acc_wdata;
    end
  end

  // macro port
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_addr;
  logic [31:0] ram_rdata;

  assign ram_enable = rd_en | acc_pending;
  assign ram_write = acc_fire & acc_write_held;
  assign ram_addr = rd_en ? rd_addr : acc_addr_held;

  mcb_acm_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(acc_wdata_held),
    .rdata(ram_rdata)
  );

  // valid flags
  logic [255:0] entry_valid;
  logic acc_in_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (ram_write) begin
      entry_valid[acc_addr_held] <= 1'b1;
    end
  end

  // The flag is read one edge after the macro, from the registered address, to keep the 256-way select off the
  // lookup's input path. A write at that edge is not yet seen, so the flag still matches the word.
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    read_addr <= ram_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_in_read <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_in_read <= acc_fire;
      acc_done <= acc_in_read;
    end
  end

  // answer register shared by lookups and accesses
  always_ff @(posedge clk) begin
    rd_entry_valid <= entry_valid[read_addr];
    rd_beats <= ram_rdata[15:0];
  end

  assign acc_rdata = {rd_entry_valid, 15'b0, rd_beats};

endmodule
