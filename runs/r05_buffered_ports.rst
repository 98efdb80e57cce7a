16-entry layout with buffered ports
===================================

After the first whole sign-off run, placement buffers every port and the
mode SDCs time the scan inputs against the core clock outside shift. The
layout was rebuilt from synthesis to GDS with 6 threads.

=========== ======= ======= =========================== ===============
Stage       Wall    Cells   Setup SS / FF (ps)          Hold SS / FF
=========== ======= ======= =========================== ===============
cts                 77,599  +1.3 / +230.0               +19.0 / +9.9
global      route   77,599  -3.5 / +228.8               +3.0 / -2.6
route               78,419  -3.5 / +227.0               +25.9 / +8.6
final               78,419  +9.2 / +236.2               +16.8 / +3.5
gds         120 s
=========== ======= ======= =========================== ===============

The final figures are after extraction, with TNS 0. Global routing had no
overflow and detailed routing left 0 violations. The wakeup loop's worst
path at the final stage runs from
``u_core.u_issue.g_slice_read[2].alu_onehot_grant_q[8]`` to
``g_slice_read[1].load_onehot_grant_q[2]`` and meets with 68.4 ps (57.3 ps at
placement). SLVT cells are 2,739 of 75,437 standard cells (3.6%), standard-cell
area is 11,342.7 um2, and the die is 166.212 by 138.510 um.

The floorplan check passes every target but one: the load copy of slice 2 is
mirrored with its pins toward the slice 2/3 boundary, and after placement its
connected cells lie on average west of its centre. Mirroring the SRAMs after
the first global placement was tried and made it worse (three facing away),
because the placer pulls the logic toward whichever side the pins are on; it
was not kept.
