set database $::env(CHECK_DB)
set limit 32.0

proc fail {message} {
  puts "FAIL slvt: $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]

# logic cells: everything but macros, taps, endcaps, fillers and decaps
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$logic == 0} {
  fail "[file tail $database] holds no logic cells"
}

set share [expr {100.0 * $slvt / $logic}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt: %.2f%% of %d logic cells on %s are SLVT (limit %.0f%%)" \
  $verdict $share $logic [file tail $database] $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
