# DECAP FILL
# The gaps between the placed cells take decoupling cells before detailed routing, so
# that the router sees their Metal1 (decap cells added after routing break the kit's
# Metal1 spacing). They raise the GatPoly density, which the kit's global rule wants at
# 15% and plain fill cells leave short, and they add charge on the grid. The plain
# fill cells close the gaps that no decap fits, since the placer fills every gap or
# stops; the fill step after routing then finds none left.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
filler_placement [concat $decap_masters $::env(FILL_CELLS)]
global_connect
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_masters} { incr decaps }
}
utl::info FLW 970 "Placed $decaps decap cells in the gaps before detailed routing."
