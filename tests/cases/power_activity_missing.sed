/^s_axis_tvalid	/d
