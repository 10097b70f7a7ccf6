# Bad input for scripts/check_scan.sh: one scan flop of chain 3 takes its
# scan input from its own output, which cuts the chain.
read_db $::env(TCC_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set flop [$iterm getInst]
  }
}
set next_si ""
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next_si $iterm }
}
$next_si disconnect
$next_si connect [[[$next_si getInst] findITerm QN] getNet]
write_db $::env(TCC_BAD_DB)
