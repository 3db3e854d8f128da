# The data pin of the first flip-flop with one is moved onto its own clock net

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set clock_net NULL
  set data NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isClocked]} {
      set clock_net [$iterm getNet]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      set data $iterm
    }
  }
  if {$clock_net ne "NULL" && $data ne "NULL"} {
    puts "bad case: [string map {\\ {}} [$inst getName]]/D moved onto [string map {\\ {}} [$clock_net getName]]"
    $data disconnect
    $data connect $clock_net
    break
  }
}
