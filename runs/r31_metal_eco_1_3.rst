Release 1.3: metal-only ECO on release 1.2
==========================================

After a fabric reset alone, with the core running, release 1.2 showed the
core as in reset to the first accesses. A STATUS read with its address phase
at the first, second or third rising edge of ``fabric_clk`` after
``fabric_rst_n`` rose read 0, and a counter read or a SNAPSHOT write got the
two-cycle ERROR. The AHB slave's synchronizers of the core status and of the
snapshot acknowledge took the fabric domain's internal reset and reset to 0,
so they reported the core as in reset until two fabric edges after that
reset ended. The acknowledge synchronizer could likewise show an
acknowledge as low while the core still held it high. Release 1.3 leaves
both synchronizers unreset, as the counters' request synchronizer already
was, on release 1.2's layout with metal only.

This record covers the ECO, the frozen check, the equivalence proof and the
views, made by ``make metal-eco layout views equiv-eco check-spares
check-spares-fail eco-picture-1.3`` at 8 threads on commit 9e681ac.

RTL difference
--------------

.. code-block:: text

   iq_ahb_slave.sv, instances u_core_ready_sync and u_ack_sync
   -    .rst (rst),
   +    .rst (1'b0),

The ECO
-------

Synthesis had folded each synchronous reset into the flop's data input, as
an AND2 of the inverted reset and the data before the first flop and a NOR2
of the first flop's inverted output and the reset before the second. The ECO
(``flow/eco_release_1_3.tcl``) moves each gate's reset input onto the net of
its other input, which turns the AND2 into a buffer and the NOR2 into an
inverter. No cell is added, removed or moved, and no spare cell is used. The
stage ``metal_eco_1_3`` reads release 1.2's routed ECO database, removes the
wires of the seven nets whose pins changed and routes them again on M2 to
M4.

.. code-block:: text

   [INFO FLW-0151] joined _097014_/A from net9228 onto _013183_
   [INFO FLW-0151] joined _085016_/B from net5957 onto _009092_
   [INFO FLW-0151] joined _097015_/A from net9234 onto _015504_
   [INFO FLW-0151] joined _085017_/B from net5957 onto _009093_
   [INFO FLW-0138] 7 nets with changed pins
   metal_eco_1_3: 7 nets routed again on M2-M4, 0 router violations, 0 antenna violations

The stage's timing equals release 1.2's (setup +23.7 ps at SS, hold +10.8
ps at FF, flow constraints). Through the seven nets the worst setup at SS is
+551.6 ps (core_clk), +914.4 ps (fabric_clk) and +3,988.6 ps (test clock),
and the worst hold at FF is +26.5 ps.

The picture shows the seven nets in the north-west corner around the four
gates, with M5 and above hidden.

.. image:: eco_area_1_3.png

Masks
-----

``signoff run signoff/shikra_iq.toml --only frozen``, with release 1.2's ECO
DEF as the start, passed 16 of 16 items: ports, clock tree, placement, base
layers, pins, pin order, outline, M6 to M9 and V5 to V9 unchanged, with 0
cells added, removed, resized or moved and 7 nets rerouted. M5 and V4
change too. The fabric reset's inverted branch ``net9234`` had a 3.7 um M5
jog with two V4 vias in release 1.2, which its new route on M2 to M4 does
not keep. Keeping them would take an edit of that net's wire in place
rather than a new route, which the ECO procedure does not do.

Equivalence
-----------

``make equiv-eco`` proves the ECO netlist equal to the mainline RTL
(EQUIVALENT, 35 s). The first attempt ended INCONCLUSIVE after 704 s. The
two acknowledge synchronizer flops still carried synthesis' name tag of a
flop with a synchronous reset (``$_SDFF_PP0_``), which led the search
astray, and with the plain-flop tag (``$_DFF_P_``) in the proof's copy of
the netlist the same job passed in about two minutes. The renames are listed
in ``eco/release_1_3.renames``, and the tools page gives the details. On
release 1.2's ECO netlist the same job ends INCONCLUSIVE at the end of its
900 s budget, with no difference trace, so ``make equiv-eco`` rejects it.
``make equiv-synth`` proves the synthesized mainline netlist equal too.

The registers unit test covers the function (the verification plan, section
Fabric reset and the core-domain synchronizers of release 1.3): 88 checks
pass at 1.176 and 1.0 ns, 15 fail with both synchronizers reset again, and
the synchronizer monitor fails with only the acknowledge synchronizer reset.

Spares and views
----------------

``make check-spares`` passes on the release 1.3 DEF with release 1.2's list
(990 spares fixed, 43 spare pins on the listed nets, 90 tie nets), and
``check-spares-fail`` rejects its two bad cases.

The LEF of release 1.3 equals release 1.2's line by line. Against release
1.2's views written from its ECO database in the same way, the Liberty
models differ in the minimum period of ``fabric_clk`` (1,026.65 to
1,011.38 ps at SS, 537.19 to 530.45 ps at FF) and by less than 1 ps in every
other arc (0.66 ps at most, ``ahb_hrdata[13]`` at SS). The func and capture
SDC refer the AHB inputs to ``u_ahb_slave.read_count[80]`` in place of
``u_ahb_slave.u_core_ready_sync.q``, and the shift SDC is unchanged.

Not done
--------

The paths through the moved pins were timed in the flow's constraints only,
and the sign-off run of the release is run r32.
