# CLOCK TREE SIZES KEPT
# The repair after the tree sizes every cell for slack and area together. Left free, it
# took clock buffers down as well: in one layout an upper buffer of the clk tree went to
# sg13g2_buf_1 with 0.12 pF on its output, and the sample RAM registers behind it came
# 0.6 ns after the others, 0.83 ns of flop skew at the slow corner against the 0.5 ns
# target. Every buffer and inverter that drives a clock net keeps the size the tree
# builder gave it; the mark stays for the repairs of the later stages too.

proc clock_keep_sizes {} {
    set block [ord::get_db_block]
    set marked 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr marked
            }
        }
    }
    if {$marked < 1000} {
        error "clock_keep_sizes: only $marked clock buffers found; the clock nets are not marked as such"
    }
    puts "clock_keep_sizes: kept the size of $marked clock buffers and inverters"
}
