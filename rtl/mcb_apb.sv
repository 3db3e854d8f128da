// APB completer on pclk, with a four-phase handshake into the core domain.
// The registered setup phase, or an access phase whose setup was missed in reset, starts an access: cfg_write, cfg_addr and cfg_wdata are loaded from the pins, which the
// requester holds until pready, and cfg_req rises one cycle later. The synchronized cfg_ack completes the access
// with the core's data, and a synchronized core reset completes it with pslverr instead. A new request waits until
// the synchronized cfg_ack is low.
module mcb_apb
  import mcb_pkg::*;
(
  input logic pclk,
  input logic rst,

  input logic [11:0] paddr,
  input logic psel,
  input logic penable,
  input logic pwrite,
  input logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // four-phase handshake into the core domain
  output logic cfg_req,
  output logic cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input logic cfg_ack,
  input logic cfg_err,
  input logic [31:0] cfg_rdata,

  // core reset, synchronized here
  input logic core_rst
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    REQUEST
  } state_t;

  state_t state;

  // synchronizers
  logic ack_sync;
  logic core_rst_sync;

  mcb_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(pclk),
    .d({core_rst, cfg_ack}),
    .q({core_rst_sync, ack_sync})
  );

  // pin registers
  logic select;
  logic enable;
  logic start;

  always_ff @(posedge pclk) begin
    if (rst) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= psel;
      enable <= penable;
    end
  end

  // The registered copy of the access phase that has just been answered must not start another access, but an access
  // phase whose setup phase fell while the completer was still in reset must.
  logic answered;

  always_ff @(posedge pclk) begin
    if (rst) begin
      answered <= 1'b0;
    end else if (pready) begin
      answered <= 1'b1;
    end else if (!(select & enable)) begin
      answered <= 1'b0;
    end
  end

  assign start = (state == IDLE) & select & !pready & (!enable | !answered);

  // The address and data pins stay stable until pready, so they are loaded directly.
  always_ff @(posedge pclk) begin
    if (start) begin
      cfg_write <= pwrite;
      cfg_addr <= paddr;
      cfg_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            if (core_rst_sync) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              state <= IDLE;
            end else begin
              state <= ARM;
            end
          end
        end
        ARM: begin
          if (core_rst_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= IDLE;
          end else if (!ack_sync) begin
            cfg_req <= 1'b1;
            state <= REQUEST;
          end
        end
        // An acknowledge wins over a core reset seen in the same cycle, because the core's data registers have no
        // reset and hold their value until the next request.
        REQUEST: begin
          if (ack_sync || core_rst_sync) begin
            cfg_req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_sync ? cfg_err : 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (state == REQUEST && ack_sync) begin
      prdata <= cfg_rdata;
    end
  end

endmodule
