Slice back end, ninth run
=========================

This run rebuilt the slice of the frozen RTL (commit 4c80b0d) from synthesis
to GDS on an empty build folder, with the flow of commit d5addc1: the port
buffer for an output whose driver also feeds other cells, the second repair
after legalizing at global route, and the ``eco`` stage after detailed
routing. It ran with ``make THREADS=8 backend-slice`` and was signed off with
``signoff run signoff/rte_slice.toml -j 3 --record`` at commit 4c18d30,
whose slice inputs are those of d5addc1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - +77.5
     -
     - 48,027 cells, SLVT 15.0%, 52.5% of the core
   * - clock tree, after repair
     - +80.9
     - +23.1 (SS), +8.5 (FF)
     -
   * - global route, after both repairs
     - +50.1
     - +28.2 (SS), +10.0 (FF)
     - no overflow
   * - detailed route
     -
     -
     - 14,764, 1,708, 871, 25 and 0 violations after five passes, 48
       minutes on 8 threads
   * - extracted (OpenRCX), before the ECO
     - +6.5, the reset bound included
     - +27.4 (SS), +5.4 (FF)
     - 129 slew violations
   * - ECO, extracted again
     - +20.9
     - +27.4 (SS), +7.1 (FF)
     - 2 buffers for 21 slew nets, 3 nets split, 60 hold buffers, 135 nets
       routed again clean in 28 minutes; no slew violation
   * - sign-off
     - +20.9
     - -6.1 (FF)
     - 50,434 cells, 53.9% of the core; 0.52% IR drop (VDD, estimate)

The global-route slack stayed 24.1 ps optimistic on the mean of the 1,000
worst extracted endpoints, and 52.3% of them lay within 25 ps (90% needed).
The constant nets needed no tie of their own this time, since the port
buffer took the tie net's port load off.

Sign-off
--------

``signoff`` gave SIGNOFF FAIL with 24 checks passed::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row rte_slice:electrical: remove the row
    OPEN  slack        60 of 63 items passed
            fail hold/func/FF: -0.006089 ns (at least 0), rec_desc[68] to u_record.in_desc[68]_reg/D; 57 of 19651 endpoints miss
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=timeout: fails from seed3
            fail final/test=timeout: fails from seed3

Slew now meets its limit, and the setup of the reset bound (-23.6 ps in the
sixth run) is met, so only the stale pending row failed electrical. The
``timeout`` failure is the known expiry defect of the frozen RTL.

The hold miss sits on the ``rec_desc`` and ``rec_sent`` inputs, whose
registers the tree clocks about 40 ps after the mean. The port budgets count
from the register nearest the mean clock arrival, which the SDC picks on the
parasitics loaded when it is read. The ECO read the SDC before the
extraction, and so picked ``u_ack.in_code[1]_reg``, which OpenRCX clocks
earlier than sign-off's ``u_link.g_entry[54].stored[8]_reg``. On this
database the two orders give:

.. list-table::
   :header-rows: 1

   * - Order in the session
     - Reference register
     - Hold at FF (ps)
     - ``rec_desc[68]`` (ps)
   * - SDC, then SPEF (the ECO and final report of this run)
     - ``u_ack.in_code[1]_reg``
     - +7.1
     - +10.1
   * - SPEF, then SDC (as sign-off reads)
     - ``u_link.g_entry[54].stored[8]_reg``
     - -6.1
     - -6.1

The ECO and the final report now read the SDC after the extraction
(commit b935d91).
