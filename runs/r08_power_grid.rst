Power grid on M8 and M9
=======================

The previous grid joined the M1/M2 rails to the mesh through M7 straps
(0.544 um at a 10 um pitch) and strapped the SRAMs on M5, so supply metal ran
along two signal layers. Its M8 straps ran parallel to the rails, 1.6 um wide,
and a stack straight up from a rail would have met the other net's strap. On
the previous RTL's floorplan the new power-layer rule of the floorplan check
rejects it:

.. code-block:: text

   FAIL power layers: 9428 supply shapes on M3 to M7 other than via stacks; stacks 0 from M2, 0 from M4
        {VDD M5 shape at 136.16 1.91} {VDD M5 shape at 134.63 1.91} {VDD M5 shape at 133.09 1.91}

Narrow M8 straps laid over the rails of their own net were tried first, 0.2 um
wide over every rail. The grid generator does not chain three followpin
layers, so the straps were drawn as shapes on the rails. The rule
deck then failed them in two windows of 25 by 30 um (285 markers of M8.S.8
and 264 of M8.S.6), because an M8 shape with an edge of 1 um or more needs
1.0 um to its neighbour, and the rails alternate nets every 0.27 um. M8 can
hold straps only at that spacing, and a rail between two such straps could
not stack at all. A grid with straps on M9 alone and M8 only as the stacks'
landing pads was estimated with the grid analysis on a placed layout, the
cells' power spread by area: 2.9% of drop at the power near the west edge and
4.1% at an SRAM, because the bumps feed only the straps under their pads and
only the rails carry current across between the bump columns. A full layout
with such a grid (M9 straps 1.0 um wide at a 4.0 um pitch for each net)
failed sign-off's ir check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 16.685 % (at most 2.4), 117 mV at u_core.g_slice[1].u_sram_alu.u_macro (80.032, 10.704)
         fail drop/VSS: 16.961 % (at most 2.4), 119 mV at u_core.g_slice[3].u_sram_alu.u_macro (161.008, 9.936)

The grid now runs M8 across the rails (vertical straps 1.2 um wide, 4.4 um
pitch for each net) and M9 along them (horizontal straps 1.5 um wide, 5.0 um
pitch for each net), both spaced 1.0 um. Every rail stacks straight up to each
M8 strap of its net that crosses it, and each SRAM pin to each M8 strap of its
net that crosses it in full. The specification gives the sizes and their
derivation (*Shikra-IQ Specification*, section Power grid). The layout was
built from the current netlist and the frozen outline, and is compared below
with the previous grid on the same netlist and outline. Sign-off ran ir,
slack, placement, grid, macros, routing and drc on the final database.

.. code-block:: text

   PASS power layers: 0 supply shapes on M3 to M7 other than via stacks; stacks 17460 from M2, 264 from M4
   PASS  ir           2 of 2 items passed
         drop/VDD 0.788 % (at most 2.4), 5.52 mV at u_core.g_slice[2].u_sram_alu.u_macro (86.168, 10.704)
         drop/VSS 1.1997 % (at most 2.4), 8.4 mV at u_core.g_slice[0].u_sram_alu.u_macro (5.24, 9.936)
   PASS  slack        69 of 69 items passed
   PASS  routing      6 of 6 items passed
   PASS shift ir drop VDD: 4.15 mV at the shift power, 0.74% of 0.70 V at 1.25 times it, limit 3%
   PASS shift ir drop VSS: 5.74 mV at the shift power, 1.02% of 0.70 V at 1.25 times it, limit 3%

Sign-off's ir check takes its power from its own power check (37.73 mW on
this layout) and has no setting for a factor. Static drop is linear in the
current, so the figures at 1.25 times the power are the measured ones times
1.25. The grid analysis of the routed database, with each cell's power in
proportion to its area, at 37.3 mW and at 1.25 times every cell's and SRAM's
power, gave 6.06 and 7.58 mV on VDD and 8.94 and 11.2 mV on VSS, which
confirms the scaling.

=================================== ==================== ====================
Figure                              Previous grid        This grid
=================================== ==================== ====================
supply shapes on M3 to M7           9,428 (fails)        stacks only
global route, first overflow        3,012 tracks         1,595 tracks
global route, final overflow        0                    0
global route wire length            868,184 um           866,551 um
routing resource M3 / M5 / M6       1,037 / 770 / 578    986 / 721 / 538
(thousands, router's units)
detailed route violations           0                    0
cells at final (area)               79,680 (11,439.8)    79,025 (11,397.2)
flow setup SS / FF, final           +4.9 / +222.5 ps     +1.4 / +216.7 ps
flow hold SS / FF, final            +7.9 / +3.6 ps       +1.7 / +5.6 ps
TNS                                 0                    0
sign-off setup, worst mode          +35.2 ps             +36.8 ps
sign-off hold, worst mode           +0.7 ps (shift, FF)  +2.0 ps (shift, FF)
power, functional peak              37.62 mW             37.73 mW
IR VDD, peak: at P / 1.25 P         0.82% / 1.02%        0.79% / 0.99%
IR VSS, peak: at P / 1.25 P         1.79% / 2.24%        1.20% / 1.50%
IR VDD, shift: at P / 1.25 P        0.38% / 0.47%        0.59% / 0.74%
IR VSS, shift: at P / 1.25 P        0.61% / 0.76%        0.82% / 1.02%
=================================== ==================== ====================

At the functional peak the worst VSS drop fell from 12.6 mV (a cell beside
the slice 3 SRAMs) to 8.4 mV. The SRAMs are now the worst points on both
nets, and in scan shift, where they draw 9.6 of the 11.3 mW, the drop rose by
about 1.5 mV. Each SRAM pin reaches the grid through one or two stacks of four
cuts a level, where the previous grid had M5 straps over every SRAM and larger
stacks from them to M8. Four cuts is the most that the deck's 0.48 um limit on
M5 allows in one stack. The global route lost 5% of its M3 and M5 resource
and 7% of M6 to the stacks, which stand every 2.2 um along each row, and
gained M7 back from the straps. Its first pass overflowed less, and the
congestion maps after global routing show the same hot spots in both layouts.

The grid generator drops 22 partial SRAM stack columns, where an M8
strap crosses a pin only in part. Every SRAM keeps 11 or 22 full stacks on
each net.

The drop figures rest on the SRAMs counted at 1.2 mW with typical-only views,
and are estimates. Current density was not judged, since the kit gives no
limit. The congestion maps come from a separate global route of the clock-tree
database in the open tool, with the same layers and adjustments, because the
router draws no picture. DRC ran last, on the GDS of the final database:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the deck ran on 48 of the die's 238 windows; --seed draws others
         note: 47230 markers lie in 15 rules that stock blocks break too, and are not judged

The stacks add markers only in rules that stock blocks break too (V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2), which the previous grid's stacks
also raised. The deck was also run on three windows of the floorplan, one of
them over the two back-to-back SRAMs, with no marker of another rule. The
rest of the die's windows were not checked.
