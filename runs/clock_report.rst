Clock report
============

``scripts/clock_report.tcl`` (``make clock-report``) reads a database with the Liberty files of
one corner at a time, the functional SDC with the tree built, and placement parasitics unless a
SPEF is given. For each clock it gives the arrival at every flop's clock pin (midway between
early and late), the skew, the worst clock pin slew, and the distance of the port registers
(those reached from or reaching the ``ls*``, ``plb_*`` and ``mem_*`` ports for ``clk``, the
``apb_*`` ports for ``pclk``) from the mean arrival. It fails when a clock has no tree, a port
register lies more than 5% of its period from the mean, a clock pin's slew exceeds 60 ps at
the typical corner, or a macro has no clock.

r12 after the tree, placement parasitics (commit 9070460):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Flops
     - Insertion, min / mean / max
     - Skew
     - Clock pin slew
     - Port registers, farthest from the mean
     - SRAM clock arrival
   * - TT
     - clk
     - 10,365
     - 292 / 312 / 341 ps
     - 48.7 ps
     - 17.6 ps
     - 23.1 ps (3,821 registers)
     - 293 to 362 ps
   * - TT
     - pclk
     - 59
     - 129 / 139 / 149 ps
     - 20.3 ps
     - 15.7 ps
     - 10.6 ps (54 registers)
     -
   * - SS
     - clk
     - 10,365
     - 392 / 419 / 455 ps
     - 62.9 ps
     - 24.2 ps
     - 29.4 ps
     - 397 to 485 ps
   * - SS
     - pclk
     - 59
     - 181 / 191 / 205 ps
     - 24.4 ps
     - 21.0 ps
     - 14.2 ps
     -
   * - FF
     - clk
     - 10,365
     - 235 / 252 / 276 ps
     - 40.7 ps
     - 14.5 ps
     - 20.4 ps
     - 234 to 292 ps
   * - FF
     - pclk
     - 59
     - 99 / 109 / 118 ps
     - 18.2 ps
     - 13.1 ps
     - 9.4 ps
     -

These figures were read with the report run by hand for each corner (``CLOCK_CORNER`` set to
TT, SS and FF), not yet by ``make clock-report`` on a routed database. The report counts
3,821 ``clk`` port registers, because the input queues' entries and the response registers all
sit one flop from the pins.

On a bad input, the placed database of r10 (no tree), ``make clock-report`` failed as it
should, with exit status 2 from make:

.. code-block:: text

   slow   clk       10365     694.9    3334.3    5142.7    4447.8     7610.1         3821      2639.4
   clock_report: clk has no clock tree
   clock_report: clk port register u_plb.plb_req_valid$_SDFFE_PP0P_ lies 2639.4 ps from the mean, more than 5% of the period
   clock_report: pclk has no clock tree
   clock_report: slow FAIL (3)

A diagnostic tree with the macros left off their clock failed on ``has no clock`` for each of
the 24 macros.

r30, r32 and r33 after the tree, placement parasitics
------------------------------------------------------

``make clock-report`` on the ``4_cts.odb`` of each (records in ``r30_r33_spine_middle.rst``).
r30's tree was built before the split of wide clock leaves (``flow/scripts/clock_leaves.tcl``),
r32's and r33's with it. Skew and slew in ps, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk skew
     - clk pin slew
     - pclk pin slew
     - port registers from the mean, clk
     - Result
   * - r30
     - 115.3 / 85.6 / 69.2
     - 26.8 / 20.6 / 18.0
     - 121.6 / 116.0 / 114.3
     - 60.0 / 44.9 / 36.6
     - fails at SS (a port register 60.0 ps from the mean) and TT (pclk slew)
   * - r30 with the split applied to its database
     - 115.3 / 85.6 / 69.2
     - 26.8 / 20.6 / 18.0
     - 25.7 / 19.2 / 16.1
     - 60.0 / 44.9 / 36.6
     - fails at SS (the same port register)
   * - r32
     - 70.2 / 62.4 / 62.3
     - 25.1 / 19.9 / 18.0
     - 18.1 / 12.8 / 10.2
     - 31.3 / 24.6 / 23.9
     - passes
   * - r33
     - 86.3 / 62.4 / 51.7
     - 23.7 / 18.5 / 16.5
     - 19.2 / 14.3 / 12.0
     - 47.0 / 30.8 / 26.1
     - passes

r33's mean insertion on clk is 470.1 ps at SS (423.1 to 509.5 ps), on pclk 283.9 ps; its
SRAM clock pins arrive from 425.5 to 533.4 ps at SS.
