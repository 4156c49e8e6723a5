# Share of SLVT cells among the logic cells of a database (fill and taps aside)

read_db $::env(DB)
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $total}]
puts [format "FIGURE slvt_pct %.1f (%d of %d cells)" $share $slvt $total]
if {$share > 32.0} {
    puts "vt_share: FAIL SLVT over 32% of cells"
    exit 1
}
puts "vt_share: PASS"
