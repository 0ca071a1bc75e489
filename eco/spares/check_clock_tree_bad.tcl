# Bad input for check_clock_tree.py: one clock buffer moved by one site and
# one register clock pin cut

read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]
set net [[$block findBTerm clk_core] getNet]
set buffer {}
foreach iterm [$net getITerms] {
  if { [regexp {^(BUF|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
    set buffer [$iterm getInst]
    break
  }
}
if { $buffer eq {} } {
  utl::error ECO 70 "no buffer on the clk_core root"
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr { $x + 54 }] $y
puts "moved: [$buffer getName]"
write_db $::env(CLOCK_TREE_BAD_DB)
