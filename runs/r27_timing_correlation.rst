Run r27: the flow's timing against sign-off's on release 1.2
=============================================================

Release 1.2 signed off at +81.9 ps of setup at SS in func, while the flow's
own final timing of the same layout gave +23.7 ps, and at FF the flow's port
hold was about 7 ps better than sign-off's, so hold repair stopped short of
the 10 ps goal at ``lret_tag[7]``. The 1 GHz grade needs the flow to time
what sign-off times. This run compares the two path by path on release 1.2's
routed database and gives the flow a timing setup that lands on sign-off's
figures.

Inputs and commands
-------------------

Everything was read from a full build of the release 1.2 commit (505dac4)
from a clean checkout: the ECO's routed database ``metal_eco.odb`` and its
SPEF, the flow's reports (``final_setup_paths_ss.rpt``,
``metal_eco_setup_ss.rpt``, ``metal_eco_hold_ff.rpt``) and the sign-off
run's folder (``report.json``, ``parasitics/``, and ``timing/MODE/CORNER/``
with ``setup.rpt``, ``hold.rpt``, ``sta.tsv``, ``effective.sdc`` and the
session script). The scripts are those of commit 6a745d3 with this change.
Every session was report-only and ran at 4 threads or fewer.

.. code-block:: text

   make timing-correlation TOOL_THREADS=4 CORRELATION_RESULTS=BUILD/flow/results \
     CORRELATION_SIGNOFF=BUILD/signoff/shikra_iq CORRELATION_DIR=OUT
   make timing-correlation-fail TOOL_THREADS=4 CORRELATION_RESULTS=BUILD/flow/results \
     CORRELATION_SIGNOFF=BUILD/signoff/shikra_iq CASES_DIR=OUT/cases

``scripts/timing_correlation.py`` chooses the paths from sign-off's
``sta.tsv``: the 20 worst setup endpoints at SS in func, the worst input
port of each of the four worst buses at SS setup in func, and of the six
worst buses at FF hold in func and in shift. One session per mode sources
``flow/timing_setup.tcl`` on the database with sign-off's SS and FF SPEF,
and the target fails when any path is more than 5 ps from sign-off's slack.
The experiments below changed one setting at a time in scratch sessions on
the same database and path list.

Results
-------

"Before" is the flow's release 1.2 reading (merged constraints, the flow's
own SPEF read after the constraints, both corners in one session, the
timer's defaults). It reproduces the flow's reports, for example +59.85 ps
at ``op_issued_q[3]`` and +11.72 ps at ``return_tag_q[7]``. "After" is the
``timing-correlation`` target. Slack in ps. Endpoints in ``u_core`` are given
without that prefix and without the register suffixes.

