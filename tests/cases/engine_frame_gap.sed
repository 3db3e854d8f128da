# every engine sends nothing in the cycle after a frame's last beat
s/^  assign beat_ready = &(beat_lanes | pad_lanes);$/  logic frame_gap;\n  always_ff @(posedge clk) frame_gap <= !rst \&\& beat_ready \&\& out_last;\n  assign beat_ready = \&(beat_lanes | pad_lanes) \& !frame_gap;/
