Release 1.2: metal-only ECO on the spare cells
==============================================

Release 1.2 changes two things after release 1.1 was frozen: an AHB access
to an offset that the register table does not list answers ERROR, and the
IDCODE becomes 0x20A5_1001. The change goes in on release 1.1's spare
cells, with every cell of release 1.1 left where it stands. This record
covers the base, the ECO and the hand-off comparison, made by ``make
base-digest eco-patch metal-eco views check-handoff check-handoff-fail
eco-wires eco-picture`` at 8 threads on commit 99b4101 (the Makefile's
picture and wire targets were added after it). The same steps from a clean
clone of 99b4101 with an empty home (synthesis, the base from its
floorplan, the ECO, ``check-spares``, its bad cases and the equivalence
proof) gave the same digests and the same ECO layout.

RTL difference
--------------

The RTL change is part of ``eco/release_1_2.patch``, which also carries the
new tests; ``make eco-sources`` applies it to a copy of the sources, and
``rtl/`` keeps release 1.1. Its RTL lines:

.. code-block:: text

   iq_ahb_slave.sv
   +  assign unlisted       = (data_word > LAST_COUNTER) || (data_word == UNLISTED_WORD);
   +  assign decode_error   = (needs_core && !core_ready_sync) || unlisted;
   -          end else if (needs_core && !core_ready_sync) begin     (response, READY)
   +          end else if (decode_error) begin
   -            if (needs_core && !core_ready_sync) begin            (next state, READY)
   +            if (decode_error) begin
   iq_tap.sv
   -  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_1001;
   +  localparam logic [31:0] IDCODE_VALUE = 32'h20A5_1001;

Base
----

The layout starts from release 1.1's synthesis netlist, committed as
``eco/release_1_1.synth.v``, and runs release 1.1's floorplan, placement,
clock tree, routing and final stages on it unchanged. Digests of the final
DEF's netlist, placement and wiring (``scripts/layout_digest.py``) were
recorded from the release 1.1 build of run r19 in
``eco/release_1_1.digest``:

.. code-block:: text

   PASS netlist: equal to the recorded digest
   PASS placement: equal to the recorded digest
   PASS wiring: equal to the recorded digest

The stage figures equal run r19's: 102,214 cells with decap, final setup
+23.7 / +231.9 ps and hold +26.0 / +10.8 ps at SS / FF in the flow's own
timing, 0 router violations. The layout repeats only at the thread count
that built it, 8.

ECO
---

``flow/eco_release_1_2.tcl`` states the edits on release 1.1's net and cell
names; ``flow/metal_eco.tcl`` applies them to the final database, checks
that no cell changed master or place, removes the wires of every net whose
pins changed, and routes those nets again by incremental global routing and
detailed routing on M2 to M4.

Four connections of release 1.1 cells move to new nets: the drivers of the
two nets that carry the old error condition (``_070769_/Y`` and
``_070778_/Y``), the D input of ``idcode_shift[28]`` and the input of the
inverter ``_077802_`` that drives ``idcode_shift[29]``. The spare cells take
the rest.

======== ======================================== =================================================
Group    Spares used                              Role
======== ======================================== =================================================
0, 7     ``nor0``                                 ``data_word[1:0]`` == 3
0, 7     ``aoi``                                  low word listed (not 3, 11 to 15)
0, 7     ``inv0``                                 low word unlisted
0, 7     ``nand0``                                ``data_word[9:4]`` not zero
0, 7     ``oai``                                  listed, or ``state[1]`` high
0, 7     ``inv1``, ``nand1``                      old error condition or unlisted, onto ``_015115_``
0, 7     ``nor1`` (both inputs joined), and       old wait condition or unlisted, onto ``_015123_``
         group 0, 8 ``nand0``
0, 1     ``aoi`` (inputs joined in pairs)         Capture-DR
0, 1     ``inv0``, ``nor0``                       ``idcode_shift[28]`` loads 0
0, 1     ``inv1``, ``nor1``                       ``idcode_shift[29]`` loads 1
======== ======================================== =================================================

By kind: 4 inverters, 3 NAND2, 4 NOR2, 2 AOI22 and 1 OAI21, 14 of the 990
spares; no buffer and no flop. The term reaches the ERROR_END transition
through a net that synthesis also reads in SNAPSHOT_WAIT, so it is gated by
``state[1]`` low. The ECO netlist is equivalent to the release 1.2 RTL
(``make equiv-eco``, 69 s). The same proof on the release 1.1 final
netlist ends NOT-EQUIVALENT with a difference at ``ahb_hreadyout`` (3 min
13 s).

.. code-block:: text

   [INFO FLW-0138] 31 nets with changed pins
   [INFO GRT-0018] Total wirelength: 238 um
   [INFO FLW-0073] 0 router violations in metal_eco_drc.rpt
   metal_eco: 31 nets routed again on M2-M4, 0 router violations, 0 antenna violations
   metal_eco: 102214 cells (16274.5 um2) and 188185 fillers; setup slack ss 23.7 ff 231.9 ps;
     hold slack ss 26.0 ff 10.8 ps; setup tns 0 ps

