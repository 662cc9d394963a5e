.. ===========================================================================
.. band_signoff.rst : whole sign-off of the band, run B8
.. ===========================================================================

==============================
Band sign-off of run B8, again
==============================

1 Run
=====

The whole sign-off of the band was run again on the layout of run B8
(Kandy-DDC runs, section 2) at commit 5f48581, after the testbench judged
no lane_clk period before the first reset, its mutant checks were
strengthened, and the stale rows of the pending list were removed. The
command was ``signoff run signoff/ddc_band.toml`` with 10 cores, and it
took 10 minutes. The band RTL was that of 68eda02, whose only change after
the layout is an assertion guard, so the rtl and equiv checks compare the
same logic.

2 Verdict
=========

The run ended with SIGNOFF PASS. These lines of the report give every
check in the order they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        5 of 5 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  slack        30 of 30 items passed, 106 s
   PASS  corners      11 of 11 items passed, 110 s
   PASS  routing      6 of 6 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  crossings    2 of 2 items passed, 291 s
   PASS  constrained  19 of 19 items passed, 432 s
   PASS  clocks       13 of 13 items passed, 432 s
   PASS  exceptions   3 of 3 items passed, 432 s
   PASS  sdc          20 of 20 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  bench        12 of 12 items passed, 461 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  gatesim      18 of 18 items passed, 529 s
   PASS  power        3 of 3 items passed, 575 s
   PASS  drc          3 of 3 items passed, 596 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ddc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures are given in the following table.

=========================  ================
Figure                     Value
=========================  ================
Synthesized cells          13,128
Die area                   3,873.8 um2
Cell area                  2,245 um2
Wire length                76,868 um
Power at SS                4.288 mW
Setup slack                +58.8 ps
Hold slack                 +6.1 ps
Timed endpoints            8,804
Exceptions                 10 (316 endpoints)
=========================  ================

Frozen, macros, antenna, rebuilt, levels, goals and faults were not
applicable to the band. The band's views under the build folder are
those of this layout, and the top's own run T3 was made on them.
