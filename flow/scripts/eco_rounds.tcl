# ECO rounds
# backend.tcl sets the default of one round. Every backend stage hashes
# backend.tcl, so a change there reruns the flow from the clock tree; the
# count is set again here, in a file that only the ECO stages read, so that
# it can change with only those stages run again. One round repairs the
# finished database on its extraction; the second repairs the first round's
# routed result on that result's extraction. The threshold swap (vt_swap.tcl)
# follows the last round's routing and writes 6_final. In r32 one round read
# -15.8 ps of setup at SS on its own estimate after its global route and
# -26.4 ps once routed, so a second round repairs what the first leaves.
# flow/backend.mk reads the count from here, else from backend.tcl (1 or 2).
set eco_rounds 2
