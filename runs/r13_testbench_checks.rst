Testbench checks for BIST ownership and the fabric group in shift
=================================================================

Run r12 left four mutants alive. Two of them act in places the testbench did
not watch: the shift phase register, which chooses the clock group that each
``tck`` edge reaches, and the BIST drain, which decides when March C- may
take the SRAMs. Three checks were added to the testbench (commit dee917a):

* After every BIST run that is polled to done, ``disp_ready`` must return at
  least 323 cycles after the last cycle in which an issue port was valid
  (321 cycles of SRAM ownership from the cycle after that port cycle, one
  cycle without a run, and the register in front of ``disp_ready``).
* Twelve BIST requests on a drained queue, with a plain load on each load
  port presented 0 to 11 cycles after the request, so that the loads are in
  flight as their entries are freed in at least one request.
* Two shifts of three rotations with the fabric domain out of reset and a
  counter read held on the bus. The bus response may change only after
  ``tck`` edge 12 and every sixth edge after it, the edges that clock the
  always-on and fabric group.

On hand-made copies of the RTL in the four-state simulator, the fabric shift
check fails on the phase register mutant (response changes after edges 4, 10,
16 and 22) and the testbench before it passes the same copy. The ownership
check leaves the ``queue_empty`` mutant alive: the smallest gap is 328
cycles on the design and on the mutant alike, against the 323 required, and
the verification plan argues from the drain's eight-cycle count why no port
can show it. Each new check failed on its bad case in ``tb/check_faults.py``.

The interface text for the drain was found wrong while the ownership check
was derived from it. It gave the drain as up to 8 cycles, whereas the RTL
counts at least 8 and then waits for the queue to empty, which under a
pending refill took 445 cycles from request to ``disp_ready`` in
``+test=bist``. The interface and the integration notes were corrected
(commit 32c69a0). The RTL did not change.

``signoff run signoff/shikra_iq.toml --only bench,coverage,mutants,gatesim
-j 6`` then ran on a clone of commit 631a443 with ``build/`` linked to the
build of run r11, so gate-level simulation ran the new checks on the
synthesized and the final, stitched netlist:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  mutants      2 of 2 items passed, 704 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6
   SIGNOFF PARTIAL shikra_iq (not signed off): 4 passed; not run: lock, design, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

================================ ==================== ====================
Check                            Run r12              This run
================================ ==================== ====================
mutants, all modules             26 of 30 (86.7%)     27 of 30 (90.0%)
mutants, control logic           20 of 20             20 of 20
coverage, lines and branches     98.101%, 92.576%     98.101%, 92.576%
gatesim                          24 of 24             24 of 24
================================ ==================== ====================

The mutant draw follows the RTL text, so both runs drew the same mutants.
The phase register mutant is now caught by ``+test=scan_modes``. Three
survive: bit 28 of a miss counter (reached only after 2^28 misses), the
fabric controller's ``tck_selected`` stuck at 1 (differs only where the
design's own assertion fires), and ``~pipeline_live`` in ``queue_empty``.
Coverage did not change, because the new cases reach no new RTL line or
branch. This partial run is no sign-off. The whole run with the release bars
on this testbench is run r14.
