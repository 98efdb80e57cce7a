Release 1.3
===========

Release 1.3 is commit a49bd63. With nothing listed in ``signoff/pending``,
``signoff run signoff/shikra_iq.toml --release`` ran on that commit in the
clone of run r32, with ``build/`` linked to the build of run r32 (made by
``make signoff`` from a clean checkout of 9e681ac; the commits between change
only a unit test, records and documents) and an empty home. The
configuration is release 1.3's own, with the specification's limits and the
``[frozen]`` table that keeps release 1.2's base layers, clock tree, pins,
placement and outline with M6 to M9 and V5 to V9. The run took 1,579 s
(26 min 19 s, 18.0 GB at the peak).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  frozen       16 of 16 items passed, 359 s
   PASS  slack        69 of 69 items passed, 390 s
   PASS  crossings    17 of 17 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  rtl          6 of 6 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 751 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  sdc          31 of 31 items passed, 1546 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shikra_iq: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's figures with the row of
``runs/signoff.csv`` that run r32 wrote, and every one agreed.

Views and bad cases
-------------------

On the same layout, built in the working tree at 9e681ac with the same
DEF, ``make check-views check-views-fail check-handoff check-handoff-fail
own-checks-fail`` read every view back and rejected every bad case but one:

.. code-block:: text

   model ss input  hold   427 ports, model minus block from -23.77 ps (disp_src_b[16]) to +0.00 ps (scan_en)
   model ff output hold   571 ports, model minus block from -6.37 ps (ahb_hrdata[6]) to +0.36 ps (ahb_hrdata[21])
   views: every view read back, and the model within its tolerance of the block
   views_model: rejected as expected
   views_nominal: rejected as expected
   check-handoff: the abstract and the pin map are release 1.1's
   handoff_pin_map: rejected as expected
   checks_idle_power: failed without the expected line
   bad inputs accepted or misjudged: check-idle-power-fail

The idle power case reads the workload activity that ``check-idle-power``
writes, and that check had not run in the working tree (``FAIL idle power:
missing input .../bench/workload.vcd``). After ``make check-idle-power`` on
the release 1.3 netlist the case was rejected for its own reason
(``FAIL idle power: 27.197 mW idle against 27.197 mW at full load``). The
passing check there gave 2.9%, against 2.7% in run r32, because without a
sign-off report in that build it takes the full load from its own analysis
of the workload activity (27.197 mW) instead of sign-off's power less the
SRAMs (28.508 mW). The other 13 cases of the own checks were rejected as
expected.
