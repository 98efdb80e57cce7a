First whole sign-off at 16 entries
==================================

The 16-entry layout (final stage, core_clk +70.8 ps and hold +27.8 / +10.8 ps
at SS and FF in the flow's own reports) went through the sign-off command.
The run was stopped after the ``ir`` check to start again on a corrected
layout, so ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``
and ``record`` were not reached in it.

.. code-block:: text

   PASS  design, size, placement, grid, bench, coverage, macros, equiv, lvs,
         rtl, gatesim, drc, parasitics, corners, routing, power, ir
   FAIL  structure    fail unread_input: 33 unread inputs not listed under [[allow]]
   FAIL  crossings    fail synchroniser/u_bist.done: logic between stage 1 (u_tap.u_done_sync.meta)
                      and u_tap.u_done_sync.q takes u_tap.u_state...
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  electrical   fail port_buffers: 154 ports meet logic with no buffer or pad between
   FAIL  slack        fail setup/func/SS: -1.493 ns, scan_in[4] to
                      u_core.u_dispatch.g_lane[3].lane_payload_q[30]$_DFFE_PP_/SI; 16 of 19638 endpoints miss

Every setup miss was a scan input timed against the test clock into a flop on
the core clock, in func and capture modes, where those flops take the scan
input only in shift. The func and capture SDCs now time ``scan_in`` against
the core clock with the share of its period that other ports get, and the
shift SDC against the test clock. The flow's SDC keeps both.

The 154 ports without a buffer were fixed in placement, which now buffers
every port. The unread inputs are the AHB byte offset, HSIZE, HTRANS[0] and
the write data bits that no register holds; they are listed with their
reasons. The BIST done synchronizer is cleared in Test-Logic-Reset, which is
now named as its clear, and an entry for the clock controllers' tck-side
enable that matched no crossing in any searched mode was removed.

The mutant bar is missed by one mutant. The survivors are listed in the
pending list with their causes.
