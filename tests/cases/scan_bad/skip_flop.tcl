# Bad netlist for the scan shift check: chain 3 loses one link, so that it is one flop short.
# Run as openroad -exit skip_flop.tcl with XCOR_GOOD_DB and XCOR_BAD_NETLIST set.

read_db $::env(XCOR_GOOD_DB)
set block [ord::get_db_block]

# Walk chain 3 from its port through the scan inputs to its 100th flop.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on [$net getName]"
}
set flop [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
for {set position 1} {$position < 100} {incr position} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
set skipped [next_flop [[$flop findITerm Q] getNet]]
set after [next_flop [[$skipped findITerm Q] getNet]]

[$after findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "chain 3 now runs from [$flop getName] straight to [$after getName]"

write_verilog $::env(XCOR_BAD_NETLIST)