The stage takes 25 s. Total wire length went from 697,268 to 697,384 um.
The longest ECO net is ``eco_listed_or_state_1`` at 16.79 um (the OAI21 of
group 0, 7 to the NAND2s of groups 0, 7 and 0, 8); the farthest spare from
a cell it serves is group 0, 8's ``nand0``, 15.77 um from the OA211
``_070779_`` that it drives (cell origins, x plus y).

``make eco-timing`` reports the worst paths through each used spare in the
flow's own timing, with the final parasitics, for each mode's constraints.
In func (capture gives the same figures, shift has more setup and less
hold, down to +65.9 ps at the AHB spares):

.. code-block:: text

   spare                  output            setup ss ps   hold ff ps
   spare_0_7_nor0         eco_word_1_0            878.4        116.7
   spare_0_7_aoi          eco_low_listed          876.9        101.4
   spare_0_7_inv0         eco_low_unlisted        876.9        101.4
   spare_0_7_nand0        eco_upper_unlisted        883.2        110.1
   spare_0_7_oai          eco_listed_or_state_1        876.9         79.0
   spare_0_7_inv1         eco_core_error_old_n        799.7         85.6
   spare_0_7_nand1        _015115_                799.7         79.0
   spare_0_7_nor1         eco_hold_ready_old_n        764.8        152.0
   spare_0_8_nand0        _015123_                764.8        129.0
   spare_0_1_aoi          eco_capture_dr         2031.7         70.0
   spare_0_1_inv0         eco_idcode_28_old_n       1859.3         40.7
   spare_0_1_nor0         eco_idcode_28_next       1859.3         40.7
   spare_0_1_inv1         eco_idcode_29_old       1843.2         46.0
   spare_0_1_nor1         eco_idcode_29_next_n       1843.2         46.0

The fabric-domain paths keep at least +764.8 ps of setup at SS and +65.9 ps
of hold at FF, and the ``tck`` paths +1,843.2 ps and +40.7 ps, in every
mode. Sign-off's slack check passes all 69 items on this layout, with the
same worst figures as release 1.1 (+81.9 ps setup, +3.7 ps hold), so no
path through the ECO is among the worst.

That whole sign-off run on this build ended ``SIGNOFF FAIL shikra_iq: 27
passed; failed: bench, coverage, mutants, gatesim``. The four failed
because the configuration still named release 1.1's testbench with the
release 1.2 RTL in ``rtl/`` (``AHB read 100: response ERROR, expected
OKAY``, ``IDCODE 20a51001, expected 10a51001``). The RTL and the new tests
then moved into the patch, and run r22 is the whole run on the result.
Every layout check of it passed, frozen included (18 of 18).

Layers
------

``signoff run --only frozen`` with every metal and via layer listed as kept
names the ones that changed:

.. code-block:: text

   fail layer/M1: 30 changes: _006620_ (VIA12 new at 10.287 114.021), ...
   fail layer/M2: 31 changes   fail layer/V1: 30 changes
   fail layer/M3: 24 changes   fail layer/V2: 24 changes
   fail layer/M4: 18 changes   fail layer/V3: 18 changes
   pass layer/M5 to M9, V4 to V9: 0 changes

Seven masks change: M1, V1, M2, V2, M3, V3 and M4. M1 and V1 cannot be
avoided, since every new connection lands on an M1 cell pin through a V1
via. M4 changes even if the ECO kept off it, because five of the release
1.1 nets routed again (two of the tie nets among them) had M4 segments.
The configuration keeps ports, clock tree, placement, base layers, pins,
pin order and outline, with M5 to M9 and V4 to V9:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

Hand-off
--------

``make check-handoff`` writes release 1.1's abstract from the rebuilt base
and the pin map from the ECO database: the LEF and the pin map are the same
line by line as release 1.1's, and a pin map with two ports swapped is
rejected. The GDS, netlist, SPEF, Liberty and the func and capture SDC
change; the integration notes list what changes in each.

``make views check-views check-views-fail`` on the ECO database read every
view back and compared the timing models with the block (20 min):

.. code-block:: text

   model ss input  hold   427 ports, model minus block from -23.78 ps (disp_src_b[16]) to +0.00 ps (scan_en)
   model ss output setup  571 ports, model minus block from -11.28 ps (ahb_hresp) to -0.08 ps (iss_alu_payload[180])
   model ff output hold   571 ports, model minus block from -6.38 ps (ahb_hrdata[6]) to +0.36 ps (ahb_hrdata[21])
   views: every view read back, and the model within its tolerance of the block
   views_model: rejected as expected
   views_nominal: rejected as expected

Fill
----

Release 1.1 carries no metal fill shapes, only filler cells, which belong
to the base layers and stay where they are. The ECO therefore redid no fill.

Picture
-------

.. image:: eco_area.png

The AHB area (left, west edge near y = 120 um) and the TAP area (right,
near y = 27 um), with the ECO's own nets in yellow, the release 1.1 nets
routed again in cyan, the tie nets of the used groups in green and the used
spares in red, over release 1.1's cells. Other signal wires are hidden.
