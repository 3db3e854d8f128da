# Chain file of the layout to the scan bench's includes: lengths, clocks and inversions on
# stdout, and a task that reads every chain flop by name into the file given as cells
#   awk -v cells=scan_cells.svh -f checks/scan_chains.awk scan_chains.txt > scan_chains.svh

BEGIN {
  chains = 0
}

function fail(message) {
  print "scan_chains: " message > "/dev/stderr"
  failed = 1
  exit 1
}

/^#.*every stage inverts/ {
  inverting = 1
  next
}

/^#/ {
  next
}

$1 == "chain" {
  if ($2 != chains) fail("chain " $2 " out of order, expected " chains)
  clock[chains] = $3
  size[chains] = $6
  members[chains] = 0
  chains++
  next
}

# Escaped Verilog name of a flop: the layout escapes brackets with a backslash
NF == 1 && chains > 0 {
  members[chains - 1]++
  name = $1
  gsub(/\\/, "", name)
  reads[++read_count] = "  check_cell(" chains - 1 ", " members[chains - 1] ", dut.\\" name " .QN, cycle);"
  next
}

NF > 0 {
  fail("unread line " NR ": " $0)
}

END {
  if (failed) exit 1
  if (chains == 0) fail("no chain found")
  if (!inverting) fail("the file does not say how many stages invert")
  for (chain = 0; chain < chains; chain++) {
    if (members[chain] != size[chain]) {
      fail("chain " chain " lists " members[chain] " flops for a length of " size[chain])
    }
  }
  separator = ""
  lengths = ""
  clocks = ""
  for (chain = 0; chain < chains; chain++) {
    lengths = lengths separator size[chain]
    clocks = clocks separator "\"" clock[chain] "\""
    separator = ", "
  }
  print "// Written from the layout's chain file by checks/scan_chains.awk"
  print "localparam int CHAINS = " chains ";"
  print "localparam string CHAIN_CLOCK [CHAINS] = '{" clocks "};"
  print "localparam int CHAIN_LENGTH [CHAINS] = '{" lengths "};"
  print "// every stage inverts, SI to QN"
  print "localparam int CHAIN_INVERSIONS [CHAINS] = CHAIN_LENGTH;"

  print "// Written from the layout's chain file by checks/scan_chains.awk" > cells
  print "task automatic check_cells(int cycle);" > cells
  for (line = 1; line <= read_count; line++) print reads[line] > cells
  print "endtask" > cells
}
