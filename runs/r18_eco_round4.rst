r18: a fourth ECO round with the capture-clock step (not routed)
================================================================

Run r18 takes r17's routed database (``6_6_eco_route``) and repairs it with sign-off's
extraction of r17, with the capture-clock step on (scripts of 9eab388 and d1a4ae9; the
flow names four rounds).

A trial of the step alone on that database (no routing) moved 51 to 53 failing endpoint
registers (``u_host_lane.late_idx`` and ``late_hit``, ``u_host_tracker.free_count``,
``u_status.stale_count``) behind 10 BUFx4f clock buffers, one a leaf net, and took setup
from -66.1 to -49.1 ps at SS ahead of any repair; hold stayed at -4.0 ps, the scan input
that the scan hold cells mend. In the round, with a second round of 5 buffers, the resizer
started from -23.9 ps.

Both attempts of the round stopped in ``repair_timing`` with GRT-0703 (no segment of the
incremental global route reaching a pin), the second after the nets changed ahead of the
incremental global route had each had a pin taken off and put back. A third attempt, with
the step moved inside the incremental global route (a copy of the scripts, not committed),
stopped the same way at the resizer's 10th to 20th iteration (start -29.7 ps). The cause
is not found: the next trial is the step after the repair with a hold repair of its own,
or ``repair_timing`` with fewer iterations.