=============================================================== ====== ======== ========= ======== ======
Path                                                            Check  Before   Sign-off  After    Diff.
=============================================================== ====== ======== ========= ======== ======
``g_slice[0].load_issued_q[10]/D``                              setup  64.3     82.0      82.0     +0.0
``g_slice[2].load_issued_q[13]/D``                              setup  70.8     87.8      88.0     +0.2
``g_slice[0].op_issued_q[3]/D``                                 setup  59.9     88.0      87.9     -0.1
``g_slice[0].load_issued_q[1]/D``                               setup  67.2     88.0      88.1     +0.0
``g_slice[2].load_issued_q[0]/D``                               setup  76.2     88.2      88.3     +0.1
``g_slice[0].op_issued_q[13]/D``                                setup  66.8     88.9      89.1     +0.2
``g_slice[3].load_issued_q[15]/D``                              setup  66.9     89.3      89.2     -0.0
``g_slice[2].load_issued_q[12]/D``                              setup  71.7     89.3      89.5     +0.2
``g_slice[3].load_issued_q[0]/D``                               setup  73.3     89.5      89.5     +0.0
``g_slice[3].op_issued_q[5]/D``                                 setup  71.7     89.7      89.8     +0.1
``u_issue.g_slice_read[0].load_onehot_grant_q[10]/D``           setup  72.2     89.9      90.0     +0.0
``g_slice[0].op_issued_q[5]/D``                                 setup  66.2     90.8      90.8     -0.0
``g_slice[0].load_issued_q[2]/D``                               setup  71.6     90.9      91.0     +0.1
``g_slice[0].op_issued_q[11]/D``                                setup  68.6     91.4      91.7     +0.3
``g_slice[3].op_issued_q[2]/D``                                 setup  75.3     92.1      92.1     -0.0
``g_slice[3].load_issued_q[3]/D``                               setup  70.1     92.2      92.2     +0.0
``g_slice[3].load_issued_q[7]/D``                               setup  75.8     92.5      92.7     +0.2
``g_slice[3].op_issued_q[7]/D``                                 setup  70.1     92.5      92.5     -0.1
``g_slice[2].op_issued_q[12]/D``                                setup  78.0     92.7      93.0     +0.2
``g_slice[2].op_issued_q[0]/D``                                 setup  79.0     92.8      93.1     +0.3
``disp_valid[2]`` to ``u_clocks.g_slice[2].u_slice_gate`` ENA   setup  73.9     150.8     151.5    +0.7
``lret_tag[8]`` to ``u_wakeup.return_tag_q[8]/D``               setup  30.5     304.4     304.8    +0.4
``lret_kind[0]`` to ``u_wakeup.return_refill_q[0]/D``           setup  30.0     316.1     316.4    +0.4
``disp_src_a[0]`` to ``u_dispatch.g_lane[0].lane_src_tag_q[0]`` setup  25.5     332.2     332.5    +0.4
``lret_tag[7]`` to ``u_wakeup.return_tag_q[7]/D``, func         hold   11.7     4.2       3.6      -0.6
``lret_kind[1]`` to ``u_wakeup.return_miss_q[0]/D``, func       hold   15.3     7.4       6.9      -0.6
``ahb_hwdata[4]`` to ``u_ahb_slave.slice_en[0]/D``, func        hold   11.0     10.1      10.2     +0.1
``disp_payload[94]`` to ``lane_payload_q[2]`` (lane 2), func    hold   19.7     10.8      10.2     -0.6
``ahb_haddr[6]`` to ``u_ahb_slave.data_word[4]/D``, func        hold   11.2     11.0      11.1     +0.1
``ahb_hwrite`` to ``u_ahb_slave.data_write/D``, func            hold   11.8     11.5      11.6     +0.1
``lret_tag[7]`` to ``u_wakeup.return_tag_q[7]/D``, shift        hold   11.7     3.7       3.5      -0.1
``lret_kind[1]`` to ``u_wakeup.return_miss_q[0]/D``, shift      hold   15.3     6.9       6.8      -0.1
``disp_payload[94]`` to ``lane_payload_q[2]`` (lane 2), shift   hold   19.7     10.3      10.2     -0.2
``disp_src_ready[4]`` to ``lane_src_ready_q[1]`` (lane 1)       hold   22.9     14.0      13.8     -0.1
``scan_in[0]`` to ``u_bist.mismatch[0]/SI``                     hold   22.8     14.4      14.3     -0.1
``disp_dest[18]`` to ``lane_dest_q[2]`` (lane 2)                hold   21.3     19.9      19.8     -0.2
=============================================================== ====== ======== ========= ======== ======

.. code-block:: text

   [INFO FLW-0323] func: worst setup slack at ss 81.98 ps
   [INFO FLW-0323] func: worst hold slack at ff 3.63 ps
   [INFO FLW-0323] shift: worst hold slack at ff 3.55 ps
   timing_correlation: 36 paths within 5.0 ps of sign-off

Causes
------

