Hand-off views and their read-back on a trial layout
====================================================

The views were rebuilt and read back on a trial layout, to test the view
scripts before the final layout exists. The trial took the synthesis of the
current RTL (lead-in of six ``tck`` edges, SRAMs blocked in test mode)
through floorplan, placement, clock tree, routing and the final stage with
the committed layout scripts and 2 threads. It is not the final layout, and
its figures below only show what the scripts measure.

====================== ======== =============================================
Stage                  Wall     Result
====================== ======== =============================================
floorplan              4.6 s    166.860 by 139.050 um, 9 bumps
place                  61.8 s   76,612 instances, 50.62% utilization
cts                    205.0 s  setup SS -14.5 ps, hold SS -6.2 ps
route                  198.5 s  0 router violations, 0 antenna violations
final                  43.1 s   78,658 cells, setup SS -2.4 ps, hold SS -10.7
                                ps, FF -7.5 ps (flow's own report)
gds                    137.4 s  fakeregfile_32x46 empty by design
====================== ======== =============================================

Cause
-----

The views of the previous flow had three faults. Only the functional mode's
SDC was written. The SDC named the slow corner's library in each of its 466
``set_driving_cell`` lines, so it did not read at the fast corner:

.. code-block:: text

   [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.
   Error: shikra_iq_func.sdc, 2748 STA-0115

The abstract from the layout tool's own writer gave VDD and VSS shapes on M7
(27), M8 (50) and M9 (99), most of them slivers where a strap meets the
outline, and obstructed the whole outline on M1 to M9 and on the six
threshold-voltage implant layers, over the signal pins as well. Nothing read
the views back.

Fix
---

``flow/views.tcl`` now writes each mode's SDC in a session of its own and
leaves the driving cell to the library of the corner that reads the file. It
writes the abstract from the database: signal pins as placed, supply pins
from the M9 straps only, M1 to M8 obstructed and held back on M4 and M5 by
the depth of the pins, and M9 obstructed between the straps.
``scripts/compare_views.py`` reads every view back in fresh sessions of the
open tools (``make check-views``).

================== ============================= ==============================
View               Before                        After
================== ============================= ==============================
SDC                func only, fails at FF        func, shift and capture, each
                                                 read at SS and FF
LEF supply pins    M7, M8 and M9                 M9 only, 33 VDD and 33 VSS
                                                 straps of 1.5 um at 5 um
LEF obstructions   M1 to M9 and implants, over   M1 to M8 up to the pins, M9
                   the pins                      between the straps
read-back          none                          every view, model against
                                                 block at SS and FF
================== ============================= ==============================

Read-back on the trial layout
-----------------------------

``make views check-views`` on the trial passed:

.. code-block:: text

   netlist: 1053 ports, 78658 instances, 16 scan chains of 597 to 598 flops (0.17%)
   abstract: pins by edge east M4 20, north M5 376, south M5 530, west M4 127
   abstract: 220 VDD bump feed points checked
   abstract: 176 VSS bump feed points checked
   gds: top shikra_iq, 166.860 by 139.050 um, 261 cells, 1053 port labels, empty masters: fakeregfile_32x46
   block func ss: worst setup 28.41 ps, worst hold -11.26 ps
   block func ss: core_clk insertion 327.68 to 416.36 ps, spread 88.69 ps
   block func ff: core_clk insertion 185.93 to 239.83 ps, spread 53.90 ps
   views: every view read back, and the model within its tolerance of the block

The model was compared port by port with the block's netlist and SPEF, both
with zero port delays. A positive difference is an optimistic model.

====== ============= ================== ==================
Corner Check         Model minus block  Port at the limit
====== ============= ================== ==================
SS     input setup   -8.03 to +1.23 ps  ``disp_kind[4]``
SS     input hold    -18.52 to +1.61 ps ``disp_src_b[25]``
SS     output setup  -10.70 to +1.05 ps ``ahb_hresp``
SS     output hold   -11.70 to +0.91 ps ``ahb_hrdata[0]``
FF     input setup   -3.73 to +0.77 ps  ``disp_kind[4]``
FF     input hold    -9.26 to +0.70 ps  ``disp_src_b[25]``
FF     output setup  -5.00 to +0.15 ps  ``ahb_hresp``
FF     output hold   -6.23 to +0.69 ps  ``ahb_hrdata[0]``
====== ============= ================== ==================

The first comparison showed every output 25 to 37 ps optimistic at SS and
14 to 19 ps at FF. The model's delay arcs are at nominal delay while its
checks contain the 5% derate, so the check derates the model's cell as a top
must, and *Integration*, section Timing model, says so. The tolerance is
2 ps of optimism and 5% of the clock period of pessimism. The edited model
of the test case, with 10 ps less hold on ``lret_kind[0]`` at SS, was
rejected by ``make check-views-fail`` on that port alone:

.. code-block:: text

   FAIL model: ss: hold at lret_kind[0], block -351.72 ps, model -340.74 ps (+10.98, allowed -58.8 to +2.0)
   views_model: rejected as expected

The same views and check, run on a second routed database of the same RTL
in the main layout folder, also passed. Its M9 straps run east to west, and
the model lay within -19.11 to +1.75 ps of the block at SS and -10.20 to
+0.83 ps at FF.

Faults of the open timer
------------------------

Four faults of the installed open timer were met and are worked around in
the check. ``unset_input_delay`` on delays with a reference pin leaves a
stale pointer, and the next arrival search crashed (signal 11 in
``enqueueRefPinInputDelays``), so the comparison reads a copy of the SDC
without the budgets. ``report_clock_skew -clocks`` refers to an unset
variable. The case analysis on ``u_core_clock_control.u_tck_and/B`` and the
fabric twin does not stop ``test_clk``, which then reached 9,578 register
clock pins in func, so the check disables the gates' clock arcs. The root
gates of the always-on and fabric groups have their enable held at 1 in
func, and the timer passes no edge through such a gate: ``disp_ready``,
``lret_*``, ``scan_in[0]`` and most ``ahb_*`` ports had no path at all
until those pins were cut from their nets and the ports' case values set
again.

Not checked or open
-------------------

* The trial misses setup by 2.4 ps and hold by 10.7 ps at SS in the flow's
  own report. The check reports the block's slack and does not judge it.
* The views of the shift and capture modes are read back and timed, but the
  timing model covers the functional mode only.
* The abstract has no antenna figures, and it was read and placed but not
  routed to at a top.
* The routed netlist holds 16 ``BUFx2_ASAP7_75t_L`` buffers (``_120873_`` to
  ``_120888_``) whose inputs hang on one tie-low cell and whose outputs are
  unconnected, and one full adder output without a load. They are the 17
  drivers without parasitics in every SPEF read.
* Every figure here is of the trial layout. The final layout's figures come
  from ``make views check-views`` on it.
