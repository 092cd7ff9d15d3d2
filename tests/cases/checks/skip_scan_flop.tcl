# Chain 3 is cut after its first flop and joined again at its third, so the second flop drops out and the chain is one shorter.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# the scan input pin behind a net, through buffers
proc next_scan_pin {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set followed NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set followed [[$inst findITerm Y] getNet]
      }
    }
    if {$followed eq "NULL"} {
      break
    }
    set net $followed
  }
  error "no scan input found behind [$net getName]"
}

set first [next_scan_pin [[$block findBTerm "scan_in\[3\]"] getNet]]
set second [next_scan_pin [[[$first getInst] findITerm QN] getNet]]
set third [next_scan_pin [[[$second getInst] findITerm QN] getNet]]
set feed [$second getNet]
$third disconnect
$third connect $feed
puts "[[$third getInst] getName] now takes its scan input from [$feed getName], skipping [[$second getInst] getName]"

write_verilog $::env(CASE_OUTPUT)
