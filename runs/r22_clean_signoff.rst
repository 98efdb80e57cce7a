Release 1.2: whole sign-off from a clean checkout, own checks on the copy's paths
==============================================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean clone
of commit 301c99e with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty home, in 4,267 s. It rebuilt release 1.1's layout
from its committed netlist (all three digests equal), applied the ECO,
wrote the GDS and views of the ECO database, synthesized the patched RTL
and ran the whole sign-off, which passed with the frozen check applied:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 103 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 522 s
   PASS  bench        17 of 17 items passed, 608 s
   PASS  macros       7 of 7 items passed, 615 s
   PASS  frozen       18 of 18 items passed, 685 s
   PASS  crossings    17 of 17 items passed, 867 s
   PASS  lvs          7 of 7 items passed, 1027 s
   PASS  electrical   19 of 19 items passed, 1159 s
   PASS  parasitics   3 of 3 items passed, 1165 s
   PASS  slack        69 of 69 items passed, 1168 s
   PASS  corners      14 of 14 items passed, 1170 s
   PASS  gatesim      24 of 24 items passed, 1173 s
   PASS  rtl          6 of 6 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  power        4 of 4 items passed, 1491 s
   PASS  routing      6 of 6 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  exceptions   3 of 3 items passed, 3588 s
   PASS  clocks       27 of 27 items passed, 3589 s
   PASS  constrained  26 of 26 items passed, 3589 s
   PASS  sdc          31 of 31 items passed, 3591 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks then failed five of ten: scan shift, capture,
idle power, shift IR drop and BIST and TAP. Each stopped before its
simulation or analysis started (``poppy: error: cannot read the option file
build/checks/metal_eco/files.f``; ``couldn't read file
"flow/settings.tcl"``). At that commit every own check ran the patched
copy's scripts, which simulate from the copy's folder, while make gave them
paths from the project's root. The decode, unknown-output, SLVT, outline
and spare checks passed (``bench run decode passed on the netlist``, 43
spare pins on the nets that the ECO lists).

Commit 2972f67 runs the project's scripts again for every check but the
three that hold a release 1.2 expectation (BIST and TAP, decode, and the
idle power check's bench runs), which take the copy's scripts with whole
paths. Run r23 is the whole ``make signoff`` on that commit.

With 2972f67 pulled into the same clone, ``make own-checks`` on this build
passed all ten (``own checks passed``): every chain flushed, capture clean
at all seven phases, idle power 2.7% (0.778 against 28.508 mW), shift IR
drop 0.74% and 0.85%, IDCODE 0x20a51001 after reset and after the BIST run
with all eight SRAMs passing, the decode run passing on the ECO netlist,
and the spares on exactly the ECO's 43 pins.