Four causes account for the gaps. Clock latencies, derates (0.95 and 1.05
on cells and nets, 0.90 and 1.10 on the SRAM cells, in both sign-off's
``effective.sdc`` and the flow), uncertainty and library setup and hold
values agree once these are removed. The launch latency at
``alu_onehot_grant_q[2]`` is 371.2 ps in the flow and 371.3 ps in sign-off.

The table gives the change of the flow's slack that each cause makes, in
two experiments: the release 1.2 reading with only that setting changed
("alone"), and the new setup with only that setting undone ("in the new
setup"). A positive change raises the flow's slack. Figures in ps over the
listed paths.

=================================== ============================== ===================================== =====================================
Cause                               Setting                        Alone                                 In the new setup
=================================== ============================== ===================================== =====================================
Merged constraints                  each mode's own constraints    port setup +74 to +297,               port setup +64 to +287,
                                                                   register setup +0.1,                  others 0.1 at most
                                                                   func port hold down to -9.0
Extraction                          sign-off's SPEF                register setup +11.4 to +21.9,        register setup +11.4 to +21.9,
                                                                   port setup +1.3 to +4.1,              port setup +1.3 to +5.3,
                                                                   hold -0.1 to -1.6                     hold -0.1 to -1.7
Constraints read before parasitics  SPEF read ahead of them        port hold -0.1 to -8.0,               shift hold -7.5,
                                                                   port setup +12.0                      port setup +2.1
Inputs switching together           joint switching off            register setup +0.2 to +12.4,         register setup +0.2 to +12.2,
                                                                   port setup up to +4.0,                port setup up to +3.9,
                                                                   hold up to +7.2                       hold up to +7.2
=================================== ============================== ===================================== =====================================

The worst path of the flow's reports (+23.65 ps) runs from
``disp_payload[157]`` to ``g_lane[3].lane_payload_q[19]``, which the merged
constraints clock by ``test_clk`` because ``test_mode`` is left free. The
crossing bound (``set_max_delay`` of one core period with
``-ignore_clock_latency``) then drops the capture latency while the input
delay still counts from the mean arrival:

.. code-block:: text

   Endpoint: u_core.u_dispatch.g_lane[3].lane_payload_q[19]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by test_clk)
   Path Group: path delay
                           530.00  921.29 v input external delay
                          1176.00 1176.00   max_delay
                                    23.65   slack (MET)

Sign-off gives this endpoint +332.2 ps in func. The same bound turns the
clock-gate enables (``disp_valid[k]``) and the load-return capture
(``lret_*``) into 25 to 74 ps paths in the flow, where sign-off has 151 to
332 ps. With the mode constraints the register paths move by only 0.1 ps.

The flow's extractor read 9.6% more net capacitance than the open extractor
that sign-off runs (134.1 against 122.3 pF over 77,730 nets, with 98.3 pF to
ground and 35.8 pF of coupling against 57.3 and 65.0) and 1.9% less
resistance. Both use the kit's one rules file, and sign-off reads the same
SPEF at SS, TT and FF. Sign-off's cut resistances (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) were written into the
database ahead of the flow's extraction, and its SPEF came out byte for byte
the same, so the flow's extractor does not take them. With sign-off's SPEF
the slews and loads of every stage agree (``_065566_``: 9.66 fF and 48.1 ps
in both).

Read before any parasitics, the constraints chose the register nearest the
mean clock arrival on unextracted wires. On extracted wires that register's
early arrival at FF is 8 ps later than that of the register chosen with the
SPEF read first, so every input's hold arrival came that much later (the
second line is the new setup's, and sign-off's register is at 195.5 ps):

.. code-block:: text

   8.07    0.38  203.02 ^ u_core.g_slice[2].u_slice.tag_q[14][2][7]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   5.98    0.12  194.90 ^ u_core.g_slice[1].u_slice.tag_q[3][2][1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)

The router's timer adds delay where inputs of one gate carry the same
signal, which sign-off's timer does not. On ``op_issued_q[3]`` it added
6.6 ps at ``_066470_`` (OA332x1) and 4.5 ps at ``_118775_`` (OA33x2):

