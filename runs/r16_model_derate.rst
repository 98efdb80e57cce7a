Timing model with the block's derate in its arcs
================================================

The timing models were written again, with their delay arcs derated, from
the final database that run r15 read (its block figures are unchanged), and
read back:

.. code-block:: text

   make views check-views check-views-fail TOOL_THREADS=4 CHECK_THREADS=4

The views took 2 min 47 s and the read-back 10 min 6 s. Both exited 0, and
both failing cases were rejected.

Cause
-----

The models' checks contained the block's 5% OCV derate, but their delay
arcs were at nominal delay, so the integration notes asked the chip to
derate the model's cell. A chip that times the model as it stands would
have read every output about 5% early. The slow model was written five
times from the same database and constraints, with the derates of the
constraints, with none, with a late derate of 1.5 alone, with an early
derate of 0.5 alone, and with both. Against the model without derates, every
``cell_rise``, ``cell_fall`` and transition table of the ``rising_edge``,
``falling_edge``, ``combinational`` and clock-tree arcs was the same in all
five, while every setup, hold, pulse-width and period table changed. The
writer derates its checks and none of its delay arcs.

Fix
---

The view build scales the delay tables of the written model by the
design-wide derates of the constraints, the late arcs and the maximum
clock-tree insertion by 1.05, and the early arcs (the groups with an
``sdf_cond``) and the minimum clock-tree insertion by 0.95. Transition
tables and checks are left as written. The script stops on a timing type,
a derate option or a file layout that it has no rule for. It was seen to
stop on a model whose arcs lack their early groups, on an unknown timing type
and on a derate with ``-clock``.

.. code-block:: text

   build/flow/views/shikra_iq_ss.lib: 577 early arcs at 0.95, 577 late arcs at 1.05, 860 checks as written
   left to the cells that it names: constraints/boundary.sdc: set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
   left to the cells that it names: constraints/boundary.sdc: set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

The read-back now applies the design-wide derates in the model's small
instance as well, as a chip does, and sets the derate of the ``shikra_iq``
cell to 1.0. The driving cells of the ports are therefore derated on both
sides, which they were not on the model's side before, and this moves the
input figures by up to 0.9 ps. A second failing case gives the check the
slow model as the writer left it.

.. code-block:: text

   model ss input  hold   427 ports, model minus block from -19.73 ps (disp_src_c[8]) to +0.18 ps (scan_in[15])
   model ss input  setup  430 ports, model minus block from -12.09 ps (disp_ltag[16]) to +0.98 ps (disp_valid[3])
   model ss output hold   571 ports, model minus block from -11.78 ps (ahb_hrdata[7]) to +0.30 ps (iss_alu_src_a[26])
   model ss output setup  571 ports, model minus block from -10.83 ps (ahb_hresp) to -0.11 ps (iss_alu_valid[2])
   model ff input  hold   427 ports, model minus block from -10.49 ps (disp_src_c[8]) to +0.00 ps (scan_en)
   model ff input  setup  430 ports, model minus block from -6.07 ps (disp_ltag[16]) to +0.47 ps (disp_valid[0])
   model ff output hold   571 ports, model minus block from -6.38 ps (ahb_hrdata[7]) to +0.27 ps (iss_ld_payload[45])
   model ff output setup  571 ports, model minus block from -4.94 ps (ahb_hresp) to -0.20 ps (iss_alu_dest[18])
   views: every view read back, and the model within its tolerance of the block
   FAIL model: ss: hold at lret_kind[0], block -313.91 ps, model -303.91 ps (+10.00, allowed -58.8 to +2.0)
   views_model: rejected as expected
   FAIL model: ss: setup at iss_alu_dest[0], block 553.25 ps, model 580.14 ps (+26.89, allowed -58.8 to +2.0)
   views_nominal: rejected as expected

The nominal model failed at all 571 outputs for setup (+21.13 to
+37.62 ps) and for hold (+5.17 to +36.35 ps), and at the setup of
``fabric_rst_n`` (+9.53 ps) through its combinational arcs, 1,143 faults in
all. The failing cases took 9 min 39 s.
Model minus block, in ps, before (nominal arcs, with the chip's derate on
the model's cell) and after (derated arcs, the model as it stands):

====== ====== ========== ========== =========== ===========
Corner Ports  Optimistic Optimistic Pessimistic Pessimistic
              before     after      before      after
====== ====== ========== ========== =========== ===========
SS     input  +1.75      +0.98      -19.11      -19.73
SS     output +0.80      +0.30      -11.43      -11.78
FF     input  +0.83      +0.47      -10.20      -10.49
FF     output +0.52      +0.27      -6.21       -6.38
====== ====== ========== ========== =========== ===========

The figures before were read again, with the check's own comparison, from
the port files that the previous read-back had left in the build. Their
input figures equal those of run r15, whose record does not list the
outputs.

The SRAM's own derate of 10% is not in the model, which is exact only while
no port path passes through an SRAM. That rests on the block's structure
and on the read-back, which would show an SRAM on a port path as optimism.
It was not checked path by path. No sign-off run was made, since the layout
did not change.
