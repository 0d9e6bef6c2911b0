# Broken scan chain: one flop is bypassed, so its chain is a stage short

set block [ord::get_db_block]

# Find a stage fed straight from the previous stage, and feed it from that stage's input
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set si [$flop findITerm SI]
  set previous NULL
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set previous [$iterm getInst]
    }
  }
  if {$previous eq "NULL"} continue
  set bypass [[$previous findITerm SI] getNet]
  $si disconnect
  $si connect $bypass
  puts "Case: [$previous getName] bypassed, [$flop getName]/SI now on [$bypass getName]"
  break
}
if {$previous eq "NULL"} { error "no flop fed from another flop's QN" }
