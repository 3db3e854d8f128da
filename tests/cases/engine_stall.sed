# engine 0 sends no beat in one cycle of every four
/^module mcb_pack_engine$/,/^($/s/^($/#(\n  parameter bit STALL = 1'b0\n) (/
s/^  assign beat_ready = &(beat_lanes | pad_lanes);$/  logic [1:0] stall_phase = 2'd0;\n  always_ff @(posedge clk) stall_phase <= stall_phase + 2'd1;\n  assign beat_ready = \&(beat_lanes | pad_lanes) \& !(STALL \&\& stall_phase == 2'd3);/
s/^    mcb_pack_engine u_engine ($/    mcb_pack_engine #(\n      .STALL(e == 0)\n    ) u_engine (/
