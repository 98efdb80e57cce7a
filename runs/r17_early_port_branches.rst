Port capture registers clocked ahead of the mean arrival
=========================================================

The release layout (run r14) had the thinnest hold margins of the block at
its input ports: +2.0 ps at ``ahb_hwdata[5]`` in shift at FF and +4.3 ps at
``lret_tag[6]`` in func at TT. The layout was rebuilt from the clock tree
stage through final on the placement of r14, with ``TOOL_THREADS=4``, and
timed by the sign-off command (``--only slack,clocks``).

Cause
-----

The registers that capture ``lret_*`` and the dispatch valid bits are in the
always-on group. Nominally, with the derates unset, they were clocked within
-4.0 to +2.8 ps of the core clock's mean register arrival at SS
(``scripts/clock_report.tcl``), so they were not late. The register skew was
30.0 ps at SS and 26.0 ps at FF, which is the tree builder's limit. The
wider spread seen before (294.6 to 405.1 ps at SS) counts the OCV derates and
the SRAM clock pins, which are up to 30 ps ahead of the registers.

The margin is lost to the derates. A port's hold is checked from the early
arrival (0.95) of the register at the mean, to which the budget refers, to
the late arrival (1.05) of the capture register, and a reference pin gets no
reconvergence credit. For ``lret_tag[6]`` at SS these are 327.5 ps and
383.7 ps, so about 36 ps of the 56 ps difference is the derate on 356 ps of
insertion delay. The always-on gate's own branch is three buffer levels deep
against four to six below the slice and shared gates, and the tree builder
had balanced it with a BUFx4 ahead of the gate (51.7 ps late at SS). For
shift, it had balanced the fabric tree with a chain of BUFx12 on the tck side
of the fabric clock mux.

Fix
---

``flow/clock_branches.tcl`` runs after the tree is built. It moves the
always-on gate's clock pin onto the net that feeds the other root gates and
removes the BUFx4. It also moves the tck input of the fabric clock mux two
buffer levels up the tck tree, so that the AHB registers are clocked earlier
in shift. The pins and levels are set in ``flow/backend_settings.tcl``. Hold
and setup repair then run as before.

================================== ================= =================
Figure                             r14               this run
================================== ================= =================
core_clk register insertion, SS    346.2 to 376.2 ps 311.3 to 372.9 ps
core_clk register insertion, FF    204.0 to 230.0 ps 185.7 to 227.9 ps
core_clk skew without always-on    30.0 / 26.0 ps    28.9 / 23.9 ps
return capture against mean, SS   -4.0 to +2.8 ps   -38.2 to -29.9 ps
return capture against mean, FF   -9.7 to -4.1 ps   -26.6 to -23.1 ps
AHB registers in shift, FF         -2.8 to -2.0 ps   -23.0 to -22.1 ps
fabric_clk skew, SS / FF           7.2 / 1.9 ps      6.8 / 1.6 ps
flow final setup, SS / FF          +1.4 / +216.7 ps  +14.0 / +227.3 ps
flow final hold, SS / FF           +1.7 / +5.6 ps    +9.4 / +9.7 ps
cells, area                        79,025, 11,397.2  78,926, 11,419.4
================================== ================= =================

Skew and insertion are nominal, from ``make clock-report``. The hold margins
by path kind come from the sign-off command's per-endpoint timing, read by
``scripts/hold_margins.py``:

===================== ========= =====================================
Path                  r14       this run
===================== ========= =====================================
input port            +2.0 ps   +9.8 ps (``ahb_hwdata[0]``, func, FF)
scan input            +9.1 ps   +9.7 ps
data or enable pin    +15.6 ps  +15.6 ps
SRAM pin              +31.7 ps  +32.4 ps
===================== ========= =====================================

The worst setup slack from the sign-off timing is +72.5 ps at SS (+36.8 ps
in r14).

What was not checked
--------------------

The first sign-off timing run of this layout lost func at TT to the machine's
memory limit, so its slack and clocks checks ended in ERROR. A second run
with ``--only slack`` completed func at TT (port margin +12.3 ps at
``lret_tag[6]``, +4.3 ps in r14, worst setup +267.3 ps), and its files for the
modes and corners that both runs finished are identical. The verdict of that
second run and the clocks check were not recorded here. The GDS, hand-off
views and the other sign-off checks were not rerun.
