# ECO rounds
# One round repairs the finished database on its extraction; the second
# repairs the first round's routed result on that result's extraction. The
# threshold swap (vt_swap.tcl) follows the last round's routing and writes
# 6_final. In r32 one round read -15.8 ps of setup at SS on its own estimate
# after its global route, so a second round repairs what the first one's
# routing leaves. flow/backend.mk reads the count from here (1 or 2).
set eco_rounds 2
