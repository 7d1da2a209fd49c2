Slice trials of a fanout bound in placement
===========================================

:doc:`slice-backend-20` missed the correlation target (76.9% of the 1,000
worst setup endpoints within 25 ps of extraction, 90% needed).
``make correlation-paths-slice`` on it compared the worst path to each of
the 231 missed endpoints on the global routes and on the extraction of the
route: 224 start at the same point on both sides, and 210 of those gain
over 15 ps of wire delay on extraction on nets whose driver sees over 40 fF.
Its list::

    mean growth (ps)  net  paths  driver load (fF, estimate)
        67.8  net2338  76  84.9
        40.7  net2356  40  68.2
        32.9  net2352  38  85.9
        20.1  net2342  31  72.5
        17.2  net2025  15  117.4

These nets are driven by buffers that global placement's timing-driven
repair inserted (``place2338`` BUFx6f with 58 loads, ``place2341`` with 90,
``place2355`` with 121, ``place2351`` BUFx10 with 106), on the reset and
select nets of ``u_replay.pending``, ``u_bank.free_map`` and
``u_timer.counter``. On ``net2338`` the estimate reaches the load
``_68540_/B`` 36.8 ps after the driver's output with a slew of 177.5 ps,
the extraction 113.2 ps later with 349.6 ps. The per-layer fit of the same
run matches OpenRCX within 2% on resistance, so the difference lies in the
tree: the estimate joins the pins of a routing cell at one point, while the
routed tree reaches far loads of a dense net over a longer path.

Two trials put a bound on the fanout that placement's repairs leave, by
``set_max_fanout`` in the placement stages only (``placement_max_fanout``
in the level's settings), in worktrees of their own at commit 007e18d with
build folders of their own and the synthesized netlist of slice back end
20 reused by its stamp: a bound of 24 with ``THREADS=4``, and a bound of
40 with ``THREADS=3 ROUTE_THREADS=4``. Both ran beside the top's back end
and the slice's sign-off. Figures before detailed routing are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice back end 20 (no bound)
     - Bound 24
     - Bound 40
   * - global placement: repair buffers, WNS at SS
     - 498 in 174 nets, +23.6 ps
     - 1,223 in 174 nets, +106.6 ps
     - 819 in 174 nets, +83.9 ps
   * - placement: repair buffers, cells, utilization, WNS
     - 139, 47,885, 52.4%, +24.3 ps
     - 535 (120 fanout violations), 49,448, 53.2%, +23.3 ps
     - 433 (108 fanout violations), 48,686, 52.9%, +83.8 ps
   * - clock tree: setup, hold at FF
     - +79.8, +8.9 ps
     - +93.3, +9.4 ps
     - +79.4, +8.8 ps
   * - global route: setup, hold at FF
     - +45.1, +10.0 ps
     - +67.0, +10.0 ps
     - +56.6, +10.0 ps
   * - detailed route
     - 0 violations, 53.8%
     - killed by the kernel's out-of-memory killer in its first pass
     - 0 violations after 6 passes (14,242, 1,525, 847, 38, 1, 0), 51,210
       cells, 54.3%
   * - extraction of the route: setup, hold at FF
     - +8.0, +2.5 ps
     -
     - +48.0, -0.6 ps (+10.0 after the ECO's repair on it)
   * - correlation, 1,000 worst endpoints
     - 76.9%, mean +10.7 ps
     -
     - 98.8%, mean -4.6 ps

The correlation of the bound-40 trial was computed from its
``grt_endpoints.tsv`` and ``eco_route_endpoints.tsv`` as
``flow/finish.tcl`` does; the trial was stopped in the ECO that follows.
Its route stage's own line::

    route: routed cells 51210, cell area 7830 um2, taps 66 um2, macros 3511 um2, core 21006 um2, utilization 54.3%, router violations 0

Outcome
-------

The bound of 40 mends the correlation and gains setup at every stage, for
0.5 points of utilization; 54.3% routed still rounds to the 54% of the
outline. A bound of 24 added about half as many buffers again for no gain
that the global route showed. Commit bf43b47 sets 40 at both levels. Slice
back end 21 was started on it and stopped after its global route (setup
+56.5 ps at SS, hold +10.0 ps at FF, as in the trial).

The first route of the bound-40 trial was stopped after 35 minutes to
keep memory for the slice's sign-off and the top's route (three detailed
routes of 17 to 20 GB each do not fit beside the sign-off); it ran again
from the global-route checkpoint later.

Top trial
---------

The top ran with the same bound (a worktree at the flow of commit bf43b47,
the top's synthesized netlist of :doc:`top-backend-18`, the views of slice
back end 20, each stage's script run directly on 10 threads in a build
folder of its own). Against top back end 18:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top back end 18
     - Top trial, bound 40
   * - placement: cells, cell area, WNS at SS
     - 49,454, 7,937 um2, -100.4 ps
     - 50,212, 8,035 um2, -59.5 ps (the ``test_mode`` to ``ahb_hresp``
       bound in both)
   * - clock tree: setup at SS, hold at FF, hold buffers
     - -23.2, +6.8 ps, 2,892
     - +14.3, +8.5 ps, 3,001
   * - global route: setup at SS, hold at FF; time
     - -0.8, +10.0 ps; 2,680 s
     - +16.0, +9.3 ps; 859 s

Its first detailed route was stopped by the end of a working period and a
second by the kernel's out-of-memory killer beside other jobs; the third ran
from the global-route checkpoint on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top back end 18
     - Top trial, bound 40
   * - detailed route: passes, violations left; time
     - 8 passes, 1; 5,510 s on 10 threads
     - 8 passes (0 to 7), 1; 7,533 s on 8 threads
   * - routed cells, cell area, utilization
     - 55,174, 8,634 um2, 79.5%
     - 55,497, 8,614 um2, 79.5% of the core with the slices
   * - extracted, before the ECO: setup at SS, hold at FF
     - -12.4, -0.5 ps
     - +24.9, +3.7 ps
   * - correlation: the 1,000 worst extracted setup endpoints within 25 ps
       of global route
     - 47.6%
     - 92.4%, mean -2.4 ps

The route stage's own line::

    route: routed cells 55497, cell area 8614 um2, taps 166 um2, macros 89600 um2, core 123750 um2, utilization 79.5%, router violations 1

The correlation was counted by a script of the trial with the rule of the
project's check (the 1,000 worst endpoints by extracted slack, within
25 ps) on the trial's endpoint reports, not by ``make correlation-top``.
With the bound the top reads 92.4% against the 90% needed, on the views of
slice back end 20. The trial stopped at its extraction; it was not
repaired, finished or signed off.
