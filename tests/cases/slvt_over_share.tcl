# SLVT share over the limit

# Swap every third logic cell to its SLVT twin
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} continue
  if {[incr index] % 3} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "Case: $swapped cells swapped to SLVT"
