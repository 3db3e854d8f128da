# A simulation model for every integrated clock gate of the Liberty files: each
# one instantiates the project's model of ICGx2_ASAP7_75t_L, which has the same
# pins and the same latch-before-AND function.
#   awk -f checks/clock_gate_models.awk LIB.. > clock_gates.v

/^[ \t]*cell[ \t]*\(/ {
  cell = $0
  sub(/^[ \t]*cell[ \t]*\([ \t]*"?/, "", cell)
  sub(/"?[ \t]*\).*/, "", cell)
  next
}

/clock_gating_integrated_cell[ \t]*:[ \t]*"?latch_posedge_precontrol/ {
  if (cell != "ICGx2_ASAP7_75t_L" && !(cell in written)) {
    written[cell] = 1
    print "module " cell " (input CLK, input ENA, input SE, output GCLK);"
    print "  ICGx2_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    print "endmodule"
    print ""
  }
}

END {
  if (length(written) == 0) {
    print "clock_gate_models: no integrated clock gate found" > "/dev/stderr"
    exit 1
  }
}