.. code-block:: text

   A2 v -> Y v
   Table value = 49.060
   Inputs that switch together: delay 6.596, slew 0.843

The same switching model also took 7.2 ps of hold from ``disp_dest[18]``
in shift.

Two further settings were tried. In the new setup, one corner per session,
as sign-off runs, moved the port paths by 1.7 ps at most (one reference
register serves both corners in a shared session) and the register paths
by nothing. In the release 1.2 reading it moved the port hold paths by 5.5
to 6.2 ps, because there the register was chosen on unextracted wires. The
clock-gate view without its ``when``
conditions, which sign-off reads, left the shift hold paths unchanged to
0.01 ps. The design has no generated clocks, so latencies of generated
clocks cannot mix between corners.

Fix
---

``flow/timing_setup.tcl`` reads one mode's own constraints (the functional
ones by default), reads each corner's SPEF before the constraints and again
after them, propagates the clocks once the tree exists, and sources the
router's timer options (``tools/timing_options.tcl``, which turns the joint
switching off). The SPEF must come from the open extractor with sign-off's
settings. The release 1.2 stages are unchanged.

Left over
---------

- ``disp_valid[1]`` to its slice gate's enable is 4.0 ps optimistic in a
  session with both corners (2.4 ps with one). The router's timer checks the
  enable's setup with the slew that the path brings (15.6 ps), where
  sign-off takes the worst slew at the pin (32.0 ps, from another input of
  ``_107858_``), so the setup time is 30.10 against 34.12 ps. The reference
  register takes 1.3 ps back in a one-corner session. This path is not in
  the listed set, and no setting of the timer was found for it.
- Func hold at FF is 0.6 ps pessimistic on the dispatch and return ports.
- In shift at SS the flow's worst setup is ``tdo`` at +247.1 ps, against
  +293.6 ps in sign-off. The mean test clock arrival is the same, 347.5 ps
  over 9,741 registers, but the register chosen as the reference differs
  (about 52 ps earlier in the flow), so the flow is pessimistic there. The
  cause of the different choice was not found, and shift setup was not among
  the listed checks.
- The flow has no step yet that writes the open extractor's SPEF for its
  own stages. Until it has, the flow's own extraction stays about 11 to
  22 ps pessimistic on the wakeup paths at SS.
- Capture mode, the TT corner, setup at FF and hold at SS were not compared.

Timing model
------------

The model's 4.01 ps of setup optimism at ``disp_valid[1]`` is the first
item above, not the causes that were fixed. The model is written in a
session of one corner, from the functional constraints, with the SPEF read
first, and the block that it is checked against reads the same SPEF. The
views check of release 1.2's views (``scripts/compare_views.py``, SS,
func) gives the model's figure as 1,071.93 ps and the block's as
1,072.92 ps, which is exactly 4.01 ps optimistic before the 5 ps guard band.
With the flow's SPEF the router's timer sets the enable's setup time at
30.10 ps and the open timer at 34.12 ps, a difference of 4.02 ps, while the
data paths agree to 0.01 ps. The guard band (``MODEL_CHECK_GUARD``) is still
needed.

Bad case
--------

``make timing-correlation-fail`` runs the func session on
``tests/cases/timing_correlation/func.sdc``, the functional constraints with
a late derate of 1.10 in place of 1.05. It was rejected for the expected
reason:

.. code-block:: text

   setup01      func   setup     81.95     21.84  -60.11  u_core.g_slice[0].u_slice.load_issued_q[10]$_SDFF_PP0_/D
   func_hold1   func   hold       4.19     -6.29  -10.48  lret_tag[7] / u_core.u_wakeup.return_tag_q[7]$_DFF_P_/D
   timing_correlation: 30 of 30 paths beyond 5.0 ps of sign-off: setup01 ...
   timing_correlation: rejected as expected
