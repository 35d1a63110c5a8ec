.. ===========================================================================
.. saponite_route.rst : detailed route of the top (route-a, route-3)
.. ===========================================================================

==================================
saponite detailed route
==================================

1. Memory
=========

The first three detailed routes of the top (run cts-1) were stopped at the
start of the router's second pass, where its memory passed a budget of 20 GB
that had been set to leave room for the port runs. The first pass had left
19,860 violations, 61% of them on M2.

Run route-a took the same global route (M2 adjustment 0.5, run cts-1's
netlist) with the partitions' routed LEF views and no memory budget, at 8
threads. It converged without help, as listed in the following table, and
ended with no violation and no antenna fault. Its peak was 21.2 GB, and the
router's memory does not grow with its threads.

=========  ============  ============
pass       violations    wall time
=========  ============  ============
0          19,860        21 min
1          3,451         25 min
2          2,789         15 min
3          107           9 min
4 to 7     9, 2, 2, 0    5 min
=========  ============  ============

The whole route took 1 h 15 min. Its database was not used further, because
the RTL changed (commit 9462436), but the flow keeps its settings: M2 keeps
half its tracks free in the global route, and the router runs at 8 threads
(``TOP_ROUTE_THREADS``).

2. Placement density
====================

A trial with one site of padding on each side of every cell (to give M2 more
room in the dense spines) lost 18 ps of placed slack (-19.9 ps against -2.0
ps), while route-a showed that the unpadded placement routes clean. The padding was dropped.
