// Capacity scheduler: one pending request per carrier, served oldest first.
// One lookup is in the ACM table at a time. The oldest pending carrier without a frame in flight that has not yet
// been tried in the current pass is looked up, and two cycles later the answer is checked against the carrier's
// credit and the free engines. A request that fails on its entry or on credit is marked as tried, so it never holds
// up the carriers behind it; the marks are cleared after an assignment or when every candidate has been tried.
module mcb_scheduler
  import mcb_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input logic clk,
  input logic rst,

  // frame requests, straight from the pins
  input logic [CARRIERS-1:0] car_req,
  input logic [PROFILE_W-1:0] car_profile [CARRIERS],

  // ACM table lookup, answered two cycles after rd_en
  output logic acm_rd_en,
  output logic [7:0] acm_rd_addr,
  input logic acm_rd_entry_valid,
  input logic [15:0] acm_rd_beats,

  // credits
  input logic [CREDIT_W-1:0] credit [CARRIERS],
  output logic [CARRIERS-1:0] credit_take,
  output logic [BEATS_W-1:0] credit_take_beats,
  input logic [CARRIERS-1:0] frame_end,

  // frame assignment
  input logic [ENGINES-1:0] frame_ready,
  output logic [ENGINES-1:0] frame_valid,
  output frame_t frame,

  output logic [CARRIERS-1:0] event_frame,
  output logic [CARRIERS-1:0] event_req_dropped,
  output logic [CARRIERS-1:0] event_req_invalid
);

  // pin registers
  // The ready flop copies car_ready in the output crossbar, so requests in its low cycle are ignored too.
  logic ready;
  logic [CARRIERS-1:0] req_in;
  logic [PROFILE_W-1:0] profile_in [CARRIERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      req_in <= '0;
    end else begin
      ready <= 1'b1;
      req_in <= car_req & {CARRIERS{ready}};
    end
  end

  always_ff @(posedge clk) begin
    profile_in <= car_profile;
  end

  // carrier state
  logic [CARRIERS-1:0] pending;
  logic [PROFILE_W-1:0] pending_profile [CARRIERS];
  logic [CARRIERS-1:0] in_flight;
  logic [CARRIERS-1:0] restart;
  logic [CARRIERS-1:0] invalid_counted;
  logic [CARRIERS-1:0] tried;

  // age order: older[i][j] for i < j, set when request i is older than request j
  logic older [CARRIERS][CARRIERS];

  function automatic logic is_older(int first, int second);
    if (first < second) begin
      is_older = older[first][second];
    end else begin
      is_older = !older[second][first];
    end
  endfunction

  // lookup pipeline
  logic look1_valid;
  logic [2:0] look1_carrier;
  logic look2_valid;
  logic [2:0] look2_carrier;
  logic [CREDIT_W-1:0] look2_credit;
  logic [CARRIERS-1:0] look2_onehot;

  always_comb begin
    look2_onehot = '0;
    look2_onehot[look2_carrier] = look2_valid;
  end

  // decision on the table's answer
  logic entry_good;
  logic credit_good;
  logic engine_free;
  logic [ENGINES-1:0] engine_pick;
  logic assign_frame;
  logic [CARRIERS-1:0] assign_carrier;
  logic [CARRIERS-1:0] try_failed;

  assign entry_good = acm_rd_entry_valid
                    & (acm_rd_beats >= 16'(MIN_FRAME_BEATS))
                    & (acm_rd_beats <= 16'(MAX_FRAME_BEATS));
  assign credit_good = look2_credit >= acm_rd_beats;
  assign engine_free = |frame_ready;

  always_comb begin
    engine_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (frame_ready[e]) begin
        engine_pick = '0;
        engine_pick[e] = 1'b1;
      end
    end
  end

  assign assign_frame = look2_valid & entry_good & credit_good & engine_free;
  assign assign_carrier = assign_frame ? look2_onehot : '0;
  assign try_failed = (entry_good & credit_good) ? '0 : look2_onehot;

  // next lookup: oldest untried candidate
  logic [CARRIERS-1:0] candidate;
  logic [CARRIERS-1:0] untried;
  logic [CARRIERS-1:0] oldest;
  logic issue_slot;
  logic issue;
  logic new_pass;
  logic [2:0] issue_carrier;
  logic [PROFILE_W-1:0] issue_profile;

  assign candidate = pending & ~in_flight & ~look2_onehot;
  assign untried = candidate & ~tried;
  assign issue_slot = !acm_rd_en & !look1_valid & engine_free;
  assign issue = issue_slot & (|untried);
  assign new_pass = issue_slot & !(|untried) & (|candidate);

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      oldest[c] = untried[c];
      for (int j = 0; j < CARRIERS; j++) begin
        if (j != c && untried[j] && is_older(j, c)) begin
          oldest[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    issue_carrier = '0;
    issue_profile = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      issue_carrier |= oldest[c] ? 3'(c) : 3'd0;
      issue_profile |= oldest[c] ? pending_profile[c] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acm_rd_en <= 1'b0;
      look1_valid <= 1'b0;
      look2_valid <= 1'b0;
    end else begin
      acm_rd_en <= issue;
      look1_valid <= acm_rd_en;
      look2_valid <= look1_valid;
    end
  end

  // Credit only grows while a carrier waits, so a count taken one cycle early is safe to check against.
  always_ff @(posedge clk) begin
    acm_rd_addr <= {issue_carrier, issue_profile};
    look1_carrier <= acm_rd_addr[7:5];
    look2_carrier <= look1_carrier;
    look2_credit <= credit[look1_carrier];
  end

  // request capture
  logic [CARRIERS-1:0] accept;
  logic [CARRIERS-1:0] drop;

  assign accept = req_in & ~pending;
  assign drop = req_in & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      in_flight <= '0;
      restart <= '1;
      tried <= '0;
    end else begin
      pending <= (pending & ~assign_carrier) | accept;
      in_flight <= (in_flight & ~frame_end) | assign_carrier;
      restart <= restart & ~assign_carrier;
      if (assign_frame) begin
        tried <= '0;
      end else if (new_pass) begin
        tried <= try_failed;
      end else begin
        tried <= tried | try_failed;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (accept[c]) begin
        pending_profile[c] <= profile_in[c];
        invalid_counted[c] <= 1'b0;
      end else if (look2_onehot[c] && !entry_good) begin
        invalid_counted[c] <= 1'b1;
      end
    end
  end

  // Requests taken in one cycle are older in carrier order, and every one is younger than those already pending.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CARRIERS; i++) begin
      for (int j = i + 1; j < CARRIERS; j++) begin
        if (accept[j]) begin
          older[i][j] <= 1'b1;
        end else if (accept[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // assignment and events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= '0;
      credit_take <= '0;
      event_req_dropped <= '0;
      event_req_invalid <= '0;
    end else begin
      frame_valid <= assign_frame ? engine_pick : '0;
      credit_take <= assign_carrier;
      event_req_dropped <= drop;
      event_req_invalid <= (look2_valid & !entry_good) ? (look2_onehot & ~invalid_counted) : '0;
    end
  end

  always_ff @(posedge clk) begin
    frame.carrier <= look2_carrier;
    frame.beats <= acm_rd_beats[BEATS_W-1:0];
    frame.restart <= |(restart & look2_onehot);
    credit_take_beats <= acm_rd_beats[BEATS_W-1:0];
  end

  assign event_frame = credit_take;

endmodule
